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

  // Test mode takes the reset straight from the pin
  assign rst_sync_n = scan_mode ? rst_n : held;

endmodule
