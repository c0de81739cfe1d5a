// Scan shift testbench of the bank partition netlist.
module sf_bank_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 12;

  logic              mclk;
  logic              fclk;
  logic              scan_en;
  logic              scan_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_shift #(.CHAINS(CHAINS)) u_shift (
    .mclk      (mclk),
    .fclk      (fclk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Functional inputs stay open, so that a chain that depends on them shows X.
  sf_bank u_dut (
    .mclk      (mclk),
    .mrst_n    (1'b1),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule
