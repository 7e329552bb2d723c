// ---------------------------------------------------------------------------
// vfu_evict_path.sv
// Eviction buffer joined with the west stream
// ---------------------------------------------------------------------------

module vfu_evict_path
  import vfu_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   reset_next,

  input  logic                   word_valid,
  input  logic [2:0]             word_index,
  input  logic [7:0][WORD_W-1:0] word_data,
  output logic                   buffer_empty,

  input  logic [WORD_W-1:0]      evict_in_data,
  input  logic                   evict_in_valid,
  input  logic                   evict_in_last,
  output logic                   evict_in_ready,

  output logic [WORD_W-1:0]      evict_out_data,
  output logic                   evict_out_valid,
  output logic                   evict_out_last,
  input  logic                   evict_out_ready
);

  typedef enum logic [1:0] {
    SOURCE_NONE,
    SOURCE_WEST,
    SOURCE_LOCAL
  } source_t;

  // ===========================================================================
  // Local brick
  // ===========================================================================

  logic [7:0][WORD_W-1:0] brick_word;
  logic                   brick_full;
  logic [2:0]             beat;
  logic                   local_start;
  logic                   local_end;

  // Word b only ever comes from bank b
  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (word_valid && word_index == 3'(b)) begin
        brick_word[b] <= word_data[b];
      end
    end
  end

  // The brick is offered only when all eight words are held
  always_ff @(posedge clk) begin
    if (reset) begin
      brick_full <= 1'b0;
    end else if (word_valid && word_index == 3'd7) begin
      brick_full <= 1'b1;
    end else if (local_end) begin
      brick_full <= 1'b0;
    end
  end

  assign buffer_empty = !brick_full;

  // ===========================================================================
  // West input queue
  // ===========================================================================

  // Two entries let the ready come from a register at full rate. The ready
  // is cleared one cycle ahead of the reset, so that it is low in every cycle
  // of the reset and still leaves the slice straight from a flop.
  logic [1:0][WORD_W:0] queue_entry;
  logic                 queue_head;
  logic                 queue_tail;
  logic [1:0]           queue_count;
  logic [1:0]           queue_count_next;
  logic                 queue_push;
  logic                 queue_pop;
  logic [WORD_W-1:0]    west_data;
  logic                 west_last;
  logic                 west_valid;

  assign queue_push     = evict_in_valid && evict_in_ready;
  assign west_valid     = queue_count != 2'd0;
  assign west_data      = queue_entry[queue_head][WORD_W-1:0];
  assign west_last      = queue_entry[queue_head][WORD_W];

  assign queue_count_next = queue_count + 2'(queue_push) - 2'(queue_pop);

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_entry[queue_tail] <= {evict_in_last, evict_in_data};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head     <= 1'b0;
      queue_tail     <= 1'b0;
      queue_count    <= '0;
      evict_in_ready <= 1'b0;
    end else begin
      queue_head     <= queue_head ^ queue_pop;
      queue_tail     <= queue_tail ^ queue_push;
      queue_count    <= queue_count_next;
      evict_in_ready <= (queue_count_next != 2'd2) && !reset_next;
    end
  end

  // ===========================================================================
  // Output selection
  // ===========================================================================

  // A brick that starts is sent whole before the other source gets a turn.
  // After a local brick the west stream goes first, and the other way round.
  source_t source;
  source_t current;
  logic    west_first;
  logic    load;

  assign load = !evict_out_valid || evict_out_ready;

  always_comb begin
    current = source;
    if (source == SOURCE_NONE) begin
      if (brick_full && !(west_valid && west_first)) begin
        current = SOURCE_LOCAL;
      end else if (west_valid) begin
        current = SOURCE_WEST;
      end
    end
  end

  assign local_start = load && source == SOURCE_NONE && current == SOURCE_LOCAL;
  assign local_end   = load && current == SOURCE_LOCAL && beat == 3'd7;
  assign queue_pop   = load && current == SOURCE_WEST && west_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      source     <= SOURCE_NONE;
      west_first <= 1'b0;
      beat       <= '0;
    end else if (load) begin
      if (current == SOURCE_LOCAL) begin
        source <= local_end ? SOURCE_NONE : SOURCE_LOCAL;
        beat   <= beat + 3'd1;
      end else if (queue_pop) begin
        source <= west_last ? SOURCE_NONE : SOURCE_WEST;
      end
      if (source == SOURCE_NONE && current != SOURCE_NONE) begin
        west_first <= local_start;
      end
    end
  end

  // ===========================================================================
  // Output register
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      evict_out_valid <= 1'b0;
      evict_out_last  <= 1'b0;
    end else if (load) begin
      evict_out_valid <= current == SOURCE_LOCAL || queue_pop;
      if (current == SOURCE_LOCAL) begin
        evict_out_last <= beat == 3'd7;
      end else if (queue_pop) begin
        evict_out_last <= west_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load && current == SOURCE_LOCAL) begin
      evict_out_data <= brick_word[beat];
    end else if (queue_pop) begin
      evict_out_data <= west_data;
    end
  end

endmodule
