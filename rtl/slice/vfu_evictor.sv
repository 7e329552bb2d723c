// ---------------------------------------------------------------------------
// vfu_evictor.sv
// Reads an evicted brick over idle bank cycles
// ---------------------------------------------------------------------------

module vfu_evictor (
  input  logic       clk,
  input  logic       reset,

  input  logic       request_valid,
  output logic       request_ready,
  input  logic [7:0] request_brick,
  output logic       done,
  output logic [7:0] brick,

  input  logic       held,
  input  logic       buffer_empty,

  output logic       read_valid,
  input  logic       read_ready,
  output logic [2:0] read_bank,

  output logic       capture,
  output logic [2:0] capture_bank
);

  logic       busy;
  logic [3:0] next_bank;
  logic       done_q;

  assign request_ready = !busy && buffer_empty;
  assign read_valid    = busy && !next_bank[3] && !held;
  assign read_bank     = next_bank[2:0];
  assign done          = done_q;

  // Request and bank sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (request_valid && request_ready) begin
      busy <= 1'b1;
    end else if (capture && capture_bank == 3'd7) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid && request_ready) begin
      brick     <= request_brick;
      next_bank <= '0;
    end else if (read_valid && read_ready) begin
      next_bank <= next_bank + 4'd1;
    end
  end

  // Returned words and completion
  always_ff @(posedge clk) begin
    if (reset) begin
      capture <= 1'b0;
      done_q  <= 1'b0;
    end else begin
      capture <= read_valid && read_ready;
      done_q  <= capture && capture_bank == 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    capture_bank <= read_bank;
  end

endmodule
