// Reset synchronizer that asserts at once and releases on the second clk edge.
module sf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic meta;
  logic held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // Test mode takes the reset straight from the pin. The bypass is built
  // from kit cells, because synthesis otherwise writes it with a consensus
  // term that keeps the pin's path to every reset load alive in timing
  // while scan_mode is held low.
  logic scan_mode_n;

  INVx1_ASAP7_75t_R u_bypass_invert (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (rst_n),
    .B1 (scan_mode_n),
    .B2 (held),
    .Y  (rst_sync_n)
  );

endmodule
