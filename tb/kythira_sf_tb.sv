`timescale 1ns/1ps
module kythira_sf_tb;
  import sf_pkg::WAYS;
  import sf_pkg::BANKS;
  import sf_pkg::SETS;
  import sf_pkg::MODULES;
  import sf_ref_pkg::*;

  localparam int REQUEST_CREDITS = 16;
  localparam int NOTICE_CREDITS = 16;
  localparam int LATENCY = 8;
  localparam int SWEEP_EDGES = 256;

  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CONFIG = 12'h004;
  localparam logic [11:0] A_STATUS = 12'h008;
  localparam logic [11:0] A_SCRATCH = 12'h00C;
  localparam logic [11:0] A_CTRL = 12'h100;
  localparam logic [11:0] A_INJECT = 12'h104;
  localparam logic [11:0] A_ENTRY_CMD = 12'h108;
  localparam logic [11:0] A_ENTRY_LO = 12'h10C;
  localparam logic [11:0] A_ENTRY_HI = 12'h110;
  localparam logic [11:0] A_ENTRY_STATUS = 12'h114;
  localparam logic [11:0] A_COUNTERS = 12'h140;
  localparam logic [31:0] ID_VALUE = 32'h4B53_4631;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;

  // RUN SETTINGS
  string  test_name = "workload";
  string  then_name = "";
  int     seed = 1;
  string  sram_init = "random";
  real    mclk_period = 0.8695;
  real    fclk_period = 2.5;
  longint cycle_limit = 200000;

  // RANDOM NUMBERS
  // The bench keeps its own generator so that every simulator draws the same sequence.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(int permille);
    return random_below(1000) < permille;
  endfunction

  // CLOCKS
  logic mclk = 1'b0;
  logic fclk = 1'b0;
  logic mrst_n = 1'b1;
  logic frst_n = 1'b1;

  initial begin
    real next_edge;
    void'($value$plusargs("period_ns=%f", mclk_period));
    next_edge = 0.0;
    forever begin
      next_edge += mclk_period / 2.0;
      #(next_edge - $realtime);
      mclk = ~mclk;
    end
  end

  // The fabric clock starts at a seed-dependent phase and wanders by a few picoseconds,
  // so its phase to mclk drifts through every offset during a run.
  initial begin
    real next_edge;
    real drift;
    int unsigned state;
    int fclk_seed;
    fclk_seed = 1;
    void'($value$plusargs("seed=%d", fclk_seed));
    state = 32'h1234_5678 ^ (fclk_seed * 32'h9E37_79B9);
    next_edge = 0.05 + (state % 2400) / 1000.0;
    drift = 0.0;
    forever begin
      state = state * 32'd1664525 + 32'd1013904223;
      drift += ((state >> 16) % 3 == 0) ? -0.0005 : ((state >> 16) % 3 == 1) ? 0.0005 : 0.0;
      if (drift > 0.004) drift = 0.004;
      if (drift < -0.004) drift = -0.004;
      next_edge += fclk_period / 2.0 + drift;
      #(next_edge - $realtime);
      fclk = ~fclk;
    end
  end

  // DUT
  logic         req_valid = 1'b0;
  logic [95:0]  req_flit = '0;
  logic         req_credit;
  logic         evn_valid = 1'b0;
  logic [63:0]  evn_flit = '0;
  logic         evn_credit;
  logic         rsp_valid;
  logic [127:0] rsp_flit;
  logic         rsp_credit = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = IDLE;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [103:0] scan_out;

  kythira_sf dut (
    .mclk          (mclk),
    .mrst_n        (mrst_n),
    .fclk          (fclk),
    .frst_n        (frst_n),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (104'd0),
    .scan_out      (scan_out),
    .req_valid     (req_valid),
    .req_flit      (req_flit),
    .req_credit    (req_credit),
    .evn_valid     (evn_valid),
    .evn_flit      (evn_flit),
    .evn_credit    (evn_credit),
    .rsp_valid     (rsp_valid),
    .rsp_flit      (rsp_flit),
    .rsp_credit    (rsp_credit),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  sf_link_checker u_link_checker (
    .mclk          (mclk),
    .mrst_n        (mrst_n),
    .fclk          (fclk),
    .frst_n        (frst_n),
    .req_valid     (req_valid),
    .req_credit    (req_credit),
    .evn_valid     (evn_valid),
    .evn_credit    (evn_credit),
    .rsp_valid     (rsp_valid),
    .rsp_credit    (rsp_credit),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  sf_model model = new();

  // MESH CLOCK BOOKKEEPING
  longint mcycle = 0;
  int     medge = 0;              // mclk edges at which mrst_n was sampled high
  realtime mrst_fall_time = 0;
  realtime mrst_rise_time = 0;
  bit     mrst_seen = 0;

  always @(posedge mclk) begin
    mcycle <= mcycle + 1;
    medge <= mrst_n ? medge + 1 : 0;
  end

  always @(negedge mrst_n) begin
    mrst_fall_time = $realtime;
    mrst_seen = 1;
  end

  always @(posedge mrst_n) mrst_rise_time = $realtime;

  // MESH AGENTS
  // router
  int  request_credits = 0;
  int  notice_credits = 0;
  bit  swept = 0;                 // a credit has come back since the last mesh reset
  bit  send_garbage = 0;          // flits without credits while the slice sweeps
  lookup_rec planned_lookups[$];
  longint    lookup_not_before[$];
  notice_rec planned_notices[$];
  longint    notice_not_before[$];
  lookup_rec outstanding[int];
  int        next_txn = 0;
  longint    lookups_sent = 0;
  longint    notices_sent = 0;
  longint    last_notice_cycle = -1000;
  int        entry_reads_open = 0;
  longint    last_entry_cycle = -1000;
  lookup_rec last_lookup;
  longint    notice_credits_back = 0;
  int        request_credits_since_reset = 0;
  int        notice_credits_since_reset = 0;
  longint    responses_seen = 0;
  longint    back_invalidations_seen = 0;

  // home agent
  int  grant_limit = 24;          // credits the home agent keeps outstanding
  int  grant_permille = 1000;
  bit  grant_hold = 0;
  int  credits_in_slice = 0;
  bit  grant_at_edges = 0;        // grant at exactly the edges below after a mesh reset
  int  grant_edge_first = 0;
  int  grant_edge_last = 0;

  // traffic generator
  logic [41:0] pool[$];
  int  lookup_permille = 0;
  int  notice_permille = 0;
  int  exclusive_permille = 100;
  int  upgrade_permille = 20;
  bit  measuring = 0;
  longint window_cycles = 0;
  longint window_lookups = 0;
  longint window_notices = 0;
  longint starved_notices = 0;
  longint starved_lookups = 0;

  // modules: who holds each line LA[41:5]
  logic [31:0] holders[logic [36:0]];
  logic [31:0] requesting[logic [36:0]];
  logic [36:0] held_lines[MODULES][$];

  // latency
  int latency_min = 1000;
  int latency_max = 0;
  bit check_uncontended = 0;
  int uncontended_seen = 0;

  function automatic logic [36:0] line_of(logic [41:0] la);
    return la[41:5];
  endfunction

  function automatic logic [31:0] holders_of(logic [36:0] line);
    return holders.exists(line) ? holders[line] : 32'd0;
  endfunction

  function automatic logic [31:0] requesting_of(logic [36:0] line);
    return requesting.exists(line) ? requesting[line] : 32'd0;
  endfunction

  function automatic void give_line(int module_id, logic [36:0] line);
    holders[line] = holders_of(line) | (32'd1 << module_id);
    held_lines[module_id].push_back(line);
  endfunction

  function automatic void drop_lines(logic [36:0] line, logic [31:0] modules);
    holders[line] = holders_of(line) & ~modules;
  endfunction

  function automatic void forget_mesh_state();
    holders.delete();
    requesting.delete();
    for (int m = 0; m < MODULES; m++) held_lines[m].delete();
    outstanding.delete();
    planned_lookups.delete();
    lookup_not_before.delete();
    planned_notices.delete();
    notice_not_before.delete();
    request_credits = 0;
    notice_credits = 0;
    credits_in_slice = 0;
    request_credits_since_reset = 0;
    notice_credits_since_reset = 0;
    swept = 0;
    model.reset();
  endfunction

  function automatic lookup_rec new_lookup(logic [41:0] la, int module_id, bit excl);
    lookup_rec lk = new();
    lk.la = la;
    lk.bank = bank_of(la);
    lk.set = set_of(la);
    lk.tag = tag_of(la);
    lk.module_id = 5'(module_id);
    lk.excl = excl;
    return lk;
  endfunction

  function automatic notice_rec new_notice(logic [41:0] la, int module_id);
    notice_rec n = new();
    n.la = la;
    n.bank = bank_of(la);
    n.set = set_of(la);
    n.tag = tag_of(la);
    n.module_id = 5'(module_id);
    return n;
  endfunction

  function automatic void plan_lookup(logic [41:0] la, int module_id, bit excl, longint not_before = 0);
    planned_lookups.push_back(new_lookup(la, module_id, excl));
    lookup_not_before.push_back(not_before);
  endfunction

  function automatic void plan_notice(logic [41:0] la, int module_id, longint not_before = 0);
    planned_notices.push_back(new_notice(la, module_id));
    notice_not_before.push_back(not_before);
  endfunction

  // A random line of the pool that this module neither holds nor requests, or an upgrade.
  function automatic lookup_rec generate_lookup();
    for (int attempt = 0; attempt < 6; attempt++) begin
      int module_id = random_below(MODULES);
      logic [41:0] la = pool[random_below(pool.size())];
      logic [36:0] line = line_of(la);
      la[4:0] = 5'(random32());
      if (requesting_of(line)[module_id]) continue;
      if (holders_of(line)[module_id]) begin
        if (chance(upgrade_permille * 10)) return new_lookup(la, module_id, 1);
        continue;
      end
      return new_lookup(la, module_id, chance(exclusive_permille));
    end
    return null;
  endfunction

  // A line that a random module holds and is not requesting again.
  function automatic notice_rec generate_notice();
    for (int attempt = 0; attempt < 8; attempt++) begin
      int module_id = random_below(MODULES);
      while (held_lines[module_id].size() > 0) begin
        int pick = random_below(held_lines[module_id].size());
        logic [36:0] line = held_lines[module_id][pick];
        held_lines[module_id][pick] = held_lines[module_id][held_lines[module_id].size() - 1];
        void'(held_lines[module_id].pop_back());
        if (holders_of(line)[module_id] && !requesting_of(line)[module_id])
          return new_notice({line, 5'(random32())}, module_id);
      end
    end
    return null;
  endfunction

  function automatic int free_txn();
    while (outstanding.exists(next_txn)) next_txn = (next_txn + 1) % 65536;
    return next_txn;
  endfunction

  function automatic void send_lookup(lookup_rec lk);
    lk.txn = 16'(free_txn());
    next_txn = (next_txn + 1) % 65536;
    lk.arrival = mcycle;
    lk.uncontended = outstanding.size() == 0 && mcycle - last_notice_cycle > 16 && credits_in_slice > 0
                     && entry_reads_open == 0 && mcycle - last_entry_cycle > 16;
    last_lookup = lk;
    req_valid <= 1'b1;
    req_flit <= {32'(random32()), lk.txn, lk.excl, lk.module_id, lk.la};
    outstanding[lk.txn] = lk;
    requesting[line_of(lk.la)] = requesting_of(line_of(lk.la)) | (32'd1 << lk.module_id);
    model.lookup_arrived(lk);
    request_credits--;
    lookups_sent++;
    if (measuring) window_lookups++;
  endfunction

  function automatic void send_notice(notice_rec n);
    n.arrival = mcycle;
    last_notice_cycle = mcycle;
    if (last_lookup != null && last_lookup.arrival == mcycle) last_lookup.uncontended = 0;
    evn_valid <= 1'b1;
    evn_flit <= {17'(random32()), n.module_id, n.la};
    drop_lines(line_of(n.la), 32'd1 << n.module_id);
    model.notice_arrived(n);
    notice_credits--;
    notices_sent++;
    if (measuring) window_notices++;
  endfunction

  // One cycle of the router and the home agent: drive the inputs of this cycle, then take the outputs.
  function automatic void mesh_cycle();
    now_cycle = mcycle;
    req_valid <= 1'b0;
    evn_valid <= 1'b0;
    rsp_credit <= 1'b0;

    if (!mrst_n) begin
      if (swept || outstanding.size() > 0 || request_credits > 0) forget_mesh_state();
      if (send_garbage) begin
        req_valid <= chance(500);
        req_flit <= {random32(), random32(), random32()};
        evn_valid <= chance(500);
        evn_flit <= {random32(), random32()};
      end
      return;
    end

    if (measuring) window_cycles++;

    // requests: planned ones first, then the generator
    if (!swept && send_garbage) begin
      req_valid <= chance(500);
      req_flit <= {random32(), random32(), random32()};
      evn_valid <= chance(500);
      evn_flit <= {random32(), random32()};
    end
    if (request_credits > 0) begin
      if (planned_lookups.size() > 0) begin
        // A module re-requests a line only once its notice is on the link, so a planned lookup
        // never passes a planned notice that was due no later.
        if (lookup_not_before[0] <= mcycle && (planned_notices.size() == 0 || notice_not_before[0] > lookup_not_before[0]
                                               || (notice_credits > 0 && notice_not_before[0] <= mcycle))) begin
          void'(lookup_not_before.pop_front());
          send_lookup(planned_lookups.pop_front());
        end
      end else if (lookup_permille > 0 && chance(lookup_permille)) begin
        lookup_rec lk = generate_lookup();
        if (lk != null) send_lookup(lk);
        else if (measuring) starved_lookups++;
      end
    end
    if (notice_credits > 0) begin
      if (planned_notices.size() > 0) begin
        if (notice_not_before[0] <= mcycle) begin
          void'(notice_not_before.pop_front());
          send_notice(planned_notices.pop_front());
        end
      end else if (notice_permille > 0 && chance(notice_permille)) begin
        notice_rec n = generate_notice();
        if (n != null) send_notice(n);
        else if (measuring) starved_notices++;
      end
    end

    // home agent: grants count from edge 3 after mesh reset
    if (grant_at_edges) begin
      if (medge + 1 >= grant_edge_first && medge + 1 <= grant_edge_last) begin
        rsp_credit <= 1'b1;
        if (medge + 1 >= 3) credits_in_slice++;
      end
    end else if (!grant_hold && credits_in_slice < grant_limit && chance(grant_permille)) begin
      rsp_credit <= 1'b1;
      if (medge + 1 >= 3) credits_in_slice++;
    end

    // outputs of this cycle
    if (req_credit === 1'b1) begin
      request_credits++;
      request_credits_since_reset++;
      swept = 1;
    end
    if (evn_credit === 1'b1) begin
      notice_credits++;
      notice_credits_back++;
      notice_credits_since_reset++;
      swept = 1;
    end
    if (rsp_valid === 1'b1) take_response(decode_response(rsp_flit));
  endfunction

  function automatic void take_response(response_t r);
    lookup_rec lk;
    logic [36:0] line;
    int latency;

    responses_seen++;
    credits_in_slice--;
    if (r.binv_valid) back_invalidations_seen++;
    if (r.zero != 6'd0) fail($sformatf("response %04h has bits [127:122] = %02h", r.txn, r.zero));
    if (!outstanding.exists(r.txn)) begin
      fail($sformatf("response with tag %04h matches no lookup in flight (lost, duplicated or invented)", r.txn));
      return;
    end
    lk = outstanding[r.txn];
    outstanding.delete(r.txn);
    lk.answered = mcycle;
    line = line_of(lk.la);

    latency = int'(mcycle - lk.arrival);
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
    if (latency < LATENCY) fail($sformatf("lookup %04h answered after %0d cycles, before the pipeline allows", lk.txn, latency));
    if (check_uncontended || lk.uncontended) uncontended_seen++;
    if ((check_uncontended || lk.uncontended) && latency != LATENCY)
      fail($sformatf("uncontended lookup %04h answered after %0d cycles, not %0d", lk.txn, latency, LATENCY));
    if (!r.binv_valid && (r.binv_line != 0 || r.binv_presence != 0))
      fail($sformatf("response %04h has no back-invalidation but bits [121:53] are not zero", r.txn));

    // safety: whoever holds a line is reported present or back-invalidated
    if (r.result == 2'd0 && (holders_of(line) & ~r.presence) != 0)
      fail($sformatf("lookup %04h hit line %011h without modules %08h that hold it", lk.txn, {line, 5'b0},
                     holders_of(line) & ~r.presence));
    if (r.result == 2'd1 && holders_of(line) != 0)
      fail($sformatf("lookup %04h missed line %011h that modules %08h hold", lk.txn, {line, 5'b0}, holders_of(line)));
    if (r.binv_valid && (holders_of(r.binv_line) & ~r.binv_presence) != 0)
      fail($sformatf("back-invalidation of line %011h misses modules %08h that hold it", {r.binv_line, 5'b0},
                     holders_of(r.binv_line) & ~r.binv_presence));

    model.lookup_answered(lk, r);

    if (r.binv_valid) drop_lines(r.binv_line, r.binv_presence);
    requesting[line] = requesting_of(line) & ~(32'd1 << lk.module_id);
    if (lk.excl) drop_lines(line, ~(32'd1 << lk.module_id));
    if (!holders_of(line)[lk.module_id]) give_line(lk.module_id, line);
  endfunction

  always @(negedge mclk) mesh_cycle();

  always @(posedge mclk)
    if (mcycle > cycle_limit) begin
      fail($sformatf("watchdog: the run passed %0d mesh cycles", cycle_limit));
      $display("BENCH FAIL");
      $finish(0);
    end

  // AHB-LITE MASTER
  typedef struct {
    int          id;
    bit          ours;            // this slave, else the other slave on the bus
    logic [1:0]  trans;
    logic [11:0] addr;
    bit          write;
    logic [2:0]  size;
    logic [31:0] wdata;
    int          at_edge;         // present the address phase for this fclk edge after fabric reset
  } ahb_request_t;

  typedef struct {
    bit          error;
    logic [31:0] rdata;
    int          waits;
    bit          first_error;     // the first data cycle already showed ERROR
    bit          fabric_reset;    // frst_n was low during the transfer
    bit          mesh_window;     // sampled while mesh registers must answer ERROR at once
    realtime     sampled;
    realtime     ended;           // the fclk edge that ended the data phase
    int          edge_number;
  } ahb_result_t;

  longint       fcycle = 0;
  int           fedge = 0;
  realtime      fclk_rise_time = 0;
  ahb_request_t ahb_queue[$];
  ahb_result_t  ahb_results[int];
  int           ahb_next_id = 1;
  bit           address_busy = 0;
  ahb_request_t address_request;
  bit           data_busy = 0;
  ahb_request_t data_request;
  ahb_result_t  data_result;
  int           other_waits = 0;
  logic         other_ready = 1'b1;
  bit           data_other = 0;
  bit           data_ours = 0;
  logic         bus_ready_seen = 1'b1;
  logic         seen_hresp = 1'b0;
  logic [31:0]  seen_hrdata = '0;
  bit           address_reset_hit = 0;
  int           mesh_transfer_waits = 200;

  assign ahb_hready = data_other ? other_ready : (data_ours ? ahb_hreadyout : 1'b1);

  always @(posedge fclk) begin
    fcycle <= fcycle + 1;
    fedge <= frst_n ? fedge + 1 : 0;
    fclk_rise_time <= $realtime;
  end

  function automatic bit mesh_register(logic [11:0] addr);
    return addr >= 12'h100;
  endfunction

  function automatic bit in_mesh_window(realtime sampled);
    if (!mrst_seen || sampled < mrst_fall_time + 3.0 * fclk_period) return 0;
    if (mrst_rise_time < mrst_fall_time) return 1;
    return sampled < mrst_rise_time + SWEEP_EDGES * mclk_period;
  endfunction

  function automatic void ahb_finish_data();
    data_result.error = seen_hresp;
    data_result.rdata = seen_hrdata;
    data_result.ended = fclk_rise_time;
    if (data_request.ours && !data_result.fabric_reset) begin
      if (data_request.trans[1] == 1'b0 && (data_result.error || data_result.waits != 0))
        fail($sformatf("IDLE or BUSY transfer at %03h got %s after %0d waits", data_request.addr,
                       data_result.error ? "ERROR" : "OKAY", data_result.waits));
      if (data_request.trans[1] && data_result.mesh_window && mesh_register(data_request.addr)
          && !(data_result.error && data_result.first_error))
        fail($sformatf("mesh register %03h during mesh reset or sweep: expected ERROR without waiting, got %s after %0d waits",
                       data_request.addr, data_result.error ? "ERROR" : "OKAY", data_result.waits));
      if (data_request.trans[1] && !mesh_register(data_request.addr) && !data_result.error && data_result.waits != 0)
        fail($sformatf("fabric register %03h answered after %0d wait states", data_request.addr, data_result.waits));
    end
    ahb_results[data_request.id] = data_result;
    data_busy = 0;
    data_ours = 0;
    data_other = 0;
  endfunction

  always @(negedge fclk) begin
    // end of the last cycle
    if (!frst_n) begin
      if (address_busy) address_reset_hit = 1;
      if (data_busy) data_result.fabric_reset = 1;
    end
    if (bus_ready_seen) begin
      if (data_busy) ahb_finish_data();
      if (address_busy) begin
        data_request = address_request;
        data_result = '{default: 0};
        data_result.sampled = fclk_rise_time;
        data_result.edge_number = fedge;
        data_result.fabric_reset = address_reset_hit || !frst_n;
        data_result.mesh_window = in_mesh_window(fclk_rise_time);
        data_busy = 1;
        data_ours = address_request.ours;
        data_other = !address_request.ours;
        other_waits = address_request.ours ? 0 : random_below(4);
        address_busy = 0;
      end
      if (ahb_queue.size() > 0) begin
        if (ahb_queue[0].at_edge == 0 || (frst_n && fedge + 1 == ahb_queue[0].at_edge)) begin
          address_request = ahb_queue.pop_front();
          address_busy = 1;
          address_reset_hit = !frst_n;
        end
      end
    end else if (data_busy) begin
      data_result.waits++;
      if (data_result.waits > mesh_transfer_waits)
        fail($sformatf("AHB transfer at %03h still waiting after %0d cycles", data_request.addr, data_result.waits));
    end

    // this cycle
    if (address_busy) begin
      ahb_hsel <= address_request.ours;
      ahb_haddr <= address_request.addr;
      ahb_htrans <= address_request.trans;
      ahb_hwrite <= address_request.write;
      ahb_hsize <= address_request.size;
    end else begin
      ahb_hsel <= 1'b0;
      ahb_haddr <= 12'(random32());
      ahb_htrans <= IDLE;
      ahb_hwrite <= 1'(random32());
      ahb_hsize <= 3'b010;
    end
    ahb_hwdata <= data_busy && data_request.write ? data_request.wdata : random32();
    if (data_other) begin
      other_ready <= other_waits == 0;
      if (other_waits > 0) other_waits--;
    end else begin
      other_ready <= 1'b1;
    end
  end

  // Sampled just before the edge, once the inputs of this cycle have settled.
  always @(posedge fclk) begin
    bus_ready_seen = ahb_hready;
    seen_hresp = ahb_hresp;
    seen_hrdata = ahb_hrdata;
    if (data_busy && data_ours && data_result.waits == 0 && ahb_hresp === 1'b1) data_result.first_error = 1;
  end

  task automatic ahb_transfer(ahb_request_t request, output ahb_result_t result);
    int waited = 0;
    request.id = ahb_next_id++;
    ahb_queue.push_back(request);
    while (!ahb_results.exists(request.id)) begin
      @(posedge fclk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("AHB transfer at %03h never completed", request.addr));
        $display("BENCH FAIL");
        $finish(0);
      end
    end
    result = ahb_results[request.id];
    ahb_results.delete(request.id);
  endtask

  function automatic ahb_request_t ahb_request(logic [11:0] addr, bit write, logic [31:0] wdata = 0,
                                               logic [2:0] size = 3'b010, logic [1:0] trans = NONSEQ);
    ahb_request_t request;
    request.id = 0;
    request.ours = 1;
    request.trans = trans;
    request.addr = addr;
    request.write = write;
    request.size = size;
    request.wdata = wdata;
    request.at_edge = 0;
    return request;
  endfunction

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data, output bit error);
    ahb_result_t result;
    ahb_transfer(ahb_request(addr, 0), result);
    data = result.rdata;
    error = result.error;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, output bit error);
    ahb_result_t result;
    ahb_transfer(ahb_request(addr, 1, data), result);
    error = result.error;
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] data;
    bit error;
    reg_read(addr, data, error);
    if (error) fail($sformatf("read of %03h answered ERROR", addr));
    else if (((data ^ expected) & mask) != 0)
      fail($sformatf("read of %03h gave %08h, expected %08h under mask %08h", addr, data, expected, mask));
  endtask

  task automatic expect_write(logic [11:0] addr, logic [31:0] data);
    bit error;
    reg_write(addr, data, error);
    if (error) fail($sformatf("write of %08h to %03h answered ERROR", data, addr));
  endtask

  task automatic expect_error(logic [11:0] addr, bit write, logic [2:0] size = 3'b010);
    ahb_result_t result;
    ahb_transfer(ahb_request(addr, write, random32(), size), result);
    if (!result.error)
      fail($sformatf("%s of %03h with size %0d should answer ERROR", write ? "write" : "read", addr, size));
  endtask

  // WAITING
  task automatic wait_mesh(int cycles);
    repeat (cycles) @(posedge mclk);
  endtask

  // The sixteen credits of each west link come back after the sweep, whatever the traffic does with them.
  task automatic wait_swept();
    int waited = 0;
    while (!(request_credits_since_reset >= REQUEST_CREDITS && notice_credits_since_reset >= NOTICE_CREDITS)) begin
      @(posedge mclk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("the slice returned %0d request and %0d notice credits after mesh reset",
                       request_credits_since_reset, notice_credits_since_reset));
        return;
      end
    end
  endtask

  // Stops the generator and waits until every lookup is answered and every credit is back.
  task automatic wait_quiet(int idle = 24);
    int calm = 0;
    int waited = 0;
    lookup_permille = 0;
    notice_permille = 0;
    while (calm < idle) begin
      @(posedge mclk);
      waited++;
      if (planned_lookups.size() == 0 && planned_notices.size() == 0 && outstanding.size() == 0
          && request_credits == REQUEST_CREDITS && notice_credits == NOTICE_CREDITS) calm++;
      else calm = 0;
      if (waited > 20000) begin
        fail($sformatf("traffic did not drain: %0d lookups unanswered, %0d request and %0d notice credits held",
                       outstanding.size(), request_credits, notice_credits));
        $display("BENCH FAIL");
        $finish(0);
      end
    end
    model.quiesce();
    model.settle();
  endtask

  task automatic wait_answers();
    int waited = 0;
    while (planned_lookups.size() > 0 || outstanding.size() > 0) begin
      @(posedge mclk);
      waited++;
      if (waited > 20000) begin
        fail("lookups were never answered");
        return;
      end
    end
  endtask

  // RESETS
  task automatic mesh_reset(int cycles = 4);
    mrst_n = 1'b0;
    #(cycles * mclk_period + 0.001);
    mrst_n = 1'b1;
  endtask

  task automatic fabric_reset(int cycles = 4);
    frst_n = 1'b0;
    #(cycles * fclk_period + 0.001);
    frst_n = 1'b1;
  endtask

  // Both resets fall before the first clock edge, and after time 0 so that the falling edges are seen.
  task automatic start_up();
    #0.1;
    mrst_n = 1'b0;
    frst_n = 1'b0;
    #(10 * fclk_period);
    @(negedge fclk);
    frst_n = 1'b1;
    @(negedge mclk);
    mrst_n = 1'b1;
    wait_swept();
    wait_status_ready();
  endtask

  task automatic wait_status_ready();
    logic [31:0] status;
    bit error;
    for (int attempt = 0; attempt < 40; attempt++) begin
      reg_read(A_STATUS, status, error);
      if (!error && status[0]) return;
    end
    fail("STATUS[0] did not read 1 after the sweep");
  endtask

  // REGISTER HELPERS
  task automatic check_counters(string where);
    for (int c = 0; c < COUNTERS; c++) begin
      logic [31:0] value;
      bit error;
      longint low, high;
      reg_read(12'(A_COUNTERS + 4 * c), value, error);
      if (c == C_STALL) begin
        low = 0;
        high = longint'(BANKS) * mcycle;
      end else begin
        model.counter_range(c, low, high);
      end
      if (error) fail($sformatf("%s: counter %03h answered ERROR", where, A_COUNTERS + 4 * c));
      else if (value < low || value > high)
        fail($sformatf("%s: counter %03h reads %0d, expected %0d..%0d", where, A_COUNTERS + 4 * c, value, low, high));
    end
  endtask

  task automatic read_counter(int counter, output logic [31:0] value);
    bit error;
    reg_read(12'(A_COUNTERS + 4 * counter), value, error);
    if (error) fail($sformatf("counter %03h answered ERROR", A_COUNTERS + 4 * counter));
  endtask

  task automatic clear_counters();
    expect_write(A_CTRL, 32'h1);
    model.clear_counters();
  endtask

  task automatic read_entry(int bank, int set, int way, output logic [63:0] word, output bit failed);
    logic [31:0] low_word, high_word, status;
    bit error;
    // the bank reads the entry during the command write, so lookups then are not uncontended
    entry_reads_open++;
    reg_write(A_ENTRY_CMD, (32'(way) << 16) | (32'(set) << 4) | 32'(bank), error);
    entry_reads_open--;
    last_entry_cycle = mcycle;
    if (error) fail($sformatf("ENTRY_CMD for bank %0d set %02h way %0d answered ERROR", bank, set, way));
    reg_read(A_ENTRY_LO, low_word, error);
    reg_read(A_ENTRY_HI, high_word, error);
    reg_read(A_ENTRY_STATUS, status, error);
    word = {high_word, low_word};
    failed = status[0];
  endtask

  task automatic check_entry(int bank, int set, int way);
    logic [63:0] word;
    bit failed;
    string problem;
    read_entry(bank, set, way, word, failed);
    problem = model.entry_read(bank, set, way, word, failed);
    if (problem != "") fail({"entry read: ", problem});
  endtask

  task automatic check_set(int bank, int set);
    for (int w = 0; w < WAYS; w++) check_entry(bank, set, w);
  endtask

  // The mask has the register's twelve bits, and bits of absent ways select nothing.
  task automatic arm_injection(int bank, logic [11:0] mask);
    expect_write(A_INJECT, (32'd1 << 31) | (32'(mask) << 4) | 32'(bank));
    model.arm_injection(bank, mask[WAYS-1:0]);
  endtask

  // ADDRESSES
  function automatic logic [41:0] line_at(int bank, int set, int tag);
    return make_line(3'(bank), 8'(set), 26'(tag), 5'(random32()));
  endfunction

  function automatic logic [25:0] random_tag();
    return 26'(random32());
  endfunction

  // Lines spread over every bank, a few sets each, so that sets fill and victims leave.
  task automatic build_pool(int sets_per_bank, int tags_per_set, int only_bank = -1);
    pool.delete();
    for (int b = 0; b < BANKS; b++) begin
      if (only_bank >= 0 && b != only_bank) continue;
      for (int s = 0; s < sets_per_bank; s++) begin
        int set = (s * 37 + b * 11 + random_below(5) * 64) % SETS;
        for (int t = 0; t < tags_per_set; t++) pool.push_back(line_at(b, set, random_tag()));
      end
    end
  endtask

  function automatic void start_window();
    measuring = 1;
    window_cycles = 0;
    window_lookups = 0;
    window_notices = 0;
    starved_lookups = 0;
    starved_notices = 0;
  endfunction

  function automatic string ratio(longint part, longint whole);
    return $sformatf("%0.4f", whole == 0 ? 0.0 : real'(part) / real'(whole));
  endfunction

  // TESTS
  task automatic test_workload();
    logic [31:0] dead_count, live_count;
    build_pool(24, 18);
    exclusive_permille = 100;
    upgrade_permille = 20;
    grant_limit = 31;

    lookup_permille = 1000;
    wait_mesh(2500);

    notice_permille = 1000;
    wait_mesh(200);
    start_window();
    wait_mesh(6000);
    measuring = 0;
    wait_quiet();

    $display("FIGURE lookups_per_cycle %s", ratio(window_lookups, window_cycles));
    $display("FIGURE notices_per_cycle %s", ratio(window_notices, window_cycles));
    if (starved_lookups > 0 || starved_notices > 0)
      note($sformatf("the generator had nothing to offer in %0d lookup and %0d notice slots", starved_lookups, starved_notices));
    if (real'(window_lookups) < 0.99 * real'(window_cycles) || real'(window_notices) < 0.99 * real'(window_cycles))
      fail($sformatf("sustained rate below one lookup and one notice per cycle: %0d lookups, %0d notices in %0d cycles",
                     window_lookups, window_notices, window_cycles));

    check_counters("after the workload");
    read_counter(C_DEAD, dead_count);
    read_counter(C_LIVE, live_count);
    $display("FIGURE dead_victims %0d", dead_count);
    $display("FIGURE live_victims %0d", live_count);
    note($sformatf("%0d lookups, %0d notices, widest open order %0d views", lookups_sent, notices_sent, model.open_views()));

    for (int i = 0; i < 24; i++) begin
      logic [41:0] la = pool[random_below(pool.size())];
      check_entry(bank_of(la), set_of(la), random_below(WAYS));
    end
  endtask

  task automatic test_latency();
    grant_limit = 16;
    wait_mesh(20);
    check_uncontended = 1;
    for (int b = 0; b < BANKS; b++) begin
      logic [41:0] first_line = line_at(b, random_below(SETS), random_tag());
      logic [41:0] second_line = line_at(b, random_below(SETS), random_tag());
      plan_lookup(first_line, 1, 0);
      wait_quiet(16);
      plan_lookup(first_line, 2, 0);
      wait_quiet(16);
      plan_lookup(first_line, 3, 1);
      wait_quiet(16);
      plan_lookup(second_line, 4, 0);
      wait_quiet(16);
      plan_notice(second_line, 4);
      wait_quiet(16);
      plan_lookup(second_line, 5, 1);
      wait_quiet(16);
    end
    check_uncontended = 0;
    $display("FIGURE latency_cycles %0d", latency_max);
    check_counters("after the latency run");
    victims_in_every_set();
    check_counters("after victims in every set");
  endtask

  // A fill and one victim in every set of every bank, sets in increasing order and the banks
  // interleaved. Ways 0 and 1 then hold count 7, so the victim shows the set's pointer, and a
  // pointer write that also lands in a higher set moves that set's victim off way 0. Below six
  // ways the newest line is dropped and replaced until way 1 has aged to 7.
  task automatic victims_in_every_set();
    for (int set = 0; set < SETS; set++) begin
      logic [41:0] newest[BANKS];
      for (int i = 0; i <= WAYS; i++) begin
        if (i == WAYS) begin
          for (int round = WAYS; round < 6; round++) begin
            wait_answers();
            for (int b = 0; b < BANKS; b++) plan_notice(newest[b], (WAYS - 1 + b) % MODULES);
            wait_quiet(16);
            for (int b = 0; b < BANKS; b++) begin
              newest[b] = line_at(b, set, random_tag());
              plan_lookup(newest[b], (WAYS - 1 + b) % MODULES, 0);
            end
          end
        end
        for (int b = 0; b < BANKS; b++) begin
          newest[b] = line_at(b, set, random_tag());
          plan_lookup(newest[b], (i + b) % MODULES, 0);
        end
      end
      wait_answers();
    end
    wait_quiet();
  endtask

  // Lookups and notices of one set at a fixed distance in cycles.
  task automatic same_set_round(int bank, int set, int distance);
    logic [41:0] line[6];
    longint start;
    for (int i = 0; i < 6; i++) line[i] = line_at(bank, set, random_tag());
    wait_mesh(2);
    start = mcycle + 2;

    // two misses to one line: the second must find the first allocation
    plan_lookup(line[0], 1, 0, start);
    plan_lookup(line[0], 2, 0, start + distance);
    plan_lookup(line[1], 3, 1, start + 2 * distance);
    plan_lookup(line[1], 4, 0, start + 3 * distance);
    plan_lookup(line[2], 5, 0, start + 4 * distance);
    wait_answers();

    start = mcycle + 2;
    plan_notice(line[0], 1, start);
    plan_lookup(line[0], 6, 1, start + distance);
    plan_notice(line[2], 5, start + distance);
    plan_lookup(line[3], 7, 0, start + 2 * distance);
    plan_notice(line[1], 3, start + 2 * distance);
    plan_lookup(line[2], 8, 0, start + 3 * distance);
    plan_notice(line[1], 4, start + 3 * distance);
    plan_lookup(line[1], 9, 0, start + 4 * distance);
    plan_lookup(line[4], 10, 0, start + 5 * distance);
    wait_quiet(16);
    check_set(bank, set);
  endtask

  task automatic fill_and_victims(int bank, int set, int distance, int extra, bit check = 1);
    logic [41:0] line[$];
    longint start;
    wait_mesh(2);
    start = mcycle + 2;
    for (int i = 0; i < WAYS + extra; i++) begin
      line.push_back(line_at(bank, set, random_tag()));
      plan_lookup(line[i], i % MODULES, 0, start + i * distance);
    end
    wait_quiet(16);
    if (check) check_set(bank, set);
  endtask

  task automatic test_same_set();
    int bank = 3;
    int set_base = random_below(64);
    grant_limit = 24;
    wait_mesh(10);

    for (int distance = 1; distance <= 4; distance++) begin
      same_set_round(bank, set_base + distance, distance);
      note($sformatf("same-set round at distance %0d done", distance));
    end

    // victims: dead ways first, from the pointer on
    for (int distance = 1; distance <= 4; distance++) fill_and_victims(bank, set_base + 8 + distance, distance, 6);

    // victims mixed with notices that free ways, four different ways at any size
    for (int distance = 1; distance <= 4; distance++) begin
      int set = set_base + 16 + distance;
      logic [41:0] line[$];
      longint start;
      for (int i = 0; i < WAYS; i++) begin
        line.push_back(line_at(bank, set, random_tag()));
        plan_lookup(line[i], i, 0);
      end
      wait_quiet(16);
      start = mcycle + 2;
      for (int i = 0; i < 8; i++) begin
        int freed = i * WAYS / 4 % WAYS;
        line.push_back(line_at(bank, set, random_tag()));
        plan_lookup(line[WAYS + i], 20 + i, 0, start + 2 * i * distance);
        plan_notice(line[freed], freed, start + (2 * i + 1) * distance);
      end
      wait_quiet(16);
      check_set(bank, set);
    end

    predictor_steps(bank, set_base + 32);

    // every bank: victims past the pointer in a set below 128, and notices that train
    for (int b = 0; b < BANKS; b++) begin
      fill_and_victims(b, (set_base + 40 + 11 * b) % 128, 3, 6, 0);
      notice_training(b, (set_base + 140 + 11 * b) % SETS);
      notice_training_in_stream(b, (set_base + 64 + 11 * b) % SETS);
      renewed_victims(b, (set_base + 200 + 7 * b) % SETS);
    end

    // victims among low counts: ways 0 and 1 tied at 2, or the last dead way alone in bank 3
    for (int b = 0; b < BANKS; b++) begin
      low_count_victims(b, set_base + 21 + b, b == 3 ? 12'(1) << last_dead_way() : 12'd3);
    end
    forwarded_zero_count(5, set_base + 48);
    check_counters("after the same-set run");

    // every way of every bank: forwarded counts of 0, and both predictor macros' addresses
    for (int b = 0; b < BANKS; b++) begin
      forwarded_zero_every_way(b);
      predictor_addresses(b);
    end
    check_counters("after every way and predictor address");
  endtask

  // The highest way that a fill leaves at count 7, with a fresh predictor (D = 4).
  function automatic int last_dead_way();
    return WAYS > 6 ? WAYS - 5 : 1;
  endfunction

  // Plans lines[i] into way i of an empty set, from module i, so that ways 0 to last_dead_way()
  // reach count 7. Fewer than six ways leave way 1 short of 7, so the newest line is then dropped
  // by a notice and its way refilled until the older lines have aged enough.
  task automatic fill_dead(int bank, int set, ref logic [41:0] lines[$]);
    for (int i = 0; i < WAYS; i++) plan_lookup(lines[i], i, 0);
    for (int round = WAYS; round < 6; round++) begin
      wait_quiet(16);
      plan_notice(lines[WAYS - 1], WAYS - 1);
      wait_quiet(16);
      lines[WAYS - 1] = line_at(bank, set, random_tag());
      plan_lookup(lines[WAYS - 1], WAYS - 1, 0);
    end
  endtask

  // A set that no earlier step of the run has touched, so its ways are empty and its pointer at 0.
  function automatic int untouched_set(int bank);
    int set = random_below(SETS);
    while (model.sets.exists(bank * SETS + set)) set = random_below(SETS);
    return set;
  endfunction

  // Both predictor entries of a line still at the sweep's value.
  function automatic bit fresh_prediction(int bank, logic [41:0] la);
    return model.banks[bank].prediction[0][t0_index(la)] == 8'b0000_0100
           && model.banks[bank].prediction[1][t1_index(la)] == 8'b0000_0100;
  endfunction

  // Counts below 3 take a region whose entries were stepped up. After a fill, ways 0 to
  // last_dead_way() of the set hold 7, so a hit on a kept way (and on the last dead way) trains
  // its region and a second hit renews it to 1. A miss then fails every other way and ages the
  // kept ones to 2; the last miss must choose among them by count and pointer alone.
  task automatic low_count_victims(int bank, int set, logic [11:0] keep);
    logic [41:0] line[$];
    int last_dead = last_dead_way();
    for (int i = 0; i < WAYS; i++) line.push_back(line_at(bank, set, random_tag()));
    fill_dead(bank, set, line);
    wait_quiet(16);
    for (int round = 0; round < 2; round++) begin
      for (int w = 0; w < WAYS; w++) begin
        if (keep[w] || w == last_dead) begin
          plan_lookup(line[w], 20 + round, 0);
          wait_quiet(16);
        end
      end
    end
    check_entry(bank, set, last_dead);
    arm_injection(bank, ~keep);
    wait_mesh(8);
    plan_lookup(line_at(bank, set, random_tag()), 22, 0);
    wait_quiet(16);
    plan_lookup(line_at(bank, set, random_tag()), 23, 0);
    wait_quiet(16);
    for (int w = 0; w < WAYS; w++) if (keep[w]) check_entry(bank, set, w);
  endtask

  // The same line with other bits [11:8], so in the same region and another set of the bank.
  function automatic logic [41:0] region_line(logic [41:0] la, int bank, logic [3:0] shift);
    logic [41:0] moved = la;
    moved[11:8] = la[11:8] ^ shift;
    moved[7:5] = 3'b000;
    moved[7:5] = 3'(bank) ^ bank_of(moved);
    return moved;
  endfunction

  // The third way from the top at count 0 (a region stepped up twice, D = 7) and the next way at
  // 1 (once), every other way failed. A hit renews the first in the cycle before a miss, which
  // must then take the second from the forwarded image, although the pointer sits below both.
  task automatic forwarded_zero_count(int bank, int set);
    int zero_way = WAYS - 3;
    logic [41:0] zero_line, one_line;
    logic [41:0] region_fill[$];
    logic [41:0] line[WAYS];
    longint start;

    // Two lines in one set of the bank, in regions with their own predictor entries. Entries
    // that an earlier step happened to train would leave both lines at 0 and hide the forward.
    do begin
      zero_line = line_at(bank, set, random_tag());
      one_line = zero_line;
      one_line[32] = ~one_line[32];
      one_line[7:5] = 3'b000;
      one_line[7:5] = 3'(bank) ^ bank_of(one_line);
    end while (!fresh_prediction(bank, zero_line) || !fresh_prediction(bank, one_line));

    // step both regions up in a set of their own, then the first region again in another
    region_fill.push_back(region_line(zero_line, bank, 4'h1));
    region_fill.push_back(region_line(one_line, bank, 4'h1));
    for (int i = 2; i < WAYS; i++) region_fill.push_back(line_at(bank, set ^ 8'h01, random_tag()));
    fill_dead(bank, set ^ 8'h01, region_fill);
    region_fill.delete();
    region_fill.push_back(region_line(zero_line, bank, 4'h2));
    for (int i = 1; i < WAYS; i++) region_fill.push_back(line_at(bank, set ^ 8'h02, random_tag()));
    fill_dead(bank, set ^ 8'h02, region_fill);
    wait_quiet(16);
    plan_lookup(region_line(zero_line, bank, 4'h1), 20, 0);
    wait_quiet(16);
    plan_lookup(region_line(one_line, bank, 4'h1), 20, 0);
    wait_quiet(16);
    plan_lookup(region_line(zero_line, bank, 4'h2), 20, 0);
    wait_quiet(16);

    // the set: fillers around the two lines
    for (int i = 0; i < WAYS; i++) begin
      line[i] = i == zero_way ? zero_line : i == zero_way + 1 ? one_line : line_at(bank, set, random_tag());
      plan_lookup(line[i], i, 0);
    end
    wait_quiet(16);
    arm_injection(bank, ~(12'd3 << zero_way));
    wait_mesh(8);
    plan_lookup(line_at(bank, set, random_tag()), 22, 0);
    wait_quiet(16);
    plan_lookup(one_line, 23, 0);
    wait_quiet(16);

    start = mcycle + 2;
    plan_lookup(zero_line, 24, 0, start);
    plan_lookup(line_at(bank, set, random_tag()), 25, 0, start + 1);
    wait_quiet(16);
    check_entry(bank, set, zero_way);
    check_entry(bank, set, zero_way + 1);
  endtask

  // Every way at count 0, from lines whose regions share both predictor entries, which are
  // stepped up twice (D = 7). A miss in the cycle after a hit of the set then finds every way
  // tied and takes the way at the pointer, so a forwarded count that reads above 0 in any other
  // way moves the victim. Two rounds, with the pointer at way 0 and then at way 1, cover every way.
  task automatic forwarded_zero_every_way(int bank);
    // Region bits that change neither table index nor the high half of the set, so the sixteen
    // regions that they span share both entries and can meet in one set.
    localparam logic [29:0] SHARING[4] = '{30'h0600_0018, 30'h0900_0024, 30'h1080_0042, 30'h2040_0081};
    int set;
    logic [41:0] base;
    logic [41:0] family[16];
    logic [41:0] stepping[$];
    int low, high;
    longint start;

    do begin
      set = untouched_set(bank);
      base = line_at(bank, set, random_tag());
    end while (model.sets.exists(bank * SETS + (set ^ 1)) || !fresh_prediction(bank, base));
    for (int n = 0; n < 16; n++) begin
      logic [41:0] la = base;
      for (int j = 0; j < 4; j++)
        if (n[j]) la[41:12] ^= SHARING[j];
      la[11:5] = 7'd0;
      la[11:8] = 4'(set) ^ set_of(la)[3:0];
      la[7:5] = 3'(bank) ^ bank_of(la);
      if (set_of(la) != 8'(set) || t0_index(la) != t0_index(base) || t1_index(la) != t1_index(base))
        fail($sformatf("bench: line %011h does not share the predictor entries of %011h in set %02h", la, base, set));
      family[n] = la;
    end

    // two lines of the family reach count 7 in the next set, and their hits step the entries up
    stepping.push_back(region_line(family[0], bank, 4'h1));
    stepping.push_back(region_line(family[1], bank, 4'h1));
    for (int i = 2; i < WAYS; i++) stepping.push_back(line_at(bank, set ^ 1, random_tag()));
    fill_dead(bank, set ^ 1, stepping);
    wait_quiet(16);
    for (int i = 0; i < 2; i++) begin
      plan_lookup(stepping[i], 20, 0);
      wait_quiet(16);
    end
    model.banks[bank].distance_range(base, low, high);
    if (low != 7) fail($sformatf("bench: the shared predictor entries of bank %0d give D = %0d..%0d, not 7", bank, low, high));

    // fill, renew every way to 0, and miss right behind a hit
    for (int i = 0; i < WAYS; i++) plan_lookup(family[i], i, 0);
    wait_quiet(16);
    for (int round = 0; round < 2; round++) begin
      for (int w = 0; w < WAYS; w++) plan_lookup(family[w == 0 && round == 1 ? WAYS : w], 21 + round, 0);
      wait_quiet(16);
      start = mcycle + 2;
      plan_lookup(family[round], 23 + round, 0, start);
      plan_lookup(family[WAYS + round], 25 + round, 0, start + 1);
      wait_quiet(16);
    end
  endtask

  // Each address bit of both predictor macros. A region is stepped down by a notice, then one line
  // from each of eight regions whose table words differ from its words in one address bit (region
  // bit 14 + k flips bit k of both word addresses). A stuck or bridged address bit lets one of
  // them read the stepped entry, which shows in the count of its new entry.
  task automatic predictor_addresses(int bank);
    logic [41:0] stepped;
    logic [41:0] probe[8];
    bit fresh;

    do begin
      stepped = line_at(bank, random_below(SETS), random_tag());
      fresh = fresh_prediction(bank, stepped);
      for (int k = 0; k < 8; k++) begin
        probe[k] = stepped;
        probe[k][26 + k] = ~probe[k][26 + k];
        probe[k][7:5] = 3'b000;
        probe[k][7:5] = 3'(bank) ^ bank_of(probe[k]);
        fresh &= fresh_prediction(bank, probe[k]);
      end
    end while (!fresh);

    plan_lookup(stepped, 7, 0);
    wait_quiet(32);
    plan_notice(stepped, 7);
    wait_quiet(32);
    for (int k = 0; k < 8; k++) plan_lookup(probe[k], 8 + k, 0);
    wait_quiet(32);
    for (int k = 0; k < 8; k++) begin
      int way = model.way_of(bank, set_of(probe[k]), tag_of(probe[k]));
      if (way < 0) fail($sformatf("bench: line %011h has no single way in bank %0d", probe[k], bank));
      else check_entry(bank, set_of(probe[k]), way);
    end
  endtask

  // Victims of a full set whose counts were renewed by hits. The steps below assume a fresh
  // predictor in the set's regions (D = 4, so a new or renewed line holds 3) and a pointer at 0.
  task automatic renewed_victims(int bank, int set);
    int renewed = WAYS > 6 ? 6 : WAYS - 1;
    logic [41:0] line[$];
    logic [41:0] fresh[5];
    longint start;
    for (int i = 0; i < 5; i++) fresh[i] = line_at(bank, set, random_tag());

    // ways 0 to last_dead_way() at 7, the seventh way (or the last) renewed to 3, then way 0
    // leaves for the first new line
    for (int i = 0; i < WAYS; i++) line.push_back(line_at(bank, set, random_tag()));
    fill_dead(bank, set, line);
    wait_quiet(16);
    plan_lookup(line[renewed], 20, 0);
    wait_quiet(16);
    plan_lookup(fresh[0], 21, 0);
    wait_quiet(16);

    // a hit on way 1 in the cycle before a miss: the miss must see way 1 renewed and take way 2
    start = mcycle + 2;
    plan_lookup(line[1], 22, 0, start);
    plan_lookup(fresh[1], 23, 0, start + 1);
    wait_quiet(16);

    // the renewed way fails in the aging write of the next victim, keeping a count of 6 in its word
    arm_injection(bank, 12'(1) << renewed);
    wait_mesh(8);
    plan_lookup(fresh[2], 24, 0);
    wait_quiet(16);

    // every clean line renewed to 3, so the victim is the way at the pointer, then the others
    // age to 4 and the next victim comes from them, whatever count the failed word holds
    for (int w = 0; w < WAYS; w++) begin
      logic [41:0] held = w == 0 ? fresh[0] : w == 2 ? fresh[1] : w == 3 ? fresh[2] : line[w];
      if (w != renewed) plan_lookup(held, 25, 0);
    end
    wait_quiet(16);
    plan_lookup(fresh[3], 26, 0);
    wait_quiet(16);
    plan_lookup(fresh[4], 27, 0);
    wait_quiet(16);
  endtask

  // A notice that empties its way steps both entries of its region down, which shows in the
  // count of the next line allocated from that region.
  task automatic notice_training(int bank, int set);
    logic [41:0] first, second;
    int way;
    first = line_at(bank, set, random_tag());
    second = first;
    second[11:8] = first[11:8] ^ 4'b0101;
    second[7:5] = 3'b000;
    second[7:5] = 3'(bank) ^ bank_of(second);
    plan_lookup(first, 7, 0);
    wait_quiet(32);
    plan_notice(first, 7);
    wait_quiet(32);
    plan_lookup(second, 8, 0);
    wait_quiet(32);
    way = model.way_of(bank, set_of(second), tag_of(second));
    if (way < 0) fail($sformatf("bench: line %011h has no single way in bank %0d", second, bank));
    else check_entry(bank, set_of(second), way);
  endtask

  // A notice that empties its way while later lookups of its bank hold the following slots,
  // so its training is taken in a read slot and written in a later write slot. The notice is
  // placed at each offset into the burst, one region at a time, because the write buffer
  // decides which of the slots after it are reads.
  task automatic notice_training_in_stream(int bank, int set);
    for (int offset = 0; offset < 4; offset++) begin
      logic [41:0] first, second;
      longint start;
      int way;
      first = line_at(bank, (set + 16 * offset) % SETS, random_tag());
      second = first;
      second[11:8] = first[11:8] ^ 4'b0101;
      second[7:5] = 3'b000;
      second[7:5] = 3'(bank) ^ bank_of(second);
      plan_lookup(first, 7, 0);
      wait_quiet(32);

      start = mcycle + 2;
      for (int i = 0; i < 10; i++) begin
        plan_lookup(line_at(bank, (set + 16 * offset + 1 + i) % SETS, random_tag()), 10 + i, 0, start + i);
      end
      plan_notice(first, 7, start + offset);
      wait_quiet(32);

      plan_lookup(second, 8, 0);
      wait_quiet(32);
      way = model.way_of(bank, set_of(second), tag_of(second));
      if (way < 0) fail($sformatf("bench: line %011h has no single way in bank %0d", second, bank));
      else check_entry(bank, set_of(second), way);
    end
  endtask

  // Trains one region of the predictor and reads back the counts that it gives.
  task automatic predictor_steps(int bank, int set);
    logic [41:0] first, second, third;
    logic [41:0] filler[$];
    first = line_at(bank, set, random_tag());
    second = first;
    second[11:8] = first[11:8] ^ 4'b0101;
    second[7:5] = 3'b000;
    second[7:5] = 3'(bank) ^ bank_of(second);
    third = first;
    third[11:8] = first[11:8] ^ 4'b0011;
    third[7:5] = 3'b000;
    third[7:5] = 3'(bank) ^ bank_of(third);

    // D = 4 at reset
    plan_lookup(first, 7, 0);
    wait_quiet(32);
    check_set(bank, set_of(first));

    // an early death steps both entries down
    plan_notice(first, 7);
    wait_quiet(32);
    plan_lookup(second, 8, 0);
    wait_quiet(32);
    check_set(bank, set_of(second));

    plan_notice(second, 8);
    wait_quiet(32);
    plan_lookup(first, 9, 0);
    wait_quiet(32);
    check_set(bank, set_of(first));

    // age the line to 7, then a hit steps the entries up
    for (int i = 0; i < 3; i++) begin
      filler.push_back(line_at(bank, set_of(first), random_tag()));
      plan_lookup(filler[i], 10 + i, 0);
      wait_quiet(32);
    end
    plan_lookup(first, 14, 0);
    wait_quiet(32);
    check_set(bank, set_of(first));
    plan_lookup(third, 15, 0);
    wait_quiet(32);
    check_set(bank, set_of(third));
  endtask

  task automatic test_stride();
    int bank = 5;
    build_pool(24, 16, bank);
    grant_limit = 24;
    wait_mesh(10);
    lookup_permille = 500;
    wait_mesh(600);
    notice_permille = 500;
    wait_mesh(3000);
    wait_quiet();
    check_counters("after the one-bank run");
    for (int i = 0; i < 16; i++) begin
      logic [41:0] la = pool[random_below(pool.size())];
      check_entry(bank, set_of(la), random_below(WAYS));
    end
  endtask

  task automatic test_backpressure();
    longint notices_before, credits_before, starved_before;
    build_pool(12, 16);
    grant_limit = 31;
    lookup_permille = 1000;
    notice_permille = 200;
    wait_mesh(2000);

    for (int round = 0; round < 3; round++) begin
      // withheld for long: lookups back up, notices must keep issuing
      grant_hold = 1;
      notice_permille = 1000;
      wait_mesh(60);
      notices_before = notices_sent;
      credits_before = notice_credits_back;
      measuring = 1;
      starved_before = starved_notices;
      wait_mesh(300 + random_below(200));
      measuring = 0;
      if (starved_notices != starved_before) note("the modules ran out of lines to evict");
      if (notices_sent - notices_before < 200)
        fail($sformatf("only %0d notices were sent in a withheld stretch: the notice link stalled with the responses",
                       notices_sent - notices_before));
      if (notice_credits_back - credits_before < notices_sent - notices_before - NOTICE_CREDITS)
        fail("notice credits stopped coming back while responses were blocked");
      grant_hold = 0;
      notice_permille = 200;

      // random short grants
      grant_permille = 200;
      wait_mesh(400);
      grant_permille = 1000;
      wait_mesh(400);
    end
    grant_permille = 1000;
    wait_quiet();
    check_counters("after withheld credits");
    begin
      logic [31:0] stalls;
      read_counter(C_STALL, stalls);
      if (stalls == 0) fail("the stall counter stayed at 0 while responses were withheld");
    end
  endtask

  // A notice and an ENTRY read must pass a stream of lookups to their bank.
  task automatic test_starve();
    int bank = 2;
    int full_set;
    logic [41:0] quiet_line, full_line[$];
    bit error;
    longint stream_start, entry_start;

    build_pool(16, 16, bank);
    grant_limit = 31;

    // a full set whose lines each have one holder, and a line in a quiet set
    full_set = (set_of(pool[0]) + 128) % SETS;
    for (int i = 0; i < WAYS; i++) begin
      full_line.push_back(line_at(bank, full_set, random_tag()));
      plan_lookup(full_line[i], i, 0);
    end
    quiet_line = line_at(bank, (full_set + 1) % SETS, random_tag());
    plan_lookup(quiet_line, 20, 0);
    plan_lookup(quiet_line, 21, 0);
    wait_quiet();

    lookup_permille = 1000;
    wait_mesh(200);
    stream_start = notice_credits_back;
    plan_notice(quiet_line, 20);
    plan_notice(full_line[WAYS > 6 ? 5 : WAYS - 1], WAYS > 6 ? 5 : WAYS - 1);
    wait_mesh(2);
    for (int i = 0; i < 8; i++) pool.push_back(line_at(bank, full_set, random_tag()));
    wait_mesh(100);
    if (notice_credits_back - stream_start < 2) fail("notices waited behind a stream of lookups for 100 cycles");

    entry_start = mcycle;
    reg_write(A_ENTRY_CMD, (32'd0 << 16) | (32'((full_set + 1) % SETS) << 4) | 32'(bank), error);
    if (error) fail("ENTRY_CMD write during a lookup stream answered ERROR");
    note($sformatf("ENTRY read took %0d mesh cycles during the stream", mcycle - entry_start));
    if (mcycle - entry_start > 200) fail("the ENTRY read waited behind the lookup stream");
    wait_mesh(200);
    wait_quiet();
    check_set(bank, (full_set + 1) % SETS);
    check_set(bank, full_set);
    check_counters("after the stream");

    for (int b = 0; b < BANKS; b++) begin
      notices_in_stream(b);
      entry_reads_in_traffic(b);
    end
    check_counters("after the streams of every bank");
  endtask

  // Notices into a stream of lookups to one bank, one at a time so that each uses the next
  // notice queue slot. Each must issue after at most four lookups, so its credit is back soon.
  task automatic notices_in_stream(int bank);
    localparam int NOTICE_WAIT = 40;
    int longest = 0;
    build_pool(8, 16, bank);
    lookup_permille = 1000;
    wait_mesh(100);
    for (int i = 0; i < 20; i++) begin
      longint back_before = notice_credits_back;
      longint sent;
      plan_notice(line_at(bank, random_below(SETS), random_tag()), random_below(MODULES));
      while (planned_notices.size() > 0) @(posedge mclk);
      sent = mcycle;
      while (notice_credits_back == back_before && mcycle - sent <= NOTICE_WAIT) @(posedge mclk);
      if (notice_credits_back == back_before) begin
        fail($sformatf("notice %0d to bank %0d waited %0d cycles behind a stream of lookups", i, bank, NOTICE_WAIT));
        break;
      end
      if (mcycle - sent > longest) longest = int'(mcycle - sent);
      wait_mesh(random_below(3));
    end
    note($sformatf("bank %0d: notices in a lookup stream took at most %0d cycles for their credit", bank, longest));
    wait_quiet();
  endtask

  // ENTRY reads of quiet sets while single lookups reach the bank with its queues empty.
  task automatic entry_reads_in_traffic(int bank);
    bit busy[int];
    build_pool(8, 16, bank);
    foreach (pool[i]) busy[set_of(pool[i])] = 1;
    lookup_permille = 300;
    wait_mesh(50);
    for (int i = 0; i < 8; i++) begin
      int set = random_below(SETS);
      while (busy.exists(set)) set = random_below(SETS);
      check_entry(bank, set, random_below(WAYS));
    end
    wait_quiet();
  endtask

  task automatic test_parity();
    int bank = 6;
    int set_one, set_some, set_all;
    logic [41:0] line_one[$], line_some[$], line_all[$];
    grant_limit = 24;
    set_one = random_below(80);
    set_some = set_one + 80;
    set_all = set_one + 160;
    wait_mesh(10);

    // one way fails
    for (int i = 0; i < 5; i++) begin
      line_one.push_back(line_at(bank, set_one, random_tag()));
      plan_lookup(line_one[i], i + 1, 0);
    end
    wait_quiet(32);
    arm_injection(bank, 12'b0000_0000_0100);
    expect_read(A_INJECT, 32'h8000_0046, 32'h8000_fff7);
    wait_mesh(8);
    plan_lookup(line_one[2], 9, 0);
    wait_quiet(32);
    expect_read(A_INJECT, 32'h0000_0000, 32'h8000_0000);
    check_set(bank, set_one);
    plan_lookup(line_one[2], 10, 0);
    wait_quiet(16);
    plan_lookup(line_one[0], 11, 0);
    wait_quiet(16);
    plan_notice(line_one[2], 9);
    plan_notice(line_at(bank, set_one, random_tag()), 12);
    wait_quiet(16);
    check_set(bank, set_one);

    // a disarmed injection does nothing
    expect_write(A_INJECT, 32'h0000_fff6);
    model.disarm_injection();
    plan_lookup(line_one[1], 13, 1);
    wait_quiet(16);
    check_set(bank, set_one);

    // mask bits of absent ways select nothing, and the write still disarms
    if (WAYS < 12) begin
      arm_injection(bank, 12'hfff << WAYS);
      wait_mesh(8);
      plan_lookup(line_one[3], 14, 0);
      wait_quiet(16);
      expect_read(A_INJECT, 32'h0000_0000, 32'h8000_0000);
      check_set(bank, set_one);
    end

    // several ways, some of them raised in the same write
    for (int i = 0; i < 4; i++) begin
      line_some.push_back(line_at(bank, set_some, random_tag()));
      plan_lookup(line_some[i], i + 1, 0);
    end
    wait_quiet(32);
    arm_injection(bank, 12'b0000_0001_1010);
    wait_mesh(8);
    line_some.push_back(line_at(bank, set_some, random_tag()));
    plan_lookup(line_some[4], 5, 0);
    wait_quiet(32);
    check_set(bank, set_some);

    // allocation around the failed ways, then victims among the clean ones
    for (int i = 5; i < 16; i++) begin
      line_some.push_back(line_at(bank, set_some, random_tag()));
      plan_lookup(line_some[i], i, 0);
    end
    plan_lookup(line_some[4], 20, 0);
    wait_quiet(32);
    check_set(bank, set_some);
    plan_notice(line_some[7], 7);
    plan_notice(line_some[1], 1);
    wait_quiet(16);

    // every way fails, one write each
    for (int i = 0; i < WAYS; i++) begin
      line_all.push_back(line_at(bank, set_all, random_tag()));
      arm_injection(bank, 12'(1) << i);
      wait_mesh(8);
      plan_lookup(line_all[i], i, 0);
      wait_quiet(16);
    end
    check_set(bank, set_all);
    plan_lookup(line_all[0], 20, 0);
    plan_lookup(line_at(bank, set_all, random_tag()), 21, 1);
    plan_notice(line_all[3], 3);
    wait_quiet(16);
    check_set(bank, set_all);
    for (int b = 0; b < BANKS; b++) parity_in_bank(b, set_one + 40 + b);
    for (int b = 0; b < BANKS; b++) failed_then_forwarded(b, set_one + 60 + b);
    check_counters("after parity errors");

    // a mesh reset clears the failures
    mesh_reset();
    wait_swept();
    wait_status_ready();
    expect_read(A_INJECT, 32'h0, 32'h8000_fff7);
    check_set(bank, set_all);
    plan_lookup(line_all[0], 3, 0);
    wait_quiet(16);
    check_set(bank, set_all);
    check_counters("after the mesh reset");
  endtask

  // Two thirds of the ways filled and one of them failed under a hit, then an exclusive line is
  // allocated into the next free way of the failed set. Its notice leaves it exclusive to every
  // other module, and the failed line misses.
  task automatic parity_in_bank(int bank, int set);
    int filled = 2 * WAYS / 3;
    int failing = filled > 3 ? filled - 3 : 0;
    logic [41:0] line[$];
    logic [41:0] fresh;
    for (int i = 0; i < filled; i++) begin
      line.push_back(line_at(bank, set, random_tag()));
      plan_lookup(line[i], i + 1, 0);
    end
    wait_quiet(16);
    arm_injection(bank, 12'(1) << failing);
    wait_mesh(8);
    plan_lookup(line[failing], 20, 0);
    wait_quiet(16);
    fresh = line_at(bank, set, random_tag());
    plan_lookup(fresh, 21, 1);
    wait_quiet(16);
    plan_notice(fresh, 21);
    wait_quiet(16);
    plan_lookup(fresh, 22, 0);
    plan_lookup(line[failing], 23, 0);
    wait_quiet(16);
    check_set(bank, set);
  endtask

  // A way that fails in one operation must read as failed to the next operation of its set,
  // which takes the set from the forwarded image. One line is failed in each way in turn, and a
  // lookup of it in the next cycle must miss and move it to the next way.
  task automatic failed_then_forwarded(int bank, int set);
    logic [41:0] line = line_at(bank, set, random_tag());
    longint start;
    for (int w = 0; w < WAYS; w++) begin
      arm_injection(bank, 12'(1) << w);
      wait_mesh(8);
      start = mcycle + 2;
      plan_lookup(line, 2 * w, 0, start);
      plan_lookup(line, 2 * w + 1, 0, start + 1);
      wait_quiet(16);
    end
  endtask

  task automatic test_ahb();
    ahb_request_t request;
    ahb_result_t result;
    ahb_request_t batch[$];
    int ids[$];
    logic [31:0] value;
    bit error;
    logic [11:0] unmapped[$] = '{12'h010, 12'h0FC, 12'h118, 12'h13C, 12'h16C, 12'h200, 12'hFFC};
    logic [11:0] read_only[$] = '{A_ID, A_CONFIG, A_STATUS, A_ENTRY_LO, A_ENTRY_HI, A_ENTRY_STATUS, 12'h140, 12'h168};

    // fabric registers
    expect_read(A_ID, ID_VALUE);
    expect_read(A_CONFIG, 32'(WAYS) | (32'(BANKS) << 4) | (32'(REQUEST_CREDITS) << 8) | (32'(NOTICE_CREDITS) << 16));
    expect_read(A_STATUS, 32'h1, 32'h1);
    expect_read(A_SCRATCH, 32'h0);
    expect_write(A_SCRATCH, 32'hA5C3_0F96);
    expect_read(A_SCRATCH, 32'hA5C3_0F96);

    // idle and busy transfers with the slave selected
    for (int i = 0; i < 4; i++) begin
      ahb_transfer(ahb_request(12'(4 * i), i[0], random32(), 3'b010, i[1] ? BUSY : IDLE), result);
    end

    // back to back: writes and reads pipelined, fabric and mesh registers mixed
    batch.delete();
    batch.push_back(ahb_request(A_SCRATCH, 1, 32'h1111_2222));
    batch.push_back(ahb_request(A_SCRATCH, 0));
    batch.push_back(ahb_request(A_INJECT, 1, 32'h0000_5553));
    batch.push_back(ahb_request(A_INJECT, 0));
    batch.push_back(ahb_request(A_ID, 0));
    batch.push_back(ahb_request(A_ENTRY_CMD, 1, (32'(WAYS - 1) << 16) | 32'h0000_0A75));
    batch.push_back(ahb_request(A_ENTRY_CMD, 0));
    batch.push_back(ahb_request(A_SCRATCH, 1, 32'h3333_4444));
    batch.push_back(ahb_request(12'h001, 0));
    batch.push_back(ahb_request(A_SCRATCH, 0));
    begin
      int first_id = ahb_next_id;
      foreach (batch[i]) begin
        batch[i].id = ahb_next_id++;
        ahb_queue.push_back(batch[i]);
      end
      while (!ahb_results.exists(first_id + batch.size() - 1)) @(posedge fclk);
      for (int i = 0; i < batch.size(); i++) begin
        result = ahb_results[first_id + i];
        ahb_results.delete(first_id + i);
        case (i)
          1: if (result.error || result.rdata != 32'h1111_2222) fail("back-to-back read of SCRATCH after its write");
          3: if (result.error || (result.rdata & 32'h8000_fff7) != 32'h0000_5553) fail($sformatf("INJECT read back %08h", result.rdata));
          4: if (result.error || result.rdata != ID_VALUE) fail("back-to-back read of ID");
          6: if (result.error || (result.rdata & 32'h000F_0FF7) != ((32'(WAYS - 1) << 16) | 32'h0000_0A75))
               fail($sformatf("ENTRY_CMD read back %08h", result.rdata));
          8: if (!result.error) fail("unaligned read between back-to-back transfers should answer ERROR");
          9: if (result.error || result.rdata != 32'h3333_4444) fail("SCRATCH after an ERROR transfer");
          default: if (result.error) fail($sformatf("back-to-back transfer %0d answered ERROR", i));
        endcase
      end
    end
    check_entry(0, 8'hA7, WAYS - 1);

    // transfers behind another slave that inserts wait states
    for (int i = 0; i < 8; i++) begin
      request = ahb_request(12'(random32()), i[0]);
      request.ours = 0;
      request.id = ahb_next_id++;
      ids.push_back(request.id);
      ahb_queue.push_back(request);
      ahb_transfer(ahb_request(i[1] ? A_SCRATCH : A_COUNTERS, 0), result);
      if (result.error) fail("transfer after another slave's wait states answered ERROR");
    end

    // ERROR responses
    foreach (unmapped[i]) begin
      expect_error(unmapped[i], 0);
      expect_error(unmapped[i], 1);
    end
    foreach (read_only[i]) expect_error(read_only[i], 1);
    expect_error(12'h002, 0);
    expect_error(12'h00D, 1);
    expect_error(12'h106, 0);
    expect_error(12'h141, 0);
    expect_error(A_SCRATCH, 0, 3'b000);
    expect_error(A_SCRATCH, 1, 3'b001);
    expect_error(A_CTRL, 1, 3'b000);
    expect_error(A_COUNTERS, 0, 3'b001);
    expect_error(A_ID, 0, 3'b011);
    for (int way = WAYS; way < 16; way++) begin
      ahb_transfer(ahb_request(A_ENTRY_CMD, 1, (32'(way) << 16) | 32'h0000_0030), result);
      if (!result.error) fail($sformatf("ENTRY_CMD with way %0d should answer ERROR", way));
    end
    foreach (ids[i]) ahb_results.delete(ids[i]);
    expect_read(A_SCRATCH, 32'h3333_4444);

    // counters after traffic, cleared by CTRL
    build_pool(4, 14);
    lookup_permille = 1000;
    wait_mesh(300);
    notice_permille = 1000;
    wait_mesh(300);
    wait_quiet();
    check_counters("after traffic");
    expect_read(A_CTRL, 32'h0);
    clear_counters();
    for (int c = 0; c < COUNTERS; c++) begin
      reg_read(12'(A_COUNTERS + 4 * c), value, error);
      if (error || value != 0) fail($sformatf("counter %03h reads %0d after CTRL", A_COUNTERS + 4 * c, value));
    end
    expect_read(A_CTRL, 32'h0);

    // mesh registers during mesh reset and sweep answer ERROR at once
    fork
      mesh_reset();
    join_none
    #(4 * fclk_period);
    for (int i = 0; i < 12; i++) begin
      ahb_transfer(ahb_request(i[0] ? A_INJECT : A_COUNTERS, 0), result);
      if (result.mesh_window && !result.error) fail("mesh register answered OKAY during mesh reset");
      ahb_transfer(ahb_request(A_STATUS, 0), result);
      if (result.mesh_window && (result.error || result.rdata[0]))
        fail($sformatf("STATUS reads %08h during mesh reset or sweep", result.rdata));
      expect_read(A_SCRATCH, 32'h3333_4444);
    end
    wait_swept();
    wait_status_ready();
    check_counters("after mesh reset");
    expect_read(A_INJECT, 32'h0, 32'h8000_fff7);
  endtask

  // ENTRY READ RACES
  localparam int RACE_KINDS = 5;
  localparam int RACE_LINES = 48;

  // Queues an ENTRY_CMD write at a rising fclk edge with the bus idle, so that its address phase
  // is sampled at the next one, and returns the mesh cycle count due at that edge. The count is
  // worked out from the clock periods, because a racing flit may have to be driven before the
  // edge comes.
  task automatic queue_entry_command(int bank, int set, int way, output int id, output longint expected_cycle);
    ahb_request_t request = ahb_request(A_ENTRY_CMD, 1, (32'(way) << 16) | (32'(set) << 4) | 32'(bank));
    request.id = ahb_next_id++;
    id = request.id;
    entry_reads_open++;
    @(posedge fclk);
    ahb_queue.push_back(request);
    expected_cycle = longint'($floor(($realtime + fclk_period) / mclk_period + 0.5));
  endtask

  task automatic wait_address_phase(output longint address_cycle);
    int waited = 0;
    do begin
      @(posedge fclk);
      waited++;
      if (waited > 100) begin
        fail("ENTRY_CMD write never reached its address phase");
        $display("BENCH FAIL");
        $finish(0);
      end
    end while (!(ahb_hsel && ahb_hready && ahb_htrans[1] && ahb_hwrite && ahb_haddr == A_ENTRY_CMD));
    address_cycle = mcycle;
  endtask

  task automatic finish_entry_command(int id, output bit error);
    while (!ahb_results.exists(id)) @(posedge fclk);
    error = ahb_results[id].error;
    ahb_results.delete(id);
    entry_reads_open--;
    last_entry_cycle = mcycle;
  endtask

  // A line alone in a set that nothing has touched yet, with both predictor entries as swept, so
  // that a hit renews its count to 3.
  function automatic logic [41:0] race_line(int bank, ref bit taken[int]);
    int set;
    logic [41:0] la;
    do begin
      set = random_below(SETS);
      la = line_at(bank, set, random_tag());
    end while (model.sets.exists(bank * SETS + set) || taken.exists(bank * SETS + set) || !fresh_prediction(bank, la));
    taken[bank * SETS + set] = 1;
    return la;
  endfunction

  function automatic string entry_text(logic [63:0] word, bit failed);
    return $sformatf("ENTRY_LO %08h ENTRY_HI %08h ENTRY_STATUS %0d", word[31:0], word[63:32], failed);
  endfunction

  // Reads the way that holds line with an ENTRY_CMD write, while a notice or a read lookup of
  // racing_line from racer reaches the west edge offset mesh cycles after the write's address
  // phase. The racing line is the read line itself or a line in another set of the same bank. The
  // three entry registers must hold the entry from before that operation or from after it. The
  // outcome is 0 for the entry before, 1 for the entry after and -1 for neither.
  task automatic race_entry_read(logic [41:0] line, logic [41:0] racing_line, bit notice, int racer, int offset,
                                 string label, output int reached, output int length, output int outcome);
    int bank = bank_of(line);
    int set = set_of(line);
    int way = model.way_of(bank, set, tag_of(line));
    int racing_set = set_of(racing_line);
    logic [63:0] before_word, after_word, read_word, racing_word;
    logic [31:0] low_word, high_word, status;
    bit before_failed, after_failed, racing_failed;
    string read_text;
    notice_rec racing_notice;
    lookup_rec racing_lookup;
    longint expected_cycle, address_cycle;
    int id;
    bit error;

    outcome = -1;
    reached = -1;
    length = 0;
    if (way < 0 || !model.exact_entry(bank, set, way, before_word, before_failed)) begin
      fail($sformatf("bench: line %011h has no single known entry in bank %0d set %02h", line, bank, set));
      return;
    end

    // An operation on another set leaves the entry as it was, so the racing set's word at the same
    // way must have another high half for a high half taken from the wrong word to show.
    if (racing_set != set && (!model.exact_entry(bank, racing_set, way, racing_word, racing_failed)
                              || racing_word[63:32] == before_word[63:32])) begin
      fail($sformatf("bench: bank %0d set %02h way %0d has no known high half other than set %02h's, so a wrong high half would not show",
                     bank, racing_set, way, set));
      return;
    end

    // the write and the racing operation
    queue_entry_command(bank, set, way, id, expected_cycle);
    if (notice) begin
      plan_notice(racing_line, racer, expected_cycle + offset);
      racing_notice = planned_notices[$];
    end else begin
      plan_lookup(racing_line, racer, 0, expected_cycle + offset);
      racing_lookup = planned_lookups[$];
    end
    wait_address_phase(address_cycle);
    finish_entry_command(id, error);
    length = int'(mcycle - address_cycle);
    if (error) fail($sformatf("ENTRY_CMD for bank %0d set %02h way %0d answered ERROR", bank, set, way));
    wait_quiet(4);
    reached = int'((notice ? racing_notice.arrival : racing_lookup.arrival) - address_cycle);

    // the three registers as one entry
    reg_read(A_ENTRY_LO, low_word, error);
    if (error) fail("read of ENTRY_LO answered ERROR");
    reg_read(A_ENTRY_HI, high_word, error);
    if (error) fail("read of ENTRY_HI answered ERROR");
    reg_read(A_ENTRY_STATUS, status, error);
    if (error) fail("read of ENTRY_STATUS answered ERROR");
    read_word = {high_word, low_word};

    if (!model.exact_entry(bank, set, way, after_word, after_failed)) begin
      fail($sformatf("bench: bank %0d set %02h way %0d has no single known entry after %s", bank, set, way, label));
      return;
    end
    if (racing_set == set && (after_word[31:0] == before_word[31:0] || after_word[63:32] == before_word[63:32]))
      fail($sformatf("bench: %s leaves one half of bank %0d set %02h way %0d as it was, so a torn read would not show",
                     label, bank, set, way));

    read_text = $sformatf("ENTRY read raced by %s at offset %0d (write ended by %0d): bank %0d set %02h way %0d read %s, ",
                          label, reached, length, bank, set, way, entry_text(read_word, status[0]));
    if (read_word == before_word && status[0] == before_failed) outcome = 0;
    else if (read_word == after_word && status[0] == after_failed) outcome = 1;
    else if (racing_set != set)
      fail({read_text, $sformatf("expected %s, which the read of set %02h leaves as it was",
                                 entry_text(before_word, before_failed), racing_set)});
    else
      fail({read_text, $sformatf("expected %s before it or %s after it", entry_text(before_word, before_failed),
                                 entry_text(after_word, after_failed))});
  endtask

  // A torn read shows only when the racing operation changes both halves of the word. Module 0's
  // presence bit is bit 31, so where only presence changes, module 0 makes the change, and the
  // parity bit flips with it.
  task automatic entry_race_sweep(int kind);
    logic [41:0] line[$];
    logic [41:0] racing_line[$];
    bit taken[int];
    bit covered[int];
    string label;
    bit notice;
    bit other_set = 0;
    int racer;
    int longest = 0;
    int next = 0;
    int seen[2] = '{0, 0};

    case (kind)
      0: begin label = "a notice from the last holder"; notice = 1; racer = 7; end
      1: begin label = "a notice from one of two holders"; notice = 1; racer = 0; end
      2: begin label = "a read from a new module"; notice = 0; racer = 3; end
      3: begin label = "a read from a third module"; notice = 0; racer = 0; end
      default: begin label = "a read of another set of the bank"; notice = 0; racer = 3; other_set = 1; end
    endcase

    // one line per offset and spares, each in a set of its own
    for (int i = 0; i < RACE_LINES; i++) begin
      int bank = i % BANKS;
      line.push_back(race_line(bank, taken));
      racing_line.push_back(line[i]);
      case (kind)
        0: plan_lookup(line[i], 7, 0);
        1: begin
          plan_lookup(line[i], 9, 0);
          plan_lookup(line[i], 0, 0);
        end
        // a second line in the set ages the way to 4, so the read renews the count and shares the line
        2: begin
          plan_lookup(line[i], 7, 0);
          plan_lookup(line_at(bank, set_of(line[i]), random_tag()), 8, 0);
        end
        3: begin
          plan_lookup(line[i], 5, 0);
          plan_lookup(line[i], 6, 0);
        end
        // module 7's presence bit is in ENTRY_HI, and the racing read's set stays empty until it issues
        default: begin
          plan_lookup(line[i], 7, 0);
          racing_line[i] = race_line(bank, taken);
        end
      endcase
    end
    wait_quiet(16);

    // every offset from the address phase to past the end of the write
    for (int offset = 0; offset <= longest + 2; offset++) begin
      for (int attempt = 0; attempt < 4 && !covered.exists(offset); attempt++) begin
        int reached, length, outcome;
        if (next == RACE_LINES) begin
          fail($sformatf("bench: %s ran out of lines at offset %0d", label, offset));
          return;
        end
        // An offset missed because the expected edge was off by one is tried again a few mesh
        // cycles later, from another phase of fclk.
        wait_mesh(attempt);
        race_entry_read(line[next], racing_line[next], notice, racer, offset, label, reached, length, outcome);
        next++;
        if (reached >= 0) covered[reached] = 1;
        if (length > longest) longest = length;
        if (outcome >= 0) seen[outcome]++;
      end
      if (!covered.exists(offset)) fail($sformatf("bench: %s never reached the west edge at offset %0d", label, offset));
    end
    if (other_set) begin
      note($sformatf("ENTRY reads raced by %s at offsets 0 to %0d: %0d gave the entry unchanged",
                     label, longest + 2, seen[0]));
    end else begin
      note($sformatf("ENTRY reads raced by %s at offsets 0 to %0d: %0d gave the entry before it, %0d the entry after it",
                     label, longest + 2, seen[0], seen[1]));
      if (seen[0] == 0 || seen[1] == 0)
        fail($sformatf("bench: the offsets did not span the ENTRY read raced by %s", label));
    end
  endtask

  task automatic test_entry_race();
    grant_limit = 24;
    wait_mesh(10);
    for (int kind = 0; kind < RACE_KINDS; kind++) entry_race_sweep(kind);
    check_counters("after the ENTRY read races");
  endtask

  // Mesh traffic on every bank that keeps running through the reset tests.
  task automatic background_traffic(int permille);
    build_pool(8, 14);
    lookup_permille = permille;
    notice_permille = permille;
  endtask

  task automatic reset_during_mesh_transfer(int offset_mclk, bit fabric);
    ahb_request_t request;
    ahb_result_t result;
    logic [31:0] value;
    bit in_progress;
    logic [31:0] pattern;

    // a mesh register write when the fabric side resets, a mesh register read when the mesh side does
    pattern = 32'h0000_1230 | 32'(offset_mclk % 8);
    request = fabric ? ahb_request(A_ENTRY_CMD, 1, 32'h0003_0A50 | 32'(offset_mclk % 8)) : ahb_request(A_COUNTERS, 0);
    request.id = ahb_next_id++;
    ahb_queue.push_back(request);
    @(posedge fclk);
    while (!(data_busy && data_request.id == request.id) && !ahb_results.exists(request.id)) @(negedge fclk);
    #(offset_mclk * mclk_period + 0.1);
    in_progress = data_busy && data_request.id == request.id && ahb_hreadyout === 1'b0;
    if (fabric) fabric_reset();
    else mesh_reset();
    while (!ahb_results.exists(request.id)) @(posedge fclk);
    result = ahb_results[request.id];
    ahb_results.delete(request.id);
    // The fabric side learns of the mesh reset through a synchronizer: an acknowledge that crossed
    // before the third fclk edge after the fall ends the transfer OKAY by the fourth edge at the latest.
    if (!fabric && in_progress && !result.error && result.ended > mrst_fall_time + 4.0 * fclk_period)
      fail($sformatf("mesh register read in progress when mrst_n fell (offset %0d mclk) ended OKAY %.3f ns after the fall",
                     offset_mclk, result.ended - mrst_fall_time));

    if (fabric) begin
      // the first address phase allowed is at edge 3, and the handshake must not hand over a stale answer
      request = ahb_request(A_SCRATCH, 1, 32'hC001_0000 | 32'(offset_mclk));
      request.at_edge = 3;
      ahb_transfer(request, result);
      if (result.error || result.edge_number != 3)
        fail($sformatf("SCRATCH write at fclk edge 3 after fabric reset failed (edge %0d)", result.edge_number));
      expect_write(A_INJECT, pattern);
      expect_read(A_INJECT, pattern, 32'h8000_fff7);
      expect_read(A_SCRATCH, 32'hC001_0000 | 32'(offset_mclk));
      read_counter(C_LOOKUP, value);
      if (value != model.committed_low[C_LOOKUP])
        fail($sformatf("lookup counter reads %0d after fabric reset, expected %0d", value, model.committed_low[C_LOOKUP]));
    end else begin
      wait_swept();
      wait_status_ready();
    end
  endtask

  // The early lookup comes with a notice to its bank, so it queues and issues two cycles late.
  // One of the offsets makes both responses reach the half's merge in the same cycle.
  task automatic first_responses_together(int early_bank, int late_bank, int offset);
    longint start;
    mesh_reset();
    wait_swept();
    start = mcycle + 2;
    plan_notice(line_at(early_bank, random_below(SETS), random_tag()), 30, start);
    plan_lookup(line_at(early_bank, random_below(SETS), random_tag()), 1, 0, start);
    plan_lookup(line_at(late_bank, random_below(SETS), random_tag()), 2, 0, start + offset);
    wait_quiet(16);
  endtask

  task automatic test_resets();
    ahb_request_t request;
    ahb_result_t result;
    logic [31:0] value;
    bit error;
    int transfer_mclk;
    longint start;

    // mesh reset alone, in mid-traffic, from whatever state the traffic left
    background_traffic(800);
    wait_mesh(800 + random_below(200));
    expect_write(A_SCRATCH, 32'h5CA7_C401);
    send_garbage = 1;
    fork
      mesh_reset();
    join_none
    for (int i = 0; i < 6; i++) expect_read(A_SCRATCH, 32'h5CA7_C401);
    wait_swept();
    send_garbage = 0;
    wait_mesh(400);
    wait_quiet();
    wait_status_ready();
    check_counters("after mesh reset in traffic");

    // the first cycles after a mesh reset: grants from edge 3, flits after the first credit
    grant_at_edges = 1;
    grant_edge_first = 1;
    grant_edge_last = 6;
    mesh_reset();
    while (!swept) @(negedge mclk);
    grant_at_edges = 0;
    grant_hold = 1;
    plan_lookup(line_at(1, 7, random_tag()), 1, 0);
    plan_lookup(line_at(4, 9, random_tag()), 2, 0);
    plan_lookup(line_at(6, 2, random_tag()), 3, 0);
    plan_lookup(line_at(0, 5, random_tag()), 4, 0);
    plan_lookup(line_at(3, 5, random_tag()), 5, 0);
    wait_mesh(100);
    if (outstanding.size() != 1)
      fail($sformatf("credits granted at edges 3 to 6 should let exactly four responses leave, %0d wait", outstanding.size()));
    grant_hold = 0;
    wait_quiet();
    wait_status_ready();

    // fabric reset alone, in mid-traffic: mesh traffic goes on untouched
    background_traffic(700);
    wait_mesh(300);
    fabric_reset();
    request = ahb_request(A_SCRATCH, 0);
    request.at_edge = 3;
    ahb_transfer(request, result);
    if (result.error || result.rdata != 0 || result.edge_number != 3)
      fail($sformatf("SCRATCH at fclk edge 3 after fabric reset: %s %08h at edge %0d",
                     result.error ? "ERROR" : "OKAY", result.rdata, result.edge_number));
    wait_mesh(300);
    wait_quiet();
    check_counters("after fabric reset in traffic");

    // address phases during fabric reset, and at edges 2 and 3 after it
    frst_n = 1'b0;
    ahb_transfer(ahb_request(A_SCRATCH, 1, 32'hDEAD_0001), result);
    ahb_transfer(ahb_request(A_INJECT, 1, 32'h8000_0010), result);
    #(4 * fclk_period);
    frst_n = 1'b1;
    request = ahb_request(A_SCRATCH, 1, 32'hDEAD_0002);
    request.at_edge = 2;
    ahb_queue.push_back(request);
    request = ahb_request(A_SCRATCH, 0);
    request.at_edge = 3;
    ahb_transfer(request, result);
    if (result.error || result.rdata != 0) fail($sformatf("address phases before fabric edge 3 were taken (SCRATCH %08h)", result.rdata));
    expect_read(A_INJECT, 32'h0, 32'h8000_0000);

    // both together, then mesh traffic right after
    background_traffic(800);
    wait_mesh(500);
    fork
      mesh_reset();
      fabric_reset();
    join
    request = ahb_request(A_SCRATCH, 0);
    request.at_edge = 3;
    ahb_transfer(request, result);
    if (result.error || result.rdata != 0) fail("SCRATCH after both resets");
    wait_swept();
    wait_mesh(400);
    wait_quiet();
    wait_status_ready();
    check_counters("after both resets");

    // each cycle of a mesh register transfer: measure one, then reset at every offset
    start = mcycle;
    reg_read(A_COUNTERS, value, error);
    if (error) fail("lookup counter answered ERROR before the reset sweep");
    transfer_mclk = int'(mcycle - start) + 2;
    note($sformatf("a mesh register read takes about %0d mesh cycles", transfer_mclk));
    for (int offset = 0; offset <= transfer_mclk; offset++) begin
      reset_during_mesh_transfer(offset, 0);
      wait_mesh(random_below(4));
    end
    for (int offset = 0; offset <= transfer_mclk; offset++) begin
      reset_during_mesh_transfer(offset, 1);
      wait_mesh(random_below(4));
    end
    wait_quiet();
    check_counters("after resets during register transfers");

    // the first responses after a mesh reset, from the first and last bank of each half at once
    for (int offset = 1; offset <= 4; offset++) begin
      first_responses_together(0, 5, offset);
      first_responses_together(2, 7, offset);
    end
    check_counters("after the first responses of each half");
    for (int i = 0; i < 8; i++) check_entry(random_below(BANKS), random_below(SETS), random_below(WAYS));
  endtask

  // Buffers aligned to 4 MB: module m reads LA = (m << 16) | offset, all modules at one offset before the next.
  // Offsets step by 32 lines because LA[4:0] picks the slice, so 128 lines of each buffer's first 256 KB land here.
  task automatic aligned_buffers();
    localparam int OFFSETS = 128;
    logic [41:0] line[MODULES][OFFSETS];
    int fill[int];
    int plain_fill[int];
    int expected = 0;
    int plain_expected = 0;
    int fullest = 0;
    longint seen_before;
    logic [31:0] binv_count;

    for (int k = 0; k < OFFSETS; k++)
      for (int m = 0; m < MODULES; m++) begin
        logic [41:0] la = (42'(m) << 16) | (42'(k) << 5) | 42'(5'(random32()));
        int key = bank_of(la) * SETS + set_of(la);
        int plain_key = (la[7:5] ^ la[10:8] ^ la[13:11]) * SETS + la[15:8];
        line[m][k] = la;
        fill[key] = fill.exists(key) ? fill[key] + 1 : 1;
        plain_fill[plain_key] = plain_fill.exists(plain_key) ? plain_fill[plain_key] + 1 : 1;
      end
    foreach (fill[key]) begin
      if (fill[key] > WAYS) expected += fill[key] - WAYS;
      if (fill[key] > fullest) fullest = fill[key];
    end
    foreach (plain_fill[key])
      if (plain_fill[key] > WAYS) plain_expected += plain_fill[key] - WAYS;
    note($sformatf("%0d lines over %0d sets, at most %0d in one set: %0d back-invalidations expected (%0d over %0d sets with plain indices)",
                   MODULES * OFFSETS, fill.num(), fullest, expected, plain_expected, plain_fill.num()));

    // first reads, all misses
    seen_before = back_invalidations_seen;
    for (int k = 0; k < OFFSETS; k++)
      for (int m = 0; m < MODULES; m++) plan_lookup(line[m][k], m, 0);
    wait_quiet();
    if (back_invalidations_seen - seen_before != expected)
      fail($sformatf("aligned buffers gave %0d back-invalidations, the model expects %0d", back_invalidations_seen - seen_before, expected));
    read_counter(C_BINV, binv_count);
    if (binv_count != expected)
      fail($sformatf("back-invalidation counter reads %0d after the aligned buffers, expected %0d", binv_count, expected));

    // the next module shares each line: every lookup must hit
    seen_before = back_invalidations_seen;
    for (int k = 0; k < OFFSETS; k++)
      for (int m = 0; m < MODULES; m++) plan_lookup(line[m][k], (m + 1) % MODULES, 0);
    wait_quiet();
    if (back_invalidations_seen != seen_before)
      fail($sformatf("%0d back-invalidations while modules shared lines already held", back_invalidations_seen - seen_before));
    check_counters("after the aligned buffers");
    check_set(bank_of(line[0][0]), set_of(line[0][0]));
    check_set(bank_of(line[MODULES - 1][OFFSETS - 1]), set_of(line[MODULES - 1][OFFSETS - 1]));
  endtask

  // Lookups at a fixed stride, offered one per cycle. The rate is taken after the first credits are spent.
  task automatic stride_stream(int stride_log2, string label);
    localparam int LOOKUPS = 2048;
    localparam int WARM_UP = 128;
    logic [41:0] base;
    bit banks_used[int];
    longint start;
    int waited = 0;
    real rate;

    base = {6'b100000 | 6'(random32()), 36'(random32())};
    for (int i = 0; i < LOOKUPS; i++) begin
      logic [41:0] la = base + (42'(i) << stride_log2);
      banks_used[bank_of(la)] = 1;
      plan_lookup(la, i % MODULES, 0);
    end

    start = lookups_sent;
    while (lookups_sent - start < WARM_UP) begin
      @(posedge mclk);
      waited++;
    end
    start_window();
    while (planned_lookups.size() > 0) begin
      @(posedge mclk);
      waited++;
      if (waited > 4 * LOOKUPS) begin
        fail($sformatf("%s stride: %0d lookups still unsent after %0d cycles", label, planned_lookups.size(), waited));
        break;
      end
    end
    measuring = 0;
    wait_quiet();

    rate = window_cycles == 0 ? 0.0 : real'(window_lookups) / real'(window_cycles);
    note($sformatf("%s stride: %0d lookups in %0d cycles, %0.4f lookups per cycle, over %0d banks",
                   label, window_lookups, window_cycles, rate, banks_used.num()));
    if (rate < 0.9) fail($sformatf("%s stride sustained %0.4f lookups per cycle, below 0.9", label, rate));
  endtask

  task automatic test_aligned();
    grant_limit = 31;
    grant_permille = 1000;
    wait_mesh(10);
    aligned_buffers();
    stride_stream(14, "1 MB");
    stride_stream(16, "4 MB");
    check_counters("after the stride streams");
  endtask

  // A lookup that arrives with the notice of its line, behind one or two queued lookups, must
  // wait for that notice. The queue tail moves by two and three in turn, so after twenty rounds
  // every lookup queue entry has held such a lookup.
  task automatic hazard_at_every_entry(int bank);
    logic [41:0] held[$];
    for (int i = 0; i < 20; i++) begin
      held.push_back(line_at(bank, random_below(SETS), random_tag()));
      plan_lookup(held[i], i % 16, 0);
    end
    wait_quiet(16);
    for (int i = 0; i < 20; i++) begin
      longint start = mcycle + 2;
      int ahead = 1 + i % 2;
      // the first lookup ahead comes with another notice, so that it queues instead of issuing at once
      for (int k = 0; k < ahead; k++) begin
        plan_lookup(line_at(bank, random_below(SETS), random_tag()), 16 + k, 0, start + k);
        if (k == 0) plan_notice(line_at(bank, random_below(SETS), random_tag()), 18, start);
      end
      plan_notice(held[i], i % 16, start + ahead);
      plan_lookup(held[i], 20 + i % 8, 0, start + ahead);
      wait_quiet(16);
    end
  endtask

  // The mesh ordering rule, and an SRAM start content that the sweep must hide.
  task automatic test_ordering();
    logic [41:0] line, other;
    longint start;

    // before the sweep ends: STATUS 0, mesh registers ERROR, garbage flits ignored
    #0.1;
    mrst_n = 1'b0;
    frst_n = 1'b0;
    #(10 * fclk_period);
    @(negedge fclk);
    frst_n = 1'b1;
    @(negedge mclk);
    send_garbage = 1;
    grant_at_edges = 1;
    grant_edge_first = 1;
    grant_edge_last = 4;
    mrst_n = 1'b1;
    #(8 * fclk_period);
    for (int i = 0; i < 6; i++) begin
      ahb_result_t result;
      ahb_transfer(ahb_request(A_STATUS, 0), result);
      if (result.mesh_window && (result.error || result.rdata[0]))
        fail($sformatf("STATUS reads %08h during the sweep", result.rdata));
      ahb_transfer(ahb_request(12'(A_COUNTERS + 4 * i), 0), result);
      if (result.mesh_window && !result.error) fail("counter answered OKAY during the sweep");
    end
    while (!swept) @(negedge mclk);
    send_garbage = 0;
    grant_at_edges = 0;
    grant_hold = 1;
    wait_swept();

    // two credits counted (edges 3 and 4), so two of three responses leave
    plan_lookup(line_at(2, 40, random_tag()), 1, 0);
    plan_lookup(line_at(5, 41, random_tag()), 2, 0);
    plan_lookup(line_at(7, 42, random_tag()), 3, 0);
    wait_mesh(80);
    if (outstanding.size() != 1)
      fail($sformatf("credits granted at edges 1 to 4 should let exactly two responses leave, %0d of 3 wait", outstanding.size()));
    grant_hold = 0;
    wait_quiet();
    wait_status_ready();
    check_counters("after the first lookups");
    for (int i = 0; i < 8; i++) check_entry(random_below(BANKS), random_below(SETS), random_below(WAYS));

    // a notice and a lookup of its line in the same cycle from two modules: the notice goes first
    line = line_at(4, 77, random_tag());
    plan_lookup(line, 6, 0);
    wait_quiet(16);
    plan_lookup(line, 7, 0);
    wait_quiet(16);
    start = mcycle + 4;
    plan_notice(line, 6, start);
    plan_lookup(line, 8, 0, start);
    wait_quiet(16);
    plan_notice(line, 7, mcycle + 4);
    plan_lookup(line, 7, 1, mcycle + 5);
    wait_quiet(16);
    check_set(4, 77);

    // the same with lookups queued in the bank behind withheld credits
    other = line_at(4, 77, random_tag());
    plan_lookup(line, 9, 0);
    wait_quiet(16);
    grant_hold = 1;
    wait_mesh(40);
    for (int i = 0; i < 10; i++) plan_lookup(line_at(4, 78 + i, random_tag()), 10 + i, 0);
    wait_mesh(20);
    start = mcycle + 2;
    plan_lookup(line, 20, 0, start);
    plan_notice(line, 6, start + 1);
    plan_lookup(line, 6, 0, start + 2);
    plan_notice(line, 9, start + 2);
    plan_lookup(line, 9, 1, start + 3);
    plan_lookup(other, 21, 0, start + 3);
    wait_mesh(40);
    grant_hold = 0;
    wait_quiet(16);
    check_set(4, 77);

    for (int b = 0; b < BANKS; b++) hazard_at_every_entry(b);

    // a stream where each module evicts and re-requests its lines at once
    build_pool(3, 14);
    lookup_permille = 900;
    notice_permille = 900;
    for (int i = 0; i < 600; i++) begin
      @(posedge mclk);
      if (planned_lookups.size() == 0 && random_below(4) == 0) begin
        for (int m = 0; m < MODULES; m++)
          if (held_lines[m].size() > 0) begin
            logic [36:0] held = held_lines[m][held_lines[m].size() - 1];
            if (holders_of(held)[m] && !requesting_of(held)[m]) begin
              longint when = mcycle + 1;
              plan_notice({held, 5'(random32())}, m, when);
              plan_lookup({held, 5'(random32())}, m, 1'(random32()), when + 1 + random_below(2));
              break;
            end
          end
      end
    end
    wait_quiet();
    check_counters("after the ordering run");
  endtask

  // RUN
  task automatic run_test(string name);
    case (name)
      "workload":     test_workload();
      "latency":      test_latency();
      "sameset":      test_same_set();
      "stride":       test_stride();
      "backpressure": test_backpressure();
      "starve":       test_starve();
      "parity":       test_parity();
      "ahb":          test_ahb();
      "entryrace":    test_entry_race();
      "resets":       test_resets();
      "ordering":     test_ordering();
      "aligned":      test_aligned();
      default:        fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("then=%s", then_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sram_init=%s", sram_init));
    random_state ^= 64'(seed) * 64'hD6E8_FEB8_6659_FD93;
    void'(random32());
    $display("run %s%s, seed %0d, mclk %0.4f ns, fclk %0.4f ns, SRAM start %s", test_name,
             then_name == "" ? "" : {" then ", then_name}, seed, mclk_period, fclk_period, sram_init);

    if (test_name != "ordering") start_up();
    run_test(test_name);

    // A second test starts from a mesh reset, once the first has drained.
    if (then_name != "") begin
      wait_quiet();
      mesh_reset();
      wait_swept();
      wait_status_ready();
      run_test(then_name);
    end

    $display("%0d lookups, %0d notices, %0d responses, latency %0d..%0d cycles, %0d uncontended, %0d mesh cycles",
             lookups_sent, notices_sent, responses_seen, latency_min, latency_max, uncontended_seen, mcycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish(0);
  end

endmodule
