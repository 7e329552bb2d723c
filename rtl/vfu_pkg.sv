// ---------------------------------------------------------------------------
// vfu_pkg.sv
// Shared sizes and record formats
// ---------------------------------------------------------------------------

package vfu_pkg;

  // Block sizes
  // Lanes per slice is the sizing parameter, 1 or 2. One lane brings the
  // slice nearest its planned cell count at the first synthesis.
  localparam int LANES       = 1;
  localparam int COLUMNS     = 4;
  localparam int SLICES      = 8;
  localparam int CLASSES     = 15;
  localparam int UPDATES     = 16;
  localparam int LANE_LIMIT  = 4;
  localparam int SEQ_W       = 5;
  localparam int ROB_DEPTH   = 32;
  localparam int QUEUE_DEPTH = 16;
  localparam int SIDE_DEPTH  = 8;
  localparam int HIT_LIMIT   = 8;

  // Map geometry
  localparam int BRICKS      = 256;
  localparam int SETS        = 128;
  localparam int WAYS        = 4;
  localparam int TAG_W       = 20;
  localparam int KEY_W       = 33;
  localparam int WORD_W      = 128;

  // Update carried by a beat record
  typedef struct packed {
    logic              valid;
    logic [2:0]        slice;
    logic [6:0]        set;
    logic [TAG_W-1:0]  tag;
    logic [2:0]        pos;
    logic [1:0]        hits;
    logic [1:0]        carves;
  } update_t;

  localparam int UPDATE_W = $bits(update_t);

  // Beat record, passed east from slice to slice
  typedef struct packed {
    logic                           valid;
    logic                           flush;
    logic [SEQ_W-1:0]               seq;
    logic [1:0][CLASSES*8-1:0]      evidence;
    logic [7:0]                     clamp_low;
    logic [7:0]                     clamp_high;
    logic [7:0]                     free_step;
    logic [3:0]                     free_class;
    update_t [UPDATES-1:0]          updates;
  } record_t;

  localparam int RECORD_W = $bits(record_t);

  // Hit result, passed east in one slot per source lane
  typedef struct packed {
    logic              valid;
    logic [SEQ_W-1:0]  seq;
    logic [1:0]        pixels;
    logic [3:0]        label;
    logic [7:0]        value;
    logic              fresh;
  } result_t;

  localparam int RESULT_W = $bits(result_t);
  localparam int SLOTS    = 2 * COLUMNS;

endpackage
