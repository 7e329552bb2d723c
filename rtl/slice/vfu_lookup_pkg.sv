// ---------------------------------------------------------------------------
// vfu_lookup_pkg.sv
// Lane queue entry of the slice lookup
// ---------------------------------------------------------------------------

package vfu_lookup_pkg;

  localparam int SET_W   = 7;
  localparam int BRICK_W = 8;
  localparam int WAY_W   = 2;

  // Queued update with its beat fields
  typedef struct packed {
    logic [SET_W-1:0]          set;
    logic [vfu_pkg::TAG_W-1:0] tag;
    logic [2:0]                pos;
    logic [1:0]                hits;
    logic [1:0]                carves;
    logic [vfu_pkg::SEQ_W-1:0] seq;
    logic [7:0]                clamp_low;
    logic [7:0]                clamp_high;
    logic [7:0]                free_step;
    logic [3:0]                free_class;
    logic                      evidence_last;
  } entry_t;

  // Brick coordinate {2'b00, bz, by, bx} from the hash fields
  function automatic logic [31:0] brick_coord(
    input logic [2:0]                slice,
    input logic [SET_W-1:0]          set,
    input logic [vfu_pkg::TAG_W-1:0] tag
  );
    logic [10:0] mixed;
    logic [10:0] by;
    logic [7:0]  bz;
    logic [10:0] bx;
    mixed = {tag[18:15], set[6:4], tag[19], slice};
    by    = {tag[14:8], set[3:0]};
    bz    = tag[7:0];
    bx    = mixed - ({by[8:0], 2'b00} + by) - ({bz, 3'b000} + {3'b000, bz});
    return {2'b00, bz, by, bx};
  endfunction

endpackage
