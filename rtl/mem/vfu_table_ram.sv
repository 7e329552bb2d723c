// ---------------------------------------------------------------------------
// vfu_table_ram.sv
// Brick-table macro wrapper, two ways per word
// ---------------------------------------------------------------------------

module vfu_table_ram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_set,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_set,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_set),
    .waddr_in  (write_set),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rdata_out (read_data)
  );

endmodule
