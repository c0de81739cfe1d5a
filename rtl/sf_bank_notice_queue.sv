// Notice queue of a bank, with a count of the lookups that have passed each notice.
module sf_bank_notice_queue
  import sf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_mode,

  input  logic                   push,
  input  logic [LINE_BITS-1:0]   push_line,
  input  logic [4:0]             push_module,
  input  logic                   pop,
  input  logic                   lookup_issued,

  output logic                   empty,
  output logic                   head_starved,    // four lookups have passed the head
  output logic [LINE_BITS-1:0]   head_line,
  output logic [4:0]             head_module,
  output logic [EVN_CREDITS-1:0] head_slot,       // one-hot
  output logic [EVN_CREDITS-1:0] slot_valid,
  output logic [LINE_BITS-1:0]   slot_line [EVN_CREDITS]
);

  localparam int DEPTH = EVN_CREDITS;
  localparam logic [2:0] PASS_LIMIT = 3'd4;

  logic [DEPTH-1:0] head;
  logic [DEPTH-1:0] tail;
  logic [4:0]       module_id [DEPTH];
  logic [2:0]       passed [DEPTH];
  logic [DEPTH-1:0] starved;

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

  assign empty = (slot_valid == '0);
  assign head_slot = head;

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                 write;
    logic                 gclk;
    logic [LINE_BITS-1:0] stored_line;
    logic [4:0]           stored_module;
    logic [2:0]           passed_next;

    assign write = push && tail[i];

    sf_clock_gate u_gate (
      .clk      (clk),
      .en       (write),
      .scan_mode(scan_mode),
      .gclk     (gclk)
    );

    always_ff @(posedge gclk) begin
      stored_line <= push_line;
      stored_module <= push_module;
    end

    assign slot_line[i] = stored_line;
    assign module_id[i] = stored_module;

    always_comb begin
      if (write) begin
        passed_next = '0;
      end else if (lookup_issued && slot_valid[i] && passed[i] != PASS_LIMIT) begin
        passed_next = passed[i] + 1'b1;
      end else begin
        passed_next = passed[i];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[i] <= 1'b0;
        passed[i] <= '0;
        starved[i] <= 1'b0;
      end else begin
        if (write) begin
          slot_valid[i] <= 1'b1;
        end else if (pop && head[i]) begin
          slot_valid[i] <= 1'b0;
        end
        passed[i] <= passed_next;
        starved[i] <= (passed_next == PASS_LIMIT) && !(pop && head[i]);
      end
    end
  end

  // HEAD
  always_comb begin
    head_line = '0;
    head_module = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_line = head_line | (slot_line[i] & {LINE_BITS{head[i]}});
      head_module = head_module | (module_id[i] & {5{head[i]}});
    end
  end

  assign head_starved = |(starved & head & slot_valid);

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && slot_valid == '1))
        else $error("notice queue overflow");
      assert (!(pop && empty))
        else $error("notice queue underflow");
      assert (!(lookup_issued && head_starved))
        else $error("a lookup passed a notice that had waited for four");
    end
  end

endmodule
