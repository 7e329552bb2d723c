// ---------------------------------------------------------------------------
// vfu_probe.sv
// Brick-table probe and issue register of one lane
// ---------------------------------------------------------------------------

module vfu_probe
  import vfu_pkg::*;
  import vfu_lookup_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             enable,

  input  logic                             head_valid,
  input  entry_t                           head,
  output logic                             pop,
  output logic                             ready,
  input  logic [1:0][CLASSES*8-1:0]        evidence,
  output logic                             evidence_pop,

  output logic                             read_enable,
  output logic [SET_W-1:0]                 read_set,
  input  logic [1:0][63:0]                 read_data,
  input  logic                             prior_valid,
  input  logic                             prior_all,
  input  logic [SET_W-1:0]                 prior_set,
  input  logic [WAY_W-1:0]                 prior_way,
  input  logic [31:0]                      prior_word,

  input  logic                             reserve_valid,
  output logic                             request_valid,
  output logic                             request_full,
  output logic [SET_W-1:0]                 request_set,
  output logic [TAG_W-1:0]                 request_tag,
  output logic [3:0]                       view_valid,
  output logic [3:0][BRICK_W-1:0]          view_brick,
  output logic [3:0]                       view_patched,
  output logic [3:0][BRICK_W-1:0]          copy_brick,
  input  logic                             request_served,
  input  logic [BRICK_W-1:0]               served_brick,
  input  logic                             init_accept,
  output logic                             hold_valid,
  output logic [BRICK_W-1:0]               hold_brick,
  output logic                             touch_valid,
  output logic [BRICK_W-1:0]               touch_brick,
  output logic                             idle,

  output logic                             issue_valid,
  input  logic                             issue_ready,
  output logic [BRICK_W-1:0]               issue_brick,
  output logic [2:0]                       issue_pos,
  output logic [1:0]                       issue_hits,
  output logic [1:0]                       issue_carves,
  output logic [SEQ_W-1:0]                 issue_seq,
  output logic                             issue_fresh,
  output logic [1:0][CLASSES*8-1:0]        issue_evidence,
  output logic [7:0]                       issue_clamp_low,
  output logic [7:0]                       issue_clamp_high,
  output logic [7:0]                       issue_free_step,
  output logic [3:0]                       issue_free_class
);

  typedef logic [3:0][31:0] set_words_t;

  typedef enum logic [1:0] {
    COMPARE,
    REQUEST,
    ALLOCATED,
    INITIALIZED
  } state_t;

  // Set copy brought up to date with last cycle's table write
  function automatic set_words_t patch(
    input set_words_t       ways,
    input logic [SET_W-1:0] set,
    input logic             valid,
    input logic             all,
    input logic [SET_W-1:0] write_set,
    input logic [WAY_W-1:0] write_way,
    input logic [31:0]      word
  );
    set_words_t result;
    result = ways;
    for (int w = 0; w < 4; w++) begin
      if (valid && write_set == set && (all || write_way == 2'(w))) begin
        result[w] = word;
      end
    end
    return result;
  endfunction

  // ===========================================================================
  // Table read
  // ===========================================================================

  // The head set is read every cycle whether or not the probe takes the
  // entry, which keeps the handshake chain away from the macro pins.
  assign read_enable = head_valid;
  assign read_set    = head.set;

  // ===========================================================================
  // Read stage
  // ===========================================================================

  logic       read_valid;
  logic       read_fresh;
  entry_t     read_entry;
  set_words_t read_copy;
  set_words_t read_view;

  assign read_view = patch(read_fresh ? read_data : read_copy, read_entry.set,
                           prior_valid, prior_all, prior_set, prior_way, prior_word);

  // ===========================================================================
  // Compare stage
  // ===========================================================================

  logic               compare_valid;
  state_t             state;
  entry_t             entry;
  set_words_t         copy;
  set_words_t         view;
  logic               full;
  logic [BRICK_W-1:0] brick;

  assign view = patch(copy, entry.set, prior_valid, prior_all, prior_set, prior_way, prior_word);

  // Ways that the last table write replaced, and the bricks they held before
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      view_patched[w] = prior_valid && prior_set == entry.set && (prior_all || prior_way == 2'(w));
      copy_brick[w]   = copy[w][10:3];
    end
  end

  // Tag compare over all 20 bits, home lane included
  logic [3:0]         match;
  logic [3:0]         empty;
  logic               hit;
  logic [BRICK_W-1:0] hit_brick;

  always_comb begin
    hit_brick = '0;
    for (int w = 0; w < 4; w++) begin
      view_valid[w] = view[w][31];
      view_brick[w] = view[w][10:3];
      match[w]      = view[w][31] && view[w][30:11] == entry.tag;
      empty[w]      = !view[w][31];
      if (match[w]) begin
        hit_brick = hit_brick | view[w][10:3];
      end
    end
    hit = match != '0;
  end

  // Allocation request
  // A miss that sees a free way claims the lane's reserved brick, so it asks
  // only once one is held.
  logic has_empty;

  assign has_empty     = empty != '0;
  assign request_valid = compare_valid &&
                         (state == REQUEST || (state == COMPARE && !hit && (!has_empty || reserve_valid)));
  assign request_full  = state == REQUEST ? full : !has_empty;
  assign request_set   = entry.set;
  assign request_tag   = entry.tag;

  // Stage handshake
  logic go;
  logic issue_free;
  logic issue_load;
  logic compare_free;
  logic read_move;

  always_comb begin
    case (state)
      COMPARE:     go = hit;
      ALLOCATED:   go = init_accept;
      INITIALIZED: go = 1'b1;
      default:     go = 1'b0;
    endcase
  end

  assign issue_free   = !issue_valid || issue_ready;
  assign issue_load   = compare_valid && go && issue_free;
  assign compare_free = !compare_valid || issue_load;
  assign read_move    = read_valid && compare_free;
  assign ready        = enable && (!read_valid || compare_free);
  assign pop          = head_valid && ready;

  // ===========================================================================
  // Stage registers
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_fresh <= 1'b0;
    end else begin
      read_valid <= pop || (read_valid && !read_move);
      read_fresh <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      read_entry <= head;
    end
    read_copy <= read_view;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
      state         <= COMPARE;
    end else if (issue_load || !compare_valid) begin
      compare_valid <= read_move;
      state         <= COMPARE;
    end else begin
      case (state)
        COMPARE: begin
          if (request_valid) begin
            state <= request_served ? ALLOCATED : REQUEST;
          end
        end
        REQUEST: begin
          if (request_served) begin
            state <= ALLOCATED;
          end
        end
        ALLOCATED: begin
          if (init_accept) begin
            state <= INITIALIZED;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (read_move) begin
      entry <= read_entry;
      copy  <= read_view;
    end else begin
      copy  <= view;
    end
    if (state == COMPARE && request_valid) begin
      full <= !has_empty;
    end
    if (request_valid && request_served) begin
      brick <= served_brick;
    end
  end

  assign hold_valid  = compare_valid && (state == ALLOCATED || state == INITIALIZED);
  assign hold_brick  = brick;
  assign touch_valid = issue_load && state == COMPARE;
  assign touch_brick = hit_brick;
  assign idle        = !read_valid && !compare_valid && !issue_valid;

  // ===========================================================================
  // Issue register
  // ===========================================================================

  assign evidence_pop = issue_load && entry.evidence_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else if (issue_free) begin
      issue_valid <= issue_load;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_load) begin
      issue_brick      <= state == COMPARE ? hit_brick : brick;
      issue_fresh      <= state != COMPARE;
      issue_pos        <= entry.pos;
      issue_hits       <= entry.hits;
      issue_carves     <= entry.carves;
      issue_seq        <= entry.seq;
      issue_evidence   <= evidence;
      issue_clamp_low  <= entry.clamp_low;
      issue_clamp_high <= entry.clamp_high;
      issue_free_step  <= entry.free_step;
      issue_free_class <= entry.free_class;
    end
  end

endmodule
