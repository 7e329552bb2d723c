// ---------------------------------------------------------------------------
// vfu_relay.sv
// One register stage of a valid and its payload
// ---------------------------------------------------------------------------

module vfu_relay #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             valid_in,
  input  logic [WIDTH-1:0] data_in,
  output logic             valid_out,
  output logic [WIDTH-1:0] data_out
);

  always_ff @(posedge clk) begin
    if (reset)
      valid_out <= 1'b0;
    else
      valid_out <= valid_in;
  end

  always_ff @(posedge clk) begin
    if (valid_in)
      data_out <= data_in;
  end

endmodule
