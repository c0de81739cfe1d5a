`timescale 1ns/1ps
module reset_x_bank_tb;
  import sf_pkg::*;

  // A broken stand-in can take the place of the bank for the self-test
`ifndef RESET_X_DUT
`define RESET_X_DUT sf_bank
`endif

  localparam int QUEUE_DEPTH = 16;
  localparam int RESPONSE_SLOTS = BANK_RSP_SLOTS;
  localparam int SWEEP_EDGES = SETS;
  localparam int ERROR_LIMIT = 10;

  // RUN SETTINGS
  // The top holds the partition's reset low for at least five edges; the
  // default of one edge is the partition's own rule that one edge in reset
  // clears every valid bit.
  int reset_cycles = 1;
  int idle_cycles = 400;        // mclk edges after release with idle inputs
  int lookups = 48;
  int notices = 24;
  int tail_cycles = 100;
  string sram_init = "random";

  // CLOCK
  logic mclk = 1'b0;

  always #0.43475 mclk = ~mclk;

  // DUT
  logic                   mrst_n = 1'b1;
  logic                   lk_valid = 1'b0;
  logic [LINE_BITS-1:0]   lk_line = '0;
  logic [4:0]             lk_module = '0;
  logic                   lk_excl = 1'b0;
  logic [TXN_BITS-1:0]    lk_txn = '0;
  logic                   ev_valid = 1'b0;
  logic [LINE_BITS-1:0]   ev_line = '0;
  logic [4:0]             ev_module = '0;
  logic                   ev_issued;
  logic                   rs_valid;
  logic [TXN_BITS-1:0]    rs_txn;
  logic [1:0]             rs_result;
  logic [1:0]             rs_state;
  logic [MODULES-1:0]     rs_presence;
  logic                   rs_binv_valid;
  logic [TAG_BITS-1:0]    rs_binv_tag;
  logic [7:0]             rs_binv_set;
  logic [MODULES-1:0]     rs_binv_presence;
  logic                   rs_credit = 1'b0;
  logic                   mt_valid = 1'b0;
  logic [7:0]             mt_set = '0;
  logic [3:0]             mt_way = '0;
  logic                   mt_hi = 1'b0;
  logic                   mt_done;
  logic [31:0]            mt_data;
  logic                   mt_failed;
  logic                   inj_arm = 1'b0;
  logic [WAYS-1:0]        inj_mask = '0;
  logic                   inj_taken;
  logic [EVENTS-1:0]      evt;
  logic                   ready;
  logic                   scan_en = 1'b0;
  logic                   scan_mode = 1'b0;
  logic [BANK_CHAINS-1:0] scan_in = '0;
  logic [BANK_CHAINS-1:0] scan_out;

  `RESET_X_DUT dut (
    .mclk             (mclk),
    .mrst_n           (mrst_n),
    .lk_valid         (lk_valid),
    .lk_line          (lk_line),
    .lk_module        (lk_module),
    .lk_excl          (lk_excl),
    .lk_txn           (lk_txn),
    .ev_valid         (ev_valid),
    .ev_line          (ev_line),
    .ev_module        (ev_module),
    .ev_issued        (ev_issued),
    .rs_valid         (rs_valid),
    .rs_txn           (rs_txn),
    .rs_result        (rs_result),
    .rs_state         (rs_state),
    .rs_presence      (rs_presence),
    .rs_binv_valid    (rs_binv_valid),
    .rs_binv_tag      (rs_binv_tag),
    .rs_binv_set      (rs_binv_set),
    .rs_binv_presence (rs_binv_presence),
    .rs_credit        (rs_credit),
    .mt_valid         (mt_valid),
    .mt_set           (mt_set),
    .mt_way           (mt_way),
    .mt_hi            (mt_hi),
    .mt_done          (mt_done),
    .mt_data          (mt_data),
    .mt_failed        (mt_failed),
    .inj_arm          (inj_arm),
    .inj_mask         (inj_mask),
    .inj_taken        (inj_taken),
    .evt              (evt),
    .ready            (ready),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  bind sf_tag_ram sram_start u_sram_start (.clk(clk));
  bind sf_pred_ram sram_start u_sram_start (.clk(clk));

  // ERRORS
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $error("%0.3f ns: %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $fatal(1, "stopped after %0d errors", errors);
    end
  endfunction

  // CHECKS
  // The partition's reset is synchronous, so checking starts at the second
  // edge in reset. scan_out is left out, as at the top.
  bit checking = 1'b0;
  int edges_in_reset = 0;
  int edge_count = 0;           // edges since release, edge 1 first
  int ready_edge = 0;
  int cycles_checked = 0;
  int responses = 0;
  int notices_issued = 0;
  int entry_reads = 0;

  always @(posedge mclk) begin
    if (!mrst_n) begin
      edges_in_reset++;
      edge_count = 0;
    end else begin
      edge_count++;
    end

    if (checking) begin
      cycles_checked++;
      if ($isunknown(ev_issued)) fail("unknown ev_issued");
      if ($isunknown(rs_valid)) fail("unknown rs_valid");
      if ($isunknown(mt_done)) fail("unknown mt_done");
      if ($isunknown(inj_taken)) fail("unknown inj_taken");
      if ($isunknown(evt)) fail($sformatf("unknown evt %b", evt));
      if ($isunknown(ready)) fail("unknown ready");

      if (rs_valid === 1'b1) begin
        if ($isunknown({rs_txn, rs_result, rs_state, rs_presence, rs_binv_valid})) begin
          fail($sformatf("unknown response %h %b %b %h %b", rs_txn, rs_result, rs_state, rs_presence, rs_binv_valid));
        end
        if (rs_binv_valid === 1'b1 && $isunknown({rs_binv_tag, rs_binv_set, rs_binv_presence})) begin
          fail($sformatf("unknown back-invalidation %h %h %h", rs_binv_tag, rs_binv_set, rs_binv_presence));
        end
      end
      if (mt_done === 1'b1 && $isunknown({mt_data, mt_failed})) begin
        fail($sformatf("unknown entry read %h %b", mt_data, mt_failed));
      end

      if (!mrst_n && {ev_issued, rs_valid, mt_done, inj_taken, evt, ready} !== '0) begin
        fail("a control output is high in reset");
      end

      if (ready === 1'b1 && ready_edge == 0) ready_edge = edge_count;
      if (rs_valid === 1'b1) responses++;
      if (ev_issued === 1'b1) notices_issued++;
      if (mt_done === 1'b1) entry_reads++;
    end

    if (!mrst_n && edges_in_reset == 1) checking = 1'b1;
  end

  // RESET
  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    #0.1;
    mrst_n = 1'b0;
    repeat (reset_cycles) @(posedge mclk);
    @(negedge mclk);
    mrst_n = 1'b1;
  end

  // TRAFFIC
  // Lines are drawn at random, with LA[41] low for lookups and high for
  // notices, so no lookup meets a notice of its own line. Queue room stands
  // in for the top's credits, and each response frees its slot a cycle later.
  task automatic send_traffic();
    int sent_lookups = 0;
    int sent_notices = 0;
    int returned = 0;
    while (sent_lookups < lookups || sent_notices < notices || responses < lookups
           || notices_issued < notices) begin
      @(posedge mclk);
      lk_valid <= 1'b0;
      ev_valid <= 1'b0;
      rs_credit <= 1'b0;

      if (returned < responses) begin
        rs_credit <= 1'b1;
        returned++;
      end

      if (sent_lookups < lookups && sent_lookups - responses < QUEUE_DEPTH && $urandom_range(1) == 1) begin
        lk_valid <= 1'b1;
        lk_line <= {1'b0, 33'({$urandom, $urandom})};
        lk_module <= 5'($urandom);
        lk_excl <= 1'($urandom);
        lk_txn <= 16'(sent_lookups);
        sent_lookups++;
      end

      if (sent_notices < notices && sent_notices - notices_issued < QUEUE_DEPTH && $urandom_range(1) == 1) begin
        ev_valid <= 1'b1;
        ev_line <= {1'b1, 33'({$urandom, $urandom})};
        ev_module <= 5'($urandom);
        sent_notices++;
      end

      if (edge_count > idle_cycles + 2000) begin
        $fatal(1, "traffic did not finish: %0d responses of %0d lookups, %0d notices of %0d",
               responses, lookups, notices_issued, notices);
      end
    end
    @(posedge mclk);
    lk_valid <= 1'b0;
    ev_valid <= 1'b0;
    rs_credit <= 1'b0;
  endtask

  task automatic read_entry(input logic [7:0] set, input logic [3:0] way, input bit high);
    int reads_before = entry_reads;
    @(posedge mclk);
    mt_valid <= 1'b1;
    mt_set <= set;
    mt_way <= way;
    mt_hi <= high;
    @(posedge mclk);
    mt_valid <= 1'b0;
    while (entry_reads == reads_before) begin
      @(posedge mclk);
      if (edge_count > idle_cycles + 4000) $fatal(1, "entry read did not end");
    end
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("sram_init=%s", sram_init));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));

    wait (mrst_n === 1'b0);
    wait (mrst_n === 1'b1);

    // idle inputs through the sweep
    wait (edge_count >= idle_cycles);
    if (ready_edge == 0 || ready_edge > SWEEP_EDGES + 8) begin
      fail($sformatf("ready rose at edge %0d after release", ready_edge));
    end

    send_traffic();
    read_entry(8'h5C, 4'd3, 1'b0);
    read_entry(8'h5C, 4'd3, 1'b1);
    read_entry(8'hA1, 4'(WAYS - 1), 1'b1);

    repeat (tail_cycles) @(posedge mclk);

    if (cycles_checked == 0) fail("no cycle was checked");
    $display("reset_x: sram_init=%s, mrst_n low %0d mclk edges, ready at edge %0d",
             sram_init, edges_in_reset, ready_edge);
    $display("reset_x: %0d mclk cycles checked, %0d responses, %0d notices issued, %0d entry reads, %0d errors",
             cycles_checked, responses, notices_issued, entry_reads, errors);
    if (errors == 0) $display("reset_x: PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #20000;
    $fatal(1, "time-out at %0.3f ns", $realtime);
  end

endmodule
