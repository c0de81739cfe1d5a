// One way of a bank: its tag macro and the B1 parity check, forward and tag compare.
module sf_bank_way
  import sf_pkg::*;
(
  input  logic                clk,
  input  logic                scan_mode,

  // macro pins (B0)
  input  logic                ce,
  input  logic                we,
  input  logic [7:0]          addr,
  input  logic [63:0]         wdata,

  // B1
  input  logic                b1_valid,
  input  logic [TAG_BITS-1:0] b1_tag,
  input  logic                fwd_hit,
  input  logic [63:0]         fwd_entry,     // [62:0] word, [63] failed

  // set image left by the operation ahead, for the same set
  input  logic                ahead_forward,
  input  logic [62:0]         ahead_word,
  input  logic                ahead_failed,
  input  logic                ahead_valid,
  input  logic [7:1]          ahead_at_least,
  input  logic                ahead_allocated,
  input  logic                ahead_tag_equal,

  // B2
  output logic [62:0]         b2_word,
  output logic                b2_failed,
  output logic                b2_valid,
  output logic                b2_tag_equal,
  output logic [7:1]          b2_count_at_least
);

  logic [63:0] rdata;

  sf_tag_ram u_ram (
    .clk  (clk),
`ifdef SF_LP
    .scan_mode(scan_mode),
`endif
    .ce   (ce),
    .we   (we),
    .addr (addr),
    .wdata(wdata),
    .rdata(rdata)
  );

  // PARITY AND COMPARE
  // Both compares run in parallel so that the forward select only picks a result.
  logic        read_failed;
  logic        read_tag_equal;
  logic        fwd_tag_equal;
  logic [62:0] word;
  logic        failed;
  logic        tag_equal;
  logic [1:0]  state;
  logic [2:0]  count;

  assign read_failed = ^rdata;
  assign read_tag_equal = (rdata[TAG_LSB +: TAG_BITS] == b1_tag);
  assign fwd_tag_equal = (fwd_entry[TAG_LSB +: TAG_BITS] == b1_tag);

  assign word = fwd_hit ? fwd_entry[62:0] : rdata[62:0];
  assign failed = fwd_hit ? fwd_entry[63] : read_failed;
  assign tag_equal = fwd_hit ? fwd_tag_equal : read_tag_equal;
  assign state = word[STATE_LSB +: 2];
  assign count = word[COUNT_LSB +: 3];

  // B2 REGISTERS
  // The operation ahead in the same set is taken here, at the register input, so that B2
  // starts from flops; the tag it may have written is its own, whose match is ahead_tag_equal.
  logic       valid;
  logic [7:1] at_least;
  logic       gclk;

  assign valid = (state == STATE_SHARED || state == STATE_EXCLUSIVE) && !failed;

  for (genvar k = 1; k < 8; k++) begin : g_at_least
    assign at_least[k] = (count >= 3'(k));
  end

  sf_clock_gate u_gate (
    .clk      (clk),
    .en       (b1_valid),
    .scan_mode(scan_mode),
    .gclk     (gclk)
  );

  always_ff @(posedge gclk) begin
    if (ahead_forward) begin
      b2_word <= ahead_word;
      b2_failed <= ahead_failed;
      b2_valid <= ahead_valid;
      b2_count_at_least <= ahead_at_least;
      b2_tag_equal <= ahead_allocated ? ahead_tag_equal : tag_equal;
    end else begin
      b2_word <= word;
      b2_failed <= failed;
      b2_valid <= valid;
      b2_count_at_least <= at_least;
      b2_tag_equal <= tag_equal;
    end
  end

endmodule
