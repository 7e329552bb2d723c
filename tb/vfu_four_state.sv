// ---------------------------------------------------------------------------
// vfu_four_state.sv
// Control outputs known after reset, four-state
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module vfu_four_state;

  localparam real CLK_PERIOD  = 0.6896;
  localparam real HCLK_PERIOD = 2.5;

  // Minimum reset lengths and the edges after the fall of each reset from
  // which its outputs are driven
  localparam int CORE_RESET_CYCLES   = 16;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int CORE_SETTLE_EDGES   = 8;
  localparam int FABRIC_SETTLE_EDGES = 3;

  localparam int IDLE_CYCLES  = 300;
  localparam int READY_LIMIT  = 2000;
  localparam int REPORT_LIMIT = 10;

  localparam bit [11:0] CTRL   = 12'h000;
  localparam bit [11:0] STATUS = 12'h004;
  localparam bit [11:0] CARVE  = 12'h008;
  localparam bit [11:0] CLAMP  = 12'h00c;
  localparam bit [11:0] BEATS  = 12'h020;

  // =========================================================================
  // Design
  // =========================================================================

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         hresetn = 1'b1;

  logic [319:0] pix_tdata = '0;
  logic         pix_tvalid = 1'b0;
  logic         pix_tready;
  logic         pix_tlast = 1'b0;
  logic         pix_tuser = 1'b0;
  logic [95:0]  res_tdata;
  logic         res_tvalid;
  logic         res_tready = 1'b1;
  logic         res_tlast;
  logic         res_tuser;
  logic [127:0] evict_data;
  logic         evict_valid;
  logic         evict_ready = 1'b1;
  logic         evict_last;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [39:0]  scan_out;

  // Single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  vfu_top dut (
    .pix_tdata     (pix_tdata),
    .pix_tvalid    (pix_tvalid),
    .pix_tready    (pix_tready),
    .pix_tlast     (pix_tlast),
    .pix_tuser     (pix_tuser),
    .res_tdata     (res_tdata),
    .res_tvalid    (res_tvalid),
    .res_tready    (res_tready),
    .res_tlast     (res_tlast),
    .res_tuser     (res_tuser),
    .evict_data    (evict_data),
    .evict_valid   (evict_valid),
    .evict_ready   (evict_ready),
    .evict_last    (evict_last),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (40'h0),
    .scan_out      (scan_out)
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(HCLK_PERIOD / 2.0) hclk = ~hclk;

  // =========================================================================
  // Checks
  // =========================================================================

  int  failures;
  int  core_edges;
  int  fabric_edges;
  bit  core_armed;
  bit  fabric_armed;
  int  results_seen;
  int  evictions_seen;

  function automatic void report(string text);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("FOUR-STATE FAIL at %0.3f ns: %s", $realtime, text);
  endfunction

  // Edges are counted from the fall of each reset, and a domain is checked
  // from the edge at which the specification has its outputs driven.
  always @(negedge rst_n) core_edges = 0;
  always @(negedge hresetn) fabric_edges = 0;

  always @(posedge clk) begin
    core_edges++;
    if (core_edges == CORE_SETTLE_EDGES)
      core_armed = 1;
    if (core_armed) begin
      if ($isunknown(pix_tready))
        report($sformatf("pix_tready is %b", pix_tready));
      if ($isunknown(res_tvalid))
        report($sformatf("res_tvalid is %b", res_tvalid));
      if ($isunknown(evict_valid))
        report($sformatf("evict_valid is %b", evict_valid));
      if (res_tvalid === 1'b1 && $isunknown({res_tlast, res_tuser}))
        report($sformatf("res_tlast and res_tuser are %b with res_tvalid", {res_tlast, res_tuser}));
      if (evict_valid === 1'b1 && $isunknown(evict_last))
        report($sformatf("evict_last is %b with evict_valid", evict_last));
      if (res_tvalid === 1'b1 && res_tready === 1'b1)
        results_seen++;
      if (evict_valid === 1'b1 && evict_ready === 1'b1)
        evictions_seen++;
    end
  end

  always @(posedge hclk) begin
    fabric_edges++;
    if (fabric_edges == FABRIC_SETTLE_EDGES)
      fabric_armed = 1;
    if (fabric_armed) begin
      if ($isunknown(ahb_hreadyout))
        report($sformatf("ahb_hreadyout is %b", ahb_hreadyout));
      if ($isunknown(ahb_hresp))
        report($sformatf("ahb_hresp is %b", ahb_hresp));
    end
  end

  // =========================================================================
  // Stimulus
  // =========================================================================

  // One transfer, address phase then data phase, held while the slave waits
  task automatic bus_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output bit [31:0] read_data);
    int waited = 0;
    @(posedge hclk);
    #(HCLK_PERIOD / 4.0);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = 3'd2;
    do begin
      @(posedge hclk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < READY_LIMIT);
    #(HCLK_PERIOD / 4.0);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? data : 32'h0;
    do begin
      @(posedge hclk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < READY_LIMIT);
    read_data = ahb_hrdata;
    if (waited >= READY_LIMIT)
      report($sformatf("bus access to 0x%03h never completed", address));
  endtask

  task automatic register_write(input bit [11:0] address, input bit [31:0] value);
    bit [31:0] ignored;
    bus_access(1'b1, address, value, ignored);
  endtask

  task automatic register_read(input bit [11:0] address, output bit [31:0] value);
    bus_access(1'b0, address, 32'h0, value);
  endtask

  task automatic await_transfer();
    bit [31:0] status;
    int polls = 0;
    do begin
      register_read(STATUS, status);
      polls++;
    end while (status[1:0] !== 2'b00 && polls < 200);
    if (polls >= 200)
      report("the snapshot transfer never ended");
  endtask

  task automatic await_ready();
    int waited = 0;
    while (pix_tready !== 1'b1 && waited < READY_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= READY_LIMIT)
      report($sformatf("pix_tready did not rise within %0d cycles", READY_LIMIT));
  endtask

  task automatic send_beat(input bit [319:0] data, input bit user, input bit last);
    @(negedge clk);
    pix_tdata  = data;
    pix_tuser  = user;
    pix_tlast  = last;
    pix_tvalid = 1'b1;
    do
      @(posedge clk);
    while (pix_tready !== 1'b1);
    @(negedge clk);
    pix_tvalid = 1'b0;
  endtask

  // Identity rotation, the camera 100 voxels into the map on each axis,
  // focal length 512 pixels and the principal point at (320, 240)
  function automatic bit [319:0] header(int frame);
    bit [319:0] data = '0;
    data[15:0]    = 16'd16384;
    data[79:64]   = 16'd16384;
    data[143:128] = 16'd16384;
    data[167:144] = 24'd102400;
    data[191:168] = 24'd102400;
    data[215:192] = 24'd102400;
    data[231:216] = 16'd2048;
    data[247:232] = 16'd2048;
    data[263:248] = 16'd5120;
    data[279:264] = 16'd3840;
    data[295:280] = frame[15:0];
    return data;
  endfunction

  function automatic bit [159:0] pixel(int column, int row, int depth);
    bit [159:0] data;
    for (int c = 0; c < 15; c++)
      data[8 * c +: 8] = 8'($urandom_range(0, 255));
    data[135:120] = depth[15:0];
    data[147:136] = column[11:0];
    data[159:148] = row[11:0];
    return data;
  endfunction

  task automatic traffic(input int frame);
    bit [31:0] value;
    register_write(CARVE, 32'h0000_0803);
    register_write(CLAMP, 32'h0000_7f80);
    register_write(CTRL, 32'h1);
    await_transfer();
    await_ready();
    send_beat(header(frame), 1'b1, 1'b0);
    for (int beat = 0; beat < 8; beat++)
      send_beat({pixel(320 + beat, 240, 2560 + 64 * beat), pixel(300, 200 + beat, 1280)}, 1'b0, beat == 7);
    register_write(CTRL, 32'h2);
    await_transfer();
    register_read(BEATS, value);
    repeat (IDLE_CYCLES)
      @(posedge clk);
  endtask

  initial begin
    // Resets assert clear of a clock edge
    #(CLK_PERIOD * 0.37);
`ifndef FOUR_STATE_NO_CORE_RESET
    rst_n = 1'b0;
`endif
`ifndef FOUR_STATE_NO_FABRIC_RESET
    hresetn = 1'b0;
`endif
    fork
      #(FABRIC_RESET_CYCLES * HCLK_PERIOD) hresetn = 1'b1;
      #(CORE_RESET_CYCLES * CLK_PERIOD) rst_n = 1'b1;
    join

    // Idle, then a header, pixels and a flush
    repeat (IDLE_CYCLES)
      @(posedge clk);
    traffic(1);

    // Each reset alone at its minimum length, then traffic again
    @(negedge hclk);
    #(HCLK_PERIOD * 0.29);
    hresetn = 1'b0;
    #(FABRIC_RESET_CYCLES * HCLK_PERIOD);
    hresetn = 1'b1;
    repeat (IDLE_CYCLES)
      @(posedge clk);
    @(negedge clk);
    #(CLK_PERIOD * 0.2);
    rst_n = 1'b0;
    #(CORE_RESET_CYCLES * CLK_PERIOD);
    rst_n = 1'b1;
    repeat (IDLE_CYCLES)
      @(posedge clk);
    traffic(2);

    if (!core_armed || !fabric_armed)
      report("a domain was never checked");
    if (results_seen == 0)
      report("no result beat left the block, so the traffic did not run");
    $display("FOUR-STATE %0d result beats and %0d eviction beats checked", results_seen, evictions_seen);
    if (failures != 0)
      $fatal(1, "FOUR-STATE FAIL %0d unknown control outputs or stalls", failures);
    $display("FOUR-STATE PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(200_000.0);
    $fatal(1, "FOUR-STATE FAIL time limit");
  end

endmodule
