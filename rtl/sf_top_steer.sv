// Bank steering of lookups and notices onto the two half-die buses.
module sf_top_steer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        link_open,
  input  logic        req_valid,
  input  logic [63:5] req_flit,
  input  logic        evn_valid,
  input  logic [46:5] evn_flit,
  output logic [7:0]  lk_valid,
  output logic [55:0] west_lookup,  // {txn, excl, module, LA[41:8]}
  output logic [55:0] east_lookup,
  output logic [7:0]  ev_valid,
  output logic [38:0] west_notice,  // {module, LA[41:8]}
  output logic [38:0] east_notice
);

  function automatic logic [2:0] bank_of(input logic [41:5] line);
    logic [2:0] bank;
    bank = {2'b00, line[41]};
    for (int group = 0; group < 12; group++) begin
      bank = bank ^ line[3*group+5 +: 3];
    end
    return bank;
  endfunction

  // HASH
  logic       take_lookup;
  logic       take_notice;
  logic [2:0] lookup_bank;
  logic [2:0] notice_bank;
  logic [55:0] lookup_bus;
  logic [38:0] notice_bus;

  assign take_lookup = req_valid & link_open;
  assign take_notice = evn_valid & link_open;
  assign lookup_bank = bank_of(req_flit[41:5]);
  assign notice_bank = bank_of(evn_flit[41:5]);
  assign lookup_bus = {req_flit[63:48], req_flit[47], req_flit[46:42], req_flit[41:8]};
  assign notice_bus = {evn_flit[46:42], evn_flit[41:8]};

  // BANK VALIDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_valid <= '0;
      ev_valid <= '0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        lk_valid[bank] <= take_lookup & (lookup_bank == 3'(bank));
        ev_valid[bank] <= take_notice & (notice_bank == 3'(bank));
      end
    end
  end

  // HALF BUSES
  // Banks 0, 1, 4 and 5 sit in the west half, so bank bit 1 picks the half.
  // The buses are reset so that the partitions never see an unknown input.
  logic west_lookup_clk;
  logic east_lookup_clk;
  logic west_notice_clk;
  logic east_notice_clk;

  sf_clock_gate u_gate_west_lookup (
    .clk       (clk),
    .en        ((take_lookup & ~lookup_bank[1]) | ~rst_n),
    .scan_mode (scan_mode),
    .gclk      (west_lookup_clk)
  );

  sf_clock_gate u_gate_east_lookup (
    .clk       (clk),
    .en        ((take_lookup & lookup_bank[1]) | ~rst_n),
    .scan_mode (scan_mode),
    .gclk      (east_lookup_clk)
  );

  sf_clock_gate u_gate_west_notice (
    .clk       (clk),
    .en        ((take_notice & ~notice_bank[1]) | ~rst_n),
    .scan_mode (scan_mode),
    .gclk      (west_notice_clk)
  );

  sf_clock_gate u_gate_east_notice (
    .clk       (clk),
    .en        ((take_notice & notice_bank[1]) | ~rst_n),
    .scan_mode (scan_mode),
    .gclk      (east_notice_clk)
  );

  always_ff @(posedge west_lookup_clk) begin
    if (!rst_n) begin
      west_lookup <= '0;
    end else begin
      west_lookup <= lookup_bus;
    end
  end

  always_ff @(posedge east_lookup_clk) begin
    if (!rst_n) begin
      east_lookup <= '0;
    end else begin
      east_lookup <= lookup_bus;
    end
  end

  always_ff @(posedge west_notice_clk) begin
    if (!rst_n) begin
      west_notice <= '0;
    end else begin
      west_notice <= notice_bus;
    end
  end

  always_ff @(posedge east_notice_clk) begin
    if (!rst_n) begin
      east_notice <= '0;
    end else begin
      east_notice <= notice_bus;
    end
  end

endmodule
