// ---------------------------------------------------------------------------
// vfu_update.sv
// Voxel update pipeline of one lane
// ---------------------------------------------------------------------------

module vfu_update
  import vfu_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,

  input  logic                        accept,
  input  logic [7:0]                  issue_brick,
  input  logic [2:0]                  issue_pos,
  input  logic [1:0]                  issue_hits,
  input  logic [1:0]                  issue_carves,
  input  logic [SEQ_W-1:0]            issue_seq,
  input  logic                        issue_fresh,
  input  logic [1:0][CLASSES*8-1:0]   issue_evidence,
  input  logic [7:0]                  issue_clamp_low,
  input  logic [7:0]                  issue_clamp_high,
  input  logic [7:0]                  issue_free_step,
  input  logic [3:0]                  issue_free_class,

  input  logic [7:0][WORD_W-1:0]      bank_data,

  output logic                        write_valid,
  output logic [2:0]                  write_bank,
  output logic [7:0]                  write_brick,
  output logic [WORD_W-1:0]           write_data,
  output logic                        next_write_valid,
  output logic [2:0]                  next_write_bank,
  output logic [7:0]                  next_write_brick,

  output result_t                     result,

  input  logic [7:0]                  evict_brick,
  output logic                        holds_brick
);

  localparam int LOGODDS_W = CLASSES * 8;

  // ===========================================================================
  // Increments at issue
  // ===========================================================================

  logic [CLASSES-1:0][10:0] increment;
  logic [10:0]              free_once;
  logic [10:0]              free_twice;
  logic                     clamp_to_high;

  assign free_once     = {{3{issue_free_step[7]}}, issue_free_step};
  assign free_twice    = {free_once[9:0], 1'b0};
  assign clamp_to_high = $signed(issue_clamp_low) >= $signed(issue_clamp_high);

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      logic [7:0]  pixel0;
      logic [7:0]  pixel1;
      logic [10:0] hit0;
      logic [10:0] hit1;
      logic [10:0] carve0;
      logic [10:0] carve1;
      logic        free;
      pixel0       = issue_evidence[0][8*c +: 8];
      pixel1       = issue_evidence[1][8*c +: 8];
      free         = issue_free_class == 4'(c);
      hit0         = issue_hits[0] ? {{3{pixel0[7]}}, pixel0} : 11'd0;
      hit1         = issue_hits[1] ? {{3{pixel1[7]}}, pixel1} : 11'd0;
      carve0       = free && issue_carves[0] ? free_once : 11'd0;
      carve1       = free && issue_carves[1] ? free_twice : 11'd0;
      increment[c] = hit0 + hit1 + carve0 + carve1;
    end
  end

  // ===========================================================================
  // Stage 1, bank read returns
  // ===========================================================================

  logic                     s1_valid;
  logic [7:0]               s1_brick;
  logic [2:0]               s1_pos;
  logic [1:0]               s1_hits;
  logic [SEQ_W-1:0]         s1_seq;
  logic                     s1_fresh;
  logic [CLASSES-1:0][10:0] s1_increment;
  logic [7:0]               s1_clamp_low;
  logic [7:0]               s1_clamp_high;
  logic                     s1_clamp_to_high;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    s1_brick         <= issue_brick;
    s1_pos           <= issue_pos;
    s1_hits          <= issue_hits;
    s1_seq           <= issue_seq;
    s1_fresh         <= issue_fresh;
    s1_increment     <= increment;
    s1_clamp_low     <= issue_clamp_low;
    s1_clamp_high    <= issue_clamp_high;
    s1_clamp_to_high <= clamp_to_high;
  end

  // ===========================================================================
  // Stage 2, same-voxel merge, add and clamp
  // ===========================================================================

  logic                     s2_valid;
  logic [7:0]               s2_brick;
  logic [2:0]               s2_pos;
  logic [1:0]               s2_hits;
  logic [SEQ_W-1:0]         s2_seq;
  logic                     s2_fresh;
  logic [CLASSES-1:0][7:0]  s2_increment;
  logic [CLASSES-1:0][10:0] s2_high_limit;
  logic [CLASSES-1:0][10:0] s2_low_limit;
  logic [7:0]               s2_clamp_low;
  logic [7:0]               s2_clamp_high;
  logic                     s2_clamp_to_high;
  logic                     s2_merge;
  logic [3:0]               s2_coord;
  logic [LOGODDS_W-1:0]     s2_logodds;

  logic                     s3_valid;
  logic [7:0]               s3_brick;
  logic [2:0]               s3_pos;
  logic [1:0]               s3_hits;
  logic [SEQ_W-1:0]         s3_seq;
  logic                     s3_fresh;
  logic [3:0]               s3_coord;
  logic [LOGODDS_W-1:0]     s3_logodds;
  logic [LOGODDS_W-1:0]     s3_score;

  logic                     s4_valid;
  logic [7:0]               s4_brick;
  logic [2:0]               s4_pos;
  logic [WORD_W-1:0]        s4_word;

  // Older results for the word read in stage 1
  // An update two cycles ahead is in stage 3 and one three cycles ahead in
  // stage 4. Older ones are already in the bank or its write buffer.
  logic                     match_s3;
  logic                     match_s4;
  // verilator lint_off UNUSEDSIGNAL
  // The stored label is recomputed after the add, so it is never read.
  logic [WORD_W-1:0]        read_word;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0]               base_coord;
  logic [LOGODDS_W-1:0]     base_logodds;

  assign match_s3  = s3_valid && s3_brick == s1_brick && s3_pos == s1_pos;
  assign match_s4  = s4_valid && s4_brick == s1_brick && s4_pos == s1_pos;
  assign read_word = bank_data[s1_pos];

  always_comb begin
    if (match_s3) begin
      base_coord   = s3_coord;
      base_logodds = s3_logodds;
    end else if (match_s4) begin
      base_coord   = s4_word[127:124];
      base_logodds = s4_word[LOGODDS_W-1:0];
    end else begin
      base_coord   = read_word[127:124];
      base_logodds = read_word[LOGODDS_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  // The update one cycle ahead reaches stage 3 together with this one
  // reaching stage 2, so its match is taken here from registers.
  // Clamp limits moved onto the stored value
  // L + e is compared as L against the bound minus e, so that the compares
  // in stage 2 run beside an 8-bit add instead of after an 11-bit one.
  logic [CLASSES-1:0][7:0]  low_increment;
  logic [CLASSES-1:0][10:0] high_limit;
  logic [CLASSES-1:0][10:0] low_limit;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      low_increment[c] = s1_increment[c][7:0];
      high_limit[c]    = {{3{s1_clamp_high[7]}}, s1_clamp_high} - s1_increment[c];
      low_limit[c]     = {{3{s1_clamp_low[7]}}, s1_clamp_low} - s1_increment[c];
    end
  end

  always_ff @(posedge clk) begin
    s2_brick         <= s1_brick;
    s2_pos           <= s1_pos;
    s2_hits          <= s1_hits;
    s2_seq           <= s1_seq;
    s2_fresh         <= s1_fresh;
    s2_increment     <= low_increment;
    s2_high_limit    <= high_limit;
    s2_low_limit     <= low_limit;
    s2_clamp_low     <= s1_clamp_low;
    s2_clamp_high    <= s1_clamp_high;
    s2_clamp_to_high <= s1_clamp_to_high;
    s2_merge         <= s2_valid && s2_brick == s1_brick && s2_pos == s1_pos;
    s2_coord         <= base_coord;
    s2_logodds       <= base_logodds;
  end

  // Saturating add and clamp
  logic [LOGODDS_W-1:0] merged;
  logic [LOGODDS_W-1:0] updated;

  assign merged = s2_merge ? s3_logodds : s2_logodds;

  // A value within the bounds fits eight bits, so the low byte of the sum
  // is exact wherever it is taken.
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      logic [7:0]  current;
      logic [10:0] extended;
      current  = merged[8*c +: 8];
      extended = {{3{current[7]}}, current};
      if (s2_clamp_to_high || $signed(extended) >= $signed(s2_high_limit[c])) begin
        updated[8*c +: 8] = s2_clamp_high;
      end else if ($signed(extended) < $signed(s2_low_limit[c])) begin
        updated[8*c +: 8] = s2_clamp_low;
      end else begin
        updated[8*c +: 8] = current + s2_increment[c];
      end
    end
  end

  // ===========================================================================
  // Stage 3, argmax
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_brick   <= s2_brick;
    s3_pos     <= s2_pos;
    s3_hits    <= s2_hits;
    s3_seq     <= s2_seq;
    s3_fresh   <= s2_fresh;
    s3_coord   <= s2_coord;
    s3_logodds <= updated;
  end

  // The argmax reads its own copy of the scores. Each score feeds fourteen
  // comparators, which would otherwise also load the copy that returns to
  // stages 1 and 2.
  always_ff @(posedge clk) begin
    s3_score <= updated;
  end

  logic [3:0] label;
  logic [7:0] value;

  vfu_argmax u_argmax (
    .logodds (s3_score),
    .label   (label),
    .value   (value)
  );

  // ===========================================================================
  // Stage 4, write-back and result
  // ===========================================================================

  logic                   result_valid;
  logic [SEQ_W-1:0]       result_seq;
  logic [1:0]             result_pixels;
  logic [3:0]             result_label;
  logic [7:0]             result_value;
  logic                   result_fresh;

  always_ff @(posedge clk) begin
    if (reset) begin
      s4_valid     <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      s4_valid     <= s3_valid;
      result_valid <= s3_valid && s3_hits != 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    s4_brick      <= s3_brick;
    s4_pos        <= s3_pos;
    s4_word       <= {s3_coord, label, s3_logodds};
    result_seq    <= s3_seq;
    result_pixels <= s3_hits;
    result_label  <= label;
    result_value  <= value;
    result_fresh  <= s3_fresh;
  end

  assign write_valid = s4_valid;
  assign write_bank  = s4_pos;
  assign write_brick = s4_brick;
  assign write_data  = s4_word;

  assign next_write_valid = s3_valid;
  assign next_write_bank  = s3_pos;
  assign next_write_brick = s3_brick;

  assign result.valid  = result_valid;
  assign result.seq    = result_seq;
  assign result.pixels = result_pixels;
  assign result.label  = result_label;
  assign result.value  = result_value;
  assign result.fresh  = result_fresh;

  // ===========================================================================
  // Eviction hold
  // ===========================================================================

  // Stage 4 is left out because its write reaches the buffer before an
  // evictor read issued in the same cycle looks there.
  assign holds_brick = (s1_valid && s1_brick == evict_brick)
                    || (s2_valid && s2_brick == evict_brick)
                    || (s3_valid && s3_brick == evict_brick);

endmodule
