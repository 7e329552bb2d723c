// ---------------------------------------------------------------------------
// vfu_write_buffer.sv
// Bank write buffer with forwarding to reads
// ---------------------------------------------------------------------------

module vfu_write_buffer
  import vfu_pkg::*;
#(
  parameter int DEPTH = 2
) (
  input  logic              clk,
  input  logic              reset,

  input  logic              write_valid,
  input  logic [7:0]        write_brick,
  input  logic [WORD_W-1:0] write_data,
  input  logic              next_write_valid,
  input  logic [7:0]        next_write_brick,

  input  logic              init_accept,
  input  logic [7:0]        init_accept_brick,
  input  logic              init_pending,
  input  logic [7:0]        init_brick,
  input  logic [3:0]        init_coord,
  output logic              init_done,

  output logic              drain_required,
  input  logic              read_enable,
  input  logic [7:0]        read_address,
  output logic [WORD_W-1:0] read_data,

  output logic              ram_enable,
  output logic              ram_write,
  output logic [7:0]        ram_address,
  output logic [WORD_W-1:0] ram_write_data,
  input  logic [WORD_W-1:0] ram_read_data
);

  localparam int INDEX_W = $clog2(DEPTH);

  logic [DEPTH-1:0]             entry_valid;
  logic [DEPTH-1:0][7:0]        entry_brick;
  logic [DEPTH-1:0][WORD_W-1:0] entry_data;
  logic [WORD_W-1:0]            init_word;

  assign init_word = {init_coord, {(WORD_W - 4){1'b0}}};

  // ===========================================================================
  // Write-back match
  // ===========================================================================

  // A write-back to a brick already buffered replaces that entry, so that
  // back-to-back updates to one voxel share it. The match, and with it the
  // need to drain a full buffer, is found a cycle early against the next
  // entry state, to keep both off the path to the issue handshake.
  logic [DEPTH-1:0] write_match;
  logic             write_new;

  assign write_new = write_valid && write_match == '0;

  // ===========================================================================
  // Bank cycle use
  // ===========================================================================

  // An idle bank drains a full buffer first, then writes a pending init
  // word, then drains any other entry. The entry drained is one that this
  // cycle's write does not refill, where there is one.
  logic [INDEX_W-1:0] drain_index;
  logic               drain;
  logic               init_write;

  always_comb begin
    drain_index = '0;
    for (int k = DEPTH - 1; k >= 0; k--) begin
      if (entry_valid[k]) begin
        drain_index = INDEX_W'(k);
      end
    end
    for (int k = DEPTH - 1; k >= 0; k--) begin
      if (entry_valid[k] && !write_match[k]) begin
        drain_index = INDEX_W'(k);
      end
    end
  end

  assign drain      = !read_enable && (drain_required || (entry_valid != '0 && !init_pending));
  assign init_write = !read_enable && !drain_required && init_pending;

  // An init word is also done once a write-back of its brick reaches this
  // bank, because that word already holds it.
  assign init_done = init_write || (init_pending && write_valid && write_brick == init_brick);

  assign ram_enable     = read_enable || drain || init_write;
  assign ram_write      = drain || init_write;
  assign ram_address    = read_enable ? read_address : (drain ? entry_brick[drain_index] : init_brick);
  assign ram_write_data = drain ? entry_data[drain_index] : init_word;

  // ===========================================================================
  // Entry update
  // ===========================================================================

  // Entries of a brick that is initialized again belong to its evicted
  // contents and are dropped.
  logic [DEPTH-1:0] write_take;
  logic [DEPTH-1:0] removed;
  logic [DEPTH-1:0] valid_next;
  logic [DEPTH-1:0] match_next;

  always_comb begin
    logic placed;
    placed     = 1'b0;
    write_take = '0;
    for (int k = 0; k < DEPTH; k++) begin
      removed[k] = (drain && drain_index == INDEX_W'(k))
                || (init_accept && entry_brick[k] == init_accept_brick);
      if (write_match[k]) begin
        write_take[k] = 1'b1;
      end else if (write_new && !placed && (!entry_valid[k] || removed[k])) begin
        write_take[k] = 1'b1;
        placed        = 1'b1;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      valid_next[k] = (entry_valid[k] && !removed[k]) || write_take[k];
      if (write_take[k]) begin
        match_next[k] = next_write_valid && write_brick == next_write_brick;
      end else begin
        match_next[k] = next_write_valid && valid_next[k] && entry_brick[k] == next_write_brick;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid    <= '0;
      write_match    <= '0;
      drain_required <= 1'b0;
    end else begin
      entry_valid    <= valid_next;
      write_match    <= match_next;
      drain_required <= next_write_valid && match_next == '0 && valid_next == '1;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (write_take[k]) begin
        entry_brick[k] <= write_brick;
        entry_data[k]  <= write_data;
      end
    end
  end

  // ===========================================================================
  // Read forwarding
  // ===========================================================================

  // The buffer and the pending init are searched in the cycle the macro word
  // returns. They then hold every write that had not reached the macro
  // before the read, since the bank was busy with the read.
  logic [7:0] read_address_q;

  always_ff @(posedge clk) begin
    read_address_q <= read_address;
  end

  always_comb begin
    read_data = ram_read_data;
    if (init_pending && init_brick == read_address_q) begin
      read_data = init_word;
    end
    for (int k = 0; k < DEPTH; k++) begin
      if (entry_valid[k] && entry_brick[k] == read_address_q) begin
        read_data = entry_data[k];
      end
    end
  end

endmodule
