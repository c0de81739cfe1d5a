// Bank issue stage (B0): queues, credits, the reset sweep and the choice of read or write slot.
module sf_bank_issue
  import sf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 scan_mode,

  input  logic                 lk_valid,
  input  logic [LINE_BITS-1:0] lk_line,
  input  logic [4:0]           lk_module,
  input  logic                 lk_excl,
  input  logic [TXN_BITS-1:0]  lk_txn,
  input  logic                 ev_valid,
  input  logic [LINE_BITS-1:0] ev_line,
  input  logic [4:0]           ev_module,
  input  logic                 mt_valid,
  input  logic [7:0]           mt_set,
  input  logic [3:0]           mt_way,
  input  logic                 mt_hi,
  input  logic                 rs_credit,

  input  logic [2:0]           wb_count,
  input  logic                 wb_empty,
  input  logic [7:0]           wb_head_set,

  output logic                 ready,
  output logic                 sweeping,
  output logic [7:0]           sweep_set,

  // macro controls for the slot
  output logic                 tag_ce,          // every tag way: a read or a sweep write
  output logic                 tag_drain,       // ways of the write-buffer head
  output logic                 tag_we,
  output logic [7:0]           tag_addr,
  output logic                 pred_ce,
  output logic                 pred_read,
  output logic                 pred_train,
  output logic [29:0]          read_region,     // LA[41:12] of the read
  output logic [7:0]           read_set,
  input  logic                 train_pending,

  // operation in B1
  output logic                 b1_valid,
  output logic [1:0]           b1_kind,
  output logic [TAG_BITS-1:0]  b1_tag,
  output logic [7:0]           b1_set,
  output logic [4:0]           b1_module,
  output logic                 b1_excl,
  output logic [TXN_BITS-1:0]  b1_txn,
  output logic [3:0]           b1_mt_way,
  output logic                 b1_mt_hi,

  output logic                 ev_issued,
  output logic [EVENTS-1:0]    b0_events
);

  localparam logic [1:0] KIND_LOOKUP = 2'd0;
  localparam logic [1:0] KIND_NOTICE = 2'd1;
  localparam logic [1:0] KIND_ENTRY = 2'd2;
  localparam logic [2:0] WB_DEPTH = 3'd4;
  localparam logic [2:0] RSP_SLOTS = 3'(BANK_RSP_SLOTS);
  localparam logic [2:0] PASS_LIMIT = 3'd4;

  function automatic logic [7:0] set_of(input logic [LINE_BITS-1:0] line);
    logic [7:0] reversed;
    for (int i = 0; i < 8; i++) begin
      reversed[i] = line[15 - i];
    end
    return line[7:0] ^ reversed ^ line[23:16];
  endfunction

  logic lk_in;
  logic ev_in;
  logic mt_in;

  // INPUTS
  // Nothing is taken before the sweep ends, since the top sends no credit until then.
  assign lk_in = lk_valid && ready;
  assign ev_in = ev_valid && ready;
  assign mt_in = mt_valid && ready;

  // RESET SWEEP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_set <= '0;
      ready <= 1'b0;
    end else if (sweeping) begin
      sweep_set <= sweep_set + 1'b1;
      if (sweep_set == 8'hff) begin
        sweeping <= 1'b0;
        ready <= 1'b1;
      end
    end
  end

  // QUEUES
  logic                   lq_push;
  logic                   lq_pop;
  logic                   lq_empty;
  logic                   lq_head_ready;
  logic [LINE_BITS-1:0]   lq_head_line;
  logic [4:0]             lq_head_module;
  logic                   lq_head_excl;
  logic [TXN_BITS-1:0]    lq_head_txn;
  logic [EVN_CREDITS-1:0] fresh_hazard;

  logic                   nq_pop;
  logic                   nq_empty;
  logic                   nq_head_starved;
  logic [LINE_BITS-1:0]   nq_head_line;
  logic [4:0]             nq_head_module;
  logic [EVN_CREDITS-1:0] nq_head_slot;
  logic [EVN_CREDITS-1:0] nq_slot_valid;
  logic [LINE_BITS-1:0]   nq_slot_line [EVN_CREDITS];

  logic issue_lookup;
  logic issue_bypass;

  // A queued lookup waits for every notice of its line that is still queued in the cycle after
  // it arrived: those arrived before it or with it. The compare runs on the registered line to
  // keep it off the input pins.
  logic [LINE_BITS-1:0] fresh_line;

  always_ff @(posedge clk) begin
    if (lq_push) begin
      fresh_line <= lk_line;
    end
  end

  for (genvar s = 0; s < EVN_CREDITS; s++) begin : g_hazard
    assign fresh_hazard[s] = nq_slot_valid[s] && !(nq_pop && nq_head_slot[s])
                             && (nq_slot_line[s] == fresh_line);
  end

  assign lq_push = lk_in && !issue_bypass;
  assign lq_pop = issue_lookup && !issue_bypass;

  sf_bank_lookup_queue u_lookup_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .push        (lq_push),
    .push_line   (lk_line),
    .push_module (lk_module),
    .push_excl   (lk_excl),
    .push_txn    (lk_txn),
    .fresh_hazard(fresh_hazard),
    .pop         (lq_pop),
    .notice_issue(nq_pop),
    .notice_slot (nq_head_slot),
    .empty       (lq_empty),
    .head_ready  (lq_head_ready),
    .head_line   (lq_head_line),
    .head_module (lq_head_module),
    .head_excl   (lq_head_excl),
    .head_txn    (lq_head_txn)
  );

  sf_bank_notice_queue u_notice_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .push         (ev_in),
    .push_line    (ev_line),
    .push_module  (ev_module),
    .pop          (nq_pop),
    .lookup_issued(issue_lookup),
    .empty        (nq_empty),
    .head_starved (nq_head_starved),
    .head_line    (nq_head_line),
    .head_module  (nq_head_module),
    .head_slot    (nq_head_slot),
    .slot_valid   (nq_slot_valid),
    .slot_line    (nq_slot_line)
  );

  // ENTRY READ REQUEST
  logic       mt_pending;
  logic [7:0] mt_pending_set;
  logic [3:0] mt_pending_way;
  logic       mt_pending_hi;
  logic [2:0] mt_passed;
  logic       mt_starved;
  logic       issue_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mt_pending <= 1'b0;
      mt_passed <= '0;
    end else if (mt_in) begin
      mt_pending <= 1'b1;
      mt_passed <= '0;
    end else if (issue_entry) begin
      mt_pending <= 1'b0;
    end else if (issue_lookup && mt_pending && mt_passed != PASS_LIMIT) begin
      mt_passed <= mt_passed + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (mt_in) begin
      mt_pending_set <= mt_set;
      mt_pending_way <= mt_way;
      mt_pending_hi <= mt_hi;
    end
  end

  assign mt_starved = mt_pending && (mt_passed == PASS_LIMIT);

  // RESPONSE CREDITS
  logic [2:0] credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= RSP_SLOTS;
    end else begin
      credits <= credits - {2'b00, issue_lookup} + {2'b00, rs_credit};
    end
  end

  // SLOT CHOICE
  // A read needs a write-buffer entry for itself and for every read still in B1 and B2.
  logic b2_read;
  logic room;
  logic credit;
  logic lookup_ready;
  logic issue_notice;
  logic issue_read;
  logic write_slot;
  logic [LINE_BITS-1:0] read_line;

  assign room = ({1'b0, wb_count} + {3'b000, b1_valid} + {3'b000, b2_read}) < {1'b0, WB_DEPTH};
  assign credit = (credits != '0);
  assign issue_bypass = lq_empty && lk_in && nq_empty && !ev_in && credit && room && !sweeping
                        && !mt_starved;
  assign lookup_ready = lq_head_ready && credit;
  assign issue_lookup = issue_bypass
                        || (room && !sweeping && lookup_ready && !nq_head_starved && !mt_starved);
  assign issue_entry = room && !sweeping && !issue_lookup && mt_pending
                       && (mt_starved || !nq_head_starved);
  assign issue_notice = room && !sweeping && !issue_lookup && !issue_entry && !nq_empty;
  assign nq_pop = issue_notice;

  // Same as the OR of the three issues, written flat because it drives every macro enable.
  assign issue_read = room && !sweeping
                      && (mt_pending || !nq_empty || lookup_ready
                          || (lq_empty && lk_in && nq_empty && !ev_in && credit));
  assign write_slot = !sweeping && !issue_read;

  always_comb begin
    if (issue_bypass) begin
      read_line = lk_line;
    end else if (issue_lookup) begin
      read_line = lq_head_line;
    end else begin
      read_line = nq_head_line;
    end
  end

  assign read_region = read_line[LINE_BITS-1:4];
  assign read_set = issue_entry ? mt_pending_set : set_of(read_line);

  // MACRO CONTROLS
  // Chip enables stay off during scan shift so that the arrays keep their content.
  assign tag_ce = !scan_en && (issue_read || sweeping);
  assign tag_drain = !scan_en && write_slot && !wb_empty;
  assign tag_we = !issue_read;
  assign tag_addr = sweeping ? sweep_set : (issue_read ? read_set : wb_head_set);
  assign pred_read = issue_read;
  assign pred_train = write_slot && train_pending;
  assign pred_ce = !scan_en && (issue_read || sweeping || pred_train);

  // OPERATION INTO B1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b1_valid <= 1'b0;
      b2_read <= 1'b0;
    end else begin
      b1_valid <= issue_read;
      b2_read <= b1_valid;
    end
  end

  logic b1_gclk;

  sf_clock_gate u_b1_gate (
    .clk      (clk),
    .en       (issue_read),
    .scan_mode(scan_mode),
    .gclk     (b1_gclk)
  );

  always_ff @(posedge b1_gclk) begin
    b1_tag <= read_line[LINE_BITS-1 -: TAG_BITS];
    b1_set <= read_set;
    b1_mt_way <= mt_pending_way;
    b1_mt_hi <= mt_pending_hi;
    if (issue_lookup) begin
      b1_kind <= KIND_LOOKUP;
    end else if (issue_notice) begin
      b1_kind <= KIND_NOTICE;
    end else begin
      b1_kind <= KIND_ENTRY;
    end
    if (issue_bypass) begin
      b1_module <= lk_module;
      b1_excl <= lk_excl;
      b1_txn <= lk_txn;
    end else if (issue_lookup) begin
      b1_module <= lq_head_module;
      b1_excl <= lq_head_excl;
      b1_txn <= lq_head_txn;
    end else begin
      b1_module <= nq_head_module;
      b1_excl <= 1'b0;
      b1_txn <= '0;
    end
  end

  // ISSUE EVENTS
  always_comb begin
    b0_events = '0;
    b0_events[EVT_LOOKUP] = issue_lookup;
    b0_events[EVT_NOTICE] = issue_notice;
    b0_events[EVT_STALL] = !lq_empty && !issue_lookup;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_issued <= 1'b0;
    end else begin
      ev_issued <= issue_notice;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (credits <= RSP_SLOTS)
        else $error("more response credits returned than taken");
      assert (!(issue_lookup && credits == '0))
        else $error("lookup issued without a response credit");
      assert (!(mt_in && mt_pending))
        else $error("second entry read while one is outstanding");
      assert (issue_read == (issue_lookup || issue_notice || issue_entry))
        else $error("read slot without an operation");
    end
  end

endmodule
