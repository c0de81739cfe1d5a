// Shifts a pseudo-random stream through every scan chain of a netlist and checks what comes out.
module scan_shift #(
  parameter int CHAINS = 12,
  parameter int DEPTH = 4096,          // longest shift that can be recorded
  parameter int MARGIN = 64            // cycles shifted beyond the longest chain
) (
  output logic              mclk,
  output logic              fclk,
  output logic              scan_en,
  output logic              scan_mode,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);
  timeunit 1ns;
  timeprecision 1ps;

  // Shift runs at 100 MHz on mclk. The fabric clock is given a period that is
  // no multiple of it, so that a chain stitched across the clocks cannot pass.
  localparam realtime MCLK_PERIOD = 10.0;
  localparam realtime FCLK_PERIOD = 13.0;
  localparam int CLOCKS = 2;
  localparam int MIN_COMPARED = 32;

  // CHAIN TABLE
  int    length [CHAINS];
  int    inversions [CHAINS];
  int    domain [CHAINS];
  string holder [CHAINS];
  bit    loaded [CHAINS];
  int    cycles [CLOCKS];

  // STREAMS
  logic        sent [CHAINS][DEPTH];
  logic        seen [CHAINS][DEPTH];
  logic [31:0] pattern [CHAINS];
  int          seed;

  initial begin
    mclk = 1'b0;
    forever #(MCLK_PERIOD / 2) mclk = ~mclk;
  end

  initial begin
    fclk = 1'b0;
    forever #(FCLK_PERIOD / 2) fclk = ~fclk;
  end

  task automatic stop_failed(input string reason);
    $display("SCAN FAIL: %s", reason);
    $fatal(1, "scan shift failed");
  endtask

  task automatic read_table();
    string file;
    string line;
    string where;
    int handle;
    int fields;
    int chain;
    int flops;
    int stages;
    int clock;

    if (!$value$plusargs("chains=%s", file)) begin
      stop_failed("no chain table given (+chains=FILE)");
    end
    handle = $fopen(file, "r");
    if (handle == 0) begin
      stop_failed($sformatf("cannot read chain table %s", file));
    end
    while ($fgets(line, handle) > 0) begin
      fields = $sscanf(line, "%d %d %d %d %s", chain, flops, stages, clock, where);
      if (fields != 5) begin
        stop_failed($sformatf("unreadable line in %s: %s", file, line));
      end
      if (chain < 0 || chain >= CHAINS || loaded[chain]) begin
        stop_failed($sformatf("chain %0d in %s is out of range or listed twice", chain, file));
      end
      if (flops < 1 || flops + MARGIN > DEPTH || clock < 0 || clock >= CLOCKS) begin
        stop_failed($sformatf("chain %0d in %s has %0d flops on clock %0d", chain, file, flops, clock));
      end
      loaded[chain] = 1'b1;
      length[chain] = flops;
      inversions[chain] = stages;
      domain[chain] = clock;
      holder[chain] = where;
    end
    $fclose(handle);
    for (int c = 0; c < CHAINS; c++) begin
      if (!loaded[c]) begin
        stop_failed($sformatf("chain %0d is missing from %s", c, file));
      end
    end
  endtask

  // Each chain gets its own 32-bit Galois LFSR, so that neighbouring chains
  // carry unrelated streams.
  function automatic logic [31:0] step(input logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? 32'hA300_0000 : 32'h0);
  endfunction

  // Inputs change and outputs are sampled a quarter period before the rising
  // edge, away from both edges, whatever edge the chain's flops take.
  task automatic shift(input int clock);
    realtime period;
    period = (clock == 0) ? MCLK_PERIOD : FCLK_PERIOD;
    for (int cycle = 0; cycle < cycles[clock]; cycle++) begin
      if (clock == 0) begin
        @(negedge mclk);
      end else begin
        @(negedge fclk);
      end
      #(period / 4);
      for (int c = 0; c < CHAINS; c++) begin
        if (domain[c] == clock) begin
          seen[c][cycle] = scan_out[c];
          pattern[c] = step(pattern[c]);
          scan_in[c] = pattern[c][0];
          sent[c][cycle] = pattern[c][0];
        end
      end
    end
  endtask

  // CHECK
  // The shifted length is the one delay at which the output repeats the input
  // over every remaining cycle, in one polarity.
  function automatic int shifted_length(input int c, output logic inverted);
    int total;
    logic flip;
    bit match;
    total = cycles[domain[c]];
    inverted = 1'bx;
    for (int delay = 1; delay <= total - MIN_COMPARED; delay++) begin
      flip = seen[c][delay] ^ sent[c][0];
      if ($isunknown(flip)) begin
        continue;
      end
      match = 1'b1;
      for (int cycle = delay; cycle < total; cycle++) begin
        if (seen[c][cycle] !== (sent[c][cycle - delay] ^ flip)) begin
          match = 1'b0;
          break;
        end
      end
      if (match) begin
        inverted = flip;
        return delay;
      end
    end
    return -1;
  endfunction

  // A chain can never need more than DEPTH cycles of its clock.
  initial begin
    #((DEPTH + 16) * FCLK_PERIOD);
    stop_failed("time-out while shifting");
  end

  initial begin
    int failed;
    int longest;
    int unknown;
    int measured;
    logic inverted;
    logic expected;
    string verdict;

    scan_en = 1'b1;
    scan_mode = 1'b1;
    scan_in = '0;
    read_table();

    // SHIFT
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    longest = 0;
    cycles = '{default: 0};
    for (int c = 0; c < CHAINS; c++) begin
      pattern[c] = 32'h1234_5678 ^ (seed * 32'h9E37_79B9) ^ (c * 32'h85EB_CA6B);
      if (pattern[c] == 0) begin
        pattern[c] = 32'h1;
      end
      if (length[c] + MARGIN > cycles[domain[c]]) begin
        cycles[domain[c]] = length[c] + MARGIN;
      end
      if (length[c] > longest) begin
        longest = length[c];
      end
    end
    fork
      shift(0);
      shift(1);
    join

    // REPORT
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      unknown = 0;
      for (int cycle = length[c]; cycle < cycles[domain[c]]; cycle++) begin
        if ($isunknown(seen[c][cycle])) begin
          unknown++;
        end
      end
      measured = shifted_length(c, inverted);
      expected = inversions[c] % 2;
      verdict = (measured == length[c] && inverted === expected && unknown == 0) ? "pass" : "FAIL";
      if (verdict != "pass") begin
        failed++;
      end
      $display("chain %3d  %s  %12s  traced %4d flops  shifted %4s  %8s  expected %8s  X after flush %0d  %s",
               c, domain[c] == 0 ? "mclk" : "fclk", holder[c], length[c],
               measured < 0 ? "none" : $sformatf("%0d", measured),
               inverted === 1'b1 ? "inverted" : inverted === 1'b0 ? "true" : "no match",
               expected ? "inverted" : "true", unknown, verdict);
    end
    if (failed != 0) begin
      stop_failed($sformatf("%0d of %0d chains", failed, CHAINS));
    end
    $display("SCAN PASS: %0d chains, longest %0d flops, %0d mclk and %0d fclk cycles shifted",
             CHAINS, longest, cycles[0], cycles[1]);
    $finish;
  end

endmodule
