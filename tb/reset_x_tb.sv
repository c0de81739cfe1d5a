`timescale 1ns/1ps
module reset_x_tb;

  // A broken stand-in can take the place of the top for the self-test
`ifndef RESET_X_DUT
`define RESET_X_DUT kythira_sf
`endif

  localparam int REQUEST_CREDITS = 16;
  localparam int NOTICE_CREDITS = 16;
  localparam int MESH_RESET_CYCLES = 4;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam int FIRST_CREDIT_EDGE = 272;
  localparam int ERROR_LIMIT = 10;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // RUN SETTINGS
  int idle_cycles = 400;        // mclk edges after release with idle inputs
  int lookups = 48;
  int notices = 24;
  int tail_cycles = 100;
  string sram_init = "random";

  // CLOCKS
  logic mclk = 1'b0;
  logic fclk = 1'b0;
  real  fclk_phase;

  always #0.43475 mclk = ~mclk;

  initial begin
    fclk_phase = real'($urandom_range(2499)) / 1000.0;
    #(fclk_phase);
    forever #1.25 fclk = ~fclk;
  end

  // DUT
  logic         mrst_n = 1'b1;
  logic         frst_n = 1'b1;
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
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [103:0] scan_in = '0;
  logic [103:0] scan_out;

  `RESET_X_DUT dut (
    .mclk          (mclk),
    .mrst_n        (mrst_n),
    .fclk          (fclk),
    .frst_n        (frst_n),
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
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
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

  // MESH SIDE CHECKS
  // The interface note has the mesh outputs low from the first mclk edge
  // after mrst_n falls, so checking starts at the second. scan_out is left
  // out because it means something only in shift, and once the chains are
  // stitched it comes from a chain's last flop, which need not be reset.
  bit  mesh_checking = 1'b0;
  int  mesh_edges_in_reset = 0;
  int  edge_count = 0;          // mclk edges since release, edge 1 first
  int  req_credits_back = 0;
  int  evn_credits_back = 0;
  int  first_credit_edge = 0;
  int  credits_held = 0;
  int  notice_credits_held = 0;
  int  responses = 0;
  int  mesh_cycles_checked = 0;

  always @(posedge mclk) begin
    if (!mrst_n) begin
      mesh_edges_in_reset++;
      edge_count = 0;
    end else begin
      edge_count++;
    end

    if (mesh_checking) begin
      mesh_cycles_checked++;
      if ($isunknown(req_credit)) fail("unknown req_credit");
      if ($isunknown(evn_credit)) fail("unknown evn_credit");
      if ($isunknown(rsp_valid)) fail("unknown rsp_valid");
      if (rsp_valid === 1'b1 && $isunknown(rsp_flit)) fail($sformatf("unknown rsp_flit %h", rsp_flit));

      if (!mrst_n && (req_credit !== 1'b0 || evn_credit !== 1'b0 || rsp_valid !== 1'b0)) begin
        fail("a mesh output is high in reset");
      end

      if (req_credit === 1'b1) begin
        req_credits_back++;
        credits_held++;
        if (first_credit_edge == 0) first_credit_edge = edge_count;
      end
      if (evn_credit === 1'b1) begin
        evn_credits_back++;
        notice_credits_held++;
      end
      if (rsp_valid === 1'b1) responses++;
    end

    if (!mrst_n && mesh_edges_in_reset == 1) mesh_checking = 1'b1;
  end

  // FABRIC SIDE CHECKS
  bit fabric_checking = 1'b0;
  int fabric_edges_in_reset = 0;
  int fabric_cycles_checked = 0;

  always @(posedge fclk) begin
    if (!frst_n) fabric_edges_in_reset++;

    if (fabric_checking) begin
      fabric_cycles_checked++;
      if ($isunknown(ahb_hreadyout)) fail("unknown ahb_hreadyout");
      if ($isunknown(ahb_hresp)) fail("unknown ahb_hresp");
      if (!frst_n && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
        fail("the AHB slave is not idle OKAY in reset");
      end
    end

    if (!frst_n && fabric_edges_in_reset == 1) fabric_checking = 1'b1;
  end

  // AHB MASTER
  // One transfer at a time, so HREADY is this slave's own HREADYOUT during a data phase.
  bit data_phase = 1'b0;

  assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

  task automatic ahb_transfer(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    @(posedge fclk);
    ahb_hsel <= 1'b1;
    ahb_haddr <= addr;
    ahb_htrans <= NONSEQ;
    ahb_hwrite <= write;
    ahb_hsize <= 3'b010;
    @(posedge fclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= IDLE;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= write ? wdata : '0;
    data_phase <= 1'b1;
    @(posedge fclk);
    while (ahb_hreadyout !== 1'b1) begin
      @(posedge fclk);
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
    data_phase <= 1'b0;
    if (!write && error === 1'b0 && $isunknown(rdata)) begin
      fail($sformatf("unknown ahb_hrdata %h from 0x%03h", rdata, addr));
    end
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] rdata);
    logic error;
    ahb_transfer(addr, 1'b0, '0, rdata, error);
    if (error !== 1'b0) fail($sformatf("read of 0x%03h ended with ERROR", addr));
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic error;
    ahb_transfer(addr, 1'b1, wdata, rdata, error);
    if (error !== 1'b0) fail($sformatf("write of 0x%03h ended with ERROR", addr));
  endtask

  // RESETS
  // Both resets fall after time 0, so the synchronizers see a falling edge,
  // and each is released after exactly its minimum low time.
  initial begin
    #0.1;
    mrst_n = 1'b0;
    repeat (MESH_RESET_CYCLES) @(posedge mclk);
    @(negedge mclk);
    mrst_n = 1'b1;
  end

  initial begin
    #0.1;
    frst_n = 1'b0;
    repeat (FABRIC_RESET_CYCLES) @(posedge fclk);
    @(negedge fclk);
    frst_n = 1'b1;
  end

  // TRAFFIC
  // Lines are drawn at random, with LA[41] low for lookups and high for
  // notices, so the two ordering rules of the mesh hold without tracking.
  task automatic send_traffic();
    int sent_lookups = 0;
    int sent_notices = 0;
    int granted = 0;
    int outstanding_grants;
    while (sent_lookups < lookups || sent_notices < notices || responses < lookups) begin
      @(posedge mclk);
      req_valid <= 1'b0;
      evn_valid <= 1'b0;
      rsp_credit <= 1'b0;

      // home agent credits, at most 31 outstanding
      outstanding_grants = granted - responses;
      if (granted < lookups && outstanding_grants < 31) begin
        rsp_credit <= 1'b1;
        granted++;
      end

      if (sent_lookups < lookups && credits_held > 0) begin
        req_valid <= 1'b1;
        req_flit <= {32'd0, 16'(sent_lookups), 1'($urandom), 5'($urandom), 1'b0, 36'({$urandom, $urandom}), 5'd0};
        credits_held--;
        sent_lookups++;
      end

      if (sent_notices < notices && notice_credits_held > 0) begin
        evn_valid <= 1'b1;
        evn_flit <= {17'd0, 5'($urandom), 1'b1, 36'({$urandom, $urandom}), 5'd0};
        notice_credits_held--;
        sent_notices++;
      end

      if (edge_count > idle_cycles + 2000) begin
        $fatal(1, "traffic did not finish: %0d responses of %0d lookups", responses, lookups);
      end
    end
    @(posedge mclk);
    req_valid <= 1'b0;
    evn_valid <= 1'b0;
    rsp_credit <= 1'b0;
  endtask

  // SEQUENCE
  logic [31:0] rdata;

  initial begin
    void'($value$plusargs("sram_init=%s", sram_init));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));

    wait (mrst_n === 1'b0);
    wait (mrst_n === 1'b1);

    // idle inputs through the sweep and the credit return
    wait (edge_count >= idle_cycles);
    if (first_credit_edge == 0 || first_credit_edge > FIRST_CREDIT_EDGE) begin
      fail($sformatf("first request credit at edge %0d, bound %0d", first_credit_edge, FIRST_CREDIT_EDGE));
    end
    if (req_credits_back != REQUEST_CREDITS || evn_credits_back != NOTICE_CREDITS) begin
      fail($sformatf("%0d request and %0d notice credits after reset", req_credits_back, evn_credits_back));
    end

    // a few lookups and notices
    send_traffic();

    // registers of both domains, and one entry read
    ahb_read(12'h000, rdata);
    if (rdata !== 32'h4B53_4631) fail($sformatf("ID reads %h", rdata));
    ahb_read(12'h008, rdata);
    if (rdata[0] !== 1'b1) fail($sformatf("STATUS reads %h after the sweep", rdata));
    ahb_write(12'h00C, 32'h5A5A_0FF0);
    ahb_read(12'h00C, rdata);
    ahb_read(12'h140, rdata);
    if (rdata !== 32'(lookups)) fail($sformatf("lookup counter reads %0d, sent %0d", rdata, lookups));
    ahb_read(12'h15C, rdata);
    ahb_write(12'h108, {12'd0, 4'd3, 4'd0, 8'h5C, 4'd2});
    ahb_read(12'h10C, rdata);
    ahb_read(12'h110, rdata);
    ahb_read(12'h114, rdata);

    repeat (tail_cycles) @(posedge mclk);

    if (mesh_cycles_checked == 0 || fabric_cycles_checked == 0) fail("no cycle was checked");
    $display("reset_x: sram_init=%s, mrst_n low %0d mclk edges, frst_n low %0d fclk edges, first credit at edge %0d",
             sram_init, mesh_edges_in_reset, fabric_edges_in_reset, first_credit_edge);
    $display("reset_x: %0d mclk and %0d fclk cycles checked, %0d responses, %0d errors",
             mesh_cycles_checked, fabric_cycles_checked, responses, errors);
    if (errors == 0) $display("reset_x: PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #20000;
    $fatal(1, "time-out at %0.3f ns", $realtime);
  end

endmodule
