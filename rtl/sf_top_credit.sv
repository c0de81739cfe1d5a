// Mesh ready, and return of the request and notice credits.
module sf_top_credit (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] bank_ready,
  input  logic       flit_sent,
  input  logic [7:0] ev_issued,
  output logic       mesh_ready,
  output logic       link_open,
  output logic       req_credit,
  output logic       evn_credit
);

  localparam int REQ_CREDITS = sf_pkg::REQ_CREDITS;
  localparam int EVN_CREDITS = sf_pkg::EVN_CREDITS;

  // MESH READY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mesh_ready <= 1'b0;
    end else begin
      mesh_ready <= &bank_ready;
    end
  end

  // REQUEST CREDITS
  logic [4:0] req_owed;
  logic       req_send;

  assign req_send = mesh_ready & (req_owed != 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_owed <= 5'(REQ_CREDITS);
      req_credit <= 1'b0;
    end else begin
      req_owed <= req_owed - 5'(req_send) + 5'(flit_sent);
      req_credit <= req_send;
    end
  end

  // NOTICE CREDITS
  logic [7:0] issued;
  logic [3:0] issued_count;
  logic [4:0] evn_owed;
  logic       evn_send;

  always_comb begin
    issued_count = '0;
    for (int bank = 0; bank < 8; bank++) begin
      issued_count = issued_count + 4'(issued[bank]);
    end
  end

  assign evn_send = mesh_ready & (evn_owed != 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= '0;
      evn_owed <= 5'(EVN_CREDITS);
      evn_credit <= 1'b0;
    end else begin
      issued <= ev_issued;
      evn_owed <= evn_owed - 5'(evn_send) + 5'(issued_count);
      evn_credit <= evn_send;
    end
  end

  // LINKS OPEN
  // A flit may follow the first credit by one cycle and reaches the steering
  // stage a cycle after that, so the links open two edges after it.
  logic credit_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_seen <= 1'b0;
      link_open <= 1'b0;
    end else begin
      credit_seen <= credit_seen | req_credit;
      link_open <= credit_seen;
    end
  end

  // CHECKS
  req_owed_in_range: assert property (@(posedge clk) disable iff (!rst_n) req_owed <= 5'(REQ_CREDITS));
  evn_owed_in_range: assert property (@(posedge clk) disable iff (!rst_n) evn_owed <= 5'(EVN_CREDITS));

endmodule
