// Mesh-domain registers, reached from the fabric side by a four-phase handshake.
module sf_top_mesh_regs (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_mode,
  input  logic              mesh_ready,
  input  logic              hs_req,      // fabric flop, synchronized here
  input  logic [4:0]        hs_index,    // word offset from 0x100
  input  logic              hs_write,
  input  logic [31:0]       hs_wdata,
  output logic              hs_ack,
  output logic [31:0]       hs_rdata,
  input  logic [10:0][31:0] count,
  input  logic [10:0]       carry,
  output logic              counter_clear,
  output logic [7:0]        mt_valid,
  output logic [7:0]        mt_set,
  output logic [3:0]        mt_way,
  output logic              mt_hi,
  input  logic [7:0]        mt_done,
  input  logic [7:0][31:0]  mt_data,
  input  logic [7:0]        mt_failed,
  output logic [7:0]        inj_arm,
  output logic [11:0]       inj_mask,
  input  logic [7:0]        inj_taken
);

  localparam logic [4:0] INDEX_CTRL = 5'd0;
  localparam logic [4:0] INDEX_INJECT = 5'd1;
  localparam logic [4:0] INDEX_ENTRY_CMD = 5'd2;
  localparam logic [4:0] INDEX_ENTRY_LO = 5'd3;
  localparam logic [4:0] INDEX_ENTRY_HI = 5'd4;
  localparam logic [4:0] INDEX_ENTRY_STATUS = 5'd5;
  localparam logic [4:0] INDEX_COUNTERS = 5'd16;

  typedef enum logic [2:0] {
    IDLE,
    READ_SUM,
    READ_LO,
    READ_HI,
    ACKED
  } state_t;

  // REQUEST SYNCHRONIZER
  // The fabric holds index, write and data steady while its request is up,
  // so they are sampled only once the synchronized request is seen.
  logic req_seen;

  sf_sync u_req_sync (
    .clk (clk),
    .d   (hs_req),
    .q   (req_seen)
  );

  // REGISTERS
  state_t      state;
  logic        aborted;
  logic [2:0]  inj_bank;
  logic        inj_armed;
  logic [2:0]  entry_bank;
  logic [31:0] entry_lo;
  logic [31:0] entry_hi;
  logic        entry_failed;

  logic        start;
  logic        entry_done;
  logic [31:0] entry_data;
  logic        entry_data_failed;
  logic [31:0] read_value;
  logic        read_carry;
  logic [31:0] snapshot;
  logic        snapshot_carry;
  logic        write_inject;
  logic        inj_taken_here;

  // A request still up from before a short mesh reset can reach here while
  // the banks sweep, and they would never answer an entry read, so nothing
  // starts before the sweep ends. By then the fabric side has dropped it.
  assign start = (state == IDLE) & req_seen & mesh_ready;
  assign entry_done = |(mt_done & (8'd1 << entry_bank));
  assign entry_data = mt_data[entry_bank];
  assign entry_data_failed = mt_failed[entry_bank];
  assign write_inject = start & hs_write & (hs_index == INDEX_INJECT);
  assign inj_taken_here = |(inj_taken & (8'd1 << inj_bank));

  always_comb begin
    read_value = '0;
    read_carry = 1'b0;
    case (hs_index)
      INDEX_INJECT: read_value = {inj_armed, 15'd0, inj_mask, 1'b0, inj_bank};
      INDEX_ENTRY_CMD: read_value = {12'd0, mt_way, 4'd0, mt_set, 1'b0, entry_bank};
      INDEX_ENTRY_LO: read_value = entry_lo;
      INDEX_ENTRY_HI: read_value = entry_hi;
      INDEX_ENTRY_STATUS: read_value = {31'd0, entry_failed};
      default: begin
        for (int counter = 0; counter < 11; counter++) begin
          if (hs_index == INDEX_COUNTERS + 5'(counter)) begin
            read_value = count[counter];
            read_carry = carry[counter];
          end
        end
      end
    endcase
  end

  // HANDSHAKE
  // An entry read runs to its end even when the request drops, as after a
  // fabric reset. It then returns to idle without an acknowledge, so a later
  // request never takes its data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      aborted <= 1'b0;
      hs_ack <= 1'b0;
      mt_valid <= '0;
      mt_hi <= 1'b0;
      counter_clear <= 1'b0;
    end else begin
      mt_valid <= '0;
      counter_clear <= 1'b0;
      case (state)
        IDLE: begin
          aborted <= 1'b0;
          if (start) begin
            if (hs_write && hs_index == INDEX_ENTRY_CMD) begin
              mt_valid <= 8'd1 << hs_wdata[2:0];
              mt_hi <= 1'b0;
              state <= READ_LO;
            end else if (hs_write) begin
              counter_clear <= (hs_index == INDEX_CTRL) & hs_wdata[0];
              hs_ack <= 1'b1;
              state <= ACKED;
            end else begin
              state <= READ_SUM;
            end
          end
        end
        READ_SUM: begin
          hs_ack <= 1'b1;
          state <= ACKED;
        end
        READ_LO: begin
          aborted <= aborted | ~req_seen;
          if (entry_done) begin
            mt_valid <= 8'd1 << entry_bank;
            mt_hi <= 1'b1;
            state <= READ_HI;
          end
        end
        READ_HI: begin
          aborted <= aborted | ~req_seen;
          if (entry_done) begin
            if (aborted || !req_seen) begin
              state <= IDLE;
            end else begin
              hs_ack <= 1'b1;
              state <= ACKED;
            end
          end
        end
        default: begin
          if (!req_seen) begin
            hs_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // READ DATA
  // A read takes a snapshot first and adds a counter's pending carry in the
  // next cycle, so that the value is exact while the counter runs.
  logic read_clk;
  logic entry_clk;
  logic load_entry;

  logic snapshot_clk;

  sf_clock_gate u_gate_snapshot (
    .clk       (clk),
    .en        (start & ~hs_write),
    .scan_mode (scan_mode),
    .gclk      (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= read_value;
    snapshot_carry <= read_carry;
  end

  // The read data is kept through a mesh reset. The fabric side learns of the reset two fclk
  // edges late and can still complete a read whose acknowledge crossed before it, so clearing
  // the data here would hand that read zero with OKAY. It is only loaded together with an
  // acknowledge, so it is never taken before its first load.
  sf_clock_gate u_gate_read (
    .clk       (clk),
    .en        ((state == READ_SUM) & rst_n),
    .scan_mode (scan_mode),
    .gclk      (read_clk)
  );

  always_ff @(posedge read_clk) begin
    hs_rdata <= {snapshot[31:16] + 16'(snapshot_carry), snapshot[15:0]};
  end

  // ENTRY READ
  assign load_entry = (state == READ_LO || state == READ_HI) & entry_done;

  sf_clock_gate u_gate_entry (
    .clk       (clk),
    .en        (load_entry | ~rst_n),
    .scan_mode (scan_mode),
    .gclk      (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (!rst_n) begin
      entry_lo <= '0;
      entry_hi <= '0;
      entry_failed <= 1'b0;
    end else if (state == READ_LO) begin
      entry_lo <= entry_data;
    end else begin
      entry_hi <= entry_data;
      entry_failed <= entry_data_failed;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_bank <= '0;
      mt_set <= '0;
      mt_way <= '0;
    end else if (start && hs_write && hs_index == INDEX_ENTRY_CMD) begin
      entry_bank <= hs_wdata[2:0];
      mt_set <= hs_wdata[11:4];
      mt_way <= hs_wdata[19:16];
    end
  end

  // INJECT
  // A write drops the bank's arm for one cycle, so that re-arming the same
  // bank is seen as a new rise.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inj_bank <= '0;
      inj_mask <= '0;
      inj_armed <= 1'b0;
      inj_arm <= '0;
    end else begin
      if (write_inject) begin
        inj_bank <= hs_wdata[2:0];
        inj_mask <= hs_wdata[15:4];
        inj_armed <= hs_wdata[31];
      end else if (inj_taken_here) begin
        inj_armed <= 1'b0;
      end
      for (int bank = 0; bank < 8; bank++) begin
        inj_arm[bank] <= inj_armed & ~inj_taken_here & ~write_inject & (inj_bank == 3'(bank));
      end
    end
  end

  // CHECKS
  one_entry_read: assert property (@(posedge clk) disable iff (!rst_n) (mt_valid & (mt_valid - 8'd1)) == 8'd0);

endmodule
