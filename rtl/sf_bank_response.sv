// Bank response stage (B3): response, entry read and events registered at the partition pins.
module sf_bank_response
  import sf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  b3_response,
  input  logic [TXN_BITS-1:0]   b3_txn,
  input  logic                  b3_hit,
  input  logic                  b3_failed_set,
  input  logic [1:0]            b3_state,
  input  logic [MODULES-1:0]    b3_presence,
  input  logic                  b3_evict,
  input  logic [TAG_BITS-1:0]   b3_evict_tag,
  input  logic [7:0]            b3_evict_set,
  input  logic [MODULES-1:0]    b3_evict_presence,
  input  logic                  b3_entry,
  input  logic                  b3_entry_hi,
  input  logic [62:0]           b3_entry_word,
  input  logic                  b3_entry_failed,
  input  logic                  b3_inj_taken,
  input  logic [EVENTS-1:0]     b0_events,
  input  logic [EVENTS-1:0]     b2_events,

  output logic                  rs_valid,
  output logic [TXN_BITS-1:0]   rs_txn,
  output logic [1:0]            rs_result,
  output logic [1:0]            rs_state,
  output logic [MODULES-1:0]    rs_presence,
  output logic                  rs_binv_valid,
  output logic [TAG_BITS-1:0]   rs_binv_tag,
  output logic [7:0]            rs_binv_set,
  output logic [MODULES-1:0]    rs_binv_presence,
  output logic                  mt_done,
  output logic [31:0]           mt_data,
  output logic                  mt_failed,
  output logic                  inj_taken,
  output logic [EVENTS-1:0]     evt
);

  // RESPONSE
  logic [1:0]         result;
  logic [1:0]         state;
  logic [MODULES-1:0] presence;

  always_comb begin
    if (b3_hit) begin
      result = RESULT_HIT;
      state = b3_state;
      presence = b3_presence;
    end else if (b3_failed_set) begin
      result = RESULT_FAILED_SET;
      state = STATE_INVALID;
      presence = {MODULES{1'b1}};
    end else begin
      result = RESULT_MISS;
      state = STATE_INVALID;
      presence = '0;
    end
  end

  // ENTRY READ
  // A failed way reads back as stored, with its parity bit still wrong.
  // Other operations of the bank can issue between the two reads of an entry,
  // so the second read returns the high half and failed flag of the first.
  logic [63:0] entry;
  logic [31:0] entry_hi_kept;
  logic        entry_failed_kept;

  assign entry = {(^b3_entry_word) ^ b3_entry_failed, b3_entry_word};

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_valid <= 1'b0;
      rs_txn <= '0;
      rs_result <= '0;
      rs_state <= '0;
      rs_presence <= '0;
      rs_binv_valid <= 1'b0;
      rs_binv_tag <= '0;
      rs_binv_set <= '0;
      rs_binv_presence <= '0;
      mt_done <= 1'b0;
      mt_data <= '0;
      mt_failed <= 1'b0;
      entry_hi_kept <= '0;
      entry_failed_kept <= 1'b0;
      inj_taken <= 1'b0;
      evt <= '0;
    end else begin
      rs_valid <= b3_response;
      rs_binv_valid <= b3_evict;
      mt_done <= b3_entry;
      inj_taken <= b3_inj_taken;
      evt <= b0_events | b2_events;
      if (b3_response) begin
        rs_txn <= b3_txn;
        rs_result <= result;
        rs_state <= state;
        rs_presence <= presence;
        rs_binv_tag <= b3_evict_tag;
        rs_binv_set <= b3_evict_set;
        rs_binv_presence <= b3_evict_presence;
      end
      if (b3_entry && !b3_entry_hi) begin
        mt_data <= entry[31:0];
        mt_failed <= b3_entry_failed;
        entry_hi_kept <= entry[63:32];
        entry_failed_kept <= b3_entry_failed;
      end
      if (b3_entry && b3_entry_hi) begin
        mt_data <= entry_hi_kept;
        mt_failed <= entry_failed_kept;
      end
    end
  end

endmodule
