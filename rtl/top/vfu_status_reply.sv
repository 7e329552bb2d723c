// ---------------------------------------------------------------------------
// vfu_status_reply.sv
// Counter read reply on the core clock
// ---------------------------------------------------------------------------

module vfu_status_reply (
  input  logic        clk,
  input  logic        reset,

  // Crossing from the fabric clock
  input  logic        request,
  input  logic [2:0]  index,
  output logic        acknowledge,
  output logic [31:0] value,

  // Counters
  input  logic [31:0] beats,
  input  logic [31:0] headers,
  input  logic [31:0] outside,
  input  logic [31:0] evictions,
  input  logic [31:0] stalls
);

  logic        request_seen;
  logic        capture;
  logic [31:0] selected;

  vfu_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  assign capture = request_seen & ~acknowledge & ~reset;

  always_comb begin
    case (index)
      3'd0:    selected = beats;
      3'd1:    selected = headers;
      3'd2:    selected = outside;
      3'd3:    selected = evictions;
      3'd4:    selected = stalls;
      default: selected = '0;
    endcase
  end

  // A read that meets the core reset waits for its end
  always_ff @(posedge clk) begin
    acknowledge <= ~reset & request_seen;
  end

  always_ff @(posedge clk) begin
    if (capture)
      value <= selected;
  end

endmodule
