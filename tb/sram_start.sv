`timescale 1ns/1ps
module sram_start (
  input logic clk
);

  // Bound into each SRAM wrapper, where u_ram is the macro model.
  // The model clears its whole array when its chip enable is unknown at an
  // edge, as it is at the first edge before the reset reaches the flops.
  // +sram_init=x sets every word unknown before that edge, and
  // +sram_init=random refills the array with random words after it, as
  // silicon would keep them.
  initial begin
    string init_mode;
    if (!$value$plusargs("sram_init=%s", init_mode)) begin
      init_mode = "random";
    end
    if (init_mode == "x") begin
      #0.2;
      foreach (u_ram.mem[word]) begin
        u_ram.mem[word] = 'x;
      end
    end else if (init_mode == "random") begin
      @(posedge clk);
      @(negedge clk);
      foreach (u_ram.mem[word]) begin
        u_ram.mem[word] = {$urandom, $urandom};
      end
    end
  end

endmodule
