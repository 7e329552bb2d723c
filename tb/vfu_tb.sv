// ---------------------------------------------------------------------------
// vfu_tb.sv
// Self-checking testbench of vfu_top
// ---------------------------------------------------------------------------

module vfu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import vfu_reference::*;
  import vfu_scene::*;

  // =========================================================================
  // Design ports
  // =========================================================================

  logic         clk;
  logic         rst_n;
  logic         hclk;
  logic         hresetn;

  logic [319:0] pix_tdata;
  logic         pix_tvalid;
  logic         pix_tready;
  logic         pix_tlast;
  logic         pix_tuser;

  logic [95:0]  res_tdata;
  logic         res_tvalid;
  logic         res_tready;
  logic         res_tlast;
  logic         res_tuser;

  logic [127:0] evict_data;
  logic         evict_valid;
  logic         evict_ready;
  logic         evict_last;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  logic         scan_en;
  logic         scan_mode;
  logic [39:0]  scan_in;
  logic [39:0]  scan_out;

  vfu_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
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
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Interconnect
  // The design is the only slave. HREADY is high while no data phase is in
  // progress and follows HREADYOUT during one, as a multiplexor with a
  // default slave drives it.
  logic data_phase;

  always @(posedge hclk or negedge hresetn)
    if (!hresetn)
      data_phase <= 1'b0;
    else if (ahb_hready)
      data_phase <= ahb_hsel && ahb_htrans[1];

  assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

  // =========================================================================
  // Registers and limits
  // =========================================================================

  localparam bit [11:0] CTRL      = 12'h000;
  localparam bit [11:0] STATUS    = 12'h004;
  localparam bit [11:0] CARVE     = 12'h008;
  localparam bit [11:0] CLAMP     = 12'h00C;
  localparam bit [11:0] BEATS     = 12'h020;
  localparam bit [11:0] HEADERS   = 12'h024;
  localparam bit [11:0] OUTSIDE   = 12'h028;
  localparam bit [11:0] EVICTIONS = 12'h02C;
  localparam bit [11:0] STALLS    = 12'h030;

  localparam bit [31:0] CARVE_DEFAULT = 32'h0000_0807;
  localparam bit [31:0] CLAMP_DEFAULT = 32'h0000_7F80;

  localparam int CORE_RESET_CYCLES   = 16;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int LATENCY_LIMIT       = 27;
  localparam int FRONT_CYCLES        = 11;
  localparam int QUEUE_ENTRIES       = 16;

  // Beats that the front end holds once dispatch stops: the skid register,
  // the input register and stages 2 to 10
  localparam int FRONT_BEATS         = 11;
  localparam int FREEZE_EDGES        = 8;

  // =========================================================================
  // Bench state
  // =========================================================================

  typedef struct packed {
    bit [319:0] data;
    bit         user;
    bit         last;
    bit         probe;
    bit [1:0]   mark;
    bit [3:0]   pause;
  } beat_t;

  fusion_model  model;
  random_source dice;
  string        test;
  real          clk_period;
  real          hclk_period;
  longint       cycle;
  bit           judging;

  // pixel source
  beat_t        source_queue[$];
  beat_t        next_beat;
  bit           next_result_ready;
  bit           next_evict_ready;
  bit           offering;
  int           source_gap;
  bit           headers_held;

  // result sink
  beat_record   expected[$];
  beat_record   probe_records[$];
  int           result_ready_percent;
  bit           result_stop;
  longint       head_valid_cycle;
  longint       quiet_result_cycles;

  // eviction sink
  int           evict_ready_percent;
  bit           evict_stop;
  bit [127:0]   evict_words[8];
  int           evict_count;
  bit           policy_watch;
  bit [29:0]    departed[$];

  // resets
  int           core_reset_edges;
  int           core_release_edges;
  bit           core_in_reset;
  bit           valid_reset_failed;

  // counters the design keeps, as seen at the ports
  int           pixel_beats_seen;
  int           headers_seen;
  int           evictions_seen;
  int           stalls_sure;
  int           stalls_unsure;

  // register contents written by the bench
  bit [31:0]    carve_register;
  bit [31:0]    clamp_register;

  // latency and throughput
  longint       ready_low_total;
  longint       ready_low_at[8192];
  longint       result_hold_total;
  longint       evict_hold_total;
  int           latency_largest;
  int           latency_beats;
  bit           latency_enforced;
  int           resident_largest;
  int           resident_beats;
  int           allocating_largest;
  int           allocating_beats;
  bit           measuring;
  longint       window_cycles;
  longint       window_beats;
  longint       window_pixel_beats;
  longint       window_stalls;

  // reorder buffer and hit limit at the ports
  int           ready_low_edges;
  int           rob_least_largest;
  longint       rob_judged_edges;
  bit           rob_overflow_seen;
  int           hit_limit_held[16];

  // =========================================================================
  // Clocks
  // =========================================================================

  initial begin
    real edge_time;
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.6896;
    edge_time = 0.0;
    forever begin
      edge_time += clk_period / 2.0;
      #(edge_time - $realtime);
      clk = ~clk;
    end
  end

  initial begin
    real edge_time;
    hclk = 1'b0;
    hclk_period = 2.5;
    edge_time = 0.37;
    forever begin
      #(edge_time - $realtime);
      hclk = ~hclk;
      edge_time += hclk_period / 2.0;
    end
  end

  // =========================================================================
  // Reporting
  // =========================================================================

  function automatic void fail(string text);
    model.fail(text);
  endfunction

  function automatic void deliver(bit [31:0] carve, bit [31:0] clamp);
    snapshot value = new(carve, clamp);
    model.deliver(value);
  endfunction

  function automatic bit [31:0] carve_value(int carve_n, int free_class, int free_step);
    return {16'h0000, free_step[7:0], free_class[3:0], 1'b0, carve_n[2:0]};
  endfunction

  function automatic bit [31:0] clamp_value(int low, int high);
    return {16'h0000, high[7:0], low[7:0]};
  endfunction

  // =========================================================================
  // Port monitor and drivers, clk domain
  // =========================================================================

  function automatic bit stalled_between(longint first, longint last);
    if (cycle - first >= 8000)
      return 1;
    return ready_low_at[last % 8192] != ready_low_at[first % 8192];
  endfunction

  function automatic void observe_pixels();
    beat_record record;
    if (!(pix_tvalid === 1'b1 && pix_tready === 1'b1))
      return;
    if (!offering) begin
      fail("pixel handshake without a beat on offer");
      return;
    end
    offering = 0;
    if (!rst_n || core_in_reset) begin
      if (!rst_n && core_reset_edges > 3)
        fail($sformatf("pixel beat accepted %0d edges into a core reset", core_reset_edges));
      void'(source_queue.pop_front());
      return;
    end
    record = model.accept(source_queue[0].data, source_queue[0].user, source_queue[0].last,
                          source_queue[0].probe);
    record.accepted_cycle = cycle;
    if (source_queue[0].mark == 2'd1)
      measuring = 1;
    if (source_queue[0].mark == 2'd2)
      measuring = 0;
    void'(source_queue.pop_front());
    expected.push_back(record);
    if (record.header)
      headers_seen++;
    else
      pixel_beats_seen++;
    if (measuring) begin
      window_beats++;
      if (!record.header)
        window_pixel_beats++;
    end
  endfunction

  function automatic void observe_results();
    beat_record record;
    if (res_tvalid === 1'b1 && head_valid_cycle < 0)
      head_valid_cycle = cycle;
    if (!(res_tvalid === 1'b1 && res_tready === 1'b1))
      return;
    if (!rst_n || core_in_reset) begin
      head_valid_cycle = -1;
      return;
    end
    if (expected.size() == 0) begin
      fail($sformatf("result beat 0x%024h with no input beat outstanding", res_tdata));
      head_valid_cycle = -1;
      return;
    end
    record = expected.pop_front();
    record.seen = res_tdata;
    if (record.probe)
      probe_records.push_back(record);
    quiet_result_cycles = 0;
    if ($isunknown({res_tdata, res_tlast, res_tuser}))
      fail($sformatf("result of beat %0d has unknown bits: 0x%024h", record.number, res_tdata));
    else
      model.check_result(record, res_tdata, res_tuser, res_tlast);

    begin
      int latency = int'(head_valid_cycle - record.accepted_cycle);
      bit stalled = stalled_between(record.accepted_cycle, record.accepted_cycle + FRONT_CYCLES + 1) ||
                    result_hold_total != 0 || evict_hold_total != 0;
      bit allocating = (res_tdata[45] && res_tdata[46]) || (res_tdata[93] && res_tdata[94]);
      record.stalled = stalled;
      if (!stalled && (latency_enforced || test != "latency")) begin
        latency_beats++;
        if (latency > latency_largest)
          latency_largest = latency;
        if (latency_enforced && allocating) begin
          allocating_beats++;
          if (latency > allocating_largest)
            allocating_largest = latency;
        end
        else if (latency_enforced) begin
          resident_beats++;
          if (latency > resident_largest)
            resident_largest = latency;
        end
        if (latency_enforced && latency > LATENCY_LIMIT)
          fail($sformatf("%s beat %0d met no stall at the ports but took %0d cycles (accepted at cycle %0d, result valid at %0d)",
                         allocating ? "allocating" : "resident", record.number, latency, record.accepted_cycle,
                         head_valid_cycle));
      end
    end
    head_valid_cycle = -1;
  endfunction

  function automatic void observe_evictions();
    if (!(evict_valid === 1'b1 && evict_ready === 1'b1))
      return;
    if (!rst_n || core_in_reset)
      return;
    if ($isunknown({evict_data, evict_last})) begin
      fail($sformatf("eviction beat %0d has unknown bits", evict_count));
      return;
    end
    evict_words[evict_count] = evict_data;
    evict_count++;
    if (evict_last !== (evict_count == 8)) begin
      fail($sformatf("evict_last is %0b on beat %0d of a brick", evict_last, evict_count));
      evict_count = 0;
      return;
    end
    if (evict_count == 8) begin
      bit [31:0] coord;
      evict_count = 0;
      evictions_seen++;
      for (int b = 0; b < 8; b++)
        coord[4 * b +: 4] = evict_words[b][127:124];
      if (policy_watch)
        departed.push_back(coord[29:0]);
      model.evict(evict_words);
    end
  endfunction

  // Once pix_tready has been low for FREEZE_EDGES edges, every beat that the
  // reorder buffer does not yet count was in the front end when the port
  // stopped, so the buffer holds at least the outstanding beats less
  // FRONT_BEATS. A beat in the output register has already left the buffer.
  function automatic void watch_reorder_buffer();
    int least;
    if (pix_tready === 1'b1) begin
      ready_low_edges = 0;
      return;
    end
    ready_low_edges++;
    if (!rst_n || core_in_reset || ready_low_edges < FREEZE_EDGES)
      return;
    least = expected.size() - int'(res_tvalid === 1'b1 && res_tready !== 1'b1) - FRONT_BEATS;
    rob_judged_edges++;
    if (least > rob_least_largest)
      rob_least_largest = least;
    if (least > vfu_pkg::ROB_DEPTH && !rob_overflow_seen) begin
      rob_overflow_seen = 1;
      fail($sformatf("the reorder buffer holds at least %0d beats at cycle %0d, more than its %0d entries (%0d beats outstanding)",
                     least, cycle, vfu_pkg::ROB_DEPTH, expected.size()));
    end
  endfunction

  // Port states during a core reset and after it, counted in edges of clk
  function automatic void check_reset_outputs();
    if (!judging)
      return;
    if ($isunknown({pix_tready, res_tvalid, evict_valid}))
      fail($sformatf("control output unknown at cycle %0d: pix_tready %b res_tvalid %b evict_valid %b",
                     cycle, pix_tready, res_tvalid, evict_valid));
    if (!rst_n && core_reset_edges > 3 && pix_tready !== 1'b0)
      fail($sformatf("pix_tready high %0d edges into a core reset", core_reset_edges));
    if (!rst_n && (res_tvalid !== 1'b0 || evict_valid !== 1'b0) && !valid_reset_failed) begin
      valid_reset_failed = 1;
      fail($sformatf("output stream valid while rst_n is low, at clk edge %0d of a core reset: res_tvalid %b evict_valid %b",
                     core_reset_edges, res_tvalid, evict_valid));
    end
    if (rst_n && core_release_edges <= 128 && pix_tready !== 1'b0)
      fail($sformatf("pix_tready high %0d cycles after a core reset", core_release_edges));
  endfunction

  // A valid that rises between two edges of a core reset
  always @(posedge res_tvalid or posedge evict_valid)
    if (judging && rst_n === 1'b0 && !valid_reset_failed) begin
      valid_reset_failed = 1;
      fail($sformatf("output stream valid rose while rst_n is low, %0d clk edges into a core reset: res_tvalid %b evict_valid %b",
                     core_reset_edges, res_tvalid, evict_valid));
    end

  function automatic void count_stalls();
    if (pix_tready === 1'b0)
      ready_low_total++;
    ready_low_at[cycle % 8192] = ready_low_total;
    if (!rst_n || core_in_reset)
      return;
    if (res_tvalid === 1'b1 && res_tready !== 1'b1)
      result_hold_total++;
    if (evict_valid === 1'b1 && evict_ready !== 1'b1)
      evict_hold_total++;
    if (pix_tvalid === 1'b1 && pix_tready === 1'b0) begin
      if (core_release_edges > 8)
        stalls_sure++;
      else
        stalls_unsure++;
      if (measuring)
        window_stalls++;
    end
    if (measuring)
      window_cycles++;
  endfunction

  function automatic void drive_source();
    bit start;
    if (offering)
      return;
    if (source_queue.size() != 0 && source_queue[0].pause != 0) begin
      source_queue[0].pause--;
      return;
    end
    start = source_queue.size() != 0 && !(source_queue[0].user && headers_held) &&
            !dice.chance(source_gap);
    if (start) begin
      offering = 1;
      next_beat = source_queue[0];
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      core_reset_edges++;
      core_release_edges = 0;
    end
    else if (core_in_reset) begin
      core_release_edges++;
      if (core_release_edges > 8)
        core_in_reset = 0;
    end
    else
      core_release_edges++;
    if (expected.size() != 0 && res_tready === 1'b1)
      quiet_result_cycles++;

    count_stalls();
    check_reset_outputs();
    observe_pixels();
    observe_results();
    observe_evictions();
    watch_reorder_buffer();
    drive_source();
    next_result_ready = !result_stop && dice.chance(result_ready_percent);
    next_evict_ready = !evict_stop && dice.chance(evict_ready_percent);
  end

  // Inputs change a quarter period after the edge, clear of every sampling
  // edge in RTL and netlist runs alike.
  always @(posedge clk) begin
    #(clk_period / 4.0);
    pix_tvalid = offering;
    pix_tdata = next_beat.data;
    pix_tuser = next_beat.user;
    pix_tlast = next_beat.last;
    res_tready = next_result_ready && rst_n;
    evict_ready = next_evict_ready && rst_n;
  end

  // The result sink and the map DMA are reset with the core
  always @(negedge rst_n) begin
    res_tready = 1'b0;
    evict_ready = 1'b0;
  end

  // =========================================================================
  // AHB-Lite master, hclk domain
  // =========================================================================

  typedef struct packed {
    bit        write;
    bit [11:0] address;
    bit [2:0]  size;
    bit [31:0] data;
  } access_t;

  // HREADYOUT during a fabric reset, judged once per reset
  int fabric_reset_edges;
  bit hreadyout_reset_failed;

  always @(posedge hclk)
    if (hresetn !== 1'b0) begin
      fabric_reset_edges = 0;
      hreadyout_reset_failed = 0;
    end
    else begin
      fabric_reset_edges++;
      if (judging && ahb_hreadyout !== 1'b1 && !hreadyout_reset_failed) begin
        hreadyout_reset_failed = 1;
        fail($sformatf("ahb_hreadyout %b at hclk edge %0d of a fabric reset, where an AHB-Lite slave must drive it high",
                       ahb_hreadyout, fabric_reset_edges));
      end
    end

  function automatic void bus_address(access_t access);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = access.address;
    ahb_hwrite = access.write;
    ahb_hsize = access.size;
  endfunction

  task automatic bus_step(inout int waited);
    do begin
      @(posedge hclk);
      waited++;
    end while (ahb_hready !== 1'b1 && waited < 4000);
  endtask

  function automatic void bus_response(access_t access, inout bit [31:0] reads[$]);
    if (ahb_hresp !== 1'b0)
      fail($sformatf("bus access to 0x%03h gave hresp %b", access.address, ahb_hresp));
    if (access.write)
      return;
    if ($isunknown(ahb_hrdata))
      fail($sformatf("read of 0x%03h returned unknown bits %h", access.address, ahb_hrdata));
    reads.push_back(ahb_hrdata);
  endfunction

  // Accesses back to back, each address phase beside the previous data phase
  task automatic bus_pipeline(input access_t list[$], output bit [31:0] reads[$]);
    int waited = 0;
    reads.delete();
    @(posedge hclk);
    #(hclk_period / 4.0);
    bus_address(list[0]);
    foreach (list[i]) begin
      bus_step(waited);
      if (i > 0)
        bus_response(list[i - 1], reads);
      #(hclk_period / 4.0);
      ahb_hwdata = list[i].write ? list[i].data : 32'h0;
      if (i + 1 < list.size())
        bus_address(list[i + 1]);
      else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
      end
    end
    bus_step(waited);
    bus_response(list[list.size() - 1], reads);
    if (waited >= 4000)
      fail($sformatf("bus access to 0x%03h never completed", list[0].address));
  endtask

  task automatic bus_access(input bit write, input bit [11:0] address, input bit [2:0] size,
                            input bit [31:0] data, output bit [31:0] read_data);
    access_t   list[$];
    bit [31:0] reads[$];
    list.push_back('{write, address, size, data});
    bus_pipeline(list, reads);
    read_data = reads.size() != 0 ? reads[0] : 32'h0;
  endtask

  task automatic register_write(input bit [11:0] address, input bit [31:0] value);
    bit [31:0] ignored;
    bus_access(1'b1, address, 3'd2, value, ignored);
    if (address == CARVE)
      carve_register = value;
    if (address == CLAMP)
      clamp_register = value;
  endtask

  task automatic register_read(input bit [11:0] address, output bit [31:0] value);
    bus_access(1'b0, address, 3'd2, 32'h0, value);
  endtask

  task automatic expect_register(input bit [11:0] address, input bit [31:0] value, input string what);
    bit [31:0] seen;
    register_read(address, seen);
    if (seen !== value)
      fail($sformatf("%s: register 0x%03h expected 0x%08h seen 0x%08h", what, address, value, seen));
  endtask

  // Wait for the end of a snapshot transfer
  task automatic await_transfer();
    bit [31:0] status;
    int polls = 0;
    do begin
      register_read(STATUS, status);
      polls++;
    end while (status[1:0] != 0 && polls < 400);
    if (polls >= 400)
      fail("STATUS never showed the snapshot transfer complete");
  endtask

  // Registers to the core, applied at the next header
  task automatic configure(input bit [31:0] carve, input bit [31:0] clamp);
    snapshot value = new(carve, clamp);
    register_write(CARVE, carve);
    register_write(CLAMP, clamp);
    register_write(CTRL, 32'h1);
    await_transfer();
    model.deliver(value);
  endtask

  // =========================================================================
  // Resets
  // =========================================================================

  function automatic void core_reset_begin(bit keep_source);
    core_in_reset = 1;
    core_reset_edges = 0;
    valid_reset_failed = 0;
    model.reset_core();
    expected.delete();
    evict_count = 0;
    head_valid_cycle = -1;
    pixel_beats_seen = 0;
    headers_seen = 0;
    evictions_seen = 0;
    stalls_sure = 0;
    stalls_unsure = 0;
    if (!keep_source) begin
      source_queue.delete();
      offering = 0;
      pix_tvalid = 1'b0;
    end
  endfunction

  // The core fetches the register contents once it leaves reset
  function automatic void core_reset_end();
    snapshot value = new(carve_register, clamp_register);
    model.deliver(value);
  endfunction

  // Both pulses start clear of an edge, so that edge counts are unambiguous
  task automatic pulse_core_reset(input int cycles, input bit keep_source = 0);
    #(clk_period * 0.37);
    rst_n = 1'b0;
    core_reset_begin(keep_source);
    #(cycles * clk_period);
    rst_n = 1'b1;
    core_reset_end();
  endtask

  task automatic pulse_fabric_reset(input int cycles);
    #(hclk_period * 0.29);
    hresetn = 1'b0;
    carve_register = CARVE_DEFAULT;
    clamp_register = CLAMP_DEFAULT;
    #(cycles * hclk_period);
    hresetn = 1'b1;
  endtask

  task automatic await_ready(input int limit = 4000);
    int waited = 0;
    while (pix_tready !== 1'b1 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("pix_tready did not rise within %0d cycles", limit));
  endtask

  task automatic start_up(input int core_cycles, input int fabric_cycles);
    rst_n = 1'b0;
    hresetn = 1'b0;
    judging = 0;
    fork
      #(fabric_cycles * hclk_period + 0.11) hresetn = 1'b1;
      #(core_cycles * clk_period + 0.05) rst_n = 1'b1;
    join
    core_reset_end();
    repeat (4)
      @(posedge clk);
    judging = 1;
    await_ready();
  endtask

  // =========================================================================
  // Traffic helpers
  // =========================================================================

  function automatic void queue_beat(bit [319:0] data, bit user, bit last, bit probe = 0, bit [1:0] mark = 0,
                                    bit [3:0] pause = 0);
    beat_t beat;
    beat.data = data;
    beat.user = user;
    beat.last = last;
    beat.probe = probe;
    beat.mark = mark;
    beat.pause = pause;
    source_queue.push_back(beat);
  endfunction

  function automatic void queue_header(camera view, int frame, bit [1:0] mark = 0);
    queue_beat(view.build(frame), 1'b1, 1'b0, 1'b0, mark);
  endfunction

  function automatic void queue_pixels(bit [159:0] first, bit [159:0] second, bit last = 0, bit probe = 0);
    queue_beat({second, first}, 1'b0, last, probe);
  endfunction

  function automatic void random_evidence(output int evidence[CLASSES]);
    for (int c = 0; c < CLASSES; c++)
      evidence[c] = dice.between(-70, 70);
  endfunction

  function automatic camera directed_view(real x, real y, real z);
    camera view = new();
    view.place(x, y, z);
    return view;
  endfunction

  function automatic bit [159:0] aimed_pixel(camera view, bit [29:0] brick, int position, int evidence[CLASSES]);
    int u;
    int v;
    int depth;
    int x = 2 * int'(brick[10:0]) + (position & 1);
    int y = 2 * int'(brick[21:11]) + ((position >> 1) & 1);
    int z = 2 * int'(brick[29:22]) + ((position >> 2) & 1);
    if (!view.aim(x, y, z, u, v, depth))
      fail($sformatf("bench cannot aim at voxel (%0d, %0d, %0d)", x, y, z));
    return pixel_bits(evidence, depth, u, v);
  endfunction

  function automatic bit [159:0] aimed_random(camera view, bit [29:0] brick, int position);
    int evidence[CLASSES];
    random_evidence(evidence);
    return aimed_pixel(view, brick, position, evidence);
  endfunction

  // Frame of a scene in raster order, two pixels a beat
  function automatic void queue_frame(camera view, scene world, int frame, int width, int height, bit [1:0] mark = 0);
    queue_header(view, frame, mark);
    for (int v = 0; v < height; v++)
      for (int u = 0; u < width; u += 2)
        queue_pixels(world.pixel(view, u, v), world.pixel(view, u + 1, v), v == height - 1 && u == width - 2);
  endfunction

  task automatic await_results(input int limit = 20000);
    quiet_result_cycles = 0;
    while ((expected.size() != 0 || source_queue.size() != 0 || offering) && quiet_result_cycles < limit)
      @(posedge clk);
    if (quiet_result_cycles >= limit)
      fail($sformatf("no result for %0d cycles with %0d beats outstanding (oldest beat %0d) and %0d waiting at the source",
                     limit, expected.size(), expected.size() != 0 ? expected[0].number : -1, source_queue.size()));
  endtask

  task automatic await_source(input int limit = 200000);
    int waited = 0;
    while ((source_queue.size() != 0 || offering) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("the source still held %0d beats after %0d cycles", source_queue.size(), limit));
  endtask

  // Every brick touched before the barrier must leave through the eviction port
  task automatic await_flush(input int barrier, input int limit = 60000);
    int waited = 0;
    while (model.unflushed(barrier, 0) != 0 && waited < limit) begin
      repeat (128)
        @(posedge clk);
      waited += 128;
    end
    void'(model.unflushed(barrier, 1));
    repeat (64)
      @(posedge clk);
  endtask

  // Flush write, with the marker's window of beats given to the model
  task automatic place_marker();
    int low = model.beats;
    register_write(CTRL, 32'h2);
    await_transfer();
    model.place_marker(low, model.beats);
  endtask

  task automatic flush(input bit wait_for_evictions = 1);
    int barrier = model.beats;
    place_marker();
    if (wait_for_evictions)
      await_flush(barrier);
  endtask

  task automatic check_counters();
    bit [31:0] value;
    register_read(BEATS, value);
    if (value != pixel_beats_seen)
      fail($sformatf("BEATS expected %0d seen %0d", pixel_beats_seen, value));
    register_read(HEADERS, value);
    if (value != headers_seen)
      fail($sformatf("HEADERS expected %0d seen %0d", headers_seen, value));
    register_read(EVICTIONS, value);
    if (value != evictions_seen)
      fail($sformatf("EVICTIONS expected %0d seen %0d", evictions_seen, value));
    register_read(STALLS, value);
    if (value < stalls_sure || value > stalls_sure + stalls_unsure)
      fail($sformatf("STALLS expected %0d (up to %0d more) seen %0d", stalls_sure, stalls_unsure, value));
    register_read(OUTSIDE, value);
    if (value != model.outside)
      fail($sformatf("OUTSIDE expected %0d seen %0d", model.outside, value));
  endtask

  // Drain, flush every brick, and compare the counters
  task automatic finish_traffic();
    await_results();
    result_stop = 0;
    evict_stop = 0;
    result_ready_percent = 100;
    evict_ready_percent = 100;
    flush();
    if (model.resident() != 0)
      foreach (model.histories[brick])
        if (model.histories[brick].latest_start() < model.histories[brick].updates.size()) begin
          fail($sformatf("%s still holds updates after the final flush", brick_text(brick)));
          break;
        end
    check_counters();
  endtask

  // =========================================================================
  // Run: workload
  // =========================================================================

  // Bricks that each frame touches, and those never touched before
  function automatic void scene_statistics(bit [31:0] carve, bit [31:0] clamp);
    fusion_model  trial = new();
    bit           known[bit [29:0]];
    bit           frame_bricks[bit [29:0]];
    int           fresh = 0;
    int           pixels = 0;
    int           frame = -1;
    snapshot      value = new(carve, clamp);
    trial.deliver(value);
    foreach (source_queue[i]) begin
      beat_record record = trial.accept(source_queue[i].data, source_queue[i].user, source_queue[i].last);
      trial.histories.delete();
      if (source_queue[i].user || i == source_queue.size() - 1) begin
        if (frame >= 0)
          $display("scene: frame %0d touches %0d bricks, %0d of them new, %0.3f new a pixel",
                   frame, frame_bricks.num(), fresh, pixels == 0 ? 0.0 : real'(fresh) / pixels);
        frame_bricks.delete();
        fresh = 0;
        pixels = 0;
        frame++;
        continue;
      end
      pixels += 2;
      foreach (record.entries[e]) begin
        bit [29:0] brick = brick_of(record.entries[e].key);
        frame_bricks[brick] = 1;
        if (!known.exists(brick)) begin
          known[brick] = 1;
          fresh++;
        end
      end
    end
    $display("scene: %0d bricks in all", known.num());
  endfunction

  task automatic run_workload();
    scene   world = new(11);
    camera  view = new();
    int     frames = 10;
    int     width = 96;
    int     height = 48;
    real    shift = 11.0;
    real    pixels_per_cycle;
    longint first_cycle;

    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("width=%d", width));
    void'($value$plusargs("height=%d", height));
    void'($value$plusargs("shift=%f", shift));
    world.set_room(960.0, 900.0, 40.0, 1110.0, 1400.0, 90.0);
    world.add_box(1095.0, 1000.0, 40.0, 1110.0, 1030.0, 70.0, 5);
    world.add_box(1090.0, 1090.0, 40.0, 1100.0, 1105.0, 55.0, 6);
    world.add_box(1098.0, 1160.0, 40.0, 1110.0, 1200.0, 80.0, 7);
    view.fx = 132.0;
    view.fy = 132.0;
    view.cx = width / 2.0;
    view.cy = height / 2.0;

    // camera facing the x axis, sliding along y
    for (int frame = 0; frame < frames; frame++) begin
      view.place(1058.0 + 4.0 * $sin(0.7 * frame), 960.0 + shift * frame, 60.0);
      view.look(0.0, 0.30);
      queue_frame(view, world, frame, width, height, frame == 0 ? 2'd1 : 2'd0);
    end
    source_queue[source_queue.size() - 1].mark = 2'd2;
    if ($test$plusargs("scene_stats")) begin
      scene_statistics(CARVE_DEFAULT, CLAMP_DEFAULT);
      if ($test$plusargs("scene_only"))
        conclude();
    end
    first_cycle = cycle;
    await_source(2000000);
    measuring = 0;
    await_results();
    $display("workload: %0d cycles, %0d beats in the window, %0d stall cycles, largest latency %0d over %0d unstalled beats",
             cycle - first_cycle, window_beats, window_stalls, latency_largest, latency_beats);
    finish_traffic();

    pixels_per_cycle = window_cycles == 0 ? 0.0 : 2.0 * window_pixel_beats / window_cycles;
    $display("FIGURE pixels_per_lane_cycle %0.4f", pixels_per_cycle / vfu_pkg::LANES);
    $display("FIGURE stall_share %0.4f", window_beats == 0 ? 0.0 : real'(window_stalls) / (window_stalls + window_beats));
    $display("FIGURE split_rate %0.4f", model.pixel_beats == 0 ? 0.0 : real'(model.split_beats) / model.pixel_beats);
    $display("FIGURE allocation_rate %0.4f", model.pixel_beats == 0 ? 0.0 : real'(model.evictions) / (2.0 * model.pixel_beats));
    $display("FIGURE evicted_bricks %0d", model.evictions);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // =========================================================================
  // Run: latency
  // =========================================================================

  // Bricks whose lane is fixed by their slice, so that no two lanes of one
  // slice meet on a bank.
  function automatic bit [29:0] latency_brick(int index, int bz);
    int slice = index % 8;
    int lane = slice < 4 ? 0 : 1;
    return brick_in(slice, lane, (index * 37) % 128, 750, 750, bz);
  endfunction

  // Traffic sent twice: first to allocate its bricks, whose initialization
  // words can close a bank (a stall event that the ports do not show), then
  // with every beat held to the bound.
  task automatic latency_phase(bit [319:0] beats[$], int gap, string name, bit [3:0] pauses[$]);
    for (int pass = 0; pass < 2; pass++) begin
      latency_enforced = pass == 1;
      source_gap = gap;
      foreach (beats[i])
        queue_beat(beats[i], 1'b0, 1'b0, 1'b0, 2'd0, i < pauses.size() ? pauses[i] : 4'd0);
      await_results();
      repeat (64)
        @(posedge clk);
    end
    latency_enforced = 0;
    source_gap = 0;
    $display("latency: %s, largest so far %0d cycles over %0d unstalled beats", name, latency_largest, latency_beats);
  endtask

  // Bricks in sets that latency_brick never uses (its sets of slice s all
  // have the low bits 5s mod 8), so that every miss finds an invalid way
  function automatic bit [29:0] allocation_brick(int index, int bz);
    int slice = index % 8;
    int lane = slice < 4 ? 0 : 1;
    int set = 8 * ((index / 8) % 16) + (5 * slice + 4) % 8;
    return brick_in(slice, lane, set, 750, 750, bz);
  endfunction

  // Beats whose hits allocate, sent with 15 idle cycles before each one, so
  // that a slice takes a miss at most every 48 cycles. The allocator is then
  // idle and no initialization word is pending at any miss, and the beat
  // meets no stall event. The same beats then run again on resident bricks.
  task automatic allocation_phase(camera view, int count);
    bit [319:0] beats[$];
    int         allocating_before = allocating_beats;
    int         resident_before = resident_largest;

    // every third beat pairs a new brick with the one allocated a beat earlier
    for (int i = 0; i < count; i++) begin
      bit [159:0] second = i % 3 == 2 ? aimed_random(view, allocation_brick(i - 1, 53), 2)
                                      : aimed_random(view, allocation_brick(i + 3, 54), 4 + i % 4);
      beats.push_back({second, aimed_random(view, allocation_brick(i, 53), i % 8)});
    end

    latency_enforced = 1;
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1)
        resident_largest = 0;
      foreach (beats[i])
        queue_beat(beats[i], 1'b0, 1'b0, 1'b0, 2'd0, 4'd15);
      await_results();
      repeat (64)
        @(posedge clk);
    end
    latency_enforced = 0;

    $display("latency: allocating beats, largest %0d cycles over %0d, the same beats resident %0d cycles",
             allocating_largest, allocating_beats - allocating_before, resident_largest);
    if (resident_before > resident_largest)
      resident_largest = resident_before;
    if (allocating_beats - allocating_before < count)
      fail($sformatf("only %0d of %0d beats that allocate met no stall and showed a new brick",
                     allocating_beats - allocating_before, count));
  endtask

  function automatic int queue_of(bit [32:0] key);
    bit [29:0] brick = brick_of(key);
    return vfu_pkg::LANES * slice_of(brick) + (vfu_pkg::LANES == 2 ? lane_of(brick) : 0);
  endfunction

  // Beat whose carve samples give one lane queue exactly four updates, and
  // no queue more, while both hits fall beyond the top of the window
  function automatic bit sample_beat(camera view, int queue, output bit [319:0] data, inout int attempts);
    while (attempts < 400000) begin
      bit [159:0] pixel[2];
      bit [32:0]  keys[$];
      int         load[16];
      bit         landed = 0;
      bit         fits = 1;
      int         u = dice.between(600, 936);
      int         v = dice.between(600, 936);
      int         depth = dice.between(112 * 256, 116 * 256);
      attempts++;
      for (int p = 0; p < 2; p++) begin
        int evidence[CLASSES];
        pixel_path path;
        random_evidence(evidence);
        pixel[p] = pixel_bits(evidence, depth + dice.between(-64, 64), u + dice.between(-6, 6), v + dice.between(-6, 6));
        path = view.geometry.lift(pixel[p][147:136], pixel[p][159:148], pixel[p][135:120], 7);
        landed |= path.hit_inside;
        foreach (path.samples[k])
          keys.push_back(path.samples[k]);
      end
      if (landed)
        continue;
      keys = keys.unique();
      foreach (load[i])
        load[i] = 0;
      foreach (keys[k])
        load[queue_of(keys[k])]++;
      foreach (load[i])
        if (load[i] > 4)
          fits = 0;
      if (fits && load[queue] == 4) begin
        data = {pixel[1], pixel[0]};
        return 1;
      end
    end
    return 0;
  endfunction

  // Pixel too close for carve samples whose hit lies in a given lane queue
  function automatic bit [159:0] near_hit(camera view, int queue, inout int attempts);
    while (attempts < 400000) begin
      int evidence[CLASSES];
      bit [159:0] pixel;
      pixel_path path;
      attempts++;
      random_evidence(evidence);
      pixel = pixel_bits(evidence, dice.between(256, 511), dice.between(0, 1535), dice.between(0, 1535));
      path = view.geometry.lift(pixel[147:136], pixel[159:148], pixel[135:120], 7);
      if (path.hit_inside && path.samples.size() == 0 && queue_of(path.hit_key) == queue)
        return pixel;
    end
    fail($sformatf("bench found no near hit for lane queue %0d", queue));
    return '0;
  endfunction

  task automatic run_latency();
    camera      view = directed_view(1600.0, 1488.0, 36.0);
    bit [319:0] beats[$];
    bit [3:0]   none[$];
    int         runs = 12;
    bit [159:0] idle = pixel_bits('{default: 0}, 0, 0, 0);

    void'($value$plusargs("runs=%d", runs));
    configure(carve_value(1, 0, 8), CLAMP_DEFAULT);
    queue_header(view, 1);
    await_results();

    for (int i = 0; i < 64; i++)
      beats.push_back({aimed_random(view, latency_brick(i + 3, 50), 6), aimed_random(view, latency_brick(i, 50), 5)});
    latency_largest = 0;
    latency_beats = 0;
    latency_phase(beats, 60, "sparse beats", none);

    // hit and carve sample of both pixels in one lane, beat after beat
    beats.delete();
    for (int r = 0; r < runs; r++) begin
      bit [29:0] brick = latency_brick(r, 50 + r % 3);
      for (int beat = 0; beat < 6; beat++)
        beats.push_back({aimed_random(view, brick, 6 + (beat & 1)), aimed_random(view, brick, 4 + (beat & 1))});
      for (int gap = 0; gap < 24; gap++)
        beats.push_back({idle, idle});
    end
    latency_phase(beats, 0, "hit and sample in one lane", none);

    // dense traffic spread over the slices
    beats.delete();
    for (int i = 0; i < 160; i++)
      beats.push_back({aimed_random(view, latency_brick(i + 1, 52), 4 + (i + 1) % 4),
                       aimed_random(view, latency_brick(i, 51), 4 + i % 4)});
    latency_phase(beats, 0, "dense beats", none);

    // A hit behind three beats of carve samples in its lane, one idle cycle
    // later, must still count the samples ahead of it.
    begin
      camera      high = directed_view(1600.0, 1488.0, 400.0);
      bit [3:0]   pauses[$];
      bit [319:0] data;
      int         attempts = 0;
      configure(carve_value(7, 0, 8), CLAMP_DEFAULT);
      queue_header(high, 2);
      await_results();
      beats.delete();
      for (int q = 0; q < vfu_pkg::SLICES * vfu_pkg::LANES; q++) begin
        for (int a = 0; a < 3; a++) begin
          if (!sample_beat(high, q, data, attempts))
            fail($sformatf("bench found no beat of four carve samples for lane queue %0d", q));
          beats.push_back(data);
          pauses.push_back(4'd0);
        end
        beats.push_back({idle, near_hit(high, q, attempts)});
        pauses.push_back(4'd1);
        for (int gap = 0; gap < 24; gap++) begin
          beats.push_back({idle, idle});
          pauses.push_back(4'd0);
        end
      end
      latency_phase(beats, 0, "hit behind samples after an idle cycle", pauses);
    end

    configure(carve_value(0, 0, 8), CLAMP_DEFAULT);
    queue_header(view, 3);
    await_results();
    allocation_phase(view, 48);

    if (latency_beats < 100)
      fail($sformatf("only %0d beats met no stall, too few to judge the latency", latency_beats));
    $display("latency: resident beats at most %0d cycles over %0d, allocating beats at most %0d cycles over %0d",
             resident_largest, resident_beats, allocating_largest, allocating_beats);
    $display("FIGURE latency_cycles %0d", latency_largest);
    finish_traffic();
  endtask

  // =========================================================================
  // Run: table
  // =========================================================================

  function automatic bit [159:0] no_return();
    int evidence[CLASSES];
    random_evidence(evidence);
    return pixel_bits(evidence, 0, 0, 0);
  endfunction

  function automatic void queue_idle(int beats);
    repeat (beats)
      queue_pixels(no_return(), no_return());
  endfunction

  // Port-level forms of the directed tests of the protocol model
  task automatic protocol_cases(camera view);
    bit [29:0] way[4];
    bit [29:0] twin;
    bit [29:0] brick;

    // P1: twin into a set of recently hit bricks, then a fourth lane 0 key
    for (int gap = 1; gap <= 4; gap++) begin
      for (int w = 0; w < 4; w++)
        way[w] = brick_in(0, 0, 20 + gap, 750, 750, 50 + w);
      twin = {way[0][29:11], way[0][10:0] + 11'd8};
      for (int round = 0; round < 2; round++)
        for (int w = 0; w < 3; w++)
          queue_pixels(aimed_random(view, way[w], round), no_return());
      queue_pixels(aimed_random(view, twin, 0), no_return());
      queue_idle(gap - 1);
      queue_pixels(aimed_random(view, way[3], 0), no_return());
      queue_pixels(aimed_random(view, twin, 0), aimed_random(view, way[0], 1));
      await_results();
    end

    // P4: second update on the next cycle, third two cycles later
    brick = brick_in(1, 0, 60, 750, 750, 50);
    queue_pixels(aimed_random(view, brick, 4), no_return());
    queue_pixels(aimed_random(view, brick, 4), no_return());
    queue_idle(1);
    queue_pixels(aimed_random(view, brick, 4), no_return());
    await_results();

    // P5: twin into a full set while the original key is updated
    for (int offset = 0; offset < 4; offset++) begin
      for (int w = 0; w < 4; w++)
        way[w] = brick_in(2, 0, 30 + offset, 750, 750, 50 + w);
      twin = {way[0][29:11], way[0][10:0] + 11'd8};
      for (int w = 0; w < 4; w++)
        queue_pixels(aimed_random(view, way[w], 2), no_return());
      queue_idle(4);
      queue_pixels(aimed_random(view, twin, 3), offset == 0 ? aimed_random(view, way[0], 3) : no_return());
      queue_idle(offset == 0 ? 0 : offset - 1);
      if (offset != 0)
        queue_pixels(aimed_random(view, way[0], 3), no_return());
      await_results();
    end

    // P6: one voxel two cycles apart, with another brick on that bank between
    brick = brick_in(3, 0, 70, 750, 750, 50);
    twin = brick_in(3, 1, 71, 750, 750, 51);
    queue_pixels(aimed_random(view, brick, 5), no_return());
    queue_idle(1);
    queue_pixels(aimed_random(view, brick, 5), no_return());
    queue_pixels(aimed_random(view, brick, 5), no_return());
    queue_pixels(aimed_random(view, twin, 5), no_return());
    queue_pixels(aimed_random(view, brick, 5), no_return());
    await_results();

    // P7: two, then three updates to one voxel in consecutive cycles
    brick = brick_in(4, 0, 80, 750, 750, 50);
    repeat (2)
      queue_pixels(aimed_random(view, brick, 2), no_return());
    queue_idle(3);
    repeat (3)
      queue_pixels(aimed_random(view, brick, 2), no_return());
    await_results();
  endtask

  // =========================================================================
  // Replacement policy
  // =========================================================================

  // Sixty-two full sets leave eight bricks of the slice free, more than the
  // sweeper keeps in reserve, so no sweep clears a reference bit or takes a
  // brick while the sets are followed.
  localparam int POLICY_SETS  = 62;
  localparam int POLICY_STEPS = 13;

  // A step is a miss of a new brick into every followed set (0), or hits on
  // resident bricks picked by a mask over their order of arrival. Once the
  // sets are full, two misses take the first way with a clear reference bit
  // and four find every bit set. The last three of these come after victims
  // in three different ways, so each bit of the last victim is seen at 0
  // and at 1.
  localparam int POLICY_PLAN[POLICY_STEPS] = '{0, 0, 0, 0, 0, 0, 1, 0, 0, 7, 0, 7, 0};

  function automatic bit [29:0] policy_brick(int set, int arrival);
    return brick_in(0, 0, set, 750, 750, 40 + arrival);
  endfunction

  // Every eviction must come from a miss of this step into a full set, and
  // must be the victim that the set's reference bits and last victim name.
  task automatic policy_step(camera view, set_policy sets[$], int mask, int arrival);
    bit [159:0] pixels[$];
    bit [29:0]  added[int];
    bit [29:0]  victims[int];
    int         expected = 0;
    int         waited = 0;

    departed.delete();
    foreach (sets[i]) begin
      if (sets[i].lost)
        continue;
      if (mask == 0) begin
        added[i] = policy_brick(sets[i].index, arrival);
        pixels.push_back(aimed_random(view, added[i], dice.below(8)));
        if (sets[i].full())
          expected++;
      end
      else
        for (int age = 0; age < 4; age++)
          if (mask[age]) begin
            pixels.push_back(aimed_random(view, sets[i].resident[age], dice.below(8)));
            sets[i].hit(sets[i].resident[age]);
          end
    end

    // The sets take their turns in a new order every step, so that the time
    // from one lookup of a set to the next is not the same each time
    for (int p = pixels.size() - 1; p > 0; p--) begin
      int         other = dice.below(p + 1);
      bit [159:0] held = pixels[p];
      pixels[p] = pixels[other];
      pixels[other] = held;
    end
    for (int p = 0; p < pixels.size(); p += 2)
      queue_pixels(pixels[p], p + 1 < pixels.size() ? pixels[p + 1] : no_return());
    await_results();
    while (departed.size() < expected && waited < 6000) begin
      @(posedge clk);
      waited++;
    end
    repeat (16)
      @(posedge clk);

    foreach (departed[e]) begin
      bit [29:0] brick = departed[e];
      int        owner = set_of(brick) - sets[0].index;
      if (slice_of(brick) != 0 || owner < 0 || owner >= sets.size() || mask != 0) begin
        fail($sformatf("%s evicted with no miss of this step into its set", brick_text(brick)));
        continue;
      end
      if (sets[owner].lost)
        continue;
      if (victims.exists(owner))
        fail($sformatf("one miss into set %0d of slice 0 evicted %s and %s", sets[owner].index,
                       brick_text(victims[owner]), brick_text(brick)));
      victims[owner] = brick;
    end
    if (mask != 0)
      return;

    foreach (added[i]) begin
      string problem = sets[i].miss(added[i], victims.exists(i), victims.exists(i) ? victims[i] : '0);
      if (problem != "") begin
        fail($sformatf("miss of %s into set %0d of slice 0: %s", brick_text(added[i]), sets[i].index, problem));
        sets[i].lost = 1;
      end
    end
  endtask

  // Two hits a beat on one bank, from eight bricks in turn, keep the bank
  // busy with reads, so its write buffer fills and must drain before a read.
  // The allocations between them leave initialization words waiting on the
  // bank as well.
  task automatic bank_bursts(camera view);
    bit [29:0] bricks[8];
    int        fresh = 0;

    foreach (bricks[k]) begin
      bricks[k] = brick_in(0, 0, k, 750, 750, 60);
      queue_pixels(aimed_random(view, bricks[k], k), no_return());
    end
    await_results();

    for (int bank = 0; bank < 8; bank++)
      for (int beat = 0; beat < 12; beat++) begin
        queue_pixels(aimed_random(view, bricks[(2 * beat) % 8], bank),
                     aimed_random(view, bricks[(2 * beat + 1) % 8], bank));
        if (beat % 3 == 2)
          queue_pixels(aimed_random(view, brick_in(0, 0, 8 + fresh++, 750, 750, 61), dice.below(8)), no_return());
      end
    await_results();
  endtask

  // Every set of slice 0 is followed in one of three groups, each from a
  // core reset
  task automatic replacement_policy(camera view, int frame);
    for (int first = 0; first < vfu_pkg::SETS; first += POLICY_SETS) begin
      set_policy sets[$];
      int        arrival = 0;

      pulse_core_reset(CORE_RESET_CYCLES);
      await_ready();
      queue_header(view, frame + first);
      for (int set = first; set < first + POLICY_SETS && set < vfu_pkg::SETS; set++) begin
        set_policy followed = new(set);
        sets.push_back(followed);
      end

      policy_watch = 1;
      foreach (POLICY_PLAN[step]) begin
        policy_step(view, sets, POLICY_PLAN[step], arrival);
        if (POLICY_PLAN[step] == 0)
          arrival++;
      end
      policy_watch = 0;
      $display("table: sets %0d to %0d of slice 0 followed", first, sets[sets.size() - 1].index);
    end

    $display("table: one bank read and written from eight bricks");
    bank_bursts(view);
  endtask

  // =========================================================================
  // Hit limit
  // =========================================================================

  // Hit updates of the beats still owed a result that go to one lane queue
  function automatic int hits_owed(int queue);
    int count = 0;
    foreach (expected[i])
      for (int p = 0; p < 2; p++)
        if (expected[i].hit[p] != null && queue_of(expected[i].key[p]) == queue &&
            !(p == 1 && expected[i].hit[0] == expected[i].hit[1]))
          count++;
    return count;
  endfunction

  // A set-conflict miss whose victim meets a full eviction path stops its
  // lane while evict_ready is held low. Dispatch must then send the lane no
  // more than HIT_LIMIT hits in all, so a gapless stream of one-hit beats
  // stops at the pixel port after exactly HIT_LIMIT hits, less those already
  // owed, plus the FRONT_BEATS beats that fill the front end. Needs carve
  // samples off and an empty map.
  task automatic hit_limit_episode(camera view, int slice, string run);
    int        queue = vfu_pkg::LANES * slice;
    bit [29:0] hits[4];
    int        tries = 0;
    int        owed;
    int        first;
    int        accepted;
    int        allowed;
    int        waited;
    int        gap = source_gap;

    source_gap = 0;
    for (int w = 0; w < 4; w++)
      hits[w] = brick_in(slice, 0, 100, 750, 750, 50 + w);
    queue_pixels(aimed_random(view, hits[0], 0), aimed_random(view, hits[1], 0));
    queue_pixels(aimed_random(view, hits[2], 0), aimed_random(view, hits[3], 0));
    for (int set = 101; set < 107; set++)
      for (int w = 0; w < 4; w += 2)
        queue_pixels(aimed_random(view, brick_in(slice, 0, set, 750, 750, 50 + w), 1),
                     aimed_random(view, brick_in(slice, 0, set, 750, 750, 51 + w), 1));
    await_results();

    // each miss into a full set sends a victim into the held path
    evict_stop = 1;
    do begin
      queue_pixels(aimed_random(view, brick_in(slice, 0, 101 + tries, 750, 750, 54), 2), no_return());
      tries++;
      waited = 0;
      while ((expected.size() != 0 || source_queue.size() != 0 || offering) && waited < 400) begin
        @(posedge clk);
        waited++;
      end
    end while (expected.size() == 0 && tries < 6);
    if (expected.size() == 0) begin
      fail($sformatf("%s: lane queue %0d never stopped on a set-conflict eviction with evict_ready low", run, queue));
      evict_stop = 0;
      source_gap = gap;
      return;
    end

    owed = hits_owed(queue);
    first = model.beats;
    for (int beat = 0; beat < 3 * vfu_pkg::HIT_LIMIT; beat++)
      queue_pixels(aimed_random(view, hits[beat % 4], beat % 8), no_return());
    waited = 0;
    while (ready_low_edges < 64 && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    accepted = model.beats - first;
    allowed = vfu_pkg::HIT_LIMIT - owed + FRONT_BEATS;
    if (accepted > allowed)
      fail($sformatf("%s: lane queue %0d, stopped on an eviction with %0d hits owed, took %0d one-hit beats, %0d more than the limit of %0d hits allows",
                     run, queue, owed, accepted, accepted - allowed, vfu_pkg::HIT_LIMIT));
    else if (accepted < allowed)
      fail($sformatf("%s: lane queue %0d, stopped on an eviction with %0d hits owed, took only %0d one-hit beats before the pixel port stopped, %0d expected at the hit limit",
                     run, queue, owed, accepted, allowed));
    else
      hit_limit_held[queue]++;
    $display("%s: lane queue %0d took %0d one-hit beats behind a set-conflict eviction (%0d hits owed, %0d misses to stop it)",
             run, queue, accepted, owed, tries);

    evict_stop = 0;
    await_results();
    source_gap = gap;
  endtask

  // Lane queues held at their hit limit in this run, at least one
  function automatic void report_hit_limit(string run);
    string text = "";
    int    total = 0;
    for (int q = 0; q < vfu_pkg::SLICES * vfu_pkg::LANES; q++) begin
      text = {text, $sformatf(" %0d", hit_limit_held[q])};
      total += hit_limit_held[q];
    end
    $display("%s: lane queues 0 to %0d held at the hit limit:%s", run, vfu_pkg::SLICES * vfu_pkg::LANES - 1, text);
    if (total == 0)
      fail($sformatf("%s: no lane queue was seen held at its limit of %0d hits", run, vfu_pkg::HIT_LIMIT));
  endfunction

  task automatic run_table();
    camera view = directed_view(1600.0, 1488.0, 36.0);
    bit [29:0] first;
    bit [29:0] second;
    bit [29:0] crowd[$];
    int evidence[CLASSES];

    configure(carve_value(0, 0, 8), CLAMP_DEFAULT);
    queue_header(view, 3);

    $display("table: twin keys");
    first = brick_in(2, 0, 5, 750, 750, 50);
    second = {first[29:11], first[10:0] + 11'd8};
    if (lane_of(second) != 1 || set_of(second) != 5 || slice_of(second) != 2 || tag_of(second)[18:0] != tag_of(first)[18:0])
      fail("bench twin keys are not twins");
    for (int beat = 0; beat < 8; beat++)
      queue_pixels(aimed_random(view, first, beat % 3), aimed_random(view, second, beat % 3));
    await_results();

    $display("table: simultaneous misses in both lanes");
    for (int pair = 0; pair < 4; pair++) begin
      first = brick_in(4 + pair % 2, 0, pair < 2 ? 5 + pair : 9, 750, 750, 50);
      second = brick_in(4 + pair % 2, 1, pair < 2 ? 9 + pair : 9, 750, 750, 51);
      for (int beat = 0; beat < 3; beat++)
        queue_pixels(aimed_random(view, first, beat == 2 ? 3 : 1), aimed_random(view, second, beat == 2 ? 2 : 7));
    end
    await_results();

    $display("table: both lanes of one slice finish together");
    first = brick_in(6, 0, 20, 750, 750, 50);
    second = brick_in(6, 1, 40, 750, 750, 50);
    for (int beat = 0; beat < 10; beat++)
      queue_pixels(aimed_random(view, first, 1), aimed_random(view, second, 6));
    await_results();

    $display("table: full set of recently hit bricks");
    crowd.delete();
    for (int way = 0; way < 5; way++)
      crowd.push_back(brick_in(3, way % 2, 77, 750, 750, 50 + way));
    for (int round = 0; round < 3; round++)
      for (int way = 0; way < 4; way += 2)
        queue_pixels(aimed_random(view, crowd[way], round), aimed_random(view, crowd[way + 1], round));
    queue_pixels(aimed_random(view, crowd[4], 0), aimed_random(view, crowd[0], 5));
    for (int round = 0; round < 4; round++)
      queue_pixels(aimed_random(view, crowd[(round + 4) % 5], 2), aimed_random(view, crowd[(round + 2) % 5], 7));
    await_results();

    $display("table: set-conflict victim with an update in flight");
    crowd.delete();
    for (int way = 0; way < 5; way++)
      crowd.push_back(brick_in(1, 0, 33, 750, 750, 50 + way));
    queue_pixels(aimed_random(view, crowd[0], 0), aimed_random(view, crowd[1], 0));
    queue_pixels(aimed_random(view, crowd[2], 0), aimed_random(view, crowd[3], 0));
    queue_pixels(aimed_random(view, crowd[4], 0), aimed_random(view, crowd[3], 1));
    queue_pixels(aimed_random(view, crowd[3], 2), aimed_random(view, crowd[0], 3));
    await_results();

    $display("table: protocol model counterexamples");
    protocol_cases(view);

    $display("table: brick with one written voxel");
    first = brick_in(0, 1, 100, 750, 750, 52);
    random_evidence(evidence);
    queue_pixels(aimed_pixel(view, first, 6, evidence), pixel_bits(evidence, 0, 0, 0));
    await_results();
    flush();

    $display("table: pointer reuse in one slice");
    crowd.delete();
    for (int index = 0; index < 320; index++)
      crowd.push_back(brick_in(7, index % 2, (index / 2) % 128, 750, 750, 50 + index / 256));
    for (int index = 0; index < 320; index += 2)
      queue_pixels(aimed_random(view, crowd[index], index % 8), aimed_random(view, crowd[index + 1], (index + 3) % 8));
    for (int index = 0; index < 64; index += 2)
      queue_pixels(aimed_random(view, crowd[index], 1), aimed_random(view, crowd[index + 1], 2));
    await_results();
    flush();

    // Two bricks in most sets of every slice take every brick number in
    // use at the flush, and each key must then allocate again.
    $display("table: every brick number through a flush");
    crowd.delete();
    for (int index = 0; index < 240; index++)
      for (int slice = 0; slice < 8; slice++)
        crowd.push_back(brick_in(slice, index % 2, index / 2, 750, 750, 50));
    for (int round = 0; round < 2; round++) begin
      for (int index = 0; index < crowd.size(); index += 2)
        queue_pixels(aimed_random(view, crowd[index], (index + round) % 8),
                     aimed_random(view, crowd[index + 1], (index + 5) % 8));
      await_results();
      flush();
    end

    $display("table: replacement order in slice 0");
    replacement_policy(view, 5);

    $display("table: updates right after a core reset");
    pulse_core_reset(CORE_RESET_CYCLES + 4);
    await_ready();
    queue_header(view, 4);
    for (int index = 0; index < 16; index++)
      queue_pixels(aimed_random(view, crowd[index], index % 8), aimed_random(view, crowd[index + 100], 7 - index % 8));
    finish_traffic();

    $display("table: hits behind a set-conflict eviction in every slice");
    for (int slice = 0; slice < vfu_pkg::SLICES; slice++)
      hit_limit_episode(view, slice, "table");
    finish_traffic();
    report_hit_limit("table");
  endtask

  // =========================================================================
  // Run: victim
  // =========================================================================

  // From a core reset slice 0 takes 251 bricks, which leaves the four free
  // bricks of the sweeper's reserve and the lane's reserved brick. The
  // fillers come first, so the sweeper passes all of them before it reaches
  // the followed sets.
  localparam int VICTIM_FILLERS = 230;
  localparam int VICTIM_FILL    = 251;
  localparam int VICTIM_SETS    = 4;
  localparam int PATH_SET       = 4;
  localparam int BURST_MISSES   = 6;
  localparam int BURST_ALLOWED  = 5;

  function automatic bit [29:0] filler_brick(int index);
    return brick_in(0, 0, 8 + index / 2, 750, 750, 50 + index % 2);
  endfunction

  // Two bricks a beat, in order
  function automatic void queue_pairs(camera view, bit [29:0] bricks[$]);
    for (int i = 0; i + 1 < bricks.size(); i += 2)
      queue_pixels(aimed_random(view, bricks[i], dice.below(8)), aimed_random(view, bricks[i + 1], dice.below(8)));
    if (bricks.size() % 2 == 1)
      queue_pixels(aimed_random(view, bricks[bricks.size() - 1], dice.below(8)), no_return());
  endfunction

  task automatic await_departures(int count, int limit = 2000);
    int waited = 0;
    while (departed.size() < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (16)
      @(posedge clk);
  endtask

  // Departures of one set of slice 0, the others kept in order
  function automatic void take_departures(int set, ref bit [29:0] found[$]);
    bit [29:0] kept[$];
    found.delete();
    foreach (departed[e])
      if (slice_of(departed[e]) == 0 && set_of(departed[e]) == set)
        found.push_back(departed[e]);
      else
        kept.push_back(departed[e]);
    departed = kept;
  endfunction

  function automatic void judge_miss(set_policy set, bit [29:0] brick, string when);
    bit [29:0] found[$];
    string     problem;
    take_departures(set.index, found);
    if (found.size() > 1)
      fail($sformatf("%s: one miss into set %0d of slice 0 evicted %s and %s", when, set.index,
                     brick_text(found[0]), brick_text(found[1])));
    problem = set.miss(brick, found.size() != 0, found.size() != 0 ? found[0] : '0);
    if (problem != "")
      fail($sformatf("%s: miss of %s into set %0d of slice 0: %s", when, brick_text(brick), set.index, problem));
  endfunction

  // Hits on residents of a followed set, then the miss of its next arrival
  function automatic bit [29:0] queue_miss(camera view, set_policy set, int arrival, bit [29:0] hits[$]);
    bit [29:0] brick = policy_brick(set.index, arrival);
    foreach (hits[h])
      set.hit(hits[h]);
    hits.push_back(brick);
    queue_pairs(view, hits);
    return brick;
  endfunction

  // The sweeper restores its reserve with exactly one brick
  task automatic await_sweeper(input string when, output bit [29:0] taken);
    await_departures(departed.size() + 1);
    repeat (200)
      @(posedge clk);
    if (departed.size() != 1)
      fail($sformatf("%s: the pool fell one brick below its reserve and the sweeper evicted %0d bricks, 1 expected",
                     when, departed.size()));
    taken = departed.size() != 0 ? departed[0] : '0;
    departed.delete();
  endtask

  task automatic run_victim();
    camera     view = directed_view(1600.0, 1488.0, 36.0);
    set_policy sets[$];
    bit [29:0] bricks[$];
    bit [29:0] missed[VICTIM_SETS];
    int        arrival[VICTIM_SETS];
    bit [29:0] taken;
    int        filler = 0;
    int        owed;

    configure(carve_value(0, 0, 8), CLAMP_DEFAULT);
    queue_header(view, 1);
    policy_watch = 1;
    departed.delete();

    // Fill
    while (filler < VICTIM_FILLERS)
      bricks.push_back(filler_brick(filler++));
    for (int s = 0; s < VICTIM_SETS; s++) begin
      set_policy followed = new(s);
      sets.push_back(followed);
      for (int a = 0; a < 4; a++) begin
        bricks.push_back(policy_brick(s, a));
        void'(followed.miss(policy_brick(s, a), 0, '0));
      end
      arrival[s] = 4;
    end
    for (int a = 0; a < 4; a++)
      bricks.push_back(policy_brick(PATH_SET, a));
    while (bricks.size() < VICTIM_FILL)
      bricks.push_back(filler_brick(filler++));
    queue_pairs(view, bricks);
    await_results();
    repeat (64)
      @(posedge clk);
    $display("victim: slice 0 holds %0d bricks", VICTIM_FILL);
    if (departed.size() != 0)
      fail($sformatf("%s evicted while slice 0 held %0d bricks, no set was full and the pool held more than its reserve",
                     brick_text(departed[0]), VICTIM_FILL));
    departed.delete();

    // Set-conflict misses with the sweeper idle. Set 3 takes four, each
    // after hits on all its bricks, so that its victims fix the order of
    // its ways.
    for (int s = 0; s < VICTIM_SETS; s++)
      for (int round = 0; round < (s == 3 ? 4 : 1); round++) begin
        bit [29:0] hits[$];
        bit [29:0] brick;
        if (round != 0)
          hits = sets[s].resident;
        brick = queue_miss(view, sets[s], arrival[s]++, hits);
        await_results();
        await_departures(1);
        judge_miss(sets[s], brick, "sweeper idle");
      end
    if (departed.size() != 0)
      fail($sformatf("%s evicted with the sweeper idle and no miss into its set", brick_text(departed[0])));
    departed.delete();

    // One more brick leaves the pool below its reserve, so the sweeper runs
    // and clears the fillers' bits while the sets take their last misses.
    // Set s has the brick of its last miss and its s oldest bricks
    // referenced (set 3 all four), each hit in the beats just before the
    // miss, and at least one clear bit unless every bit is set.
    bricks.delete();
    bricks.push_back(filler_brick(filler++));
    queue_pairs(view, bricks);
    for (int s = 0; s < VICTIM_SETS; s++) begin
      bit [29:0] hits[$];
      for (int r = 0; r < (s == 3 ? 4 : s); r++)
        hits.push_back(sets[s].resident[r]);
      if (s != 3)
        hits.push_back(sets[s].resident[3]);
      missed[s] = queue_miss(view, sets[s], arrival[s]++, hits);
    end
    await_results();
    await_departures(VICTIM_SETS);
    foreach (sets[s])
      judge_miss(sets[s], missed[s], "sweeper running");
    $display("victim: %0d misses judged with the sweeper running", VICTIM_SETS);

    await_sweeper("after the misses", taken);

    // Hits on every resident brick but the fillers, then one more
    // allocation, so that the sweeper takes a filler and returns its number
    // to the pool
    bricks.delete();
    foreach (sets[s])
      foreach (sets[s].resident[r])
        bricks.push_back(sets[s].resident[r]);
    for (int a = 0; a < 4; a++)
      bricks.push_back(policy_brick(PATH_SET, a));
    for (int i = VICTIM_FILLERS; i < filler; i++)
      bricks.push_back(filler_brick(i));
    foreach (bricks[i])
      if (bricks[i] == taken) begin
        bricks.delete(i);
        break;
      end
    bricks.push_back(filler_brick(filler++));
    queue_pairs(view, bricks);
    await_results();
    await_sweeper("after the hits", taken);

    // With evict_ready low, two victims fill the eviction path east of the
    // slice's buffer, so no brick that the sweeper evicts can be read and
    // return to the pool. Misses into sets with an invalid way must still get
    // the four free bricks and the reserved one.
    evict_stop = 1;
    for (int a = 4; a < 6; a++) begin
      queue_pixels(aimed_random(view, policy_brick(PATH_SET, a), dice.below(8)), no_return());
      await_results();
    end
    repeat (BURST_MISSES)
      queue_pixels(aimed_random(view, filler_brick(filler++), dice.below(8)), no_return());
    repeat (3000)
      @(posedge clk);
    owed = expected.size() + source_queue.size() + int'(offering);
    $display("victim: %0d of %0d misses into sets with an invalid way served with evict_ready low",
             BURST_MISSES - owed, BURST_MISSES);
    if (BURST_MISSES - owed < BURST_ALLOWED)
      fail($sformatf("slice 0 served only %0d of %0d misses into sets with an invalid way with evict_ready low, at least %0d expected from its free bricks and reserved brick",
                     BURST_MISSES - owed, BURST_MISSES, BURST_ALLOWED));
    evict_stop = 0;
    policy_watch = 0;
    finish_traffic();
  endtask

  // =========================================================================
  // Run: geometry
  // =========================================================================

  task automatic queue_random_pixels(camera view, int beats, int depth_low, int depth_high, int width, int height);
    for (int beat = 0; beat < beats; beat++) begin
      bit [159:0] pixel[2];
      for (int p = 0; p < 2; p++) begin
        int evidence[CLASSES];
        random_evidence(evidence);
        pixel[p] = pixel_bits(evidence, dice.between(depth_low, depth_high), dice.below(width), dice.below(height));
      end
      queue_pixels(pixel[0], pixel[1], beat == beats - 1);
    end
  endtask

  task automatic run_geometry();
    camera view = new();
    int evidence[CLASSES];
    int frame = 10;

    $display("geometry: diagonal rays and short depths");
    configure(carve_value(7, 2, 9), CLAMP_DEFAULT);
    view.fx = 200.0;
    view.fy = 180.0;
    view.cx = 320.0;
    view.cy = 240.0;
    for (int turn = 0; turn < 4; turn++) begin
      view.place(2000.0 + 7.3 * turn, 2100.0 - 3.1 * turn, 200.0 + turn);
      view.look(0.785398 + 1.5708 * turn, 0.6155 - 0.3 * turn);
      queue_header(view, frame++);
      queue_random_pixels(view, 60, 1, 4 * 256, 640, 480);
      queue_random_pixels(view, 40, 256, 20 * 256, 640, 480);
    end
    await_results();

    $display("geometry: window edges");
    view.place(3.5, 2.25, 1.75);
    view.look(3.9, 0.5);
    queue_header(view, frame++);
    queue_random_pixels(view, 50, 256, 12 * 256, 640, 480);
    view.place(4093.0, 4094.5, 509.0);
    view.look(0.7, -0.4);
    queue_header(view, frame++);
    queue_random_pixels(view, 50, 256, 12 * 256, 640, 480);
    view.place(2048.0, 4090.0, 505.0);
    view.look(1.2, -0.9);
    queue_header(view, frame++);
    queue_random_pixels(view, 50, 256, 40 * 256, 640, 480);
    await_results();

    $display("geometry: zero and maximum depth");
    view.place(1800.0, 1900.0, 100.0);
    view.look(0.3, 0.2);
    queue_header(view, frame++);
    for (int beat = 0; beat < 16; beat++) begin
      random_evidence(evidence);
      queue_pixels(pixel_bits(evidence, 0, beat * 40, 200), pixel_bits(evidence, 65535, beat * 40, 220));
    end
    await_results();

    $display("geometry: saturation and clamping");
    begin
      camera aim_view = directed_view(1600.0, 1488.0, 36.0);
      bit [29:0] brick = brick_in(5, 1, 64, 750, 750, 50);
      int high[CLASSES];
      int low[CLASSES];
      for (int c = 0; c < CLASSES; c++) begin
        high[c] = c == 4 ? 127 : -128;
        low[c] = c == 9 ? 100 : -128;
      end
      configure(carve_value(3, 4, -100), clamp_value(-20, 30));
      queue_header(aim_view, frame++);
      for (int beat = 0; beat < 6; beat++)
        queue_pixels(aimed_pixel(aim_view, brick, 3, beat < 3 ? high : low), aimed_pixel(aim_view, brick, 3, beat < 3 ? high : low));
      await_results();
      configure(carve_value(7, 9, 127), CLAMP_DEFAULT);
      queue_header(aim_view, frame++);
      for (int beat = 0; beat < 6; beat++)
        queue_pixels(aimed_pixel(aim_view, brick, 3, beat < 3 ? high : low), aimed_pixel(aim_view, brick, 7, beat < 3 ? low : high));
      await_results();
      configure(carve_value(2, 14, -128), clamp_value(50, -50));
      queue_header(aim_view, frame++);
      for (int beat = 0; beat < 3; beat++)
        queue_pixels(aimed_pixel(aim_view, brick, 3, high), aimed_pixel(aim_view, brick, 0, low));
      await_results();
    end

    $display("geometry: configuration change under traffic");
    configure(carve_value(7, 0, 8), CLAMP_DEFAULT);
    view.place(1400.0, 1500.0, 120.0);
    for (int change = 0; change < 4; change++) begin
      snapshot next;
      bit [31:0] carve = carve_value(dice.between(0, 7), dice.between(0, 14), dice.between(-40, 40));
      bit [31:0] clamp = clamp_value(dice.between(-128, -10), dice.between(10, 127));
      view.look(0.4 * change, 0.3);
      queue_header(view, frame++);
      queue_random_pixels(view, 120, 256, 16 * 256, 640, 480);
      repeat (60)
        @(posedge clk);
      headers_held = 1;
      view.look(0.4 * change + 0.2, 0.35);
      queue_header(view, frame++);
      queue_random_pixels(view, 60, 256, 16 * 256, 640, 480);
      next = new(carve, clamp);
      register_write(CARVE, carve);
      register_write(CLAMP, clamp);
      register_write(CTRL, 32'h1);
      await_transfer();
      model.deliver(next);
      headers_held = 0;
    end
    await_results();

    $display("geometry: header fields");
    for (int variant = 0; variant < 8; variant++) begin
      camera odd = new();
      bit [319:0] header;
      odd.fx = variant < 4 ? 40.0 + 30.0 * variant : 3000.0;
      odd.fy = variant < 4 ? 4000.0 : 60.0 + 20.0 * variant;
      odd.cx = dice.between(0, 4095);
      odd.cy = dice.between(0, 4095);
      odd.place(1000.0 + 300.0 * variant, 3000.0 - 200.0 * variant, 50.0 + 40.0 * variant);
      odd.look(0.8 * variant, 0.1 * variant - 0.3);
      if (variant == 7)
        odd.rotation[4] = 1.99;
      header = odd.build(dice.between(0, 65535), 24'(dice.next()));
      queue_beat(header, 1'b1, variant[0]);
      queue_random_pixels(odd, 30, 0, 65535, 4096, 4096);
    end
    finish_traffic();
  endtask

  // =========================================================================
  // Run: split
  // =========================================================================

  // Beat whose updates put at least eight into one lane
  function automatic bit crowded_beat(camera view, output bit [319:0] data, inout int attempts);
    while (attempts < 200000) begin
      bit [159:0] pixel[2];
      bit [32:0]  keys[$];
      int         load[16];
      attempts++;
      for (int p = 0; p < 2; p++) begin
        int evidence[CLASSES];
        pixel_path path;
        random_evidence(evidence);
        pixel[p] = pixel_bits(evidence, dice.between(8 * 256, 20 * 256), dice.below(640), dice.below(480));
        path = view.geometry.lift(pixel[p][147:136], pixel[p][159:148], pixel[p][135:120], 7);
        if (path.hit_inside)
          keys.push_back(path.hit_key);
        foreach (path.samples[k])
          keys.push_back(path.samples[k]);
      end
      keys = keys.unique();
      foreach (load[i])
        load[i] = 0;
      foreach (keys[k])
        load[2 * slice_of(brick_of(keys[k])) + (vfu_pkg::LANES == 2 ? lane_of(brick_of(keys[k])) : 0)]++;
      foreach (load[i])
        if (load[i] >= 8) begin
          data = {pixel[1], pixel[0]};
          return 1;
        end
    end
    return 0;
  endfunction

  task automatic run_split();
    camera view = new();
    bit [319:0] data;
    int stalls_before;
    int crowded = 0;
    int attempts = 0;

    configure(carve_value(7, 0, 8), CLAMP_DEFAULT);
    view.fx = 220.0;
    view.fy = 220.0;
    view.cx = 320.0;
    view.cy = 240.0;
    view.place(1500.0, 1500.0, 60.0);
    view.look(0.785398, 0.6155);
    queue_header(view, 20);
    void'(view.build(20));
    await_results();

    $display("split: eight updates for one lane");
    stalls_before = stalls_sure;
    for (int beat = 0; beat < 12; beat++) begin
      if (crowded_beat(view, data, attempts)) begin
        crowded++;
        queue_beat(data, 1'b0, 1'b0);
      end
    end
    $display("split: %0d beats with eight updates in one lane, %0d drawn", crowded, attempts);

    // Beats behind them keep pix_tvalid high, so that the stalls of the
    // split beats, which happen after all of them are inside, show at the port.
    queue_idle(40);
    if (crowded == 0)
      fail("bench found no beat with eight updates in one lane");
    await_results();
    if (stalls_sure - stalls_before < crowded)
      fail($sformatf("%0d beats needed a split but the front end stalled only %0d cycles",
                     crowded, stalls_sure - stalls_before));

    $display("split: backlog in one lane");
    begin
      camera straight = directed_view(1600.0, 1488.0, 36.0);
      bit [29:0] brick = brick_in(2, 1, 50, 750, 750, 50);
      queue_header(straight, 21);
      for (int beat = 0; beat < 48; beat++)
        queue_pixels(aimed_random(straight, brick, 4 + beat % 2), aimed_random(straight, brick, 6 + beat % 2));
      stalls_before = stalls_sure;
      await_results();
      if (stalls_sure == stalls_before)
        fail("48 beats of hits and samples into one lane never stalled the front end");
    end
    finish_traffic();
  endtask

  // =========================================================================
  // Run: flush
  // =========================================================================

  task automatic run_flush();
    scene  world = new(23);
    camera view = new();
    int    barrier;

    view.fx = 160.0;
    view.fy = 160.0;
    view.cx = 16.0;
    view.cy = 8.0;
    configure(carve_value(7, 0, 8), CLAMP_DEFAULT);

    $display("flush: mid-stream");
    for (int frame = 0; frame < 4; frame++) begin
      view.place(1000.0 + 30.0 * frame, 1030.0, 60.0);
      view.look(0.2 * frame - 0.3, 0.25);
      queue_frame(view, world, frame, 32, 16);
    end
    repeat (1500)
      @(posedge clk);
    barrier = model.beats;
    place_marker();
    await_flush(barrier);
    await_results();

    $display("flush: header while the previous frame is in flight");
    for (int frame = 4; frame < 12; frame++) begin
      view.place(1100.0 + 25.0 * frame, 1010.0 + 9.0 * frame, 55.0);
      view.look(0.5 - 0.11 * frame, 0.3);
      queue_frame(view, world, frame, 16, 8);
    end
    await_results();

    // Carve samples would spread updates over other slices
    $display("flush: a marker on every lane queue entry");
    configure(carve_value(0, 0, 8), CLAMP_DEFAULT);
    marker_chain(12);
    $display("flush: queued updates with no marker");
    queue_bursts();
    finish_traffic();
  endtask

  task automatic await_evictions(input int count, input string what);
    int waited = 0;
    while (evictions_seen < count && waited < 6000) begin
      @(posedge clk);
      waited++;
    end
    if (evictions_seen < count)
      fail($sformatf("%s: %0d bricks evicted, expected %0d", what, evictions_seen, count));
  endtask

  // Each marker meets one queued update per slice, held back by the previous
  // flush, so the markers take consecutive entries of every lane queue. Every
  // flush evicts exactly one brick per slice, and the next update allocates it
  // anew. Evictions are released only until the previous flush has ended,
  // which leaves the next one waiting on its brick.
  task automatic marker_chain(input int frame);
    camera aim_view = directed_view(1600.0, 1488.0, 36.0);
    int    half = vfu_pkg::SLICES / 2;
    int    base;
    int    barrier;

    flush();
    queue_header(aim_view, frame);
    for (int slice = 0; slice < half; slice++)
      queue_pixels(aimed_random(aim_view, brick_in(slice, 0, 40, 750, 750, 50), 0),
                   aimed_random(aim_view, brick_in(slice + half, 0, 40, 750, 750, 50), 0));
    await_results();
    base = evictions_seen;
    evict_stop = 1;
    flush(0);

    for (int step = 0; step <= QUEUE_ENTRIES; step++) begin
      for (int slice = 0; slice < half; slice++)
        queue_pixels(aimed_random(aim_view, brick_in(slice, 0, 52, 750, 750, 50), step % 8),
                     aimed_random(aim_view, brick_in(slice + half, 0, 52, 750, 750, 50), step % 8));
      await_source();
      if (step == QUEUE_ENTRIES)
        break;
      repeat (40)
        @(posedge clk);
      barrier = model.beats;
      place_marker();
      evict_stop = 0;
      await_evictions(base + vfu_pkg::SLICES * (step + 1), $sformatf("flush before the marker after beat %0d", barrier - 1));
      evict_stop = 1;
    end
    evict_stop = 0;
    await_results();
    await_flush(barrier);
    if (evictions_seen != base + vfu_pkg::SLICES * (QUEUE_ENTRIES + 1))
      fail($sformatf("a chain of %0d markers evicted %0d bricks, expected %0d", QUEUE_ENTRIES + 1,
                     evictions_seen - base, vfu_pkg::SLICES * (QUEUE_ENTRIES + 1)));
  endtask

  // Bursts of two updates a beat build a backlog, so most updates leave a
  // lane queue from its entries. Each round moves the write pointer by nine,
  // so the bursts start on every entry in turn. No set fills and no marker
  // is placed, so no brick may leave.
  task automatic queue_bursts();
    camera aim_view = directed_view(1600.0, 1488.0, 36.0);
    int    base = evictions_seen;

    queue_header(aim_view, 20);
    for (int round = 0; round < QUEUE_ENTRIES; round++)
      for (int slice = 0; slice < vfu_pkg::SLICES; slice++) begin
        bit [29:0] brick = brick_in(slice, 0, 60, 750, 750, 50);
        for (int beat = 0; beat < 4; beat++)
          queue_pixels(aimed_random(aim_view, brick, 2 * beat), aimed_random(aim_view, brick, 2 * beat + 1));
        queue_pixels(aimed_random(aim_view, brick, round % 8), no_return());
      end
    await_results();
    repeat (200)
      @(posedge clk);
    if (evictions_seen != base)
      fail($sformatf("%0d bricks evicted with no marker, full set or short free pool", evictions_seen - base));
  endtask

  // =========================================================================
  // Run: backpressure
  // =========================================================================

  task automatic run_backpressure();
    scene  world = new(31);
    camera view = new();

    view.fx = 160.0;
    view.fy = 160.0;
    view.cx = 16.0;
    view.cy = 8.0;
    configure(carve_value(7, 0, 8), CLAMP_DEFAULT);

    $display("backpressure: results held");
    for (int frame = 0; frame < 3; frame++) begin
      view.place(1000.0 + 30.0 * frame, 1020.0, 60.0);
      view.look(0.3 - 0.2 * frame, 0.25);
      queue_frame(view, world, frame, 32, 16);
    end
    repeat (100)
      @(posedge clk);
    result_stop = 1;
    repeat (600)
      @(posedge clk);
    result_stop = 0;
    result_ready_percent = 30;
    repeat (1500)
      @(posedge clk);
    result_ready_percent = 100;
    await_results();

    $display("backpressure: evictions held");
    evict_stop = 1;
    fork
      flush(1);
      begin
        repeat (800)
          @(posedge clk);
        evict_stop = 0;
        evict_ready_percent = 20;
        repeat (3000)
          @(posedge clk);
        evict_ready_percent = 100;
      end
    join

    // Every lane waits on its flush, so the queue credits alone must stop the
    // pixel input. A second marker then meets full lane queues.
    $display("backpressure: traffic behind a flush that evictions hold");
    view.place(1060.0, 1050.0, 65.0);
    view.look(0.9, 0.3);
    queue_header(view, 6);
    queue_random_pixels(view, 150, 256, 40 * 256, 32, 16);
    await_results();
    evict_stop = 1;
    flush(0);
    queue_random_pixels(view, 200, 256, 40 * 256, 32, 16);
    repeat (1500)
      @(posedge clk);
    if (source_queue.size() == 0)
      fail("the pixel input took every beat while a flush waited on held evictions");
    place_marker();
    repeat (300)
      @(posedge clk);
    evict_stop = 0;
    await_results(60000);

    // Only one slice holds bricks at the marker, so its lane queue alone
    // waits, and its own credits must stop the pixel input.
    $display("backpressure: one slice behind a held flush");
    flush();
    for (int slice = 0; slice < vfu_pkg::SLICES; slice++) begin
      camera aim_view = directed_view(1600.0, 1488.0, 36.0);
      queue_header(aim_view, 40 + slice);
      for (int index = 0; index < 8; index += 2)
        queue_pixels(aimed_random(aim_view, brick_in(slice, 0, 40 + index, 750, 750, 50), index),
                     aimed_random(aim_view, brick_in(slice, 0, 41 + index, 750, 750, 50), index));
      await_results();
      evict_stop = 1;
      flush(0);
      queue_header(view, 50 + slice);
      queue_random_pixels(view, 60, 256, 40 * 256, 32, 16);
      repeat (600)
        @(posedge clk);
      evict_stop = 0;
      await_results(60000);
      flush();
    end

    $display("backpressure: random ready on both streams");
    result_ready_percent = 50;
    evict_ready_percent = 40;
    for (int frame = 3; frame < 6; frame++) begin
      view.place(1100.0 + 30.0 * frame, 1060.0, 70.0);
      view.look(0.6 - 0.3 * frame, 0.3);
      queue_frame(view, world, frame, 32, 16);
    end
    repeat (3000)
      @(posedge clk);
    fork
      flush(0);
      begin
        repeat (300)
          @(posedge clk);
        evict_stop = 1;
        repeat (500)
          @(posedge clk);
        evict_stop = 0;
      end
    join
    await_results(60000);

    // Beats without updates are complete at allocation, so with results
    // stopped the buffer fills at one beat a cycle, its fastest.
    $display("backpressure: reorder buffer filled with results stopped");
    result_ready_percent = 100;
    evict_ready_percent = 100;
    result_stop = 1;
    queue_idle(64);
    for (int waited = 0; ready_low_edges < 64 && waited < 4000; waited++)
      @(posedge clk);
    $display("backpressure: %0d beats outstanding with results stopped, so the reorder buffer holds at least %0d",
             expected.size(), expected.size() - 1 - FRONT_BEATS);
    result_stop = 0;
    await_results();
    finish_traffic();
  endtask

  // =========================================================================
  // Run: core_reset
  // =========================================================================

  task automatic run_core_reset();
    scene  world = new(41);
    camera view = new();
    camera aim_view = directed_view(1600.0, 1488.0, 36.0);
    bit [29:0] brick = brick_in(2, 0, 12, 750, 750, 50);
    int    waited;
    bit [31:0] carve = carve_value(5, 3, 12);
    bit [31:0] clamp = clamp_value(-90, 100);

    view.fx = 160.0;
    view.fy = 160.0;
    view.cx = 16.0;
    view.cy = 8.0;
    configure(carve, clamp);
    queue_header(aim_view, 1);
    queue_pixels(aimed_random(aim_view, brick, 2), aimed_random(aim_view, brick, 5));

    $display("core_reset: in the middle of an eviction");
    for (int frame = 0; frame < 3; frame++) begin
      view.place(1000.0 + 30.0 * frame, 1040.0, 60.0);
      view.look(0.1 * frame, 0.25);
      queue_frame(view, world, frame + 2, 32, 16);
    end
    repeat (1200)
      @(posedge clk);
    register_write(CTRL, 32'h2);
    waited = 0;
    while (!(evict_count == 3 && evict_valid === 1'b1 && evict_ready === 1'b1) && waited < 40000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 40000)
      fail("no eviction stream to cut");
    #(clk_period * 0.3);
    source_queue.delete();
    offering = 0;
    pix_tvalid = 1'b0;
    rst_n = 1'b0;
    core_reset_begin(1);
    repeat (CORE_RESET_CYCLES + 2)
      @(posedge clk);

    // pixel beats before any header, offered in the first cycle after release
    for (int beat = 0; beat < 6; beat++)
      queue_pixels(aimed_random(aim_view, brick, beat % 8), pixel_bits('{default: 5}, beat == 3 ? 0 : 700, 10, 10));
    #(clk_period * 0.4);
    offering = 1;
    next_beat = source_queue[0];
    pix_tdata = next_beat.data;
    pix_tuser = next_beat.user;
    pix_tlast = next_beat.last;
    pix_tvalid = 1'b1;
    rst_n = 1'b1;
    core_reset_end();
    @(posedge clk);
    if (pix_tready !== 1'b0)
      fail("pix_tready high in the first cycle after a core reset");
    if (res_tvalid !== 1'b0 || evict_valid !== 1'b0)
      fail("output stream valid in the first cycle after a core reset");
    await_results();

    $display("core_reset: map empty and registers intact");
    expect_register(CARVE, carve, "CARVE after a core reset");
    expect_register(CLAMP, clamp, "CLAMP after a core reset");
    queue_header(aim_view, 5);
    for (int beat = 0; beat < 6; beat++)
      queue_pixels(aimed_random(aim_view, brick, beat % 8), aimed_random(aim_view, brick, 7));
    await_results();

    $display("core_reset: in the middle of the result stream");
    for (int frame = 0; frame < 2; frame++) begin
      view.place(1200.0 + 30.0 * frame, 1000.0, 70.0);
      view.look(-0.2 * frame, 0.3);
      queue_frame(view, world, frame + 6, 32, 16);
    end
    result_ready_percent = 60;
    repeat (700)
      @(posedge clk);
    waited = 0;
    do begin
      @(posedge clk);
      #(clk_period / 4.0);
      waited++;
    end while (res_tvalid !== 1'b1 && waited < 1000);
    if (waited >= 1000)
      fail("no result on offer to cut with a core reset");
    pulse_core_reset(CORE_RESET_CYCLES);
    result_ready_percent = 100;
    await_ready();
    queue_header(view, 9);
    queue_random_pixels(view, 100, 256, 40 * 256, 32, 16);
    finish_traffic();

    // The victim run needs the empty map and full pool of a core reset
    $display("core_reset: victim choice after a core reset");
    pulse_core_reset(CORE_RESET_CYCLES);
    await_ready();
    run_victim();
  endtask

  // =========================================================================
  // Run: fabric_reset
  // =========================================================================

  // Fabric reset released just after edge E0, with the first transfer of a
  // master that leaves reset with it sampled at edge E(slot), up to E5.
  // HREADYOUT must be high up to that edge, and a held data phase must end
  // no later than E7.
  task automatic release_access(input int slot, input access_t access, output bit [31:0] data);
    bit [31:0] reads[$];
    int        waited = 0;
    int        finish_edge;
    int        low_edge = 0;
    bit        counter = access.address >= BEATS && access.address <= STALLS;

    @(posedge hclk);
    #(hclk_period * 0.29);
    hresetn = 1'b0;
    carve_register = CARVE_DEFAULT;
    clamp_register = CLAMP_DEFAULT;
    repeat (FABRIC_RESET_CYCLES + 4)
      @(posedge hclk);
    #(hclk_period * 0.3);
    hresetn = 1'b1;

    for (int edge_number = 1; edge_number < slot; edge_number++) begin
      @(posedge hclk);
      if (ahb_hreadyout !== 1'b1 && low_edge == 0)
        low_edge = edge_number;
      #(hclk_period / 4.0);
    end
    bus_address(access);
    bus_step(waited);
    if (ahb_hreadyout !== 1'b1 && low_edge == 0)
      low_edge = slot;
    if (low_edge != 0)
      fail($sformatf("ahb_hreadyout low at edge %0d after a fabric reset, before any data phase", low_edge));

    #(hclk_period / 4.0);
    ahb_hwdata = access.write ? access.data : 32'h0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    bus_step(waited);
    finish_edge = slot + waited - 1;
    if (waited >= 4000)
      fail($sformatf("bus access to 0x%03h sampled at edge %0d after a fabric reset never completed", access.address, slot));
    else if (!counter && finish_edge > 7)
      fail($sformatf("bus access to 0x%03h sampled at edge %0d after a fabric reset ended at edge %0d, later than edge 7",
                     access.address, slot, finish_edge));
    bus_response(access, reads);
    data = reads.size() != 0 ? reads[0] : 32'h0;
  endtask

  task automatic run_fabric_reset();
    scene  world = new(53);
    camera view = new();
    bit [31:0] carve = carve_value(4, 6, 15);
    bit [31:0] clamp = clamp_value(-70, 80);
    bit [31:0] value;

    view.fx = 160.0;
    view.fy = 160.0;
    view.cx = 16.0;
    view.cy = 8.0;
    configure(carve, clamp);

    $display("fabric_reset: in the middle of traffic");
    for (int frame = 0; frame < 4; frame++) begin
      view.place(1000.0 + 30.0 * frame, 1040.0, 60.0);
      view.look(0.15 * frame, 0.25);
      queue_frame(view, world, frame, 32, 16);
    end
    repeat (900)
      @(posedge clk);

    $display("fabric_reset: first transfer at each edge after the release");
    for (int slot = 1; slot <= 5; slot++) begin
      release_access(slot, '{1'b1, CLAMP, 3'd2, 32'h0000_1234}, value);
      clamp_register = 32'h0000_1234;
      expect_register(CLAMP, 32'h0000_1234, $sformatf("CLAMP after a write sampled at edge %0d after a fabric reset", slot));
      release_access(slot, '{1'b0, CARVE, 3'd2, 32'h0}, value);
      if (value !== CARVE_DEFAULT)
        fail($sformatf("read of CARVE sampled at edge %0d after a fabric reset returned 0x%08h, expected 0x%08h",
                       slot, value, CARVE_DEFAULT));
    end

    $display("fabric_reset: registers at their defaults, the core on its last snapshot");
    expect_register(CLAMP, CLAMP_DEFAULT, "CLAMP after a fabric reset");
    expect_register(STATUS, 32'h0, "STATUS after a fabric reset");
    for (int frame = 4; frame < 6; frame++) begin
      view.place(1100.0 + 30.0 * frame, 1020.0, 65.0);
      view.look(-0.1 * frame, 0.3);
      queue_frame(view, world, frame, 32, 16);
    end
    await_results();
    check_counters();

    $display("fabric_reset: counter read held over the release");
    release_access(2, '{1'b0, HEADERS, 3'd2, 32'h0}, value);
    if (value !== headers_seen)
      fail($sformatf("read of HEADERS sampled at edge 2 after a fabric reset returned %0d, expected %0d",
                     value, headers_seen));

    $display("fabric_reset: a snapshot of the default registers");
    register_write(CTRL, 32'h1);
    await_transfer();
    begin
      snapshot defaults = new();
      model.deliver(defaults);
    end
    view.place(1300.0, 1050.0, 70.0);
    queue_header(view, 7);
    queue_random_pixels(view, 200, 256, 50 * 256, 32, 16);
    finish_traffic();
  endtask

  // =========================================================================
  // Run: reset_length
  // =========================================================================

  // Probe beats at fresh bricks whose hit results show the applied snapshot
  // field by field: clamp high, clamp low, then the free class and step carved
  // by samples 1, 3 and 6, which also bound N.
  function automatic void probe_beats(camera view, int column, int row, output bit [319:0] beats[4]);
    int bright[CLASSES];
    int dim[CLASSES];
    int flat[CLASSES];
    int steps[3] = '{1, 3, 6};
    for (int c = 0; c < CLASSES; c++) begin
      bright[c] = c == 3 ? 127 : -128;
      dim[c] = -128;
      flat[c] = -20;
    end
    beats[0] = {aimed_pixel(view, {8'd50, 11'(row + 4), 11'(column)}, 0, dim),
                aimed_pixel(view, {8'd50, 11'(row), 11'(column)}, 0, bright)};
    for (int probe = 0; probe < 3; probe++) begin
      bit [159:0] base = aimed_pixel(view, {8'd52, 11'(row + 8 + 4 * probe), 11'(column)}, 1, flat);
      longint w[3];
      int u;
      int v;
      int depth;
      view.geometry.sample_voxel(base[147:136], base[159:148], base[135:120], steps[probe], w);
      if (!view.aim(int'(w[0]), int'(w[1]), int'(w[2]), u, v, depth))
        fail("bench cannot aim a probe at a carve sample");
      beats[probe + 1] = {pixel_bits(flat, depth, u, v), base};
    end
  endfunction

  function automatic bit probe_matches(bit [31:0] carve, bit [31:0] clamp, bit [319:0] header,
                                       bit [95:0] seen, bit [319:0] data);
    fusion_model trial = new();
    snapshot     value = new(carve, clamp);
    beat_record  outcome;
    trial.deliver(value);
    void'(trial.accept(header, 1'b1, 1'b0));
    outcome = trial.accept(data, 1'b0, 1'b0);
    for (int p = 0; p < 2; p++) begin
      bit [47:0] pixel = seen[48 * p +: 48];
      if (pixel[45] != outcome.valid[p])
        return 0;
      if (outcome.valid[p] && (pixel[36:33] != outcome.hit[p].predicted_label ||
                               int'($signed(pixel[44:37])) != outcome.hit[p].predicted_value || !pixel[46]))
        return 0;
    end
    return 1;
  endfunction

  task automatic judge_probes(camera view, int column, int row, bit [31:0] carve[3], bit [31:0] clamp[3],
                              bit allowed[3], string what);
    bit [319:0] beats[4];
    bit         agree[3];
    string      summary = "";
    probe_records.delete();
    queue_header(view, column);
    probe_beats(view, column, row, beats);
    foreach (beats[i])
      queue_beat(beats[i], 1'b0, i == 3, 1'b1);
    await_results();
    if (probe_records.size() != 4) begin
      fail($sformatf("%s: %0d of 4 probe results arrived", what, probe_records.size()));
      return;
    end
    foreach (agree[k])
      agree[k] = 1;
    for (int i = 0; i < 4; i++) begin
      summary = {summary, $sformatf("; probe %0d agrees with", i)};
      for (int k = 0; k < 3; k++)
        if (probe_matches(carve[k], clamp[k], view.header, probe_records[i].seen, beats[i]))
          summary = {summary, k == 0 ? " old" : k == 1 ? " new" : " default"};
        else
          agree[k] = 0;
    end
    if (!((agree[0] && allowed[0]) || (agree[1] && allowed[1]) || (agree[2] && allowed[2])))
      fail($sformatf("%s: the core applied no complete snapshot that the reset allows%s", what, summary));
  endtask

  task automatic snapshot_trial(camera view, int kind, real offset_ns, int trial,
                                bit [31:0] carve[3], bit [31:0] clamp[3]);
    bit    allowed[3];
    string names[3] = '{"core reset", "fabric reset", "both resets"};
    int    column = 752 + 8 * (trial % 14);
    int    row = 700 + 24 * (trial / 14);

    configure(carve[0], clamp[0]);
    queue_header(view, 1000 + trial);
    await_results();
    register_write(CARVE, carve[1]);
    register_write(CLAMP, clamp[1]);
    register_write(CTRL, 32'h1);
    #(offset_ns);
    case (kind)
      0: pulse_core_reset(CORE_RESET_CYCLES);
      1: pulse_fabric_reset(FABRIC_RESET_CYCLES);
      default:
        fork
          pulse_core_reset(CORE_RESET_CYCLES);
          pulse_fabric_reset(FABRIC_RESET_CYCLES);
        join
    endcase
    if (kind != 1)
      await_ready();
    await_transfer();
    allowed[0] = kind == 1;
    allowed[1] = 1;
    allowed[2] = kind == 2;
    judge_probes(view, column, row, carve, clamp, allowed,
                 $sformatf("%s %0.2f ns after COMMIT", names[kind], offset_ns));

    // the model does not follow the probe bricks, so the map is emptied
    pulse_core_reset(CORE_RESET_CYCLES);
    await_ready();
  endtask

  task automatic run_reset_length();
    camera     view = directed_view(1600.0, 1488.0, 36.0);
    scene      world = new(61);
    camera     moving = new();
    bit [31:0] carve[3];
    bit [31:0] clamp[3];
    real       transfer_ns;
    int        trial = 0;
    int        step_limit = 1000;

    carve[0] = carve_value(2, 5, 20);
    clamp[0] = clamp_value(-60, 90);
    carve[1] = carve_value(5, 9, 12);
    clamp[1] = clamp_value(-40, 40);
    carve[2] = CARVE_DEFAULT;
    clamp[2] = CLAMP_DEFAULT;
    void'($value$plusargs("trial_steps=%d", step_limit));

    $display("reset_length: each reset alone and both together in mid-traffic");
    moving.fx = 160.0;
    moving.fy = 160.0;
    moving.cx = 16.0;
    moving.cy = 8.0;
    for (int round = 0; round < 3; round++) begin
      moving.place(1000.0 + 40.0 * round, 1030.0, 60.0);
      moving.look(0.2 * round, 0.25);
      queue_frame(moving, world, round, 32, 16);
      repeat (dice.between(40, 200))
        @(posedge clk);
      #(dice.fraction() * clk_period);
      if (round == 0)
        pulse_core_reset(CORE_RESET_CYCLES);
      else if (round == 1)
        pulse_fabric_reset(FABRIC_RESET_CYCLES);
      else
        fork
          pulse_core_reset(CORE_RESET_CYCLES);
          pulse_fabric_reset(FABRIC_RESET_CYCLES);
        join
      await_ready();
      await_results();
      queue_frame(moving, world, round + 10, 32, 16);
      await_results();
    end
    finish_traffic();

    $display("reset_length: resets in each cycle of a snapshot transfer");
    configure(carve[0], clamp[0]);
    begin
      realtime start;
      register_write(CARVE, carve[1]);
      register_write(CTRL, 32'h1);
      start = $realtime;
      await_transfer();
      transfer_ns = $realtime - start;
      deliver(carve_register, clamp_register);
    end
    $display("reset_length: a transfer and its status read take %0.1f ns", transfer_ns);
    for (int kind = 0; kind < 3; kind++) begin
      real step = kind == 0 ? clk_period : hclk_period;
      int  steps = $rtoi(transfer_ns / step) + 2;
      if (steps > step_limit)
        steps = step_limit;
      for (int index = 0; index < steps; index++) begin
        snapshot_trial(view, kind, index * step + 0.13 * (index % 5), trial, carve, clamp);
        trial++;
      end
    end
    $display("reset_length: %0d snapshot transfers cut by a reset", trial);
    pulse_core_reset(CORE_RESET_CYCLES);
    await_ready();
    queue_header(moving, 99);
    queue_random_pixels(moving, 100, 256, 40 * 256, 32, 16);
    finish_traffic();
  endtask

  // =========================================================================
  // Run: registers
  // =========================================================================

  localparam bit [31:0] LATE_CARVE = 32'h0000_E253;
  localparam bit [31:0] LATE_CLAMP = 32'h0000_28C4;
  localparam int        LATE_AHEAD = 42;

  // A COMMIT written after a header was accepted with BUSY at 0 must leave
  // that header's frame on the previous snapshot. The frame's one pixel hits
  // a fresh brick with class 3 at +120, which reads 40 under LATE_CLAMP. The
  // COMMIT's address phase is sampled one or two hclk cycles after the delay.
  task automatic late_commit(camera view, int trial, int delay, bit stalled);
    bit [31:0]  carve = carve_register;
    bit [31:0]  clamp = clamp_register;
    bit [29:0]  brick = brick_in(trial % vfu_pkg::SLICES, 0, 110 + trial, 750, 750, 57);
    int         evidence[CLASSES];
    bit [319:0] data;
    int         waited = 0;
    string      when = $sformatf("COMMIT %0d cycles after a header accepted with BUSY at 0", delay);

    foreach (evidence[c])
      evidence[c] = c == 3 ? 120 : -120;
    data = {pixel_bits(evidence, 0, 0, 0), aimed_pixel(view, brick, 0, evidence)};
    register_write(CARVE, LATE_CARVE);
    register_write(CLAMP, LATE_CLAMP);

    // With results held, the beats ahead fill the reorder buffer, the output
    // register and stages 2 to 10, so the header waits in the input register
    probe_records.delete();
    if (stalled) begin
      when = {when, " and held in the front end"};
      result_stop = 1;
      queue_idle(LATE_AHEAD);
    end
    queue_header(view, 200 + trial);
    queue_beat(data, 1'b0, 1'b0, 1'b1);
    do begin
      @(posedge clk);
      waited++;
    end while (!(pix_tvalid === 1'b1 && pix_tready === 1'b1 && pix_tuser === 1'b1) && waited < 4000);
    if (waited >= 4000)
      fail($sformatf("%s: the header was never accepted", when));
    repeat (delay)
      @(posedge clk);
    register_write(CTRL, 32'h1);
    await_transfer();
    deliver(carve_register, clamp_register);
    result_stop = 0;
    await_results();

    if (probe_records.size() != 1)
      fail($sformatf("%s: %0d results of the frame's pixel beat arrived", when, probe_records.size()));
    else if (probe_matches(LATE_CARVE, LATE_CLAMP, view.header, probe_records[0].seen, data))
      fail($sformatf("%s: the frame took the new snapshot (pixel 0 value %0d, 120 expected)",
                     when, $signed(probe_records[0].seen[44:37])));
    else if (!probe_matches(carve, clamp, view.header, probe_records[0].seen, data))
      fail($sformatf("%s: pixel 0 record 0x%012h matches neither snapshot", when, probe_records[0].seen[47:0]));
    configure(carve, clamp);
  endtask

  task automatic run_registers();
    access_t   list[$];
    bit [31:0] reads[$];
    bit [31:0] value;
    camera     view = directed_view(1600.0, 1488.0, 36.0);
    bit [29:0] brick = brick_in(3, 0, 90, 750, 750, 50);
    bit [11:0] unmapped[8] = '{12'h010, 12'h014, 12'h018, 12'h01C, 12'h034, 12'h100, 12'h7FC, 12'hFFC};
    int        commit_delays[5] = '{0, 3, 20, 36, 45};
    int        stalled_delays[3] = '{20, 400, 1000};

    $display("registers: reset values");
    expect_register(STATUS, 32'h0, "STATUS reset value");
    expect_register(CARVE, CARVE_DEFAULT, "CARVE reset value");
    expect_register(CLAMP, CLAMP_DEFAULT, "CLAMP reset value");
    expect_register(CTRL, 32'h0, "CTRL read");
    check_counters();

    $display("registers: byte lanes");
    register_write(CARVE, 32'h0);
    expect_register(CARVE, 32'h0, "CARVE after a word write");
    bus_access(1'b1, CARVE + 12'd1, 3'd0, 32'h0000_AB00, value);
    expect_register(CARVE, 32'h0000_AB00, "CARVE after a write of byte 1");
    bus_access(1'b1, CARVE, 3'd0, 32'h0000_007D, value);
    expect_register(CARVE, 32'h0000_AB75, "CARVE after a write of byte 0");
    bus_access(1'b1, CARVE + 12'd2, 3'd1, 32'hFFFF_0000, value);
    expect_register(CARVE, 32'h0000_AB75, "CARVE after a write of its upper half");
    bus_access(1'b1, CLAMP, 3'd1, 32'h0000_3CC4, value);
    expect_register(CLAMP, 32'h0000_3CC4, "CLAMP after a write of its lower half");
    bus_access(1'b1, CLAMP + 12'd1, 3'd0, 32'h0000_5A00, value);
    expect_register(CLAMP, 32'h0000_5AC4, "CLAMP after a write of byte 1");
    bus_access(1'b1, CLAMP + 12'd3, 3'd0, 32'h7700_0000, value);
    expect_register(CLAMP, 32'h0000_5AC4, "CLAMP after a write of byte 3");
    carve_register = 32'h0000_AB75;
    clamp_register = 32'h0000_5AC4;

    $display("registers: write then read in consecutive cycles");
    list.delete();
    list.push_back('{1'b1, CLAMP, 3'd2, 32'h0000_6E9B});
    list.push_back('{1'b0, CLAMP, 3'd2, 32'h0});
    list.push_back('{1'b1, CARVE, 3'd2, 32'h0000_1263});
    list.push_back('{1'b0, CARVE, 3'd2, 32'h0});
    bus_pipeline(list, reads);
    if (reads[0] != 32'h6E9B || reads[1] != 32'h1263)
      fail($sformatf("reads right after writes returned 0x%08h and 0x%08h", reads[0], reads[1]));
    carve_register = 32'h0000_1263;
    clamp_register = 32'h0000_6E9B;

    $display("registers: unmapped addresses and read-only registers");
    foreach (unmapped[i]) begin
      register_write(unmapped[i], 32'hFFFF_FFFF);
      expect_register(unmapped[i], 32'h0, "unmapped address");
    end
    register_write(STATUS, 32'hFFFF_FFFF);
    register_write(BEATS, 32'h1234_5678);
    register_write(EVICTIONS, 32'hFFFF_FFFF);
    expect_register(CARVE, carve_register, "CARVE after writes elsewhere");
    expect_register(CLAMP, clamp_register, "CLAMP after writes elsewhere");
    expect_register(STATUS, 32'h0, "STATUS after a write");
    check_counters();

    $display("registers: write during a snapshot transfer");
    register_write(CARVE, carve_value(3, 2, 30));
    register_write(CLAMP, clamp_value(-50, 60));
    list.delete();
    list.push_back('{1'b1, CTRL, 3'd2, 32'h1});
    list.push_back('{1'b1, CLAMP, 3'd2, clamp_value(-10, 10)});
    list.push_back('{1'b0, STATUS, 3'd2, 32'h0});
    bus_pipeline(list, reads);
    if (reads[0][0] !== 1'b1)
      fail($sformatf("STATUS read 0x%08h during a snapshot transfer", reads[0]));
    clamp_register = clamp_value(-10, 10);
    await_transfer();
    deliver(carve_value(3, 2, 30), clamp_value(-50, 60));
    queue_header(view, 1);
    for (int beat = 0; beat < 8; beat++)
      queue_pixels(aimed_random(view, brick, beat % 8), aimed_random(view, brick, 7 - beat % 8));
    await_results();
    register_write(CTRL, 32'h1);
    await_transfer();
    deliver(carve_register, clamp_register);
    queue_header(view, 2);
    for (int beat = 0; beat < 8; beat++)
      queue_pixels(aimed_random(view, brick, beat % 8), aimed_random(view, brick, 3));
    await_results();

    $display("registers: COMMIT while busy");
    list.delete();
    list.push_back('{1'b1, CARVE, 3'd2, carve_value(6, 1, 5)});
    list.push_back('{1'b1, CTRL, 3'd2, 32'h1});
    list.push_back('{1'b1, CARVE, 3'd2, carve_value(1, 8, -7)});
    list.push_back('{1'b1, CTRL, 3'd2, 32'h1});
    list.push_back('{1'b0, STATUS, 3'd2, 32'h0});
    bus_pipeline(list, reads);
    if (reads[0][1:0] !== 2'b11)
      fail($sformatf("STATUS read 0x%08h after COMMIT during a transfer, expected BUSY and PENDING", reads[0]));
    carve_register = carve_value(1, 8, -7);
    await_transfer();
    deliver(carve_register, clamp_register);
    queue_header(view, 3);
    for (int beat = 0; beat < 8; beat++)
      queue_pixels(aimed_random(view, brick, beat % 8), aimed_random(view, brick, 6));
    await_results();

    $display("registers: COMMIT after a header accepted with BUSY at 0");
    configure(carve_value(0, 0, 8), CLAMP_DEFAULT);
    foreach (commit_delays[i])
      late_commit(view, i, commit_delays[i], 0);
    foreach (stalled_delays[i])
      late_commit(view, $size(commit_delays) + i, stalled_delays[i], 1);

    // the probe bricks are unknown to the model
    pulse_core_reset(CORE_RESET_CYCLES);
    await_ready();

    $display("registers: counters");
    begin
      camera wide = new();
      wide.fx = 150.0;
      wide.fy = 150.0;
      wide.cx = 64.0;
      wide.cy = 64.0;
      wide.place(20.0, 30.0, 12.0);
      wide.look(3.3, 0.2);
      queue_header(wide, 4);
      queue_random_pixels(wide, 120, 0, 30 * 256, 128, 128);
      source_gap = 30;
      result_ready_percent = 40;
      await_results();
      source_gap = 0;
      result_ready_percent = 100;
    end
    finish_traffic();
  endtask

  // =========================================================================
  // Run: random
  // =========================================================================

  task automatic run_random();
    scene  world = new(dice.next());
    camera view = new();
    int    segments = 10;
    int    frame = 0;

    void'($value$plusargs("segments=%d", segments));
    world.add_box(1200.0, 950.0, 40.0, 1260.0, 1010.0, 100.0, 8);
    configure(carve_value(dice.between(0, 7), dice.between(0, 14), dice.between(-30, 30)),
              clamp_value(dice.between(-128, -1), dice.between(1, 127)));
    for (int segment = 0; segment < segments; segment++) begin
      int choice = dice.below(6);
      source_gap = dice.chance(50) ? 0 : dice.between(5, 60);
      result_ready_percent = dice.chance(60) ? 100 : dice.between(20, 95);
      evict_ready_percent = dice.chance(60) ? 100 : dice.between(20, 95);
      view.fx = dice.between(140, 300);
      view.fy = view.fx;
      view.cx = dice.between(8, 40);
      view.cy = dice.between(4, 20);
      view.place(950.0 + dice.below(600), 950.0 + dice.below(160), 45.0 + dice.below(60));
      view.look(6.283 * dice.fraction(), 0.1 + 0.5 * dice.fraction());
      if (choice < 3)
        queue_frame(view, world, frame++, 2 * dice.between(4, 24), dice.between(4, 24));
      else if (choice == 3) begin
        queue_header(view, frame++);
        queue_random_pixels(view, dice.between(20, 200), 0, 80 * 256, 64, 48);
      end
      else if (choice == 4) begin
        bit [31:0] carve = carve_value(dice.between(0, 7), dice.between(0, 14), dice.between(-30, 30));
        bit [31:0] clamp = clamp_value(dice.between(-128, -1), dice.between(1, 127));
        headers_held = 1;
        queue_frame(view, world, frame++, 32, 8);
        register_write(CARVE, carve);
        register_write(CLAMP, clamp);
        register_write(CTRL, 32'h1);
        await_transfer();
        deliver(carve, clamp);
        headers_held = 0;
      end
      else begin
        queue_frame(view, world, frame++, 32, 16);
        repeat (dice.between(10, 400))
          @(posedge clk);
        flush(0);
      end
      if (dice.chance(50))
        await_results(60000);
    end
    await_results(60000);
    finish_traffic();

    $display("random: hits behind a set-conflict eviction");
    begin
      camera aim_view = directed_view(1600.0, 1488.0, 36.0);
      configure(carve_value(0, 0, 8), CLAMP_DEFAULT);
      queue_header(aim_view, frame);
      hit_limit_episode(aim_view, dice.below(vfu_pkg::SLICES), "random");
    end
    finish_traffic();
    report_hit_limit("random");
  endtask

  // =========================================================================
  // Main
  // =========================================================================

  initial begin : watchdog
    longint limit_us = 2000;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: the run did not end within %0d us", limit_us));
    conclude();
  end

  // Stop at the first failures, so that the first failing check heads the log
  always @(posedge clk)
    if (model != null && model.errors >= model.error_limit)
      conclude();

  function automatic void conclude();
    if (rob_judged_edges == 0)
      $display("reorder buffer: the pixel port never stopped for %0d cycles, so no occupancy was bounded", FREEZE_EDGES);
    else
      $display("reorder buffer: at least %0d beats held at most, read over %0d stopped cycles", rob_least_largest,
               rob_judged_edges);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failing checks", model.errors);
    $finish;
  endfunction

  initial begin : main
    longint seed = 1;

    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    model = new();
    dice = new(seed);
    cycle = 0;
    judging = 0;
    offering = 0;
    source_gap = 0;
    headers_held = 0;
    result_ready_percent = 100;
    result_stop = 0;
    head_valid_cycle = -1;
    quiet_result_cycles = 0;
    evict_ready_percent = 100;
    evict_stop = 0;
    evict_count = 0;
    policy_watch = 0;
    core_reset_edges = 0;
    core_release_edges = 0;
    core_in_reset = 1;
    valid_reset_failed = 0;
    carve_register = CARVE_DEFAULT;
    clamp_register = CLAMP_DEFAULT;
    ready_low_total = 0;
    result_hold_total = 0;
    evict_hold_total = 0;
    latency_largest = 0;
    latency_beats = 0;
    latency_enforced = 0;
    resident_largest = 0;
    resident_beats = 0;
    allocating_largest = 0;
    allocating_beats = 0;
    ready_low_edges = 0;
    rob_least_largest = 0;
    rob_judged_edges = 0;
    rob_overflow_seen = 0;
    foreach (hit_limit_held[i])
      hit_limit_held[i] = 0;
    measuring = 0;
    window_cycles = 0;
    window_beats = 0;
    window_pixel_beats = 0;
    window_stalls = 0;
    pixel_beats_seen = 0;
    headers_seen = 0;
    evictions_seen = 0;
    stalls_sure = 0;
    stalls_unsure = 0;
    foreach (ready_low_at[i])
      ready_low_at[i] = 0;
    foreach (evict_words[i])
      evict_words[i] = '0;

    next_beat = '0;
    next_result_ready = 1'b0;
    next_evict_ready = 1'b0;
    pix_tdata = '0;
    pix_tvalid = 1'b0;
    pix_tlast = 1'b0;
    pix_tuser = 1'b0;
    res_tready = 1'b0;
    evict_ready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    if (test == "reset_length")
      start_up(CORE_RESET_CYCLES, FABRIC_RESET_CYCLES);
    else
      start_up(CORE_RESET_CYCLES + 8, FABRIC_RESET_CYCLES + 4);

    case (test)
      "workload":     run_workload();
      "latency":      run_latency();
      "table":        run_table();
      "victim":       run_victim();
      "geometry":     run_geometry();
      "split":        run_split();
      "flush":        run_flush();
      "backpressure": run_backpressure();
      "core_reset":   run_core_reset();
      "fabric_reset": run_fabric_reset();
      "reset_length": run_reset_length();
      "registers":    run_registers();
      "random":       run_random();
      default:        fail($sformatf("unknown test %s", test));
    endcase
    conclude();
  end

endmodule
