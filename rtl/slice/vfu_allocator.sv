// ---------------------------------------------------------------------------
// vfu_allocator.sv
// Brick allocation, replacement, sweeper and flush
// ---------------------------------------------------------------------------

module vfu_allocator
  import vfu_pkg::*;
  import vfu_lookup_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic [2:0]                           slice_id,
  input  logic                                 clearing,
  input  logic [SET_W-1:0]                     clear_set,

  output logic                                 write_valid,
  output logic                                 write_all,
  output logic [SET_W-1:0]                     write_set,
  output logic [WAY_W-1:0]                     write_way,
  output logic [31:0]                          write_word,
  output logic                                 prior_valid,
  output logic                                 prior_all,
  output logic [SET_W-1:0]                     prior_set,
  output logic [WAY_W-1:0]                     prior_way,
  output logic [31:0]                          prior_word,

  input  logic [LANES-1:0]                     flush_wait,
  output logic                                 flush_done,
  input  logic [LANES-1:0]                     probe_idle,

  output logic [LANES-1:0]                     reserve_valid,
  input  logic [LANES-1:0]                     request_valid,
  input  logic [LANES-1:0]                     request_full,
  input  logic [LANES-1:0][SET_W-1:0]          request_set,
  input  logic [LANES-1:0][TAG_W-1:0]          request_tag,
  input  logic [LANES-1:0][3:0]                view_valid,
  input  logic [LANES-1:0][3:0][BRICK_W-1:0]   view_brick,
  output logic [LANES-1:0]                     request_served,
  output logic [BRICK_W-1:0]                   served_brick,
  output logic [LANES-1:0]                     init_accept,
  input  logic [LANES-1:0]                     hold_valid,
  input  logic [LANES-1:0][BRICK_W-1:0]        hold_brick,
  input  logic [LANES-1:0]                     touch_valid,
  input  logic [LANES-1:0][BRICK_W-1:0]        touch_brick,
  input  logic [LANES-1:0]                     issue_valid,
  input  logic [LANES-1:0][BRICK_W-1:0]        issue_brick,

  output logic                                 init_valid,
  input  logic                                 init_ready,
  output logic [BRICK_W-1:0]                   init_brick,
  output logic [31:0]                          init_coord,

  output logic                                 evict_request_valid,
  input  logic                                 evict_request_ready,
  output logic [BRICK_W-1:0]                   evict_request_brick,
  input  logic                                 evict_done,
  input  logic [BRICK_W-1:0]                   evict_done_brick
);

  localparam int LANE_W      = LANES > 1 ? $clog2(LANES) : 1;
  localparam int RESERVE     = 4;
  localparam int QUEUE_SLOTS = 4;

  // ===========================================================================
  // Brick state
  // ===========================================================================

  // live: the brick is in the table and owned by its key. A victim that a
  // stalled miss will reuse is not live until its reinitialization.
  logic [BRICKS-1:0]                live;
  logic [BRICKS-1:0]                reference;
  logic [BRICKS-1:0][SET_W-1:0]     back_set;
  logic [BRICKS-1:0][WAY_W-1:0]     back_way;
  logic [SETS-1:0][WAY_W-1:0]       last_victim;

  // A brick that an allocation holds until its first issue is never taken.
  function automatic logic allocation_holds(
    input logic [LANES-1:0]              valid,
    input logic [LANES-1:0][BRICK_W-1:0] bricks,
    input logic [BRICK_W-1:0]            brick
  );
    logic result;
    result = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      result = result || (valid[l] && bricks[l] == brick);
    end
    return result;
  endfunction

  // ===========================================================================
  // Free pool and reserves
  // ===========================================================================

  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_WALK,
    FLUSH_DRAIN
  } flush_state_t;

  flush_state_t       flush_state;
  logic               flushing;
  logic               pool_take;
  logic               pool_release;
  logic [LANES-1:0]   reserve_take;
  logic [BRICK_W-1:0] first_free;
  logic               pool_available;
  logic [8:0]         free_count;
  logic [LANES-1:0][BRICK_W-1:0] reserve_brick;

  assign flushing = flush_state != FLUSH_IDLE;

  vfu_free_pool #(
    .LANES (LANES)
  ) u_pool (
    .clk           (clk),
    .reset         (reset),
    .restart       (flush_done),
    .hold          (flushing || clearing),
    .take          (pool_take),
    .release_valid (pool_release),
    .release_brick (evict_done_brick),
    .reserve_take  (reserve_take),
    .first_free    (first_free),
    .available     (pool_available),
    .free_count    (free_count),
    .reserve_valid (reserve_valid),
    .reserve_brick (reserve_brick)
  );

  // ===========================================================================
  // Eviction queue
  // ===========================================================================

  logic [QUEUE_SLOTS-1:0][BRICK_W-1:0] queue;
  logic [1:0]                          queue_head;
  logic [1:0]                          queue_tail;
  logic [2:0]                          queue_count;
  logic                                queue_room;
  logic                                queue_push;
  logic [BRICK_W-1:0]                  queue_push_brick;
  logic                                queue_pop;

  assign queue_room          = queue_count != 3'(QUEUE_SLOTS);
  assign evict_request_brick = queue[queue_head];
  assign evict_request_valid = queue_count != 3'd0 &&
                               !allocation_holds(issue_valid, issue_brick, queue[queue_head]);
  assign queue_pop           = evict_request_valid && evict_request_ready;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_tail] <= queue_push_brick;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      queue_head  <= queue_head + {1'b0, queue_pop};
      queue_tail  <= queue_tail + {1'b0, queue_push};
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
    end
  end

  // ===========================================================================
  // Victim choice per lane
  // ===========================================================================

  // First way whose reference bit is clear. When every candidate is
  // referenced, their bits are cleared and the way after the set's last
  // victim is taken.
  logic [LANES-1:0][3:0]       candidate;
  logic [LANES-1:0][3:0]       unreferenced;
  logic [LANES-1:0]            has_empty;
  logic [LANES-1:0][WAY_W-1:0] empty_way;
  logic [LANES-1:0]            has_victim;
  logic [LANES-1:0][WAY_W-1:0] victim_way;
  logic [LANES-1:0]            victim_wrap;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [WAY_W-1:0] start;
      has_empty[l]   = 1'b0;
      empty_way[l]   = '0;
      has_victim[l]  = 1'b0;
      victim_way[l]  = '0;
      for (int w = 3; w >= 0; w--) begin
        candidate[l][w]    = view_valid[l][w] && live[view_brick[l][w]] &&
                             !allocation_holds(hold_valid, hold_brick, view_brick[l][w]);
        unreferenced[l][w] = candidate[l][w] && !reference[view_brick[l][w]];
        if (!view_valid[l][w]) begin
          has_empty[l] = 1'b1;
          empty_way[l] = 2'(w);
        end
        if (unreferenced[l][w]) begin
          has_victim[l] = 1'b1;
          victim_way[l] = 2'(w);
        end
      end
      victim_wrap[l] = !has_victim[l];
      start          = last_victim[request_set[l]];
      for (int k = 4; k >= 1; k--) begin
        logic [WAY_W-1:0] w;
        w = start + 2'(k);
        if (victim_wrap[l] && candidate[l][w]) begin
          has_victim[l] = 1'b1;
          victim_way[l] = w;
        end
      end
    end
  end

  // ===========================================================================
  // Service
  // ===========================================================================

  logic                     init_free;
  logic [LANES-1:0]         grant_valid;
  logic [LANES-1:0]         grant_evicted;
  logic [LANES-1:0][BRICK_W-1:0] grant_brick;
  logic                     reinit;
  logic [LANE_W-1:0] reinit_lane;
  logic [LANES-1:0]         able;
  logic                     served;
  logic [LANE_W-1:0] serve_lane;

  assign init_free = !init_valid || init_ready;

  // A reused victim is reinitialized in place of this cycle's service, so
  // only one init is started a cycle.
  always_comb begin
    reinit      = 1'b0;
    reinit_lane = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (grant_valid[l] && grant_evicted[l]) begin
        reinit      = init_free;
        reinit_lane = l[$bits(reinit_lane)-1:0];
      end
    end
  end

  always_comb begin
    served     = 1'b0;
    serve_lane = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      logic fits;
      if (has_empty[l]) begin
        fits = init_free && (!request_full[l] || reserve_valid[l] || pool_available);
      end else begin
        fits = has_victim[l] && queue_room && (request_full[l] || init_free);
      end
      able[l] = request_valid[l] && fits && !reinit && !clearing && !flushing;
      if (able[l]) begin
        served     = 1'b1;
        serve_lane = l[$bits(serve_lane)-1:0];
      end
    end
  end

  // Served request
  logic [SET_W-1:0]   serve_set;
  logic [WAY_W-1:0]   serve_way;
  logic               serve_evicts;
  logic               serve_retag;
  logic               serve_reserve;
  logic [BRICK_W-1:0] victim_brick;

  always_comb begin
    serve_set     = request_set[serve_lane];
    serve_evicts  = !has_empty[serve_lane];
    serve_retag   = serve_evicts && request_full[serve_lane];
    serve_reserve = !request_full[serve_lane] || reserve_valid[serve_lane];
    serve_way     = serve_evicts ? victim_way[serve_lane] : empty_way[serve_lane];
    victim_brick  = view_brick[serve_lane][victim_way[serve_lane]];
    if (serve_retag) begin
      served_brick = victim_brick;
    end else if (serve_reserve) begin
      served_brick = reserve_brick[serve_lane];
    end else begin
      served_brick = first_free;
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      request_served[l] = served && serve_lane == l[$bits(serve_lane)-1:0];
      reserve_take[l]   = request_served[l] && !serve_retag && serve_reserve;
    end
  end

  assign pool_take = served && !serve_retag && !serve_reserve;

  // ===========================================================================
  // Sweeper and flush walk
  // ===========================================================================

  logic [8:0]         draining;
  logic [BRICK_W-1:0] hand;
  logic               sweep_on;
  logic               hand_free_to_take;
  logic               sweep_clear;
  logic               sweep_take;
  logic [BRICK_W-1:0] walk_brick;
  logic               walk_take;
  logic               walk_step;
  logic               flush_start;

  // The sweeper counts only the pool and the bricks draining into it, and
  // never bricks held in a lane reserve.
  assign sweep_on          = !clearing && !flushing && !served &&
                             free_count + draining < 9'(RESERVE);
  assign hand_free_to_take = live[hand] && !allocation_holds(hold_valid, hold_brick, hand);
  assign sweep_clear       = sweep_on && hand_free_to_take && reference[hand];
  assign sweep_take        = sweep_on && hand_free_to_take && !reference[hand] && queue_room;

  assign flush_start = flush_state == FLUSH_IDLE && !clearing &&
                       &flush_wait && &probe_idle && grant_valid == '0;
  assign walk_take   = flush_state == FLUSH_WALK && live[walk_brick] && queue_room;
  assign walk_step   = flush_state == FLUSH_WALK && (!live[walk_brick] || queue_room);
  assign flush_done  = flush_state == FLUSH_DRAIN && draining == 9'd0 && queue_count == 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_state <= FLUSH_IDLE;
      walk_brick  <= '0;
    end else begin
      case (flush_state)
        FLUSH_IDLE: begin
          if (flush_start) begin
            flush_state <= FLUSH_WALK;
          end
        end
        FLUSH_WALK: begin
          if (walk_step) begin
            walk_brick <= walk_brick + 8'd1;
            if (walk_brick == 8'(BRICKS - 1)) begin
              flush_state <= FLUSH_DRAIN;
            end
          end
        end
        default: begin
          if (flush_done) begin
            flush_state <= FLUSH_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset || flush_done) begin
      hand <= '0;
    end else if (sweep_on && (sweep_take || !(hand_free_to_take && !reference[hand]))) begin
      hand <= hand + 8'd1;
    end
  end

  // ===========================================================================
  // Table write
  // ===========================================================================

  logic [BRICK_W-1:0] drop_brick;

  assign drop_brick = walk_take ? walk_brick : hand;

  always_comb begin
    write_valid = 1'b0;
    write_all   = 1'b0;
    write_set   = '0;
    write_way   = '0;
    write_word  = '0;
    if (clearing) begin
      write_valid = 1'b1;
      write_all   = 1'b1;
      write_set   = clear_set;
    end else if (served) begin
      write_valid = 1'b1;
      write_set   = serve_set;
      write_way   = serve_way;
      write_word  = {1'b1, request_tag[serve_lane], served_brick, 3'b000};
    end else if (walk_take || sweep_take) begin
      write_valid = 1'b1;
      write_set   = back_set[drop_brick];
      write_way   = back_way[drop_brick];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      prior_valid <= 1'b0;
    end else begin
      prior_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    prior_all  <= write_all;
    prior_set  <= write_set;
    prior_way  <= write_way;
    prior_word <= write_word;
  end

  // Victims and swept bricks join the eviction queue
  assign queue_push       = (served && serve_evicts) || walk_take || sweep_take;
  assign queue_push_brick = served ? victim_brick : drop_brick;

  // ===========================================================================
  // Brick state updates
  // ===========================================================================

  logic [LANES-1:0] grant_done;
  logic             installs;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      grant_done[l] = evict_done && grant_valid[l] && grant_brick[l] == evict_done_brick;
    end
  end

  assign pool_release = evict_done && grant_done == '0;
  assign installs     = served && !serve_retag;

  always_ff @(posedge clk) begin
    if (reset) begin
      live <= '0;
    end else begin
      for (int b = 0; b < BRICKS; b++) begin
        if ((served && serve_evicts && victim_brick == 8'(b)) ||
            ((walk_take || sweep_take) && drop_brick == 8'(b))) begin
          live[b] <= 1'b0;
        end
        if ((installs && served_brick == 8'(b)) ||
            (reinit && grant_brick[reinit_lane] == 8'(b))) begin
          live[b] <= 1'b1;
        end
      end
    end
  end

  // A hit or an allocation sets the bit after any clear of the same cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      reference <= '0;
    end else begin
      for (int b = 0; b < BRICKS; b++) begin
        logic clear;
        logic set;
        clear = sweep_clear && hand == 8'(b);
        for (int w = 0; w < 4; w++) begin
          clear = clear || (served && serve_evicts && victim_wrap[serve_lane] &&
                            candidate[serve_lane][w] && view_brick[serve_lane][w] == 8'(b));
        end
        set = (served && served_brick == 8'(b)) ||
              (reinit && grant_brick[reinit_lane] == 8'(b));
        for (int l = 0; l < LANES; l++) begin
          set = set || (touch_valid[l] && touch_brick[l] == 8'(b));
        end
        if (set) begin
          reference[b] <= 1'b1;
        end else if (clear) begin
          reference[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (installs) begin
      back_set[served_brick] <= serve_set;
      back_way[served_brick] <= serve_way;
    end
  end

  // The last-victim pointer moves only on a set-conflict victim.
  always_ff @(posedge clk) begin
    if (reset) begin
      last_victim <= '1;
    end else if (served && serve_evicts) begin
      last_victim[serve_set] <= serve_way;
    end
  end

  // Bricks on their way back to the pool
  always_ff @(posedge clk) begin
    if (reset || flush_done) begin
      draining <= '0;
    end else begin
      draining <= draining + {8'd0, queue_push && !(served && serve_retag)} - {8'd0, pool_release};
    end
  end

  // Victims held for a stalled miss of each lane
  always_ff @(posedge clk) begin
    if (reset) begin
      grant_valid   <= '0;
      grant_evicted <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (request_served[l] && serve_retag) begin
          grant_valid[l]   <= 1'b1;
          grant_evicted[l] <= 1'b0;
        end else if (reinit && reinit_lane == l[$bits(reinit_lane)-1:0]) begin
          grant_valid[l]   <= 1'b0;
          grant_evicted[l] <= 1'b0;
        end else if (grant_done[l]) begin
          grant_evicted[l] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (request_served[l] && serve_retag) begin
        grant_brick[l] <= victim_brick;
      end
    end
  end

  // ===========================================================================
  // Brick initialization
  // ===========================================================================

  logic [LANE_W-1:0] init_lane;
  logic [LANE_W-1:0] source_lane;
  logic                       init_load;

  assign source_lane = reinit ? reinit_lane : serve_lane;
  assign init_load   = reinit || installs;

  always_ff @(posedge clk) begin
    if (reset) begin
      init_valid <= 1'b0;
    end else if (init_free) begin
      init_valid <= init_load;
    end
  end

  always_ff @(posedge clk) begin
    if (init_load) begin
      init_brick <= reinit ? grant_brick[reinit_lane] : served_brick;
      init_coord <= brick_coord(slice_id, request_set[source_lane], request_tag[source_lane]);
      init_lane  <= source_lane;
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      init_accept[l] = init_valid && init_ready && init_lane == l[$bits(init_lane)-1:0];
    end
  end

endmodule
