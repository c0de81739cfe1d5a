// Write buffer of four whole-set images, searched in B1 and drained in write slots.
module sf_bank_write_buffer
  import sf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_mode,

  // insert at the end of B2
  input  logic                   insert,
  input  logic [7:0]             insert_set,
  input  logic [WAYS-1:0]        insert_mask,
  input  logic [WAYS-1:0][63:0]  insert_image,    // per way: [62:0] word, [63] failed

  // search: the set read in B0, used in B1
  input  logic [7:0]             search_set,
  input  logic [7:0]             search_set_input,  // the arriving lookup's
  input  logic                   search_input,
  output logic                   fwd_hit,
  output logic [WAYS-1:0][63:0]  fwd_image,

  // drain of the oldest entry
  input  logic                   drain,
  output logic                   head_ready,      // the oldest entry can drain in this slot
  output logic [2:0]             count,
  output logic [7:0]             head_set,
  output logic [WAYS-1:0]        head_mask,
  output logic [WAYS-1:0][63:0]  head_data       // macro words with parity
);

  localparam int DEPTH = 4;

  logic [1:0]              head;
  logic [1:0]              tail;
  logic [DEPTH-1:0]        valid;
  logic [DEPTH-1:0]        newest;      // youngest entry of its set
  logic [7:0]              set [DEPTH];
  logic [WAYS-1:0]         mask [DEPTH];
  logic [WAYS-1:0][63:0]   image [DEPTH];
  logic [DEPTH-1:0]        hit;         // for the operation in B1
  logic [WAYS-1:0]         head_parity;
  logic                    head_settled;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (insert) begin
        tail <= tail + 1'b1;
      end
      if (drain) begin
        head <= head + 1'b1;
      end
      count <= count + {2'b00, insert} - {2'b00, drain};
    end
  end

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic write;
    logic gclk;

    assign write = insert && (tail == 2'(i));

    sf_clock_gate u_gate (
      .clk      (clk),
      .en       (write),
      .scan_mode(scan_mode),
      .gclk     (gclk)
    );

    logic [7:0]            stored_set;
    logic [WAYS-1:0]       stored_mask;
    logic [WAYS-1:0][63:0] stored_image;

    always_ff @(posedge gclk) begin
      stored_set <= insert_set;
      stored_mask <= insert_mask;
      stored_image <= insert_image;
    end

    assign set[i] = stored_set;
    assign mask[i] = stored_mask;
    assign image[i] = stored_image;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[i] <= 1'b0;
        newest[i] <= 1'b0;
      end else if (write) begin
        valid[i] <= 1'b1;
        newest[i] <= 1'b1;
      end else begin
        if (drain && head == 2'(i)) begin
          valid[i] <= 1'b0;
        end
        if (insert && set[i] == insert_set) begin
          newest[i] <= 1'b0;
        end
      end
    end

    // The search is made in B0 against the entries as they will stand in B1, so that B1
    // starts with a registered select.
    logic newest_next;
    logic [7:0] set_next;
    logic hit_queue;
    logic hit_input;

    assign newest_next = write || (valid[i] && newest[i] && !(insert && set[i] == insert_set));
    assign set_next = write ? insert_set : set[i];
    assign hit_queue = newest_next && (set_next == search_set);
    assign hit_input = newest_next && (set_next == search_set_input);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hit[i] <= 1'b0;
      end else begin
        hit[i] <= search_input ? hit_input : hit_queue;
      end
    end
  end

  // SEARCH
  // At most one valid entry of a set is the newest, so the hits are one-hot. A drain never
  // happens in the slot of a read, so it cannot take an entry away from under a hit.
  always_comb begin
    fwd_image = '0;
    for (int i = 0; i < DEPTH; i++) begin
      fwd_image = fwd_image | (image[i] & {(WAYS * 64){hit[i]}});
    end
  end

  assign fwd_hit = |hit;

  // DRAIN
  // The parity of the oldest entry is registered a cycle ahead of its drain, so that a drain
  // only selects words. It is good once the head has stood still for a cycle, which rules out
  // two drains in a row; reads and drains alternate at full rate anyway. A failed way is
  // written back with its bad parity.
  assign head_set = set[head];
  assign head_mask = mask[head];
  assign head_ready = valid[head] && head_settled;

  always_ff @(posedge clk) begin
    for (int w = 0; w < WAYS; w++) begin
      head_parity[w] <= (^image[head][w][62:0]) ^ image[head][w][63];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_settled <= 1'b0;
    end else begin
      head_settled <= !drain && !(insert && tail == head);
    end
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_drain
    assign head_data[w] = {head_parity[w], image[head][w][62:0]};
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(insert && count == 3'(DEPTH) && !drain))
        else $error("write buffer overflow");
      assert (!(drain && !head_ready))
        else $error("write buffer drained before its parity was ready");
      assert ($onehot0(hit))
        else $error("two newest write-buffer entries of one set");
    end
  end

endmodule
