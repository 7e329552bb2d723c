// ---------------------------------------------------------------------------
// vfu_evict_merge.sv
// Joins the two rows' eviction streams by brick
// ---------------------------------------------------------------------------

module vfu_evict_merge (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_next,

  // North row, from the east end
  input  logic [127:0] north_data,
  input  logic         north_valid,
  input  logic         north_last,
  output logic         north_ready,

  // South row, from the east end
  input  logic [127:0] south_data,
  input  logic         south_valid,
  input  logic         south_last,
  output logic         south_ready,

  // Eviction stream
  output logic [127:0] evict_data,
  output logic         evict_valid,
  output logic         evict_last,
  input  logic         evict_ready,

  // Counter event
  output logic         brick_sent
);

  logic         select_south;
  logic         in_brick;
  logic         in_ready;
  logic         selected_valid;
  logic         other_valid;
  logic [127:0] selected_data;
  logic         selected_last;
  logic         accept;

  logic         out_valid;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_last;

  // Row selection
  assign selected_valid = select_south ? south_valid : north_valid;
  assign other_valid    = select_south ? north_valid : south_valid;
  assign selected_data  = select_south ? south_data : north_data;
  assign selected_last  = select_south ? south_last : north_last;

  // The rows see a ready that depends on flops alone
  assign in_ready    = ~reset & ~reset_next & ~skid_valid;
  assign north_ready = in_ready & ~select_south;
  assign south_ready = in_ready & select_south;
  assign accept      = in_ready & selected_valid;

  // A row keeps the stream until its brick ends. At a brick end the other
  // row takes over if it waits, and an idle stream turns to whichever row
  // has a brick.
  always_ff @(posedge clk) begin
    if (reset) begin
      in_brick     <= 1'b0;
      select_south <= 1'b0;
    end else begin
      if (accept)
        in_brick <= ~selected_last;
      if (accept && selected_last && other_valid)
        select_south <= ~select_south;
      else if (!in_brick && !selected_valid && other_valid)
        select_south <= ~select_south;
    end
  end

  // Output register with skid entry. It empties one cycle ahead of the
  // reset, so that evict_valid is low in every cycle of the reset and still
  // comes straight from a flop.
  always_ff @(posedge clk) begin
    if (reset || reset_next) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      evict_last <= 1'b0;
    end else if (!out_valid || evict_ready) begin
      if (skid_valid) begin
        out_valid  <= 1'b1;
        skid_valid <= 1'b0;
        evict_last <= skid_last;
      end else begin
        out_valid <= accept;
        if (accept)
          evict_last <= selected_last;
      end
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_valid || evict_ready) begin
      if (skid_valid)
        evict_data <= skid_data;
      else if (accept)
        evict_data <= selected_data;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && out_valid && !evict_ready) begin
      skid_data <= selected_data;
      skid_last <= selected_last;
    end
  end

  assign evict_valid = out_valid;

  always_ff @(posedge clk) begin
    if (reset)
      brick_sent <= 1'b0;
    else
      brick_sent <= evict_valid & evict_ready & evict_last;
  end

endmodule
