// ---------------------------------------------------------------------------
// vfu_bank_crossbar.sv
// Lane, init and evictor access to eight banks
// ---------------------------------------------------------------------------

module vfu_bank_crossbar
  import vfu_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                         clk,
  input  logic                         reset,

  input  logic [LANES-1:0]             issue_valid,
  output logic [LANES-1:0]             issue_ready,
  input  logic [LANES-1:0][2:0]        issue_pos,
  input  logic [LANES-1:0][7:0]        issue_brick,

  input  logic                         evict_valid,
  output logic                         evict_ready,
  input  logic [2:0]                   evict_bank,
  input  logic [7:0]                   evict_brick,

  input  logic                         init_valid,
  output logic                         init_ready,
  input  logic [7:0]                   init_brick,
  input  logic [31:0]                  init_coord,

  input  logic [LANES-1:0]             lane_write_valid,
  input  logic [LANES-1:0][2:0]        lane_write_bank,
  input  logic [LANES-1:0][7:0]        lane_write_brick,
  input  logic [LANES-1:0][WORD_W-1:0] lane_write_data,
  input  logic [LANES-1:0]             lane_next_valid,
  input  logic [LANES-1:0][2:0]        lane_next_bank,
  input  logic [LANES-1:0][7:0]        lane_next_brick,

  input  logic [7:0]                   drain_required,
  input  logic [7:0]                   init_done,
  output logic [7:0]                   init_pending,
  output logic [7:0]                   init_held_brick,
  output logic [31:0]                  init_held_coord,

  output logic [7:0]                   read_enable,
  output logic [7:0][7:0]              read_address,
  output logic [7:0]                   write_valid,
  output logic [7:0][7:0]              write_brick,
  output logic [7:0][WORD_W-1:0]       write_data,
  output logic [7:0]                   next_valid,
  output logic [7:0][7:0]              next_brick
);

  localparam int BANKS = 8;

  // ===========================================================================
  // Brick initialization
  // ===========================================================================

  // An accepted init is held until each bank has written its word in an
  // idle cycle. Banks still owing the word close to reads once it has waited
  // three cycles, so a busy bank cannot hold it back for long.
  logic             init_held;
  logic [1:0]       init_age;
  logic [7:0]       init_left;
  logic [7:0]       init_closing;

  assign init_ready = !init_held;
  assign init_left  = init_pending & ~init_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      init_held    <= 1'b0;
      init_pending <= '0;
      init_age     <= '0;
      init_closing <= '0;
    end else if (init_valid && init_ready) begin
      init_held    <= 1'b1;
      init_pending <= '1;
      init_age     <= '0;
      init_closing <= '0;
    end else begin
      init_held    <= init_left != '0;
      init_pending <= init_left;
      init_age     <= init_age + 2'(init_age != 2'd3);
      init_closing <= init_age >= 2'd2 ? init_left : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (init_valid && init_ready) begin
      init_held_brick <= init_brick;
      init_held_coord <= init_coord;
    end
  end

  // ===========================================================================
  // Read arbitration
  // ===========================================================================

  logic [BANKS-1:0]            closed;
  logic [LANES-1:0][BANKS-1:0] want;
  logic [LANES-1:0][BANKS-1:0] grant;
  logic [BANKS-1:0]            lane_wants;
  logic [BANKS-1:0]            evict_grant;
  logic [BANKS-1:0]            favor_second;

  assign closed = drain_required | init_closing;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int b = 0; b < BANKS; b++) begin
        want[l][b] = issue_valid[l] && issue_pos[l] == 3'(b);
      end
    end
  end

  // Two lanes on one bank alternate
  always_comb begin
    lane_wants = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_wants = lane_wants | want[l];
    end
    if (LANES == 1) begin
      grant[0] = want[0] & ~closed;
    end else begin
      grant[0]       = want[0] & ~closed & ~(want[LANES-1] & favor_second);
      grant[LANES-1] = want[LANES-1] & ~closed & ~(want[0] & ~favor_second);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      favor_second <= '0;
    end else if (LANES > 1) begin
      favor_second <= favor_second ^ (want[0] & want[LANES-1] & ~closed);
    end
  end

  // Evictor takes what the lanes leave
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      evict_grant[b] = evict_valid && evict_bank == 3'(b) && !closed[b] && !lane_wants[b];
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      issue_ready[l] = grant[l] != '0;
    end
  end

  assign evict_ready = evict_grant != '0;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_enable[b]  = evict_grant[b];
      read_address[b] = evict_brick;
      for (int l = 0; l < LANES; l++) begin
        if (grant[l][b]) begin
          read_enable[b]  = 1'b1;
          read_address[b] = issue_brick[l];
        end
      end
    end
  end

  // ===========================================================================
  // Write-back routing
  // ===========================================================================

  // Reads of one bank are a cycle apart and the pipelines have a fixed
  // length, so at most one lane writes back to a bank in any cycle.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_valid[b] = 1'b0;
      write_brick[b] = '0;
      write_data[b]  = '0;
      next_valid[b]  = 1'b0;
      next_brick[b]  = '0;
      for (int l = 0; l < LANES; l++) begin
        if (lane_write_valid[l] && lane_write_bank[l] == 3'(b)) begin
          write_valid[b] = 1'b1;
          write_brick[b] = write_brick[b] | lane_write_brick[l];
          write_data[b]  = write_data[b] | lane_write_data[l];
        end
        if (lane_next_valid[l] && lane_next_bank[l] == 3'(b)) begin
          next_valid[b] = 1'b1;
          next_brick[b] = next_brick[b] | lane_next_brick[l];
        end
      end
    end
  end

endmodule
