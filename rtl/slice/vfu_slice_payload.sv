// ---------------------------------------------------------------------------
// vfu_slice_payload.sv
// Payload banks, update lanes and eviction of a slice
// ---------------------------------------------------------------------------

module vfu_slice_payload
  import vfu_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                reset_next,

  input  logic [LANES-1:0]                    issue_valid,
  output logic [LANES-1:0]                    issue_ready,
  input  logic [LANES-1:0][7:0]               issue_brick,
  input  logic [LANES-1:0][2:0]               issue_pos,
  input  logic [LANES-1:0][1:0]               issue_hits,
  input  logic [LANES-1:0][1:0]               issue_carves,
  input  logic [LANES-1:0][SEQ_W-1:0]         issue_seq,
  input  logic [LANES-1:0]                    issue_fresh,
  input  logic [LANES-1:0][1:0][119:0]        issue_evidence,
  input  logic [LANES-1:0][7:0]               issue_clamp_low,
  input  logic [LANES-1:0][7:0]               issue_clamp_high,
  input  logic [LANES-1:0][7:0]               issue_free_step,
  input  logic [LANES-1:0][3:0]               issue_free_class,

  input  logic                                init_valid,
  output logic                                init_ready,
  input  logic [7:0]                          init_brick,
  input  logic [31:0]                         init_coord,

  input  logic                                evict_request_valid,
  output logic                                evict_request_ready,
  input  logic [7:0]                          evict_request_brick,
  output logic                                evict_done,
  output logic [7:0]                          evict_done_brick,

  output result_t [LANES-1:0]                 result,

  input  logic [127:0]                        evict_in_data,
  input  logic                                evict_in_valid,
  input  logic                                evict_in_last,
  output logic                                evict_in_ready,
  output logic [127:0]                        evict_out_data,
  output logic                                evict_out_valid,
  output logic                                evict_out_last,
  input  logic                                evict_out_ready
);

  localparam int BANKS = 8;

  // ===========================================================================
  // Update lanes
  // ===========================================================================

  logic [LANES-1:0]                lane_write_valid;
  logic [LANES-1:0][2:0]           lane_write_bank;
  logic [LANES-1:0][7:0]           lane_write_brick;
  logic [LANES-1:0][WORD_W-1:0]    lane_write_data;
  logic [LANES-1:0]                lane_next_valid;
  logic [LANES-1:0][2:0]           lane_next_bank;
  logic [LANES-1:0][7:0]           lane_next_brick;
  logic [LANES-1:0]                lane_holds;
  logic [BANKS-1:0][WORD_W-1:0]    bank_data;
  logic [7:0]                      evict_brick;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    vfu_update u_update (
      .clk              (clk),
      .reset            (reset),
      .accept           (issue_valid[l] && issue_ready[l]),
      .issue_brick      (issue_brick[l]),
      .issue_pos        (issue_pos[l]),
      .issue_hits       (issue_hits[l]),
      .issue_carves     (issue_carves[l]),
      .issue_seq        (issue_seq[l]),
      .issue_fresh      (issue_fresh[l]),
      .issue_evidence   (issue_evidence[l]),
      .issue_clamp_low  (issue_clamp_low[l]),
      .issue_clamp_high (issue_clamp_high[l]),
      .issue_free_step  (issue_free_step[l]),
      .issue_free_class (issue_free_class[l]),
      .bank_data        (bank_data),
      .write_valid      (lane_write_valid[l]),
      .write_bank       (lane_write_bank[l]),
      .write_brick      (lane_write_brick[l]),
      .write_data       (lane_write_data[l]),
      .next_write_valid (lane_next_valid[l]),
      .next_write_bank  (lane_next_bank[l]),
      .next_write_brick (lane_next_brick[l]),
      .result           (result[l]),
      .evict_brick      (evict_brick),
      .holds_brick      (lane_holds[l])
    );
  end

  // ===========================================================================
  // Bank crossbar
  // ===========================================================================

  logic                         evict_read_valid;
  logic                         evict_read_ready;
  logic [2:0]                   evict_read_bank;
  logic [BANKS-1:0]             drain_required;
  logic [BANKS-1:0]             init_done;
  logic [BANKS-1:0]             init_pending;
  logic [7:0]                   init_held_brick;
  logic [31:0]                  init_held_coord;
  logic [BANKS-1:0]             read_enable;
  logic [BANKS-1:0][7:0]        read_address;
  logic [BANKS-1:0]             write_valid;
  logic [BANKS-1:0][7:0]        write_brick;
  logic [BANKS-1:0][WORD_W-1:0] write_data;
  logic [BANKS-1:0]             next_valid;
  logic [BANKS-1:0][7:0]        next_brick;

  vfu_bank_crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .clk              (clk),
    .reset            (reset),
    .issue_valid      (issue_valid),
    .issue_ready      (issue_ready),
    .issue_pos        (issue_pos),
    .issue_brick      (issue_brick),
    .evict_valid      (evict_read_valid),
    .evict_ready      (evict_read_ready),
    .evict_bank       (evict_read_bank),
    .evict_brick      (evict_brick),
    .init_valid       (init_valid),
    .init_ready       (init_ready),
    .init_brick       (init_brick),
    .init_coord       (init_coord),
    .lane_write_valid (lane_write_valid),
    .lane_write_bank  (lane_write_bank),
    .lane_write_brick (lane_write_brick),
    .lane_write_data  (lane_write_data),
    .lane_next_valid  (lane_next_valid),
    .lane_next_bank   (lane_next_bank),
    .lane_next_brick  (lane_next_brick),
    .drain_required   (drain_required),
    .init_done        (init_done),
    .init_pending     (init_pending),
    .init_held_brick  (init_held_brick),
    .init_held_coord  (init_held_coord),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .write_valid      (write_valid),
    .write_brick      (write_brick),
    .write_data       (write_data),
    .next_valid       (next_valid),
    .next_brick       (next_brick)
  );

  // ===========================================================================
  // Banks and write buffers
  // ===========================================================================

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic              ram_enable;
    logic              ram_write;
    logic [7:0]        ram_address;
    logic [WORD_W-1:0] ram_write_data;
    logic [WORD_W-1:0] ram_read_data;

    vfu_write_buffer u_buffer (
      .clk               (clk),
      .reset             (reset),
      .write_valid       (write_valid[b]),
      .write_brick       (write_brick[b]),
      .write_data        (write_data[b]),
      .next_write_valid  (next_valid[b]),
      .next_write_brick  (next_brick[b]),
      .init_accept       (init_valid && init_ready),
      .init_accept_brick (init_brick),
      .init_pending      (init_pending[b]),
      .init_brick        (init_held_brick),
      .init_coord        (init_held_coord[4*b +: 4]),
      .init_done         (init_done[b]),
      .drain_required    (drain_required[b]),
      .read_enable       (read_enable[b]),
      .read_address      (read_address[b]),
      .read_data         (bank_data[b]),
      .ram_enable        (ram_enable),
      .ram_write         (ram_write),
      .ram_address       (ram_address),
      .ram_write_data    (ram_write_data),
      .ram_read_data     (ram_read_data)
    );

    vfu_bank_ram u_ram (
      .clk        (clk),
      .enable     (ram_enable),
      .write      (ram_write),
      .address    (ram_address),
      .write_data (ram_write_data),
      .read_data  (ram_read_data)
    );
  end

  // ===========================================================================
  // Evictor
  // ===========================================================================

  logic       evict_held;
  logic       buffer_empty;
  logic       capture;
  logic [2:0] capture_bank;

  assign evict_held = lane_holds != '0;

  vfu_evictor u_evictor (
    .clk           (clk),
    .reset         (reset),
    .request_valid (evict_request_valid),
    .request_ready (evict_request_ready),
    .request_brick (evict_request_brick),
    .done          (evict_done),
    .brick         (evict_brick),
    .held          (evict_held),
    .buffer_empty  (buffer_empty),
    .read_valid    (evict_read_valid),
    .read_ready    (evict_read_ready),
    .read_bank     (evict_read_bank),
    .capture       (capture),
    .capture_bank  (capture_bank)
  );

  assign evict_done_brick = evict_brick;

  // ===========================================================================
  // Eviction path
  // ===========================================================================

  vfu_evict_path u_evict_path (
    .clk             (clk),
    .reset           (reset),
    .reset_next      (reset_next),
    .word_valid      (capture),
    .word_index      (capture_bank),
    .word_data       (bank_data),
    .buffer_empty    (buffer_empty),
    .evict_in_data   (evict_in_data),
    .evict_in_valid  (evict_in_valid),
    .evict_in_last   (evict_in_last),
    .evict_in_ready  (evict_in_ready),
    .evict_out_data  (evict_out_data),
    .evict_out_valid (evict_out_valid),
    .evict_out_last  (evict_out_last),
    .evict_out_ready (evict_out_ready)
  );

endmodule
