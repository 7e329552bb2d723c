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

  // A match leaves out the record's valid bit, which has the largest fanout
  // of the port and arrives late at the far end of its net. The valid bit
  // gates only the final selects (slot_valid, from_record, record_hit), so
  // the picks and fields of a record that is not valid are never read.
  logic [UPDATES-1:0] match;
  logic [UPDATES-1:0] take;
  logic [UPDATES-1:0][4:0] rank;

  always_comb begin
    for (int i = 0; i < UPDATES; i++) begin
      match[i] = record.updates[i].valid && record.updates[i].slice == slice_id;
      if (LANES > 1) begin
        match[i] = match[i] && record.updates[i].tag[TAG_W-1] == LANE[0];
      end
      take[i] = record.valid && match[i];
    end
  end

  // Each rank is its own count of the earlier matches, which is shallower
  // than a running sum. It only feeds the overflow check.
  always_comb begin
    for (int i = 0; i < UPDATES; i++) begin
      logic [UPDATES-1:0] earlier;
      earlier = (UPDATES'(1) << i) - UPDATES'(1);
      rank[i] = 5'($countones(take & earlier));
    end
  end

  // Match counts as thermometer codes
  // Bit j is set for j or more matches, saturating at LANE_LIMIT. Counts are
  // taken in groups of four updates, and the groups are summed in a tree, so
  // the slot picks are a few gates deeper than the matches.
  localparam int GROUPS = UPDATES / 4;

  typedef logic [LANE_LIMIT:1] count_t;

  function automatic count_t plus(input count_t a, input count_t b);
    logic [LANE_LIMIT:0] x;
    logic [LANE_LIMIT:0] y;
    x = {a, 1'b1};
    y = {b, 1'b1};
    for (int j = 1; j <= LANE_LIMIT; j++) begin
      plus[j] = 1'b0;
      for (int part = 0; part <= j; part++) begin
        plus[j] = plus[j] | (x[part] && y[j-part]);
      end
    end
  endfunction

  count_t [GROUPS-1:0]  group_total;
  count_t [GROUPS-1:0]  group_before;
  count_t [UPDATES-1:0] in_group;
  count_t [UPDATES-1:0] ahead;
  count_t               total;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      count_t local_count;
      local_count = '0;
      for (int p = 0; p < 4; p++) begin
        in_group[4*g+p] = local_count;
        local_count     = plus(local_count, count_t'(match[4*g+p]));
      end
      group_total[g] = local_count;
    end
  end

  always_comb begin
    count_t running;
    running = '0;
    for (int g = 0; g < GROUPS; g++) begin
      group_before[g] = running;
      running         = plus(running, group_total[g]);
    end
    total = running;
  end

  always_comb begin
    for (int i = 0; i < UPDATES; i++) begin
      ahead[i] = plus(group_before[i/4], in_group[i]);
    end
  end

  // Update fields that travel into a queue entry, and the record's own
  localparam int FIELD_W  = SET_W + TAG_W + 3 + 2 + 2;
  localparam int COMMON_W = SEQ_W + 8 + 8 + 8 + 4;

  logic [UPDATES-1:0][FIELD_W-1:0] field;
  logic [FIELD_W-1:0][UPDATES-1:0] field_column;

  always_comb begin
    for (int i = 0; i < UPDATES; i++) begin
      field[i] = {record.updates[i].set, record.updates[i].tag, record.updates[i].pos,
                  record.updates[i].hits, record.updates[i].carves};
      for (int b = 0; b < FIELD_W; b++) begin
        field_column[b][i] = field[i][b];
      end
    end
  end

  // Slot picks, one-hot over the updates
  logic [LANE_LIMIT-1:0][UPDATES-1:0] pick;
  logic [LANE_LIMIT-1:0]              slot_valid;

  always_comb begin
    for (int i = 0; i < UPDATES; i++) begin
      logic [LANE_LIMIT:0] at_least;
      at_least = {ahead[i], 1'b1};
      for (int k = 0; k < LANE_LIMIT; k++) begin
        pick[k][i] = match[i] && at_least[k] && !at_least[k+1];
      end
    end
    slot_valid = record.valid ? total : '0;
  end

  // Last hit of the record releases its class vectors
  // First match of the record, for the bypass to the probe
  logic [UPDATES-1:0] first;
  logic [UPDATES-1:0] take_hit;
  logic [FIELD_W-1:0] first_field;
  entry_t             record_head;

  always_comb begin
    for (int i = 0; i < UPDATES; i++) begin
      logic [UPDATES-1:0] earlier;
      earlier  = (UPDATES'(1) << i) - UPDATES'(1);
      first[i] = match[i] && (match & earlier) == '0;
      take_hit[i] = match[i] && record.updates[i].hits != 2'b00;
    end
  end

  // The first match's fields are chosen in two levels of four, first within
  // each group and then between the groups, to avoid a chain of sixteen
  // multiplexers from the port to the table address.
  logic [GROUPS-1:0]                       group_any;
  logic [GROUPS-1:0]                       group_first;
  logic [GROUPS-1:0][FIELD_W-1:0]          group_field;
  logic [FIELD_W-1:0][GROUPS-1:0]          group_column;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [3:0] local_match;
      logic [3:0] local_first;
      local_match  = match[4*g +: 4];
      group_any[g] = local_match != '0;
      for (int p = 0; p < 4; p++) begin
        local_first[p] = local_match[p] && (local_match & ((4'd1 << p) - 4'd1)) == '0;
      end
      for (int b = 0; b < FIELD_W; b++) begin
        group_field[g][b]  = (local_first & field_column[b][4*g +: 4]) != '0;
        group_column[b][g] = group_field[g][b];
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_first[g] = group_any[g] && (group_any & ((GROUPS'(1) << g) - GROUPS'(1))) == '0;
    end
    for (int b = 0; b < FIELD_W; b++) begin
      first_field[b] = (group_first & group_column[b]) != '0;
    end
  end

  always_comb begin
    record_head = '0;
    {record_head.set, record_head.tag, record_head.pos, record_head.hits,
     record_head.carves}      = first_field;
    record_head.seq           = record.seq;
    record_head.clamp_low     = record.clamp_low;
    record_head.clamp_high    = record.clamp_high;
    record_head.free_step     = record.free_step;
    record_head.free_class    = record.free_class;
    record_head.evidence_last = (take_hit & first) != '0 && (take_hit & ~first) == '0;
  end

  logic record_hit;

  assign record_hit = record.valid && take_hit != '0;

  // ===========================================================================
  // Staged slots
  // ===========================================================================

  // A record's updates and its slot picks wait here one cycle before they
  // are written into the queue. The picks come from the port in one cycle,
  // but the multiplexers that they steer are left to the next, where the
  // pointers and the head selection have time to spare. The first slot can
  // still bypass both and go to the probe at once.
  logic [LANE_LIMIT-1:0]              staged_valid;
  logic [LANE_LIMIT-1:0][UPDATES-1:0] staged_pick;
  logic [FIELD_W-1:0][UPDATES-1:0]    staged_column;
  logic [COMMON_W-1:0]                staged_common;
  entry_t [LANE_LIMIT-1:0]            staged;
  logic                               staged_skip;
  logic                               staged_flush;
  logic [LANE_LIMIT-1:0]              staged_left;
  logic                               staged_any;
  logic [2:0]                         staged_count;

  // A slot can only take an update at or above its own number.
  for (genvar k = 0; k < LANE_LIMIT; k++) begin : g_pick
    for (genvar i = 0; i < UPDATES; i++) begin : g_update
      if (i < k) begin : g_never
        assign staged_pick[k][i] = 1'b0;
      end else begin : g_kept
        always_ff @(posedge clk) begin
          staged_pick[k][i] <= pick[k][i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    staged_column <= field_column;
    staged_common <= {record.seq, record.clamp_low, record.clamp_high, record.free_step,
                      record.free_class};
  end

  // Slot entries
  logic [LANE_LIMIT-1:0][FIELD_W-1:0] staged_field;
  logic [LANE_LIMIT-1:0]              staged_hit;

  always_comb begin
    for (int k = 0; k < LANE_LIMIT; k++) begin
      for (int b = 0; b < FIELD_W; b++) begin
        staged_field[k][b] = (staged_pick[k] & staged_column[b]) != '0;
      end
    end
    for (int k = 0; k < LANE_LIMIT; k++) begin
      {staged[k].set, staged[k].tag, staged[k].pos, staged[k].hits, staged[k].carves,
       staged[k].seq, staged[k].clamp_low, staged[k].clamp_high, staged[k].free_step,
       staged[k].free_class} = {staged_field[k], staged_common};
      staged_hit[k] = staged[k].hits != 2'b00;
    end
    for (int k = 0; k < LANE_LIMIT; k++) begin
      staged[k].evidence_last = staged_hit[k];
      for (int later = k + 1; later < LANE_LIMIT; later++) begin
        if (staged_hit[later]) begin
          staged[k].evidence_last = 1'b0;
        end
      end
    end
  end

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
  assign from_record = !from_queue && !staged_any && !staged_flush && record.valid && match != '0;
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

  // synthesis translate_off

  // The state is arbitrary until the first reset, so the checks start there
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checks_on <= 1'b1;
  end

  // Dispatch credits and the backlog rule must keep both queues from filling.
  always_ff @(posedge clk) begin
    if (checks_on && !reset) begin
      assert (rank[UPDATES-1] + {4'd0, take[UPDATES-1]} <= 5'(LANE_LIMIT))
        else $error("more than four updates for one lane in a record");
      assert (count_after_pop + {2'd0, staged_count} <= 5'(DEPTH))
        else $error("lane queue overflow");
      assert (side_count + (SIDE_W+1)'(record_hit) - (SIDE_W+1)'(evidence_pop) <= (SIDE_W+1)'(SIDE_DEPTH))
        else $error("side queue overflow");
    end
  end

  // synthesis translate_on

endmodule
