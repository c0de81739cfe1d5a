// Dead-block predictor of a bank: two tables, the remaining-life estimate and training.
module sf_bank_predictor
  import sf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_mode,

  // B0
  input  logic                 sweeping,
  input  logic [7:0]           sweep_set,
  input  logic                 ce,
  input  logic                 queue_read,
  input  logic                 bypass_read,
  input  logic                 train_write,
  input  logic [29:0]          queue_region,    // LA[41:12]
  input  logic [29:0]          input_region,

  // B1 and B2
  input  logic                 b1_valid,
  input  logic                 b2_valid,
  output logic [2:0]           b2_new_count,        // 7 - D
  output logic [6:1]           b2_new_at_least,  // count 7 - D never reaches 7

  // B3
  input  logic                 b3_train,
  input  logic                 b3_train_up,
  output logic                 train_pending
);

  localparam logic [2:0] ENTRY_MAX = 3'd7;

  function automatic logic [10:0] reverse11(input logic [10:0] value);
    logic [10:0] result;
    for (int i = 0; i < 11; i++) begin
      result[i] = value[10 - i];
    end
    return result;
  endfunction

  function automatic logic [31:0] step_entry(input logic [31:0] word, input logic [2:0] slot,
                                             input logic up);
    logic [2:0]  entry;
    logic [2:0]  stepped;
    logic [31:0] result;
    entry = word[4 * slot +: 3];
    if (up) begin
      stepped = (entry == ENTRY_MAX) ? entry : entry + 1'b1;
    end else begin
      stepped = (entry == 3'd0) ? entry : entry - 1'b1;
    end
    result = word;
    // A constant select for each slot: the variable-base write becomes a
    // negative-base part-select in synthesis output, which one simulator
    // reads as base zero.
    for (int s = 0; s < 8; s++) begin
      if (slot == 3'(s)) begin
        result[4 * s +: 4] = {1'b0, stepped};
      end
    end
    return result;
  endfunction

  // INDICES
  // Both regions are hashed before the select, so that the arriving lookup sees one mux.
  function automatic logic [21:0] indices_of(input logic [29:0] region);
    logic [10:0] index0;
    logic [10:0] index1;
    index0 = region[10:0] ^ region[21:11] ^ {3'b000, region[29:22]};
    index1 = region[21:11] ^ reverse11(region[10:0]) ^ {region[29:22], 3'b000};
    return {index1, index0};
  endfunction

  logic        read;
  logic [21:0] queue_indices;
  logic [21:0] input_indices;

  assign read = queue_read || bypass_read;
  assign queue_indices = indices_of(queue_region);
  assign input_indices = indices_of(input_region);

  // TABLES
  logic        train_valid;
  logic [7:0]  train_addr [2];
  logic [31:0] train_data [2];
  logic [31:0] rdata [2];
  logic [10:0] index [2];

  assign index[0] = bypass_read ? input_indices[10:0] : queue_indices[10:0];
  assign index[1] = bypass_read ? input_indices[21:11] : queue_indices[21:11];

  for (genvar t = 0; t < 2; t++) begin : g_table
    logic [7:0]  addr;
    logic [31:0] wdata;

    always_comb begin
      if (sweeping) begin
        addr = sweep_set;
      end else if (queue_read) begin
        addr = queue_indices[11 * t + 3 +: 8];
      end else if (bypass_read) begin
        addr = input_indices[11 * t + 3 +: 8];
      end else begin
        addr = train_addr[t];
      end
    end

    assign wdata = sweeping ? PRED_RESET_WORD : train_data[t];

    sf_pred_ram u_ram (
      .clk  (clk),
`ifdef SF_LP
      .scan_mode(scan_mode),
`endif
      .ce   (ce),
      .we   (!read),
      .addr (addr),
      .wdata(wdata),
      .rdata(rdata[t])
    );
  end

  // B1: ESTIMATE
  logic [10:0] b1_index [2];
  logic [10:0] b2_index [2];
  logic [10:0] b3_index [2];
  logic [31:0] b2_word [2];
  logic [31:0] b3_word [2];
  logic        b1_gclk;
  logic        b2_gclk;
  logic        b3_gclk;

  sf_clock_gate u_b1_gate (
    .clk      (clk),
    .en       (read),
    .scan_mode(scan_mode),
    .gclk     (b1_gclk)
  );

  always_ff @(posedge b1_gclk) begin
    b1_index <= index;
  end

  logic [2:0] entry0;
  logic [2:0] entry1;
  logic [3:0] sum;
  logic [2:0] life;

  assign entry0 = rdata[0][4 * b1_index[0][2:0] +: 3];
  assign entry1 = rdata[1][4 * b1_index[1][2:0] +: 3];
  assign sum = {1'b0, entry0} + {1'b0, entry1};

  always_comb begin
    if (sum == 4'd0) begin
      life = 3'd1;
    end else if (sum > 4'd7) begin
      life = 3'd7;
    end else begin
      life = sum[2:0];
    end
  end

  sf_clock_gate u_b2_gate (
    .clk      (clk),
    .en       (b1_valid),
    .scan_mode(scan_mode),
    .gclk     (b2_gclk)
  );

  always_ff @(posedge b2_gclk) begin
    b2_new_count <= ~life;
    for (int k = 1; k < 7; k++) begin
      b2_new_at_least[k] <= (~life >= 3'(k));
    end
    b2_index <= b1_index;
    b2_word <= rdata;
  end

  // B3: TRAINING
  // One training write waits at a time and a later one is dropped, because training is best effort.
  sf_clock_gate u_b3_gate (
    .clk      (clk),
    .en       (b2_valid),
    .scan_mode(scan_mode),
    .gclk     (b3_gclk)
  );

  always_ff @(posedge b3_gclk) begin
    b3_index <= b2_index;
    b3_word <= b2_word;
  end

  logic take;

  assign take = b3_train && (!train_valid || train_write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_valid <= 1'b0;
    end else if (take) begin
      train_valid <= 1'b1;
    end else if (train_write) begin
      train_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      for (int t = 0; t < 2; t++) begin
        train_addr[t] <= b3_index[t][10:3];
        train_data[t] <= step_entry(b3_word[t], b3_index[t][2:0], b3_train_up);
      end
    end
  end

  assign train_pending = train_valid;

  // CHECKS
  // An unknown address on an enabled table is reported here, where it starts, rather than as
  // the unknown entries that the macro model leaves behind.
  for (genvar t = 0; t < 2; t++) begin : g_check
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!$isunknown(ce) && !(ce && $isunknown({read, g_table[t].addr})))
          else $error("predictor table %0d enabled with an unknown address", t);
      end
    end
  end

endmodule
