// ---------------------------------------------------------------------------
// vfu_ray.sv
// Two-cycle ray direction for one pixel
// ---------------------------------------------------------------------------

module vfu_ray (
  input  logic             clk,
  input  logic             advance,
  input  logic [11:0]      column,
  input  logic [11:0]      row,
  input  logic [2:0][15:0] coef_a,
  input  logic [2:0][15:0] coef_b,
  input  logic [2:0][15:0] coef_c,
  input  logic [2:0][18:0] coef_a3,
  input  logic [2:0][18:0] coef_a5,
  input  logic [2:0][18:0] coef_a7,
  input  logic [2:0][18:0] coef_b3,
  input  logic [2:0][18:0] coef_b5,
  input  logic [2:0][18:0] coef_b7,
  output logic [2:0][15:0] ray
);

  function automatic logic [15:0] saturate(input logic signed [23:0] value);
    logic [15:0] result;
    if (value > 24'sd32767) begin
      result = 16'h7fff;
    end else if (value < -24'sd32768) begin
      result = 16'h8000;
    end else begin
      result = value[15:0];
    end
    return result;
  endfunction

  // Radix-16 digits of the pixel position
  // Column and row are recoded into digits from -8 to 8 at bits 0, 4 and 8,
  // plus bit 11 as a last digit of 0 or 1, because they are unsigned. A digit
  // selects one of the multiples of the coefficient that the coefficient
  // engine holds for the frame, so each product takes four rows. The sign
  // of a digit is the top bit of its window, also for a digit of minus zero,
  // whose complement plus one is zero again.
  logic [1:0][2:0][8:1] magnitude;
  logic [1:0][2:0]      negative;
  logic [1:0][11:0]     position;

  assign position = {row, column};

  for (genvar p = 0; p < 2; p++) begin : g_recode
    for (genvar k = 0; k < 3; k++) begin : g_digit
      logic [4:0] window;
      logic [3:0] folded;

      if (k == 0) begin : g_low
        assign window = {position[p][3:0], 1'b0};
      end else begin : g_high
        assign window = position[p][4*k+3 -: 5];
      end

      assign folded         = window[3:0] ^ {4{window[4]}};
      assign negative[p][k] = window[4];

      for (genvar m = 1; m <= 8; m++) begin : g_size
        assign magnitude[p][k][m] = folded[0] ? folded[3:1] == 3'(m - 1) : m < 8 && folded[3:1] == 3'(m);
      end
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_axis
    logic [1:0][8:1][18:0] multiple;
    logic [8:0][29:0]      operand;
    logic [3:0][29:0]      partial;
    logic [3:0][29:0]      partial_q;
    logic signed [29:0]    total;

    // Multiples of a and b
    assign multiple[0][1] = 19'($signed(coef_a[i]));
    assign multiple[0][2] = 19'($signed(coef_a[i])) <<< 1;
    assign multiple[0][3] = coef_a3[i];
    assign multiple[0][4] = 19'($signed(coef_a[i])) <<< 2;
    assign multiple[0][5] = coef_a5[i];
    assign multiple[0][6] = coef_a3[i] <<< 1;
    assign multiple[0][7] = coef_a7[i];
    assign multiple[0][8] = 19'($signed(coef_a[i])) <<< 3;
    assign multiple[1][1] = 19'($signed(coef_b[i]));
    assign multiple[1][2] = 19'($signed(coef_b[i])) <<< 1;
    assign multiple[1][3] = coef_b3[i];
    assign multiple[1][4] = 19'($signed(coef_b[i])) <<< 2;
    assign multiple[1][5] = coef_b5[i];
    assign multiple[1][6] = coef_b3[i] <<< 1;
    assign multiple[1][7] = coef_b7[i];
    assign multiple[1][8] = 19'($signed(coef_b[i])) <<< 3;

    // Digit rows of u * a and v * b, and c * 512
    // A negative digit takes the complement of its multiple, and the missing
    // one is added at the digit's weight in the next row, whose low bits are
    // free. The last row of each product is never negative.
    for (genvar p = 0; p < 2; p++) begin : g_product
      for (genvar k = 0; k < 3; k++) begin : g_digit
        logic [18:0] chosen;
        logic [29:0] carry_in;

        always_comb begin
          chosen = 19'd0;
          for (int m = 1; m <= 8; m++) begin
            chosen = chosen | (magnitude[p][k][m] ? multiple[p][m] : 19'd0);
          end
        end

        if (k == 0) begin : g_first
          assign carry_in = 30'd0;
        end else begin : g_next
          assign carry_in = 30'(negative[p][k-1]) << (4 * (k - 1));
        end

        assign operand[4*p+k] = ((30'($signed(chosen ^ {19{negative[p][k]}}))) << (4 * k)) | carry_in;
      end

      assign operand[4*p+3] = (position[p][11] ? 30'($signed(multiple[p][1])) << 12 : 30'd0)
                            | (30'(negative[p][2]) << 8);
    end

    assign operand[8] = 30'($signed(coef_c[i])) << 9;

    // The register cuts the tree after two of its four counter levels.
    vfu_carry_save #(
      .COUNT  (9),
      .WIDTH  (30),
      .RESULT (4)
    ) u_tree_first (
      .operand (operand),
      .result  (partial)
    );

    always_ff @(posedge clk) begin
      if (advance) begin
        partial_q <= partial;
      end
    end

    vfu_carry_save #(
      .COUNT  (4),
      .WIDTH  (30),
      .RESULT (1)
    ) u_tree_second (
      .operand (partial_q),
      .result  (total)
    );

    // Scale and saturate
    always_ff @(posedge clk) begin
      if (advance) begin
        ray[i] <= saturate(24'(total >>> 9));
      end
    end
  end

endmodule
