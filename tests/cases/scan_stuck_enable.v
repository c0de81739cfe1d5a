module sf_bank (mclk,
    mrst_n,
    scan_en,
    scan_mode,
    scan_in,
    scan_out);
 input mclk;
 input mrst_n;
 input scan_en;
 input scan_mode;
 input [11:0] scan_in;
 output [11:0] scan_out;

 wire clk_root;
 wire gclk;
 wire se_0;
 wire se_1;
 wire si_3;
 wire si_9;
 wire q_0_0;
 wire q_0_1;
 wire q_1_0;
 wire q_1_1;
 wire q_2_0;
 wire q_2_1;
 wire q_2_2;
 wire q_3_0;
 wire q_3_1;
 wire q_4_0;
 wire q_4_1;
 wire q_5_0;
 wire q_5_1;
 wire q_6_0;
 wire q_6_1;
 wire q_7_0;
 wire q_7_1;
 wire q_8_0;
 wire q_8_1;
 wire q_9_0;
 wire q_9_1;
 wire q_9_2;
 wire q_10_0;
 wire q_10_1;
 wire q_11_0;
 wire q_11_1;

 BUFx4_ASAP7_75t_R clkbuf_root (.A(mclk),
    .Y(clk_root));
 ICGx1_ASAP7_75t_L u_gate (.CLK(clk_root),
    .ENA(1'b0),
    .SE(scan_mode),
    .GCLK(gclk));
 BUFx2_ASAP7_75t_R se_buf_0 (.A(scan_en),
    .Y(se_0));
 BUFx2_ASAP7_75t_SL se_buf_1 (.A(se_0),
    .Y(se_1));
 SDFHx1_ASAP7_75t_R stage_0_0 (.CLK(gclk),
    .D(mrst_n),
    .SE(se_0),
    .SI(scan_in[0]),
    .QN(q_0_0));
 SDFHx2_ASAP7_75t_L stage_0_1 (.CLK(gclk),
    .D(mrst_n),
    .SE(se_0),
    .SI(q_0_0),
    .QN(q_0_1));
 SDFHx1_ASAP7_75t_L stage_1_0 (.CLK(gclk),
    .D(mrst_n),
    .SE(se_1),
    .SI(scan_in[1]),
    .QN(q_1_0));
 SDFHx2_ASAP7_75t_SL stage_1_1 (.CLK(gclk),
    .D(mrst_n),
    .SE(se_1),
    .SI(q_1_0),
    .QN(q_1_1));
 SDFHx1_ASAP7_75t_SL stage_2_0 (.CLK(gclk),
    .D(mrst_n),
    .SE(se_0),
    .SI(scan_in[2]),
    .QN(q_2_0));
 SDFHx2_ASAP7_75t_R stage_2_1 (.CLK(gclk),
    .D(mrst_n),
    .SE(se_0),
    .SI(q_2_0),
    .QN(q_2_1));
 SDFHx1_ASAP7_75t_L stage_2_2 (.CLK(gclk),
    .D(mrst_n),
    .SE(se_0),
    .SI(q_2_1),
    .QN(q_2_2));
 INVx1_ASAP7_75t_R scan_inv_3 (.A(scan_in[3]),
    .Y(si_3));
 SDFHx1_ASAP7_75t_R stage_3_0 (.CLK(gclk),
    .D(mrst_n),
    .SE(se_1),
    .SI(si_3),
    .QN(q_3_0));
 SDFHx2_ASAP7_75t_L stage_3_1 (.CLK(gclk),
    .D(mrst_n),
    .SE(se_1),
    .SI(q_3_0),
    .QN(q_3_1));
 SDFHx1_ASAP7_75t_L stage_4_0 (.CLK(gclk),
    .D(mrst_n),
    .SE(se_0),
    .SI(scan_in[4]),
    .QN(q_4_0));
  // Scan enable tied low.
 SDFHx2_ASAP7_75t_SL stage_4_1 (.CLK(gclk),
    .D(mrst_n),
    .SE(1'b0),
    .SI(q_4_0),
    .QN(q_4_1));
 SDFHx1_ASAP7_75t_SL stage_5_0 (.CLK(gclk),
    .D(mrst_n),
    .SE(se_1),
    .SI(scan_in[5]),
    .QN(q_5_0));
 SDFHx2_ASAP7_75t_R stage_5_1 (.CLK(gclk),
    .D(mrst_n),
    .SE(se_1),
    .SI(q_5_0),
    .QN(q_5_1));
 SDFHx1_ASAP7_75t_R \u_stage6.data[0]$_DFF_P_  (.CLK(gclk),
    .D(mrst_n),
    .SE(se_0),
    .SI(scan_in[6]),
    .QN(q_6_0));
 SDFHx2_ASAP7_75t_L \u_stage6.data[1]$_DFF_P_  (.CLK(gclk),
    .D(mrst_n),
    .SE(se_0),
    .SI(q_6_0),
    .QN(q_6_1));
 SDFHx1_ASAP7_75t_L stage_7_0 (.CLK(gclk),
    .D(mrst_n),
    .SE(se_1),
    .SI(scan_in[7]),
    .QN(q_7_0));
 SDFHx2_ASAP7_75t_SL stage_7_1 (.CLK(gclk),
    .D(mrst_n),
    .SE(se_1),
    .SI(q_7_0),
    .QN(q_7_1));
 SDFHx1_ASAP7_75t_SL stage_8_0 (.CLK(gclk),
    .D(mrst_n),
    .SE(se_0),
    .SI(scan_in[8]),
    .QN(q_8_0));
 SDFHx2_ASAP7_75t_R stage_8_1 (.CLK(gclk),
    .D(mrst_n),
    .SE(se_0),
    .SI(q_8_0),
    .QN(q_8_1));
 SDFHx1_ASAP7_75t_R stage_9_0 (.CLK(gclk),
    .D(mrst_n),
    .SE(se_1),
    .SI(scan_in[9]),
    .QN(q_9_0));
 HB1xp67_ASAP7_75t_R hold_9 (.A(q_9_0),
    .Y(si_9));
 SDFHx2_ASAP7_75t_L stage_9_1 (.CLK(gclk),
    .D(mrst_n),
    .SE(se_1),
    .SI(si_9),
    .QN(q_9_1));
 SDFHx1_ASAP7_75t_SL stage_9_2 (.CLK(gclk),
    .D(mrst_n),
    .SE(se_1),
    .SI(q_9_1),
    .QN(q_9_2));
 SDFHx1_ASAP7_75t_L stage_10_0 (.CLK(gclk),
    .D(mrst_n),
    .SE(se_0),
    .SI(scan_in[10]),
    .QN(q_10_0));
 SDFHx2_ASAP7_75t_SL stage_10_1 (.CLK(gclk),
    .D(mrst_n),
    .SE(se_0),
    .SI(q_10_0),
    .QN(q_10_1));
 SDFHx1_ASAP7_75t_SL stage_11_0 (.CLK(gclk),
    .D(mrst_n),
    .SE(se_1),
    .SI(scan_in[11]),
    .QN(q_11_0));
 SDFHx2_ASAP7_75t_R stage_11_1 (.CLK(gclk),
    .D(mrst_n),
    .SE(se_1),
    .SI(q_11_0),
    .QN(q_11_1));
 assign scan_out[0] = q_0_1;
 assign scan_out[1] = q_1_1;
 assign scan_out[2] = q_2_2;
 assign scan_out[3] = q_3_1;
 assign scan_out[4] = q_4_1;
 assign scan_out[5] = q_5_1;
 assign scan_out[6] = q_6_1;
 assign scan_out[7] = q_7_1;
 assign scan_out[8] = q_8_1;
 assign scan_out[9] = q_9_2;
 assign scan_out[10] = q_10_1;
 assign scan_out[11] = q_11_1;
endmodule
