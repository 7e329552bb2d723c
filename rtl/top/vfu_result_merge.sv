// ---------------------------------------------------------------------------
// vfu_result_merge.sv
// Reorder buffer and result stream register
// ---------------------------------------------------------------------------

module vfu_result_merge
  import vfu_pkg::*;
#(
  parameter int LINK_STAGES = 0
) (

  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       reset,
  input  logic                       reset_next,
  input  logic                       scan_en,

  // Allocation from the front end
  output logic                       rob_ready,
  input  logic                       rob_alloc,
  input  logic [SEQ_W-1:0]           rob_seq,
  input  logic                       rob_header,
  input  logic                       rob_last,
  input  logic [15:0]                rob_frame,
  input  logic [1:0][32:0]           rob_key,
  input  logic [1:0]                 rob_hit,
  input  logic [1:0]                 rob_dropped,

  // Result slots at the east end of each row
  input  logic [SLOTS*RESULT_W-1:0]  result_north,
  input  logic [SLOTS*RESULT_W-1:0]  result_south,
  output logic [2*SLOTS-1:0]         hit_return,

  // Result stream
  output logic [95:0]                res_tdata,
  output logic                       res_tvalid,
  input  logic                       res_tready,
  output logic                       res_tlast,
  output logic                       res_tuser
);

  localparam int INPUTS  = 2 * SLOTS;
  localparam int ENTRIES = ROB_DEPTH;

  // The count behind rob_ready misses the allocation the front end makes on
  // seeing it, the one in rob_alloc, the one in the allocation register and
  // one more per register stage of the allocation and ready links.
  localparam int READY_LIMIT = ROB_DEPTH - 3 - LINK_STAGES;

  // -------------------------------------------------------------------------
  // Allocation register
  // -------------------------------------------------------------------------

  logic                   alloc_q;
  logic [SEQ_W-1:0]       alloc_seq_q;
  logic                   alloc_header_q;
  logic                   alloc_last_q;
  logic [15:0]            alloc_frame_q;
  logic [1:0][32:0]       alloc_key_q;
  logic [1:0]             alloc_hit_q;
  logic [1:0]             alloc_dropped_q;

  logic [1:0][32:0]       entry_key_in;
  logic [1:0]             entry_hit_in;
  logic [1:0]             entry_dropped_in;

  always_ff @(posedge clk) begin
    if (reset)
      alloc_q <= 1'b0;
    else
      alloc_q <= rob_alloc;
  end

  always_ff @(posedge clk) begin
    if (rob_alloc) begin
      alloc_seq_q     <= rob_seq;
      alloc_header_q  <= rob_header;
      alloc_last_q    <= rob_last;
      alloc_frame_q   <= rob_frame;
      alloc_key_q     <= rob_key;
      alloc_hit_q     <= rob_hit;
      alloc_dropped_q <= rob_dropped;
    end
  end

  // A header's result carries the frame number in the key field of pixel 0
  assign entry_key_in[0]  = alloc_header_q ? {17'd0, alloc_frame_q} : (alloc_hit_q[0] ? alloc_key_q[0] : '0);
  assign entry_key_in[1]  = (~alloc_header_q & alloc_hit_q[1]) ? alloc_key_q[1] : '0;
  assign entry_hit_in     = alloc_header_q ? 2'b00 : alloc_hit_q;
  assign entry_dropped_in = alloc_header_q ? 2'b00 : alloc_dropped_q;

  // -------------------------------------------------------------------------
  // Result input register
  // -------------------------------------------------------------------------

  // With one lane per slice the odd slots are not read
  /* verilator lint_off UNUSEDSIGNAL */
  result_t [INPUTS-1:0]            slot;
  /* verilator lint_on UNUSEDSIGNAL */
  logic    [INPUTS-1:0]            slot_valid_q;
  logic    [INPUTS-1:0][SEQ_W-1:0] slot_seq_q;
  logic    [INPUTS-1:0][1:0]       slot_pixels_q;
  logic    [INPUTS-1:0][12:0]      slot_data_q;

  assign slot = {result_south, result_north};

  // Slots of a lane the slices do not have are constant, so they are tied
  // here instead of registered.
  for (genvar s = 0; s < INPUTS; s++) begin : g_slot
    if (s % 2 < LANES) begin : g_lane
      always_ff @(posedge clk) begin
        if (reset)
          slot_valid_q[s] <= 1'b0;
        else
          slot_valid_q[s] <= slot[s].valid;
      end

      always_ff @(posedge clk) begin
        if (slot[s].valid) begin
          slot_seq_q[s]    <= slot[s].seq;
          slot_pixels_q[s] <= slot[s].pixels;
          slot_data_q[s]   <= {slot[s].fresh, slot[s].value, slot[s].label};
        end
      end
    end else begin : g_absent
      assign slot_valid_q[s]  = 1'b0;
      assign slot_seq_q[s]    = '0;
      assign slot_pixels_q[s] = '0;
      assign slot_data_q[s]   = '0;
    end
  end

  // Hit returns in the front end's lane order (2k+l, plus 8 for the south row)
  for (genvar row = 0; row < 2; row++) begin : g_return_row
    for (genvar column = 0; column < COLUMNS; column++) begin : g_return_column
      for (genvar lane = 0; lane < 2; lane++) begin : g_return_lane
        assign hit_return[SLOTS*row+2*column+lane] = slot_valid_q[SLOTS*row+2*(COLUMNS-1-column)+lane];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Entry writes
  // -------------------------------------------------------------------------

  logic [ENTRIES-1:0]                   allocated;
  logic [ENTRIES-1:0][1:0]              pending;
  logic [ENTRIES-1:0]                   alloc_select;
  logic [ENTRIES-1:0][1:0][INPUTS-1:0]  match;
  logic [ENTRIES-1:0][1:0]              write_enable;
  logic [ENTRIES-1:0][1:0][12:0]        write_data;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      alloc_select[e] = alloc_q & (alloc_seq_q == SEQ_W'(e));
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int p = 0; p < 2; p++) begin
        for (int s = 0; s < INPUTS; s++) begin
          match[e][p][s] = slot_valid_q[s] & (slot_seq_q[s] == SEQ_W'(e)) & slot_pixels_q[s][p];
        end
      end
    end
  end

  // Each pixel of a beat has one hit, so at most one slot matches a pixel
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int p = 0; p < 2; p++) begin
        write_data[e][p] = '0;
        for (int s = 0; s < INPUTS; s++) begin
          write_data[e][p] = write_data[e][p] | ({13{match[e][p][s]}} & slot_data_q[s]);
        end
        write_enable[e][p] = (|match[e][p]) & pending[e][p];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Entries
  // -------------------------------------------------------------------------

  logic [ENTRIES-1:0]                entry_header;
  logic [ENTRIES-1:0]                entry_last;
  logic [ENTRIES-1:0][1:0][32:0]     entry_key;
  logic [ENTRIES-1:0][1:0]           entry_hit;
  logic [ENTRIES-1:0][1:0]           entry_dropped;
  logic [ENTRIES-1:0][1:0][12:0]     entry_result;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    vfu_rob_entry u_entry (
      .clk           (clk),
      .scan_en       (scan_en),
      .alloc         (alloc_select[e]),
      .alloc_header  (alloc_header_q),
      .alloc_last    (alloc_last_q),
      .alloc_key     (entry_key_in),
      .alloc_hit     (entry_hit_in),
      .alloc_dropped (entry_dropped_in),
      .result_write  (write_enable[e]),
      .result_data   (write_data[e]),
      .header        (entry_header[e]),
      .last          (entry_last[e]),
      .key           (entry_key[e]),
      .hit           (entry_hit[e]),
      .dropped       (entry_dropped[e]),
      .result        (entry_result[e])
    );
  end

  // -------------------------------------------------------------------------
  // Head of the buffer
  // -------------------------------------------------------------------------

  logic [ENTRIES-1:0]  head;
  logic                head_complete;
  logic                head_header;
  logic                head_last;
  logic [1:0][32:0]    head_key;
  logic [1:0]          head_hit;
  logic [1:0]          head_dropped;
  logic [1:0][12:0]    head_result;
  logic [1:0][47:0]    head_record;
  logic                out_valid;
  logic                load;

  always_comb begin
    head_complete = 1'b0;
    head_header   = 1'b0;
    head_last     = 1'b0;
    head_key      = '0;
    head_hit      = '0;
    head_dropped  = '0;
    head_result   = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      head_complete = head_complete | (head[e] & allocated[e] & ~(|pending[e]));
      head_header   = head_header | (head[e] & entry_header[e]);
      head_last     = head_last | (head[e] & entry_last[e]);
      head_key      = head_key | ({66{head[e]}} & entry_key[e]);
      head_hit      = head_hit | ({2{head[e]}} & entry_hit[e]);
      head_dropped  = head_dropped | ({2{head[e]}} & entry_dropped[e]);
      head_result   = head_result | ({26{head[e]}} & entry_result[e]);
    end
  end

  // Result record per pixel
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      head_record[p] = {head_dropped[p],
                        head_hit[p] & head_result[p][12],
                        head_hit[p],
                        {12{head_hit[p]}} & head_result[p][11:0],
                        head_key[p]};
    end
  end

  assign load = ~reset & ~reset_next & head_complete & (~out_valid | res_tready);

  // -------------------------------------------------------------------------
  // Entry state
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      allocated <= '0;
      pending   <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (alloc_select[e]) begin
          allocated[e] <= 1'b1;
          pending[e]   <= entry_hit_in;
        end else begin
          if (load && head[e])
            allocated[e] <= 1'b0;
          pending[e] <= pending[e] & ~write_enable[e];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      head <= ENTRIES'(1);
    else if (load)
      head <= {head[ENTRIES-2:0], head[ENTRIES-1]};
  end

  // -------------------------------------------------------------------------
  // Occupancy
  // -------------------------------------------------------------------------

  logic [5:0] occupied;

  always_ff @(posedge clk) begin
    if (reset)
      occupied <= '0;
    else
      occupied <= occupied + 6'(alloc_q) - 6'(load);
  end

  always_ff @(posedge clk) begin
    if (reset)
      rob_ready <= 1'b0;
    else
      rob_ready <= (occupied + 6'(alloc_q)) <= 6'(READY_LIMIT);
  end

  // -------------------------------------------------------------------------
  // Output register
  // -------------------------------------------------------------------------

  // The valid flop is cleared one cycle ahead of the reset, so that the
  // valid stays low in the cycle in which the reset ends.
  always_ff @(posedge clk) begin
    if (reset || reset_next) begin
      out_valid <= 1'b0;
      res_tlast <= 1'b0;
      res_tuser <= 1'b0;
    end else if (load) begin
      out_valid <= 1'b1;
      res_tlast <= head_last;
      res_tuser <= head_header;
    end else if (res_tready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load)
      res_tdata <= {head_record[1], head_record[0]};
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

  assign res_tvalid = out_valid & port_open;

endmodule
