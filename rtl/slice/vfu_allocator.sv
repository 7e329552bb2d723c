// ---------------------------------------------------------------------------
// vfu_allocator.sv
// Brick allocation, replacement, sweeper and flush
// ---------------------------------------------------------------------------

module vfu_allocator
  import vfu_pkg::*;
  import vfu_lookup_pkg::*;
#(
  // LANES shadows the package constant so that a test can override it.
  /* verilator lint_off VARHIDDEN */
  parameter int LANES = 2
  /* verilator lint_on VARHIDDEN */
) (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic [2:0]                           slice_id,
  input  logic                                 clearing,
  input  logic [SET_W-1:0]                     clear_set,

  output logic                                 write_valid,
  output logic                                 write_all,
  output logic [SET_W-1:0]                     write_set,
  output logic                                 write_half,
  output logic [31:0]                          write_word,
  output logic [63:0]                          write_mask,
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
  input  logic [LANES-1:0][3:0]                view_patched,
  input  logic [LANES-1:0][3:0][BRICK_W-1:0]   copy_brick,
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

  // Victims enter the queue in the cycle of their table write, so a probe
  // that compared against the old way has reached the issue register before
  // the request can leave.
  logic [QUEUE_SLOTS-1:0][BRICK_W-1:0] queue;
  logic [1:0]                          queue_head;
  logic [1:0]                          queue_tail;
  logic [2:0]                          queue_count;
  logic                                queue_room;
  logic                                queue_push;
  logic [BRICK_W-1:0]                  queue_push_brick;
  logic                                queue_pop;

  assign queue_room          = queue_count + {2'd0, queue_push} < 3'(QUEUE_SLOTS);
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
  // Sweeper
  // ===========================================================================

  logic               deciding;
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
  // never bricks held in a lane reserve. It rests in decision cycles.
  assign sweep_on          = !clearing && !flushing && !deciding &&
                             free_count + draining < 9'(RESERVE);
  assign hand_free_to_take = live[hand] && !allocation_holds(hold_valid, hold_brick, hand);
  assign sweep_clear       = sweep_on && hand_free_to_take && reference[hand];
  assign sweep_take        = sweep_on && hand_free_to_take && !reference[hand] && queue_room;

  always_ff @(posedge clk) begin
    if (reset || flush_done) begin
      hand <= '0;
    end else if (sweep_on && (sweep_take || !(hand_free_to_take && !reference[hand]))) begin
      hand <= hand + 8'd1;
    end
  end

  // ===========================================================================
  // Request registers
  // ===========================================================================

  // A miss is taken in one cycle, its victim chosen in the next and the
  // service decided in the third. No request is taken and the sweeper rests
  // while a choice or decision is under way, so between the take and the
  // decision only the sweeper's last drop, the hits and the table writes
  // already started can change the set, and all three are folded in.
  logic [LANES-1:0]                   look_valid;
  logic [LANES-1:0]                   look_full;
  logic [LANES-1:0][SET_W-1:0]        look_set;
  logic [LANES-1:0][TAG_W-1:0]        look_tag;
  logic [LANES-1:0][3:0]              look_way_valid;
  logic [LANES-1:0][3:0][BRICK_W-1:0] look_brick;
  logic [LANES-1:0][3:0]              look_held;
  logic [LANES-1:0][3:0]              look_referenced;
  logic [LANES-1:0][WAY_W-1:0]        look_last;
  logic                               look_take;

  logic [LANES-1:0] choice_valid;

  assign deciding  = look_valid != '0 || choice_valid != '0;
  assign look_take = !deciding && !clearing && !flushing;

  always_ff @(posedge clk) begin
    if (reset) begin
      look_valid <= '0;
    end else begin
      look_valid <= look_take ? request_valid : '0;
    end
  end

  // The reference bits are looked up by the probe's own copy of each way
  // and by the last written word, and the probe's patch only picks between
  // them, so the 256-way lookup does not wait for the set compare.
  logic prior_referenced;

  assign prior_referenced = reference[prior_word[10:3]];

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      look_full[l]      <= request_full[l];
      look_set[l]       <= request_set[l];
      look_tag[l]       <= request_tag[l];
      look_way_valid[l] <= view_valid[l];
      look_brick[l]     <= view_brick[l];
      look_last[l]      <= last_victim[request_set[l]];
      for (int w = 0; w < 4; w++) begin
        logic referenced;
        referenced = view_patched[l][w] ? prior_referenced : reference[copy_brick[l][w]];
        referenced = referenced && !(sweep_clear && hand == view_brick[l][w]);
        for (int t = 0; t < LANES; t++) begin
          referenced = referenced || (touch_valid[t] && touch_brick[t] == view_brick[l][w]);
        end
        look_held[l][w]       <= allocation_holds(hold_valid, hold_brick, view_brick[l][w]);
        look_referenced[l][w] <= referenced;
      end
    end
  end

  // ===========================================================================
  // Victim choice per lane
  // ===========================================================================

  // The set as seen at the choice adds the table write of the take cycle
  // (prior) and the one of this cycle, which can only be a sweeper drop. A
  // way that either rewrote belongs to a held brick or is empty, so it is
  // never a candidate.
  //
  // First way whose reference bit is clear. When every candidate is
  // referenced, their bits are cleared and the way after the set's last
  // victim is taken.
  logic                        write_pending;
  logic [SET_W-1:0]            pending_set;
  logic [WAY_W-1:0]            pending_way;
  logic [31:0]                 pending_word;
  logic [LANES-1:0][3:0]       way_valid;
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
        logic by_prior;
        logic by_pending;
        by_prior   = prior_valid && prior_set == look_set[l] && (prior_all || prior_way == 2'(w));
        by_pending = write_pending && pending_set == look_set[l] && pending_way == 2'(w);
        if (by_pending) begin
          way_valid[l][w] = 1'b0;
        end else if (by_prior) begin
          way_valid[l][w] = prior_word[31];
        end else begin
          way_valid[l][w] = look_way_valid[l][w];
        end
        candidate[l][w]    = look_way_valid[l][w] && !look_held[l][w] && !by_prior && !by_pending;
        unreferenced[l][w] = candidate[l][w] && !look_referenced[l][w];
        if (!way_valid[l][w]) begin
          has_empty[l] = 1'b1;
          empty_way[l] = 2'(w);
        end
        if (unreferenced[l][w]) begin
          has_victim[l] = 1'b1;
          victim_way[l] = 2'(w);
        end
      end
      victim_wrap[l] = !has_victim[l];
      start          = look_last[l];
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

  // Choice registers
  logic [LANES-1:0]                   choice_empty;
  logic [LANES-1:0]                   choice_has_victim;
  logic [LANES-1:0][WAY_W-1:0]        choice_way;
  logic [LANES-1:0][BRICK_W-1:0]      choice_victim;
  logic [LANES-1:0][3:0]              choice_clear;

  always_ff @(posedge clk) begin
    if (reset) begin
      choice_valid <= '0;
    end else begin
      choice_valid <= look_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      choice_empty[l]      <= has_empty[l];
      choice_has_victim[l] <= has_victim[l];
      choice_way[l]        <= has_empty[l] ? empty_way[l] : victim_way[l];
      choice_victim[l]     <= look_brick[l][victim_way[l]];
      choice_clear[l]      <= victim_wrap[l] ? candidate[l] : '0;
    end
  end

  // ===========================================================================
  // Service
  // ===========================================================================

  logic                          init_free;
  logic [LANES-1:0]              grant_valid;
  logic [LANES-1:0]              grant_evicted;
  logic [LANES-1:0][BRICK_W-1:0] grant_brick;
  logic                          reinit;
  logic [LANE_W-1:0]             reinit_lane;
  logic [LANES-1:0]              able;
  logic                          served;
  logic [LANE_W-1:0]             serve_lane;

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
      if (choice_empty[l]) begin
        fits = init_free && (!look_full[l] || reserve_valid[l] || pool_available);
      end else begin
        fits = choice_has_victim[l] && queue_room && (look_full[l] || init_free);
      end
      able[l] = choice_valid[l] && fits && !reinit;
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
    serve_set     = look_set[serve_lane];
    serve_evicts  = !choice_empty[serve_lane];
    serve_retag   = serve_evicts && look_full[serve_lane];
    serve_reserve = !look_full[serve_lane] || reserve_valid[serve_lane];
    serve_way     = choice_way[serve_lane];
    victim_brick  = choice_victim[serve_lane];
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
  // Flush walk
  // ===========================================================================

  assign flush_start = flush_state == FLUSH_IDLE && !clearing &&
                       &flush_wait && &probe_idle && grant_valid == '0;
  assign walk_take   = flush_state == FLUSH_WALK && live[walk_brick] && queue_room;
  assign walk_step   = flush_state == FLUSH_WALK && (!live[walk_brick] || queue_room);
  assign flush_done  = flush_state == FLUSH_DRAIN && draining == 9'd0 &&
                       queue_count == 3'd0 && !queue_push;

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

  // ===========================================================================
  // Table write
  // ===========================================================================

  // Decisions are registered and written in the next cycle. The table clear
  // goes straight to the macros because nothing is decided while it runs.
  logic [WAY_W-1:0]   write_way;
  logic               drop;
  logic [BRICK_W-1:0] drop_brick;
  logic [WAY_W-1:0]   drop_way;

  assign drop       = walk_take || sweep_take;
  assign drop_brick = flushing ? walk_brick : hand;
  assign drop_way   = back_way[drop_brick];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
      queue_push    <= 1'b0;
    end else begin
      write_pending <= served || drop;
      queue_push    <= (served && serve_evicts) || drop;
    end
  end

  // The mask is kept as one register a bit, all ones when nothing is
  // pending, so that the clear needs no gating at the macro pins.
  always_ff @(posedge clk) begin
    if (served) begin
      pending_set      <= serve_set;
      pending_way      <= serve_way;
      pending_word     <= {1'b1, look_tag[serve_lane], served_brick, 3'b000};
      write_mask       <= serve_way[0] ? {32'hffff_ffff, 32'h0} : {32'h0, 32'hffff_ffff};
      queue_push_brick <= victim_brick;
    end else if (drop) begin
      pending_set      <= back_set[drop_brick];
      pending_way      <= drop_way;
      pending_word     <= '0;
      write_mask       <= drop_way[0] ? {32'hffff_ffff, 32'h0} : {32'h0, 32'hffff_ffff};
      queue_push_brick <= drop_brick;
    end else begin
      pending_word     <= '0;
      write_mask       <= '1;
    end
  end

  assign write_valid = clearing || write_pending;
  assign write_all   = clearing;
  assign write_set   = clearing ? clear_set : pending_set;
  assign write_way   = pending_way;
  assign write_half  = pending_way[1];
  assign write_word  = pending_word;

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
        if ((served && serve_evicts && victim_brick == 8'(b)) || (drop && drop_brick == 8'(b))) begin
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
          clear = clear || (served && serve_evicts && choice_clear[serve_lane][w] &&
                            look_brick[serve_lane][w] == 8'(b));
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
    for (int b = 0; b < BRICKS; b++) begin
      if (installs && served_brick == 8'(b)) begin
        back_set[b] <= serve_set;
        back_way[b] <= serve_way;
      end
    end
  end

  // The last-victim pointer moves only on a set-conflict victim.
  always_ff @(posedge clk) begin
    if (reset) begin
      last_victim <= '1;
    end else begin
      for (int s = 0; s < SETS; s++) begin
        for (int l = 0; l < LANES; l++) begin
          if (request_served[l] && serve_evicts && look_set[l] == 7'(s)) begin
            last_victim[s] <= serve_way;
          end
        end
      end
    end
  end

  // Bricks on their way back to the pool
  always_ff @(posedge clk) begin
    if (reset || flush_done) begin
      draining <= '0;
    end else begin
      draining <= draining + {8'd0, (served && serve_evicts && !serve_retag) || drop} -
                  {8'd0, pool_release};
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
  logic              init_load;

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
