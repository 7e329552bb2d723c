// ---------------------------------------------------------------------------
// vfu_free_pool.sv
// Free brick pool and per-lane reserved bricks
// ---------------------------------------------------------------------------

module vfu_free_pool
  import vfu_pkg::*;
  import vfu_lookup_pkg::*;
#(
  parameter int LANES = 2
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

  logic [BRICKS-1:0] free;

  // Lowest free brick
  always_comb begin
    first_free = '0;
    for (int b = BRICKS - 1; b >= 0; b--) begin
      if (free[b]) begin
        first_free = 8'(b);
      end
    end
  end

  assign available = free_count != 9'd0;

  // Reserve refill, one lane a cycle, lane 0 first
  logic             refill;
  logic [LANES-1:0] refill_lane;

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

  // ===========================================================================
  // Pool state
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      free       <= '1;
      free_count <= 9'(BRICKS);
    end else begin
      for (int b = 0; b < BRICKS; b++) begin
        if ((take || refill) && first_free == 8'(b)) begin
          free[b] <= 1'b0;
        end
        if (release_valid && release_brick == 8'(b)) begin
          free[b] <= 1'b1;
        end
      end
      free_count <= free_count + {8'd0, release_valid} - {8'd0, take || refill};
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
        reserve_brick[l] <= first_free;
      end
    end
  end

endmodule
