// ---------------------------------------------------------------------------
// vfu_status_request.sv
// Counter read request on the fabric clock
// ---------------------------------------------------------------------------

module vfu_status_request (
  input  logic        clk,
  input  logic        reset,

  // Register file
  input  logic        wanted,
  input  logic [2:0]  wanted_index,
  output logic        done,
  output logic [31:0] value,

  // Crossing to the core clock
  input  logic        acknowledge,
  input  logic [31:0] core_value,
  output logic        request,
  output logic [2:0]  index
);

  logic acknowledge_seen;
  logic start;

  vfu_sync u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  assign start = ~reset & wanted & ~request & ~acknowledge_seen;
  assign done  = request & acknowledge_seen;

  // The fabric reset may drop a request before its acknowledge, because no
  // read waits for it any more. The reset lasts long enough for the core to
  // raise and drop the acknowledge before the next request can start.
  always_ff @(posedge clk) begin
    if (reset)
      request <= 1'b0;
    else
      request <= (request & ~acknowledge_seen) | start;
  end

  always_ff @(posedge clk) begin
    if (start)
      index <= wanted_index;
  end

  // The core value is stable from the acknowledge until the next request
  always_ff @(posedge clk) begin
    if (done)
      value <= core_value;
  end

endmodule
