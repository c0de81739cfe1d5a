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
  input  logic                 wb_drain_ready,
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
  output logic                 pred_queue,      // a queued operation reads
  output logic                 pred_bypass,     // the arriving lookup reads
  output logic                 pred_train,
  output logic [29:0]          queue_region,    // LA[41:12] of a queued operation
  output logic [29:0]          input_region,    // LA[41:12] of the arriving lookup
  output logic [7:0]           queue_set,
  output logic [7:0]           input_set,
  output logic                 search_input,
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
  // The choice among queued work uses registered state only. An arriving lookup takes the slot
  // only when nothing at all waits, so the input pins reach the macros through one last select.
  logic b2_read;
  logic room;
  logic credit;
  logic open_slot;
  logic lookup_ready;
  logic queue_lookup;
  logic queue_entry;
  logic queue_notice;
  logic queue_read;
  logic queue_predict;
  logic bypass_ready;
  logic issue_notice;
  logic issue_read;
  logic write_slot;
  logic [LINE_BITS-1:0] queue_line;
  logic [TAG_BITS-1:0]  read_tag;
  logic [7:0] read_set;

  assign room = ({1'b0, wb_count} + {3'b000, b1_valid} + {3'b000, b2_read}) < {1'b0, WB_DEPTH};
  assign credit = (credits != '0);
  assign open_slot = room && !sweeping;

  assign lookup_ready = lq_head_ready && credit;
  assign queue_lookup = lookup_ready && !nq_head_starved && !mt_starved;
  assign queue_entry = !queue_lookup && mt_pending && (mt_starved || !nq_head_starved);
  assign queue_notice = !queue_lookup && !queue_entry && !nq_empty;
  assign queue_read = open_slot && (lookup_ready || mt_pending || !nq_empty);
  assign queue_predict = open_slot && (queue_lookup || !nq_empty);
  assign bypass_ready = open_slot && lq_empty && nq_empty && !mt_pending && credit;

  assign issue_bypass = bypass_ready && lk_in && !ev_in;
  assign issue_lookup = issue_bypass || (open_slot && queue_lookup);
  assign issue_entry = open_slot && queue_entry;
  assign issue_notice = open_slot && queue_notice;
  assign nq_pop = issue_notice;
  assign issue_read = queue_read || issue_bypass;
  assign write_slot = !sweeping && !issue_read;

  assign queue_line = queue_lookup ? lq_head_line : nq_head_line;
  assign queue_set = queue_entry ? mt_pending_set : set_of(queue_line);
  assign input_set = set_of(lk_line);
  assign read_tag = issue_bypass ? lk_line[LINE_BITS-1 -: TAG_BITS] : queue_line[LINE_BITS-1 -: TAG_BITS];
  assign search_input = issue_bypass;
  assign read_set = issue_bypass ? input_set : queue_set;
  assign queue_region = queue_line[LINE_BITS-1:4];
  assign input_region = lk_line[LINE_BITS-1:4];

  // MACRO CONTROLS
  // Chip enables stay off during scan shift so that the arrays keep their content.
  always_comb begin
    if (sweeping) begin
      tag_addr = sweep_set;
    end else if (queue_read) begin
      tag_addr = queue_set;
    end else if (issue_bypass) begin
      tag_addr = input_set;
    end else begin
      tag_addr = wb_head_set;
    end
  end

  assign tag_ce = !scan_en && (sweeping || queue_read || issue_bypass);
  assign tag_drain = !scan_en && !sweeping && !queue_read && !issue_bypass && wb_drain_ready;
  assign tag_we = !queue_read && !issue_bypass;

  // An entry read leaves the predictor alone unless a notice is queued. With the notice queue
  // empty its head slot may never have been written, and that line would address the tables.
  assign pred_queue = queue_predict;
  assign pred_bypass = issue_bypass;
  assign pred_train = write_slot && train_pending;
  assign pred_ce = !scan_en && (queue_predict || issue_bypass || sweeping || pred_train);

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
    b1_tag <= read_tag;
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
