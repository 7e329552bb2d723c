// ---------------------------------------------------------------------------
// vfu_coalesce.sv
// Merge equal voxel keys and rank updates per lane
// ---------------------------------------------------------------------------

module vfu_coalesce (
  input  logic                                            clk,
  input  logic                                            advance,

  // Hashed keys: 0 and 1 hits, 2 to 8 and 9 to 15 the samples of each pixel
  input  logic [15:0]                                     valid,
  input  logic [15:0][2:0]                                slice,
  input  logic [15:0][6:0]                                set,
  input  logic [15:0][19:0]                               tag,
  input  logic [15:0][2:0]                                pos,

  // Coalesced updates in key order, with their place in the lane
  output vfu_pkg::update_t [15:0]                         update,
  output logic [15:0][3:0]                                rank,
  output logic [vfu_pkg::SLICES*vfu_pkg::LANES-1:0][4:0]  lane_count
);

  localparam int QUEUES = vfu_pkg::SLICES * vfu_pkg::LANES;
  localparam int LANE_W = $clog2(QUEUES);

  // Key equality
  logic [15:0][32:0] key;
  logic [15:0][15:0] equal;

  for (genvar j = 0; j < 16; j++) begin : g_key
    assign key[j] = {slice[j], set[j], tag[j], pos[j]};
  end

  for (genvar i = 0; i < 16; i++) begin : g_row
    for (genvar j = 0; j < 16; j++) begin : g_column
      if (i < j) begin : g_compare
        assign equal[i][j] = valid[i] & valid[j] & (key[i] == key[j]);
      end else begin : g_none
        assign equal[i][j] = 1'b0;
      end
    end
  end

  // Merge into the first of equal keys
  // A pixel holds no two samples in one voxel, because repeats along a ray
  // are adjacent and dropped, so each pixel adds at most one carve.
  vfu_pkg::update_t [15:0] merged;

  for (genvar j = 0; j < 16; j++) begin : g_merge
    logic earlier;
    logic carve_first;
    logic carve_second;

    always_comb begin
      earlier = 1'b0;
      for (int i = 0; i < j; i++) begin
        earlier = earlier | equal[i][j];
      end
    end

    always_comb begin
      carve_first  = (j >= 2) & (j <= 8);
      carve_second = j >= 9;
      for (int i = j + 1; i < 16; i++) begin
        if (i >= 9) begin
          carve_second = carve_second | equal[j][i];
        end else if (i >= 2) begin
          carve_first = carve_first | equal[j][i];
        end
      end
    end

    assign merged[j].valid  = valid[j] & ~earlier;
    assign merged[j].slice  = slice[j];
    assign merged[j].set    = set[j];
    assign merged[j].tag    = tag[j];
    assign merged[j].pos    = pos[j];
    assign merged[j].carves = {carve_first & carve_second, carve_first ^ carve_second};

    if (j == 0) begin : g_hit_first
      assign merged[j].hits = {equal[0][1], valid[0]};
    end else if (j == 1) begin : g_hit_second
      assign merged[j].hits = {valid[1], 1'b0};
    end else begin : g_sample
      assign merged[j].hits = 2'b00;
    end
  end

  vfu_pkg::update_t [15:0] merged_q;

  always_ff @(posedge clk) begin
    if (advance) begin
      merged_q <= merged;
    end
  end

  // Lane ranks and counts
  // Lane index is slice * LANES + home lane. With one lane per slice the
  // home lane bit of the tag plays no part.
  logic [15:0][LANE_W-1:0] lane;
  logic [15:0][3:0]        rank_next;
  logic [QUEUES-1:0][4:0]  count_next;

  for (genvar j = 0; j < 16; j++) begin : g_lane
    if (vfu_pkg::LANES > 1) begin : g_two
      assign lane[j] = {merged_q[j].slice, merged_q[j].tag[19]};
    end else begin : g_one
      assign lane[j] = merged_q[j].slice;
    end

    always_comb begin
      rank_next[j] = 4'd0;
      for (int i = 0; i < j; i++) begin
        rank_next[j] = rank_next[j] + 4'(merged_q[i].valid & (lane[i] == lane[j]));
      end
    end
  end

  for (genvar q = 0; q < QUEUES; q++) begin : g_count
    always_comb begin
      count_next[q] = 5'd0;
      for (int i = 0; i < 16; i++) begin
        count_next[q] = count_next[q] + 5'(merged_q[i].valid & (lane[i] == LANE_W'(q)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      update     <= merged_q;
      rank       <= rank_next;
      lane_count <= count_next;
    end
  end

endmodule
