// ---------------------------------------------------------------------------
// vfu_coefficients.sv
// Per-frame ray coefficients and configuration sets
// ---------------------------------------------------------------------------

module vfu_coefficients (
  input  logic                  clk,
  input  logic                  reset,

  // Header in the input register
  input  logic                  header_valid,
  input  logic [295:0]          header,
  input  logic                  header_clear,
  input  logic                  header_leave,
  output logic                  ready,

  // Configuration snapshot taken with the header beat
  input  logic [2:0]            header_carve_n,
  input  logic [3:0]            header_free_class,
  input  logic [7:0]            header_free_step,
  input  logic [7:0]            header_clamp_low,
  input  logic [7:0]            header_clamp_high,

  // Frame state
  output logic                  parity,
  output logic                  posed,
  output logic [15:0]           frame,

  // Ray coefficients of the current frame
  output logic [2:0][15:0]      coef_a,
  output logic [2:0][15:0]      coef_b,
  output logic [2:0][15:0]      coef_c,
  output logic [2:0][18:0]      coef_a3,
  output logic [2:0][18:0]      coef_a5,
  output logic [2:0][18:0]      coef_a7,
  output logic [2:0][18:0]      coef_b3,
  output logic [2:0][18:0]      coef_b5,
  output logic [2:0][18:0]      coef_b7,

  // Two sets, indexed by frame parity
  output logic [1:0][2:0][23:0] translation,
  output logic [1:0][2:0]       carve_n,
  output logic [1:0][3:0]       free_class,
  output logic [1:0][7:0]       free_step,
  output logic [1:0][7:0]       clamp_low,
  output logic [1:0][7:0]       clamp_high
);

  function automatic logic [15:0] saturate(input logic signed [31:0] value);
    logic [15:0] result;
    if (value > 32'sd32767) begin
      result = 16'h7fff;
    end else if (value < -32'sd32768) begin
      result = 16'h8000;
    end else begin
      result = value[15:0];
    end
    return result;
  endfunction

  // Header fields
  logic [2:0][2:0][15:0] rotation;
  logic [15:0]           focal_x;
  logic [15:0]           focal_y;
  logic [15:0]           center_x;
  logic [15:0]           center_y;

  assign rotation = header[143:0];
  assign focal_x  = header[231:216];
  assign focal_y  = header[247:232];
  assign center_x = header[263:248];
  assign center_y = header[279:264];

  // Sequencer
  // The count walks {axis, step, digit}. Steps 0 to 3 form a, b and the two
  // products of c, each from four 4-bit digits of the unsigned operand.
  logic       busy;
  logic [5:0] count;
  logic [1:0] axis;
  logic [1:0] step;
  logic [1:0] digit;
  logic       build;
  logic       start;
  logic       multiply_valid;
  logic       post_valid;
  logic [1:0] post_axis;
  logic [1:0] post_step;

  assign axis  = count[5:4];
  assign step  = count[3:2];
  assign digit = count[1:0];
  assign build = ~parity;
  assign start = header_valid & header_clear & ~busy & ~multiply_valid & ~ready & ~post_valid;

  // Coefficients of the next frame
  // Only the input register reads a, b and c, so the ray reads its own copy
  // and no parity select sits in front of its multipliers.
  logic [2:0][15:0] next_a;
  logic [2:0][15:0] next_b;
  logic [2:0][15:0] next_c;

  // Operand select
  // Axis 3 never occurs, and it is folded into axis 2 so that every read of a
  // three-entry array stays in range.
  logic [1:0][15:0]   rotation_row;
  logic [15:0]        a_entry;
  logic [15:0]        b_entry;
  logic signed [15:0] multiplicand;

  always_comb begin
    case (axis)
      2'd0: begin
        rotation_row = rotation[0][1:0];
        a_entry      = next_a[0];
        b_entry      = next_b[0];
      end
      2'd1: begin
        rotation_row = rotation[1][1:0];
        a_entry      = next_a[1];
        b_entry      = next_b[1];
      end
      default: begin
        rotation_row = rotation[2][1:0];
        a_entry      = next_a[2];
        b_entry      = next_b[2];
      end
    endcase
  end

  always_comb begin
    case (step)
      2'd0:    multiplicand = rotation_row[0];
      2'd1:    multiplicand = rotation_row[1];
      2'd2:    multiplicand = a_entry;
      default: multiplicand = b_entry;
    endcase
  end

  // Multiplier digits
  // The multiplier of the next step is loaded in the last digit of the
  // current one and shifted a digit per cycle, so the count selects no
  // header field on the way to digit_q. Idle, it holds focal_x for step 0.
  logic [15:0] multiplier;

  always_ff @(posedge clk) begin
    if (~busy) begin
      multiplier <= focal_x;
    end else if (digit == 2'd3) begin
      case (step)
        2'd0:    multiplier <= focal_y;
        2'd1:    multiplier <= center_x;
        2'd2:    multiplier <= center_y;
        default: multiplier <= focal_x;
      endcase
    end else begin
      multiplier <= multiplier << 4;
    end
  end

  // Operand registers
  // The select spans the header fields of the input register, so it is
  // given a cycle of its own ahead of the multiply.
  logic signed [15:0] multiplicand_q;
  logic [3:0]         digit_q;
  logic               first_q;
  logic               final_q;
  logic [1:0]         axis_q;
  logic [1:0]         step_q;

  always_ff @(posedge clk) begin
    if (busy) begin
      multiplicand_q <= multiplicand;
      digit_q        <= multiplier[15:12];
      first_q        <= digit == 2'd0;
      final_q        <= digit == 2'd3;
      axis_q         <= axis;
      step_q         <= step;
    end
  end

  // Digit multiply and accumulate, most significant digit first
  logic signed [4:0]  nibble;
  logic signed [19:0] digit_product;
  logic signed [31:0] accumulator;
  logic signed [31:0] sum;

  assign nibble        = {1'b0, digit_q};
  assign digit_product = 20'(multiplicand_q) * 20'(nibble);
  assign sum           = (first_q ? 32'sd0 : accumulator <<< 4) + 32'(digit_product);

  always_ff @(posedge clk) begin
    if (multiply_valid) begin
      accumulator <= sum;
    end
  end

  // Product hand-off
  // The finished product is folded into a, b or c in the first cycle of the
  // next product, so its low twelve bits are never needed.
  logic signed [19:0] product;
  logic signed [21:0] partial;
  logic signed [15:0] rotation_z;

  always_ff @(posedge clk) begin
    if (multiply_valid & final_q) begin
      product   <= sum[31:12];
      post_axis <= axis_q;
      post_step <= step_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy           <= 1'b0;
      count          <= 6'd0;
      multiply_valid <= 1'b0;
      post_valid     <= 1'b0;
      ready          <= 1'b0;
    end else begin
      multiply_valid <= busy;
      post_valid     <= multiply_valid & final_q;
      if (start) begin
        busy  <= 1'b1;
        count <= 6'd0;
      end else if (busy) begin
        busy  <= count != 6'd47;
        count <= count + 6'd1;
      end
      if (post_valid & (post_axis == 2'd2) & (post_step == 2'd3)) begin
        ready <= 1'b1;
      end else if (header_leave) begin
        ready <= 1'b0;
      end
    end
  end

  // Fold products into the set under construction
  always_comb begin
    case (post_axis)
      2'd0:    rotation_z = rotation[0][2];
      2'd1:    rotation_z = rotation[1][2];
      default: rotation_z = rotation[2][2];
    endcase
  end

  always_ff @(posedge clk) begin
    if (post_valid) begin
      case (post_step)
        2'd0: next_a[post_axis] <= saturate(32'(product));
        2'd1: next_b[post_axis] <= saturate(32'(product));
        2'd2: partial <= 22'(rotation_z >>> 1) - 22'(product >>> 1);
        default: next_c[post_axis] <= saturate(32'(partial) - 32'(product >>> 1));
      endcase
    end
  end

  // Odd multiples of a and b for the ray's digit select
  logic [2:0][18:0] next_a3;
  logic [2:0][18:0] next_a5;
  logic [2:0][18:0] next_a7;
  logic [2:0][18:0] next_b3;
  logic [2:0][18:0] next_b5;
  logic [2:0][18:0] next_b7;

  for (genvar i = 0; i < 3; i++) begin : g_multiple
    logic signed [18:0]    a;
    logic signed [18:0]    b;
    logic [5:0][2:0][18:0] terms;

    assign a        = 19'($signed(next_a[i]));
    assign b        = 19'($signed(next_b[i]));
    assign terms[0] = {a, a <<< 1, 19'd0};
    assign terms[1] = {a, a <<< 2, 19'd0};
    assign terms[2] = {a <<< 3, ~a, 19'd1};
    assign terms[3] = {b, b <<< 1, 19'd0};
    assign terms[4] = {b, b <<< 2, 19'd0};
    assign terms[5] = {b <<< 3, ~b, 19'd1};

    vfu_carry_save #(.COUNT(3), .WIDTH(19), .RESULT(1)) u_a3 (.operand(terms[0]), .result(next_a3[i]));
    vfu_carry_save #(.COUNT(3), .WIDTH(19), .RESULT(1)) u_a5 (.operand(terms[1]), .result(next_a5[i]));
    vfu_carry_save #(.COUNT(3), .WIDTH(19), .RESULT(1)) u_a7 (.operand(terms[2]), .result(next_a7[i]));
    vfu_carry_save #(.COUNT(3), .WIDTH(19), .RESULT(1)) u_b3 (.operand(terms[3]), .result(next_b3[i]));
    vfu_carry_save #(.COUNT(3), .WIDTH(19), .RESULT(1)) u_b5 (.operand(terms[4]), .result(next_b5[i]));
    vfu_carry_save #(.COUNT(3), .WIDTH(19), .RESULT(1)) u_b7 (.operand(terms[5]), .result(next_b7[i]));
  end

  // Apply the header
  // Translation and configuration sets alternate by frame parity. A new set
  // is started only when no older header is still in the lift pipeline, so
  // the frame before the last one has fully left the set that is overwritten.
  always_ff @(posedge clk) begin
    if (header_leave) begin
      coef_a             <= next_a;
      coef_b             <= next_b;
      coef_c             <= next_c;
      coef_a3            <= next_a3;
      coef_a5            <= next_a5;
      coef_a7            <= next_a7;
      coef_b3            <= next_b3;
      coef_b5            <= next_b5;
      coef_b7            <= next_b7;
      translation[build] <= header[215:144];
      carve_n[build]     <= header_carve_n;
      free_class[build]  <= header_free_class;
      free_step[build]   <= header_free_step;
      clamp_low[build]   <= header_clamp_low;
      clamp_high[build]  <= header_clamp_high;
    end
  end

  // Frame state
  // Only one header can be between the input register and dispatch, so the
  // frame number of the last header applied is the one that header echoes.
  always_ff @(posedge clk) begin
    if (header_leave) begin
      frame <= header[295:280];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      parity <= 1'b0;
      posed  <= 1'b0;
    end else begin
      if (header_leave) begin
        parity <= ~parity;
        posed  <= 1'b1;
      end
    end
  end

endmodule
