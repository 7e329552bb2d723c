// ---------------------------------------------------------------------------
// vfu_slice_lookup.sv
// Brick lookup, allocation and eviction of one slice
// ---------------------------------------------------------------------------

module vfu_slice_lookup
  import vfu_pkg::*;
  import vfu_lookup_pkg::*;
#(
  // LANES shadows the package constant so that a test can override it.
  /* verilator lint_off VARHIDDEN */
  parameter int LANES = 2
  /* verilator lint_on VARHIDDEN */
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic [2:0]                            slice_id,
  input  record_t                               record,
  output logic [LANES-1:0]                      credit,

  output logic [LANES-1:0]                      issue_valid,
  input  logic [LANES-1:0]                      issue_ready,
  output logic [LANES-1:0][7:0]                 issue_brick,
  output logic [LANES-1:0][2:0]                 issue_pos,
  output logic [LANES-1:0][1:0]                 issue_hits,
  output logic [LANES-1:0][1:0]                 issue_carves,
  output logic [LANES-1:0][SEQ_W-1:0]           issue_seq,
  output logic [LANES-1:0]                      issue_fresh,
  output logic [LANES-1:0][1:0][CLASSES*8-1:0]  issue_evidence,
  output logic [LANES-1:0][7:0]                 issue_clamp_low,
  output logic [LANES-1:0][7:0]                 issue_clamp_high,
  output logic [LANES-1:0][7:0]                 issue_free_step,
  output logic [LANES-1:0][3:0]                 issue_free_class,

  output logic                                  init_valid,
  input  logic                                  init_ready,
  output logic [7:0]                            init_brick,
  output logic [31:0]                           init_coord,

  output logic                                  evict_request_valid,
  input  logic                                  evict_request_ready,
  output logic [7:0]                            evict_request_brick,
  input  logic                                  evict_done,
  input  logic [7:0]                            evict_done_brick
);

  // ===========================================================================
  // Slice number
  // ===========================================================================

  // The slice number is static, so it is registered to keep its port budget
  // off the record selection.
  logic [2:0] slice;

  always_ff @(posedge clk) begin
    slice <= slice_id;
  end

  // ===========================================================================
  // Table clear and initial credits
  // ===========================================================================

  logic       clearing;
  logic [6:0] clear_set;
  logic       crediting;
  logic [3:0] credit_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      clearing     <= 1'b1;
      clear_set    <= '0;
      crediting    <= 1'b0;
      credit_count <= '0;
    end else if (clearing) begin
      clear_set <= clear_set + 7'd1;
      if (clear_set == 7'd127) begin
        clearing  <= 1'b0;
        crediting <= 1'b1;
      end
    end else if (crediting) begin
      credit_count <= credit_count + 4'd1;
      if (credit_count == 4'd15) begin
        crediting <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Lanes
  // ===========================================================================

  logic                               write_valid;
  logic                               write_all;
  logic [SET_W-1:0]                   write_set;
  logic                               write_half;
  logic [31:0]                        write_word;
  logic [63:0]                        write_mask;
  logic                               prior_valid;
  logic                               prior_all;
  logic [SET_W-1:0]                   prior_set;
  logic [WAY_W-1:0]                   prior_way;
  logic [31:0]                        prior_word;

  logic [LANES-1:0]                   pop;
  logic [LANES-1:0]                   ready;
  logic [LANES-1:0]                   flush_wait;
  logic                               flush_done;
  logic [LANES-1:0]                   probe_idle;
  logic [LANES-1:0]                   reserve_valid;
  logic [LANES-1:0]                   request_valid;
  logic [LANES-1:0]                   request_full;
  logic [LANES-1:0][SET_W-1:0]        request_set;
  logic [LANES-1:0][TAG_W-1:0]        request_tag;
  logic [LANES-1:0]                   request_served;
  logic [BRICK_W-1:0]                 served_brick;
  logic [LANES-1:0][3:0]              view_valid;
  logic [LANES-1:0][3:0][BRICK_W-1:0] view_brick;
  logic [LANES-1:0][3:0]              view_patched;
  logic [LANES-1:0][3:0][BRICK_W-1:0] copy_brick;
  logic [LANES-1:0]                   init_accept;
  logic [LANES-1:0]                   hold_valid;
  logic [LANES-1:0][BRICK_W-1:0]      hold_brick;
  logic [LANES-1:0]                   touch_valid;
  logic [LANES-1:0][BRICK_W-1:0]      touch_brick;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    entry_t                    head;
    logic                      head_valid;
    logic [1:0][CLASSES*8-1:0] evidence;
    logic                      evidence_pop;
    logic                      read_enable;
    logic [SET_W-1:0]          read_set;
    logic [1:0][63:0]          read_data;

    vfu_lane_queue #(
      .LANES (LANES),
      .LANE  (lane)
    ) u_queue (
      .clk          (clk),
      .reset        (reset),
      .slice_id     (slice),
      .record       (record),
      .head_valid   (head_valid),
      .head         (head),
      .ready        (ready[lane]),
      .evidence     (evidence),
      .evidence_pop (evidence_pop),
      .flush_wait   (flush_wait[lane]),
      .flush_done   (flush_done)
    );

    vfu_probe u_probe (
      .clk              (clk),
      .reset            (reset),
      .enable           (!clearing),
      .head_valid       (head_valid),
      .head             (head),
      .pop              (pop[lane]),
      .ready            (ready[lane]),
      .evidence         (evidence),
      .evidence_pop     (evidence_pop),
      .read_enable      (read_enable),
      .read_set         (read_set),
      .read_data        (read_data),
      .prior_valid      (prior_valid),
      .prior_all        (prior_all),
      .prior_set        (prior_set),
      .prior_way        (prior_way),
      .prior_word       (prior_word),
      .reserve_valid    (reserve_valid[lane]),
      .request_valid    (request_valid[lane]),
      .request_full     (request_full[lane]),
      .request_set      (request_set[lane]),
      .request_tag      (request_tag[lane]),
      .view_valid       (view_valid[lane]),
      .view_brick       (view_brick[lane]),
      .view_patched     (view_patched[lane]),
      .copy_brick       (copy_brick[lane]),
      .request_served   (request_served[lane]),
      .served_brick     (served_brick),
      .init_accept      (init_accept[lane]),
      .hold_valid       (hold_valid[lane]),
      .hold_brick       (hold_brick[lane]),
      .touch_valid      (touch_valid[lane]),
      .touch_brick      (touch_brick[lane]),
      .idle             (probe_idle[lane]),
      .issue_valid      (issue_valid[lane]),
      .issue_ready      (issue_ready[lane]),
      .issue_brick      (issue_brick[lane]),
      .issue_pos        (issue_pos[lane]),
      .issue_hits       (issue_hits[lane]),
      .issue_carves     (issue_carves[lane]),
      .issue_seq        (issue_seq[lane]),
      .issue_fresh      (issue_fresh[lane]),
      .issue_evidence   (issue_evidence[lane]),
      .issue_clamp_low  (issue_clamp_low[lane]),
      .issue_clamp_high (issue_clamp_high[lane]),
      .issue_free_step  (issue_free_step[lane]),
      .issue_free_class (issue_free_class[lane])
    );

    // Table copy of the lane, ways 0 and 1 in half 0, ways 2 and 3 in half 1
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic table_write;

      assign table_write = write_valid && (write_all || write_half == half[0]);

      vfu_table_ram u_table (
        .clk          (clk),
        .read_enable  (read_enable),
        .read_set     (read_set),
        .read_data    (read_data[half]),
        .write_enable (table_write),
        .write_set    (write_set),
        .write_data   ({write_word, write_word}),
        .write_mask   (write_mask)
      );
    end
  end

  // Credits
  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= '0;
    end else begin
      credit <= pop | {LANES{crediting}};
    end
  end

  // ===========================================================================
  // Allocator
  // ===========================================================================

  vfu_allocator #(
    .LANES (LANES)
  ) u_allocator (
    .clk                 (clk),
    .reset               (reset),
    .slice_id            (slice),
    .clearing            (clearing),
    .clear_set           (clear_set),
    .write_valid         (write_valid),
    .write_all           (write_all),
    .write_set           (write_set),
    .write_half          (write_half),
    .write_word          (write_word),
    .write_mask          (write_mask),
    .prior_valid         (prior_valid),
    .prior_all           (prior_all),
    .prior_set           (prior_set),
    .prior_way           (prior_way),
    .prior_word          (prior_word),
    .flush_wait          (flush_wait),
    .flush_done          (flush_done),
    .probe_idle          (probe_idle),
    .reserve_valid       (reserve_valid),
    .request_valid       (request_valid),
    .request_full        (request_full),
    .request_set         (request_set),
    .request_tag         (request_tag),
    .view_valid          (view_valid),
    .view_brick          (view_brick),
    .view_patched        (view_patched),
    .copy_brick          (copy_brick),
    .request_served      (request_served),
    .served_brick        (served_brick),
    .init_accept         (init_accept),
    .hold_valid          (hold_valid),
    .hold_brick          (hold_brick),
    .touch_valid         (touch_valid),
    .touch_brick         (touch_brick),
    .issue_valid         (issue_valid),
    .issue_brick         (issue_brick),
    .init_valid          (init_valid),
    .init_ready          (init_ready),
    .init_brick          (init_brick),
    .init_coord          (init_coord),
    .evict_request_valid (evict_request_valid),
    .evict_request_ready (evict_request_ready),
    .evict_request_brick (evict_request_brick),
    .evict_done          (evict_done),
    .evict_done_brick    (evict_done_brick)
  );

endmodule
