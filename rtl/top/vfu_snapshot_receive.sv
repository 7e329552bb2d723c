// ---------------------------------------------------------------------------
// vfu_snapshot_receive.sv
// Configuration snapshot capture on the core clock
// ---------------------------------------------------------------------------

module vfu_snapshot_receive (
  input  logic       clk,
  input  logic       reset,

  // Crossing from the fabric clock
  input  logic       request,
  input  logic       hold_flush,
  input  logic [2:0] hold_carve_n,
  input  logic [3:0] hold_free_class,
  input  logic [7:0] hold_free_step,
  input  logic [7:0] hold_clamp_low,
  input  logic [7:0] hold_clamp_high,
  output logic       acknowledge,
  output logic       core_request,

  // Front end
  output logic       snap_valid,
  output logic [2:0] snap_carve_n,
  output logic [3:0] snap_free_class,
  output logic [7:0] snap_free_step,
  output logic [7:0] snap_clamp_low,
  output logic [7:0] snap_clamp_high,
  output logic       flush_request
);

  logic request_seen;
  logic capture;

  vfu_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  assign capture = request_seen & ~acknowledge & ~reset;

  // A transfer that meets the reset is acknowledged without a capture
  always_ff @(posedge clk) begin
    acknowledge <= reset | request_seen;
  end

  // Ask for a fresh snapshot after every reset
  always_ff @(posedge clk) begin
    core_request <= reset | (core_request & ~capture);
  end

  always_ff @(posedge clk) begin
    snap_valid    <= ~reset & (snap_valid | capture);
    flush_request <= capture & hold_flush;
  end

  // Snapshot in force for the front end
  always_ff @(posedge clk) begin
    if (capture) begin
      snap_carve_n    <= hold_carve_n;
      snap_free_class <= hold_free_class;
      snap_free_step  <= hold_free_step;
      snap_clamp_low  <= hold_clamp_low;
      snap_clamp_high <= hold_clamp_high;
    end
  end

endmodule
