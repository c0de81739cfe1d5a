// Bank update stage (B2): hit or victim, the new set image, victim pointers and forwarding.
module sf_bank_update
  import sf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_mode,

  input  logic                       sweeping,
  input  logic [7:0]                 sweep_set,

  // operation in B1
  input  logic                       b1_valid,
  input  logic [1:0]                 b1_kind,
  input  logic [TAG_BITS-1:0]        b1_tag,
  input  logic [7:0]                 b1_set,
  input  logic [4:0]                 b1_module,
  input  logic                       b1_excl,
  input  logic [TXN_BITS-1:0]        b1_txn,
  input  logic [3:0]                 b1_mt_way,
  input  logic                       b1_mt_hi,

  // set as read in B1
  input  logic [WAYS-1:0][62:0]      way_word,
  input  logic [WAYS-1:0]            way_failed,
  input  logic [WAYS-1:0]            way_valid,
  input  logic [WAYS-1:0]            way_tag_equal,
  input  logic [WAYS-1:0][7:1]       way_at_least,
  input  logic [2:0]                 new_count,
  input  logic [6:1]                 new_at_least,

  input  logic                       inj_arm,
  input  logic [WAYS-1:0]            inj_mask,

  output logic                       b2_valid,

  // set image for the operation behind, taken at the end of its B1
  output logic                       ahead_forward,
  output logic [WAYS-1:0][62:0]      ahead_word,
  output logic [WAYS-1:0]            ahead_failed,
  output logic [WAYS-1:0]            ahead_valid,
  output logic [WAYS-1:0][7:1]       ahead_at_least,
  output logic [WAYS-1:0]            ahead_allocated,
  output logic                       ahead_tag_equal,

  // write-buffer insert
  output logic                       insert,
  output logic [7:0]                 insert_set,
  output logic [WAYS-1:0]            insert_mask,
  output logic [WAYS-1:0][63:0]      insert_image,

  // operation in B3
  output logic                       b3_response,
  output logic [TXN_BITS-1:0]        b3_txn,
  output logic                       b3_hit,
  output logic                       b3_failed_set,
  output logic [1:0]                 b3_state,
  output logic [MODULES-1:0]         b3_presence,
  output logic                       b3_evict,
  output logic [TAG_BITS-1:0]        b3_evict_tag,
  output logic [7:0]                 b3_evict_set,
  output logic [MODULES-1:0]         b3_evict_presence,
  output logic                       b3_entry,
  output logic                       b3_entry_hi,
  output logic [62:0]                b3_entry_word,
  output logic                       b3_entry_failed,
  output logic                       b3_train,
  output logic                       b3_train_up,
  output logic                       b3_inj_taken,
  output logic [EVENTS-1:0]          b2_events
);

  localparam logic [1:0] KIND_LOOKUP = 2'd0;
  localparam logic [1:0] KIND_NOTICE = 2'd1;
  localparam logic [1:0] KIND_ENTRY = 2'd2;

  // VICTIM POINTERS
  // Plain flops rather than a macro, because the pointer of a set is read in B1 and written
  // at the end of B2 in the same cycle.
  logic [3:0] pointer_table [SETS];
  logic [3:0] pointer_write_value;
  logic       pointer_write;
  logic [7:0] pointer_write_set;

  for (genvar s = 0; s < SETS; s++) begin : g_pointer
    always_ff @(posedge clk) begin
      if (pointer_write && pointer_write_set == 8'(s)) begin
        pointer_table[s] <= pointer_write_value;
      end
    end
  end

  // B2 OPERATION REGISTERS
  logic [1:0]            b2_kind;
  logic [TAG_BITS-1:0]   b2_tag;
  logic [7:0]            b2_set;
  logic [4:0]            b2_module;
  logic                  b2_excl;
  logic [TXN_BITS-1:0]   b2_txn;
  logic [3:0]            b2_mt_way;
  logic                  b2_mt_hi;
  logic [3:0]            pointer;
  logic [3:0]            out_pointer;
  logic                  b2_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b2_valid <= 1'b0;
    end else begin
      b2_valid <= b1_valid;
    end
  end

  assign ahead_forward = b1_valid && b2_valid && (b1_set == b2_set);
  assign ahead_tag_equal = (b1_tag == b2_tag);

  sf_clock_gate u_b2_gate (
    .clk      (clk),
    .en       (b1_valid),
    .scan_mode(scan_mode),
    .gclk     (b2_gclk)
  );

  always_ff @(posedge b2_gclk) begin
    b2_kind <= b1_kind;
    b2_tag <= b1_tag;
    b2_set <= b1_set;
    b2_module <= b1_module;
    b2_excl <= b1_excl;
    b2_txn <= b1_txn;
    b2_mt_way <= b1_mt_way;
    b2_mt_hi <= b1_mt_hi;
    pointer <= ahead_forward ? out_pointer : pointer_table[b1_set];
  end

  // SET AS SEEN BY THIS OPERATION
  logic [WAYS-1:0][62:0] word;
  logic [WAYS-1:0]       failed;
  logic [WAYS-1:0]       valid;
  logic [WAYS-1:0]       tag_equal;
  logic [WAYS-1:0][7:1]  at_least;

  assign word = way_word;
  assign failed = way_failed;
  assign valid = way_valid;
  assign tag_equal = way_tag_equal;
  assign at_least = way_at_least;

  // HIT OR VICTIM
  logic            is_lookup;
  logic            is_notice;
  logic            is_entry;
  logic [WAYS-1:0] match;
  logic            hit;
  logic            failed_set;
  logic [WAYS-1:0] clean_invalid;
  logic            any_invalid;
  logic [WAYS-1:0] first_invalid;
  logic [WAYS-1:0] pick;
  logic [3:0]      next_pointer;
  logic            allocate;
  logic            evict;
  logic [WAYS-1:0] target;

  assign is_lookup = (b2_kind == KIND_LOOKUP);
  assign is_notice = (b2_kind == KIND_NOTICE);
  assign is_entry = (b2_kind == KIND_ENTRY);

  assign match = tag_equal & valid;
  assign hit = |match;
  assign failed_set = |failed;
  assign clean_invalid = ~valid & ~failed;
  assign any_invalid = |clean_invalid;

  for (genvar w = 0; w < WAYS; w++) begin : g_first_invalid
    if (w == 0) begin : g_lowest
      assign first_invalid[w] = clean_invalid[w];
    end else begin : g_upper
      assign first_invalid[w] = clean_invalid[w] && !(|clean_invalid[w-1:0]);
    end
  end

  sf_bank_victim u_victim (
    .valid       (valid),
    .at_least    (at_least),
    .pointer     (pointer),
    .pick        (pick),
    .next_pointer(next_pointer)
  );

  assign allocate = is_lookup && !hit && (failed != {WAYS{1'b1}});
  assign evict = allocate && !any_invalid;

  always_comb begin
    if (is_entry) begin
      target = '0;
    end else if (hit) begin
      target = match;
    end else if (is_notice) begin
      target = '0;
    end else if (any_invalid) begin
      target = first_invalid;
    end else begin
      target = pick;
    end
  end

  // NEW SET IMAGE
  // Each way prepares its value as the target and as a bystander; the late target bit only
  // selects between them.
  logic [MODULES-1:0] module_bit;
  logic [MODULES-1:0] allocate_presence;
  logic [1:0]         allocate_state;
  logic               inject;
  logic [WAYS-1:0]    write_mask;
  logic [WAYS-1:0]    inject_ways;

  logic [WAYS-1:0][62:0] out_word;
  logic [WAYS-1:0]       out_failed;
  logic [WAYS-1:0]       out_valid;
  logic [WAYS-1:0][7:1]  out_at_least;
  logic [WAYS-1:0]       out_allocated;

  assign module_bit = MODULES'(1) << b2_module;
  assign allocate_presence = failed_set ? {MODULES{1'b1}} : module_bit;
  assign allocate_state = (b2_excl || !failed_set) ? STATE_EXCLUSIVE : STATE_SHARED;

  for (genvar w = 0; w < WAYS; w++) begin : g_image
    logic [TAG_BITS-1:0] tag;
    logic [1:0]          state;
    logic [2:0]          count;
    logic [MODULES-1:0]  presence;
    logic [MODULES-1:0]  hit_presence;
    logic [1:0]          hit_state;
    logic [MODULES-1:0]  notice_presence;
    logic [1:0]          notice_state;
    logic [62:0]         target_word;
    logic [7:1]          target_at_least;
    logic                target_valid;
    logic [62:0]         bystander_word;
    logic [7:1]          bystander_at_least;
    logic [2:0]          aged_count;

    assign tag = word[w][TAG_LSB +: TAG_BITS];
    assign state = word[w][STATE_LSB +: 2];
    assign count = word[w][COUNT_LSB +: 3];
    assign presence = word[w][PRESENCE_LSB +: MODULES];

    assign hit_presence = b2_excl ? module_bit : (presence | module_bit);
    assign hit_state = (b2_excl || (presence & ~module_bit) == '0) ? STATE_EXCLUSIVE : STATE_SHARED;
    assign notice_presence = presence & ~module_bit;
    assign notice_state = (notice_presence == '0) ? STATE_INVALID : state;

    always_comb begin
      if (!is_lookup) begin
        target_word = {notice_presence, count, notice_state, tag};
        target_at_least = at_least[w];
        target_valid = (notice_presence != '0);
      end else if (hit) begin
        target_word = {hit_presence, new_count, hit_state, tag};
        target_at_least = {1'b0, new_at_least};
        target_valid = 1'b1;
      end else begin
        target_word = {allocate_presence, new_count, allocate_state, b2_tag};
        target_at_least = {1'b0, new_at_least};
        target_valid = 1'b1;
      end
    end

    assign aged_count = (count == 3'd7) ? count : count + 1'b1;

    always_comb begin
      if (allocate && valid[w]) begin
        bystander_word = {presence, aged_count, state, tag};
        bystander_at_least = {at_least[w][6:1], 1'b1};
      end else begin
        bystander_word = word[w];
        bystander_at_least = at_least[w];
      end
    end

    assign out_word[w] = target[w] ? target_word : bystander_word;
    assign out_at_least[w] = target[w] ? target_at_least : bystander_at_least;
    assign out_failed[w] = failed[w] || inject_ways[w];
    assign out_valid[w] = (target[w] ? target_valid : valid[w]) && !inject_ways[w];
    assign out_allocated[w] = allocate && target[w];
    assign insert_image[w] = {out_failed[w], out_word[w]};
  end

  assign out_pointer = evict ? next_pointer : pointer;

  // A failed way is never written, and an allocation rewrites every other way for its aging.
  always_comb begin
    if (allocate) begin
      write_mask = ~failed;
    end else if (hit && !is_entry) begin
      write_mask = match;
    end else begin
      write_mask = '0;
    end
  end

  // PARITY INJECTION
  logic            inj_armed;
  logic            inj_used;
  logic [WAYS-1:0] inj_ways;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inj_armed <= 1'b0;
      inj_used <= 1'b0;
      inj_ways <= '0;
    end else begin
      inj_armed <= inj_arm;
      inj_ways <= inj_mask;
      if (!inj_armed) begin
        inj_used <= 1'b0;
      end else if (inject) begin
        inj_used <= 1'b1;
      end
    end
  end

  assign inject = b2_valid && inj_armed && !inj_used && (write_mask != '0);
  assign inject_ways = inject ? (write_mask & inj_ways) : '0;

  // WRITE-BUFFER INSERT AND POINTER UPDATE
  assign insert = b2_valid && (write_mask != '0);
  assign insert_set = b2_set;
  assign insert_mask = write_mask;

  assign pointer_write = sweeping || (b2_valid && evict);
  assign pointer_write_set = sweeping ? sweep_set : b2_set;
  assign pointer_write_value = sweeping ? 4'd0 : next_pointer;

  // IMAGE FOR THE NEXT OPERATION
  assign ahead_word = out_word;
  assign ahead_failed = out_failed;
  assign ahead_valid = out_valid;
  assign ahead_at_least = out_at_least;
  assign ahead_allocated = out_allocated;

  // RESULTS INTO B3
  logic [1:0]          hit_state_old;
  logic [MODULES-1:0]  hit_presence_old;
  logic [TAG_BITS-1:0] victim_tag;
  logic [MODULES-1:0]  victim_presence;
  logic                victim_dead;
  logic                hit_dead;
  logic [62:0]         entry_word;
  logic                entry_failed;

  always_comb begin
    hit_state_old = '0;
    hit_presence_old = '0;
    victim_tag = '0;
    victim_presence = '0;
    victim_dead = 1'b0;
    hit_dead = 1'b0;
    entry_word = '0;
    entry_failed = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      if (b2_mt_way == 4'(w)) begin
        entry_word = word[w];
        entry_failed = failed[w];
      end
      if (match[w]) begin
        hit_state_old = hit_state_old | word[w][STATE_LSB +: 2];
        hit_presence_old = hit_presence_old | word[w][PRESENCE_LSB +: MODULES];
        hit_dead = hit_dead | at_least[w][7];
      end
      if (pick[w]) begin
        victim_tag = victim_tag | word[w][TAG_LSB +: TAG_BITS];
        victim_presence = victim_presence | word[w][PRESENCE_LSB +: MODULES];
        victim_dead = victim_dead | at_least[w][7];
      end
    end
  end

  logic               b3_gclk;
  logic               train_on_hit;
  logic               notice_hit;
  logic [4:0]         b3_module;

  sf_clock_gate u_b3_gate (
    .clk      (clk),
    .en       (b2_valid),
    .scan_mode(scan_mode),
    .gclk     (b3_gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b3_response <= 1'b0;
      b3_evict <= 1'b0;
      b3_entry <= 1'b0;
      train_on_hit <= 1'b0;
      notice_hit <= 1'b0;
      b3_inj_taken <= 1'b0;
    end else begin
      b3_response <= b2_valid && is_lookup;
      b3_evict <= b2_valid && evict;
      b3_entry <= b2_valid && is_entry;
      train_on_hit <= b2_valid && hit && is_lookup && hit_dead;
      notice_hit <= b2_valid && hit && is_notice;
      b3_inj_taken <= inject;
    end
  end

  always_ff @(posedge b3_gclk) begin
    b3_txn <= b2_txn;
    b3_hit <= hit;
    b3_failed_set <= failed_set;
    b3_state <= hit_state_old;
    b3_presence <= hit_presence_old;
    b3_evict_tag <= victim_tag;
    b3_evict_set <= b2_set;
    b3_evict_presence <= victim_presence;
    b3_entry_hi <= b2_mt_hi;
    b3_entry_word <= entry_word;
    b3_entry_failed <= entry_failed;
    b3_train_up <= is_lookup || hit_dead;
    b3_module <= b2_module;
  end

  // TRAINING
  // A notice trains when it empties its way; the presence compare waits for B3 to stay off B2.
  assign b3_train = train_on_hit
                    || (notice_hit && ((b3_presence & ~(MODULES'(1) << b3_module)) == '0));

  // EVENTS
  always_comb begin
    b2_events = '0;
    b2_events[EVT_HIT] = b2_valid && is_lookup && hit;
    b2_events[EVT_MISS] = b2_valid && is_lookup && !hit;
    b2_events[EVT_ALLOC] = b2_valid && allocate;
    b2_events[EVT_BINV] = b2_valid && evict;
    b2_events[EVT_DEAD_VICTIM] = b2_valid && evict && victim_dead;
    b2_events[EVT_LIVE_VICTIM] = b2_valid && evict && !victim_dead;
    b2_events[EVT_NOTICE_MISS] = b2_valid && is_notice && !hit;
    b2_events[EVT_PARITY] = b2_valid && !is_entry && failed_set;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && b2_valid) begin
      assert ($onehot0(match))
        else $error("two clean ways of one set hold the same tag");
      assert ((write_mask & failed) == '0)
        else $error("write to a failed way");
      assert (!evict || $onehot(pick))
        else $error("eviction without exactly one victim");
    end
  end

endmodule
