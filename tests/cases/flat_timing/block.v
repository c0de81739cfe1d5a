module flat_block (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire d_buf;
 wire q_n;

 BUFx2_ASAP7_75t_R in_buf (.A(d),
    .Y(d_buf));
 DFFHQNx1_ASAP7_75t_R stage (.CLK(clk),
    .D(d_buf),
    .QN(q_n));
 INVx1_ASAP7_75t_R out_inv (.A(q_n),
    .Y(q));
 FILLER_ASAP7_75t_R FILLER_0_0 ();
endmodule
