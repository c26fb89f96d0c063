// ----------------------------------------------------------------------
// dcc_pkg.sv
// Shared sizes and encodings of the cache controller
// ----------------------------------------------------------------------

package dcc_pkg;

  // ----------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------

  localparam int SLOTS              = 64;
  localparam int DATA_WIDTH         = 256;
  localparam int LINE_WIDTH         = 512;
  localparam int BEAT_WIDTH         = 288;
  localparam int MESSAGE_WIDTH      = 278;
  localparam int LINE_BYTES         = 64;
  localparam int WRITE_TARGET_LIMIT = 16;
  localparam int WRITEBACK_LINES    = 2;
  localparam int BEAT_QUEUE_DEPTH   = 4;

  // ----------------------------------------------------------------------
  // Metadata bits of a DRAM beat message
  // ----------------------------------------------------------------------

  localparam int META_TAG    = 256;
  localparam int META_VALID  = 268;
  localparam int META_DIRTY  = 269;
  localparam int META_POISON = 270;

  // ----------------------------------------------------------------------
  // Tracker entry states
  // ----------------------------------------------------------------------

  typedef enum logic [3:0] {
    ENTRY_FREE          = 4'd0,
    ENTRY_CLAIMED       = 4'd1,
    ENTRY_PENDING       = 4'd2,
    ENTRY_ISSUING       = 4'd3,
    ENTRY_INFLIGHT      = 4'd4,
    ENTRY_CHAINED       = 4'd5,
    ENTRY_WAIT_INDEX    = 4'd6,
    ENTRY_WAIT_EVENT    = 4'd7,
    ENTRY_WAIT_RESOURCE = 4'd8,
    ENTRY_HOLD_BUFFER   = 4'd9,
    ENTRY_HOLD_WRITTEN  = 4'd10,
    ENTRY_HOLD_TARGET   = 4'd11,
    ENTRY_COMPLETE      = 4'd12
  } entry_state_t;

  // ----------------------------------------------------------------------
  // Lookup decision actions on a tracker entry
  // ----------------------------------------------------------------------

  typedef enum logic [2:0] {
    ACTION_FREE           = 3'd0,
    ACTION_HOLD_BUFFER    = 3'd1,
    ACTION_HOLD_TARGET    = 3'd2,
    ACTION_COMPLETE       = 3'd3,
    ACTION_RETRY_NOW      = 3'd4,
    ACTION_RETRY_INDEX    = 3'd5,
    ACTION_RETRY_EVENT    = 3'd6,
    ACTION_RETRY_RESOURCE = 3'd7
  } action_t;

  // ----------------------------------------------------------------------
  // DRAM write sources
  // ----------------------------------------------------------------------

  typedef enum logic [1:0] {
    SOURCE_BUFFER0 = 2'd0,
    SOURCE_BUFFER1 = 2'd1,
    SOURCE_INSTALL = 2'd2
  } write_source_t;

endpackage
