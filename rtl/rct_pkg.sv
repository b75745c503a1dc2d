// -----------------------------------------------------------------------------
// rct_pkg.sv : shared sizes and field widths
// -----------------------------------------------------------------------------

package rct_pkg;

  // Block sizes
  localparam int CONTEXTS       = 16;
  localparam int CTX_W          = 4;
  localparam int RANKS          = 64;
  localparam int RANK_W         = 6;
  localparam int SLOTS          = 4;
  localparam int SLOT_W         = 2;
  localparam int CHUNK_W        = 24;
  localparam int BEAT_W         = 256;
  localparam int ELEMS          = 16;
  localparam int BEATS_PER_PKT  = 8;
  localparam int BEAT_IDX_W     = 5;
  localparam int ROW_W          = 3;
  localparam int BANKS          = 4;
  localparam int HOP_W          = 2;

  // Elastic buffer and egress
  localparam int EBUF_DEPTH     = 16;
  localparam int EGR_DEPTH      = 21;
  localparam int CPLQ_DEPTH     = 4;

  // Drain gap: cycles from an accumulate beat's launch to the earliest drain of that beat
  localparam int DRAIN_GAP      = 5;

  // Completion fields carried with a drain command (see doc/interface.rst, 3.4)
  localparam int CPL_INFO_W     = 34;

  // Completion status
  localparam logic [1:0] STATUS_DONE      = 2'd0;
  localparam logic [1:0] STATUS_ABORTED   = 2'd1;
  localparam logic [1:0] STATUS_MALFORMED = 2'd2;
  localparam logic [1:0] STATUS_LINK_CUT  = 2'd3;

  // Register command port operations
  localparam logic [2:0] CMD_ARM          = 3'd1;
  localparam logic [2:0] CMD_ABORT        = 3'd2;
  localparam logic [2:0] CMD_READ         = 3'd3;
  localparam logic [2:0] CMD_CLEAR        = 3'd4;

  // Register command results
  localparam logic [2:0] RESULT_OK        = 3'd0;
  localparam logic [2:0] RESULT_BUSY_CTX  = 3'd1;
  localparam logic [2:0] RESULT_CHUNK_USE = 3'd2;
  localparam logic [2:0] RESULT_RANGE     = 3'd3;
  localparam logic [2:0] RESULT_NOT_ARMED = 3'd4;
  localparam logic [2:0] RESULT_BAD_OP    = 3'd5;

endpackage
