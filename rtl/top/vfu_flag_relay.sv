// ---------------------------------------------------------------------------
// vfu_flag_relay.sv
// One register stage of flags cleared by reset
// ---------------------------------------------------------------------------

module vfu_flag_relay #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] flag_in,
  output logic [WIDTH-1:0] flag_out
);

  always_ff @(posedge clk) begin
    if (reset)
      flag_out <= '0;
    else
      flag_out <= flag_in;
  end

endmodule
