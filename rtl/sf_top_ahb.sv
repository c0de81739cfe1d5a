// AHB-Lite slave with the fabric registers and the fabric side of the mesh handshake.
module sf_top_ahb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  input  logic        mesh_released,        // mesh reset, synchronized into fclk
  input  logic        mesh_ready,           // mclk flop
  output logic        hs_req,
  output logic [4:0]  hs_index,
  output logic        hs_write,
  output logic [31:0] hs_wdata,
  input  logic        hs_ack,               // mclk flop
  input  logic [31:0] hs_rdata              // mclk flop, steady while hs_ack is up
);

  localparam logic [31:0] ID_VALUE = 32'h4B53_4631;
  localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'(sf_pkg::EVN_CREDITS), 8'(sf_pkg::REQ_CREDITS), 4'(sf_pkg::BANKS), 4'(sf_pkg::WAYS)};
  localparam logic [4:0] INDEX_ENTRY_CMD = 5'd2;

  typedef enum logic [1:0] {
    MESH_IDLE,
    MESH_CAPTURE,
    MESH_START,
    MESH_REQUEST
  } mesh_state_t;

  // SYNCHRONIZERS
  // mesh_released falls as soon as the mesh reset is asserted, and stays low
  // until long after mesh_ready has fallen, so their product never passes
  // a stale ready. Both pass a synchronizer because the fall is asynchronous.
  logic released_seen;
  logic ready_seen;
  logic mesh_up;
  logic ack_seen;

  sf_sync u_released_sync (
    .clk (clk),
    .d   (mesh_released),
    .q   (released_seen)
  );

  sf_sync u_ready_sync (
    .clk (clk),
    .d   (mesh_ready),
    .q   (ready_seen)
  );

  assign mesh_up = released_seen & ready_seen;

  sf_sync u_ack_sync (
    .clk (clk),
    .d   (hs_ack),
    .q   (ack_seen)
  );

  // ADDRESS DECODE
  logic address_phase;
  logic fabric_hit;
  logic mesh_control_hit;
  logic mesh_counter_hit;
  logic writable;
  logic access_error;

  assign address_phase = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign fabric_hit = (ahb_haddr[11:4] == 8'h00);
  assign mesh_control_hit = (ahb_haddr[11:5] == 7'b0001_000) & (ahb_haddr[4:2] <= 3'd5);
  assign mesh_counter_hit = (ahb_haddr[11:6] == 6'b0001_01) & (ahb_haddr[5:2] <= 4'd10);
  assign writable = (fabric_hit & (ahb_haddr[3:2] == 2'd3)) | (mesh_control_hit & (ahb_haddr[4:2] <= 3'd2));
  assign access_error = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00) | ~(fabric_hit | mesh_control_hit | mesh_counter_hit) | (ahb_hwrite & ~writable);

  // FABRIC REGISTERS
  logic [31:0] scratch;
  logic        scratch_write;
  logic [31:0] scratch_value;
  logic [31:0] fabric_value;

  // A read right behind a SCRATCH write sees the data of that write.
  assign scratch_value = scratch_write ? ahb_hwdata : scratch;

  always_comb begin
    case (ahb_haddr[3:2])
      2'd0: fabric_value = ID_VALUE;
      2'd1: fabric_value = CONFIG_VALUE;
      2'd2: fabric_value = {31'd0, mesh_up};
      default: fabric_value = scratch_value;
    endcase
  end

  // TRANSFER CONTROL
  mesh_state_t mesh_state;
  mesh_state_t mesh_state_next;
  logic        hreadyout_next;
  logic        hresp_next;
  logic        load_rdata;
  logic [31:0] rdata_next;
  logic        req_next;
  logic        capture_address;
  logic        scratch_write_next;
  logic        bad_way;

  assign bad_way = hs_write & (hs_index == INDEX_ENTRY_CMD) & (ahb_hwdata[19:16] >= 4'(sf_pkg::WAYS));

  always_comb begin
    mesh_state_next = mesh_state;
    hreadyout_next = 1'b1;
    hresp_next = 1'b0;
    load_rdata = 1'b0;
    rdata_next = fabric_value;
    req_next = hs_req;
    capture_address = 1'b0;
    scratch_write_next = 1'b0;

    if (!ahb_hreadyout && ahb_hresp) begin
      // second cycle of ERROR
      hresp_next = 1'b1;
    end else if (mesh_state == MESH_CAPTURE) begin
      hreadyout_next = 1'b0;
      if (!mesh_up || bad_way) begin
        hresp_next = 1'b1;
        mesh_state_next = MESH_IDLE;
      end else if (!ack_seen) begin
        req_next = 1'b1;
        mesh_state_next = MESH_REQUEST;
      end else begin
        mesh_state_next = MESH_START;
      end
    end else if (mesh_state == MESH_START) begin
      hreadyout_next = 1'b0;
      if (!mesh_up) begin
        hresp_next = 1'b1;
        mesh_state_next = MESH_IDLE;
      end else if (!ack_seen) begin
        req_next = 1'b1;
        mesh_state_next = MESH_REQUEST;
      end
    end else if (mesh_state == MESH_REQUEST) begin
      if (!mesh_up) begin
        hreadyout_next = 1'b0;
        hresp_next = 1'b1;
        req_next = 1'b0;
        mesh_state_next = MESH_IDLE;
      end else if (ack_seen) begin
        load_rdata = ~hs_write;
        rdata_next = hs_rdata;
        req_next = 1'b0;
        mesh_state_next = MESH_IDLE;
      end else begin
        hreadyout_next = 1'b0;
      end
    end else if (address_phase) begin
      if (access_error || (!fabric_hit && !mesh_up)) begin
        hreadyout_next = 1'b0;
        hresp_next = 1'b1;
      end else if (!fabric_hit) begin
        hreadyout_next = 1'b0;
        capture_address = 1'b1;
        mesh_state_next = MESH_CAPTURE;
      end else if (ahb_hwrite) begin
        scratch_write_next = 1'b1;
      end else begin
        load_rdata = 1'b1;
      end
    end
  end

  // RESPONSE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      mesh_state <= MESH_IDLE;
      hs_req <= 1'b0;
      scratch_write <= 1'b0;
    end else begin
      ahb_hreadyout <= hreadyout_next;
      ahb_hresp <= hresp_next;
      if (load_rdata) begin
        ahb_hrdata <= rdata_next;
      end
      mesh_state <= mesh_state_next;
      hs_req <= req_next;
      scratch_write <= scratch_write_next;
    end
  end

  // SCRATCH
  logic scratch_clk;

  sf_clock_gate u_gate_scratch (
    .clk       (clk),
    .en        (scratch_write | ~rst_n),
    .scan_mode (scan_mode),
    .gclk      (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else begin
      scratch <= ahb_hwdata;
    end
  end

  // HANDSHAKE DATA
  // No reset here: a fabric reset drops the request but leaves these steady,
  // so a mesh side that still sees the request reads consistent data.
  always_ff @(posedge clk) begin
    if (capture_address) begin
      hs_index <= ahb_haddr[6:2];
      hs_write <= ahb_hwrite;
    end
    if (mesh_state == MESH_CAPTURE && hs_write) begin
      hs_wdata <= ahb_hwdata;
    end
  end

endmodule
