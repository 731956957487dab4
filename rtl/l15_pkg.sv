// ============================================================================
// l15_pkg.sv
// Sizes and field layouts of the L1.5 cache
// ============================================================================

package l15_pkg;

  // Structure
  localparam int NUM_CORES        = 8;
  localparam int NUM_BANKS        = 4;
  localparam int NUM_WAYS         = 4;
  localparam int NUM_SETS         = 64;
  localparam int NUM_CHUNKS       = 4;
  localparam int NUM_SLOTS        = 4;

  // Miss-status entries per bank, chosen after the first synthesis
  localparam int MSHR_ENTRIES     = 13;

  // Queues and credits
  localparam int IQ_DEPTH         = 4;
  localparam int RQ_DEPTH         = 6;
  localparam int REPLAY_DEPTH     = 4;
  localparam int ARQ_DEPTH        = 4;
  localparam int RSP_CREDITS      = 8;
  localparam int FILL_QUEUE_DEPTH = 6;
  localparam int STARVE_LIMIT     = 4;

  // Widths
  localparam int ADDR_W           = 36;
  localparam int TAG_W            = 26;
  localparam int LINE_W           = 32;
  localparam int CORE_TAG_W       = 6;
  localparam int SLOT_W           = 2;
  localparam int CORE_W           = 3;
  localparam int CHUNK_W          = 2;
  localparam int ENTRY_W          = 4;
  localparam int CHUNK_BITS       = 128;
  localparam int LINE_BITS        = 512;
  localparam int BEAT_BITS        = 256;
  localparam int AXI_ADDR_W       = 40;
  localparam int AXI_ID_W         = 6;
  localparam int TARGETS          = NUM_CORES * NUM_CHUNKS;

endpackage
