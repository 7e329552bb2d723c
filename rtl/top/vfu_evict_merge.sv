// ---------------------------------------------------------------------------
// vfu_evict_merge.sv
// Joins the two rows' eviction streams by brick
// ---------------------------------------------------------------------------

module vfu_evict_merge (
  input  logic         clk,
  input  logic         reset_n,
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

  // -------------------------------------------------------------------------
  // Row entries
  // -------------------------------------------------------------------------

  // The slice needs nearly the whole period after its evict_out_ready pin, so
  // each row's ready comes from a register that drives that pin alone and
  // depends only on registers of the merge and the row. The merge reads an
  // equal copy (open), so that the ready register can stand beside the pin.
  // A row entry takes the beat that arrives in the cycle after the ready
  // falls. The ready falls one cycle into the reset, because the reset of the
  // column before arrives from too far away, and a beat taken in that cycle
  // is lost with the reset.
  logic         north_open;
  logic         south_open;
  logic         north_held;
  logic [127:0] north_held_data;
  logic         north_held_last;
  logic         north_push;
  logic         north_pop;
  logic         north_held_next;
  logic         north_offer;
  logic [127:0] north_offer_data;
  logic         north_offer_last;

  logic         south_held;
  logic [127:0] south_held_data;
  logic         south_held_last;
  logic         south_push;
  logic         south_pop;
  logic         south_held_next;
  logic         south_offer;
  logic [127:0] south_offer_data;
  logic         south_offer_last;

  assign north_push       = north_valid & north_open;
  assign north_offer      = north_held | north_push;
  assign north_offer_data = north_held ? north_held_data : north_data;
  assign north_offer_last = north_held ? north_held_last : north_last;
  assign north_held_next  = north_offer & ~north_pop;

  assign south_push       = south_valid & south_open;
  assign south_offer      = south_held | south_push;
  assign south_offer_data = south_held ? south_held_data : south_data;
  assign south_offer_last = south_held ? south_held_last : south_last;
  assign south_held_next  = south_offer & ~south_pop;

  always_ff @(posedge clk) begin
    if (reset || reset_next) begin
      north_held <= 1'b0;
      south_held <= 1'b0;
    end else begin
      north_held <= north_held_next;
      south_held <= south_held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (north_push && !north_pop && !north_held) begin
      north_held_data <= north_data;
      north_held_last <= north_last;
    end
    if (south_push && !south_pop && !south_held) begin
      south_held_data <= south_data;
      south_held_last <= south_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      north_ready <= 1'b0;
      north_open  <= 1'b0;
      south_ready <= 1'b0;
      south_open  <= 1'b0;
    end else begin
      north_ready <= ~north_held_next;
      north_open  <= ~north_held_next;
      south_ready <= ~south_held_next;
      south_open  <= ~south_held_next;
    end
  end

  // -------------------------------------------------------------------------
  // Row selection
  // -------------------------------------------------------------------------

  logic         select_south;
  logic         in_brick;
  logic         take;
  logic         accept;
  logic         selected_offer;
  logic         other_offer;
  logic [127:0] selected_data;
  logic         selected_last;

  logic         out_valid;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_last;

  // The output takes a beat whenever its skid entry is free. The pops are
  // formed per row, so that neither row's ready waits on the other row.
  assign take      = ~skid_valid;
  assign north_pop = take & ~select_south & north_offer;
  assign south_pop = take & select_south & south_offer;
  assign accept    = north_pop | south_pop;

  assign selected_offer = select_south ? south_offer : north_offer;
  assign other_offer    = select_south ? north_offer : south_offer;
  assign selected_data  = select_south ? south_offer_data : north_offer_data;
  assign selected_last  = select_south ? south_offer_last : north_offer_last;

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
      if (accept && selected_last && other_offer)
        select_south <= ~select_south;
      else if (!in_brick && !selected_offer && other_offer)
        select_south <= ~select_south;
    end
  end

  // -------------------------------------------------------------------------
  // Output register
  // -------------------------------------------------------------------------

  // Output register with skid entry. It empties one cycle ahead of the
  // reset, so that the valid stays low in the cycle in which the reset ends.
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

  // Port enable
  // rst_n clears it at once, so the valid falls with the pin and not only
  // when the synchronous reset arrives several cycles later. It is set again
  // at the first edge after that reset, when the valid flop is already clear.
  logic port_open;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      port_open <= 1'b0;
    else
      port_open <= ~reset;
  end

  assign evict_valid = out_valid & port_open;

  always_ff @(posedge clk) begin
    if (reset)
      brick_sent <= 1'b0;
    else
      brick_sent <= evict_valid & evict_ready & evict_last;
  end

endmodule
