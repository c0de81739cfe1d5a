--- a/tb/kythira_sf_tb.sv
+++ b/tb/kythira_sf_tb.sv
@@ -10,6 +10,7 @@
   localparam int NOTICE_CREDITS = 16;
   localparam int LATENCY = 8;
   localparam int SWEEP_EDGES = 256;
+  localparam int REVISION = 1;
 
   localparam logic [11:0] A_ID = 12'h000;
   localparam logic [11:0] A_CONFIG = 12'h004;
@@ -1791,7 +1792,8 @@
 
     // fabric registers
     expect_read(A_ID, ID_VALUE);
-    expect_read(A_CONFIG, 32'(WAYS) | (32'(BANKS) << 4) | (32'(REQUEST_CREDITS) << 8) | (32'(NOTICE_CREDITS) << 16));
+    expect_read(A_CONFIG, 32'(WAYS) | (32'(BANKS) << 4) | (32'(REQUEST_CREDITS) << 8) | (32'(NOTICE_CREDITS) << 16)
+                          | (32'(REVISION) << 24));
     expect_read(A_STATUS, 32'h1, 32'h1);
     expect_read(A_SCRATCH, 32'h0);
     expect_write(A_SCRATCH, 32'hA5C3_0F96);
@@ -2523,6 +2525,234 @@
     check_counters("after the ordering run");
   endtask
 
+  // COUNTER FREEZE
+  task automatic read_counters(output logic [31:0] values[COUNTERS]);
+    for (int c = 0; c < COUNTERS; c++) read_counter(c, values[c]);
+  endtask
+
+  task automatic expect_counters(logic [31:0] expected[COUNTERS], string where);
+    for (int c = 0; c < COUNTERS; c++) begin
+      logic [31:0] value;
+      read_counter(c, value);
+      if (value != expected[c])
+        fail($sformatf("%s: counter %03h reads %0d, expected %0d", where, A_COUNTERS + 4 * c, value, expected[c]));
+    end
+  endtask
+
+  task automatic expect_revision(string where);
+    logic [31:0] value;
+    bit error;
+    reg_read(A_CONFIG, value, error);
+    if (error) fail($sformatf("%s: CONFIG read answered ERROR", where));
+    else if (value[27:24] != 4'(REVISION))
+      fail($sformatf("%s: CONFIG reads %08h, REVISION [27:24] is %0d, expected %0d", where, value, value[27:24], REVISION));
+  endtask
+
+  task automatic expect_freeze(bit frozen, string where);
+    logic [31:0] value;
+    bit error;
+    reg_read(A_CTRL, value, error);
+    if (error) fail($sformatf("%s: CTRL read answered ERROR", where));
+    else if (value != {30'd0, frozen, 1'b0})
+      fail($sformatf("%s: CTRL reads %08h, expected FREEZE %0d in [1] and 0 in every other bit", where, value, frozen));
+  endtask
+
+  // Counts since the base values, against the model's counts since the base was taken.
+  task automatic check_counters_from(logic [31:0] base[COUNTERS], string where);
+    for (int c = 0; c < COUNTERS; c++) begin
+      logic [31:0] value, counted;
+      longint low, high;
+      read_counter(c, value);
+      counted = value - base[c];
+      if (c == C_STALL) begin
+        low = 0;
+        high = longint'(BANKS) * mcycle;
+      end else begin
+        model.counter_range(c, low, high);
+      end
+      if (counted < low || counted > high)
+        fail($sformatf("%s: counter %03h counted %0d from %0d, expected %0d..%0d", where, A_COUNTERS + 4 * c,
+                       counted, base[c], low, high));
+    end
+  endtask
+
+  // Lookups of a set with a failed way, and notices of lines that no module holds, so that the
+  // failed-read and notice-miss counters see events in random traffic too.
+  function automatic void plan_rare_events(int bank, int set);
+    for (int i = 0; i < 4; i++) begin
+      plan_lookup(line_at(bank, set, random_tag()), 20 + i, 0);
+      plan_notice(line_at(2 * i + 1, random_below(SETS), random_tag()), 24 + i);
+    end
+  endfunction
+
+  function automatic void full_traffic();
+    lookup_permille = 1000;
+    notice_permille = 1000;
+  endfunction
+
+  // The specification leaves open whether operations and stall cycles near a CTRL write are
+  // counted. Every release is therefore written with the slice quiet, so that no operation issues
+  // and no lookup waits then, and the model's counts apply from the release on.
+  task automatic test_freeze();
+    localparam int FAILED_BANK = 4;
+    logic [31:0] frozen[COUNTERS];
+    logic [31:0] zero[COUNTERS] = '{default: 0};
+    logic [31:0] value;
+    longint before_low[COUNTERS];
+    longint low, high;
+    int failed_set;
+    bit clash;
+    ahb_result_t result;
+    int in_window;
+
+    build_pool(16, 16);
+    grant_limit = 31;
+    wait_mesh(10);
+    expect_revision("before the freeze");
+    expect_freeze(0, "after mesh reset");
+
+    // one failed way in a set outside the pool
+    do begin
+      failed_set = random_below(SETS);
+      clash = 0;
+      foreach (pool[i]) if (bank_of(pool[i]) == FAILED_BANK && set_of(pool[i]) == failed_set) clash = 1;
+    end while (clash);
+    arm_injection(FAILED_BANK, 12'd1);
+    wait_mesh(8);
+    plan_lookup(line_at(FAILED_BANK, failed_set, random_tag()), 0, 0);
+    wait_quiet(16);
+
+    // sets fill before the notices start, then freeze under full traffic on every bank
+    lookup_permille = 1000;
+    wait_mesh(1200);
+    notice_permille = 1000;
+    wait_mesh(300);
+    for (int c = 0; c < COUNTERS; c++) model.counter_range(c, before_low[c], high);
+    wait_mesh(16);
+    expect_write(A_CTRL, 32'h2);
+    expect_freeze(1, "after the write that sets FREEZE");
+    start_window();
+    read_counters(frozen);
+    plan_rare_events(FAILED_BANK, failed_set);
+    expect_counters(frozen, "frozen under full traffic");
+    measuring = 0;
+    note($sformatf("frozen reads under %s lookups and %s notices per cycle",
+                   ratio(window_lookups, window_cycles), ratio(window_notices, window_cycles)));
+    if (real'(window_lookups) < 0.9 * real'(window_cycles) || real'(window_notices) < 0.9 * real'(window_cycles))
+      fail($sformatf("traffic fell to %0d lookups and %0d notices in %0d cycles while the counters were frozen",
+                     window_lookups, window_notices, window_cycles));
+
+    // lookups queue behind withheld responses in every bank, so stall cycles occur
+    grant_hold = 1;
+    wait_mesh(100);
+    expect_counters(frozen, "frozen with responses withheld");
+    grant_hold = 0;
+    plan_rare_events(FAILED_BANK, failed_set);
+    expect_counters(frozen, "frozen under full traffic after the withheld responses");
+    wait_quiet();
+    expect_counters(frozen, "frozen after the traffic drained");
+    expect_revision("while frozen");
+
+    // frozen values against the model's counts before the freeze and over the whole run
+    for (int c = 0; c < COUNTERS; c++) begin
+      if (c == C_STALL) continue;
+      model.counter_range(c, low, high);
+      if (frozen[c] < before_low[c])
+        fail($sformatf("counter %03h froze at %0d, below the %0d events counted before the freeze",
+                       A_COUNTERS + 4 * c, frozen[c], before_low[c]));
+      else if (frozen[c] > high)
+        fail($sformatf("counter %03h froze at %0d, above the %0d events of the whole run", A_COUNTERS + 4 * c, frozen[c], high));
+      if (low <= frozen[c])
+        fail($sformatf("bench: counter %03h had no event while frozen (frozen at %0d, model %0d..%0d)",
+                       A_COUNTERS + 4 * c, frozen[c], low, high));
+    end
+
+    // a clear while frozen
+    full_traffic();
+    wait_mesh(300);
+    expect_write(A_CTRL, 32'h3);
+    expect_freeze(1, "after a clear while frozen");
+    expect_counters(zero, "after a clear while frozen");
+    plan_rare_events(FAILED_BANK, failed_set);
+    expect_counters(zero, "after a clear while frozen, under full traffic");
+    grant_hold = 1;
+    wait_mesh(100);
+    grant_hold = 0;
+    wait_quiet();
+    expect_counters(zero, "after a clear while frozen, traffic drained");
+
+    // release, then counting as the model predicts
+    model.clear_counters();
+    expect_write(A_CTRL, 32'h0);
+    full_traffic();
+    expect_freeze(0, "after the release");
+    wait_mesh(400);
+    plan_rare_events(FAILED_BANK, failed_set);
+    grant_hold = 1;
+    wait_mesh(100);
+    grant_hold = 0;
+    wait_mesh(200);
+    wait_quiet();
+    check_counters("after the release");
+    read_counter(C_STALL, value);
+    if (value == 0) fail("the stall counter stayed at 0 through withheld responses after the release");
+
+    // CTRL writes while the mesh side is in reset and sweeping
+    fork
+      mesh_reset(40);
+    join_none
+    #(4 * fclk_period);
+    in_window = 0;
+    while (in_mesh_window($realtime + 3.0 * fclk_period)) begin
+      ahb_transfer(ahb_request(A_CTRL, 1, 32'h2), result);
+      if (result.mesh_window) begin
+        in_window++;
+        if (!result.error) fail("CTRL write during the mesh reset or sweep answered OKAY");
+      end
+    end
+    if (in_window == 0) fail("bench: no CTRL write fell in the mesh reset or sweep");
+    else note($sformatf("%0d CTRL writes fell in the mesh reset or sweep", in_window));
+    wait_swept();
+    wait_status_ready();
+    expect_freeze(0, "after CTRL writes during the mesh reset and sweep");
+
+    // a mesh reset while frozen
+    full_traffic();
+    wait_mesh(300);
+    expect_write(A_CTRL, 32'h2);
+    expect_freeze(1, "before the mesh reset");
+    lookup_permille = 0;
+    notice_permille = 0;
+    mesh_reset();
+    wait_swept();
+    wait_status_ready();
+    expect_freeze(0, "after a mesh reset while frozen");
+    expect_counters(zero, "after a mesh reset while frozen");
+    full_traffic();
+    wait_mesh(300);
+    wait_quiet();
+    check_counters("after a mesh reset while frozen");
+
+    // a fabric reset while frozen
+    full_traffic();
+    wait_mesh(300);
+    expect_write(A_CTRL, 32'h2);
+    read_counters(frozen);
+    fabric_reset();
+    while (fedge < 4) @(posedge fclk);
+    expect_freeze(1, "after a fabric reset while frozen");
+    expect_counters(frozen, "after a fabric reset while frozen");
+    wait_quiet();
+    expect_counters(frozen, "after a fabric reset while frozen, traffic drained");
+    model.clear_counters();
+    expect_write(A_CTRL, 32'h0);
+    full_traffic();
+    expect_freeze(0, "after the release that follows the fabric reset");
+    wait_mesh(300);
+    wait_quiet();
+    check_counters_from(frozen, "after the fabric reset and release");
+  endtask
+
   // RUN
   task automatic run_test(string name);
     case (name)
@@ -2538,6 +2768,7 @@
       "resets":       test_resets();
       "ordering":     test_ordering();
       "aligned":      test_aligned();
+      "freeze":       test_freeze();
       default:        fail($sformatf("unknown test %s", name));
     endcase
   endtask
--- a/tb/reset_x_tb.sv
+++ b/tb/reset_x_tb.sv
@@ -305,6 +305,10 @@
       fail($sformatf("%0d request and %0d notice credits after reset", req_credits_back, evn_credits_back));
     end
 
+    // FREEZE is cleared by the mesh reset
+    ahb_read(12'h100, rdata);
+    if (rdata !== 32'h0) fail($sformatf("CTRL reads %h after reset, FREEZE must read 0", rdata));
+
     // a few lookups and notices
     send_traffic();
 
