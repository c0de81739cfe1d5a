package sf_ref_pkg;

  import sf_pkg::WAYS;
  import sf_pkg::BANKS;
  import sf_pkg::SETS;
  import sf_pkg::MODULES;

  // EVENT COUNTERS, in register order from 0x140
  localparam int COUNTERS = 11;
  localparam int C_LOOKUP = 0;
  localparam int C_HIT = 1;
  localparam int C_MISS = 2;
  localparam int C_ALLOC = 3;
  localparam int C_BINV = 4;
  localparam int C_DEAD = 5;
  localparam int C_LIVE = 6;
  localparam int C_NOTICE = 7;
  localparam int C_NOTICE_MISS = 8;
  localparam int C_FAILED_READ = 9;
  localparam int C_STALL = 10;

  localparam int PRED_ENTRIES = 2048;

  // Bank timing from the pipeline: issue is 2 cycles after the west pins and at least 6 before the east pins.
  // A bank holds 4 response credits, and 4 more lookups are allowed for the east stages.
  localparam int ISSUE_AFTER_WEST = 2;
  localparam int ISSUE_BEFORE_EAST = 6;
  localparam int ISSUED_UNANSWERED = 8;
  localparam int MAX_VIEWS = 256;
  localparam int ERROR_LIMIT = 20;

  // ERROR REPORTING
  int errors = 0;
  longint now_cycle = 0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR mclk cycle %0d: %s", now_cycle, text);
    if (errors >= ERROR_LIMIT) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish(0);
    end
  endfunction

  function automatic void note(string text);
    $display("cycle %0d: %s", now_cycle, text);
  endfunction

  // ADDRESS HASHES
  function automatic logic [7:0] reverse8(logic [7:0] value);
    logic [7:0] result;
    for (int i = 0; i < 8; i++) result[i] = value[7 - i];
    return result;
  endfunction

  function automatic logic [10:0] reverse11(logic [10:0] value);
    logic [10:0] result;
    for (int i = 0; i < 11; i++) result[i] = value[10 - i];
    return result;
  endfunction

  function automatic logic [2:0] bank_of(logic [41:0] la);
    logic [2:0] hash;
    hash = '0;
    for (int g = 0; g < 12; g++) hash ^= la[5 + 3 * g +: 3];
    hash[0] ^= la[41];
    return hash;
  endfunction

  function automatic logic [7:0] set_of(logic [41:0] la);
    return la[15:8] ^ reverse8(la[23:16]) ^ la[31:24];
  endfunction

  function automatic logic [25:0] tag_of(logic [41:0] la);
    return la[41:16];
  endfunction

  function automatic logic [10:0] t0_index(logic [41:0] la);
    logic [29:0] region;
    region = la[41:12];
    return region[10:0] ^ region[21:11] ^ {3'b000, region[29:22]};
  endfunction

  function automatic logic [10:0] t1_index(logic [41:0] la);
    logic [29:0] region;
    region = la[41:12];
    return region[21:11] ^ reverse11(region[10:0]) ^ {region[29:22], 3'b000};
  endfunction

  // A line address with the given bank, set and tag. Bits [4:0] are free.
  function automatic logic [41:0] make_line(logic [2:0] bank, logic [7:0] set, logic [25:0] tag, logic [4:0] low);
    logic [41:0] la;
    la = '0;
    la[41:16] = tag;
    la[15:8] = set ^ reverse8(tag[7:0]) ^ tag[15:8];
    la[4:0] = low;
    la[7:5] = bank ^ bank_of(la);
    return la;
  endfunction

  // PREDICTOR VALUE SETS
  // A predictor entry is kept as the set of values it may hold (bit v for value v).
  function automatic logic [7:0] step_up(logic [7:0] values);
    return {values[6:0], 1'b0} | {values[7], 7'b0};
  endfunction

  function automatic logic [7:0] step_down(logic [7:0] values);
    return {1'b0, values[7:1]} | {7'b0, values[0]};
  endfunction

  function automatic bit single_value(logic [7:0] values);
    return $countones(values) == 1;
  endfunction

  // FLITS AND RECORDS
  typedef struct packed {
    logic [15:0] txn;
    logic [1:0]  result;
    logic [1:0]  state;
    logic [31:0] presence;
    logic        binv_valid;
    logic [36:0] binv_line;
    logic [31:0] binv_presence;
    logic [5:0]  zero;
  } response_t;

  function automatic response_t decode_response(logic [127:0] flit);
    response_t r;
    r.txn = flit[15:0];
    r.result = flit[17:16];
    r.state = flit[19:18];
    r.presence = flit[51:20];
    r.binv_valid = flit[52];
    r.binv_line = flit[89:53];
    r.binv_presence = flit[121:90];
    r.zero = flit[127:122];
    return r;
  endfunction

  function automatic string response_text(response_t r);
    if (r.binv_valid)
      return $sformatf("result %0d state %0d presence %08h, back-invalidation %010h presence %08h",
                       r.result, r.state, r.presence, {r.binv_line, 5'b0}, r.binv_presence);
    return $sformatf("result %0d state %0d presence %08h, no back-invalidation", r.result, r.state, r.presence);
  endfunction

  class lookup_rec;
    logic [15:0] txn;
    logic [41:0] la;
    logic [2:0]  bank;
    logic [7:0]  set;
    logic [25:0] tag;
    logic [4:0]  module_id;
    bit          excl;
    longint      arrival;
    int          index;          // position among the lookups of its bank since reset
    longint      answered;
    bit          uncontended;    // no contention as seen at the ports, so exactly 8 cycles
  endclass

  class train_rec;
    int          bank;
    logic [10:0] index0;
    logic [10:0] index1;
    logic [7:0]  old0;
    logic [7:0]  old1;
    bit          widened_up;     // the predictor already holds the step up as possible
    bit          widened_down;
    bit          happened;       // trained in at least one possible order
    bit          skipped;        // did not train in at least one possible order
    bit          up;
    bit          down;
  endclass

  class notice_rec;
    int          seq;            // position among the notices of its set since reset
    logic [41:0] la;
    logic [2:0]  bank;
    logic [7:0]  set;
    logic [25:0] tag;
    logic [4:0]  module_id;
    longint      arrival;
    int          lookups_before; // lookups of the bank that arrived in this cycle or earlier
    int          answered_after; // lookups of the bank answered since it could issue
    train_rec    training;
  endclass

  // ONE POSSIBLE CONTENT OF A SET
  typedef struct packed {
    logic [25:0] tag;
    logic [1:0]  state;
    logic [2:0]  count_low;
    logic [2:0]  count_high;
    logic [31:0] presence;
    logic        failed;
    logic        known;          // the fields hold the stored word, else only "invalid, good parity" is known
  } way_t;

  function automatic bit way_valid(way_t w);
    return !w.failed && (w.state == 2'd1 || w.state == 2'd2);
  endfunction

  function automatic bit way_clean_invalid(way_t w);
    return !w.failed && !(w.state == 2'd1 || w.state == 2'd2);
  endfunction

  function automatic logic [63:0] way_word(way_t w, logic [2:0] count);
    logic [62:0] body;
    body = {w.presence, count, w.state, w.tag};
    return {(^body) ^ w.failed, body};
  endfunction

  class set_view;
    way_t        way[WAYS];
    logic [15:0] pointers;       // victim pointer values still possible
    int          applied;        // notices of the set applied in this view
    int          delta_low[COUNTERS];
    int          delta_high[COUNTERS];

    // As the sweep leaves it: every way an all-zero word, the victim pointer at way 0.
    function new();
      for (int w = 0; w < WAYS; w++) begin
        way[w] = '0;
        way[w].known = 1;
      end
      pointers = 16'd1;
      applied = 0;
      for (int i = 0; i < COUNTERS; i++) begin
        delta_low[i] = 0;
        delta_high[i] = 0;
      end
    endfunction

    function set_view copy();
      set_view c = new();
      c.way = way;
      c.pointers = pointers;
      c.applied = applied;
      c.delta_low = delta_low;
      c.delta_high = delta_high;
      return c;
    endfunction

    function bit same(set_view other);
      if (pointers != other.pointers || applied != other.applied) return 0;
      for (int w = 0; w < WAYS; w++)
        if (way[w] != other.way[w]) return 0;
      return 1;
    endfunction

    // Equal but for what invalid ways keep from before. Such ways only show in an ENTRY read.
    function bit same_but_leftovers(set_view other);
      if (pointers != other.pointers || applied != other.applied) return 0;
      for (int w = 0; w < WAYS; w++)
        if (way[w] != other.way[w] && !(way_clean_invalid(way[w]) && way_clean_invalid(other.way[w]))) return 0;
      return 1;
    endfunction

    function void forget_leftovers(set_view other);
      for (int w = 0; w < WAYS; w++)
        if (way[w] != other.way[w]) way[w] = '0;
    endfunction

    function void merge(set_view other);
      for (int i = 0; i < COUNTERS; i++) begin
        if (other.delta_low[i] < delta_low[i]) delta_low[i] = other.delta_low[i];
        if (other.delta_high[i] > delta_high[i]) delta_high[i] = other.delta_high[i];
      end
    endfunction

    function void count(int counter, int low, int high);
      delta_low[counter] += low;
      delta_high[counter] += high;
    endfunction

    function bit any_failed();
      for (int w = 0; w < WAYS; w++)
        if (way[w].failed) return 1;
      return 0;
    endfunction

    function int find_clean(logic [25:0] tag);
      for (int w = 0; w < WAYS; w++)
        if (way_valid(way[w]) && way[w].tag == tag) return w;
      return -1;
    endfunction

    function string text();
      string s;
      s = $sformatf("pointer mask %03h, notices applied %0d", pointers, applied);
      for (int w = 0; w < WAYS; w++) begin
        if (way[w].failed)
          s = {s, $sformatf("\n    way %0d failed, tag %07h state %0d presence %08h", w, way[w].tag, way[w].state, way[w].presence)};
        else if (way_valid(way[w]))
          s = {s, $sformatf("\n    way %0d tag %07h state %0d count %0d..%0d presence %08h", w, way[w].tag, way[w].state,
                            way[w].count_low, way[w].count_high, way[w].presence)};
      end
      return s;
    endfunction

    // Victim choice: the first way at 7 from the pointer, else the first of the highest count.
    function bit victim_possible_from(int victim, int pointer);
      int position_of_victim;
      bit possible;
      position_of_victim = (victim - pointer + WAYS) % WAYS;

      if (way[victim].count_high == 3'd7) begin
        possible = 1;
        for (int i = 0; i < position_of_victim; i++) begin
          int u = (pointer + i) % WAYS;
          if (way_valid(way[u]) && way[u].count_low == 3'd7) possible = 0;
        end
        if (possible) return 1;
      end

      for (int u = 0; u < WAYS; u++)
        if (way_valid(way[u]) && way[u].count_low == 3'd7) return 0;
      for (int c = way[victim].count_low; c <= (way[victim].count_high < 6 ? way[victim].count_high : 6); c++) begin
        possible = 1;
        for (int i = 0; i < WAYS; i++) begin
          int u = (pointer + i) % WAYS;
          if (u == victim || !way_valid(way[u])) continue;
          if (i < position_of_victim && way[u].count_low >= c) possible = 0;
          if (i > position_of_victim && way[u].count_low > c) possible = 0;
        end
        if (possible) return 1;
      end
      return 0;
    endfunction

    function bit victim_possible(int victim);
      for (int p = 0; p < WAYS; p++)
        if (pointers[p] && victim_possible_from(victim, p)) return 1;
      return 0;
    endfunction

    function string victim_candidates();
      string s = "";
      for (int w = 0; w < WAYS; w++)
        if (way_valid(way[w]) && victim_possible(w)) s = {s, $sformatf(" %0d", w)};
      return s;
    endfunction
  endclass

  class set_model;
    set_view   views[$];
    notice_rec pending[$];       // notices not yet applied in every view, in arrival order
    int        notices_seen;

    function new();
      set_view v = new();
      views.push_back(v);
      notices_seen = 0;
    endfunction
  endclass

  class bank_model;
    logic [7:0] prediction[2][PRED_ENTRIES];
    lookup_rec  in_flight[$];
    notice_rec  waiting[$];      // notices in bank arrival order, until the four-lookup bound settles them
    int         lookups_arrived;
    train_rec   trainings[$];
    bit         inject_armed;
    logic [WAYS-1:0] inject_mask;

    function new();
      for (int t = 0; t < 2; t++)
        for (int e = 0; e < PRED_ENTRIES; e++) prediction[t][e] = 8'b0000_0100;
      lookups_arrived = 0;
      inject_armed = 0;
      inject_mask = '0;
    endfunction

    // D = e0 + e1 clamped to 1..7, over every value the two entries may hold
    function void distance_range(logic [41:0] la, output int low, output int high);
      logic [7:0] values0, values1;
      values0 = prediction[0][t0_index(la)];
      values1 = prediction[1][t1_index(la)];
      low = 7;
      high = 1;
      for (int a = 0; a < 8; a++)
        for (int b = 0; b < 8; b++)
          if (values0[a] && values1[b]) begin
            int d = a + b;
            if (d < 1) d = 1;
            if (d > 7) d = 7;
            if (d < low) low = d;
            if (d > high) high = d;
          end
    endfunction

    function train_rec new_training(logic [41:0] la);
      train_rec t = new();
      t.index0 = t0_index(la);
      t.index1 = t1_index(la);
      t.old0 = prediction[0][t.index0];
      t.old1 = prediction[1][t.index1];
      trainings.push_back(t);
      return t;
    endfunction

    function void widen(train_rec t, bit up, bit down);
      up &= !t.widened_up;
      down &= !t.widened_down;
      if (!up && !down) return;
      for (int table_id = 0; table_id < 2; table_id++) begin
        logic [10:0] e = table_id == 0 ? t.index0 : t.index1;
        logic [7:0] values = prediction[table_id][e];
        if (up) values |= step_up(values);
        if (down) values |= step_down(values);
        prediction[table_id][e] = values;
      end
      t.widened_up |= up;
      t.widened_down |= down;
    endfunction

    // Once the bank has been idle, a lone training is known to be written exactly.
    function void settle();
      int happened = 0;
      train_rec only;
      foreach (trainings[i])
        if (trainings[i].happened) begin
          happened++;
          only = trainings[i];
        end
      if (happened <= 1) begin
        for (int i = trainings.size() - 1; i >= 0; i--) begin
          prediction[0][trainings[i].index0] = trainings[i].old0;
          prediction[1][trainings[i].index1] = trainings[i].old1;
        end
      end
      if (happened == 1) begin
        if (!only.skipped && (only.up ^ only.down) && single_value(only.old0) && single_value(only.old1)) begin
          prediction[0][only.index0] = only.up ? step_up(only.old0) : step_down(only.old0);
          prediction[1][only.index1] = only.up ? step_up(only.old1) : step_down(only.old1);
        end else begin
          only.widened_up = 0;
          only.widened_down = 0;
          widen(only, only.up, only.down);
        end
      end
      trainings.delete();
    endfunction
  endclass

  // THE FILTER
  class sf_model;
    bank_model banks[BANKS];
    set_model  sets[int];
    int        committed_low[COUNTERS];
    int        committed_high[COUNTERS];
    int        entry_reads_failed;   // ENTRY reads of sets holding a failed way

    function new();
      reset();
    endfunction

    function void reset();
      for (int b = 0; b < BANKS; b++) banks[b] = new();
      sets.delete();
      clear_counters();
    endfunction

    function void clear_counters();
      for (int i = 0; i < COUNTERS; i++) begin
        committed_low[i] = 0;
        committed_high[i] = 0;
      end
      entry_reads_failed = 0;
      foreach (sets[key]) begin
        set_model sm = sets[key];
        foreach (sm.views[i])
          for (int c = 0; c < COUNTERS; c++) begin
            sm.views[i].delta_low[c] = 0;
            sm.views[i].delta_high[c] = 0;
          end
      end
    endfunction

    function set_model set_at(int bank, int set);
      int key = bank * SETS + set;
      if (!sets.exists(key)) sets[key] = new();
      return sets[key];
    endfunction

    // ARRIVALS AT THE WEST EDGE
    function void lookup_arrived(lookup_rec lk);
      bank_model bm = banks[lk.bank];
      lk.index = bm.lookups_arrived;
      bm.lookups_arrived++;
      bm.in_flight.push_back(lk);
    endfunction

    // Call after lookup_arrived for a lookup of the same cycle.
    function void notice_arrived(notice_rec n);
      bank_model bm = banks[n.bank];
      set_model sm = set_at(n.bank, n.set);
      bit could_train = 0;
      bit up = 0;
      bit down = 0;

      n.seq = sm.notices_seen;
      sm.notices_seen++;
      n.lookups_before = bm.lookups_arrived;
      sm.pending.push_back(n);
      bm.waiting.push_back(n);
      committed_low[C_NOTICE]++;
      committed_high[C_NOTICE]++;

      // A notice of another set may issue ahead of lookups that the model handles first,
      // so its possible training is applied to the predictor at arrival.
      foreach (sm.views[i]) begin
        int w = sm.views[i].find_clean(n.tag);
        if (w >= 0) begin
          could_train = 1;
          if (sm.views[i].way[w].count_high == 3'd7) up = 1;
          if (sm.views[i].way[w].count_low < 3'd7) down = 1;
        end
      end
      foreach (bm.in_flight[i])
        if (bm.in_flight[i].set == n.set && bm.in_flight[i].tag == n.tag) begin
          could_train = 1;
          up = 1;
          down = 1;
        end
      n.training = bm.new_training(n.la);
      if (could_train) bm.widen(n.training, up, down);
    endfunction

    // OPERATIONS ON ONE VIEW
    function void apply_injection(bank_model bm, set_view v, logic [WAYS-1:0] written, logic [WAYS-1:0] maybe_written,
                                  ref set_view extra[$]);
      logic [WAYS-1:0] hit_mask, maybe_mask;
      set_view variants[$];
      if (!bm.inject_armed) return;
      hit_mask = written & bm.inject_mask;
      maybe_mask = maybe_written & bm.inject_mask;
      for (int w = 0; w < WAYS; w++)
        if (hit_mask[w]) v.way[w].failed = 1;

      // A saturated way may or may not be part of the write, so both outcomes are kept.
      for (int w = 0; w < WAYS; w++)
        if (maybe_mask[w]) begin
          int earlier = variants.size();
          set_view c;
          for (int i = 0; i < earlier; i++) begin
            c = variants[i].copy();
            c.way[w].failed = 1;
            variants.push_back(c);
          end
          c = v.copy();
          c.way[w].failed = 1;
          variants.push_back(c);
        end
      foreach (variants[i]) extra.push_back(variants[i]);
    endfunction

    // A view state after the notice, with no effect on the predictor or the injection.
    function void apply_notice_quietly(set_view v, notice_rec n);
      int w;
      if (v.any_failed()) v.count(C_FAILED_READ, 1, 1);
      w = v.find_clean(n.tag);
      if (w < 0) begin
        v.count(C_NOTICE_MISS, 1, 1);
      end else begin
        v.way[w].presence[n.module_id] = 1'b0;
        if (v.way[w].presence == '0) v.way[w].state = 2'd0;
      end
      v.applied = n.seq + 1;
    endfunction

    function void apply_notice(bank_model bm, set_view v, notice_rec n, ref bit wrote, ref set_view extra[$]);
      int w;
      wrote = 0;
      if (v.any_failed()) v.count(C_FAILED_READ, 1, 1);
      w = v.find_clean(n.tag);
      if (w < 0) begin
        v.count(C_NOTICE_MISS, 1, 1);
        n.training.skipped = 1;
      end else begin
        v.way[w].presence[n.module_id] = 1'b0;
        if (v.way[w].presence == '0) begin
          bit up = v.way[w].count_high == 3'd7;
          bit down = v.way[w].count_low < 3'd7;
          v.way[w].state = 2'd0;
          n.training.happened = 1;
          n.training.up |= up;
          n.training.down |= down;
          bm.widen(n.training, up, down);
        end else begin
          n.training.skipped = 1;
        end
        wrote = 1;
        apply_injection(bm, v, WAYS'(1) << w, '0, extra);
      end
      v.applied = n.seq + 1;
    endfunction

    // Checks the response against one view and updates the view. Returns "" when they agree.
    function string apply_lookup(bank_model bm, set_view v, lookup_rec lk, response_t r,
                                 ref bit wrote, ref bit may_train, ref bit must_train, ref set_view extra[$]);
      int hit_way;
      int distance_low, distance_high;
      logic [2:0] new_low, new_high;
      bit failed_set;
      logic [WAYS-1:0] written, maybe_written;

      wrote = 0;
      may_train = 0;
      must_train = 1;
      written = '0;
      maybe_written = '0;
      bm.distance_range(lk.la, distance_low, distance_high);
      new_low = 3'(7 - distance_high);
      new_high = 3'(7 - distance_low);
      failed_set = v.any_failed();
      if (failed_set) v.count(C_FAILED_READ, 1, 1);
      hit_way = v.find_clean(lk.tag);

      // HIT
      if (hit_way >= 0) begin
        way_t w = v.way[hit_way];
        if (r.result != 2'd0 || r.state != w.state || r.presence != w.presence)
          return $sformatf("expected a hit in way %0d, state %0d presence %08h", hit_way, w.state, w.presence);
        if (r.binv_valid) return "a hit carries no back-invalidation";
        may_train = w.count_high == 3'd7;
        must_train = w.count_low == 3'd7;
        w.presence = lk.excl ? (32'd1 << lk.module_id) : (w.presence | (32'd1 << lk.module_id));
        w.state = (lk.excl || w.presence == (32'd1 << lk.module_id)) ? 2'd2 : 2'd1;
        w.count_low = new_low;
        w.count_high = new_high;
        v.way[hit_way] = w;
        written[hit_way] = 1;
        wrote = 1;
        apply_injection(bm, v, written, maybe_written, extra);
        return "";
      end

      // MISS
      must_train = 0;
      if (failed_set) begin
        if (r.result != 2'd2 || r.state != 2'd0 || r.presence != 32'hffff_ffff)
          return "expected a miss in a set with a failed way: result 2, state 0, presence all ones";
      end else begin
        if (r.result != 2'd1 || r.state != 2'd0 || r.presence != 32'd0)
          return "expected a miss: result 1, state 0, presence 0";
      end

      begin
        int target = -1;
        bit all_failed = 1;
        for (int w = 0; w < WAYS; w++)
          if (!v.way[w].failed) all_failed = 0;
        if (all_failed) begin
          if (r.binv_valid) return "nothing is allocated when every way has failed, yet a back-invalidation left";
          return "";
        end

        for (int w = WAYS - 1; w >= 0; w--)
          if (way_clean_invalid(v.way[w])) target = w;

        if (target >= 0) begin
          if (r.binv_valid)
            return $sformatf("way %0d is free, so no back-invalidation is expected", target);
        end else begin
          logic [41:0] victim_la;
          int victim;
          if (!r.binv_valid)
            return $sformatf("the set is full, so a back-invalidation is expected (candidates:%s)", v.victim_candidates());
          victim_la = {r.binv_line, 5'b0};
          if (bank_of(victim_la) != lk.bank || set_of(victim_la) != lk.set)
            return $sformatf("back-invalidated line %011h is in bank %0d set %02h, not bank %0d set %02h",
                             victim_la, bank_of(victim_la), set_of(victim_la), lk.bank, lk.set);
          victim = v.find_clean(tag_of(victim_la));
          if (victim < 0)
            return $sformatf("back-invalidated line %011h is not held in the set", victim_la);
          if (!v.victim_possible(victim))
            return $sformatf("way %0d is not a possible victim (candidates:%s)", victim, v.victim_candidates());
          if (r.binv_presence != v.way[victim].presence)
            return $sformatf("back-invalidated presence should be %08h", v.way[victim].presence);
          if (v.way[victim].count_low == 3'd7) v.count(C_DEAD, 1, 1);
          else if (v.way[victim].count_high < 3'd7) v.count(C_LIVE, 1, 1);
          else begin
            v.count(C_DEAD, 0, 1);
            v.count(C_LIVE, 0, 1);
          end
          v.pointers = '0;
          v.pointers[(victim + 1) % WAYS] = 1'b1;
          target = victim;
        end

        for (int w = 0; w < WAYS; w++)
          if (w != target && way_valid(v.way[w])) begin
            if (v.way[w].count_high < 3'd7) written[w] = 1;
            else maybe_written[w] = 1;
            if (v.way[w].count_low < 3'd7) v.way[w].count_low++;
            if (v.way[w].count_high < 3'd7) v.way[w].count_high++;
          end

        v.way[target].tag = lk.tag;
        v.way[target].presence = failed_set ? 32'hffff_ffff : (32'd1 << lk.module_id);
        v.way[target].state = (lk.excl || v.way[target].presence == (32'd1 << lk.module_id)) ? 2'd2 : 2'd1;
        v.way[target].count_low = new_low;
        v.way[target].count_high = new_high;
        v.way[target].known = 1;
        v.count(C_ALLOC, 1, 1);
        written[target] = 1;
        wrote = 1;
        apply_injection(bm, v, written, maybe_written, extra);
      end
      return "";
    endfunction

    // BANK ORDER
    // Applies the notices of the set up to sequence number last in every view that lacks them.
    function void apply_up_to(bank_model bm, set_model sm, int last);
      set_view more[$];
      foreach (sm.pending[j]) begin
        bit wrote_any = 0;
        bit quiet_any = 0;
        if (sm.pending[j].seq > last) break;
        foreach (sm.views[i])
          if (sm.views[i].applied == sm.pending[j].seq) begin
            bit wrote;
            apply_notice(bm, sm.views[i], sm.pending[j], wrote, more);
            if (wrote) wrote_any = 1;
            else quiet_any = 1;
          end
        if (bm.inject_armed && wrote_any) begin
          if (quiet_any || sm.views.size() > 1) fail("bench: an injection fell on a notice whose outcome is open");
          bm.inject_armed = 0;
        end
      end
      foreach (more[i]) sm.views.push_back(more[i]);
      tidy(bm, sm);
    endfunction

    function bit same_counts(set_view a, set_view b);
      for (int c = 0; c < COUNTERS; c++)
        if (a.delta_low[c] != b.delta_low[c] || a.delta_high[c] != b.delta_high[c]) return 0;
      return 1;
    endfunction

    // A view that has applied a notice is covered by one that has not, when applying it there gives the same view:
    // the notice may still issue at once in the second.
    function bit covered(set_model sm, set_view later, set_view earlier);
      set_view c;
      if (earlier.applied >= later.applied) return 0;
      c = earlier.copy();
      foreach (sm.pending[j])
        if (sm.pending[j].seq >= c.applied && sm.pending[j].seq < later.applied) apply_notice_quietly(c, sm.pending[j]);
      return c.same(later) && same_counts(c, later);
    endfunction

    function void tidy(bank_model bm, set_model sm);
      set_view kept[$];
      set_view lean[$];
      int lowest;
      foreach (sm.views[i]) begin
        bit found = 0;
        foreach (kept[j])
          if (!found && kept[j].same_but_leftovers(sm.views[i])) begin
            kept[j].forget_leftovers(sm.views[i]);
            kept[j].merge(sm.views[i]);
            found = 1;
          end
        if (!found) kept.push_back(sm.views[i]);
      end

      if (!bm.inject_armed && kept.size() > 1) begin
        foreach (kept[i]) begin
          bit dominated = 0;
          foreach (kept[j])
            if (!dominated && i != j && covered(sm, kept[i], kept[j])) dominated = 1;
          if (!dominated) lean.push_back(kept[i]);
        end
        kept = lean;
      end

      sm.views = kept;
      if (sm.views.size() > MAX_VIEWS)
        fail($sformatf("bench: %0d possible orders for one set exceed the model's limit", sm.views.size()));

      lowest = sm.views[0].applied;
      foreach (sm.views[i])
        if (sm.views[i].applied < lowest) lowest = sm.views[i].applied;
      while (sm.pending.size() > 0 && sm.pending[0].seq < lowest) void'(sm.pending.pop_front());

      if (sm.views.size() == 1)
        for (int c = 0; c < COUNTERS; c++) begin
          committed_low[c] += sm.views[0].delta_low[c];
          committed_high[c] += sm.views[0].delta_high[c];
          sm.views[0].delta_low[c] = 0;
          sm.views[0].delta_high[c] = 0;
        end
    endfunction

    // A waiting notice is passed by at most four lookups issued after it. Lookups that arrived later count,
    // and so do all but ISSUED_UNANSWERED of those answered after the notice reached the bank.
    function void settle_waiting(bank_model bm, lookup_rec lk);
      foreach (bm.waiting[i])
        if (lk.answered > bm.waiting[i].arrival + ISSUE_AFTER_WEST) bm.waiting[i].answered_after++;
      while (bm.waiting.size() > 0 && (lk.index - bm.waiting[0].lookups_before >= 4
                                       || bm.waiting[0].answered_after >= ISSUED_UNANSWERED + 5)) begin
        notice_rec n = bm.waiting.pop_front();
        apply_up_to(bm, set_at(n.bank, n.set), n.seq);
      end
    endfunction

    // RESPONSES
    function void lookup_answered(lookup_rec lk, response_t r);
      bank_model bm = banks[lk.bank];
      set_model sm;
      set_view next[$];
      set_view more[$];
      string first_problem = "";
      int forced = -1;
      int reachable = -1;
      bit any_wrote = 0, any_quiet = 0, may_train = 0, must_train = 1;

      if (bm.in_flight.size() == 0 || bm.in_flight[0] != lk) begin
        fail($sformatf("response %04h left bank %0d out of its arrival order", lk.txn, lk.bank));
        foreach (bm.in_flight[i])
          if (bm.in_flight[i] == lk) bm.in_flight.delete(i);
      end else begin
        void'(bm.in_flight.pop_front());
      end

      committed_low[C_LOOKUP]++;
      committed_high[C_LOOKUP]++;
      if (r.result == 2'd0) begin
        committed_low[C_HIT]++;
        committed_high[C_HIT]++;
      end else begin
        committed_low[C_MISS]++;
        committed_high[C_MISS]++;
      end
      if (r.binv_valid) begin
        committed_low[C_BINV]++;
        committed_high[C_BINV]++;
      end

      settle_waiting(bm, lk);
      sm = set_at(lk.bank, lk.set);
      if (bm.inject_armed && sm.pending.size() > 0)
        fail("bench: an injection is armed while the order of a notice is still open");

      // Notices of the set that may or must come first
      foreach (sm.pending[j]) begin
        if (sm.pending[j].tag == lk.tag && sm.pending[j].arrival <= lk.arrival) forced = sm.pending[j].seq;
        if (sm.pending[j].arrival + ISSUE_AFTER_WEST + ISSUE_BEFORE_EAST < lk.answered) reachable = sm.pending[j].seq;
      end

      foreach (sm.views[i]) begin
        set_view base = sm.views[i];
        int first = base.applied > forced + 1 ? base.applied : forced + 1;
        int last = reachable + 1 > first ? reachable + 1 : first;
        for (int k = first; k <= last; k++) begin
          set_view v = base.copy();
          set_view v_more[$];
          string problem;
          bit wrote, may, must;
          foreach (sm.pending[j])
            if (sm.pending[j].seq >= v.applied && sm.pending[j].seq < k) apply_notice(bm, v, sm.pending[j], wrote, v_more);
          problem = apply_lookup(bm, v, lk, r, wrote, may, must, v_more);
          if (problem == "") begin
            next.push_back(v);
            foreach (v_more[m]) next.push_back(v_more[m]);
            if (wrote) any_wrote = 1;
            else any_quiet = 1;
            may_train |= may;
            must_train &= must;
          end else if (first_problem == "") begin
            first_problem = $sformatf("%s\n  view before the lookup (%0d notices of the set applied): %s",
                                      problem, k, v.text());
          end
        end
      end

      if (next.size() == 0) begin
        fail($sformatf("lookup %04h (module %0d, line %011h, %s, bank %0d set %02h, west cycle %0d) answered in cycle %0d with %s: %s",
                       lk.txn, lk.module_id, {lk.la[41:5], 5'b0}, lk.excl ? "exclusive" : "shared", lk.bank, lk.set,
                       lk.arrival, lk.answered, response_text(r), first_problem));
        return;
      end

      if (bm.inject_armed && any_wrote) begin
        if (any_quiet) fail("bench: an injection fell on a lookup whose write is uncertain");
        bm.inject_armed = 0;
      end
      if (may_train) begin
        train_rec t = bm.new_training(lk.la);
        t.happened = 1;
        t.skipped = !must_train;
        t.up = 1;
        bm.widen(t, 1, 0);
      end

      // A miss can age the way of a notice still waiting to 7, or a hit renew it below 7, which
      // turns the direction in which that notice trains.
      foreach (sm.pending[j])
        foreach (next[i])
          if (next[i].applied <= sm.pending[j].seq) begin
            int w = next[i].find_clean(sm.pending[j].tag);
            if (w >= 0) bm.widen(sm.pending[j].training, next[i].way[w].count_high == 3'd7, next[i].way[w].count_low < 3'd7);
          end

      sm.views = next;
      tidy(bm, sm);
    endfunction

    // Every notice has issued: those still open come after the last lookup of their set.
    function void quiesce();
      for (int b = 0; b < BANKS; b++) begin
        while (banks[b].waiting.size() > 0) begin
          notice_rec n = banks[b].waiting.pop_front();
          apply_up_to(banks[b], set_at(n.bank, n.set), n.seq);
        end
        if (banks[b].in_flight.size() != 0)
          fail($sformatf("bank %0d still has %0d lookups without a response", b, banks[b].in_flight.size()));
      end
    endfunction

    function void settle();
      for (int b = 0; b < BANKS; b++) banks[b].settle();
    endfunction

    function void arm_injection(int bank, logic [WAYS-1:0] mask);
      for (int b = 0; b < BANKS; b++) banks[b].inject_armed = 0;
      banks[bank].inject_armed = 1;
      banks[bank].inject_mask = mask;
    endfunction

    function void disarm_injection();
      for (int b = 0; b < BANKS; b++) banks[b].inject_armed = 0;
    endfunction

    // REGISTER READS
    function string entry_read(int bank, int set, int way_id, logic [63:0] word, bit failed);
      set_model sm = set_at(bank, set);
      set_view kept[$];
      string expected = "";
      if (sm.views[0].any_failed()) entry_reads_failed++;
      foreach (sm.views[i]) begin
        way_t w = sm.views[i].way[way_id];
        bit match = 0;
        if (!w.known && !w.failed) begin
          match = !failed && (^word) == 1'b0 && word[27:26] != 2'd1 && word[27:26] != 2'd2;
        end else begin
          for (int c = w.count_low; c <= w.count_high; c++)
            if (word == way_word(w, 3'(c)) && failed == w.failed) begin
              match = 1;
              sm.views[i].way[way_id].count_low = 3'(c);
              sm.views[i].way[way_id].count_high = 3'(c);
            end
        end
        if (match) kept.push_back(sm.views[i]);
        else if (expected == "") begin
          if (!w.known && !w.failed) expected = "an invalid way with good parity";
          else expected = $sformatf("%016h (count %0d..%0d) failed %0d", way_word(w, w.count_low), w.count_low, w.count_high, w.failed);
        end
      end
      if (kept.size() == 0)
        return $sformatf("bank %0d set %02h way %0d reads %016h failed %0d, expected %s", bank, set, way_id, word, failed, expected);
      sm.views = kept;
      tidy(banks[bank], sm);
      return "";
    endfunction

    function void counter_range(int counter, output longint low, output longint high);
      low = committed_low[counter];
      high = committed_high[counter];
      foreach (sets[key]) begin
        set_model sm = sets[key];
        int set_low = sm.views[0].delta_low[counter];
        int set_high = sm.views[0].delta_high[counter];
        foreach (sm.views[i]) begin
          if (sm.views[i].delta_low[counter] < set_low) set_low = sm.views[i].delta_low[counter];
          if (sm.views[i].delta_high[counter] > set_high) set_high = sm.views[i].delta_high[counter];
        end
        low += set_low;
        high += set_high;
      end
      if (counter == C_FAILED_READ) high += entry_reads_failed;
    endfunction

    // HELPERS FOR THE TESTS
    // The way that holds a tag in every view of the set, else -1.
    function int way_of(int bank, int set, logic [25:0] tag);
      set_model sm = set_at(bank, set);
      int way = sm.views[0].find_clean(tag);
      foreach (sm.views[i])
        if (sm.views[i].find_clean(tag) != way) return -1;
      return way;
    endfunction

    // The stored word and failed flag of one way, where every view of the set holds it with one count.
    function bit exact_entry(int bank, int set, int way_id, output logic [63:0] word, output bit failed);
      set_model sm = set_at(bank, set);
      way_t w = sm.views[0].way[way_id];
      word = way_word(w, w.count_low);
      failed = w.failed;
      if (!w.known || w.count_low != w.count_high) return 0;
      foreach (sm.views[i])
        if (sm.views[i].way[way_id] != w) return 0;
      return 1;
    endfunction

    function int open_views();
      int most = 1;
      foreach (sets[key]) begin
        set_model sm = sets[key];
        if (sm.views.size() > most) most = sm.views.size();
      end
      return most;
    endfunction
  endclass

endpackage
