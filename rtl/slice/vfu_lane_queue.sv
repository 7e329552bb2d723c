// ---------------------------------------------------------------------------
// vfu_lane_queue.sv
// Update queue and class-vector side queue of one lane
// ---------------------------------------------------------------------------

module vfu_lane_queue
  import vfu_pkg::*;
  import vfu_lookup_pkg::*;
#(
  // LANES shadows the package constant so that a test can override it.
  /* verilator lint_off VARHIDDEN */
  parameter int LANES = 2,
  /* verilator lint_on VARHIDDEN */
  parameter int LANE  = 0
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic [2:0]                       slice_id,
  input  record_t                          record,
  output logic                             head_valid,
  output entry_t                           head,
  input  logic                             ready,
  output logic [1:0][CLASSES*8-1:0]        evidence,
  input  logic                             evidence_pop,
  output logic                             flush_wait,
  input  logic                             flush_done
);

  localparam int DEPTH      = QUEUE_DEPTH;
  localparam int SIDE_W     = $clog2(SIDE_DEPTH);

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

  // Each rank is its own count of the earlier matches, which is shallower
  // than a running sum.
  always_comb begin
    for (int i = 0; i < UPDATES; i++) begin
      logic [UPDATES-1:0] earlier;
      earlier = (UPDATES'(1) << i) - UPDATES'(1);
      rank[i] = 5'($countones(take & earlier));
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
  // First match of the record, for the bypass to the probe
  logic [UPDATES-1:0] first;
  logic [UPDATES-1:0] take_hit;
  entry_t             record_head;

  always_comb begin
    for (int i = 0; i < UPDATES; i++) begin
      logic [UPDATES-1:0] earlier;
      earlier  = (UPDATES'(1) << i) - UPDATES'(1);
      first[i] = take[i] && (take & earlier) == '0;
      take_hit[i] = take[i] && record.updates[i].hits != 2'b00;
    end
  end

  always_comb begin
    record_head = '0;
    for (int i = 0; i < UPDATES; i++) begin
      if (first[i]) begin
        record_head.set    = record_head.set    | record.updates[i].set;
        record_head.tag    = record_head.tag    | record.updates[i].tag;
        record_head.pos    = record_head.pos    | record.updates[i].pos;
        record_head.hits   = record_head.hits   | record.updates[i].hits;
        record_head.carves = record_head.carves | record.updates[i].carves;
      end
    end
    record_head.seq           = record.seq;
    record_head.clamp_low     = record.clamp_low;
    record_head.clamp_high    = record.clamp_high;
    record_head.free_step     = record.free_step;
    record_head.free_class    = record.free_class;
    record_head.evidence_last = (take_hit & first) != '0 && (take_hit & ~first) == '0;
  end

  logic [LANE_LIMIT-1:0] slot_hit;
  logic record_hit;

  always_comb begin
    for (int k = 0; k < LANE_LIMIT; k++) begin
      slot_hit[k] = slot_valid[k] && slot_entry[k].hits != 2'b00;
    end
    record_hit = take_hit != '0;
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

  // ===========================================================================
  // Staged slots
  // ===========================================================================

  // The slots of a record wait here one cycle before they are written into
  // the queue, which keeps the record's compaction away from the pointers.
  // The first slot can still bypass both and go to the probe at once.
  logic [LANE_LIMIT-1:0]   staged_valid;
  entry_t [LANE_LIMIT-1:0] staged;
  logic                    staged_skip;
  logic                    staged_flush;
  logic [LANE_LIMIT-1:0]   staged_left;
  logic                    staged_any;
  logic [2:0]              staged_count;

  always_comb begin
    staged_left    = staged_valid;
    staged_left[0] = staged_valid[0] && !staged_skip;
    staged_any     = staged_left != '0;
    staged_count   = '0;
    for (int k = 0; k < LANE_LIMIT; k++) begin
      staged_count = staged_count + {2'd0, staged_left[k]};
    end
  end

  // ===========================================================================
  // Head selection
  // ===========================================================================

  logic [4:0] count;
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic       pop;
  logic       from_queue;
  logic       from_staged;
  logic       from_record;
  entry_t     queue_head;
  entry_t     staged_head;

  assign from_queue  = count != 5'd0;
  assign from_staged = !from_queue && staged_any;
  assign from_record = !from_queue && !staged_any && !staged_flush && take != '0;
  assign staged_head = staged_skip ? staged[1] : staged[0];

  assign head_valid = (from_queue || from_staged || from_record) && !flush_wait;
  assign pop        = head_valid && ready;
  assign head       = from_queue  ? queue_head  :
                      from_staged ? staged_head : record_head;

  always_ff @(posedge clk) begin
    if (reset) begin
      staged_valid <= '0;
      staged_skip  <= 1'b0;
      staged_flush <= 1'b0;
    end else begin
      staged_valid <= slot_valid;
      staged_skip  <= pop && from_record;
      staged_flush <= record.valid && record.flush;
    end
  end

  always_ff @(posedge clk) begin
    staged <= push_entry;
  end

  // ===========================================================================
  // Update queue
  // ===========================================================================

  // A staged slot that leaves for the probe in its cycle is still written,
  // and the read pointer steps over it.
  entry_t [DEPTH-1:0] entries;
  logic [DEPTH-1:0]   flush_after;
  logic               pop_entry;
  logic [4:0]         count_after_pop;
  logic               pop_flush;

  assign queue_head      = entries[read_pointer];
  assign pop_entry       = ready && !flush_wait && (from_queue || from_staged);
  assign count_after_pop = count - {4'd0, pop_entry};
  assign pop_flush       = ready && !flush_wait && from_queue && flush_after[read_pointer];

  // Slot writes
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      logic [3:0] offset;
      logic [1:0] slot;
      offset = 4'(e) - write_pointer;
      slot   = offset[1:0] + {1'b0, staged_skip};
      if (offset < {1'b0, staged_count}) begin
        entries[e] <= staged[slot];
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
        if (offset < {1'b0, staged_count}) begin
          flush_after[e] <= 1'b0;
        end
      end
      if (staged_flush && count_after_pop != 5'd0) begin
        flush_after[write_pointer - 4'd1] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_wait <= 1'b0;
    end else if (staged_flush && count_after_pop == 5'd0) begin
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
      write_pointer <= write_pointer + {1'b0, staged_count};
      read_pointer  <= read_pointer + {3'd0, pop_entry};
      count         <= count_after_pop + {2'd0, staged_count};
    end
  end

  // ===========================================================================
  // Class-vector side queue
  // ===========================================================================

  logic [SIDE_DEPTH-1:0][1:0][CLASSES*8-1:0] side_entries;
  logic [SIDE_W-1:0] side_write_pointer;
  logic [SIDE_W-1:0] side_read_pointer;
  logic [SIDE_W:0]   side_count;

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
      side_write_pointer <= side_write_pointer + SIDE_W'(record_hit);
      side_read_pointer  <= side_read_pointer + SIDE_W'(evidence_pop);
      side_count         <= side_count + (SIDE_W+1)'(record_hit) - (SIDE_W+1)'(evidence_pop);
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
      assert (count_after_pop + {2'd0, staged_count} <= 5'(DEPTH))
        else $error("lane queue overflow");
      assert (side_count + (SIDE_W+1)'(record_hit) - (SIDE_W+1)'(evidence_pop) <= (SIDE_W+1)'(SIDE_DEPTH))
        else $error("side queue overflow");
    end
  end

endmodule
