// ---------------------------------------------------------------------------
// vfu_free_pool.sv
// Free brick pool and per-lane reserved bricks
// ---------------------------------------------------------------------------

module vfu_free_pool
  import vfu_pkg::*;
  import vfu_lookup_pkg::*;
#(
  // LANES shadows the package constant so that a test can override it.
  /* verilator lint_off VARHIDDEN */
  parameter int LANES = 2
  /* verilator lint_on VARHIDDEN */
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             restart,
  input  logic                             hold,

  input  logic                             take,
  input  logic                             release_valid,
  input  logic [BRICK_W-1:0]               release_brick,
  input  logic [LANES-1:0]                 reserve_take,

  output logic [BRICK_W-1:0]               first_free,
  output logic                             available,
  output logic [8:0]                       free_count,
  output logic [LANES-1:0]                 reserve_valid,
  output logic [LANES-1:0][BRICK_W-1:0]    reserve_brick
);

  localparam int WINDOW  = 16;
  localparam int WINDOWS = BRICKS / WINDOW;

  logic [BRICKS-1:0]          free;
  logic                       next_valid;
  logic [BRICK_W-1:0]         next_brick;
  logic [$clog2(WINDOWS)-1:0] scan_window;
  logic [WINDOW-1:0]          scan_bits;
  logic [$clog2(WINDOW)-1:0]  scan_first;

  assign first_free = next_brick;
  assign available  = next_valid;

  // Background search
  // The next free brick is found a window of sixteen a cycle and held ready,
  // so a take never waits on a 256-bit priority encoder.
  assign scan_bits = free[scan_window * WINDOW +: WINDOW];

  always_comb begin
    scan_first = '0;
    for (int b = WINDOW - 1; b >= 0; b--) begin
      if (scan_bits[b]) begin
        scan_first = 4'(b);
      end
    end
  end

  // Reserve refill, one lane a cycle, lane 0 first
  logic             refill;
  logic [LANES-1:0] refill_lane;
  logic             consume;

  always_comb begin
    refill_lane = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (!reserve_valid[l]) begin
        refill_lane    = '0;
        refill_lane[l] = 1'b1;
      end
    end
    refill = available && !take && !hold && refill_lane != '0;
  end

  assign consume = take || refill;

  // ===========================================================================
  // Pool state
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      free       <= '1;
      free_count <= 9'(BRICKS);
    end else begin
      for (int b = 0; b < BRICKS; b++) begin
        if (consume && next_brick == 8'(b)) begin
          free[b] <= 1'b0;
        end
        if (release_valid && release_brick == 8'(b)) begin
          free[b] <= 1'b1;
        end
      end
      free_count <= free_count + {8'd0, release_valid} - {8'd0, consume};
    end
  end

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      next_valid  <= 1'b0;
      next_brick  <= '0;
      scan_window <= '0;
    end else if (consume) begin
      next_valid <= 1'b0;
    end else if (!next_valid) begin
      if (scan_bits != '0) begin
        next_valid <= 1'b1;
        next_brick <= {scan_window, scan_first};
      end else begin
        scan_window <= scan_window + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      reserve_valid <= '0;
    end else begin
      reserve_valid <= (reserve_valid & ~reserve_take) | (refill ? refill_lane : '0);
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (refill && refill_lane[l]) begin
        reserve_brick[l] <= next_brick;
      end
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  // synthesis translate_off

  // The state is arbitrary until the first reset, so the checks start there
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checks_on <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checks_on && !reset && !restart) begin
      assert (!consume || (next_valid && free[next_brick]))
        else $error("take from an empty free pool");
    end
  end

  // synthesis translate_on

endmodule
