// Partition whose notice-issued output passes through a hold register that has no reset.
module sf_bank_unreset_output
  import sf_pkg::*;
(
  input  logic                   mclk,
  input  logic                   mrst_n,
  input  logic                   lk_valid,
  input  logic [LINE_BITS-1:0]   lk_line,
  input  logic [4:0]             lk_module,
  input  logic                   lk_excl,
  input  logic [TXN_BITS-1:0]    lk_txn,
  input  logic                   ev_valid,
  input  logic [LINE_BITS-1:0]   ev_line,
  input  logic [4:0]             ev_module,
  output logic                   ev_issued,
  output logic                   rs_valid,
  output logic [TXN_BITS-1:0]    rs_txn,
  output logic [1:0]             rs_result,
  output logic [1:0]             rs_state,
  output logic [MODULES-1:0]     rs_presence,
  output logic                   rs_binv_valid,
  output logic [TAG_BITS-1:0]    rs_binv_tag,
  output logic [7:0]             rs_binv_set,
  output logic [MODULES-1:0]     rs_binv_presence,
  input  logic                   rs_credit,
  input  logic                   mt_valid,
  input  logic [7:0]             mt_set,
  input  logic [3:0]             mt_way,
  input  logic                   mt_hi,
  output logic                   mt_done,
  output logic [31:0]            mt_data,
  output logic                   mt_failed,
  input  logic                   inj_arm,
  input  logic [WAYS-1:0]        inj_mask,
  output logic                   inj_taken,
  output logic [EVENTS-1:0]      evt,
  output logic                   ready,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [BANK_CHAINS-1:0] scan_in,
  output logic [BANK_CHAINS-1:0] scan_out
);

  logic issued;

  sf_bank u_bank (
    .*,
    .ev_issued (issued)
  );

  // The hold register clears only after it has been set, so it stays
  // unknown from power-on until the first notice issues.
  always_ff @(posedge mclk) begin
    if (issued) begin
      ev_issued <= 1'b1;
    end else if (ev_issued) begin
      ev_issued <= 1'b0;
    end
  end

endmodule
