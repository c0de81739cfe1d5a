// Top whose AHB response flag passes through an error register that has no reset.
module kythira_sf_unreset_output (
  input  logic         mclk,
  input  logic         mrst_n,
  input  logic         fclk,
  input  logic         frst_n,
  input  logic         req_valid,
  input  logic [95:0]  req_flit,
  output logic         req_credit,
  input  logic         evn_valid,
  input  logic [63:0]  evn_flit,
  output logic         evn_credit,
  output logic         rsp_valid,
  output logic [127:0] rsp_flit,
  input  logic         rsp_credit,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [103:0] scan_in,
  output logic [103:0] scan_out
);

  logic hresp;
  logic error_second;

  kythira_sf u_top (
    .*,
    .ahb_hresp (hresp)
  );

  // The second cycle of an ERROR response is held in a register that only
  // its own first cycle sets, so it stays unknown from power-on on an idle bus.
  always_ff @(posedge fclk) begin
    if (hresp && !ahb_hreadyout) begin
      error_second <= 1'b1;
    end else if (error_second) begin
      error_second <= 1'b0;
    end
  end

  assign ahb_hresp = hresp | error_second;

endmodule
