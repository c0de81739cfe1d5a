// Victim choice of a full set: the first valid way of the highest count at or after the pointer.
module sf_bank_victim
  import sf_pkg::*;
(
  input  logic [WAYS-1:0]       valid,
  input  logic [WAYS-1:0][7:1]  at_least,     // count >= k, one bit per level
  input  logic [3:0]            pointer,
  output logic [WAYS-1:0]       pick,
  output logic [3:0]            next_pointer
);

  // HIGHEST COUNT
  // Thermometer counts turn the maximum into one OR per level and a one-hot level select.
  logic [7:1]      level_any;
  logic [7:1]      level_top;
  logic            level_none;
  logic [WAYS-1:0] candidate;

  for (genvar k = 1; k < 8; k++) begin : g_level
    logic [WAYS-1:0] reach;

    for (genvar w = 0; w < WAYS; w++) begin : g_way
      assign reach[w] = valid[w] && at_least[w][k];
    end

    assign level_any[k] = |reach;
  end

  assign level_top[7] = level_any[7];
  for (genvar k = 1; k < 7; k++) begin : g_top
    assign level_top[k] = level_any[k] && !level_any[k + 1];
  end
  assign level_none = !level_any[1];

  for (genvar w = 0; w < WAYS; w++) begin : g_candidate
    assign candidate[w] = valid[w] && (level_none || |(level_top & at_least[w]));
  end

  // FIRST AT OR AFTER THE POINTER
  // The candidates after the pointer sit below a second copy of all of them, so one
  // lowest-bit search over both halves does the wrap.
  logic [WAYS-1:0]     after;
  logic [2*WAYS-1:0]   search;
  logic [2*WAYS-1:0]   first;

  for (genvar w = 0; w < WAYS; w++) begin : g_after
    assign after[w] = (4'(w) >= pointer);
  end

  assign search = {candidate, candidate & after};

  for (genvar i = 0; i < 2 * WAYS; i++) begin : g_first
    if (i == 0) begin : g_lowest
      assign first[i] = search[i];
    end else begin : g_upper
      assign first[i] = search[i] && !(|search[i-1:0]);
    end
  end

  assign pick = first[WAYS-1:0] | first[2*WAYS-1:WAYS];

  // POINTER PAST THE VICTIM
  always_comb begin
    next_pointer = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (pick[w]) begin
        next_pointer = next_pointer | ((w == WAYS - 1) ? 4'd0 : 4'(w + 1));
      end
    end
  end

endmodule
