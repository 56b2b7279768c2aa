// Receiver package

package pucch_pkg;

  // cross-term lags per shift
  localparam int LAGS = 2;

  localparam int PM_WIDTH = 32 * (1 + LAGS);
  localparam int SLOTS = 20;
  localparam int RB_WORDS = 192;

  // slice input register (last tone) to slice output register (shift 11)
  localparam int SLICE_LATENCY = 19 + LAGS;

  // search input register (shift 11) to output register (first decision word)
  localparam int ML_LATENCY = 34;

  // Search widths
  // With two lags a window metric lies within -3 x 2^32 to 6 x 2^32 and a ring
  // score within -24 x 2^32 to 36 x 2^32, and with one lag within half of that,
  // so these widths hold every value exactly.
  localparam int ML_METRIC_WIDTH = 34 + LAGS;
  localparam int ML_SCORE_WIDTH = 37 + LAGS;

  // RB descriptor at the search
  typedef struct packed {
    logic [4:0]       slot;
    logic [3:0]       symbol;
    logic [1:0]       width;
    // zero for a rejected entry
    logic [2:0]       users;
    logic [5:0][3:0]  m0;
    logic [5:0][2:0]  format;
    // DTX threshold with four fraction bits
    logic [5:0][7:0]  threshold;
    logic [22:0]      noise_floor;
    logic             missing_first;
  } rb_desc_t;

  // spine registers from the slice output register to the search input
  localparam int SPINE_METRIC_STAGES = 3;

  // spine input register (last tone) to output register (first decision word),
  // counting two fan-out stages and the slice input register first
  localparam int DECISION_DELAY = 3 + SLICE_LATENCY + SPINE_METRIC_STAGES + ML_LATENCY + 1;

  localparam int USERS_MAX = 6;

  // status codes
  localparam logic [3:0] STATUS_IGNORED = 4'd1;
  localparam logic [3:0] STATUS_STREAM_MISMATCH = 4'd2;
  localparam logic [3:0] STATUS_TRUNCATED = 4'd3;
  localparam logic [3:0] STATUS_BEYOND_LIST = 4'd4;
  localparam logic [3:0] STATUS_MISSING_FIRST = 4'd5;
  localparam logic [3:0] STATUS_SLICE_MISMATCH = 4'd6;
  localparam logic [3:0] STATUS_NO_ROLE = 4'd8;

  // units that raise status words
  localparam int STATUS_SOURCES = 7;

  // slot field of a status word that concerns no slot
  localparam logic [4:0] NO_SLOT = 5'd31;

  // status word fields before queueing
  typedef struct packed {
    logic [4:0] slot;
    logic [3:0] symbol;
    logic [3:0] code;
    logic [3:0] mask;
  } status_t;

endpackage
