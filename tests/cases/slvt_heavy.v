module slvt_heavy (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire [63:0] rdata;

  INVx1_ASAP7_75t_SL u_inv (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_SL u_nand (.A(n1), .B(b), .Y(n2));
  BUFx2_ASAP7_75t_SL \u_buf[0]  (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_SL u_flop (.CLK(clk), .D(n3), .QN(n4));
  INVx1_ASAP7_75t_L u_inv_l (.A(n4), .Y(y));
  BUFx2_ASAP7_75t_L u_buf_l (.A(a), .Y());
  NOR2xp33_ASAP7_75t_R u_nor (.A(a), .B(b), .Y());
  INVx1_ASAP7_75t_R u_inv_r0 (.A(b), .Y());
  INVx1_ASAP7_75t_R u_inv_r1 (.A(b), .Y());
  INVx1_ASAP7_75t_R u_inv_r2 (.A(b), .Y());
  FILLER_ASAP7_75t_SL u_fill ();
  TAPCELL_ASAP7_75t_R u_tap ();
  fakeram_256x64 u_ram (.clk(clk), .ce_in(1'b0), .we_in(1'b0), .addr_in(8'd0), .wd_in(64'd0), .rd_out(rdata));
endmodule
