// Sizes and field positions shared by the snoop filter's levels.
package sf_pkg;

  // SIZES
`ifdef SF_WAYS
  localparam int WAYS = `SF_WAYS;       // ways per bank, 4 to 12
`else
  localparam int WAYS = 12;
`endif
  localparam int BANKS = 8;
  localparam int SETS = 256;
  localparam int MODULES = 32;
  localparam int REQ_CREDITS = 16;
  localparam int EVN_CREDITS = 16;
  localparam int BANK_RSP_SLOTS = 4;    // response queue entries per bank at the top
  localparam int BANK_CHAINS = 12;
  localparam int TOP_CHAINS = 8;
  localparam int SCAN_CHAINS = BANKS * BANK_CHAINS + TOP_CHAINS;

  // LINE ADDRESS
  localparam int LA_BITS = 42;
  localparam int LINE_BITS = 34;        // LA[41:8], as sent to a bank
  localparam int TAG_BITS = 26;         // LA[41:16]
  localparam int TXN_BITS = 16;

  // ENTRY WORD
  localparam int TAG_LSB = 0;
  localparam int STATE_LSB = 26;
  localparam int COUNT_LSB = 28;
  localparam int PRESENCE_LSB = 31;
  localparam int PARITY_BIT = 63;

  localparam logic [1:0] STATE_INVALID = 2'd0;
  localparam logic [1:0] STATE_SHARED = 2'd1;
  localparam logic [1:0] STATE_EXCLUSIVE = 2'd2;

  // RESPONSE RESULT
  localparam logic [1:0] RESULT_HIT = 2'd0;
  localparam logic [1:0] RESULT_MISS = 2'd1;
  localparam logic [1:0] RESULT_FAILED_SET = 2'd2;

  // EVENTS, in counter order
  localparam int EVT_LOOKUP = 0;
  localparam int EVT_HIT = 1;
  localparam int EVT_MISS = 2;
  localparam int EVT_ALLOC = 3;
  localparam int EVT_BINV = 4;
  localparam int EVT_DEAD_VICTIM = 5;
  localparam int EVT_LIVE_VICTIM = 6;
  localparam int EVT_NOTICE = 7;
  localparam int EVT_NOTICE_MISS = 8;
  localparam int EVT_PARITY = 9;
  localparam int EVT_STALL = 10;
  localparam int EVENTS = 11;

  // PREDICTOR
  localparam logic [31:0] PRED_RESET_WORD = 32'h2222_2222;

endpackage
