// ---------------------------------------------------------------------------
// vfu_regfile.sv
// AHB-Lite configuration and status registers
// ---------------------------------------------------------------------------

module vfu_regfile (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        reset,

  // AHB-Lite slave. SEQ and NONSEQ are served alike, and no register has
  // bits above 15, so htrans[0] and hwdata[31:16] are not read.
  input  logic        hsel,
  input  logic [11:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // Snapshot crossing
  input  logic        core_request,
  input  logic        snap_acknowledge,
  output logic        snap_request,
  output logic        hold_flush,
  output logic [2:0]  hold_carve_n,
  output logic [3:0]  hold_free_class,
  output logic [7:0]  hold_free_step,
  output logic [7:0]  hold_clamp_low,
  output logic [7:0]  hold_clamp_high,

  // Status crossing
  input  logic        status_acknowledge,
  input  logic [31:0] status_core_value,
  output logic        status_request,
  output logic [2:0]  status_index
);

  // Word offsets
  localparam logic [9:0] CTRL_WORD   = 10'h000;
  localparam logic [9:0] STATUS_WORD = 10'h001;
  localparam logic [9:0] CARVE_WORD  = 10'h002;
  localparam logic [9:0] CLAMP_WORD  = 10'h003;
  localparam logic [9:0] BEATS_WORD  = 10'h008;
  localparam logic [9:0] STALLS_WORD = 10'h00C;

  logic       accept;
  logic [1:0] lanes;
  logic       counter_read;

  logic       data_valid;
  logic       data_write;
  logic [9:0] data_word;
  logic [1:0] data_lanes;
  logic       data_counter;
  logic       data_held;
  logic       data_held_next;
  logic       counter_wait;
  logic       ready_q;
  logic       counter_wait_next;

  logic       write_enable;
  logic       ctrl_write;
  logic       carve_write;
  logic       clamp_write;

  logic [2:0] carve_n;
  logic [3:0] free_class;
  logic [7:0] free_step;
  logic [7:0] clamp_low;
  logic [7:0] clamp_high;

  logic        busy;
  logic        pending;
  logic        status_done;
  logic [31:0] status_value;
  logic [31:0] read_data;

  // Address phase
  assign accept       = hsel & htrans[1] & hready;
  assign counter_read = ~hwrite & (haddr[11:2] >= BEATS_WORD) & (haddr[11:2] <= STALLS_WORD);

  // Byte lanes 0 and 1, the only ones that hold fields
  always_comb begin
    case (hsize)
      3'd0:    lanes = {haddr[1:0] == 2'd1, haddr[1:0] == 2'd0};
      3'd1:    lanes = {~haddr[1], ~haddr[1]};
      default: lanes = 2'b11;
    endcase
  end

  // Data phase
  // The data phase has no reset, because a master in reset drives IDLE. An
  // address phase that arrives after hresetn has risen but while the
  // synchronous reset still acts is taken and held (data_held) with
  // hreadyout low until the reset ends.
  always_ff @(posedge clk) begin
    if (hready)
      data_valid <= accept;
  end

  always_ff @(posedge clk) begin
    if (hready && accept) begin
      data_write   <= hwrite;
      data_word    <= haddr[11:2];
      data_lanes   <= lanes;
      data_counter <= counter_read;
    end
  end

  assign data_held_next = reset & (hready ? accept : data_held);

  always_ff @(posedge clk) begin
    data_held <= data_held_next;
  end

  // A counter read holds the bus until its value has crossed. A held one
  // asks for its value once the reset has ended.
  always_comb begin
    if (status_done)
      counter_wait_next = 1'b0;
    else if (~reset && hready && accept && counter_read)
      counter_wait_next = 1'b1;
    else if (~reset && data_held && data_counter)
      counter_wait_next = 1'b1;
    else
      counter_wait_next = counter_wait;
  end

  always_ff @(posedge clk) begin
    if (reset)
      counter_wait <= 1'b0;
    else
      counter_wait <= counter_wait_next;
  end

  // hresetn sets the ready flop asynchronously, so hreadyout is high from
  // the start of the reset, as AHB-Lite requires, and comes straight from a
  // flop. The pin rises just after an hclk edge, when the flop's input is 1.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      ready_q <= 1'b1;
    else
      ready_q <= ~counter_wait_next & ~data_held_next;
  end

  assign hreadyout = ready_q;

  assign hresp = 1'b0;

  // Register writes, in the last cycle of the data phase
  assign write_enable = data_valid & data_write & ready_q & ~reset;
  assign ctrl_write   = write_enable & (data_word == CTRL_WORD) & data_lanes[0];
  assign carve_write  = write_enable & (data_word == CARVE_WORD);
  assign clamp_write  = write_enable & (data_word == CLAMP_WORD);

  always_ff @(posedge clk) begin
    if (reset) begin
      carve_n    <= 3'd7;
      free_class <= 4'd0;
      free_step  <= 8'h08;
    end else if (carve_write) begin
      if (data_lanes[0]) begin
        carve_n    <= hwdata[2:0];
        free_class <= hwdata[7:4];
      end
      if (data_lanes[1])
        free_step <= hwdata[15:8];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      clamp_low  <= 8'h80;
      clamp_high <= 8'h7F;
    end else if (clamp_write) begin
      if (data_lanes[0])
        clamp_low <= hwdata[7:0];
      if (data_lanes[1])
        clamp_high <= hwdata[15:8];
    end
  end

  // Register reads
  always_comb begin
    case (data_word)
      STATUS_WORD: read_data = {30'd0, pending, busy};
      CARVE_WORD:  read_data = {16'd0, free_step, free_class, 1'b0, carve_n};
      CLAMP_WORD:  read_data = {16'd0, clamp_high, clamp_low};
      10'h008,
      10'h009,
      10'h00A,
      10'h00B,
      10'h00C:     read_data = status_value;
      default:     read_data = '0;
    endcase
  end

  assign hrdata = (data_valid & ~data_write) ? read_data : '0;

  // Snapshot crossing
  vfu_snapshot_send u_snapshot_send (
    .clk             (clk),
    .reset           (reset),
    .commit          (ctrl_write & hwdata[0]),
    .flush           (ctrl_write & hwdata[1]),
    .carve_n         (carve_n),
    .free_class      (free_class),
    .free_step       (free_step),
    .clamp_low       (clamp_low),
    .clamp_high      (clamp_high),
    .busy            (busy),
    .pending         (pending),
    .core_request    (core_request),
    .acknowledge     (snap_acknowledge),
    .request         (snap_request),
    .hold_flush      (hold_flush),
    .hold_carve_n    (hold_carve_n),
    .hold_free_class (hold_free_class),
    .hold_free_step  (hold_free_step),
    .hold_clamp_low  (hold_clamp_low),
    .hold_clamp_high (hold_clamp_high)
  );

  // Status crossing
  vfu_status_request u_status_request (
    .clk          (clk),
    .reset        (reset),
    .wanted       (counter_wait),
    .wanted_index (data_word[2:0]),
    .done         (status_done),
    .value        (status_value),
    .acknowledge  (status_acknowledge),
    .core_value   (status_core_value),
    .request      (status_request),
    .index        (status_index)
  );

endmodule
