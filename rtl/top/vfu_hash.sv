// ---------------------------------------------------------------------------
// vfu_hash.sv
// Bijective brick hash for sixteen keys
// ---------------------------------------------------------------------------

module vfu_hash (
  input  logic              clk,
  input  logic              advance,
  input  logic [15:0][32:0] key,
  input  logic [15:0]       key_valid,
  output logic [15:0]       valid,
  output logic [15:0][2:0]  slice,
  output logic [15:0][6:0]  set,
  output logic [15:0][19:0] tag,
  output logic [15:0][2:0]  pos
);

  for (genvar j = 0; j < 16; j++) begin : g_key
    logic [10:0] brick_x;
    logic [10:0] brick_y;
    logic [7:0]  brick_z;
    logic [10:0] mix;

    assign brick_x = key[j][13:3];
    assign brick_y = key[j][24:14];
    assign brick_z = key[j][32:25];

    // bx + 5 by + 9 bz, modulo 2048
    assign mix = brick_x + (brick_y << 2) + brick_y + (11'(brick_z) << 3) + 11'(brick_z);

    // Slice, set and tag
    always_ff @(posedge clk) begin
      if (advance) begin
        valid[j] <= key_valid[j];
        slice[j] <= mix[2:0];
        set[j]   <= {mix[6:4], brick_y[3:0]};
        tag[j]   <= {mix[3], mix[10:7], brick_y[10:4], brick_z};
        pos[j]   <= key[j][2:0];
      end
    end
  end

endmodule
