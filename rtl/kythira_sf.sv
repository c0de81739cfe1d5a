// Top of the Kythira-SF snoop filter: link ingress, steering, eight banks, response merge and registers.
module kythira_sf (
  // CLOCKS AND RESETS
  input  logic         mclk,
  input  logic         mrst_n,
  input  logic         fclk,
  input  logic         frst_n,

  // REQUEST LINK
  input  logic         req_valid,
  input  logic [95:0]  req_flit,
  output logic         req_credit,

  // NOTICE LINK
  input  logic         evn_valid,
  input  logic [63:0]  evn_flit,
  output logic         evn_credit,

  // RESPONSE LINK
  output logic         rsp_valid,
  output logic [127:0] rsp_flit,
  input  logic         rsp_credit,

  // AHB-LITE
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // TEST
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [103:0] scan_in,
  output logic [103:0] scan_out
);

  // RESETS
  logic mesh_rst_n;
  logic fabric_rst_n;

  sf_reset_sync u_mesh_reset (
    .clk        (mclk),
    .rst_n      (mrst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (mesh_rst_n)
  );

  sf_reset_sync u_fabric_reset (
    .clk        (fclk),
    .rst_n      (frst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (fabric_rst_n)
  );

  // The fabric side keeps its own copy of the mesh reset, so that it stops
  // mesh accesses without waiting for an mclk edge
  logic mesh_released_fabric;

  sf_reset_sync u_mesh_reset_fabric (
    .clk        (fclk),
    .rst_n      (mrst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (mesh_released_fabric)
  );

  // INGRESS
  logic        req_valid_q;
  logic [63:5] req_flit_q;
  logic        evn_valid_q;
  logic [46:5] evn_flit_q;
  logic        link_open;

  sf_top_ingress u_ingress (
    .clk         (mclk),
    .req_valid   (req_valid),
    .req_flit    (req_flit[63:5]),
    .evn_valid   (evn_valid),
    .evn_flit    (evn_flit[46:5]),
    .req_valid_q (req_valid_q),
    .req_flit_q  (req_flit_q),
    .evn_valid_q (evn_valid_q),
    .evn_flit_q  (evn_flit_q)
  );

  // STEERING
  logic [7:0]  lk_valid;
  logic [55:0] west_lookup;
  logic [55:0] east_lookup;
  logic [7:0]  ev_valid;
  logic [38:0] west_notice;
  logic [38:0] east_notice;

  sf_top_steer u_steer (
    .clk         (mclk),
    .rst_n       (mesh_rst_n),
    .scan_mode   (scan_mode),
    .link_open   (link_open),
    .req_valid   (req_valid_q),
    .req_flit    (req_flit_q),
    .evn_valid   (evn_valid_q),
    .evn_flit    (evn_flit_q),
    .lk_valid    (lk_valid),
    .west_lookup (west_lookup),
    .east_lookup (east_lookup),
    .ev_valid    (ev_valid),
    .west_notice (west_notice),
    .east_notice (east_notice)
  );

  // BANKS
  logic [7:0]        bank_ev_issued;
  logic [7:0]        bank_rs_valid;
  logic [7:0][118:0] bank_response;
  logic [7:0]        bank_rs_credit;
  logic [7:0]        mt_valid;
  logic [7:0]        mt_set;
  logic [3:0]        mt_way;
  logic              mt_hi;
  logic [7:0]        bank_mt_done;
  logic [7:0][31:0]  bank_mt_data;
  logic [7:0]        bank_mt_failed;
  logic [7:0]        inj_arm;
  logic [11:0]       inj_mask;
  logic [7:0]        bank_inj_taken;
  logic [7:0][10:0]  bank_evt;
  logic [7:0]        bank_ready;

  // Per bank response fields, packed as {binv presence, set, tag, binv valid,
  // presence, state, result, txn} for the queues
  logic [7:0][15:0]  rs_txn;
  logic [7:0][1:0]   rs_result;
  logic [7:0][1:0]   rs_state;
  logic [7:0][31:0]  rs_presence;
  logic [7:0]        rs_binv_valid;
  logic [7:0][25:0]  rs_binv_tag;
  logic [7:0][7:0]   rs_binv_set;
  logic [7:0][31:0]  rs_binv_presence;

  for (genvar bank = 0; bank < 8; bank++) begin : g_response
    assign bank_response[bank] = {rs_binv_presence[bank], rs_binv_set[bank], rs_binv_tag[bank], rs_binv_valid[bank], rs_presence[bank], rs_state[bank], rs_result[bank], rs_txn[bank]};
  end

  sf_bank u_bank0 (
    .mclk             (mclk),
    .mrst_n           (mesh_rst_n),
    .lk_valid         (lk_valid[0]),
    .lk_line          (west_lookup[33:0]),
    .lk_module        (west_lookup[38:34]),
    .lk_excl          (west_lookup[39]),
    .lk_txn           (west_lookup[55:40]),
    .ev_valid         (ev_valid[0]),
    .ev_line          (west_notice[33:0]),
    .ev_module        (west_notice[38:34]),
    .ev_issued        (bank_ev_issued[0]),
    .rs_valid         (bank_rs_valid[0]),
    .rs_txn           (rs_txn[0]),
    .rs_result        (rs_result[0]),
    .rs_state         (rs_state[0]),
    .rs_presence      (rs_presence[0]),
    .rs_binv_valid    (rs_binv_valid[0]),
    .rs_binv_tag      (rs_binv_tag[0]),
    .rs_binv_set      (rs_binv_set[0]),
    .rs_binv_presence (rs_binv_presence[0]),
    .rs_credit        (bank_rs_credit[0]),
    .mt_valid         (mt_valid[0]),
    .mt_set           (mt_set),
    .mt_way           (mt_way),
    .mt_hi            (mt_hi),
    .mt_done          (bank_mt_done[0]),
    .mt_data          (bank_mt_data[0]),
    .mt_failed        (bank_mt_failed[0]),
    .inj_arm          (inj_arm[0]),
    .inj_mask         (inj_mask),
    .inj_taken        (bank_inj_taken[0]),
    .evt              (bank_evt[0]),
    .ready            (bank_ready[0]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[11:0]),
    .scan_out         (scan_out[11:0])
  );

  sf_bank u_bank1 (
    .mclk             (mclk),
    .mrst_n           (mesh_rst_n),
    .lk_valid         (lk_valid[1]),
    .lk_line          (west_lookup[33:0]),
    .lk_module        (west_lookup[38:34]),
    .lk_excl          (west_lookup[39]),
    .lk_txn           (west_lookup[55:40]),
    .ev_valid         (ev_valid[1]),
    .ev_line          (west_notice[33:0]),
    .ev_module        (west_notice[38:34]),
    .ev_issued        (bank_ev_issued[1]),
    .rs_valid         (bank_rs_valid[1]),
    .rs_txn           (rs_txn[1]),
    .rs_result        (rs_result[1]),
    .rs_state         (rs_state[1]),
    .rs_presence      (rs_presence[1]),
    .rs_binv_valid    (rs_binv_valid[1]),
    .rs_binv_tag      (rs_binv_tag[1]),
    .rs_binv_set      (rs_binv_set[1]),
    .rs_binv_presence (rs_binv_presence[1]),
    .rs_credit        (bank_rs_credit[1]),
    .mt_valid         (mt_valid[1]),
    .mt_set           (mt_set),
    .mt_way           (mt_way),
    .mt_hi            (mt_hi),
    .mt_done          (bank_mt_done[1]),
    .mt_data          (bank_mt_data[1]),
    .mt_failed        (bank_mt_failed[1]),
    .inj_arm          (inj_arm[1]),
    .inj_mask         (inj_mask),
    .inj_taken        (bank_inj_taken[1]),
    .evt              (bank_evt[1]),
    .ready            (bank_ready[1]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[23:12]),
    .scan_out         (scan_out[23:12])
  );

  sf_bank u_bank2 (
    .mclk             (mclk),
    .mrst_n           (mesh_rst_n),
    .lk_valid         (lk_valid[2]),
    .lk_line          (east_lookup[33:0]),
    .lk_module        (east_lookup[38:34]),
    .lk_excl          (east_lookup[39]),
    .lk_txn           (east_lookup[55:40]),
    .ev_valid         (ev_valid[2]),
    .ev_line          (east_notice[33:0]),
    .ev_module        (east_notice[38:34]),
    .ev_issued        (bank_ev_issued[2]),
    .rs_valid         (bank_rs_valid[2]),
    .rs_txn           (rs_txn[2]),
    .rs_result        (rs_result[2]),
    .rs_state         (rs_state[2]),
    .rs_presence      (rs_presence[2]),
    .rs_binv_valid    (rs_binv_valid[2]),
    .rs_binv_tag      (rs_binv_tag[2]),
    .rs_binv_set      (rs_binv_set[2]),
    .rs_binv_presence (rs_binv_presence[2]),
    .rs_credit        (bank_rs_credit[2]),
    .mt_valid         (mt_valid[2]),
    .mt_set           (mt_set),
    .mt_way           (mt_way),
    .mt_hi            (mt_hi),
    .mt_done          (bank_mt_done[2]),
    .mt_data          (bank_mt_data[2]),
    .mt_failed        (bank_mt_failed[2]),
    .inj_arm          (inj_arm[2]),
    .inj_mask         (inj_mask),
    .inj_taken        (bank_inj_taken[2]),
    .evt              (bank_evt[2]),
    .ready            (bank_ready[2]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[35:24]),
    .scan_out         (scan_out[35:24])
  );

  sf_bank u_bank3 (
    .mclk             (mclk),
    .mrst_n           (mesh_rst_n),
    .lk_valid         (lk_valid[3]),
    .lk_line          (east_lookup[33:0]),
    .lk_module        (east_lookup[38:34]),
    .lk_excl          (east_lookup[39]),
    .lk_txn           (east_lookup[55:40]),
    .ev_valid         (ev_valid[3]),
    .ev_line          (east_notice[33:0]),
    .ev_module        (east_notice[38:34]),
    .ev_issued        (bank_ev_issued[3]),
    .rs_valid         (bank_rs_valid[3]),
    .rs_txn           (rs_txn[3]),
    .rs_result        (rs_result[3]),
    .rs_state         (rs_state[3]),
    .rs_presence      (rs_presence[3]),
    .rs_binv_valid    (rs_binv_valid[3]),
    .rs_binv_tag      (rs_binv_tag[3]),
    .rs_binv_set      (rs_binv_set[3]),
    .rs_binv_presence (rs_binv_presence[3]),
    .rs_credit        (bank_rs_credit[3]),
    .mt_valid         (mt_valid[3]),
    .mt_set           (mt_set),
    .mt_way           (mt_way),
    .mt_hi            (mt_hi),
    .mt_done          (bank_mt_done[3]),
    .mt_data          (bank_mt_data[3]),
    .mt_failed        (bank_mt_failed[3]),
    .inj_arm          (inj_arm[3]),
    .inj_mask         (inj_mask),
    .inj_taken        (bank_inj_taken[3]),
    .evt              (bank_evt[3]),
    .ready            (bank_ready[3]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[47:36]),
    .scan_out         (scan_out[47:36])
  );

  sf_bank u_bank4 (
    .mclk             (mclk),
    .mrst_n           (mesh_rst_n),
    .lk_valid         (lk_valid[4]),
    .lk_line          (west_lookup[33:0]),
    .lk_module        (west_lookup[38:34]),
    .lk_excl          (west_lookup[39]),
    .lk_txn           (west_lookup[55:40]),
    .ev_valid         (ev_valid[4]),
    .ev_line          (west_notice[33:0]),
    .ev_module        (west_notice[38:34]),
    .ev_issued        (bank_ev_issued[4]),
    .rs_valid         (bank_rs_valid[4]),
    .rs_txn           (rs_txn[4]),
    .rs_result        (rs_result[4]),
    .rs_state         (rs_state[4]),
    .rs_presence      (rs_presence[4]),
    .rs_binv_valid    (rs_binv_valid[4]),
    .rs_binv_tag      (rs_binv_tag[4]),
    .rs_binv_set      (rs_binv_set[4]),
    .rs_binv_presence (rs_binv_presence[4]),
    .rs_credit        (bank_rs_credit[4]),
    .mt_valid         (mt_valid[4]),
    .mt_set           (mt_set),
    .mt_way           (mt_way),
    .mt_hi            (mt_hi),
    .mt_done          (bank_mt_done[4]),
    .mt_data          (bank_mt_data[4]),
    .mt_failed        (bank_mt_failed[4]),
    .inj_arm          (inj_arm[4]),
    .inj_mask         (inj_mask),
    .inj_taken        (bank_inj_taken[4]),
    .evt              (bank_evt[4]),
    .ready            (bank_ready[4]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[59:48]),
    .scan_out         (scan_out[59:48])
  );

  sf_bank u_bank5 (
    .mclk             (mclk),
    .mrst_n           (mesh_rst_n),
    .lk_valid         (lk_valid[5]),
    .lk_line          (west_lookup[33:0]),
    .lk_module        (west_lookup[38:34]),
    .lk_excl          (west_lookup[39]),
    .lk_txn           (west_lookup[55:40]),
    .ev_valid         (ev_valid[5]),
    .ev_line          (west_notice[33:0]),
    .ev_module        (west_notice[38:34]),
    .ev_issued        (bank_ev_issued[5]),
    .rs_valid         (bank_rs_valid[5]),
    .rs_txn           (rs_txn[5]),
    .rs_result        (rs_result[5]),
    .rs_state         (rs_state[5]),
    .rs_presence      (rs_presence[5]),
    .rs_binv_valid    (rs_binv_valid[5]),
    .rs_binv_tag      (rs_binv_tag[5]),
    .rs_binv_set      (rs_binv_set[5]),
    .rs_binv_presence (rs_binv_presence[5]),
    .rs_credit        (bank_rs_credit[5]),
    .mt_valid         (mt_valid[5]),
    .mt_set           (mt_set),
    .mt_way           (mt_way),
    .mt_hi            (mt_hi),
    .mt_done          (bank_mt_done[5]),
    .mt_data          (bank_mt_data[5]),
    .mt_failed        (bank_mt_failed[5]),
    .inj_arm          (inj_arm[5]),
    .inj_mask         (inj_mask),
    .inj_taken        (bank_inj_taken[5]),
    .evt              (bank_evt[5]),
    .ready            (bank_ready[5]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[71:60]),
    .scan_out         (scan_out[71:60])
  );

  sf_bank u_bank6 (
    .mclk             (mclk),
    .mrst_n           (mesh_rst_n),
    .lk_valid         (lk_valid[6]),
    .lk_line          (east_lookup[33:0]),
    .lk_module        (east_lookup[38:34]),
    .lk_excl          (east_lookup[39]),
    .lk_txn           (east_lookup[55:40]),
    .ev_valid         (ev_valid[6]),
    .ev_line          (east_notice[33:0]),
    .ev_module        (east_notice[38:34]),
    .ev_issued        (bank_ev_issued[6]),
    .rs_valid         (bank_rs_valid[6]),
    .rs_txn           (rs_txn[6]),
    .rs_result        (rs_result[6]),
    .rs_state         (rs_state[6]),
    .rs_presence      (rs_presence[6]),
    .rs_binv_valid    (rs_binv_valid[6]),
    .rs_binv_tag      (rs_binv_tag[6]),
    .rs_binv_set      (rs_binv_set[6]),
    .rs_binv_presence (rs_binv_presence[6]),
    .rs_credit        (bank_rs_credit[6]),
    .mt_valid         (mt_valid[6]),
    .mt_set           (mt_set),
    .mt_way           (mt_way),
    .mt_hi            (mt_hi),
    .mt_done          (bank_mt_done[6]),
    .mt_data          (bank_mt_data[6]),
    .mt_failed        (bank_mt_failed[6]),
    .inj_arm          (inj_arm[6]),
    .inj_mask         (inj_mask),
    .inj_taken        (bank_inj_taken[6]),
    .evt              (bank_evt[6]),
    .ready            (bank_ready[6]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[83:72]),
    .scan_out         (scan_out[83:72])
  );

  sf_bank u_bank7 (
    .mclk             (mclk),
    .mrst_n           (mesh_rst_n),
    .lk_valid         (lk_valid[7]),
    .lk_line          (east_lookup[33:0]),
    .lk_module        (east_lookup[38:34]),
    .lk_excl          (east_lookup[39]),
    .lk_txn           (east_lookup[55:40]),
    .ev_valid         (ev_valid[7]),
    .ev_line          (east_notice[33:0]),
    .ev_module        (east_notice[38:34]),
    .ev_issued        (bank_ev_issued[7]),
    .rs_valid         (bank_rs_valid[7]),
    .rs_txn           (rs_txn[7]),
    .rs_result        (rs_result[7]),
    .rs_state         (rs_state[7]),
    .rs_presence      (rs_presence[7]),
    .rs_binv_valid    (rs_binv_valid[7]),
    .rs_binv_tag      (rs_binv_tag[7]),
    .rs_binv_set      (rs_binv_set[7]),
    .rs_binv_presence (rs_binv_presence[7]),
    .rs_credit        (bank_rs_credit[7]),
    .mt_valid         (mt_valid[7]),
    .mt_set           (mt_set),
    .mt_way           (mt_way),
    .mt_hi            (mt_hi),
    .mt_done          (bank_mt_done[7]),
    .mt_data          (bank_mt_data[7]),
    .mt_failed        (bank_mt_failed[7]),
    .inj_arm          (inj_arm[7]),
    .inj_mask         (inj_mask),
    .inj_taken        (bank_inj_taken[7]),
    .evt              (bank_evt[7]),
    .ready            (bank_ready[7]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[95:84]),
    .scan_out         (scan_out[95:84])
  );

  // The top's own chains are stitched after synthesis
  assign scan_out[103:96] = '0;

  // RESPONSE MERGE
  logic         west_valid;
  logic [121:0] west_stream;
  logic         west_taken;
  logic         east_valid;
  logic [121:0] east_stream;
  logic         east_taken;

  sf_top_half_merge #(
    .FIRST_BANK (0)
  ) u_half_west (
    .clk       (mclk),
    .rst_n     (mesh_rst_n),
    .scan_mode (scan_mode),
    .rs_valid  ({bank_rs_valid[5], bank_rs_valid[4], bank_rs_valid[1], bank_rs_valid[0]}),
    .rs_data   ({bank_response[5], bank_response[4], bank_response[1], bank_response[0]}),
    .rs_credit ({bank_rs_credit[5], bank_rs_credit[4], bank_rs_credit[1], bank_rs_credit[0]}),
    .out_valid (west_valid),
    .out_data  (west_stream),
    .out_taken (west_taken)
  );

  sf_top_half_merge #(
    .FIRST_BANK (2)
  ) u_half_east (
    .clk       (mclk),
    .rst_n     (mesh_rst_n),
    .scan_mode (scan_mode),
    .rs_valid  ({bank_rs_valid[7], bank_rs_valid[6], bank_rs_valid[3], bank_rs_valid[2]}),
    .rs_data   ({bank_response[7], bank_response[6], bank_response[3], bank_response[2]}),
    .rs_credit ({bank_rs_credit[7], bank_rs_credit[6], bank_rs_credit[3], bank_rs_credit[2]}),
    .out_valid (east_valid),
    .out_data  (east_stream),
    .out_taken (east_taken)
  );

  // EAST EDGE
  sf_top_east_stage u_east_stage (
    .clk        (mclk),
    .rst_n      (mesh_rst_n),
    .scan_mode  (scan_mode),
    .west_valid (west_valid),
    .west_data  (west_stream),
    .west_taken (west_taken),
    .east_valid (east_valid),
    .east_data  (east_stream),
    .east_taken (east_taken),
    .rsp_credit (rsp_credit),
    .rsp_valid  (rsp_valid),
    .rsp_flit   (rsp_flit[121:0])
  );

  assign rsp_flit[127:122] = '0;

  // CREDIT RETURN
  logic mesh_ready;

  sf_top_credit u_credit (
    .clk                 (mclk),
    .rst_n               (mesh_rst_n),
    .bank_ready          (bank_ready),
    .flit_sent           (rsp_valid),
    .ev_issued           (bank_ev_issued),
    .mesh_ready          (mesh_ready),
    .link_open           (link_open),
    .req_credit          (req_credit),
    .evn_credit          (evn_credit)
  );

  // EVENT COUNTERS
  logic              counter_clear;
  logic [10:0][31:0] count;
  logic [10:0]       count_carry;

  sf_top_counters u_counters (
    .clk       (mclk),
    .rst_n     (mesh_rst_n),
    .scan_mode (scan_mode),
    .clear     (counter_clear),
    .evt       (bank_evt),
    .count     (count),
    .carry     (count_carry)
  );

  // MESH REGISTERS
  logic        hs_req;
  logic [4:0]  hs_index;
  logic        hs_write;
  logic [31:0] hs_wdata;
  logic        hs_ack;
  logic [31:0] hs_rdata;

  sf_top_mesh_regs u_mesh_regs (
    .clk           (mclk),
    .rst_n         (mesh_rst_n),
    .scan_mode     (scan_mode),
    .mesh_ready    (mesh_ready),
    .hs_req        (hs_req),
    .hs_index      (hs_index),
    .hs_write      (hs_write),
    .hs_wdata      (hs_wdata),
    .hs_ack        (hs_ack),
    .hs_rdata      (hs_rdata),
    .count         (count),
    .carry         (count_carry),
    .counter_clear (counter_clear),
    .mt_valid      (mt_valid),
    .mt_set        (mt_set),
    .mt_way        (mt_way),
    .mt_hi         (mt_hi),
    .mt_done       (bank_mt_done),
    .mt_data       (bank_mt_data),
    .mt_failed     (bank_mt_failed),
    .inj_arm       (inj_arm),
    .inj_mask      (inj_mask),
    .inj_taken     (bank_inj_taken)
  );

  // AHB-LITE SLAVE
  sf_top_ahb u_ahb (
    .clk                 (fclk),
    .rst_n               (fabric_rst_n),
    .scan_mode           (scan_mode),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_hrdata          (ahb_hrdata),
    .mesh_released       (mesh_released_fabric),
    .mesh_ready          (mesh_ready),
    .hs_req              (hs_req),
    .hs_index            (hs_index),
    .hs_write            (hs_write),
    .hs_wdata            (hs_wdata),
    .hs_ack              (hs_ack),
    .hs_rdata            (hs_rdata)
  );

endmodule
