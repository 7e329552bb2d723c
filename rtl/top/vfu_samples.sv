// ---------------------------------------------------------------------------
// vfu_samples.sv
// Two-cycle hit and carve sample keys for one pixel
// ---------------------------------------------------------------------------

module vfu_samples (
  input  logic             clk,
  input  logic             advance,

  // Beat state
  input  logic             pixel,
  input  logic             posed,
  input  logic [2:0]       carve_n,

  // Lifted pixel
  input  logic [15:0]      depth,
  input  logic [2:0][25:0] point,
  input  logic [2:0][15:0] ray,
  input  logic [2:0][15:0] ray_times_3,
  input  logic [2:0][15:0] ray_times_5,
  input  logic [2:0][15:0] ray_times_7,

  // Key 0 is the hit, key k is carve sample k
  output logic [7:0][32:0] key,
  output logic [7:0]       key_valid,
  output logic [7:0]       outside,
  output logic             dropped
);

  // Sample offsets, floor(k * ray / 8)
  logic [7:1][2:0][15:0] offset;

  for (genvar i = 0; i < 3; i++) begin : g_offset
    assign offset[1][i] = 16'($signed(ray[i]) >>> 3);
    assign offset[2][i] = 16'($signed(ray[i]) >>> 2);
    assign offset[3][i] = 16'($signed(ray_times_3[i]) >>> 1);
    assign offset[4][i] = 16'($signed(ray[i]) >>> 1);
    assign offset[5][i] = ray_times_5[i];
    assign offset[6][i] = ray_times_3[i];
    assign offset[7][i] = ray_times_7[i];
  end

  // Voxel of each point
  logic [7:0][2:0][15:0] voxel;

  for (genvar i = 0; i < 3; i++) begin : g_hit_voxel
    assign voxel[0][i] = point[i][25:10];
  end

  for (genvar k = 1; k < 8; k++) begin : g_sample_voxel
    for (genvar i = 0; i < 3; i++) begin : g_axis
      logic signed [25:0] position;
      assign position    = $signed(point[i]) - 26'($signed(offset[k][i]));
      assign voxel[k][i] = 16'(position >>> 10);
    end
  end

  // Samples taken
  logic       active;
  logic       nonzero;
  logic [7:1] taken;

  assign active  = pixel & posed;
  assign nonzero = depth != 16'd0;

  for (genvar k = 1; k < 8; k++) begin : g_taken
    assign taken[k] = active & (3'(k) <= carve_n) & (depth[15:8] > 8'(k));
  end

  // First cycle: voxels
  logic [7:0][2:0][15:0] voxel_q;
  logic [7:1]            taken_q;
  logic                  active_q;
  logic                  pixel_q;
  logic                  nonzero_q;

  always_ff @(posedge clk) begin
    if (advance) begin
      voxel_q   <= voxel;
      taken_q   <= taken;
      active_q  <= active;
      pixel_q   <= pixel;
      nonzero_q <= nonzero;
    end
  end

  // Drop rules
  // Each axis moves monotonically along the ray, so a sample in the hit voxel
  // also equals the sample before it, and only that one is compared.
  logic [7:0] in_window;
  logic [7:1] repeated;
  logic [7:0] keep;
  logic [7:0] outside_next;

  for (genvar k = 0; k < 8; k++) begin : g_window
    assign in_window[k] = (voxel_q[k][0][15:12] == 4'd0) & (voxel_q[k][1][15:12] == 4'd0) & (voxel_q[k][2][15:9] == 7'd0);
  end

  for (genvar k = 1; k < 8; k++) begin : g_rule
    assign repeated[k]     = voxel_q[k] == voxel_q[k-1];
    assign keep[k]         = taken_q[k] & ~repeated[k] & in_window[k];
    assign outside_next[k] = taken_q[k] & ~repeated[k] & ~in_window[k];
  end

  assign keep[0]         = active_q & nonzero_q & in_window[0];
  assign outside_next[0] = active_q & nonzero_q & ~in_window[0];

  // Second cycle: keys and flags
  always_ff @(posedge clk) begin
    if (advance) begin
      for (int k = 0; k < 8; k++) begin
        key[k] <= {voxel_q[k][2][8:1], voxel_q[k][1][11:1], voxel_q[k][0][11:1], voxel_q[k][2][0], voxel_q[k][1][0], voxel_q[k][0][0]};
      end
      key_valid <= keep;
      outside   <= outside_next;
      dropped   <= pixel_q & nonzero_q & ~keep[0];
    end
  end

endmodule
