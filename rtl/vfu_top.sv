// ---------------------------------------------------------------------------
// vfu_top.sv
// Voxel fusion unit top level
// ---------------------------------------------------------------------------

module vfu_top
  import vfu_pkg::*;
(
  // Pixels in
  input  logic [319:0] pix_tdata,
  input  logic         pix_tvalid,
  output logic         pix_tready,
  input  logic         pix_tlast,
  input  logic         pix_tuser,

  // Results out
  output logic [95:0]  res_tdata,
  output logic         res_tvalid,
  input  logic         res_tready,
  output logic         res_tlast,
  output logic         res_tuser,

  // Evicted bricks
  output logic [127:0] evict_data,
  output logic         evict_valid,
  input  logic         evict_ready,
  output logic         evict_last,

  // Configuration
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // Clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // Test. The top's own chains (32 to 39) are stitched by the flow, so their
  // inputs have no load in the RTL.
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]  scan_out
);

  // -------------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------------

  logic core_reset;
  logic fabric_reset;
  logic row_reset;
  logic east_reset;
  logic east_reset_next;

  vfu_reset_sync u_core_reset_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .scan_mode (scan_mode),
    .reset     (core_reset)
  );

  vfu_reset_sync u_fabric_reset_sync (
    .clk       (hclk),
    .reset_n   (hresetn),
    .scan_mode (scan_mode),
    .reset     (fabric_reset)
  );

  // Both rows take the core reset from one register at their west end
  always_ff @(posedge clk) begin
    row_reset <= core_reset;
  end

  // -------------------------------------------------------------------------
  // Front end
  // -------------------------------------------------------------------------

  logic             snap_valid;
  logic [2:0]       snap_carve_n;
  logic [3:0]       snap_free_class;
  logic [7:0]       snap_free_step;
  logic [7:0]       snap_clamp_low;
  logic [7:0]       snap_clamp_high;
  logic             flush_request;
  record_t          record_north;
  record_t          record_south;
  logic             rob_ready_west;
  logic             rob_alloc;
  logic [SEQ_W-1:0] rob_seq;
  logic             rob_header;
  logic             rob_last;
  logic [15:0]      rob_frame;
  logic [1:0][32:0] rob_key;
  logic [1:0]       rob_hit;
  logic [1:0]       rob_dropped;
  logic             event_beat;
  logic             event_header;
  logic             event_stall;
  logic [4:0]       event_outside;
  logic [15:0]      hit_return_west;

  // Slice links, indexed by the slice that receives or drives them. The
  // records leaving the east ends and the eviction ready of the west ends
  // have no load.
  logic [7:0]                            reset_into;
  logic [7:0]                            reset_from;
  logic [7:0][RECORD_W-1:0]              record_into;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0][RECORD_W-1:0]              record_from;
  logic [7:0]                            evict_into_ready;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0][SLOTS*RESULT_W-1:0]        result_into;
  logic [7:0][SLOTS*RESULT_W-1:0]        result_from;
  logic [7:0][7:0]                       credit_into;
  logic [7:0][7:0]                       credit_from;
  logic [7:0][127:0]                     evict_into_data;
  logic [7:0]                            evict_into_valid;
  logic [7:0]                            evict_into_last;
  logic [7:0][127:0]                     evict_from_data;
  logic [7:0]                            evict_from_valid;
  logic [7:0]                            evict_from_last;
  logic [7:0]                            evict_from_ready;

  vfu_front u_front (
    .clk             (clk),
    .reset           (core_reset),
    .pix_tdata       (pix_tdata),
    .pix_tvalid      (pix_tvalid),
    .pix_tlast       (pix_tlast),
    .pix_tuser       (pix_tuser),
    .pix_tready      (pix_tready),
    .snap_valid      (snap_valid),
    .snap_carve_n    (snap_carve_n),
    .snap_free_class (snap_free_class),
    .snap_free_step  (snap_free_step),
    .snap_clamp_low  (snap_clamp_low),
    .snap_clamp_high (snap_clamp_high),
    .flush_request   (flush_request),
    .credit_north    (credit_from[0]),
    .credit_south    (credit_from[4]),
    .hit_return      (hit_return_west),
    .record_north    (record_north),
    .record_south    (record_south),
    .rob_ready       (rob_ready_west),
    .rob_alloc       (rob_alloc),
    .rob_seq         (rob_seq),
    .rob_header      (rob_header),
    .rob_last        (rob_last),
    .rob_frame       (rob_frame),
    .rob_key         (rob_key),
    .rob_hit         (rob_hit),
    .rob_dropped     (rob_dropped),
    .event_beat      (event_beat),
    .event_header    (event_header),
    .event_stall     (event_stall),
    .event_outside   (event_outside)
  );

  // -------------------------------------------------------------------------
  // Slice rows
  // -------------------------------------------------------------------------

  // West ends
  assign reset_into[0]       = row_reset;
  assign reset_into[4]       = row_reset;
  assign record_into[0]      = record_north;
  assign record_into[4]      = record_south;
  assign result_into[0]      = '0;
  assign result_into[4]      = '0;
  assign evict_into_data[0]  = '0;
  assign evict_into_data[4]  = '0;
  assign evict_into_valid[0] = 1'b0;
  assign evict_into_valid[4] = 1'b0;
  assign evict_into_last[0]  = 1'b0;
  assign evict_into_last[4]  = 1'b0;

  // East ends
  assign credit_into[3] = '0;
  assign credit_into[7] = '0;

  // Neighbour links
  for (genvar s = 0; s < 8; s++) begin : g_link
    if (s % 4 != 0) begin : g_west
      assign reset_into[s]          = reset_from[s-1];
      assign record_into[s]         = record_from[s-1];
      assign result_into[s]         = result_from[s-1];
      assign evict_into_data[s]     = evict_from_data[s-1];
      assign evict_into_valid[s]    = evict_from_valid[s-1];
      assign evict_into_last[s]     = evict_from_last[s-1];
      assign evict_from_ready[s-1]  = evict_into_ready[s];
      assign credit_into[s-1]       = credit_from[s];
    end
  end

  // North row, west to east
  vfu_slice u_slice0 (
    .clk             (clk),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .slice_id        (3'd0),
    .reset_in        (reset_into[0]),
    .reset_out       (reset_from[0]),
    .record_in       (record_into[0]),
    .record_out      (record_from[0]),
    .result_in       (result_into[0]),
    .result_out      (result_from[0]),
    .credit_in       (credit_into[0]),
    .credit_out      (credit_from[0]),
    .evict_in_data   (evict_into_data[0]),
    .evict_in_valid  (evict_into_valid[0]),
    .evict_in_last   (evict_into_last[0]),
    .evict_in_ready  (evict_into_ready[0]),
    .evict_out_data  (evict_from_data[0]),
    .evict_out_valid (evict_from_valid[0]),
    .evict_out_last  (evict_from_last[0]),
    .evict_out_ready (evict_from_ready[0])
  );

  vfu_slice u_slice1 (
    .clk             (clk),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .slice_id        (3'd1),
    .reset_in        (reset_into[1]),
    .reset_out       (reset_from[1]),
    .record_in       (record_into[1]),
    .record_out      (record_from[1]),
    .result_in       (result_into[1]),
    .result_out      (result_from[1]),
    .credit_in       (credit_into[1]),
    .credit_out      (credit_from[1]),
    .evict_in_data   (evict_into_data[1]),
    .evict_in_valid  (evict_into_valid[1]),
    .evict_in_last   (evict_into_last[1]),
    .evict_in_ready  (evict_into_ready[1]),
    .evict_out_data  (evict_from_data[1]),
    .evict_out_valid (evict_from_valid[1]),
    .evict_out_last  (evict_from_last[1]),
    .evict_out_ready (evict_from_ready[1])
  );

  vfu_slice u_slice2 (
    .clk             (clk),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .slice_id        (3'd2),
    .reset_in        (reset_into[2]),
    .reset_out       (reset_from[2]),
    .record_in       (record_into[2]),
    .record_out      (record_from[2]),
    .result_in       (result_into[2]),
    .result_out      (result_from[2]),
    .credit_in       (credit_into[2]),
    .credit_out      (credit_from[2]),
    .evict_in_data   (evict_into_data[2]),
    .evict_in_valid  (evict_into_valid[2]),
    .evict_in_last   (evict_into_last[2]),
    .evict_in_ready  (evict_into_ready[2]),
    .evict_out_data  (evict_from_data[2]),
    .evict_out_valid (evict_from_valid[2]),
    .evict_out_last  (evict_from_last[2]),
    .evict_out_ready (evict_from_ready[2])
  );

  vfu_slice u_slice3 (
    .clk             (clk),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .slice_id        (3'd3),
    .reset_in        (reset_into[3]),
    .reset_out       (reset_from[3]),
    .record_in       (record_into[3]),
    .record_out      (record_from[3]),
    .result_in       (result_into[3]),
    .result_out      (result_from[3]),
    .credit_in       (credit_into[3]),
    .credit_out      (credit_from[3]),
    .evict_in_data   (evict_into_data[3]),
    .evict_in_valid  (evict_into_valid[3]),
    .evict_in_last   (evict_into_last[3]),
    .evict_in_ready  (evict_into_ready[3]),
    .evict_out_data  (evict_from_data[3]),
    .evict_out_valid (evict_from_valid[3]),
    .evict_out_last  (evict_from_last[3]),
    .evict_out_ready (evict_from_ready[3])
  );

  // South row, west to east
  vfu_slice u_slice4 (
    .clk             (clk),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16]),
    .slice_id        (3'd4),
    .reset_in        (reset_into[4]),
    .reset_out       (reset_from[4]),
    .record_in       (record_into[4]),
    .record_out      (record_from[4]),
    .result_in       (result_into[4]),
    .result_out      (result_from[4]),
    .credit_in       (credit_into[4]),
    .credit_out      (credit_from[4]),
    .evict_in_data   (evict_into_data[4]),
    .evict_in_valid  (evict_into_valid[4]),
    .evict_in_last   (evict_into_last[4]),
    .evict_in_ready  (evict_into_ready[4]),
    .evict_out_data  (evict_from_data[4]),
    .evict_out_valid (evict_from_valid[4]),
    .evict_out_last  (evict_from_last[4]),
    .evict_out_ready (evict_from_ready[4])
  );

  vfu_slice u_slice5 (
    .clk             (clk),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:20]),
    .scan_out        (scan_out[23:20]),
    .slice_id        (3'd5),
    .reset_in        (reset_into[5]),
    .reset_out       (reset_from[5]),
    .record_in       (record_into[5]),
    .record_out      (record_from[5]),
    .result_in       (result_into[5]),
    .result_out      (result_from[5]),
    .credit_in       (credit_into[5]),
    .credit_out      (credit_from[5]),
    .evict_in_data   (evict_into_data[5]),
    .evict_in_valid  (evict_into_valid[5]),
    .evict_in_last   (evict_into_last[5]),
    .evict_in_ready  (evict_into_ready[5]),
    .evict_out_data  (evict_from_data[5]),
    .evict_out_valid (evict_from_valid[5]),
    .evict_out_last  (evict_from_last[5]),
    .evict_out_ready (evict_from_ready[5])
  );

  vfu_slice u_slice6 (
    .clk             (clk),
    .scan_en         (scan_en),
    .scan_in         (scan_in[27:24]),
    .scan_out        (scan_out[27:24]),
    .slice_id        (3'd6),
    .reset_in        (reset_into[6]),
    .reset_out       (reset_from[6]),
    .record_in       (record_into[6]),
    .record_out      (record_from[6]),
    .result_in       (result_into[6]),
    .result_out      (result_from[6]),
    .credit_in       (credit_into[6]),
    .credit_out      (credit_from[6]),
    .evict_in_data   (evict_into_data[6]),
    .evict_in_valid  (evict_into_valid[6]),
    .evict_in_last   (evict_into_last[6]),
    .evict_in_ready  (evict_into_ready[6]),
    .evict_out_data  (evict_from_data[6]),
    .evict_out_valid (evict_from_valid[6]),
    .evict_out_last  (evict_from_last[6]),
    .evict_out_ready (evict_from_ready[6])
  );

  vfu_slice u_slice7 (
    .clk             (clk),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:28]),
    .scan_out        (scan_out[31:28]),
    .slice_id        (3'd7),
    .reset_in        (reset_into[7]),
    .reset_out       (reset_from[7]),
    .record_in       (record_into[7]),
    .record_out      (record_from[7]),
    .result_in       (result_into[7]),
    .result_out      (result_from[7]),
    .credit_in       (credit_into[7]),
    .credit_out      (credit_from[7]),
    .evict_in_data   (evict_into_data[7]),
    .evict_in_valid  (evict_into_valid[7]),
    .evict_in_last   (evict_into_last[7]),
    .evict_in_ready  (evict_into_ready[7]),
    .evict_out_data  (evict_from_data[7]),
    .evict_out_valid (evict_from_valid[7]),
    .evict_out_last  (evict_from_last[7]),
    .evict_out_ready (evict_from_ready[7])
  );

  // The east units leave reset together with the east end of the rows, so
  // that no stale eviction or result from a slice still in reset is taken.
  // The reset of the column before gives its value one cycle ahead.
  assign east_reset      = reset_from[3] | reset_from[7];
  assign east_reset_next = reset_from[2] | reset_from[6];

  // -------------------------------------------------------------------------
  // Links between the front end and the east units
  // -------------------------------------------------------------------------

  // Each link crosses the die in LINK_STAGES + 1 hops. The stages take the
  // reset of the slice column they sit beside, so that no reset net crosses
  // the die either.
  localparam int LINK_STAGES = 3;

  typedef struct packed {
    logic [SEQ_W-1:0] seq;
    logic             header;
    logic             last;
    logic [15:0]      frame;
    logic [1:0][32:0] key;
    logic [1:0]       hit;
    logic [1:0]       dropped;
  } alloc_fields_t;

  localparam int RETURN_W = 2 * COLUMNS * LANES;

  logic [LINK_STAGES:0]                alloc_link;
  alloc_fields_t [LINK_STAGES:0]       alloc_fields_link;
  logic                                alloc_east;
  alloc_fields_t                       alloc_fields_east;
  logic [LINK_STAGES:0]                ready_link;
  logic                                rob_ready_east;
  logic [LINK_STAGES+1:0][RETURN_W:0]  return_link;
  logic                                brick_sent;
  logic                                brick_sent_west;

  // With one lane per slice the odd positions are not read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] hit_return;
  /* verilator lint_on UNUSEDSIGNAL */

  // Allocations, west to east
  assign alloc_link[0]                = rob_alloc;
  assign alloc_fields_link[0].seq     = rob_seq;
  assign alloc_fields_link[0].header  = rob_header;
  assign alloc_fields_link[0].last    = rob_last;
  assign alloc_fields_link[0].frame   = rob_frame;
  assign alloc_fields_link[0].key     = rob_key;
  assign alloc_fields_link[0].hit     = rob_hit;
  assign alloc_fields_link[0].dropped = rob_dropped;

  for (genvar stage = 0; stage < LINK_STAGES; stage++) begin : g_rob_pipe
    vfu_relay #(
      .WIDTH ($bits(alloc_fields_t))
    ) u_rob_pipe (
      .clk       (clk),
      .reset     (reset_from[stage]),
      .valid_in  (alloc_link[stage]),
      .data_in   (alloc_fields_link[stage]),
      .valid_out (alloc_link[stage+1]),
      .data_out  (alloc_fields_link[stage+1])
    );
  end

  assign alloc_east        = alloc_link[LINK_STAGES];
  assign alloc_fields_east = alloc_fields_link[LINK_STAGES];

  // Buffer ready, east to west
  assign ready_link[0] = rob_ready_east;

  for (genvar stage = 0; stage < LINK_STAGES; stage++) begin : g_ready_pipe
    vfu_flag_relay #(
      .WIDTH (1)
    ) u_ready_pipe (
      .clk      (clk),
      .reset    (reset_from[LINK_STAGES-1-stage]),
      .flag_in  (ready_link[stage]),
      .flag_out (ready_link[stage+1])
    );
  end

  assign rob_ready_west = ready_link[LINK_STAGES];

  // Hit returns, east to west. Only positions with a lane are carried, and
  // the last stage is the register at the west end.
  for (genvar position = 0; position < 16; position++) begin : g_return_pack
    if (position % 2 < LANES) begin : g_lane
      assign return_link[0][(position / 2) * LANES + position % 2] = hit_return[position];
      assign hit_return_west[position] = return_link[LINK_STAGES+1][(position / 2) * LANES + position % 2];
    end else begin : g_absent
      assign hit_return_west[position] = 1'b0;
    end
  end

  // The eviction event rides on the return link to cross the die in its
  // hops, which delays the EVICTIONS count by four cycles.
  assign return_link[0][RETURN_W] = brick_sent;
  assign brick_sent_west          = return_link[LINK_STAGES+1][RETURN_W];

  for (genvar stage = 0; stage <= LINK_STAGES; stage++) begin : g_return_pipe
    vfu_flag_relay #(
      .WIDTH (RETURN_W + 1)
    ) u_return_pipe (
      .clk      (clk),
      .reset    (reset_from[LINK_STAGES-stage]),
      .flag_in  (return_link[stage]),
      .flag_out (return_link[stage+1])
    );
  end

  // -------------------------------------------------------------------------
  // East units
  // -------------------------------------------------------------------------

  vfu_result_merge #(
    .LINK_STAGES  (2 * LINK_STAGES)
  ) u_result_merge (
    .clk          (clk),
    .reset_n      (rst_n),
    .reset        (east_reset),
    .reset_next   (east_reset_next),
    .scan_en      (scan_en),
    .rob_ready    (rob_ready_east),
    .rob_alloc    (alloc_east),
    .rob_seq      (alloc_fields_east.seq),
    .rob_header   (alloc_fields_east.header),
    .rob_last     (alloc_fields_east.last),
    .rob_frame    (alloc_fields_east.frame),
    .rob_key      (alloc_fields_east.key),
    .rob_hit      (alloc_fields_east.hit),
    .rob_dropped  (alloc_fields_east.dropped),
    .result_north (result_from[3]),
    .result_south (result_from[7]),
    .hit_return   (hit_return),
    .res_tdata    (res_tdata),
    .res_tvalid   (res_tvalid),
    .res_tready   (res_tready),
    .res_tlast    (res_tlast),
    .res_tuser    (res_tuser)
  );

  vfu_evict_merge u_evict_merge (
    .clk         (clk),
    .reset_n     (rst_n),
    .reset       (east_reset),
    .reset_next  (east_reset_next),
    .north_data  (evict_from_data[3]),
    .north_valid (evict_from_valid[3]),
    .north_last  (evict_from_last[3]),
    .north_ready (evict_from_ready[3]),
    .south_data  (evict_from_data[7]),
    .south_valid (evict_from_valid[7]),
    .south_last  (evict_from_last[7]),
    .south_ready (evict_from_ready[7]),
    .evict_data  (evict_data),
    .evict_valid (evict_valid),
    .evict_last  (evict_last),
    .evict_ready (evict_ready),
    .brick_sent  (brick_sent)
  );

  // -------------------------------------------------------------------------
  // Registers and crossings
  // -------------------------------------------------------------------------

  logic        core_request;
  logic        snap_acknowledge;
  logic        snap_request;
  logic        hold_flush;
  logic [2:0]  hold_carve_n;
  logic [3:0]  hold_free_class;
  logic [7:0]  hold_free_step;
  logic [7:0]  hold_clamp_low;
  logic [7:0]  hold_clamp_high;
  logic        status_request;
  logic [2:0]  status_index;
  logic        status_acknowledge;
  logic [31:0] status_value;
  logic [31:0] count_beats;
  logic [31:0] count_headers;
  logic [31:0] count_outside;
  logic [31:0] count_evictions;
  logic [31:0] count_stalls;

  vfu_regfile u_regfile (
    .clk                (hclk),
    .reset_n            (hresetn),
    .reset              (fabric_reset),
    .hsel               (ahb_hsel),
    .haddr              (ahb_haddr),
    .htrans             (ahb_htrans),
    .hwrite             (ahb_hwrite),
    .hsize              (ahb_hsize),
    .hwdata             (ahb_hwdata),
    .hready             (ahb_hready),
    .hreadyout          (ahb_hreadyout),
    .hrdata             (ahb_hrdata),
    .hresp              (ahb_hresp),
    .core_request       (core_request),
    .snap_acknowledge   (snap_acknowledge),
    .snap_request       (snap_request),
    .hold_flush         (hold_flush),
    .hold_carve_n       (hold_carve_n),
    .hold_free_class    (hold_free_class),
    .hold_free_step     (hold_free_step),
    .hold_clamp_low     (hold_clamp_low),
    .hold_clamp_high    (hold_clamp_high),
    .status_acknowledge (status_acknowledge),
    .status_core_value  (status_value),
    .status_request     (status_request),
    .status_index       (status_index)
  );

  vfu_snapshot_receive u_snapshot_receive (
    .clk             (clk),
    .reset           (core_reset),
    .request         (snap_request),
    .hold_flush      (hold_flush),
    .hold_carve_n    (hold_carve_n),
    .hold_free_class (hold_free_class),
    .hold_free_step  (hold_free_step),
    .hold_clamp_low  (hold_clamp_low),
    .hold_clamp_high (hold_clamp_high),
    .acknowledge     (snap_acknowledge),
    .core_request    (core_request),
    .snap_valid      (snap_valid),
    .snap_carve_n    (snap_carve_n),
    .snap_free_class (snap_free_class),
    .snap_free_step  (snap_free_step),
    .snap_clamp_low  (snap_clamp_low),
    .snap_clamp_high (snap_clamp_high),
    .flush_request   (flush_request)
  );

  vfu_counters u_counters (
    .clk            (clk),
    .reset          (core_reset),
    .event_beat     (event_beat),
    .event_header   (event_header),
    .event_stall    (event_stall),
    .event_outside  (event_outside),
    .event_eviction (brick_sent_west),
    .beats          (count_beats),
    .headers        (count_headers),
    .outside        (count_outside),
    .evictions      (count_evictions),
    .stalls         (count_stalls)
  );

  vfu_status_reply u_status_reply (
    .clk         (clk),
    .reset       (core_reset),
    .request     (status_request),
    .index       (status_index),
    .acknowledge (status_acknowledge),
    .value       (status_value),
    .beats       (count_beats),
    .headers     (count_headers),
    .outside     (count_outside),
    .evictions   (count_evictions),
    .stalls      (count_stalls)
  );

  // -------------------------------------------------------------------------
  // Scan
  // -------------------------------------------------------------------------

  // The top's own chains are stitched by the flow
  assign scan_out[39:32] = '0;

endmodule
