// Merge of one half-die's four bank response queues into one stream.
module sf_top_half_merge #(
  parameter int FIRST_BANK = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,
  input  logic [3:0]       rs_valid,
  input  logic [3:0][118:0] rs_data,
  output logic [3:0]       rs_credit,
  output logic             out_valid,
  output logic [121:0]     out_data,   // {bank, response}
  input  logic             out_taken
);

  // Slot k holds bank FIRST_BANK + k[0] + 4 * k[1]
  function automatic logic [2:0] bank_of_slot(input logic [1:0] slot);
    return 3'(FIRST_BANK) + {slot[1], 1'b0, slot[0]};
  endfunction

  // QUEUES
  logic [3:0]        head_valid;
  logic [3:0][118:0] head_data;
  logic [3:0]        take;

  for (genvar slot = 0; slot < 4; slot++) begin : g_queue
    sf_top_rsp_queue u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_mode  (scan_mode),
      .in_valid   (rs_valid[slot]),
      .in_data    (rs_data[slot]),
      .head_valid (head_valid[slot]),
      .head_data  (head_data[slot]),
      .take       (take[slot]),
      .rs_credit  (rs_credit[slot])
    );
  end

  // ROUND ROBIN
  // The bank valids arrive late from the partitions, so the pick is one-hot
  // and its priority masks come from the registered first slot. The output
  // register stall reaches only the load enable, not the 119-bit select.
  logic [3:0] first_slot;    // one-hot, highest priority
  logic [3:0][3:0] ahead;    // ahead[k][j]: slot j comes before slot k
  logic [3:0] pick;
  logic       load;

  always_comb begin
    ahead = '0;
    for (int first = 0; first < 4; first++) begin
      for (int slot = 0; slot < 4; slot++) begin
        for (int other = 0; other < 4; other++) begin
          if ((other + 4 - first) % 4 < (slot + 4 - first) % 4) begin
            ahead[slot][other] = ahead[slot][other] | first_slot[first];
          end
        end
      end
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_pick
    assign pick[slot] = head_valid[slot] & ~|(head_valid & ahead[slot]);
  end

  assign load = (~out_valid | out_taken) & (|head_valid);
  assign take = pick & {4{load}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_slot <= 4'b0001;
      out_valid <= 1'b0;
    end else begin
      if (load) begin
        first_slot <= {pick[2:0], pick[3]};
      end
      out_valid <= load | (out_valid & ~out_taken);
    end
  end

  // STREAM REGISTER
  logic         out_clk;
  logic [121:0] chosen;

  always_comb begin
    chosen = '0;
    for (int slot = 0; slot < 4; slot++) begin
      chosen = chosen | ({bank_of_slot(2'(slot)), head_data[slot]} & {122{pick[slot]}});
    end
  end

  sf_clock_gate u_gate_out (
    .clk       (clk),
    .en        (load),
    .scan_mode (scan_mode),
    .gclk      (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= chosen;
  end

endmodule
