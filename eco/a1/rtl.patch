diff -u a/rtl/kythira_sf.sv b/rtl/kythira_sf.sv
--- a/rtl/kythira_sf.sv	2026-12-25 21:40:14.326399541 +0000
+++ b/rtl/kythira_sf.sv	2026-12-25 21:40:29.832682778 +0000
@@ -540,6 +540,7 @@
 
   // EVENT COUNTERS
   logic              counter_clear;
+  logic              counter_freeze;
   logic [10:0][31:0] count;
   logic [10:0]       count_carry;
 
@@ -548,6 +549,7 @@
     .rst_n     (mesh_rst_n),
     .scan_mode (scan_mode),
     .clear     (counter_clear),
+    .freeze    (counter_freeze),
     .evt       (bank_evt),
     .count     (count),
     .carry     (count_carry)
@@ -575,6 +577,7 @@
     .count         (count),
     .carry         (count_carry),
     .counter_clear (counter_clear),
+    .counter_freeze (counter_freeze),
     .mt_valid      (mt_valid),
     .mt_set        (mt_set),
     .mt_way        (mt_way),
diff -u a/rtl/sf_top_ahb.sv b/rtl/sf_top_ahb.sv
--- a/rtl/sf_top_ahb.sv	2026-12-25 21:40:14.326750127 +0000
+++ b/rtl/sf_top_ahb.sv	2026-12-25 21:40:29.792668473 +0000
@@ -24,7 +24,8 @@
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4B53_4631;
-  localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'(sf_pkg::EVN_CREDITS), 8'(sf_pkg::REQ_CREDITS), 4'(sf_pkg::BANKS), 4'(sf_pkg::WAYS)};
+  localparam logic [3:0] REVISION = 4'd1;
+  localparam logic [31:0] CONFIG_VALUE = {4'd0, REVISION, 8'(sf_pkg::EVN_CREDITS), 8'(sf_pkg::REQ_CREDITS), 4'(sf_pkg::BANKS), 4'(sf_pkg::WAYS)};
   localparam logic [4:0] INDEX_ENTRY_CMD = 5'd2;
 
   typedef enum logic [1:0] {
diff -u a/rtl/sf_top_counters.sv b/rtl/sf_top_counters.sv
--- a/rtl/sf_top_counters.sv	2026-12-25 21:40:14.326769874 +0000
+++ b/rtl/sf_top_counters.sv	2026-12-25 21:48:09.326194184 +0000
@@ -4,6 +4,7 @@
   input  logic              rst_n,
   input  logic              scan_mode,
   input  logic              clear,
+  input  logic              freeze,
   input  logic [7:0][10:0]  evt,
   output logic [10:0][31:0] count,
   output logic [10:0]       carry    // still to be added to count[31:16]
@@ -35,6 +36,12 @@
     end
   end
 
+  // FREEZE
+  // A clear still reaches a frozen counter.
+  logic hold;
+
+  assign hold = freeze & ~clear;
+
   // COUNTERS
   // Each counter adds its step to the low half and carries into the high half
   // one cycle later, to keep the adder short. A reader adds the carry itself.
@@ -49,7 +56,7 @@
 
     sf_clock_gate u_gate (
       .clk       (clk),
-      .en        ((step_q[event_index] != 4'd0) | low_carry | clear | ~rst_n),
+      .en        (((step_q[event_index] != 4'd0) | low_carry | clear | ~rst_n) & ~hold),
       .scan_mode (scan_mode),
       .gclk      (counter_clk)
     );
@@ -68,6 +75,12 @@
 
     assign count[event_index] = {high, low};
     assign carry[event_index] = low_carry;
+
+    // CHECKS
+    // These sample the module's vectors, because Verilator gets $past of a name
+    // declared inside a generate block wrong in every copy but the first.
+    frozen_unchanged: assert property (@(posedge clk) disable iff (!rst_n) hold && !scan_mode |=> $stable(count[event_index]) && $stable(carry[event_index]));
+    step_added: assert property (@(posedge clk) disable iff (!rst_n) !hold && !clear |=> count[event_index][15:0] == $past(count[event_index][15:0] + 16'(step_q[event_index])));
   end
 
 endmodule
diff -u a/rtl/sf_top_mesh_regs.sv b/rtl/sf_top_mesh_regs.sv
--- a/rtl/sf_top_mesh_regs.sv	2026-12-25 21:40:14.326851577 +0000
+++ b/rtl/sf_top_mesh_regs.sv	2026-12-25 21:40:37.081714296 +0000
@@ -13,6 +13,7 @@
   input  logic [10:0][31:0] count,
   input  logic [10:0]       carry,
   output logic              counter_clear,
+  output logic              counter_freeze,
   output logic [7:0]        mt_valid,
   output logic [7:0]        mt_set,
   output logic [3:0]        mt_way,
@@ -61,6 +62,7 @@
   logic [31:0] entry_lo;
   logic [31:0] entry_hi;
   logic        entry_failed;
+  logic        freeze;
 
   logic        start;
   logic        entry_done;
@@ -82,11 +84,13 @@
   assign entry_data_failed = mt_failed[entry_bank];
   assign write_inject = start & hs_write & (hs_index == INDEX_INJECT);
   assign inj_taken_here = |(inj_taken & (8'd1 << inj_bank));
+  assign counter_freeze = freeze;
 
   always_comb begin
     read_value = '0;
     read_carry = 1'b0;
     case (hs_index)
+      INDEX_CTRL: read_value = {30'd0, freeze, 1'b0};
       INDEX_INJECT: read_value = {inj_armed, 15'd0, inj_mask, 1'b0, inj_bank};
       INDEX_ENTRY_CMD: read_value = {12'd0, mt_way, 4'd0, mt_set, 1'b0, entry_bank};
       INDEX_ENTRY_LO: read_value = entry_lo;
@@ -115,6 +119,7 @@
       mt_valid <= '0;
       mt_hi <= 1'b0;
       counter_clear <= 1'b0;
+      freeze <= 1'b0;
     end else begin
       mt_valid <= '0;
       counter_clear <= 1'b0;
@@ -128,6 +133,9 @@
               state <= READ_LO;
             end else if (hs_write) begin
               counter_clear <= (hs_index == INDEX_CTRL) & hs_wdata[0];
+              if (hs_index == INDEX_CTRL) begin
+                freeze <= hs_wdata[1];
+              end
               hs_ack <= 1'b1;
               state <= ACKED;
             end else begin
