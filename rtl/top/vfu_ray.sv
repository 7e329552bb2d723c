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

  for (genvar i = 0; i < 3; i++) begin : g_axis
    logic [24:0][29:0]  operand;
    logic [5:0][29:0]   partial;
    logic [5:0][29:0]   partial_q;
    logic [1:0][29:0]   final_rows;
    logic signed [29:0] total;

    // Partial products of u * a and v * b, and c * 512
    for (genvar j = 0; j < 12; j++) begin : g_bit
      assign operand[j]    = column[j] ? 30'($signed(coef_a[i])) << j : 30'd0;
      assign operand[12+j] = row[j] ? 30'($signed(coef_b[i])) << j : 30'd0;
    end
    assign operand[24] = 30'($signed(coef_c[i])) << 9;

    // The register cuts the tree after four of its seven counter levels.
    vfu_carry_save #(
      .COUNT  (25),
      .WIDTH  (30),
      .RESULT (6)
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
      .COUNT  (6),
      .WIDTH  (30),
      .RESULT (2)
    ) u_tree_second (
      .operand (partial_q),
      .result  (final_rows)
    );

    // Add, scale and saturate
    assign total = final_rows[0] + final_rows[1];

    always_ff @(posedge clk) begin
      if (advance) begin
        ray[i] <= saturate(24'(total >>> 9));
      end
    end
  end

endmodule
