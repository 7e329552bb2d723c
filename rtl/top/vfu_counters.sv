// ---------------------------------------------------------------------------
// vfu_counters.sv
// Core event counters for the status registers
// ---------------------------------------------------------------------------

module vfu_counters (
  input  logic        clk,
  input  logic        reset,

  // Events
  input  logic        event_beat,
  input  logic        event_header,
  input  logic        event_stall,
  input  logic [4:0]  event_outside,
  input  logic        event_eviction,

  // Counts
  output logic [31:0] beats,
  output logic [31:0] headers,
  output logic [31:0] outside,
  output logic [31:0] evictions,
  output logic [31:0] stalls
);

  logic       beat_q;
  logic       header_q;
  logic       stall_q;
  logic [4:0] outside_q;
  logic       eviction_q;

  // Event registers
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_q     <= 1'b0;
      header_q   <= 1'b0;
      stall_q    <= 1'b0;
      outside_q  <= '0;
      eviction_q <= 1'b0;
    end else begin
      beat_q     <= event_beat;
      header_q   <= event_header;
      stall_q    <= event_stall;
      outside_q  <= event_outside;
      eviction_q <= event_eviction;
    end
  end

  // Wrapping counts
  always_ff @(posedge clk) begin
    if (reset) begin
      beats     <= '0;
      headers   <= '0;
      outside   <= '0;
      evictions <= '0;
      stalls    <= '0;
    end else begin
      beats     <= beats + 32'(beat_q);
      headers   <= headers + 32'(header_q);
      outside   <= outside + 32'(outside_q);
      evictions <= evictions + 32'(eviction_q);
      stalls    <= stalls + 32'(stall_q);
    end
  end

endmodule
