`timescale 1ns/1ps
module sf_link_checker (
  input logic mclk,
  input logic mrst_n,
  input logic fclk,
  input logic frst_n,
  input logic req_valid,
  input logic req_credit,
  input logic evn_valid,
  input logic evn_credit,
  input logic rsp_valid,
  input logic rsp_credit,
  input logic ahb_hreadyout,
  input logic ahb_hresp
);
  import sf_ref_pkg::fail;

  localparam int REQUEST_CREDITS = 16;
  localparam int NOTICE_CREDITS = 16;
  localparam int RESPONSE_CREDITS = 31;
  localparam int FIRST_CREDIT_EDGE = 272;

  // MESH LINKS
  int  edge_count = 0;          // mclk edges at which mrst_n was sampled high
  bit  mesh_started = 0;
  bit  request_credit_seen = 0;
  bit  notice_credit_seen = 0;
  bit  late_reported = 0;
  int  request_held = 0;        // credits that the router holds
  int  notice_held = 0;
  int  response_held = 0;       // credits that the slice holds

  realtime mesh_fall = 0;
  realtime mesh_rise_edge = 0;
  realtime fabric_fall = 0;
  realtime fabric_rise_edge = 0;

  always @(negedge mrst_n) mesh_fall = $realtime;
  always @(negedge frst_n) fabric_fall = $realtime;
  always @(posedge fclk) fabric_rise_edge <= $realtime;

  always @(posedge mclk) begin
    mesh_rise_edge <= $realtime;
    if (mrst_n) edge_count <= edge_count + 1;
    else edge_count <= 0;
  end

  always @(negedge mclk) begin
    if (!mrst_n) begin
      if (mesh_rise_edge > mesh_fall) begin
        mesh_started = 1;
        no_output_in_reset: assert (rsp_valid === 1'b0 && req_credit === 1'b0 && evn_credit === 1'b0)
          else fail($sformatf("mesh outputs not low during mesh reset: rsp_valid %b req_credit %b evn_credit %b",
                              rsp_valid, req_credit, evn_credit));
      end
      request_credit_seen = 0;
      notice_credit_seen = 0;
      late_reported = 0;
      request_held = 0;
      notice_held = 0;
      response_held = 0;
    end else if (mesh_started) begin
      known_outputs: assert (!$isunknown({rsp_valid, req_credit, evn_credit}))
        else fail("a mesh link control output is unknown");

      // Router side: flits only with a credit, and never more credits than the slice holds
      if (req_valid === 1'b1) begin
        if (request_held > 0) request_held--;
        else if (request_credit_seen) fail("request flit sent without a credit");
      end
      if (evn_valid === 1'b1) begin
        if (notice_held > 0) notice_held--;
        else if (notice_credit_seen) fail("notice flit sent without a credit");
      end
      if (req_credit === 1'b1) begin
        request_credit_seen = 1;
        request_held++;
        request_credit_limit: assert (request_held <= REQUEST_CREDITS)
          else fail($sformatf("request credits overflow: the router holds %0d", request_held));
      end
      if (evn_credit === 1'b1) begin
        notice_credit_seen = 1;
        notice_held++;
        notice_credit_limit: assert (notice_held <= NOTICE_CREDITS)
          else fail($sformatf("notice credits overflow: the router holds %0d", notice_held));
      end
      quiet_until_swept: assert (request_credit_seen || rsp_valid !== 1'b1)
        else fail("rsp_valid before the sweep has ended");
      if (!late_reported) begin
        first_credit_in_time: assert (edge_count <= FIRST_CREDIT_EDGE || (request_credit_seen && notice_credit_seen))
          else begin
            fail($sformatf("no credit on a west link by edge %0d after mesh reset", FIRST_CREDIT_EDGE));
            late_reported = 1;
          end
      end

      // Home agent side: a grant counts from edge 3 and may serve a flit in the next cycle
      if (rsp_credit === 1'b1 && edge_count >= 3) begin
        response_held++;
        response_credit_limit: assert (response_held <= RESPONSE_CREDITS)
          else fail($sformatf("the home agent granted %0d credits", response_held));
      end
      if (rsp_valid === 1'b1) begin
        response_credit_held: assert (response_held > 0)
          else fail("rsp_valid without a response credit held");
        if (response_held > 0) response_held--;
      end
    end
  end

  // AHB-LITE SLAVE
  bit   fabric_started = 0;
  logic last_hreadyout = 1'b1;
  logic last_hresp = 1'b0;
  bit   last_valid = 0;

  always @(negedge fclk) begin
    if (!frst_n) begin
      if (fabric_rise_edge > fabric_fall) begin
        fabric_started = 1;
        idle_in_reset: assert (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0)
          else fail($sformatf("AHB slave not idle during fabric reset: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      end
      last_valid = 0;
    end else if (fabric_started) begin
      known_response: assert (!$isunknown({ahb_hreadyout, ahb_hresp}))
        else fail("ahb_hreadyout or ahb_hresp is unknown");
      if (last_valid) begin
        error_second_cycle: assert (!(last_hresp && !last_hreadyout) || (ahb_hresp && ahb_hreadyout))
          else fail("an ERROR response did not end in its second cycle");
        error_first_cycle: assert (!(ahb_hresp && ahb_hreadyout) || (last_hresp && !last_hreadyout))
          else fail("an ERROR response ended without its first cycle");
      end
      last_hreadyout = ahb_hreadyout;
      last_hresp = ahb_hresp;
      last_valid = 1;
    end
  end

endmodule
