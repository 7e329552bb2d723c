// ---------------------------------------------------------------------------
// vfu_input.sv
// Pixel port skid buffer and input register
// ---------------------------------------------------------------------------

module vfu_input (
  input  logic         clk,
  input  logic         reset,

  // Pixel port
  input  logic [319:0] pix_tdata,
  input  logic         pix_tvalid,
  input  logic         pix_tlast,
  input  logic         pix_tuser,
  output logic         pix_tready,

  // Pipeline control
  input  logic         open,
  input  logic         take,
  input  logic         drained,
  input  logic         flush_request,
  output logic         flush_now,

  // Configuration snapshot in force
  input  logic [30:0]  snapshot,

  // Input register
  output logic         beat_valid,
  output logic [319:0] beat_data,
  output logic         beat_header,
  output logic         beat_last,
  output logic         beat_flush,
  output logic [30:0]  beat_snapshot,

  // Counter events
  output logic         event_beat,
  output logic         event_header,
  output logic         event_stall
);

  logic         accept;
  logic         skid_valid;
  logic         skid_hold;
  logic [319:0] skid_data;
  logic         skid_header;
  logic         skid_last;
  logic         skid_flush;
  logic [30:0]  skid_snapshot;
  logic         flush_pending;
  logic         flush_tag;

  assign accept = pix_tvalid & pix_tready;
  assign skid_hold = ~take & (skid_valid | accept);

  // Flush marker placement
  // A pending flush is attached to the next beat accepted, so the marker goes
  // out ahead of that beat. With the front empty, the marker is sent at once,
  // and a beat accepted in that cycle still follows it.
  assign flush_now = flush_pending & drained & ~beat_valid & ~skid_valid;
  assign flush_tag = flush_request | (flush_pending & ~flush_now);

  // Skid register
  // The data registers load on registered state only, so pix_tvalid, which
  // arrives late, drives no wide enable. Each beat carries the snapshot in
  // force at its acceptance, because a header must keep that snapshot however
  // long it waits for the coefficient engine.
  always_ff @(posedge clk) begin
    if (~skid_valid) begin
      skid_data     <= pix_tdata;
      skid_header   <= pix_tuser;
      skid_last     <= pix_tlast;
      skid_flush    <= flush_tag;
      skid_snapshot <= snapshot;
    end
  end

  // Input register
  always_ff @(posedge clk) begin
    if (take) begin
      beat_data     <= skid_valid ? skid_data : pix_tdata;
      beat_header   <= skid_valid ? skid_header : pix_tuser;
      beat_last     <= skid_valid ? skid_last : pix_tlast;
      beat_flush    <= skid_valid ? skid_flush : flush_tag;
      beat_snapshot <= skid_valid ? skid_snapshot : snapshot;
    end
  end

  // Handshake state
  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid    <= 1'b0;
      beat_valid    <= 1'b0;
      pix_tready    <= 1'b0;
      flush_pending <= 1'b0;
    end else begin
      skid_valid    <= skid_hold;
      pix_tready    <= open & ~skid_hold;
      flush_pending <= flush_tag & ~accept;
      if (take) begin
        beat_valid <= skid_valid | accept;
      end
    end
  end

  // Counter events
  always_ff @(posedge clk) begin
    if (reset) begin
      event_beat   <= 1'b0;
      event_header <= 1'b0;
      event_stall  <= 1'b0;
    end else begin
      event_beat   <= accept & ~pix_tuser;
      event_header <= accept & pix_tuser;
      event_stall  <= pix_tvalid & ~pix_tready;
    end
  end

endmodule
