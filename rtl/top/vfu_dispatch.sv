// ---------------------------------------------------------------------------
// vfu_dispatch.sv
// Lane credits, backlog, splitting and beat records
// ---------------------------------------------------------------------------

module vfu_dispatch (
  input  logic                                            clk,
  input  logic                                            reset,

  // Coalesced beat
  input  logic                                            beat_valid,
  input  logic                                            beat_header,
  input  logic                                            beat_last,
  input  logic                                            beat_flush,
  input  vfu_pkg::update_t [15:0]                         update,
  input  logic [15:0][3:0]                                rank,
  input  logic [vfu_pkg::SLICES*vfu_pkg::LANES-1:0][4:0]  lane_count,
  input  logic [1:0][119:0]                               evidence,
  input  logic [1:0][32:0]                                hit_key,
  input  logic [1:0]                                      hit,
  input  logic [1:0]                                      dropped,
  input  logic [15:0]                                     frame,
  input  logic [7:0]                                      clamp_low,
  input  logic [7:0]                                      clamp_high,
  input  logic [7:0]                                      free_step,
  input  logic [3:0]                                      free_class,
  input  logic                                            flush_now,
  output logic                                            advance,

  // Slice rows
  input  logic [7:0]                                      credit_north,
  input  logic [7:0]                                      credit_south,
  // With one lane per slice the odd bits stay low and are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]                                     hit_return,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                            credits_ready,
  output vfu_pkg::record_t                                record_north,
  output vfu_pkg::record_t                                record_south,

  // Reorder buffer
  input  logic                                            rob_ready,
  output logic                                            rob_alloc,
  output logic [vfu_pkg::SEQ_W-1:0]                       rob_seq,
  output logic                                            rob_header,
  output logic                                            rob_last,
  output logic [15:0]                                     rob_frame,
  output logic [1:0][32:0]                                rob_key,
  output logic [1:0]                                      rob_hit,
  output logic [1:0]                                      rob_dropped
);

  localparam int QUEUES  = vfu_pkg::SLICES * vfu_pkg::LANES;
  localparam int LANE_W  = $clog2(QUEUES);
  localparam int COUNT_W = $clog2(vfu_pkg::HIT_LIMIT + 1);

  logic [QUEUES-1:0][4:0]          credit;
  logic [QUEUES-1:0][4:0]          backlog;
  logic [QUEUES-1:0][COUNT_W-1:0]  hit_count;
  logic [QUEUES-1:0][4:0]          need;
  logic [QUEUES-1:0]               returned;
  logic [QUEUES-1:0]               hit_done;
  logic [QUEUES-1:0]               lane_ok;
  logic [QUEUES-1:0]               lane_full;
  logic [1:0]                      part;
  logic                            marker_done;
  logic [vfu_pkg::SEQ_W-1:0]       seq;

  // Lane l of slice s sits at bit 2s+l of the credit and hit return
  // vectors. With one lane per slice the odd bits are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] credit_all;
  /* verilator lint_on UNUSEDSIGNAL */

  assign credit_all = {credit_south, credit_north};

  for (genvar q = 0; q < QUEUES; q++) begin : g_return
    localparam int POSITION = 2 * (q / vfu_pkg::LANES) + q % vfu_pkg::LANES;
    assign returned[q] = credit_all[POSITION];
    assign hit_done[q] = hit_return[POSITION];
  end

  // Updates per lane in this record
  // Record p takes ranks 4p to 4p+3 of each lane, so hits, which rank first,
  // always travel in the first record.
  for (genvar l = 0; l < QUEUES; l++) begin : g_need
    logic [4:0] base;
    assign base       = {1'b0, part, 2'b00};
    assign need[l]    = lane_count[l] > base + 5'd3 ? 5'd4 : (lane_count[l] > base ? lane_count[l] - base : 5'd0);
    assign lane_ok[l] = credit[l] >= need[l];
    assign lane_full[l] = credit[l] == 5'(vfu_pkg::QUEUE_DEPTH);
  end

  // Hit wait in the lane queue
  // A lane is modelled as draining one update a cycle, so the backlog counts
  // the updates still ahead of anything sent now.
  logic [1:0]              hit_late;
  logic [1:0]              hit_sent;
  logic [1:0][LANE_W-1:0]  hit_lane;

  for (genvar h = 0; h < 2; h++) begin : g_hit
    logic [5:0] wait_count;

    if (vfu_pkg::LANES > 1) begin : g_two
      assign hit_lane[h] = {update[h].slice, update[h].tag[19]};
    end else begin : g_one
      assign hit_lane[h] = update[h].slice;
    end

    assign hit_sent[h] = update[h].valid & (update[h].hits != 2'b00);
    assign wait_count  = 6'(backlog[hit_lane[h]]) + 6'(rank[h]);
    assign hit_late[h] = hit_sent[h] & (wait_count > 6'd2);
  end

  // Outstanding hits per lane
  // Every hit holds an entry of the lane's side queue, which the queue
  // credits do not cover. A beat waits while its hits would lift a lane
  // above HIT_LIMIT results not yet back at the east end. The count is
  // compared a cycle early into two room flags to keep it off the path to
  // advance.
  logic [QUEUES-1:0][1:0]          hit_new;
  logic [QUEUES-1:0]               hit_over;
  logic [QUEUES-1:0]               room_none;
  logic [QUEUES-1:0]               room_one;
  logic [QUEUES-1:0][COUNT_W-1:0]  count_held;
  logic [QUEUES-1:0][COUNT_W-1:0]  count_sent;

  for (genvar l = 0; l < QUEUES; l++) begin : g_limit
    assign hit_new[l]    = 2'(hit_sent[0] & (hit_lane[0] == LANE_W'(l))) + 2'(hit_sent[1] & (hit_lane[1] == LANE_W'(l)));
    assign hit_over[l]   = ((hit_new[l] != 2'd0) & room_none[l]) | (hit_new[l][1] & room_one[l]);
    assign count_held[l] = hit_count[l] - COUNT_W'(hit_done[l]);
    assign count_sent[l] = count_held[l] + COUNT_W'(hit_new[l]);
  end

  // Record of this cycle
  logic [15:0] in_part;
  logic [15:0] later_part;
  logic        first_part;
  logic        final_part;
  logic        marker_first;
  logic        send_marker;
  logic        send_beat;

  for (genvar j = 0; j < 16; j++) begin : g_part
    assign in_part[j]    = update[j].valid & (rank[j][3:2] == part);
    assign later_part[j] = update[j].valid & (rank[j][3:2] > part);
  end

  assign first_part   = part == 2'd0;
  assign final_part   = ~|later_part;
  assign marker_first = beat_valid & beat_flush & ~marker_done;
  assign send_marker  = marker_first | flush_now;
  assign send_beat    = beat_valid & ~marker_first & (&lane_ok) & (~first_part | (rob_ready & ~|hit_late & ~|hit_over));
  assign advance      = ~beat_valid | (send_beat & final_part);

  vfu_pkg::record_t north_next;
  vfu_pkg::record_t south_next;

  always_comb begin
    north_next.valid      = send_marker;
    north_next.flush      = send_marker;
    north_next.seq        = seq;
    north_next.evidence   = evidence;
    north_next.clamp_low  = clamp_low;
    north_next.clamp_high = clamp_high;
    north_next.free_step  = free_step;
    north_next.free_class = free_class;
    north_next.updates    = update;
    south_next            = north_next;
    for (int j = 0; j < 16; j++) begin
      north_next.updates[j].valid = send_beat & in_part[j] & ~update[j].slice[2];
      south_next.updates[j].valid = send_beat & in_part[j] & update[j].slice[2];
      north_next.valid            = north_next.valid | north_next.updates[j].valid;
      south_next.valid            = south_next.valid | south_next.updates[j].valid;
    end
  end

  // Records, registered
  always_ff @(posedge clk) begin
    record_north <= north_next;
    record_south <= south_next;
    if (reset) begin
      record_north.valid <= 1'b0;
      record_north.flush <= 1'b0;
      record_south.valid <= 1'b0;
      record_south.flush <= 1'b0;
      for (int j = 0; j < 16; j++) begin
        record_north.updates[j].valid <= 1'b0;
        record_south.updates[j].valid <= 1'b0;
      end
    end
  end

  // Reorder buffer allocation
  always_ff @(posedge clk) begin
    if (send_beat & first_part) begin
      rob_seq     <= seq;
      rob_header  <= beat_header;
      rob_last    <= beat_last;
      rob_frame   <= frame;
      rob_key     <= hit_key;
      rob_hit     <= hit;
      rob_dropped <= dropped;
    end
  end

  // Dispatch state
  always_ff @(posedge clk) begin
    if (reset) begin
      rob_alloc   <= 1'b0;
      seq         <= '0;
      part        <= 2'd0;
      marker_done <= 1'b0;
    end else begin
      rob_alloc   <= send_beat & first_part;
      marker_done <= ~advance & (marker_done | marker_first);
      if (send_beat & final_part) begin
        seq <= seq + 1'b1;
      end
      if (send_beat) begin
        part <= final_part ? 2'd0 : part + 2'd1;
      end
    end
  end

  // Credit, backlog and hit counters
  always_ff @(posedge clk) begin
    if (reset) begin
      credit        <= '0;
      backlog       <= '0;
      hit_count     <= '0;
      room_none     <= '0;
      room_one      <= '0;
      credits_ready <= 1'b0;
    end else begin
      credits_ready <= credits_ready | (&lane_full);
      for (int l = 0; l < QUEUES; l++) begin
        if (send_beat & first_part) begin
          hit_count[l] <= count_sent[l];
          room_none[l] <= count_sent[l] >= COUNT_W'(vfu_pkg::HIT_LIMIT);
          room_one[l]  <= count_sent[l] >= COUNT_W'(vfu_pkg::HIT_LIMIT - 1);
        end else begin
          hit_count[l] <= count_held[l];
          room_none[l] <= count_held[l] >= COUNT_W'(vfu_pkg::HIT_LIMIT);
          room_one[l]  <= count_held[l] >= COUNT_W'(vfu_pkg::HIT_LIMIT - 1);
        end
        if (send_beat) begin
          credit[l]  <= credit[l] - need[l] + 5'(returned[l]);
          backlog[l] <= (backlog[l] + need[l] == 5'd0) ? 5'd0 : backlog[l] + need[l] - 5'd1;
        end else begin
          credit[l]  <= credit[l] + 5'(returned[l]);
          backlog[l] <= (backlog[l] == 5'd0) ? 5'd0 : backlog[l] - 5'd1;
        end
      end
    end
  end

endmodule
