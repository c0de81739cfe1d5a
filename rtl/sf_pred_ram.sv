// One predictor table: a 256x32 single-port SRAM macro.
module sf_pred_ram (
  input  logic        clk,
`ifdef SF_LP
  input  logic        scan_mode,
`endif
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

`ifdef SF_LP
  // CLOCK GATE
  // The macro's model charges every clock edge, enabled or not, so an idle
  // macro gets no edge. Its read data holds while ce is low, as it would
  // with the edge.
  logic ram_clk;

  sf_clock_gate u_clock_gate (
    .clk      (clk),
    .en       (ce),
    .scan_mode(scan_mode),
    .gclk     (ram_clk)
  );

`endif
  fakeram7_256x32 u_ram (
`ifdef SF_LP
    .clk    (ram_clk),
`else
    .clk    (clk),
`endif
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
