// ---------------------------------------------------------------------------
// vfu_slice.sv
// Hardened slice with forward, result and credit paths
// ---------------------------------------------------------------------------

module vfu_slice
  import vfu_pkg::*;
#(
  parameter int LANES = vfu_pkg::LANES
) (
  input  logic                         clk,
  // verilator lint_off UNUSEDSIGNAL
  // Scan chains are stitched by the flow after synthesis.
  input  logic                         scan_en,
  input  logic [3:0]                   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]                   scan_out,
  input  logic [2:0]                   slice_id,
  input  logic                         reset_in,
  output logic                         reset_out,
  input  logic [RECORD_W-1:0]          record_in,
  output logic [RECORD_W-1:0]          record_out,
  // verilator lint_off UNUSEDSIGNAL
  // The two highest slots arriving on each side have no slot left to move to,
  // and with one lane per slice the odd slots and credit bits are not read.
  input  logic [SLOTS*RESULT_W-1:0]    result_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SLOTS*RESULT_W-1:0]    result_out,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SLOTS-1:0]             credit_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SLOTS-1:0]             credit_out,
  input  logic [WORD_W-1:0]            evict_in_data,
  input  logic                         evict_in_valid,
  input  logic                         evict_in_last,
  output logic                         evict_in_ready,
  output logic [WORD_W-1:0]            evict_out_data,
  output logic                         evict_out_valid,
  output logic                         evict_out_last,
  input  logic                         evict_out_ready
);

  assign scan_out = '0;

  // ===========================================================================
  // Reset and forward registers
  // ===========================================================================

  logic    reset;
  record_t record;

  always_ff @(posedge clk) begin
    reset <= reset_in;
  end

  always_ff @(posedge clk) begin
    record_out <= record_in;
  end

  assign reset_out = reset;
  assign record    = record_in;

  // ===========================================================================
  // Lookup and payload
  // ===========================================================================

  logic [LANES-1:0]                credit;
  logic [LANES-1:0]                issue_valid;
  logic [LANES-1:0]                issue_ready;
  logic [LANES-1:0][7:0]           issue_brick;
  logic [LANES-1:0][2:0]           issue_pos;
  logic [LANES-1:0][1:0]           issue_hits;
  logic [LANES-1:0][1:0]           issue_carves;
  logic [LANES-1:0][SEQ_W-1:0]     issue_seq;
  logic [LANES-1:0]                issue_fresh;
  logic [LANES-1:0][1:0][119:0]    issue_evidence;
  logic [LANES-1:0][7:0]           issue_clamp_low;
  logic [LANES-1:0][7:0]           issue_clamp_high;
  logic [LANES-1:0][7:0]           issue_free_step;
  logic [LANES-1:0][3:0]           issue_free_class;
  logic                            init_valid;
  logic                            init_ready;
  logic [7:0]                      init_brick;
  logic [31:0]                     init_coord;
  logic                            evict_request_valid;
  logic                            evict_request_ready;
  logic [7:0]                      evict_request_brick;
  logic                            evict_done;
  logic [7:0]                      evict_done_brick;
  result_t [LANES-1:0]             result;

  vfu_slice_lookup #(
    .LANES (LANES)
  ) u_lookup (
    .clk                 (clk),
    .reset               (reset),
    .slice_id            (slice_id),
    .record              (record),
    .credit              (credit),
    .issue_valid         (issue_valid),
    .issue_ready         (issue_ready),
    .issue_brick         (issue_brick),
    .issue_pos           (issue_pos),
    .issue_hits          (issue_hits),
    .issue_carves        (issue_carves),
    .issue_seq           (issue_seq),
    .issue_fresh         (issue_fresh),
    .issue_evidence      (issue_evidence),
    .issue_clamp_low     (issue_clamp_low),
    .issue_clamp_high    (issue_clamp_high),
    .issue_free_step     (issue_free_step),
    .issue_free_class    (issue_free_class),
    .init_valid          (init_valid),
    .init_ready          (init_ready),
    .init_brick          (init_brick),
    .init_coord          (init_coord),
    .evict_request_valid (evict_request_valid),
    .evict_request_ready (evict_request_ready),
    .evict_request_brick (evict_request_brick),
    .evict_done          (evict_done),
    .evict_done_brick    (evict_done_brick)
  );

  vfu_slice_payload #(
    .LANES (LANES)
  ) u_payload (
    .clk                 (clk),
    .reset               (reset),
    .reset_next          (reset_in),
    .issue_valid         (issue_valid),
    .issue_ready         (issue_ready),
    .issue_brick         (issue_brick),
    .issue_pos           (issue_pos),
    .issue_hits          (issue_hits),
    .issue_carves        (issue_carves),
    .issue_seq           (issue_seq),
    .issue_fresh         (issue_fresh),
    .issue_evidence      (issue_evidence),
    .issue_clamp_low     (issue_clamp_low),
    .issue_clamp_high    (issue_clamp_high),
    .issue_free_step     (issue_free_step),
    .issue_free_class    (issue_free_class),
    .init_valid          (init_valid),
    .init_ready          (init_ready),
    .init_brick          (init_brick),
    .init_coord          (init_coord),
    .evict_request_valid (evict_request_valid),
    .evict_request_ready (evict_request_ready),
    .evict_request_brick (evict_request_brick),
    .evict_done          (evict_done),
    .evict_done_brick    (evict_done_brick),
    .result              (result),
    .evict_in_data       (evict_in_data),
    .evict_in_valid      (evict_in_valid),
    .evict_in_last       (evict_in_last),
    .evict_in_ready      (evict_in_ready),
    .evict_out_data      (evict_out_data),
    .evict_out_valid     (evict_out_valid),
    .evict_out_last      (evict_out_last),
    .evict_out_ready     (evict_out_ready)
  );

  // ===========================================================================
  // Result slots
  // ===========================================================================

  // Own lanes take slots 0 and 1 straight from the lane result registers.
  // Slots from the west move up by two, with only their valid bit reset. A
  // slot or credit bit of a lane the slices do not have is tied low rather
  // than registered, so no flop is left with an input the top ties off.
  // With one lane per slice the odd slots are not read
  /* verilator lint_off UNUSEDSIGNAL */
  result_t [SLOTS-1:0]               slot_in;
  /* verilator lint_on UNUSEDSIGNAL */
  result_t [SLOTS-1:0]               slot_out;
  logic    [SLOTS-3:0]               passed_valid;
  logic    [SLOTS-3:0][RESULT_W-2:0] passed_body;

  assign slot_in = result_in;

  for (genvar s = 0; s < SLOTS - 2; s++) begin : g_passed_slot
    if (s % 2 < LANES) begin : g_lane
      always_ff @(posedge clk) begin
        if (reset)
          passed_valid[s] <= 1'b0;
        else
          passed_valid[s] <= slot_in[s].valid;
      end

      always_ff @(posedge clk) begin
        passed_body[s] <= slot_in[s][RESULT_W-2:0];
      end
    end else begin : g_absent
      assign passed_valid[s] = 1'b0;
      assign passed_body[s]  = '0;
    end
  end

  always_comb begin
    slot_out    = '0;
    slot_out[0] = result[0];
    if (LANES > 1) begin
      slot_out[1] = result[LANES-1];
    end
    for (int s = 0; s < SLOTS - 2; s++) begin
      slot_out[s+2] = {passed_valid[s], passed_body[s]};
    end
  end

  assign result_out = slot_out;

  // ===========================================================================
  // Credit slots
  // ===========================================================================

  logic [SLOTS-3:0] passed_credit;

  for (genvar s = 0; s < SLOTS - 2; s++) begin : g_passed_credit
    if (s % 2 < LANES) begin : g_lane
      always_ff @(posedge clk) begin
        if (reset)
          passed_credit[s] <= 1'b0;
        else
          passed_credit[s] <= credit_in[s];
      end
    end else begin : g_absent
      assign passed_credit[s] = 1'b0;
    end
  end

  always_comb begin
    credit_out             = '0;
    credit_out[LANES-1:0]  = credit;
    credit_out[SLOTS-1:2]  = passed_credit;
  end

endmodule
