// Lookup queue of a bank, with the notices that each lookup must wait for.
module sf_bank_lookup_queue
  import sf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_mode,

  input  logic                   push,
  input  logic [LINE_BITS-1:0]   push_line,
  input  logic [4:0]             push_module,
  input  logic                   push_excl,
  input  logic [TXN_BITS-1:0]    push_txn,
  input  logic [EVN_CREDITS-1:0] fresh_hazard,  // notice slots that the lookup pushed last cycle waits for
  input  logic                   pop,
  input  logic                   notice_issue,
  input  logic [EVN_CREDITS-1:0] notice_slot,   // one-hot head of the notice queue

  output logic                   empty,
  output logic                   head_ready,
  output logic [LINE_BITS-1:0]   head_line,
  output logic [4:0]             head_module,
  output logic                   head_excl,
  output logic [TXN_BITS-1:0]    head_txn
);

  localparam int DEPTH = REQ_CREDITS;
  localparam int DATA_BITS = LINE_BITS + 5 + 1 + TXN_BITS;

  logic [DEPTH-1:0]       head;        // one-hot
  logic [DEPTH-1:0]       tail;        // one-hot
  logic [DEPTH-1:0]       valid;
  logic [DEPTH-1:0]       fresh;       // pushed last cycle, hazard not yet known
  logic [DEPTH-1:0]       ready;
  logic [DATA_BITS-1:0]   data [DEPTH];
  logic [EVN_CREDITS-1:0] hazard [DEPTH];
  logic [DATA_BITS-1:0]   head_data;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= DEPTH'(1);
      tail <= DEPTH'(1);
    end else begin
      if (push) begin
        tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
      end
      if (pop) begin
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
      end
    end
  end

  assign empty = (valid == '0);

  // ENTRIES
  // A lookup can issue from the queue from the second cycle after it arrived, once its hazard
  // mask is known; ready is kept registered so that the issue choice reads one flop per entry.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                   write;
    logic                   leave;
    logic                   gclk;
    logic [DATA_BITS-1:0]   stored;
    logic [EVN_CREDITS-1:0] hazard_next;

    assign write = push && tail[i];
    assign leave = pop && head[i];

    sf_clock_gate u_gate (
      .clk      (clk),
      .en       (write),
      .scan_mode(scan_mode),
      .gclk     (gclk)
    );

    always_ff @(posedge gclk) begin
      stored <= {push_line, push_module, push_excl, push_txn};
    end

    assign data[i] = stored;

    always_comb begin
      if (fresh[i]) begin
        hazard_next = fresh_hazard;
      end else if (notice_issue) begin
        hazard_next = hazard[i] & ~notice_slot;
      end else begin
        hazard_next = hazard[i];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[i] <= 1'b0;
        fresh[i] <= 1'b0;
        ready[i] <= 1'b0;
        hazard[i] <= '0;
      end else begin
        if (write) begin
          valid[i] <= 1'b1;
        end else if (leave) begin
          valid[i] <= 1'b0;
        end
        fresh[i] <= write;
        hazard[i] <= hazard_next;
        ready[i] <= valid[i] && !leave && !write && (hazard_next == '0);
      end
    end
  end

  // HEAD
  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | (data[i] & {DATA_BITS{head[i]}});
    end
  end

  assign head_ready = |(ready & head);
  assign {head_line, head_module, head_excl, head_txn} = head_data;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && valid == '1))
        else $error("lookup queue overflow");
      assert (!(pop && !head_ready))
        else $error("lookup popped before it was ready");
    end
  end

endmodule
