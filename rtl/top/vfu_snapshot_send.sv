// ---------------------------------------------------------------------------
// vfu_snapshot_send.sv
// Configuration snapshot source on the fabric clock
// ---------------------------------------------------------------------------

module vfu_snapshot_send (
  input  logic       clk,
  input  logic       reset,

  // Register file
  input  logic       commit,
  input  logic       flush,
  input  logic [2:0] carve_n,
  input  logic [3:0] free_class,
  input  logic [7:0] free_step,
  input  logic [7:0] clamp_low,
  input  logic [7:0] clamp_high,
  output logic       busy,
  output logic       pending,

  // Crossing to the core clock
  input  logic       core_request,
  input  logic       acknowledge,
  output logic       request,
  output logic       hold_flush,
  output logic [2:0] hold_carve_n,
  output logic [3:0] hold_free_class,
  output logic [7:0] hold_free_step,
  output logic [7:0] hold_clamp_low,
  output logic [7:0] hold_clamp_high
);

  logic acknowledge_seen;
  logic core_request_seen;
  logic pending_flush;
  logic idle;
  logic start;

  vfu_sync u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  vfu_sync u_core_request_sync (
    .clk (clk),
    .d   (core_request),
    .q   (core_request_seen)
  );

  // Transfer start
  assign idle  = ~request & ~acknowledge_seen;
  assign start = ~reset & idle & (commit | flush | pending | core_request_seen);
  // A commit that waits, or the core's own request, also reads as busy
  assign busy  = ~idle | pending | core_request_seen;

  // The request has no reset term, so a transfer under way when the reset
  // asserts still ends with the acknowledge. The core holds the acknowledge
  // high in its own reset, which also clears an unknown request at power-up.
  always_ff @(posedge clk) begin
    request <= (request & ~acknowledge_seen) | start;
  end

  // Commits that meet a busy crossing
  always_ff @(posedge clk) begin
    if (reset || start) begin
      pending       <= 1'b0;
      pending_flush <= 1'b0;
    end else begin
      pending       <= pending | commit | flush;
      pending_flush <= pending_flush | flush;
    end
  end

  // Holding register, kept through the fabric reset
  always_ff @(posedge clk) begin
    if (start) begin
      hold_flush      <= flush | pending_flush;
      hold_carve_n    <= carve_n;
      hold_free_class <= free_class;
      hold_free_step  <= free_step;
      hold_clamp_low  <= clamp_low;
      hold_clamp_high <= clamp_high;
    end
  end

endmodule
