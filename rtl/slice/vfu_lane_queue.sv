// ---------------------------------------------------------------------------
// vfu_lane_queue.sv
// Update queue and class-vector side queue of one lane
// ---------------------------------------------------------------------------

module vfu_lane_queue
  import vfu_pkg::*;
  import vfu_lookup_pkg::*;
#(
  parameter int LANES = 2,
  parameter int LANE  = 0
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic [2:0]                       slice_id,
  input  record_t                          record,
  output logic                             head_valid,
  output entry_t                           head,
  input  logic                             pop,
  output logic [1:0][CLASSES*8-1:0]        evidence,
  input  logic                             evidence_pop,
  output logic                             flush_wait,
  input  logic                             flush_done
);

  localparam int DEPTH      = QUEUE_DEPTH;
  localparam int SIDE_DEPTH = 4;

  // ===========================================================================
  // Update selection
  // ===========================================================================

  logic [UPDATES-1:0] take;
  logic [UPDATES-1:0][4:0] rank;

  always_comb begin
    for (int i = 0; i < UPDATES; i++) begin
      take[i] = record.valid && record.updates[i].valid && record.updates[i].slice == slice_id;
      if (LANES > 1) begin
        take[i] = take[i] && record.updates[i].tag[TAG_W-1] == LANE[0];
      end
    end
  end

  always_comb begin
    logic [4:0] running;
    running = '0;
    for (int i = 0; i < UPDATES; i++) begin
      rank[i] = running;
      running = running + {4'd0, take[i]};
    end
  end

  // Compaction into four slots
  logic [LANE_LIMIT-1:0] slot_valid;
  entry_t [LANE_LIMIT-1:0] slot_entry;

  always_comb begin
    for (int k = 0; k < LANE_LIMIT; k++) begin
      slot_valid[k] = 1'b0;
      slot_entry[k] = '0;
      for (int i = 0; i < UPDATES; i++) begin
        if (take[i] && rank[i] == 5'(k)) begin
          slot_valid[k]        = 1'b1;
          slot_entry[k].set    = record.updates[i].set;
          slot_entry[k].tag    = record.updates[i].tag;
          slot_entry[k].pos    = record.updates[i].pos;
          slot_entry[k].hits   = record.updates[i].hits;
          slot_entry[k].carves = record.updates[i].carves;
        end
      end
      slot_entry[k].seq        = record.seq;
      slot_entry[k].clamp_low  = record.clamp_low;
      slot_entry[k].clamp_high = record.clamp_high;
      slot_entry[k].free_step  = record.free_step;
      slot_entry[k].free_class = record.free_class;
    end
  end

  // Last hit of the record releases its class vectors
  logic [LANE_LIMIT-1:0] slot_hit;
  logic record_hit;

  always_comb begin
    for (int k = 0; k < LANE_LIMIT; k++) begin
      slot_hit[k] = slot_valid[k] && slot_entry[k].hits != 2'b00;
    end
    record_hit = |slot_hit;
  end

  entry_t [LANE_LIMIT-1:0] push_entry;

  always_comb begin
    push_entry = slot_entry;
    for (int k = 0; k < LANE_LIMIT; k++) begin
      push_entry[k].evidence_last = slot_hit[k];
      for (int later = k + 1; later < LANE_LIMIT; later++) begin
        if (slot_hit[later]) begin
          push_entry[k].evidence_last = 1'b0;
        end
      end
    end
  end

  // The head bypasses an empty queue, so the first slot is not stored when
  // it leaves in the cycle it arrives.
  logic empty;
  logic bypass;
  logic [LANE_LIMIT-1:0] push_valid;
  entry_t [LANE_LIMIT-1:0] push_slot;
  logic [2:0] push_count;

  always_comb begin
    for (int k = 0; k < LANE_LIMIT; k++) begin
      if (bypass) begin
        push_valid[k] = k + 1 < LANE_LIMIT ? slot_valid[(k + 1) % LANE_LIMIT] : 1'b0;
        push_slot[k]  = push_entry[(k + 1) % LANE_LIMIT];
      end else begin
        push_valid[k] = slot_valid[k];
        push_slot[k]  = push_entry[k];
      end
    end
  end

  always_comb begin
    push_count = '0;
    for (int k = 0; k < LANE_LIMIT; k++) begin
      push_count = push_count + {2'd0, push_valid[k]};
    end
  end

  // ===========================================================================
  // Update queue
  // ===========================================================================

  entry_t [DEPTH-1:0] entries;
  logic [DEPTH-1:0] flush_after;
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [4:0] count;
  logic [4:0] count_after_pop;
  logic pop_flush;

  assign empty           = count == 5'd0;
  assign bypass          = empty && pop;
  assign count_after_pop = count - {4'd0, pop && !empty};
  assign pop_flush       = pop && !empty && flush_after[read_pointer];

  // Slot writes
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      logic [3:0] offset;
      offset = 4'(e) - write_pointer;
      if (offset < 4'(LANE_LIMIT) && push_valid[offset[1:0]]) begin
        entries[e] <= push_slot[offset[1:0]];
      end
    end
  end

  // Flush marks
  // A flush that finds the queue empty, or only the entry leaving now, blocks
  // the lane at once. Otherwise it marks the newest entry.
  always_ff @(posedge clk) begin
    if (reset) begin
      flush_after <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        logic [3:0] offset;
        offset = 4'(e) - write_pointer;
        if (offset < 4'(LANE_LIMIT) && push_valid[offset[1:0]]) begin
          flush_after[e] <= 1'b0;
        end
      end
      if (record.valid && record.flush && count_after_pop != 5'd0) begin
        flush_after[write_pointer - 4'd1] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_wait <= 1'b0;
    end else if (record.valid && record.flush && count_after_pop == 5'd0) begin
      flush_wait <= 1'b1;
    end else if (pop_flush) begin
      flush_wait <= 1'b1;
    end else if (flush_done) begin
      flush_wait <= 1'b0;
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + {1'b0, push_count};
      read_pointer  <= read_pointer + {3'd0, pop && !empty};
      count         <= count_after_pop + {2'd0, push_count};
    end
  end

  assign head_valid = (!empty || slot_valid[0]) && !flush_wait;
  assign head       = empty ? push_entry[0] : entries[read_pointer];

  // ===========================================================================
  // Class-vector side queue
  // ===========================================================================

  logic [SIDE_DEPTH-1:0][1:0][CLASSES*8-1:0] side_entries;
  logic [1:0] side_write_pointer;
  logic [1:0] side_read_pointer;
  logic [2:0] side_count;

  always_ff @(posedge clk) begin
    if (record_hit) begin
      side_entries[side_write_pointer] <= record.evidence;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      side_write_pointer <= '0;
      side_read_pointer  <= '0;
      side_count         <= '0;
    end else begin
      side_write_pointer <= side_write_pointer + {1'b0, record_hit};
      side_read_pointer  <= side_read_pointer + {1'b0, evidence_pop};
      side_count         <= side_count + {2'd0, record_hit} - {2'd0, evidence_pop};
    end
  end

  assign evidence = side_entries[side_read_pointer];

  // ===========================================================================
  // Checks
  // ===========================================================================

  // Dispatch credits and the backlog rule must keep both queues from filling.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (rank[UPDATES-1] + {4'd0, take[UPDATES-1]} <= 5'(LANE_LIMIT))
        else $error("more than four updates for one lane in a record");
      assert (count_after_pop + {2'd0, push_count} <= 5'(DEPTH))
        else $error("lane queue overflow");
      assert (side_count + {2'd0, record_hit} - {2'd0, evidence_pop} <= 3'(SIDE_DEPTH))
        else $error("side queue overflow");
      assert (!pop || head_valid)
        else $error("pop from an empty or blocked lane queue");
    end
  end

endmodule
