// ---------------------------------------------------------------------------
// vfu_reset_sync.sv
// Reset synchronizer with scan bypass
// ---------------------------------------------------------------------------

// The module keeps its border in synthesis, so the scan bypass stays one
// multiplexer that case analysis can hold, and the raw reset reaches nothing
// but the first flops.
(* keep_hierarchy *)
module vfu_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset
);

  logic [1:0] release_stage;
  logic [1:0] reset_stage;

  // Asynchronous assertion
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      release_stage <= 2'b00;
    else
      release_stage <= {release_stage[0], 1'b1};
  end

  // Two flops without reset drive the domain's synchronous reset, so every
  // flop of the domain sees the reset on a clock edge and can be a scan flop.
  always_ff @(posedge clk) begin
    reset_stage <= {reset_stage[0], ~release_stage[1]};
  end

  // The tester controls the reset from the pin in scan mode
  assign reset = scan_mode ? ~reset_n : reset_stage[1];

endmodule
