// Response queue of one bank, passed straight through while empty.
module sf_top_rsp_queue #(
  parameter int WIDTH = 119
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             take,
  output logic             rs_credit
);

  localparam int DEPTH = sf_pkg::BANK_RSP_SLOTS;

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [1:0] write_slot;
  logic [1:0] read_slot;
  logic [2:0] used;
  logic       empty;
  logic       push;
  logic       pop;

  // HEAD
  assign empty = (used == 3'd0);
  assign head_valid = in_valid | ~empty;
  assign head_data = empty ? in_data : entry[read_slot];

  // A response that finds the queue empty and is taken at once is never written.
  assign pop = take & ~empty;
  assign push = in_valid & ~(take & empty);

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
      used <= '0;
      rs_credit <= 1'b0;
    end else begin
      write_slot <= write_slot + 2'(push);
      read_slot <= read_slot + 2'(pop);
      used <= used + 3'(push) - 3'(pop);
      rs_credit <= take;
    end
  end

  // STORAGE
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic             slot_write;
    logic             slot_clk;
    logic [WIDTH-1:0] stored;

    assign slot_write = push & (write_slot == 2'(slot));

    sf_clock_gate u_gate (
      .clk       (clk),
      .en        (slot_write),
      .scan_mode (scan_mode),
      .gclk      (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= in_data;
    end

    assign entry[slot] = stored;
  end

  // CHECKS
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && used == 3'(DEPTH)));
  no_underflow: assert property (@(posedge clk) disable iff (!rst_n) !(take && !head_valid));
  within_depth: assert property (@(posedge clk) disable iff (!rst_n) used <= 3'(DEPTH));

endmodule
