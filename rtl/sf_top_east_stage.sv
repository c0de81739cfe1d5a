// East merge of the two half streams, line rebuild and response link registers.
module sf_top_east_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         west_valid,
  input  logic [121:0] west_data,
  output logic         west_taken,
  input  logic         east_valid,
  input  logic [121:0] east_data,
  output logic         east_taken,
  input  logic         rsp_credit,
  output logic         rsp_valid,
  output logic [121:0] rsp_flit
);

  function automatic logic [7:0] reverse8(input logic [7:0] value);
    logic [7:0] flipped;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      flipped[bit_index] = value[7-bit_index];
    end
    return flipped;
  endfunction

  // The stream word is {bank, binv presence, set, tag, binv valid, presence,
  // state, result, txn}. Bits [52:0] already sit where the flit wants them.
  function automatic logic [121:0] flit_of(input logic [121:0] stream);
    logic [2:0]  bank;
    logic [31:0] binv_presence;
    logic [7:0]  set;
    logic [25:0] tag;
    logic        binv_valid;
    logic [41:5] line;
    bank = stream[121:119];
    binv_presence = stream[118:87];
    set = stream[86:79];
    tag = stream[78:53];
    binv_valid = stream[52];
    line[41:16] = tag;
    line[15:8] = set ^ reverse8(tag[7:0]) ^ tag[15:8];
    line[7:5] = bank ^ {2'b00, line[41]};
    for (int group = 1; group < 12; group++) begin
      line[7:5] = line[7:5] ^ line[3*group+5 +: 3];
    end
    if (!binv_valid) begin
      line = '0;
      binv_presence = '0;
    end
    return {binv_presence, line, stream[52:0]};
  endfunction

  // RESPONSE CREDITS
  // The pin flop has no reset. The credit it holds at edge 3 was sampled
  // at edge 2, while the count was in reset, so counting starts a cycle later.
  logic       credit_pin;
  logic       credit_armed;
  logic [4:0] credits;
  logic       send;

  always_ff @(posedge clk) begin
    credit_pin <= rsp_credit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_armed <= 1'b0;
      credits <= '0;
    end else begin
      credit_armed <= 1'b1;
      credits <= credits + 5'(credit_pin & credit_armed) - 5'(send);
    end
  end

  // MERGE
  logic east_first;
  logic pick_east;

  assign pick_east = east_valid & (~west_valid | east_first);
  assign send = (credits != 5'd0) & (west_valid | east_valid);
  assign west_taken = send & ~pick_east;
  assign east_taken = send & pick_east;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_first <= 1'b0;
    end else if (send) begin
      east_first <= ~pick_east;
    end
  end

  // LINK REGISTERS
  logic flit_clk;
  logic [121:0] west_flit;
  logic [121:0] east_flit;

  assign west_flit = flit_of(west_data);
  assign east_flit = flit_of(east_data);

  // The flit register has no reset and is read only with rsp_valid.
  sf_clock_gate u_gate_flit (
    .clk       (clk),
    .en        (send),
    .scan_mode (scan_mode),
    .gclk      (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    rsp_flit <= pick_east ? east_flit : west_flit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= send;
    end
  end

  // CHECKS
  credit_no_wrap: assert property (@(posedge clk) disable iff (!rst_n) !(credits == 5'd31 && credit_pin && credit_armed && !send));
  credit_no_underflow: assert property (@(posedge clk) disable iff (!rst_n) !(send && credits == 5'd0));

endmodule
