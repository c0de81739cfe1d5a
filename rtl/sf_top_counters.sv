// Event counters, each adding one event of all eight banks per cycle.
module sf_top_counters (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_mode,
  input  logic              clear,
  input  logic [7:0][10:0]  evt,
  output logic [10:0][31:0] count,
  output logic [10:0]       carry    // still to be added to count[31:16]
);

  localparam int EVENTS = sf_pkg::EVENTS;

  // EVENT PULSES
  logic [7:0][EVENTS-1:0] evt_q;
  logic [EVENTS-1:0][3:0] step;
  logic [EVENTS-1:0][3:0] step_q;

  always_comb begin
    for (int event_index = 0; event_index < EVENTS; event_index++) begin
      step[event_index] = '0;
      for (int bank = 0; bank < 8; bank++) begin
        step[event_index] = step[event_index] + 4'(evt_q[bank][event_index]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_q <= '0;
      step_q <= '0;
    end else begin
      evt_q <= evt;
      step_q <= step;
    end
  end

  // COUNTERS
  // Each counter adds its step to the low half and carries into the high half
  // one cycle later, to keep the adder short. A reader adds the carry itself.
  for (genvar event_index = 0; event_index < EVENTS; event_index++) begin : g_counter
    logic        counter_clk;
    logic [15:0] low;
    logic [15:0] high;
    logic        low_carry;
    logic [16:0] low_sum;

    assign low_sum = {1'b0, low} + 17'(step_q[event_index]);

    sf_clock_gate u_gate (
      .clk       (clk),
      .en        ((step_q[event_index] != 4'd0) | low_carry | clear | ~rst_n),
      .scan_mode (scan_mode),
      .gclk      (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n || clear) begin
        low <= '0;
        high <= '0;
        low_carry <= 1'b0;
      end else begin
        low <= low_sum[15:0];
        high <= high + 16'(low_carry);
        low_carry <= low_sum[16];
      end
    end

    assign count[event_index] = {high, low};
    assign carry[event_index] = low_carry;
  end

endmodule
