// Simulation model of the fakeram_256x64 single-port SRAM macro.
module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] mem [0:255];
  reg [8*8-1:0] init_mode;
  integer i;

  // POWER-ON CONTENT
  // Random by default, like a real array; +sram_init=ones or +sram_init=zero for directed runs.
  initial begin
    if (!$value$plusargs("sram_init=%s", init_mode)) begin
      init_mode = "random";
    end
    for (i = 0; i < 256; i = i + 1) begin
      if (init_mode == "ones") begin
        mem[i] = {64{1'b1}};
      end else if (init_mode == "zero") begin
        mem[i] = {64{1'b0}};
      end else begin
        mem[i] = {$urandom, $urandom};
      end
    end
  end

  // ACCESS
  // A write replaces the whole word and leaves rd_out as it was.
  always @(posedge clk) begin
    if (ce_in === 1'bx || (ce_in === 1'b1 && (^addr_in === 1'bx || we_in === 1'bx))) begin
      for (i = 0; i < 256; i = i + 1) begin
        mem[i] <= {64{1'bx}};
      end
      rd_out <= {64{1'bx}};
    end else if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
