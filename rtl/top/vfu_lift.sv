// ---------------------------------------------------------------------------
// vfu_lift.sv
// Ray and hit point for one pixel
// ---------------------------------------------------------------------------

module vfu_lift (
  input  logic             clk,
  input  logic             advance,

  // Pixel and frame set, input register
  input  logic [11:0]      column,
  input  logic [11:0]      row,
  input  logic [15:0]      depth,
  input  logic [2:0][15:0] coef_a,
  input  logic [2:0][15:0] coef_b,
  input  logic [2:0][15:0] coef_c,

  // Translation of the beat in the first hit-point cycle
  input  logic [2:0][23:0] translation,

  // Hit point and ray multiples
  output logic [2:0][25:0] point,
  output logic [2:0][15:0] ray,
  output logic [2:0][15:0] ray_times_3,
  output logic [2:0][15:0] ray_times_5,
  output logic [2:0][15:0] ray_times_7,
  output logic [15:0]      depth_out
);

  // Ray, two cycles
  logic [2:0][15:0] ray_direction;

  vfu_ray u_ray (
    .clk     (clk),
    .advance (advance),
    .column  (column),
    .row     (row),
    .coef_a  (coef_a),
    .coef_b  (coef_b),
    .coef_c  (coef_c),
    .ray     (ray_direction)
  );

  // Depth alongside the ray
  logic [15:0] depth_ray_a;
  logic [15:0] depth_ray_b;
  logic [15:0] depth_hit_a;

  always_ff @(posedge clk) begin
    if (advance) begin
      depth_ray_a <= depth;
      depth_ray_b <= depth_ray_a;
      depth_hit_a <= depth_ray_b;
      depth_out   <= depth_hit_a;
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_axis
    logic [16:0][36:0]  operand;
    logic [3:0][36:0]   partial;
    logic [3:0][36:0]   partial_q;
    logic [1:0][36:0]   final_rows;
    logic signed [36:0] total;
    logic signed [15:0] direction_q;
    logic signed [17:0] times_3;
    logic signed [18:0] times_5;
    logic signed [18:0] times_7;

    // Hit point, first cycle: depth times ray plus translation * 2048
    for (genvar j = 0; j < 16; j++) begin : g_bit
      assign operand[j] = depth_ray_b[j] ? 37'($signed(ray_direction[i])) << j : 37'd0;
    end
    assign operand[16] = 37'($signed(translation[i])) << 11;

    // The register cuts the tree after four of its six counter levels.
    vfu_carry_save #(
      .COUNT  (17),
      .WIDTH  (37),
      .RESULT (4)
    ) u_tree_first (
      .operand (operand),
      .result  (partial)
    );

    always_ff @(posedge clk) begin
      if (advance) begin
        partial_q   <= partial;
        direction_q <= ray_direction[i];
      end
    end

    // Hit point, second cycle: add and scale
    vfu_carry_save #(
      .COUNT  (4),
      .WIDTH  (37),
      .RESULT (2)
    ) u_tree_second (
      .operand (partial_q),
      .result  (final_rows)
    );

    assign total = final_rows[0] + final_rows[1];

    // Ray multiples for the carve samples, pre-scaled to the bits they use
    assign times_3 = 18'(direction_q) + (18'(direction_q) <<< 1);
    assign times_5 = 19'(direction_q) + (19'(direction_q) <<< 2);
    assign times_7 = (19'(direction_q) <<< 3) - 19'(direction_q);

    always_ff @(posedge clk) begin
      if (advance) begin
        point[i]       <= 26'(total >>> 11);
        ray[i]         <= direction_q;
        ray_times_3[i] <= 16'(times_3 >>> 2);
        ray_times_5[i] <= 16'(times_5 >>> 3);
        ray_times_7[i] <= 16'(times_7 >>> 3);
      end
    end
  end

endmodule
