// ---------------------------------------------------------------------------
// vfu_carry_save.sv
// Carry-save reduction of many operands, optional final sum
// ---------------------------------------------------------------------------

module vfu_carry_save #(
  parameter int COUNT  = 3,
  parameter int WIDTH  = 8,
  parameter int RESULT = 2
) (
  input  logic [COUNT-1:0][WIDTH-1:0]  operand,
  output logic [RESULT-1:0][WIDTH-1:0] result
);

  // A result of one row is the sum of the last two rows of the tree.
  localparam int ROWS_LEFT = RESULT == 1 ? 2 : RESULT;

  // Rows left after each level of 3:2 counters
  function automatic int reduce(input int rows);
    return 2 * (rows / 3) + rows % 3;
  endfunction

  function automatic int rows_at(input int level);
    int rows;
    rows = COUNT;
    for (int l = 0; l < level; l++) begin
      rows = reduce(rows);
    end
    return rows;
  endfunction

  function automatic int level_count(input int rows);
    int levels;
    levels = 0;
    for (int l = 0; l < 32; l++) begin
      if (rows > ROWS_LEFT) begin
        rows   = reduce(rows);
        levels = levels + 1;
      end
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(COUNT);

  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int ROWS = rows_at(l);

    logic [ROWS-1:0][WIDTH-1:0] row;

    if (l == 0) begin : g_input
      assign row = operand;
    end else begin : g_counters
      localparam int ABOVE  = rows_at(l - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;

        assign x              = g_level[l-1].row[3*g];
        assign y              = g_level[l-1].row[3*g+1];
        assign z              = g_level[l-1].row[3*g+2];
        assign row[2*g]       = x ^ y ^ z;
        assign row[2*g+1]     = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (genvar r = 0; r < ABOVE % 3; r++) begin : g_pass
        assign row[2*GROUPS+r] = g_level[l-1].row[3*GROUPS+r];
      end
    end
  end

  // Reduction stops at the first level with ROWS_LEFT rows or fewer, which
  // must be a row count on the way down from COUNT, or the widths will not
  // match.
  if (RESULT > 1) begin : g_rows
    assign result = g_level[LEVELS].row;
  end else begin : g_sum
    // Parallel prefix carries
    // The sum is written out as a Kogge-Stone tree so that synthesis keeps
    // a logarithmic carry path, where it would otherwise choose a slower
    // adder for an estimate of the clock that placement does not hold.
    localparam int STAGES = $clog2(WIDTH);

    logic [WIDTH-1:0]             x;
    logic [WIDTH-1:0]             y;
    logic [STAGES:0][WIDTH-1:0]   carry_generate;
    logic [STAGES-1:0][WIDTH-1:0] carry_propagate;
    logic [WIDTH-1:0]             carry;

    assign x = g_level[LEVELS].row[0];
    assign y = g_level[LEVELS].row[1];

    assign carry_generate[0]  = x & y;
    assign carry_propagate[0] = x ^ y;

    for (genvar s = 1; s <= STAGES; s++) begin : g_stage
      localparam int SPAN = 1 << (s - 1);

      assign carry_generate[s][SPAN-1:0] = carry_generate[s-1][SPAN-1:0];

      for (genvar j = SPAN; j < WIDTH; j++) begin : g_bit
        assign carry_generate[s][j] = carry_generate[s-1][j] | (carry_propagate[s-1][j] & carry_generate[s-1][j-SPAN]);
      end

      // The last stage needs no propagate terms.
      if (s < STAGES) begin : g_propagate
        assign carry_propagate[s][SPAN-1:0] = carry_propagate[s-1][SPAN-1:0];

        for (genvar j = SPAN; j < WIDTH; j++) begin : g_bit
          assign carry_propagate[s][j] = carry_propagate[s-1][j] & carry_propagate[s-1][j-SPAN];
        end
      end
    end

    assign carry     = {carry_generate[STAGES][WIDTH-2:0], 1'b0};
    assign result[0] = carry_propagate[0] ^ carry;
  end

endmodule
