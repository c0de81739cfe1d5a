// Clock gate: the kit's integrated clock gate cell, forced open in test mode.
module sf_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic scan_mode,
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (en),
    .SE  (scan_mode),
    .GCLK(gclk)
  );

endmodule
