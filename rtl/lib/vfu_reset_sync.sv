// ---------------------------------------------------------------------------
// vfu_reset_sync.sv
// Reset synchronizer with scan bypass
// ---------------------------------------------------------------------------

(* keep_hierarchy *)
module vfu_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset
);

  logic [1:0] release_stage;
  logic [1:0] reset_stage;

  // Kept apart so that synthesis cannot fold the pin into a consensus term,
  // which would let the raw reset through while case analysis holds
  // scan_mode low
  (* keep *) logic pin_reset;
  (* keep *) logic held_reset;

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
  assign pin_reset  = scan_mode & ~reset_n;
  assign held_reset = ~scan_mode & reset_stage[1];
  assign reset      = pin_reset | held_reset;

endmodule
