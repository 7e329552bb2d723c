// ---------------------------------------------------------------------------
// vfu_front.sv
// Pixel lift, hash, coalescing and dispatch
// ---------------------------------------------------------------------------

module vfu_front (
  input  logic                       clk,
  input  logic                       reset,

  // Pixel port
  input  logic [319:0]               pix_tdata,
  input  logic                       pix_tvalid,
  input  logic                       pix_tlast,
  input  logic                       pix_tuser,
  output logic                       pix_tready,

  // Configuration snapshot and flush
  input  logic                       snap_valid,
  input  logic [2:0]                 snap_carve_n,
  input  logic [3:0]                 snap_free_class,
  input  logic [7:0]                 snap_free_step,
  input  logic [7:0]                 snap_clamp_low,
  input  logic [7:0]                 snap_clamp_high,
  input  logic                       flush_request,

  // Slice rows
  input  logic [7:0]                 credit_north,
  input  logic [7:0]                 credit_south,
  input  logic [15:0]                hit_return,
  output vfu_pkg::record_t           record_north,
  output vfu_pkg::record_t           record_south,

  // Reorder buffer
  input  logic                       rob_ready,
  output logic                       rob_alloc,
  output logic [vfu_pkg::SEQ_W-1:0]  rob_seq,
  output logic                       rob_header,
  output logic                       rob_last,
  output logic [15:0]                rob_frame,
  output logic [1:0][32:0]           rob_key,
  output logic [1:0]                 rob_hit,
  output logic [1:0]                 rob_dropped,

  // Counter events
  output logic                       event_beat,
  output logic                       event_header,
  output logic                       event_stall,
  output logic [4:0]                 event_outside
);

  // Pipeline stages
  // Stage 1 is the input register, stages 2 to 5 the ray and hit point,
  // 6 and 7 the samples, 8 the hash, 9 and 10 the coalescing. Dispatch
  // registers the records. A dispatch stall freezes every stage.
  logic        advance;
  logic        take;
  logic        drained;
  logic        flush_now;
  logic        credits_ready;
  logic        leave;

  logic        beat_valid;
  logic [319:0] beat_data;
  logic        beat_header;
  logic        beat_last;
  logic        beat_flush;
  logic [30:0] beat_snapshot;

  logic [10:2] stage_valid;
  logic [10:2] stage_header;
  logic [10:2] stage_last;
  logic [10:2] stage_flush;
  logic [10:2] stage_parity;
  logic [5:2]  stage_posed;

  // Input
  vfu_input u_input (
    .clk           (clk),
    .reset         (reset),
    .pix_tdata     (pix_tdata),
    .pix_tvalid    (pix_tvalid),
    .pix_tlast     (pix_tlast),
    .pix_tuser     (pix_tuser),
    .pix_tready    (pix_tready),
    .open          (snap_valid & credits_ready),
    .take          (take),
    .drained       (drained),
    .flush_request (flush_request),
    .flush_now     (flush_now),
    .snapshot      ({snap_carve_n, snap_free_class, snap_free_step, snap_clamp_low, snap_clamp_high}),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_header   (beat_header),
    .beat_last     (beat_last),
    .beat_flush    (beat_flush),
    .beat_snapshot (beat_snapshot),
    .event_beat    (event_beat),
    .event_header  (event_header),
    .event_stall   (event_stall)
  );

  // Coefficients
  logic                  coef_ready;
  logic                  parity;
  logic                  posed;
  logic [15:0]           frame;
  logic [2:0][15:0]      coef_a;
  logic [2:0][15:0]      coef_b;
  logic [2:0][15:0]      coef_c;
  logic [2:0][18:0]      coef_a3;
  logic [2:0][18:0]      coef_a5;
  logic [2:0][18:0]      coef_a7;
  logic [2:0][18:0]      coef_b3;
  logic [2:0][18:0]      coef_b5;
  logic [2:0][18:0]      coef_b7;
  logic [1:0][2:0][23:0] translation;
  logic [1:0][2:0]       carve_n;
  logic [1:0][3:0]       free_class;
  logic [1:0][7:0]       free_step;
  logic [1:0][7:0]       clamp_low;
  logic [1:0][7:0]       clamp_high;

  vfu_coefficients u_coefficients (
    .clk             (clk),
    .reset           (reset),
    .header_valid    (beat_valid & beat_header),
    .header          (beat_data[295:0]),
    .header_clear    (~|(stage_valid & stage_header)),
    .header_leave    (leave & beat_header),
    .ready           (coef_ready),
    .header_carve_n    (beat_snapshot[30:28]),
    .header_free_class (beat_snapshot[27:24]),
    .header_free_step  (beat_snapshot[23:16]),
    .header_clamp_low  (beat_snapshot[15:8]),
    .header_clamp_high (beat_snapshot[7:0]),
    .parity          (parity),
    .posed           (posed),
    .frame           (frame),
    .coef_a          (coef_a),
    .coef_b          (coef_b),
    .coef_c          (coef_c),
    .coef_a3         (coef_a3),
    .coef_a5         (coef_a5),
    .coef_a7         (coef_a7),
    .coef_b3         (coef_b3),
    .coef_b5         (coef_b5),
    .coef_b7         (coef_b7),
    .translation     (translation),
    .carve_n         (carve_n),
    .free_class      (free_class),
    .free_step       (free_step),
    .clamp_low       (clamp_low),
    .clamp_high      (clamp_high)
  );

  // Stage control
  // A header waits in the input register until its set is complete. The
  // stages ahead of it keep moving with a bubble behind them.
  assign leave   = advance & beat_valid & (~beat_header | coef_ready);
  assign take    = ~beat_valid | leave;
  assign drained = ~|stage_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else if (advance) begin
      stage_valid <= {stage_valid[9:2], leave};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage_header <= {stage_header[9:2], beat_header};
      stage_last   <= {stage_last[9:2], beat_last};
      stage_flush  <= {stage_flush[9:2], beat_flush};
      stage_parity <= {stage_parity[9:2], parity};
      stage_posed  <= {stage_posed[4:2], posed};
    end
  end

  // Evidence travels to dispatch
  logic [10:2][1:0][119:0] evidence;

  always_ff @(posedge clk) begin
    if (advance) begin
      evidence[2] <= {beat_data[279:160], beat_data[119:0]};
      for (int s = 3; s <= 10; s++) begin
        evidence[s] <= evidence[s-1];
      end
    end
  end

  // Lift and samples, per pixel
  logic [1:0][7:0][32:0] sample_key;
  logic [1:0][7:0]       sample_valid;
  logic [1:0][7:0]       sample_outside;
  logic [1:0]            pixel_dropped;

  for (genvar p = 0; p < 2; p++) begin : g_pixel
    logic [2:0][25:0] point;
    logic [2:0][15:0] ray;
    logic [2:0][15:0] ray_times_3;
    logic [2:0][15:0] ray_times_5;
    logic [2:0][15:0] ray_times_7;
    logic [15:0]      depth;

    vfu_lift u_lift (
      .clk         (clk),
      .advance     (advance),
      .column      (beat_data[160*p+147 -: 12]),
      .row         (beat_data[160*p+159 -: 12]),
      .depth       (beat_data[160*p+135 -: 16]),
      .coef_a      (coef_a),
      .coef_b      (coef_b),
      .coef_c      (coef_c),
      .coef_a3     (coef_a3),
      .coef_a5     (coef_a5),
      .coef_a7     (coef_a7),
      .coef_b3     (coef_b3),
      .coef_b5     (coef_b5),
      .coef_b7     (coef_b7),
      .translation (translation[stage_parity[3]]),
      .point       (point),
      .ray         (ray),
      .ray_times_3 (ray_times_3),
      .ray_times_5 (ray_times_5),
      .ray_times_7 (ray_times_7),
      .depth_out   (depth)
    );

    vfu_samples u_samples (
      .clk         (clk),
      .advance     (advance),
      .pixel       (stage_valid[5] & ~stage_header[5]),
      .posed       (stage_posed[5]),
      .carve_n     (carve_n[stage_parity[5]]),
      .depth       (depth),
      .point       (point),
      .ray         (ray),
      .ray_times_3 (ray_times_3),
      .ray_times_5 (ray_times_5),
      .ray_times_7 (ray_times_7),
      .key         (sample_key[p]),
      .key_valid   (sample_valid[p]),
      .outside     (sample_outside[p]),
      .dropped     (pixel_dropped[p])
    );
  end

  // Window drops of the beat leaving stage 7
  logic [4:0] outside_count;

  always_comb begin
    outside_count = 5'd0;
    for (int k = 0; k < 8; k++) begin
      outside_count = outside_count + 5'(sample_outside[0][k]) + 5'(sample_outside[1][k]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      event_outside <= 5'd0;
    end else begin
      event_outside <= (advance & stage_valid[7]) ? outside_count : 5'd0;
    end
  end

  // Hit results travel to dispatch
  logic [10:8][1:0][32:0] hit_key;
  logic [10:8][1:0]       hit;
  logic [10:8][1:0]       dropped;

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int p = 0; p < 2; p++) begin
        hit_key[8][p] <= sample_valid[p][0] ? sample_key[p][0] : 33'd0;
      end
      hit[8]     <= {sample_valid[1][0], sample_valid[0][0]};
      dropped[8] <= pixel_dropped;
      for (int s = 9; s <= 10; s++) begin
        hit_key[s] <= hit_key[s-1];
        hit[s]     <= hit[s-1];
        dropped[s] <= dropped[s-1];
      end
    end
  end

  // Hash, in update order: hits, then the samples of each pixel
  logic [15:0][32:0] hash_key;
  logic [15:0]       hash_key_valid;
  logic [15:0]       hashed_valid;
  logic [15:0][2:0]  hashed_slice;
  logic [15:0][6:0]  hashed_set;
  logic [15:0][19:0] hashed_tag;
  logic [15:0][2:0]  hashed_pos;

  assign hash_key       = {sample_key[1][7:1], sample_key[0][7:1], sample_key[1][0], sample_key[0][0]};
  assign hash_key_valid = {sample_valid[1][7:1], sample_valid[0][7:1], sample_valid[1][0], sample_valid[0][0]};

  vfu_hash u_hash (
    .clk       (clk),
    .advance   (advance),
    .key       (hash_key),
    .key_valid (hash_key_valid),
    .valid     (hashed_valid),
    .slice     (hashed_slice),
    .set       (hashed_set),
    .tag       (hashed_tag),
    .pos       (hashed_pos)
  );

  // Coalescing
  vfu_pkg::update_t [15:0]                         update;
  logic [15:0][3:0]                                rank;
  logic [vfu_pkg::SLICES*vfu_pkg::LANES-1:0][4:0]  lane_count;

  vfu_coalesce u_coalesce (
    .clk        (clk),
    .advance    (advance),
    .valid      (hashed_valid),
    .slice      (hashed_slice),
    .set        (hashed_set),
    .tag        (hashed_tag),
    .pos        (hashed_pos),
    .update     (update),
    .rank       (rank),
    .lane_count (lane_count)
  );

  // Dispatch
  vfu_dispatch u_dispatch (
    .clk           (clk),
    .reset         (reset),
    .beat_valid    (stage_valid[10]),
    .beat_header   (stage_header[10]),
    .beat_last     (stage_last[10]),
    .beat_flush    (stage_flush[10]),
    .update        (update),
    .rank          (rank),
    .lane_count    (lane_count),
    .evidence      (evidence[10]),
    .hit_key       (hit_key[10]),
    .hit           (hit[10]),
    .dropped       (dropped[10]),
    .frame         (frame),
    .clamp_low     (clamp_low[stage_parity[10]]),
    .clamp_high    (clamp_high[stage_parity[10]]),
    .free_step     (free_step[stage_parity[10]]),
    .free_class    (free_class[stage_parity[10]]),
    .flush_now     (flush_now),
    .advance       (advance),
    .credit_north  (credit_north),
    .credit_south  (credit_south),
    .hit_return    (hit_return),
    .credits_ready (credits_ready),
    .record_north  (record_north),
    .record_south  (record_south),
    .rob_ready     (rob_ready),
    .rob_alloc     (rob_alloc),
    .rob_seq       (rob_seq),
    .rob_header    (rob_header),
    .rob_last      (rob_last),
    .rob_frame     (rob_frame),
    .rob_key       (rob_key),
    .rob_hit       (rob_hit),
    .rob_dropped   (rob_dropped)
  );

endmodule
