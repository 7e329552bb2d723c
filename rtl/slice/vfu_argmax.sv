// ---------------------------------------------------------------------------
// vfu_argmax.sv
// Label and value of the largest log-odds
// ---------------------------------------------------------------------------

module vfu_argmax
  import vfu_pkg::*;
(
  input  logic [CLASSES*8-1:0] logodds,
  output logic [3:0]           label,
  output logic [7:0]           value
);

  logic [CLASSES-1:0][7:0]         score;
  logic [CLASSES-1:0][CLASSES-1:0] beats;
  logic [CLASSES-1:0]              winner;

  assign score = logodds;

  // All pairs at once
  // Class i beats a higher class j on a tie, so exactly one winner remains
  // and the lowest index takes a tie.
  always_comb begin
    for (int i = 0; i < CLASSES; i++) begin
      beats[i][i] = 1'b1;
      for (int j = i + 1; j < CLASSES; j++) begin
        beats[i][j] = $signed(score[i]) >= $signed(score[j]);
        beats[j][i] = !beats[i][j];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < CLASSES; i++) begin
      winner[i] = &beats[i];
    end
  end

  // One-hot select
  always_comb begin
    label = '0;
    value = '0;
    for (int i = 0; i < CLASSES; i++) begin
      label = label | ({4{winner[i]}} & 4'(i));
      value = value | ({8{winner[i]}} & score[i]);
    end
  end

endmodule
