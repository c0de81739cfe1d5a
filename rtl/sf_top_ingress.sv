// West link input registers.
module sf_top_ingress (
  input  logic        clk,
  input  logic        req_valid,
  input  logic [63:5] req_flit,
  input  logic        evn_valid,
  input  logic [46:5] evn_flit,
  output logic        req_valid_q,
  output logic [63:5] req_flit_q,
  output logic        evn_valid_q,
  output logic [46:5] evn_flit_q
);

  // Plain pin flops with no reset or enable, so nothing sits before them.
  // The steering stage ignores the valids until the links are open.
  always_ff @(posedge clk) begin
    req_valid_q <= req_valid;
    req_flit_q <= req_flit;
    evn_valid_q <= evn_valid;
    evn_flit_q <= evn_flit;
  end

endmodule
