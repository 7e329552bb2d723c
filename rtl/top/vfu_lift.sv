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
  input  logic [2:0][18:0] coef_a3,
  input  logic [2:0][18:0] coef_a5,
  input  logic [2:0][18:0] coef_a7,
  input  logic [2:0][18:0] coef_b3,
  input  logic [2:0][18:0] coef_b5,
  input  logic [2:0][18:0] coef_b7,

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
    .coef_a3 (coef_a3),
    .coef_a5 (coef_a5),
    .coef_a7 (coef_a7),
    .coef_b3 (coef_b3),
    .coef_b5 (coef_b5),
    .coef_b7 (coef_b7),
    .ray     (ray_direction)
  );

  // Depth alongside the ray, with its odd multiples for the hit point
  logic [15:0]           depth_ray_a;
  logic [15:0]           depth_ray_b;
  logic [15:0]           depth_hit_a;
  logic [8:1][19:0]      depth_multiple;
  logic [19:0]           depth_times_3;
  logic [19:0]           depth_times_5;
  logic [19:0]           depth_times_7;
  logic [2:0][2:0][19:0] depth_terms;
  logic [2:0][19:0]      depth_sums;

  assign depth_terms[0] = {20'(depth_ray_a), 20'(depth_ray_a) << 1, 20'd0};
  assign depth_terms[1] = {20'(depth_ray_a), 20'(depth_ray_a) << 2, 20'd0};
  assign depth_terms[2] = {20'(depth_ray_a) << 3, ~20'(depth_ray_a), 20'd1};

  for (genvar j = 0; j < 3; j++) begin : g_depth_multiple
    vfu_carry_save #(
      .COUNT  (3),
      .WIDTH  (20),
      .RESULT (1)
    ) u_sum (
      .operand (depth_terms[j]),
      .result  (depth_sums[j])
    );
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      depth_ray_a   <= depth;
      depth_ray_b   <= depth_ray_a;
      depth_times_3 <= depth_sums[0];
      depth_times_5 <= depth_sums[1];
      depth_times_7 <= depth_sums[2];
      depth_hit_a   <= depth_ray_b;
      depth_out     <= depth_hit_a;
    end
  end

  assign depth_multiple[1] = 20'(depth_ray_b);
  assign depth_multiple[2] = 20'(depth_ray_b) << 1;
  assign depth_multiple[3] = depth_times_3;
  assign depth_multiple[4] = 20'(depth_ray_b) << 2;
  assign depth_multiple[5] = depth_times_5;
  assign depth_multiple[6] = depth_times_3 << 1;
  assign depth_multiple[7] = depth_times_7;
  assign depth_multiple[8] = 20'(depth_ray_b) << 3;

  for (genvar i = 0; i < 3; i++) begin : g_axis
    logic [3:0][8:1]    magnitude;
    logic [3:0]         negative;
    logic [4:0][36:0]   operand;
    logic [2:0][36:0]   partial;
    logic [2:0][36:0]   partial_q;
    logic signed [36:0] total;
    logic signed [15:0] direction_q;
    logic signed [17:0] times_3;
    logic signed [18:0] times_5;
    logic signed [18:0] times_7;

    // Radix-16 digits of the ray
    // Each digit, from -8 to 8, selects a multiple of the depth, so the
    // product takes four rows. A negative digit takes the complement of its
    // multiple, and the missing one is added at the digit's weight in a row
    // whose low bits are free. The last digit's row is complemented at full
    // width, low bits included, and the translation row carries its one.
    for (genvar k = 0; k < 4; k++) begin : g_digit
      logic [4:0]  window;
      logic [3:0]  folded;
      logic [19:0] chosen;
      logic [36:0] low;

      if (k == 0) begin : g_low
        assign window = {ray_direction[i][3:0], 1'b0};
      end else begin : g_high
        assign window = ray_direction[i][4*k+3 -: 5];
      end

      assign folded      = window[3:0] ^ {4{window[4]}};
      assign negative[k] = window[4];

      for (genvar m = 1; m <= 8; m++) begin : g_size
        assign magnitude[k][m] = folded[0] ? folded[3:1] == 3'(m - 1) : m < 8 && folded[3:1] == 3'(m);
      end

      always_comb begin
        chosen = 20'd0;
        for (int m = 1; m <= 8; m++) begin
          chosen = chosen | (magnitude[k][m] ? depth_multiple[m] : 20'd0);
        end
      end

      if (k == 0) begin : g_first
        assign low = 37'd0;
      end else if (k < 3) begin : g_middle
        assign low = 37'(negative[k-1]) << (4 * (k - 1));
      end else begin : g_last
        assign low = 37'({12{negative[k]}});
      end

      assign operand[k] = (37'($signed(chosen ^ {20{negative[k]}})) << (4 * k)) | low;
    end

    // Hit point, first cycle: depth times ray plus translation * 2048
    assign operand[4] = (37'($signed(translation[i])) << 11) | (37'(negative[2]) << 8) | 37'(negative[3]);

    // The register cuts the tree after two of its three counter levels.
    vfu_carry_save #(
      .COUNT  (5),
      .WIDTH  (37),
      .RESULT (3)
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

    // Hit point, second cycle: add
    vfu_carry_save #(
      .COUNT  (3),
      .WIDTH  (37),
      .RESULT (1)
    ) u_tree_second (
      .operand (partial_q),
      .result  (total)
    );

    // Ray multiples for the carve samples, pre-scaled to the bits they use
    logic [1:0][17:0] terms_3;
    logic [1:0][18:0] terms_5;
    logic [2:0][18:0] terms_7;

    assign terms_3 = {18'(direction_q), 18'(direction_q) <<< 1};
    assign terms_5 = {19'(direction_q), 19'(direction_q) <<< 2};
    assign terms_7 = {19'(direction_q) <<< 3, ~19'(direction_q), 19'd1};

    vfu_carry_save #(.COUNT(2), .WIDTH(18), .RESULT(1)) u_times_3 (.operand(terms_3), .result(times_3));
    vfu_carry_save #(.COUNT(2), .WIDTH(19), .RESULT(1)) u_times_5 (.operand(terms_5), .result(times_5));
    vfu_carry_save #(.COUNT(3), .WIDTH(19), .RESULT(1)) u_times_7 (.operand(terms_7), .result(times_7));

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
