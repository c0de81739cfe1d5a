module flat_case (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire clk_buf;
 wire middle;

 CLKBUFx4_NOT_IN_KIT clkbuf (.A(clk),
    .Y(clk_buf));
 flat_block u_bank0 (.clk(clk_buf),
    .d(d),
    .q(middle));
 flat_block u_bank1 (.clk(clk_buf),
    .d(middle),
    .q(q));
 TAPCELL_ASAP7_75t_R TAP_0 ();
endmodule
