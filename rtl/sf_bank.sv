// Snoop-filter bank: 256 sets of WAYS ways, with the dead-block predictor of its share.
module sf_bank
  import sf_pkg::*;
(
  input  logic                   mclk,
  input  logic                   mrst_n,

  input  logic                   lk_valid,
  input  logic [LINE_BITS-1:0]   lk_line,
  input  logic [4:0]             lk_module,
  input  logic                   lk_excl,
  input  logic [TXN_BITS-1:0]    lk_txn,

  input  logic                   ev_valid,
  input  logic [LINE_BITS-1:0]   ev_line,
  input  logic [4:0]             ev_module,
  output logic                   ev_issued,

  output logic                   rs_valid,
  output logic [TXN_BITS-1:0]    rs_txn,
  output logic [1:0]             rs_result,
  output logic [1:0]             rs_state,
  output logic [MODULES-1:0]     rs_presence,
  output logic                   rs_binv_valid,
  output logic [TAG_BITS-1:0]    rs_binv_tag,
  output logic [7:0]             rs_binv_set,
  output logic [MODULES-1:0]     rs_binv_presence,
  input  logic                   rs_credit,

  input  logic                   mt_valid,
  input  logic [7:0]             mt_set,
  input  logic [3:0]             mt_way,
  input  logic                   mt_hi,
  output logic                   mt_done,
  output logic [31:0]            mt_data,
  output logic                   mt_failed,

  input  logic                   inj_arm,
  input  logic [WAYS-1:0]        inj_mask,
  output logic                   inj_taken,

  output logic [EVENTS-1:0]      evt,
  output logic                   ready,

  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [BANK_CHAINS-1:0] scan_in,
  output logic [BANK_CHAINS-1:0] scan_out
);

  // SCAN
  // The chains are stitched into the netlist, so the RTL leaves scan_in unread.
  assign scan_out = '0;

  // B0: ISSUE
  logic                 sweeping;
  logic [7:0]           sweep_set;
  logic                 tag_ce;
  logic                 tag_drain;
  logic                 tag_we;
  logic [7:0]           tag_addr;
  logic                 pred_ce;
  logic                 pred_queue;
  logic                 pred_bypass;
  logic                 pred_train;
  logic [29:0]          queue_region;
  logic [29:0]          input_region;
  logic [7:0]           queue_set;
  logic [7:0]           input_set;
  logic                 search_input;
  logic                 train_pending;

  logic                 b1_valid;
  logic [1:0]           b1_kind;
  logic [TAG_BITS-1:0]  b1_tag;
  logic [7:0]           b1_set;
  logic [4:0]           b1_module;
  logic                 b1_excl;
  logic [TXN_BITS-1:0]  b1_txn;
  logic [3:0]           b1_mt_way;
  logic                 b1_mt_hi;
  logic [EVENTS-1:0]    b0_events;

  logic                 wb_drain_ready;
  logic [2:0]           wb_count;
  logic [7:0]           wb_head_set;
  logic [WAYS-1:0]      wb_head_mask;
  logic [WAYS-1:0][63:0] wb_head_data;

  sf_bank_issue u_issue (
    .clk          (mclk),
    .rst_n        (mrst_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .lk_valid     (lk_valid),
    .lk_line      (lk_line),
    .lk_module    (lk_module),
    .lk_excl      (lk_excl),
    .lk_txn       (lk_txn),
    .ev_valid     (ev_valid),
    .ev_line      (ev_line),
    .ev_module    (ev_module),
    .mt_valid     (mt_valid),
    .mt_set       (mt_set),
    .mt_way       (mt_way),
    .mt_hi        (mt_hi),
    .rs_credit    (rs_credit),
    .wb_count     (wb_count),
    .wb_drain_ready(wb_drain_ready),
    .wb_head_set  (wb_head_set),
    .ready        (ready),
    .sweeping     (sweeping),
    .sweep_set    (sweep_set),
    .tag_ce       (tag_ce),
    .tag_drain    (tag_drain),
    .tag_we       (tag_we),
    .tag_addr     (tag_addr),
    .pred_ce      (pred_ce),
    .pred_queue   (pred_queue),
    .pred_bypass  (pred_bypass),
    .pred_train   (pred_train),
    .queue_region (queue_region),
    .input_region (input_region),
    .queue_set    (queue_set),
    .input_set    (input_set),
    .search_input (search_input),
    .train_pending(train_pending),
    .b1_valid     (b1_valid),
    .b1_kind      (b1_kind),
    .b1_tag       (b1_tag),
    .b1_set       (b1_set),
    .b1_module    (b1_module),
    .b1_excl      (b1_excl),
    .b1_txn       (b1_txn),
    .b1_mt_way    (b1_mt_way),
    .b1_mt_hi     (b1_mt_hi),
    .ev_issued    (ev_issued),
    .b0_events    (b0_events)
  );

  // B1: WAYS
  logic                  ahead_forward;
  logic [WAYS-1:0][62:0] ahead_word;
  logic [WAYS-1:0]       ahead_failed;
  logic [WAYS-1:0]       ahead_valid;
  logic [WAYS-1:0][7:1]  ahead_at_least;
  logic [WAYS-1:0]       ahead_allocated;
  logic                  ahead_tag_equal;
  logic                  fwd_hit;
  logic [WAYS-1:0][63:0] fwd_image;
  logic [WAYS-1:0][62:0] way_word;
  logic [WAYS-1:0]       way_failed;
  logic [WAYS-1:0]       way_valid;
  logic [WAYS-1:0]       way_tag_equal;
  logic [WAYS-1:0][7:1]  way_at_least;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic [63:0] wdata;

    assign wdata = sweeping ? 64'd0 : wb_head_data[w];

    sf_bank_way u_way (
      .clk              (mclk),
      .scan_mode        (scan_mode),
      .ce               (tag_ce || (tag_drain && wb_head_mask[w])),
      .we               (tag_we),
      .addr             (tag_addr),
      .wdata            (wdata),
      .b1_valid         (b1_valid),
      .b1_tag           (b1_tag),
      .fwd_hit          (fwd_hit),
      .fwd_entry        (fwd_image[w]),
      .ahead_forward    (ahead_forward),
      .ahead_word       (ahead_word[w]),
      .ahead_failed     (ahead_failed[w]),
      .ahead_valid      (ahead_valid[w]),
      .ahead_at_least   (ahead_at_least[w]),
      .ahead_allocated  (ahead_allocated[w]),
      .ahead_tag_equal  (ahead_tag_equal),
      .b2_word          (way_word[w]),
      .b2_failed        (way_failed[w]),
      .b2_valid         (way_valid[w]),
      .b2_tag_equal     (way_tag_equal[w]),
      .b2_count_at_least(way_at_least[w])
    );
  end

  // PREDICTOR
  logic       b2_valid;
  logic [2:0] new_count;
  logic [6:1] new_at_least;
  logic       b3_train;
  logic       b3_train_up;

  sf_bank_predictor u_predictor (
    .clk            (mclk),
    .rst_n          (mrst_n),
    .scan_mode      (scan_mode),
    .sweeping       (sweeping),
    .sweep_set      (sweep_set),
    .ce             (pred_ce),
    .queue_read     (pred_queue),
    .bypass_read    (pred_bypass),
    .train_write    (pred_train),
    .queue_region   (queue_region),
    .input_region   (input_region),
    .b1_valid       (b1_valid),
    .b2_valid       (b2_valid),
    .b2_new_count   (new_count),
    .b2_new_at_least(new_at_least),
    .b3_train       (b3_train),
    .b3_train_up    (b3_train_up),
    .train_pending  (train_pending)
  );

  // B2: UPDATE
  logic                  insert;
  logic [7:0]            insert_set;
  logic [WAYS-1:0]       insert_mask;
  logic [WAYS-1:0][63:0] insert_image;

  logic                  b3_response;
  logic [TXN_BITS-1:0]   b3_txn;
  logic                  b3_hit;
  logic                  b3_failed_set;
  logic [1:0]            b3_state;
  logic [MODULES-1:0]    b3_presence;
  logic                  b3_evict;
  logic [TAG_BITS-1:0]   b3_evict_tag;
  logic [7:0]            b3_evict_set;
  logic [MODULES-1:0]    b3_evict_presence;
  logic                  b3_entry;
  logic                  b3_entry_hi;
  logic [62:0]           b3_entry_word;
  logic                  b3_entry_failed;
  logic                  b3_inj_taken;
  logic [EVENTS-1:0]     b2_events;

  sf_bank_update u_update (
    .clk              (mclk),
    .rst_n            (mrst_n),
    .scan_mode        (scan_mode),
    .sweeping         (sweeping),
    .sweep_set        (sweep_set),
    .b1_valid         (b1_valid),
    .b1_kind          (b1_kind),
    .b1_tag           (b1_tag),
    .b1_set           (b1_set),
    .b1_module        (b1_module),
    .b1_excl          (b1_excl),
    .b1_txn           (b1_txn),
    .b1_mt_way        (b1_mt_way),
    .b1_mt_hi         (b1_mt_hi),
    .way_word         (way_word),
    .way_failed       (way_failed),
    .way_valid        (way_valid),
    .way_tag_equal    (way_tag_equal),
    .way_at_least     (way_at_least),
    .new_count        (new_count),
    .new_at_least     (new_at_least),
    .inj_arm          (inj_arm),
    .inj_mask         (inj_mask),
    .b2_valid         (b2_valid),
    .ahead_forward    (ahead_forward),
    .ahead_word       (ahead_word),
    .ahead_failed     (ahead_failed),
    .ahead_valid      (ahead_valid),
    .ahead_at_least   (ahead_at_least),
    .ahead_allocated  (ahead_allocated),
    .ahead_tag_equal  (ahead_tag_equal),
    .insert           (insert),
    .insert_set       (insert_set),
    .insert_mask      (insert_mask),
    .insert_image     (insert_image),
    .b3_response      (b3_response),
    .b3_txn           (b3_txn),
    .b3_hit           (b3_hit),
    .b3_failed_set    (b3_failed_set),
    .b3_state         (b3_state),
    .b3_presence      (b3_presence),
    .b3_evict         (b3_evict),
    .b3_evict_tag     (b3_evict_tag),
    .b3_evict_set     (b3_evict_set),
    .b3_evict_presence(b3_evict_presence),
    .b3_entry         (b3_entry),
    .b3_entry_hi      (b3_entry_hi),
    .b3_entry_word    (b3_entry_word),
    .b3_entry_failed  (b3_entry_failed),
    .b3_train         (b3_train),
    .b3_train_up      (b3_train_up),
    .b3_inj_taken     (b3_inj_taken),
    .b2_events        (b2_events)
  );

  // WRITE BUFFER
  sf_bank_write_buffer u_write_buffer (
    .clk             (mclk),
    .rst_n           (mrst_n),
    .scan_mode       (scan_mode),
    .insert          (insert),
    .insert_set      (insert_set),
    .insert_mask     (insert_mask),
    .insert_image    (insert_image),
    .search_set      (queue_set),
    .search_set_input(input_set),
    .search_input    (search_input),
    .fwd_hit         (fwd_hit),
    .fwd_image       (fwd_image),
    .drain           (tag_drain),
    .head_ready      (wb_drain_ready),
    .count           (wb_count),
    .head_set        (wb_head_set),
    .head_mask       (wb_head_mask),
    .head_data       (wb_head_data)
  );

  // B3: RESPONSE
  sf_bank_response u_response (
    .clk              (mclk),
    .rst_n            (mrst_n),
    .b3_response      (b3_response),
    .b3_txn           (b3_txn),
    .b3_hit           (b3_hit),
    .b3_failed_set    (b3_failed_set),
    .b3_state         (b3_state),
    .b3_presence      (b3_presence),
    .b3_evict         (b3_evict),
    .b3_evict_tag     (b3_evict_tag),
    .b3_evict_set     (b3_evict_set),
    .b3_evict_presence(b3_evict_presence),
    .b3_entry         (b3_entry),
    .b3_entry_hi      (b3_entry_hi),
    .b3_entry_word    (b3_entry_word),
    .b3_entry_failed  (b3_entry_failed),
    .b3_inj_taken     (b3_inj_taken),
    .b0_events        (b0_events),
    .b2_events        (b2_events),
    .rs_valid         (rs_valid),
    .rs_txn           (rs_txn),
    .rs_result        (rs_result),
    .rs_state         (rs_state),
    .rs_presence      (rs_presence),
    .rs_binv_valid    (rs_binv_valid),
    .rs_binv_tag      (rs_binv_tag),
    .rs_binv_set      (rs_binv_set),
    .rs_binv_presence (rs_binv_presence),
    .mt_done          (mt_done),
    .mt_data          (mt_data),
    .mt_failed        (mt_failed),
    .inj_taken        (inj_taken),
    .evt              (evt)
  );

endmodule
