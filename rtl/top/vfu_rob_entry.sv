// ---------------------------------------------------------------------------
// vfu_rob_entry.sv
// One reorder buffer entry behind clock gates
// ---------------------------------------------------------------------------

module vfu_rob_entry (
  input  logic             clk,
  input  logic             scan_en,

  // Beat fields, loaded at allocation
  input  logic             alloc,
  input  logic             alloc_header,
  input  logic             alloc_last,
  input  logic [1:0][32:0] alloc_key,
  input  logic [1:0]       alloc_hit,
  input  logic [1:0]       alloc_dropped,

  // Hit results, one group per pixel
  input  logic [1:0]       result_write,
  input  logic [1:0][12:0] result_data,

  output logic             header,
  output logic             last,
  output logic [1:0][32:0] key,
  output logic [1:0]       hit,
  output logic [1:0]       dropped,
  output logic [1:0][12:0] result
);

  logic       alloc_clk;
  logic [1:0] result_clk;

  vfu_clock_gate u_alloc_gate (
    .clk       (clk),
    .enable    (alloc),
    .scan_en   (scan_en),
    .gated_clk (alloc_clk)
  );

  always_ff @(posedge alloc_clk) begin
    header  <= alloc_header;
    last    <= alloc_last;
    key     <= alloc_key;
    hit     <= alloc_hit;
    dropped <= alloc_dropped;
  end

  for (genvar pixel = 0; pixel < 2; pixel++) begin : g_result

    vfu_clock_gate u_result_gate (
      .clk       (clk),
      .enable    (result_write[pixel]),
      .scan_en   (scan_en),
      .gated_clk (result_clk[pixel])
    );

    logic [12:0] stored;

    always_ff @(posedge result_clk[pixel]) begin
      stored <= result_data[pixel];
    end

    assign result[pixel] = stored;

  end

endmodule
