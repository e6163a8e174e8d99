// -----------------------------------------------------------------------------
// tl1_pkg.sv    Shared sizes and types of the texture L1
// -----------------------------------------------------------------------------

package tl1_pkg;

  // Sizes
  localparam int LINE_BITS    = 24;
  localparam int TAG_LINES    = 64;
  localparam int SLOT_BITS    = 6;
  localparam int ROB_SLOTS    = 128;
  localparam int ROB_BITS     = 7;
  localparam int LANES        = 16;
  localparam int SELECT_BITS  = 7;
  localparam int TEXEL_BITS   = 32;
  localparam int QUAD_TAG     = 16;
  localparam int BANKS        = 4;
  localparam int BANK_ROWS    = 256;
  localparam int BANK_ROW_BITS = 8;
  localparam int BANK_WIDTH   = 128;
  localparam int ROB_MACROS   = 8;
  localparam int ROB_WIDTH    = 64;
  localparam int FILL_WIDTH   = 256;
  localparam int MACROS       = BANKS + ROB_MACROS;

  // Lines owed to L2 at once, 4 to 16, set against the L2 round trip
  localparam int MISS_DEPTH   = 16;

  // Use count of a tag line: every reorder slot can name one line
  localparam int USE_COUNT_BITS = 8;

  // Quad descriptor from lookup to pass planning
  typedef struct packed {
    logic [ROB_BITS-1:0]              slot;
    logic [SLOT_BITS-1:0]             line_slot0;
    logic [SLOT_BITS-1:0]             line_slot1;
    logic [1:0]                       named;
    logic [LANES*SELECT_BITS-1:0]     select;
  } quad_t;

endpackage
