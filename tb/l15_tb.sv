// ============================================================================
// l15_tb.sv
// Self-checking top-level bench of the L1.5 cache
// ============================================================================

`timescale 1ns/1ps

module l15_tb;

  import l15_tb_pkg::*;
  import l15_ref_model_pkg::*;

  // ==========================================================================
  // Clocks, resets and run control
  // ==========================================================================

  real         period_ns       = 0.909;
  real         high_ns         = 0.455;
  real         low_ns          = 0.454;
  real         step_ns         = 0.227;
  logic        clk             = 1'b0;
  logic        pclk            = 1'b0;
  logic        rst_n           = 1'b1;
  logic        presetn         = 1'b1;
  string       test_name       = "workload";
  string       l2_mode         = "friendly";
  longint      watchdog_cycles = 600000;
  bit          finished        = 1'b0;
  int          apb_wait_min    = 3;
  int          apb_wait_max    = 6;
  bit [63:0]   rng             = 64'd1;

  // ==========================================================================
  // Design pins
  // ==========================================================================

  logic [7:0]   req_valid;
  logic [7:0]   req_ready;
  logic [35:0]  req_addr   [CORES];
  logic [5:0]   req_tag    [CORES];
  logic [1:0]   req_slot   [CORES];
  logic [7:0]   rsp_valid;
  logic [5:0]   rsp_tag    [CORES];
  logic [127:0] rsp_data   [CORES];
  logic [7:0]   rsp_err;
  logic [7:0]   rsp_credit;
  logic [3:0]   draw_done  = 4'd0;

  logic         axi_arvalid;
  logic         axi_arready;
  logic [39:0]  axi_araddr;
  logic [5:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [255:0] axi_rdata;
  logic [5:0]   axi_rid;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  logic [11:0]  paddr;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;

  logic         scan_en    = 1'b0;
  logic         test_mode  = 1'b0;
  logic [20:0]  scan_in    = 21'd0;
  logic [20:0]  scan_out;

  // ==========================================================================
  // Design
  // ==========================================================================

`define L15_TB_CORE(n) \
    .core``n``_req_valid  (req_valid[n]), \
    .core``n``_req_ready  (req_ready[n]), \
    .core``n``_req_addr   (req_addr[n]), \
    .core``n``_req_tag    (req_tag[n]), \
    .core``n``_req_slot   (req_slot[n]), \
    .core``n``_rsp_valid  (rsp_valid[n]), \
    .core``n``_rsp_tag    (rsp_tag[n]), \
    .core``n``_rsp_data   (rsp_data[n]), \
    .core``n``_rsp_err    (rsp_err[n]), \
    .core``n``_rsp_credit (rsp_credit[n]),

  l15 dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    `L15_TB_CORE(0)
    `L15_TB_CORE(1)
    `L15_TB_CORE(2)
    `L15_TB_CORE(3)
    `L15_TB_CORE(4)
    `L15_TB_CORE(5)
    `L15_TB_CORE(6)
    `L15_TB_CORE(7)
    .draw_done   (draw_done),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arid    (axi_arid),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arcache (axi_arcache),
    .axi_arprot  (axi_arprot),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rid     (axi_rid),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .paddr       (paddr),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

`undef L15_TB_CORE

  // ==========================================================================
  // Bench components
  // ==========================================================================

  for (genvar core = 0; core < CORES; core++) begin : gen_core
    l15_tb_core #(
      .CORE (core)
    ) u_core (
      .clk        (clk),
      .rst_n      (rst_n),
      .req_valid  (req_valid[core]),
      .req_ready  (req_ready[core]),
      .req_addr   (req_addr[core]),
      .req_tag    (req_tag[core]),
      .req_slot   (req_slot[core]),
      .rsp_valid  (rsp_valid[core]),
      .rsp_tag    (rsp_tag[core]),
      .rsp_data   (rsp_data[core]),
      .rsp_err    (rsp_err[core]),
      .rsp_credit (rsp_credit[core])
    );
  end

  l15_tb_l2 u_l2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arid    (axi_arid),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arcache (axi_arcache),
    .axi_arprot  (axi_arprot),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rid     (axi_rid),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast)
  );

  l15_tb_apb u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .paddr   (paddr),
    .psel    (psel),
    .penable (penable),
    .pwrite  (pwrite),
    .pwdata  (pwdata),
    .prdata  (prdata),
    .pready  (pready),
    .pslverr (pslverr)
  );

  l15_tb_monitor u_monitor (
    .clk         (clk),
    .pclk        (pclk),
    .rst_n       (rst_n),
    .presetn     (presetn),
    .req_ready   (req_ready),
    .rsp_valid   (rsp_valid),
    .rsp_err     (rsp_err),
    .axi_arvalid (axi_arvalid),
    .axi_rready  (axi_rready),
    .pready      (pready),
    .pslverr     (pslverr)
  );

  // ==========================================================================
  // Clock generation and watchdog
  // ==========================================================================

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns  = period_ns - high_ns;
    step_ns = $floor(period_ns * 250.0 + 0.5) / 1000.0;
    clk = 1'b0;
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // The APB clock starts off phase, so its edges walk across the core clock.
  initial begin
    pclk = 1'b0;
    #3.3;
    forever begin
      #5.0;
      pclk = ~pclk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!finished && cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      report();
    end
    if (!finished && errors >= error_limit) begin
      report();
    end
  end

  // ==========================================================================
  // Basic steps
  // ==========================================================================

  // Sequence steps sit a quarter period after the rising edge, clear of both
  // edges and of the falling-edge work of the agents.
  task automatic step(int count = 1);
    repeat (count) @(posedge clk);
    #(step_ns);
  endtask

  task automatic report();
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  function automatic void init_settings();
    for (int core = 0; core < CORES; core++) begin
      core_queue[core].delete();
      core_loaded[core]      = 1'b0;
      core_accepted[core]    = 0;
      core_hold_credit[core] = 1'b0;
      core_release[core]     = 0;
      core_free_min[core]    = 0;
      core_free_max[core]    = 2;
      core_entries[core]     = 0;
      core_last_accept[core] = 0;
      core_last_credit[core] = 0;
      core_ready_seen[core]  = 0;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_open[slot] = 0;
    end
    l2_defaults();
    response_log.delete();
    apb_commands.delete();
    apb_results.delete();
  endfunction

  function automatic void l2_defaults();
    l2_ar_ready_pct = 100;
    l2_latency_min  = 4;
    l2_latency_max  = 8;
    l2_gap_pct      = 0;
    l2_order        = 0;
    l2_last_rotate  = 0;
    l2_error_pct    = 0;
    l2_hold_ar      = 1'b0;
    l2_hold_r       = 1'b0;
  endfunction

  function automatic void core_pace(int free_min, int free_max);
    for (int core = 0; core < CORES; core++) begin
      core_free_min[core] = free_min;
      core_free_max[core] = free_max;
    end
  endfunction

  function automatic void send(int core, logic [35:0] addr, int slot = 0, int tag = -1, int gap = 0);
    core_item_t item;
    item.addr = addr;
    item.slot = slot[1:0];
    item.tag  = tag;
    item.gap  = gap;
    core_queue[core].push_back(item);
    slot_open[slot]++;
  endfunction

  function automatic bit cores_idle();
    for (int core = 0; core < CORES; core++) begin
      if (core_queue[core].size() != 0 || core_loaded[core]) begin
        return 1'b0;
      end
    end
    return model.outstanding_total() == 0;
  endfunction

  function automatic bit cores_sent();
    for (int core = 0; core < CORES; core++) begin
      if (core_queue[core].size() != 0 || core_loaded[core]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit bench_idle();
    return cores_idle() && l2_open_bursts == 0 && model.fetches_outstanding() == 0;
  endfunction

  task automatic drain(string what, int limit = 30000);
    longint start;
    longint seen;
    start    = cycle;
    l2_hold_r  = 1'b0;
    l2_hold_ar = 1'b0;
    while (!bench_idle()) begin
      step();
      if (cycle - start > limit) begin
        fail($sformatf("%s: no progress after %0d cycles; missing responses:%s; open bursts %0d",
                       what, limit, model.missing_report(), l2_open_bursts));
        report();
      end
    end
    seen = total_responses;
    step(10);
    if (total_responses != seen || !bench_idle()) begin
      fail($sformatf("%s: activity after the bench went idle", what));
    end
  endtask

  task automatic wait_ar(logic [35:0] addr, int count, int limit, string what);
    longint start;
    start = cycle;
    while (ar_count(addr) < count) begin
      step();
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d ARs for line %h after %0d cycles, expected %0d",
                       what, ar_count(addr), addr, limit, count));
        return;
      end
    end
  endtask

  task automatic wait_bursts(int count, int limit, string what);
    longint start;
    start = cycle;
    while (l2_open_bursts < count) begin
      step();
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d ARs outstanding at the L2, expected %0d", what, l2_open_bursts, count));
        return;
      end
    end
  endtask

  task automatic pulse_draw_done(logic [3:0] mask);
    draw_done = mask;
    step();
    draw_done = 4'd0;
  endtask

  // Single read, fetch observed
  task automatic read_chunk(int core, logic [35:0] addr, int slot, output bit fetched);
    int fetches_before;
    fetches_before = ar_count(addr);
    send(core, addr, slot);
    drain($sformatf("read of %h", addr));
    fetched = ar_count(addr) > fetches_before;
  endtask

  task automatic expect_hit(int core, logic [35:0] addr, int slot, string what);
    bit fetched;
    read_chunk(core, addr, slot, fetched);
    if (fetched) begin
      fail($sformatf("%s: line %h was fetched, expected a hit", what, addr));
    end
  endtask

  task automatic expect_miss(int core, logic [35:0] addr, int slot, string what);
    bit fetched;
    read_chunk(core, addr, slot, fetched);
    if (!fetched) begin
      fail($sformatf("%s: line %h hit, expected a fetch", what, addr));
    end
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  logic [31:0] counter_value [6];
  logic [31:0] counter_base  [6];
  logic [31:0] last_delta    [6];
  longint      last_write_end = 0;

  task automatic apb_transfer(bit write, logic [11:0] addr, logic [31:0] data, output apb_result_t result);
    apb_command_t command;
    longint       start;
    command.write = write;
    command.addr  = addr;
    command.data  = data;
    apb_commands.push_back(command);
    start = cycle;
    while (apb_results.size() == 0) begin
      step();
      if (cycle - start > (apb_timeout + 20) * 12) begin
        fail($sformatf("APB transfer to %h never ended", addr));
        report();
      end
    end
    result = apb_results.pop_front();
  endtask

  function automatic void check_waits(apb_result_t result, string what);
    if (!result.aborted && (result.waits < apb_wait_min || result.waits > apb_wait_max)) begin
      fail($sformatf("APB %s with %0d wait states, expected %0d to %0d", what, result.waits,
                     apb_wait_min, apb_wait_max));
    end
  endfunction

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    apb_result_t result;
    if (addr == REG_INVALIDATE && data[0]) begin
      model.invalidate_started();
    end
    apb_transfer(1'b1, addr, data, result);
    if (result.aborted || result.slverr) begin
      fail($sformatf("write of %h to %h: aborted %0d slverr %0d", data, addr, result.aborted, result.slverr));
    end
    check_waits(result, "write");
    last_write_end = result.end_cycle;
    if (addr == REG_CTRL) begin
      model.write_ctrl(data);
    end
    if (addr == REG_INVALIDATE && data[0]) begin
      model.invalidate_done(cycle);
    end
    if (addr == REG_CLEAR && data[0]) begin
      model.clear_counters();
    end
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    apb_result_t result;
    apb_transfer(1'b0, addr, 32'd0, result);
    if (result.aborted || result.slverr) begin
      fail($sformatf("read of %h: aborted %0d slverr %0d", addr, result.aborted, result.slverr));
    end
    check_waits(result, "read");
    data = result.data;
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, expected));
    end
  endtask

  task automatic read_counters();
    for (int i = 0; i < 6; i++) begin
      reg_read(REG_HIT + 12'(4 * i), counter_value[i]);
    end
  endtask

  task automatic mark_counters();
    read_counters();
    for (int i = 0; i < 6; i++) begin
      counter_base[i] = counter_value[i];
    end
  endtask

  // Counter deltas since mark_counters; a negative expectation is not checked.
  task automatic check_deltas(string what, longint hit, longint miss, longint merge,
                              longint replay, longint noalloc, longint fill_error);
    longint expected [6];
    string  names    [6];
    expected = '{hit, miss, merge, replay, noalloc, fill_error};
    names    = '{"HIT", "MISS", "MERGE", "REPLAY", "NOALLOC", "FILL_ERROR"};
    read_counters();
    for (int i = 0; i < 6; i++) begin
      if (expected[i] >= 0 && counter_value[i] - counter_base[i] != 32'(expected[i])) begin
        fail($sformatf("%s: %s_COUNT moved by %0d, expected %0d", what, names[i],
                       counter_value[i] - counter_base[i], expected[i]));
      end
    end
    for (int i = 0; i < 6; i++) begin
      last_delta[i]   = counter_value[i] - counter_base[i];
      counter_base[i] = counter_value[i];
    end
  endtask

  // Totals at idle
  task automatic check_invariants(string what);
    logic [31:0] status;
    read_counters();
    reg_read(REG_STATUS, status);
    if (status !== 32'd0) begin
      fail($sformatf("%s: STATUS %h at idle", what, status));
    end
    if (longint'(counter_value[0]) + counter_value[1] + counter_value[2] != model.counted_requests) begin
      fail($sformatf("%s: hits %0d + misses %0d + merges %0d != %0d requests", what,
                     counter_value[0], counter_value[1], counter_value[2], model.counted_requests));
    end
    if (longint'(counter_value[1]) != model.counted_fetches) begin
      fail($sformatf("%s: MISS_COUNT %0d but %0d line fetches", what, counter_value[1], model.counted_fetches));
    end
    if (longint'(counter_value[5]) != model.counted_errors) begin
      fail($sformatf("%s: FILL_ERROR_COUNT %0d but %0d failed fetches", what,
                     counter_value[5], model.counted_errors));
    end
    if (counter_value[4] < counter_value[5]) begin
      fail($sformatf("%s: NOALLOC_COUNT %0d below FILL_ERROR_COUNT %0d", what,
                     counter_value[4], counter_value[5]));
    end
  endtask

  task automatic clear_counters();
    reg_write(REG_CLEAR, 32'd1);
    for (int i = 0; i < 6; i++) begin
      counter_base[i] = 32'd0;
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic void bench_core_reset();
    model.core_reset();
    for (int i = 0; i < 6; i++) begin
      counter_base[i] = 32'd0;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_open[slot] = 0;
    end
  endfunction

  task automatic assert_core_reset(real offset_ns);
    #(offset_ns);
    rst_n = 1'b0;
    bench_core_reset();
    #0.001;
    u_monitor.check_core_reset("assertion");
    core_reset_acted = 1'b1;
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
    core_reset_acted = 1'b0;
  endtask

  // The reset spans the given number of rising edges.
  task automatic core_reset(int cycles, real offset_ns = 0.0);
    assert_core_reset(offset_ns);
    step(cycles);
    release_core_reset();
  endtask

  task automatic assert_apb_reset(real offset_ns);
    #(offset_ns);
    presetn = 1'b0;
    #0.001;
    u_monitor.check_apb_reset("assertion");
    apb_reset_acted = 1'b1;
  endtask

  task automatic release_apb_reset(int pclk_cycles);
    repeat (pclk_cycles) @(posedge pclk);
    #1.0;
    presetn = 1'b1;
    apb_reset_acted = 1'b0;
  endtask

  // Outputs are judged only once each reset has had a few edges to act.
  task automatic power_on_reset();
    rst_n   = 1'b1;
    presetn = 1'b1;
    #0.1;
    rst_n   = 1'b0;
    presetn = 1'b0;
    bench_core_reset();
    repeat (4) @(posedge clk);
    core_reset_acted = 1'b1;
    repeat (2) @(posedge pclk);
    apb_reset_acted = 1'b1;
    repeat (6) @(posedge pclk);
    #1.0;
    presetn = 1'b1;
    apb_reset_acted = 1'b0;
    step(8);
    release_core_reset();
    step(2);
    checks_armed = 1'b1;
    step(20);
  endtask

  task automatic common_start();
    reg_expect(REG_CTRL,   CTRL_RESET, "CTRL after reset");
    reg_expect(REG_STATUS, 32'd0,      "STATUS after reset");
    read_counters();
    for (int i = 0; i < 6; i++) begin
      if (counter_value[i] !== 32'd0) begin
        fail($sformatf("counter %0d reads %h after reset", i, counter_value[i]));
      end
      counter_base[i] = 32'd0;
    end
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================

  int  hot_percent    = 40;
  int  max_gap        = 2;
  int  draw_length    = 120;

  function automatic logic [35:0] random_addr(inout bit [63:0] state, input int tag_base = 0);
    int bank;
    int set;
    int tag;
    bank = pick(state, 0, BANKS - 1);
    if (chance(state, hot_percent)) begin
      set = pick(state, 0, 3);
      tag = 'h40 + pick(state, 0, 2);
    end else begin
      set = pick(state, 0, 15);
      tag = 'h80 + pick(state, 0, 5);
    end
    return chunk_addr(tag + tag_base, set, bank, pick(state, 0, 3));
  endfunction

  // A draw's done pulse waits for the last response of that draw.
  task automatic random_traffic(int per_core, logic [7:0] cores, int tag_base = 0);
    int         issued  [CORES];
    bit         closing [SLOTS];
    int         slot;
    int         in_draw;
    int         next;
    bit         more;
    logic [3:0] mask;

    for (int core = 0; core < CORES; core++) begin
      issued[core] = 0;
    end
    for (int s = 0; s < SLOTS; s++) begin
      closing[s] = 1'b0;
    end
    slot    = 0;
    in_draw = 0;
    more    = 1'b1;

    while (more && !traffic_stop) begin
      more = 1'b0;
      for (int core = 0; core < CORES; core++) begin
        if (cores[core] && issued[core] < per_core) begin
          more = 1'b1;
          if (core_queue[core].size() < 3) begin
            send(core, random_addr(rng, tag_base), slot, -1, pick(rng, 0, max_gap));
            issued[core]++;
            in_draw++;
          end
        end
      end

      if (in_draw >= draw_length) begin
        next = (slot + 1) % SLOTS;
        if (!closing[next]) begin
          closing[slot] = 1'b1;
          slot    = next;
          in_draw = 0;
        end
      end

      mask = 4'd0;
      for (int s = 0; s < SLOTS; s++) begin
        if (closing[s] && slot_open[s] == 0) begin
          mask[s]    = 1'b1;
          closing[s] = 1'b0;
        end
      end
      draw_done = mask;
      step();
      draw_done = 4'd0;
    end

    if (traffic_stop) begin
      return;
    end
    while (!cores_idle()) begin
      step();
    end
    mask = 4'd0;
    for (int s = 0; s < SLOTS; s++) begin
      mask[s] = closing[s] || s == slot;
    end
    pulse_draw_done(mask);
  endtask

  // APB activity beside traffic
  task automatic random_registers(int rounds, bit hostile);
    logic [31:0]     data;
    logic [31:0]     last_hits;
    logic [31:0]     sum;
    longint          answered;
    longint unsigned line;

    last_hits = 32'd0;
    for (int round = 0; round < rounds && !traffic_stop; round++) begin
      step(pick(rng, 20, 120));
      case (hostile ? pick(rng, 0, 5) : pick(rng, 0, 2))
        0, 1: begin
          answered = model.counted_responses;
          reg_read(REG_HIT, data);
          if (data < last_hits) begin
            fail($sformatf("HIT_COUNT went back from %0d to %0d", last_hits, data));
          end
          last_hits = data;
          sum = data;
          reg_read(REG_MISS, data);
          sum += data;
          reg_read(REG_MERGE, data);
          sum += data;
          if (longint'(sum) < answered) begin
            fail($sformatf("counters show %0d lookups after %0d responses", sum, answered));
          end
        end
        2: begin
          reg_write(REG_CTRL, 32'h0000_FF02);
          step(pick(rng, 10, 200));
          reg_write(REG_CTRL, 32'h0000_FF03);
        end
        3, 4: begin
          for (int i = 0; i < 2; i++) begin
            line = line_of(random_addr(rng));
            model.change_line(line);
          end
          reg_write(REG_INVALIDATE, 32'd1);
        end
        default: begin
          reg_read(REG_STATUS, data);
          if (data[31:5] !== 27'd0) begin
            fail($sformatf("STATUS %h has bits above 4", data));
          end
        end
      endcase
    end
  endtask

  task automatic l2_hostile();
    l2_ar_ready_pct = 55;
    l2_latency_min  = 1;
    l2_latency_max  = 60;
    l2_gap_pct      = 30;
    l2_order        = 2;
    l2_error_pct    = 4;
  endtask

  // ==========================================================================
  // Planned reads and pin columns
  // ==========================================================================

  typedef struct {
    logic [35:0] addr;
    int          fetches;
    bit          fetch;
    string       what;
  } planned_read_t;

  typedef struct {
    int bank;
    int set;
  } column_set_t;

  typedef struct {
    logic [35:0] addr;
    int          column;
  } pinned_line_t;

  planned_read_t planned [$];
  int            next_core = 0;

  // Reads spread over the ports, judged by their fetches
  function automatic void plan_read(logic [35:0] addr, int slot, bit fetch, string what);
    planned_read_t read;
    read.addr    = addr;
    read.fetches = ar_count(addr);
    read.fetch   = fetch;
    read.what    = what;
    planned.push_back(read);
    send(next_core, addr, slot);
    next_core = (next_core + 1) % CORES;
  endfunction

  task automatic check_planned(string what);
    int fetched;
    drain(what);
    foreach (planned[i]) begin
      fetched = ar_count(planned[i].addr) - planned[i].fetches;
      if (fetched != int'(planned[i].fetch)) begin
        fail($sformatf("%s: %s %h fetched %0d times, expected %0d", what, planned[i].what,
                       planned[i].addr, fetched, planned[i].fetch));
      end
    end
    planned.delete();
  endtask

  function automatic logic [35:0] probe_line(int tag_base, int column, int second, column_set_t where, int chunk);
    return chunk_addr(tag_base + 2 * column + second, where.set, where.bank, chunk);
  endfunction

  // Each set holds four lines of which one is freed by each done pulse, in
  // the order of their columns. After a pulse the first new line must take
  // the freed way and the second must find none. Kept lines are read with
  // their own column, so the reads add no pin. Per set this counts 12
  // misses, 14 hits and 8 fills not installed.
  task automatic check_releases(column_set_t sets [$], pinned_line_t lines [$], int tag_base, string what);
    int per_set;

    per_set = lines.size() / sets.size();
    for (int column = 0; column < SLOTS; column++) begin
      pulse_draw_done(4'(1 << column));

      // One new line per set
      foreach (sets[i]) begin
        plan_read(probe_line(tag_base, column, 0, sets[i], column), column, 1'b1,
                  "first line after the pulse");
      end
      check_planned($sformatf("%s, column %0d freed", what, column));

      // Second line, first line and the old lines
      foreach (sets[i]) begin
        plan_read(probe_line(tag_base, column, 1, sets[i], i % 4), column, 1'b1,
                  "second line after the pulse");
        plan_read(probe_line(tag_base, column, 0, sets[i], column ^ 1), column, 1'b0,
                  "first line after the pulse, installed");
        for (int j = i * per_set; j < (i + 1) * per_set; j++) begin
          if (lines[j].column > column) begin
            plan_read(lines[j].addr ^ 36'd2, lines[j].column, 1'b0, "line still pinned");
          end else if (lines[j].column == column) begin
            plan_read(lines[j].addr ^ 36'd3, column, 1'b1, "line freed by the pulse");
          end
        end
      end
      check_planned($sformatf("%s, column %0d refilled", what, column));
    end

    // New lines kept to the end
    foreach (sets[i]) begin
      for (int column = 0; column < SLOTS; column++) begin
        plan_read(probe_line(tag_base, column, 0, sets[i], column ^ 2), column, 1'b0,
                  "first line of a column, kept to the end");
      end
    end
    check_planned($sformatf("%s, lines kept", what));
  endtask

  // ==========================================================================
  // Test: workload and figures
  // ==========================================================================

  task automatic measure_fill_rate(int cores, int lines, int chunks, int tag_base, output real rate);
    longint total;
    longint start_count;
    longint quarter_cycle;
    int     chunk;

    start_count = total_responses;
    for (int line = 0; line < lines; line++) begin
      for (int core = 0; core < cores; core++) begin
        for (int c = 0; c < chunks; c++) begin
          chunk = (chunks == 1) ? (line + core) % 4 : c;
          send(core, chunk_addr(tag_base + core * 256 + line, (line * 8 + core) % SETS,
                                (line + core) % BANKS, chunk), 1);
        end
      end
    end

    total = cores * lines * chunks;
    quarter_cycle = 0;
    while (total_responses - start_count < total * 3 / 4) begin
      step();
      if (quarter_cycle == 0 && total_responses - start_count >= total / 4) begin
        quarter_cycle = cycle;
      end
    end
    rate = real'(total / 2) / chunks / real'(cycle - quarter_cycle);
    drain("fill rate");
  endtask

  task automatic test_workload();
    longint start_count;
    longint start_cycle;
    real    hit_rate;
    real    fill_rate;
    real    fill_rate_single;
    bit     fetched;

    // Preload sixteen lines per bank
    core_pace(0, 0);
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int set = 0; set < 16; set++) begin
        send(bank, chunk_addr('h1000 + set, set, bank, 0), 0);
      end
    end
    drain("preload");
    check_deltas("preload", 0, 64, 0, 0, 0, 0);

    // Hit rate on four banks
    start_count = total_responses;
    for (int i = 0; i < 2600; i++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        send(bank, chunk_addr('h1000 + (i * 7 + bank) % 16, (i * 7 + bank) % 16, bank, (i + bank) % 4), 0);
      end
    end
    while (total_responses < start_count + 200) begin
      step();
    end
    start_count = total_responses;
    start_cycle = cycle;
    step(2000);
    hit_rate = real'(total_responses - start_count) / real'(cycle - start_cycle);
    drain("hit phase");
    check_deltas("hit phase", 4 * 2600, 0, 0, 0, 0, 0);
    pulse_draw_done(4'b0001);
    $display("FIGURE hits_per_cycle %0.3f", hit_rate);
    if (hit_rate < 3.99) begin
      fail($sformatf("sustained hits %0.3f per cycle, four banks should give 4", hit_rate));
    end

    // Whole-line fill rate
    l2_latency_min = 1;
    l2_latency_max = 1;
    measure_fill_rate(CORES, 40, 4, 'h2000, fill_rate);
    check_deltas("fill phase", -1, CORES * 40, -1, 0, -1, 0);
    if (last_delta[0] + last_delta[2] != CORES * 40 * 3) begin
      fail($sformatf("fill phase: %0d hits and %0d merges for %0d trailing chunks", last_delta[0],
                     last_delta[2], CORES * 40 * 3));
    end
    $display("FIGURE fills_per_cycle %0.3f", fill_rate);
    if (fill_rate < 0.495) begin
      fail($sformatf("line fills at %0.3f per cycle with whole-line reads, below one every two cycles",
                     fill_rate));
    end

    // The ports can want 64 lines at once, more than the tables hold, so
    // this phase may replay.
    measure_fill_rate(CORES, 48, 1, 'h4000, fill_rate_single);
    check_deltas("single chunk fill phase", 0, CORES * 48, 0, -1, -1, 0);
    $display("FIGURE fills_per_cycle_one_chunk %0.3f", fill_rate_single);
    if (fill_rate_single < 0.495) begin
      fail($sformatf("line fills at %0.3f per cycle with one chunk per line", fill_rate_single));
    end
    pulse_draw_done(4'b0010);

    // Mixed traffic on every port
    l2_defaults();
    l2_latency_min  = 2;
    l2_latency_max  = 24;
    l2_ar_ready_pct = 85;
    core_pace(0, 3);
    hot_percent = 60;
    max_gap     = 1;
    random_traffic(700, 8'hFF);
    drain("mixed phase");
    read_chunk(0, chunk_addr('h1000, 0, 0, 1), 2, fetched);
    pulse_draw_done(4'b1111);
    check_invariants("workload");
  endtask

  // ==========================================================================
  // Test: hit latency
  // ==========================================================================

  localparam int FILL_LATENCY = 9;

  task automatic test_latency();
    int               worst;
    int               latency;
    logic [35:0]      addr;
    response_record_t record;

    log_responses = 1'b1;
    worst = 0;
    for (int core = 0; core < CORES; core++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        addr = chunk_addr('h300 + core, core * 4 + bank, bank, 0);
        response_log.delete();
        send(core, addr, 0);
        drain("latency miss");
        record  = response_log[0];
        latency = int'(record.response_cycle - l2_last_beat[line_of(addr)]);
        if (latency != FILL_LATENCY) begin
          fail($sformatf("fill of core %0d bank %0d answered %0d cycles after its last beat, expected %0d",
                         core, bank, latency, FILL_LATENCY));
        end
        response_log.delete();
        send(core, addr + 36'(core % 4), 0);
        drain("latency hit");
        record  = response_log[0];
        latency = int'(record.response_cycle - record.accept_cycle);
        if (latency != HIT_LATENCY) begin
          fail($sformatf("hit latency core %0d bank %0d: %0d cycles, expected %0d", core, bank,
                         latency, HIT_LATENCY));
        end
        if (latency > worst) begin
          worst = latency;
        end
      end
    end

    // Two banks in one cycle
    for (int pair = 0; pair < 4; pair++) begin
      response_log.delete();
      send(pair, chunk_addr('h300 + pair, pair * 4 + pair, pair, 1), 0);
      send(pair + 4, chunk_addr('h300 + pair + 4, (pair + 4) * 4 + (pair + 1) % 4, (pair + 1) % 4, 2), 0);
      drain("latency pair");
      foreach (response_log[i]) begin
        latency = int'(response_log[i].response_cycle - response_log[i].accept_cycle);
        if (latency != HIT_LATENCY) begin
          fail($sformatf("hit latency of core %0d beside another bank: %0d cycles",
                         response_log[i].core, latency));
        end
        if (latency > worst) begin
          worst = latency;
        end
      end
    end
    $display("FIGURE hit_latency_cycles %0d", worst);
    check_deltas("latency", 32 + 8, 32, 0, 0, 0, 0);
    if (rready_low_cycles != 0) begin
      fail($sformatf("RREADY low for %0d cycles with the fill queue never full", rready_low_cycles));
    end
    log_responses = 1'b0;
    pulse_draw_done(4'b0001);
  endtask

  // ==========================================================================
  // Test: random traffic
  // ==========================================================================

  task automatic test_random();
    bit hostile;
    hostile = l2_mode == "hostile";
    core_idle_noise = 1'b1;
    core_pace(0, 6);
    if (hostile) begin
      l2_hostile();
      for (int i = 0; i < 6; i++) begin
        model.set_poison(line_of(chunk_addr('h80 + i, 3 + 4 * (i % 3), i % 4, 0)), 1'b1);
      end
      hot_percent = 30;
      max_gap     = 3;
    end else begin
      l2_ar_ready_pct = 75;
      l2_latency_min  = 2;
      l2_latency_max  = 30;
      l2_gap_pct      = 10;
      hot_percent     = 45;
      max_gap         = 2;
    end
    fork
      random_traffic(hostile ? 450 : 600, 8'hFF);
      random_registers(hostile ? 14 : 8, hostile);
    join
    drain("random traffic");
    check_invariants("random traffic");
  endtask

  // ==========================================================================
  // Test: merges and replays
  // ==========================================================================

  // Four sets of four lines, one line for each entry of a bank and the rest
  // loaded beforehand. Core c reads entry line i when i / 8 equals
  // (c + round) % 2, at chunk (i + c + round / 2) % 4, so the eight rounds
  // put every core and chunk into every entry. The slots of a line's targets
  // differ; the highest one is its column.
  task automatic entry_round(int bank, int round);
    column_set_t  sets    [$];
    pinned_line_t lines   [$];
    column_set_t  where;
    pinned_line_t line;
    int           targets [CORES][$];
    int           leader;
    int           slot;
    int           chunk;
    int           rank;

    for (int q = 0; q < 4; q++) begin
      where.bank = bank;
      where.set  = (5 * round + 16 * q + 3 * bank) % SETS;
      sets.push_back(where);
      for (int j = 0; j < 4; j++) begin
        line.addr   = chunk_addr('h3_0000 + 'h100 * bank + 'h10 * round + 4 * q + j, where.set, bank, 0);
        line.column = (j + q + round + bank) % 4;
        lines.push_back(line);
      end
    end

    // Lines beyond the last entry
    l2_defaults();
    core_pace(0, 1);
    for (int i = MSHR_ENTRIES; i < lines.size(); i++) begin
      plan_read(lines[i].addr, lines[i].column, 1'b1, "line beside the entries");
    end
    check_planned("lines beside the entries");

    // Entries allocated in order, then the merges
    l2_hold_r = 1'b1;
    for (int group = 0; group < 2; group++) begin
      leader = (round + group) % CORES;
      for (int i = 8 * group; i < 8 * group + 8 && i < MSHR_ENTRIES; i++) begin
        for (int core = 0; core < CORES; core++) begin
          if (group == (core + round) % 2) begin
            rank  = (core / 2 + i + round) % 4;
            chunk = (i + core + round / 2) % 4;
            slot  = rank == 0 ? lines[i].column : pick(rng, 0, lines[i].column);
            if (core == leader) begin
              send(core, lines[i].addr + 36'(chunk), slot);
            end else begin
              targets[core].push_back(i);
              targets[core].push_back(chunk);
              targets[core].push_back(slot);
            end
          end
        end
      end
      for (int i = 8 * group; i < 8 * group + 8 && i < MSHR_ENTRIES; i++) begin
        wait_ar(lines[i].addr, 1, 400, "allocation in order");
      end
    end
    for (int core = 0; core < CORES; core++) begin
      for (int k = 0; k < targets[core].size(); k += 3) begin
        send(core, lines[targets[core][k]].addr + 36'(targets[core][k + 1]), targets[core][k + 2]);
      end
    end
    while (!cores_sent()) begin
      step();
    end
    step(30);

    // Fills in order, shuffled or newest first
    l2_order       = round % 3 == 0 ? 0 : (round % 3 == 1 ? 2 : 4);
    l2_latency_min = 1;
    l2_latency_max = 6;
    l2_hold_r      = 1'b0;
    drain("every entry");
    foreach (lines[i]) begin
      if (ar_count(lines[i].addr) != 1) begin
        fail($sformatf("bank %0d round %0d: line %0d fetched %0d times", bank, round, i, ar_count(lines[i].addr)));
      end
    end
    l2_defaults();
    check_releases(sets, lines, 'h3_8000 + 'h100 * bank + 'h10 * round,
                   $sformatf("bank %0d entries, round %0d", bank, round));
    pulse_draw_done(4'b1111);
  endtask

  // Four one-chunk lines per entry fill every table; their last beats then
  // come one a cycle, faster than the fill queue empties, so many lines park.
  // Each round ends IDs one bit apart next to each other, for another bit,
  // and a third of the lines carry an L2 error.
  task automatic park_storm(int round);
    logic [35:0] addr;
    longint      parked;
    int          chunk;

    l2_defaults();
    l2_hold_r      = 1'b1;
    l2_order       = 5;
    l2_last_rotate = round;
    l2_latency_min = 1;
    l2_latency_max = 1;
    core_pace(0, 0);
    for (int i = 0; i < 4 * MSHR_ENTRIES; i++) begin
      chunk = 2 + (i / 4 + round) % 2;
      addr  = chunk_addr('h3_F000 + 'h100 * round + i, (i / 4 + 16 * round) % SETS, i % 4, chunk);
      model.set_poison(line_of(addr), (i / 4 + round) % 3 == 0);
      send(i / 8, addr, 3);
    end
    wait_bursts(4 * MSHR_ENTRIES, 600, "lines for the parking storm");
    parked = rready_low_cycles;
    l2_hold_r = 1'b0;
    drain("parking storm");
    parked = rready_low_cycles - parked;
    note($sformatf("parking storm %0d: RREADY low for %0d cycles", round, parked));
    if (parked < MSHR_ENTRIES) begin
      fail($sformatf("parking storm %0d: only %0d lines parked", round, parked));
    end
    pulse_draw_done(4'b1000);
    l2_defaults();
  endtask

  task automatic test_merge();
    longint      first_cycle;
    longint      last_cycle;
    longint      previous;
    longint      gap;
    longint      worst_gap;
    longint      responses_before;
    longint      chunk_cycle [4];
    int          seen;
    longint      fill_cycle;
    logic [35:0] line_x;
    int          twice;

    // Whole-line misses beside hits
    core_pace(0, 0);
    for (int set = 0; set < 12; set++) begin
      send(1 + set % 3, chunk_addr('h600, set, 1, 0), 0);
    end
    drain("merge preload");
    mark_counters();

    l2_latency_min = 40;
    l2_latency_max = 40;
    log_responses  = 1'b1;
    response_log.delete();
    for (int line = 0; line < 8; line++) begin
      for (int chunk = 0; chunk < 4; chunk++) begin
        send(0, chunk_addr('h610 + line, 20 + line, 1, chunk), 1);
      end
    end
    for (int i = 0; i < 600; i++) begin
      for (int core = 1; core < 4; core++) begin
        send(core, chunk_addr('h600, (i * 5 + core) % 12, 1, (i + core) % 4), 0);
      end
    end
    drain("whole lines beside hits");
    check_deltas("whole lines beside hits", 1800, 8, 24, 0, 0, 0);

    // Chunk order of a line
    for (int line = 0; line < 8; line++) begin
      seen = 0;
      foreach (response_log[i]) begin
        if (response_log[i].core == 0 && response_log[i].addr[35:2] == chunk_addr('h610 + line, 20 + line, 1, 0) >> 2) begin
          chunk_cycle[response_log[i].addr[1:0]] = response_log[i].response_cycle;
          seen++;
        end
      end
      if (seen != 4) begin
        fail($sformatf("line %0d of the whole-line reads: %0d responses", line, seen));
      end else if (chunk_cycle[1] != chunk_cycle[0] + 1 || chunk_cycle[2] != chunk_cycle[0] + 2 ||
                   chunk_cycle[3] != chunk_cycle[0] + 3) begin
        fail($sformatf("line %0d: chunks answered at %0d %0d %0d %0d, expected consecutive cycles in order",
                       line, chunk_cycle[0], chunk_cycle[1], chunk_cycle[2], chunk_cycle[3]));
      end
    end

    first_cycle = 0;
    last_cycle  = 0;
    foreach (response_log[i]) begin
      if (response_log[i].core == 0) begin
        if (first_cycle == 0) begin
          first_cycle = response_log[i].accept_cycle;
        end
        last_cycle = response_log[i].response_cycle;
      end
    end
    previous  = first_cycle;
    worst_gap = 0;
    foreach (response_log[i]) begin
      if (response_log[i].core != 0 && response_log[i].response_cycle > first_cycle &&
          response_log[i].response_cycle <= last_cycle) begin
        gap = response_log[i].response_cycle - previous;
        if (gap > worst_gap) begin
          worst_gap = gap;
        end
        previous = response_log[i].response_cycle;
      end
    end
    note($sformatf("longest pause of hits beside whole-line misses: %0d cycles", worst_gap));
    if (worst_gap > 10) begin
      fail($sformatf("hits on the bank paused %0d cycles while one core read missing lines", worst_gap));
    end
    log_responses = 1'b0;
    pulse_draw_done(4'b0011);

    // Full table and replay queue in every bank
    for (int bank = 0; bank < BANKS; bank++) begin
      l2_defaults();
      l2_hold_r = 1'b1;
      mark_counters();
      responses_before = total_responses;
      for (int core = 0; core < CORES; core++) begin
        for (int i = 0; i < 8; i++) begin
          send(core, chunk_addr('h700 + 'h10 * bank + core, i * 8 + core, bank, i % 4), 2);
        end
      end
      step(300);
      if (l2_open_bursts != MSHR_ENTRIES) begin
        fail($sformatf("full table in bank %0d: %0d lines fetched, expected all %0d entries", bank,
                       l2_open_bursts, MSHR_ENTRIES));
      end
      reg_expect(REG_STATUS, 32'h0000_0010 | (32'd1 << bank), $sformatf("STATUS with bank %0d full", bank));
      check_deltas("full table", 0, MSHR_ENTRIES, 0, REPLAY_DEPTH, 0, 0);
      step(200);
      check_deltas("full table, still held", 0, 0, 0, 0, 0, 0);
      if (total_responses != responses_before) begin
        fail("responses while every fill was held");
      end
      l2_latency_min = 1;
      l2_latency_max = 20;
      l2_order       = 2;
      l2_hold_r      = 1'b0;
      drain("full table");
      check_deltas("full table drained", 0, 64 - MSHR_ENTRIES, 0, -1, 0, 0);
      pulse_draw_done(4'b0100);
    end
    if (MSHR_ENTRIES < 8 || MSHR_ENTRIES > 16) begin
      fail($sformatf("MSHR_ENTRIES %0d outside 8 to 16", MSHR_ENTRIES));
    end

    // Same chunk under two tags, from a different core each time
    for (int bank = 0; bank < BANKS; bank++) begin
      twice = (3 * bank + 1) % CORES;
      l2_defaults();
      l2_hold_r = 1'b1;
      mark_counters();
      log_responses = 1'b1;
      response_log.delete();
      line_x = chunk_addr('h720 + bank, 5 + 9 * bank, bank, bank);
      send(twice, line_x, bank, 11);
      send(twice, line_x, bank, 12);
      for (int core = 0; core < CORES; core++) begin
        if (core != twice) begin
          send(core, line_x, bank);
        end
      end
      step(80);
      l2_hold_r = 1'b0;
      drain("same chunk twice");
      check_deltas("same chunk twice", 1, 1, 7, 1, 0, 0);
      fill_cycle = -1;
      foreach (response_log[i]) begin
        if (response_log[i].core != twice || response_log[i].tag == 11) begin
          if (fill_cycle < 0) begin
            fill_cycle = response_log[i].response_cycle;
          end else if (response_log[i].response_cycle != fill_cycle) begin
            fail($sformatf("core %0d took its chunk of a shared fill %0d cycles after the first core",
                           response_log[i].core, response_log[i].response_cycle - fill_cycle));
          end
        end
      end
      log_responses = 1'b0;
      pulse_draw_done(4'(1 << bank));
    end

    // Every entry of every bank with many fields, then lines parked in the
    // fill buffer
    mark_counters();
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int round = 0; round < 8; round++) begin
        entry_round(bank, round);
      end
    end
    check_deltas("every entry and field", 14 * 4 * 32, 64 * 32, 3 * MSHR_ENTRIES * 32, 0, 8 * 4 * 32, 0);
    for (int round = 0; round < 6; round++) begin
      park_storm(round);
    end
    check_invariants("merges and replays");
  endtask

  // ==========================================================================
  // Test: invalidate and enable
  // ==========================================================================

  task automatic test_invalidate();
    logic [35:0] addr;
    logic [35:0] other;
    bit          fetched;

    core_pace(0, 2);
    mark_counters();

    // Changed resident line
    addr = chunk_addr('h900, 4, 1, 0);
    expect_miss(0, addr, 0, "first read");
    model.change_line(line_of(addr));
    read_chunk(1, addr + 1, 0, fetched);
    reg_write(REG_INVALIDATE, 32'd1);
    expect_miss(2, addr + 2, 0, "read after invalidate");
    check_deltas("resident invalidate", -1, 2, 0, 0, 0, 0);

    // INVALIDATE without bit 0
    reg_write(REG_INVALIDATE, 32'd0);
    reg_write(REG_INVALIDATE, 32'hFFFF_FFFE);
    expect_hit(3, addr + 3, 0, "after INVALIDATE writes without bit 0");
    reg_expect(REG_INVALIDATE, 32'd0, "INVALIDATE read");

    // Invalidate with a miss open
    for (int order = 0; order < 2; order++) begin
      addr = chunk_addr('h910 + order, 6, 2, 0);
      mark_counters();
      l2_hold_r = 1'b1;
      l2_order  = order == 0 ? 0 : 4;
      send(0, addr, 1);
      wait_ar(addr, 1, 200, "outstanding miss");
      model.change_line(line_of(addr));
      reg_write(REG_INVALIDATE, 32'd1);
      send(1, addr + 1, 1);
      wait_ar(addr, 2, 200, "miss after invalidate must not merge into the closed entry");
      step(10);
      drain("closed entry");
      check_deltas("closed entry", 0, 2, 0, 0, 1, 0);
      expect_hit(2, addr + 2, 1, "line installed after invalidate");
      expect_hit(3, addr + 3, 1, "line installed after invalidate");
    end
    l2_order = 0;
    pulse_draw_done(4'b0011);

    // Fill across the invalidate
    for (int offset = 0; offset < 40; offset++) begin
      addr = chunk_addr('hA00 + offset, 8 + offset % 32, offset % 4, offset % 4);
      l2_hold_r = 1'b1;
      l2_latency_min = 1;
      l2_latency_max = 1;
      send(4, addr, 2);
      wait_ar(addr, 1, 200, "sweep miss");
      model.change_line(line_of(addr));
      fork
        reg_write(REG_INVALIDATE, 32'd1);
        begin
          step(offset);
          l2_hold_r = 1'b0;
        end
      join
      drain("sweep fill");
      read_chunk(5 + offset % 3, addr, 2, fetched);
    end
    l2_defaults();
    pulse_draw_done(4'b0100);

    // Disabled lookup, enabled fill
    reg_write(REG_INVALIDATE, 32'd1);
    pulse_draw_done(4'b1111);
    addr = chunk_addr('hB00, 12, 3, 0);
    expect_miss(0, addr, 0, "line for the disable case");
    mark_counters();
    reg_write(REG_CTRL, 32'h0000_FF02);
    l2_hold_r = 1'b1;
    send(3, addr + 1, 0);
    wait_ar(addr, 2, 200, "lookup while disabled must miss");
    reg_write(REG_CTRL, 32'h0000_FF03);
    drain("disabled lookup");
    check_deltas("disabled lookup", 0, 1, 0, 0, 1, 0);
    for (int i = 0; i < 8; i++) begin
      expect_hit(4 + i % 4, addr + 36'(i % 4), 0, "resident line after enable");
    end
    for (int way = 1; way < WAYS; way++) begin
      expect_miss(way, chunk_addr('hB00 + way, 12, 3, 0), 0, "filling the set");
    end
    expect_hit(0, addr, 0, "first line of the full set");
    for (int way = 1; way < WAYS; way++) begin
      expect_hit(way, chunk_addr('hB00 + way, 12, 3, 1), 0, "set holds four lines");
    end
    check_deltas("enable after disabled lookup", 12, 3, 0, 0, 0, 0);
    pulse_draw_done(4'b0001);

    // Enable toggled under a miss
    addr = chunk_addr('hB10, 13, 0, 2);
    l2_hold_r = 1'b1;
    send(1, addr, 1);
    wait_ar(addr, 1, 200, "entry before disable");
    reg_write(REG_CTRL, 32'h0000_FF02);
    reg_write(REG_CTRL, 32'h0000_FF03);
    drain("fill after disable and enable");
    check_deltas("fill after disable and enable", 0, 1, 0, 0, 1, 0);
    expect_miss(2, addr, 1, "line not installed after the enable fell");
    expect_hit(2, addr + 1, 1, "line installed by the next fill");
    check_deltas("refetch", 1, 1, 0, 0, 0, 0);

    // Disabled lookups and merges
    reg_write(REG_CTRL, 32'h0000_FF02);
    for (int i = 0; i < 3; i++) begin
      expect_miss(5, addr + 36'(i), 1, "lookup while disabled");
    end
    other = chunk_addr('hB20, 14, 1, 0);
    l2_hold_r = 1'b1;
    send(6, other, 1);
    send(7, other + 2, 1);
    step(60);
    drain("merge while disabled");
    reg_write(REG_CTRL, 32'h0000_FF03);
    check_deltas("disabled cache", 0, 4, 1, 0, 4, 0);
    expect_miss(6, other, 1, "line fetched while disabled is not resident");
    pulse_draw_done(4'b0010);
    check_invariants("invalidate and enable");
  endtask

  // ==========================================================================
  // Test: pins
  // ==========================================================================

  // Column of the line loaded into a way. Neighbour sets, one address bit
  // apart, never give a way the same column.
  function automatic int census_column(int set, int way, int pass);
    logic [5:0] bits;
    logic [1:0] code;
    logic [1:0] flip [3];
    bits = set[5:0];
    code = {^(bits & 6'b101010), ^(bits & 6'b010101)};
    flip = '{2'd0, 2'd3, 2'd1};
    return int'(2'(way) ^ code ^ flip[pass]);
  endfunction

  // Every way of every set in every bank, pinned and freed column by column.
  // Only the first pass clears the pins with done pulses; the later two start
  // from an invalidate alone, while every way is still pinned for its column
  // of the pass before. Each way gets a lower column than before in one of
  // them, so a pin that the invalidate left behind holds its line too long.
  task automatic pin_census(int pass);
    column_set_t  sets  [$];
    pinned_line_t lines [$];
    column_set_t  where;
    pinned_line_t line;
    int           count;

    reg_write(REG_INVALIDATE, 32'd1);
    if (pass == 0) begin
      pulse_draw_done(4'b1111);
    end
    mark_counters();
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int set = 0; set < SETS; set++) begin
        where.bank = bank;
        where.set  = set;
        sets.push_back(where);
        for (int way = 0; way < WAYS; way++) begin
          line.addr   = chunk_addr('h2_0000 + 'h100 * pass + way, set, bank, (set + way) % 4);
          line.column = census_column(set, way, pass);
          lines.push_back(line);
        end
      end
    end

    // Loads into the free ways in order
    for (int way = 0; way < WAYS; way++) begin
      foreach (sets[i]) begin
        plan_read(lines[i * WAYS + way].addr, lines[i * WAYS + way].column, 1'b1, "load");
      end
      check_planned($sformatf("census %0d, loads of way %0d", pass, way));
    end

    check_releases(sets, lines, 'h2_0000 + 'h100 * pass + 'h10, $sformatf("census %0d", pass));
    count = sets.size();
    check_deltas($sformatf("census %0d", pass), 14 * count, 4 * count + 12 * count, 0, -1, 8 * count, 0);
  endtask

  // A hit on the only free way of a set meets a fill to that set, before,
  // in or after the cycle in which the fill picks its victim. Either the
  // fill replaced the line and the request misses, or the hit pinned the
  // line and the fill finds no way. A line that was hit is never replaced.
  task automatic hit_beside_fill();
    logic [35:0] kept [3];
    logic [35:0] target;
    logic [35:0] fill;
    int          set;
    int          fetches;
    int          outcomes [2];
    bit          was_hit;

    reg_write(REG_INVALIDATE, 32'd1);
    pulse_draw_done(4'b1111);
    for (int bank = 0; bank < BANKS; bank++) begin
      outcomes = '{0, 0};
      for (int offset = 0; offset < 8; offset++) begin
        // Three ways kept, one freed
        set = (8 * offset + 3 * bank + 1) % SETS;
        for (int way = 0; way < 3; way++) begin
          kept[way] = chunk_addr('h2_8000 + way, set, bank, way);
          plan_read(kept[way], 2, 1'b1, "line kept by slot 2");
        end
        target = chunk_addr('h2_8003, set, bank, 3);
        fill   = chunk_addr('h2_8004 + offset, set, bank, 0);
        plan_read(target, 3, 1'b1, "line to be freed");
        check_planned("set beside a fill");
        pulse_draw_done(4'b1000);

        // Fill released, hit some cycles later
        l2_hold_r      = 1'b1;
        l2_latency_min = 1;
        l2_latency_max = 1;
        send(bank, fill, 1);
        wait_ar(fill, 1, 200, "fill beside a hit");
        step(4);
        l2_hold_r = 1'b0;
        step(offset);
        fetches = ar_count(target);
        send(bank + 4, target ^ 36'd1, 2);
        drain("hit beside a fill");
        was_hit = ar_count(target) == fetches;
        outcomes[was_hit]++;

        // Both lines agree with the outcome
        plan_read(target ^ 36'd2, 2, !was_hit, was_hit ? "line hit beside a fill" : "line replaced before the hit");
        plan_read(fill ^ 36'd1, 1, was_hit, was_hit ? "fill after the hit" : "fill before the hit");
        for (int way = 0; way < 3; way++) begin
          plan_read(kept[way] ^ 36'd1, 2, 1'b0, "line kept by slot 2");
        end
        check_planned($sformatf("hit %0d cycles after the fill was released", offset));
        pulse_draw_done(4'b0110);
        l2_defaults();
      end
      if (outcomes[0] == 0 || outcomes[1] == 0) begin
        fail($sformatf("bank %0d: %0d hits were replaced and %0d kept, expected both cases", bank,
                       outcomes[0], outcomes[1]));
      end
    end
  endtask

  // Every entry of a bank holds a line that one slot allocated and another
  // slot merged into, so each line is pinned for both. Once one of the two
  // draws ends, four refills of each set on that slot take the three free
  // ways and find none for the fourth, and the line stays for the other
  // draw. Over the eight rounds every slot plays each of these parts.
  task automatic merged_pins();
    int          allocating [4];
    int          merging    [4];
    int          ended;
    int          kept;
    logic [35:0] lines [MSHR_ENTRIES];
    string       what;

    allocating = '{3, 0, 1, 2};
    merging    = '{1, 2, 3, 0};
    mark_counters();
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int round = 0; round < 8; round++) begin
        ended = round < 4 ? merging[round % 4] : allocating[round % 4];
        kept  = round < 4 ? allocating[round % 4] : merging[round % 4];
        what  = $sformatf("bank %0d, entries allocated by slot %0d and merged by slot %0d, slot %0d ended",
                          bank, allocating[round % 4], merging[round % 4], ended);
        reg_write(REG_INVALIDATE, 32'd1);
        pulse_draw_done(4'b1111);

        // Whole table allocated by one slot, then merged by the other
        l2_defaults();
        l2_hold_r = 1'b1;
        for (int entry = 0; entry < MSHR_ENTRIES; entry++) begin
          lines[entry] = chunk_addr('h2_C000 + 8 * round, 16 + entry, bank, 0);
          send(entry % CORES, lines[entry], allocating[round % 4]);
        end
        wait_bursts(MSHR_ENTRIES, 400, what);
        for (int entry = 0; entry < MSHR_ENTRIES; entry++) begin
          send((entry + 3) % CORES, lines[entry] + 36'd1, merging[round % 4]);
        end
        while (!cores_sent()) begin
          step();
        end
        step(10);
        drain(what);

        // One draw ends, its next one refills the sets
        pulse_draw_done(4'(1 << ended));
        for (int way = 0; way < WAYS; way++) begin
          for (int entry = 0; entry < MSHR_ENTRIES; entry++) begin
            plan_read(chunk_addr('h2_C001 + 8 * round + way, 16 + entry, bank, way), ended, 1'b1,
                      "refill beside a merged line");
          end
          check_planned($sformatf("%s, refill %0d", what, way));
        end

        // Merged lines kept for the other draw
        for (int entry = 0; entry < MSHR_ENTRIES; entry++) begin
          plan_read(lines[entry] + 36'd2, kept, 1'b0, "merged line");
        end
        check_planned(what);
        pulse_draw_done(4'b1111);
      end
    end
    check_deltas("merged lines", 8 * BANKS * MSHR_ENTRIES, 5 * 8 * BANKS * MSHR_ENTRIES,
                 8 * BANKS * MSHR_ENTRIES, 0, 8 * BANKS * MSHR_ENTRIES, 0);
  endtask

  task automatic test_pins();
    logic [35:0] a;
    logic [35:0] b;
    logic [35:0] c;
    logic [35:0] d;
    logic [35:0] e;
    logic [35:0] f;
    logic [35:0] p [4];
    logic [35:0] x;
    logic [35:0] y1;
    logic [35:0] y2;
    logic [35:0] z;
    bit          fetched_e;
    bit          fetched_f;
    longint      accept_cycle;

    core_pace(0, 1);
    reg_write(REG_INVALIDATE, 32'd1);
    pulse_draw_done(4'b1111);
    mark_counters();

    // Back-to-back fills, three ways pinned
    a = chunk_addr('hC00, 9, 2, 0);
    b = chunk_addr('hC01, 9, 2, 0);
    c = chunk_addr('hC02, 9, 2, 0);
    d = chunk_addr('hC03, 9, 2, 0);
    e = chunk_addr('hC04, 9, 2, 0);
    f = chunk_addr('hC05, 9, 2, 0);
    expect_miss(0, a, 0, "load A");
    expect_miss(1, b, 0, "load B");
    expect_miss(2, c, 0, "load C");
    expect_miss(3, d, 1, "load D");
    pulse_draw_done(4'b0010);
    check_deltas("four lines loaded", 0, 4, 0, 0, 0, 0);

    l2_hold_r = 1'b1;
    l2_order  = 1;
    l2_latency_min = 1;
    l2_latency_max = 1;
    send(4, e, 2);
    send(5, f, 2);
    wait_bursts(2, 200, "two fills to one set");
    step(4);
    l2_hold_r = 1'b0;
    drain("two fills to one set");
    check_deltas("two fills to one set", 0, 2, 0, 0, 1, 0);
    l2_defaults();

    expect_hit(6, a + 1, 0, "pinned A survives");
    expect_hit(7, b + 1, 0, "pinned B survives");
    expect_hit(0, c + 1, 0, "pinned C survives");
    read_chunk(1, e + 1, 2, fetched_e);
    read_chunk(2, f + 1, 2, fetched_f);
    if (fetched_e == fetched_f) begin
      fail($sformatf("after two fills into one free way: E fetched %0d, F fetched %0d, expected one resident",
                     fetched_e, fetched_f));
    end
    expect_miss(3, d + 1, 1, "D was the victim");
    check_deltas("after two fills", 4, 2, 0, 0, 2, 0);

    // Done pulses free the set again
    pulse_draw_done(4'b1111);
    expect_miss(4, (fetched_e ? e : f) + 2, 3, "line after the pins clear");
    expect_hit(5, (fetched_e ? e : f) + 3, 3, "installed once the pins cleared");
    check_deltas("pins cleared", 1, 1, 0, 0, 0, 0);

    // Pin columns one by one
    for (int s = 0; s < SLOTS; s++) begin
      reg_write(REG_INVALIDATE, 32'd1);
      pulse_draw_done(4'b1111);
      mark_counters();
      for (int way = 0; way < WAYS; way++) begin
        p[way] = chunk_addr('hD00 + 16 * s + way, 17 + s, 1, way);
        expect_miss(way, p[way], way, "load a line per slot");
      end
      x  = chunk_addr('hD08 + 16 * s, 17 + s, 1, 0);
      y1 = chunk_addr('hD09 + 16 * s, 17 + s, 1, 1);
      y2 = chunk_addr('hD0A + 16 * s, 17 + s, 1, 2);
      expect_miss(4, x, s, "every way pinned");
      pulse_draw_done(4'(1 << s));
      expect_miss(5, y1, s, "fill into the freed column");
      expect_miss(6, y2, s, "every way pinned again");
      for (int way = 0; way < WAYS; way++) begin
        if (way != s) begin
          expect_hit(7, p[way] - 36'(way) + 36'((way + 1) % 4), way, "other columns keep their pins");
        end
      end
      expect_miss(0, p[s], s, "line of the cleared column was the victim");
      expect_hit(1, y1, s, "line in the freed way");
      check_deltas($sformatf("pin column %0d", s), 4, 8, 0, 0, 3, 0);
      pulse_draw_done(4'b1111);
    end

    // A hit accepted in the cycle of a done pulse keeps its pin; one accepted
    // a cycle earlier loses it.
    for (int shift = -2; shift <= 1; shift++) begin
      reg_write(REG_INVALIDATE, 32'd1);
      pulse_draw_done(4'b1111);
      for (int way = 0; way < WAYS; way++) begin
        expect_miss(way, chunk_addr('hD80 + 8 * (shift + 2) + way, 40 + shift + 2, 0, 0), 1, "line pinned by slot 1");
      end
      mark_counters();
      accept_cycle = 0;
      for (int t = -2; t <= 2; t++) begin
        draw_done = (t == -shift) ? 4'b0010 : 4'b0000;
        if (t == 0) begin
          accept_cycle = cycle;
          send(4, chunk_addr('hD80 + 8 * (shift + 2) + 2, 40 + shift + 2, 0, 1), 1);
        end
        step();
      end
      draw_done = 4'b0000;
      drain("hit beside a done pulse");
      if (core_last_accept[4] != accept_cycle) begin
        fail($sformatf("hit beside a done pulse accepted at %0d, planned %0d", core_last_accept[4], accept_cycle));
      end
      for (int i = 0; i < 4; i++) begin
        expect_miss(5, chunk_addr('hDC0 + 8 * (shift + 2) + i, 40 + shift + 2, 0, 0), 2, "fill beside a done pulse");
      end
      check_deltas($sformatf("hit %0d cycles after a done pulse", shift), 1, 4, 0, 0, shift >= 0 ? 1 : 0, 0);
      pulse_draw_done(4'b1111);
    end

    // Pseudo-LRU spares recent lines
    for (int first = 0; first < WAYS; first++) begin
      for (int second = first + 1; second < WAYS; second++) begin
        reg_write(REG_INVALIDATE, 32'd1);
        for (int i = 0; i < WAYS; i++) begin
          p[i] = chunk_addr('hE40 + 8 * first + 2 * second + i, 50 + first, 2, 0);
          expect_miss(i, p[i], 3, "line for the pseudo-LRU case");
        end
        expect_hit(5, p[first] + 1, 3, "touch one way");
        expect_hit(6, p[second] + 1, 3, "touch another way");
        pulse_draw_done(4'b1000);
        expect_miss(7, chunk_addr('hE80 + 8 * first + second, 50 + first, 2, 0), 2, "fill beside the touched ways");
        expect_hit(0, p[first] + 2, 2, "a line hit recently survives a fill");
        expect_hit(1, p[second] + 2, 2, "the line hit last survives a fill");
        pulse_draw_done(4'b1100);
      end
    end

    // Invalidate drops every pin
    for (int way = 0; way < WAYS; way++) begin
      expect_miss(way, chunk_addr('hE00 + way, 30, 3, 0), 0, "pin the whole set");
    end
    reg_write(REG_INVALIDATE, 32'd1);
    mark_counters();
    z = chunk_addr('hE10, 30, 3, 0);
    expect_miss(4, z, 0, "fill after invalidate");
    expect_hit(5, z + 1, 0, "installed after invalidate cleared the pins");
    check_deltas("invalidate clears pins", 1, 1, 0, 0, 0, 0);
    pulse_draw_done(4'b0001);

    merged_pins();
    hit_beside_fill();
    for (int pass = 0; pass < 3; pass++) begin
      pin_census(pass);
    end
    pulse_draw_done(4'b1111);
    check_invariants("pins");
  endtask

  // ==========================================================================
  // Test: starvation guard and response credits
  // ==========================================================================

  // Requests taken per port
  task automatic credit_phase(int expected, string what);
    int     base [CORES];
    longint start;
    bit     waiting;
    for (int core = 0; core < CORES; core++) begin
      base[core] = core_accepted[core];
    end
    start   = cycle;
    waiting = 1'b1;
    while (waiting && cycle - start < 1000) begin
      step();
      waiting = 1'b0;
      for (int core = 0; core < CORES; core++) begin
        if (model.outstanding(core) != 0 || core_accepted[core] - base[core] < expected) begin
          waiting = 1'b1;
        end
      end
    end
    step(40);
    for (int core = 0; core < CORES; core++) begin
      if (core_accepted[core] - base[core] != expected) begin
        fail($sformatf("%s: core %0d accepted %0d requests, expected %0d", what, core,
                       core_accepted[core] - base[core], expected));
      end
      if (req_ready[core] !== 1'b0) begin
        fail($sformatf("%s: core %0d ready with every credit used", what, core));
      end
    end
  endtask

  task automatic test_credits();
    // Credits after reset
    l2_latency_min = 4;
    l2_latency_max = 4;
    for (int core = 0; core < CORES; core++) begin
      core_hold_credit[core] = 1'b1;
      core_release[core]     = 0;
      for (int i = 0; i < 16; i++) begin
        send(core, chunk_addr('h1100 + core, i, i % 4, (i / 4) % 4), 0);
      end
    end
    credit_phase(RSP_CREDITS, "credits after reset");
    for (int core = 0; core < CORES; core++) begin
      if (core_entries[core] != RSP_CREDITS) begin
        fail($sformatf("core %0d holds %0d responses, expected %0d", core, core_entries[core], RSP_CREDITS));
      end
    end

    // Single and triple credit returns
    for (int core = 0; core < CORES; core++) begin
      core_release[core] = 1;
    end
    credit_phase(1, "one credit returned");
    for (int core = 0; core < CORES; core++) begin
      if (core_last_accept[core] - core_last_credit[core] != 2) begin
        fail($sformatf("core %0d: request accepted %0d cycles after the credit pulse, expected 2", core,
                       core_last_accept[core] - core_last_credit[core]));
      end
    end
    for (int core = 0; core < CORES; core++) begin
      core_release[core] = 3;
    end
    credit_phase(3, "three credits returned");

    // Core reset with credits used
    core_reset(CORE_RESET_MIN);
    for (int core = 0; core < CORES; core++) begin
      for (int i = 0; i < 10; i++) begin
        send(core, chunk_addr('h1200 + core, i, i % 4, 0), 0);
      end
    end
    credit_phase(RSP_CREDITS, "credits after a core reset");
    for (int core = 0; core < CORES; core++) begin
      core_hold_credit[core] = 1'b0;
    end
    drain("credits released");
    for (int core = 0; core < CORES; core++) begin
      if (core_entries[core] != 0) begin
        fail($sformatf("core %0d still holds %0d entries", core, core_entries[core]));
      end
    end
    l2_defaults();
  endtask

  // Misses are held at the L2 in the given order and released together, a beat
  // a cycle.
  // Mode 0: core 0 reads the chunks; 1: core 1 does; 2: both cores do.
  task automatic hold_lines(logic [35:0] lines [], int chunks [], int modes []);
    core_pace(0, 0);
    l2_hold_r      = 1'b1;
    l2_order       = 0;
    l2_latency_min = 1;
    l2_latency_max = 1;
    response_log.delete();
    foreach (lines[i]) begin
      for (int c = 0; c < chunks[i]; c++) begin
        if (modes[i] != 1) begin
          send(0, lines[i] + 36'(c), 1);
        end
        if (modes[i] != 0) begin
          send(1, lines[i] + 36'(c), 1);
        end
      end
      wait_ar(lines[i], 1, 300, "held line");
      step(8);
    end
    l2_hold_r = 1'b0;
    drain("held lines");
  endtask

  function automatic longint first_cycle_of(logic [35:0] line, int core);
    foreach (response_log[i]) begin
      if (response_log[i].core == core && response_log[i].addr[35:2] == line[35:2]) begin
        return response_log[i].response_cycle;
      end
    end
    return -1;
  endfunction

  // A hit from the given bank to the given port is ready from 4 cycles
  // before a fill of four chunks starts there to 9 cycles after, over the
  // chosen trials; a fill of three chunks follows.
  task automatic starve_port(int port, int hit_bank, int first_trial, int last_trial);
    logic [35:0] hit_line;
    logic [35:0] line_a;
    logic [35:0] line_b;
    longint      release_cycle;
    longint      a_start;
    longint      b_start;
    longint      hit_ready;
    longint      hit_response;
    longint      delay_to_a;
    int          offset;
    int          tag_base;
    bit          port_busy;
    string       trial_name;

    core_pace(0, 0);
    tag_base = 'h1_0000 + 'h400 * port + 'h100 * hit_bank;
    hit_line = chunk_addr(tag_base, 40, hit_bank, 0);
    expect_miss(port, hit_line, 0, "hit line");
    log_responses = 1'b1;
    delay_to_a    = -1;

    for (int trial = -1; trial <= last_trial; trial++) begin
      if (trial >= 0 && trial < first_trial) begin
        continue;
      end
      line_a = chunk_addr(tag_base + 'h10 + trial + 1, 41 + trial + 1, (hit_bank + 1) % 4, 0);
      line_b = chunk_addr(tag_base + 'h30 + trial + 1, 41 + trial + 1, (hit_bank + 2) % 4, 0);
      l2_hold_r      = 1'b1;
      l2_order       = 0;
      l2_latency_min = 1;
      l2_latency_max = 1;
      for (int chunk = 0; chunk < 4; chunk++) begin
        send(port, line_a + 36'(chunk), 1);
      end
      for (int chunk = 0; chunk < 3; chunk++) begin
        send(port, line_b + 36'(chunk), 1);
      end
      wait_bursts(2, 300, "starvation setup");
      step(30);
      response_log.delete();
      release_cycle = cycle;

      // The first trial measures how long a released fill takes to reach the port.
      if (trial < 0) begin
        l2_hold_r = 1'b0;
        drain("starvation calibration");
        foreach (response_log[i]) begin
          if (response_log[i].addr == line_a && delay_to_a < 0) begin
            delay_to_a = response_log[i].response_cycle - release_cycle;
          end
        end
        if (port == 0 && hit_bank == 3) begin
          note($sformatf("a held fill reaches port 0 %0d cycles after release", delay_to_a));
        end
        continue;
      end

      offset = int'(delay_to_a) - HIT_LATENCY - 4 + trial;
      l2_hold_r = 1'b0;
      if (offset > 0) begin
        step(offset);
      end
      send(port, hit_line + 36'(trial % 4), 0);
      drain("starvation trial");

      a_start      = 0;
      b_start      = 0;
      hit_ready    = 0;
      hit_response = 0;
      foreach (response_log[i]) begin
        if (response_log[i].addr[35:2] == line_a[35:2] && a_start == 0) begin
          a_start = response_log[i].response_cycle;
        end
        if (response_log[i].addr[35:2] == line_b[35:2] && b_start == 0) begin
          b_start = response_log[i].response_cycle;
        end
        if (response_log[i].addr[35:2] == hit_line[35:2]) begin
          hit_ready    = response_log[i].accept_cycle + HIT_LATENCY;
          hit_response = response_log[i].response_cycle;
        end
      end

      trial_name = $sformatf("starvation port %0d bank %0d trial %0d", port, hit_bank, trial);
      if (hit_response - hit_ready > STARVE_LIMIT + 3) begin
        fail($sformatf("%s: hit waited %0d cycles behind fills", trial_name, hit_response - hit_ready));
      end
      if (b_start >= hit_ready + STARVE_LIMIT && b_start < hit_response) begin
        fail($sformatf("%s: line B started %0d cycles after the hit was ready, after it had lost %0d cycles (hit sent at %0d)",
                       trial_name, b_start - hit_ready, STARVE_LIMIT, hit_response - hit_ready));
      end
      if (a_start >= hit_ready + STARVE_LIMIT && a_start < hit_response) begin
        fail($sformatf("%s: line A started after the hit claimed the port", trial_name));
      end
      for (longint t = hit_ready; t < hit_response; t++) begin
        port_busy = 1'b0;
        foreach (response_log[i]) begin
          if (response_log[i].core == port && response_log[i].response_cycle == t) begin
            port_busy = 1'b1;
          end
        end
        if (!port_busy) begin
          fail($sformatf("%s: port idle at +%0d while the hit waited", trial_name, t - hit_ready));
        end
      end
    end
    log_responses = 1'b0;
    l2_defaults();
    pulse_draw_done(4'b0011);
  endtask

  task automatic test_starvation();
    longint first_response [2];

    // Every port claimed from every bank; the full sweep once per port
    for (int port = 0; port < CORES; port++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (bank == (port + 3) % 4) begin
          starve_port(port, bank, 0, 13);
        end else begin
          starve_port(port, bank, 2, 6);
        end
      end
    end

    // Two lines waiting on two ports
    core_pace(0, 0);
    log_responses = 1'b1;
    hold_lines('{chunk_addr('h1360, 60, 0, 0), chunk_addr('h1361, 60, 0, 0), chunk_addr('h1362, 60, 0, 0),
                 chunk_addr('h1363, 60, 0, 0)}, '{4, 4, 1, 1}, '{0, 1, 2, 2});
    for (int core = 0; core < 2; core++) begin
      first_response[0] = first_cycle_of(chunk_addr('h1362, 60, 0, 0), core);
      first_response[1] = first_cycle_of(chunk_addr('h1363, 60, 0, 0), core);
      if (first_response[1] <= first_response[0]) begin
        fail($sformatf("port %0d: two waiting lines started at %0d and %0d", core, first_response[0],
                       first_response[1]));
      end
    end

    // Younger line behind an older one
    hold_lines('{chunk_addr('h1370, 61, 0, 0), chunk_addr('h1371, 61, 0, 0), chunk_addr('h1372, 61, 0, 0),
                 chunk_addr('h1373, 61, 0, 0)}, '{4, 3, 1, 1}, '{0, 0, 2, 1});
    if (first_cycle_of(chunk_addr('h1373, 61, 0, 0), 1) < first_cycle_of(chunk_addr('h1372, 61, 0, 0), 1)) begin
      fail($sformatf("a line for port 1 alone started at %0d, before the older line for ports 0 and 1 at %0d",
                     first_cycle_of(chunk_addr('h1373, 61, 0, 0), 1), first_cycle_of(chunk_addr('h1372, 61, 0, 0), 1)));
    end
    if (first_cycle_of(chunk_addr('h1372, 61, 0, 0), 0) != first_cycle_of(chunk_addr('h1372, 61, 0, 0), 1)) begin
      fail("the two targets of one line took their chunks in different cycles");
    end

    log_responses = 1'b0;
    l2_defaults();
    pulse_draw_done(4'b0011);
  endtask

  task automatic test_starve();
    test_credits();
    test_starvation();
    check_invariants("starvation and credits");
  endtask

  // ==========================================================================
  // Test: core reset
  // ==========================================================================

  localparam logic [31:0] OLD_VALUE = 32'h0000_5A01;
  localparam logic [31:0] NEW_VALUE = 32'h0000_A502;

  // APB transfer across a core reset
  task automatic apb_under_core_reset(bit write, int shift, bit reset_first);
    apb_result_t result;
    logic [31:0] data;
    longint      asserted;
    longint      released;
    longint      offset;

    reg_write(REG_CTRL, OLD_VALUE);
    asserted = 0;
    released = 0;
    if (reset_first) begin
      fork
        begin
          asserted = cycle;
          core_reset(CORE_RESET_MIN);
          released = cycle;
        end
        begin
          step(shift);
          apb_transfer(write, REG_CTRL, NEW_VALUE, result);
        end
      join
    end else begin
      fork
        apb_transfer(write, REG_CTRL, NEW_VALUE, result);
        begin
          while (!apb_busy || apb_setup_cycle < cycle - 1) begin
            step();
          end
          step(shift);
          asserted = cycle;
          core_reset(CORE_RESET_MIN);
          released = cycle;
        end
      join
    end
    model.write_ctrl(CTRL_RESET);
    step();

    offset = asserted - result.start_cycle;
    if (result.aborted || result.slverr) begin
      fail($sformatf("APB %s crossed by a core reset at %0d: aborted %0d slverr %0d",
                     write ? "write" : "read", offset, result.aborted, result.slverr));
      return;
    end
    if (write) begin
      reg_read(REG_CTRL, data);
    end else begin
      data = result.data;
    end

    if (data !== (write ? NEW_VALUE : OLD_VALUE) && data !== CTRL_RESET) begin
      fail($sformatf("APB %s crossed by a core reset at %0d: CTRL %h is neither value",
                     write ? "write" : "read", offset, data));
    end else if (offset <= 12) begin
      if (data !== (write ? NEW_VALUE : CTRL_RESET)) begin
        fail($sformatf("APB %s with a core reset from %0d: performed before the reset (CTRL %h)",
                       write ? "write" : "read", offset, data));
      end
      if (result.end_cycle <= released) begin
        fail($sformatf("APB %s with a core reset from %0d: PREADY before the reset ended",
                       write ? "write" : "read", offset));
      end else if (result.end_cycle - released > 6 * 11 + 2) begin
        fail($sformatf("APB %s with a core reset from %0d: PREADY %0d cycles after the reset ended",
                       write ? "write" : "read", offset, result.end_cycle - released));
      end
    end else if (asserted > result.end_cycle) begin
      if (data !== (write ? CTRL_RESET : OLD_VALUE)) begin
        fail($sformatf("APB %s finished before a core reset at %0d, yet CTRL %h",
                       write ? "write" : "read", offset, data));
      end
    end
    if (write && data === NEW_VALUE) begin
      model.write_ctrl(NEW_VALUE);
    end
  endtask

  task automatic test_reset_core();
    real         offsets [4];
    logic [35:0] lines   [CORES];
    int          fetches_before  [CORES];
    longint      released;
    longint      span;
    int          slowest;
    apb_result_t result;

    // Core reset alone in mid-traffic
    offsets = '{0.0, 0.1, 0.35, 0.6};
    for (int round = 0; round < 4; round++) begin
      core_pace(0, 4);
      l2_latency_min  = 3;
      l2_latency_max  = 30;
      l2_ar_ready_pct = 70;
      hot_percent     = 70;
      reg_write(REG_CTRL, 32'h0000_FF01);
      for (int core = 0; core < CORES; core++) begin
        lines[core] = chunk_addr('h40 + core % 3, core % 4, core % 4, core % 4);
        send(core, lines[core], 0);
      end
      drain("lines before reset");
      reg_write(REG_CTRL, 32'h0000_7F01);

      traffic_stop = 1'b0;
      fork
        random_traffic(400, 8'hFF, 'h10 * round);
        begin
          step(150 + 37 * round);
          traffic_stop = 1'b1;
          step();
          core_reset(CORE_RESET_MIN, offsets[round] * period_ns);
        end
      join
      traffic_stop = 1'b0;
      draw_done    = 4'd0;

      // First requests after reset
      released = cycle;
      for (int core = 0; core < CORES; core++) begin
        fetches_before[core] = ar_count(lines[core]);
        send(core, lines[core] ^ 36'(core % 2), 0);
      end
      while (!cores_idle() && cycle - released < 2000) begin
        step();
      end
      slowest = 0;
      for (int core = 0; core < CORES; core++) begin
        if (int'(core_last_accept[core] - released) > slowest) begin
          slowest = int'(core_last_accept[core] - released);
        end
      end
      if (slowest > 9) begin
        fail($sformatf("ports took %0d cycles to accept after the core reset", slowest));
      end
      drain("after core reset");
      for (int core = 0; core < CORES; core++) begin
        if (ar_count(lines[core]) == fetches_before[core]) begin
          fail($sformatf("line %h still resident after core reset", lines[core]));
        end
      end
      reg_expect(REG_CTRL, CTRL_RESET, "CTRL after core reset");
      check_deltas("first reads after core reset", 0, CORES, 0, 0, 0, 0);
      pulse_draw_done(4'b1111);
      check_invariants("after core reset");
    end

    // Core reset across APB transfers
    apb_timeout = 200;
    apb_transfer(1'b0, REG_CTRL, 32'd0, result);
    span = result.end_cycle - result.start_cycle;
    note($sformatf("an APB read takes %0d core cycles from setup to PREADY", span));
    for (int write = 0; write < 2; write++) begin
      for (int shift = 0; shift < 14; shift += 4) begin
        apb_under_core_reset(write, shift, 1'b1);
      end
      for (int shift = 0; shift <= span + 3; shift++) begin
        apb_under_core_reset(write, shift, 1'b0);
      end
    end
    reg_write(REG_CTRL, CTRL_RESET);

    // Long core reset against APB
    fork
      begin
        assert_core_reset(0.0);
        step(300);
        released = cycle;
        release_core_reset();
      end
      begin
        step(50);
        apb_transfer(1'b0, REG_STATUS, 32'd0, result);
      end
    join
    if (result.end_cycle <= released + 2) begin
      fail($sformatf("APB read finished at %0d, during the long core reset ending at %0d",
                     result.end_cycle, released));
    end else if (result.end_cycle - released > 6 * 11 + 2) begin
      fail($sformatf("APB read finished %0d cycles after a long core reset", result.end_cycle - released));
    end
    if (result.aborted || result.slverr || result.data !== 32'd0) begin
      fail($sformatf("APB read across a long core reset: aborted %0d slverr %0d data %h",
                     result.aborted, result.slverr, result.data));
    end
    fork
      begin
        assert_core_reset(0.0);
        step(250);
        released = cycle;
        release_core_reset();
      end
      begin
        step(20);
        apb_transfer(1'b1, REG_CTRL, 32'h0000_C303, result);
      end
    join
    if (result.end_cycle <= released + 2) begin
      fail("APB write finished during a long core reset");
    end
    model.write_ctrl(32'h0000_C303);
    reg_expect(REG_CTRL, 32'h0000_C303, "write held across a long core reset");
    reg_write(REG_CTRL, CTRL_RESET);
    apb_timeout = 60;
  endtask

  // ==========================================================================
  // Test: APB reset
  // ==========================================================================

  task automatic test_reset_apb();
    apb_result_t result;
    logic [31:0] data;
    logic [31:0] hits;
    bit          write;
    bit          to_ctrl;

    core_pace(0, 1);
    for (int i = 0; i < 8; i++) begin
      send(i, chunk_addr('h1400, i, i % 4, 0), 0);
      send(i, chunk_addr('h1400, i, i % 4, 1), 0, -1, 40);
    end
    drain("hits before APB resets");
    reg_read(REG_HIT, hits);

    // APB reset across transfers
    for (int shift = 0; shift < 66; shift += 3) begin
      write   = shift % 2 == 1;
      to_ctrl = shift % 6 < 3;
      reg_write(REG_CTRL, 32'h0000_FF03);
      fork
        apb_transfer(write, to_ctrl ? REG_CTRL : REG_HIT, 32'h0000_0F03, result);
        begin
          while (!apb_busy || apb_setup_cycle < cycle - 1) begin
            step();
          end
          step(shift);
          assert_apb_reset(0.0);
          release_apb_reset(APB_RESET_MIN);
        end
      join

      // The first transfer after the release may wait up to 3 cycles more.
      apb_wait_max = 9;
      reg_read(REG_CTRL, data);
      apb_wait_max = 6;
      if (data !== 32'h0000_FF03 && data !== 32'h0000_0F03) begin
        fail($sformatf("CTRL %h after an APB reset cut a transfer", data));
      end
      model.write_ctrl(data);
      reg_expect(REG_HIT, hits, "HIT_COUNT across an APB reset");
      if (!result.aborted) begin
        if (result.slverr || (!write && result.data !== (to_ctrl ? 32'h0000_FF03 : hits))) begin
          fail($sformatf("transfer finished across an APB reset with slverr %0d data %h",
                         result.slverr, result.data));
        end
      end
    end
    reg_write(REG_CTRL, CTRL_RESET);

    // Traffic through APB resets
    core_pace(0, 3);
    l2_latency_min = 2;
    l2_latency_max = 20;
    traffic_stop   = 1'b0;
    fork
      random_traffic(300, 8'hFF);
      begin
        for (int i = 0; i < 5; i++) begin
          step(80 + 23 * i);
          fork
            apb_transfer(1'b0, REG_HIT, 32'd0, result);
            begin
              step(7 * i);
              assert_apb_reset(0.0);
              release_apb_reset(APB_RESET_MIN + i % 2);
            end
          join
          if (!result.aborted && result.data < hits) begin
            fail($sformatf("HIT_COUNT %0d below the %0d counted before", result.data, hits));
          end
        end
      end
    join
    drain("traffic across APB resets");
    pulse_draw_done(4'b1111);
    check_invariants("APB resets");
  endtask

  // ==========================================================================
  // Test: both resets together
  // ==========================================================================

  task automatic test_reset_both();
    apb_result_t result;
    logic [35:0] addr;
    int          core_cycles [4];
    int          apb_cycles  [4];
    bit          fetched;

    core_cycles = '{CORE_RESET_MIN, 60, CORE_RESET_MIN, 44};
    apb_cycles  = '{APB_RESET_MIN, APB_RESET_MIN, 6, APB_RESET_MIN};
    for (int round = 0; round < 4; round++) begin
      core_pace(0, 4);
      l2_latency_min  = 2;
      l2_latency_max  = 40;
      l2_ar_ready_pct = 60;
      l2_order        = 3;
      addr = chunk_addr('h40 + round % 3, round, round % 4, 0);
      send(round, addr, 0);
      drain("line before both resets");

      // Resets under traffic and a write
      traffic_stop = 1'b0;
      fork
        random_traffic(400, 8'hFF, 'h20 * round);
        begin
          step(120 + 41 * round);
          fork
            apb_transfer(1'b1, REG_CTRL, 32'h0000_0F00, result);
            begin
              while (!apb_busy || apb_setup_cycle < cycle - 1) begin
                step();
              end
              step(2 + 9 * round);
              traffic_stop = 1'b1;
              fork
                core_reset(core_cycles[round], 0.13 * round * period_ns);
                begin
                  #(0.13 * round * period_ns);
                  assert_apb_reset(0.0);
                  release_apb_reset(apb_cycles[round]);
                end
              join
            end
          join
        end
      join
      traffic_stop = 1'b0;
      draw_done    = 4'd0;
      if (!result.aborted) begin
        note($sformatf("round %0d: the CTRL write ended before the resets", round));
      end

      step(4);
      apb_wait_max = 9;
      reg_expect(REG_CTRL, CTRL_RESET, "CTRL after both resets; no transfer may be performed after them");
      apb_wait_max = 6;
      common_start();
      read_chunk(round, addr, 0, fetched);
      if (!fetched) begin
        fail("line resident after both resets");
      end
      send(round + 1, addr + 1, 0);
      drain("after both resets");
      check_deltas("after both resets", 1, 1, 0, 0, 0, 0);
      pulse_draw_done(4'b1111);
    end
    l2_defaults();
    check_invariants("both resets");
  endtask

  // ==========================================================================
  // Test: registers
  // ==========================================================================

  task automatic apb_expect_error(bit write, logic [11:0] addr, logic [31:0] data);
    apb_result_t result;
    apb_transfer(write, addr, data, result);
    if (result.aborted || result.slverr !== 1'b1) begin
      fail($sformatf("%s of %h: PSLVERR %b, expected an error", write ? "write" : "read", addr, result.slverr));
    end
    if (!write && result.data !== 32'd0) begin
      fail($sformatf("read of unmapped %h returns %h", addr, result.data));
    end
    check_waits(result, "access to an unmapped offset");
  endtask

  task automatic test_registers();
    logic [31:0]  data;
    logic [11:0]  unmapped   [12];
    logic [11:0]  misaligned [10];
    logic [35:0]  addr;
    logic [35:0]  line_x;
    logic [7:0]   enables;
    int           base [CORES];
    apb_result_t  result;
    apb_command_t command;

    core_pace(0, 2);

    // CTRL fields
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    reg_expect(REG_CTRL, CTRL_MASK, "CTRL all ones");
    reg_write(REG_CTRL, 32'd0);
    reg_expect(REG_CTRL, 32'd0, "CTRL all zeros");
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (CTRL_MASK[bit_index]) begin
        reg_write(REG_CTRL, 32'd1 << bit_index);
        reg_expect(REG_CTRL, 32'd1 << bit_index, $sformatf("CTRL bit %0d", bit_index));
      end
    end
    reg_write(REG_CTRL, ~CTRL_MASK);
    reg_expect(REG_CTRL, 32'd0, "CTRL with only unnamed bits written");
    reg_write(REG_CTRL, CTRL_RESET);

    // Port enables
    for (int pattern = 0; pattern < 2 * CORES; pattern++) begin
      enables = pattern < CORES ? ~(8'd1 << pattern) : (8'd1 << (pattern - CORES));
      reg_write(REG_CTRL, {16'd0, enables, 8'h03});
      for (int core = 0; core < CORES; core++) begin
        if (!enables[core] && core_ready_seen[core] >= last_write_end - 5) begin
          fail($sformatf("port %0d ready in cycle %0d, after the write that disabled it ended at %0d",
                         core, core_ready_seen[core], last_write_end));
        end
        base[core] = core_accepted[core];
        send(core, chunk_addr('h1500 + core, pattern, core % 4, 0), 0);
      end
      for (int i = 0; i < 16; i++) begin
        step();
        for (int core = 0; core < CORES; core++) begin
          if (!enables[core] && req_ready[core] !== 1'b0) begin
            fail($sformatf("port %0d ready while disabled (enables %b)", core, enables));
          end
        end
      end
      for (int core = 0; core < CORES; core++) begin
        if ((core_accepted[core] != base[core]) != enables[core]) begin
          fail($sformatf("port %0d accepted %0d requests with enables %b", core,
                         core_accepted[core] - base[core], enables));
        end
      end
      reg_write(REG_CTRL, CTRL_RESET);
      drain("port enables");
    end
    pulse_draw_done(4'b0001);
    mark_counters();

    // Counter enable
    reg_write(REG_CTRL, 32'h0000_FF01);
    for (int core = 0; core < CORES; core++) begin
      send(core, chunk_addr('h1600, core, core % 4, 0), 0);
      send(core, chunk_addr('h1500 + core, 0, core % 4, 1), 0, -1, 10);
    end
    drain("counters disabled");
    check_deltas("counters disabled", 0, 0, 0, 0, 0, 0);
    reg_write(REG_CTRL, CTRL_RESET);
    for (int core = 0; core < CORES; core++) begin
      send(core, chunk_addr('h1600, core, core % 4, 2), 0);
    end
    drain("counters enabled");
    check_deltas("counters enabled", 8, 0, 0, 0, 0, 0);

    // Cache enable
    addr = chunk_addr('h1600, 3, 3, 1);
    reg_write(REG_CTRL, 32'h0000_FF02);
    expect_miss(1, addr, 0, "resident line with the cache disabled");
    reg_write(REG_CTRL, CTRL_RESET);
    expect_hit(2, addr, 0, "resident line once enabled");
    check_deltas("cache enable", 1, 1, 0, 0, 1, 0);

    // INVALIDATE
    reg_write(REG_INVALIDATE, 32'd0);
    reg_write(REG_INVALIDATE, 32'h0000_0002);
    expect_hit(3, addr, 0, "INVALIDATE written without bit 0");
    reg_write(REG_INVALIDATE, 32'd1);
    expect_miss(3, addr, 0, "after INVALIDATE");
    reg_expect(REG_INVALIDATE, 32'd0, "INVALIDATE reads zero");
    check_deltas("invalidate", 1, 1, 0, 0, 0, 0);

    // STATUS per bank
    for (int bank = 0; bank < BANKS; bank++) begin
      l2_hold_r = 1'b1;
      addr = chunk_addr('h1700 + bank, 5, bank, 0);
      send(bank, addr, 1);
      wait_ar(addr, 1, 200, "STATUS miss");
      step(10);
      reg_expect(REG_STATUS, 32'h10 | (32'd1 << bank), $sformatf("STATUS with a miss in bank %0d", bank));
      reg_write(REG_STATUS, 32'hFFFF_FFFF);
      drain("STATUS");
      reg_expect(REG_STATUS, 32'd0, "STATUS after the fill");
    end
    pulse_draw_done(4'b0011);
    check_deltas("status", 0, 4, 0, 0, 0, 0);

    // Counters from directed events
    clear_counters();
    check_deltas("after clear", 0, 0, 0, 0, 0, 0);
    for (int i = 0; i < 3; i++) begin
      expect_miss(i, chunk_addr('h1800 + i, 7, i, 0), 0, "counted miss");
    end
    check_deltas("three misses", 0, 3, 0, 0, 0, 0);
    expect_hit(4, chunk_addr('h1800, 7, 0, 1), 0, "counted hit");
    expect_hit(5, chunk_addr('h1801, 7, 1, 2), 0, "counted hit");
    check_deltas("two hits", 2, 0, 0, 0, 0, 0);
    l2_hold_r = 1'b1;
    for (int chunk = 0; chunk < 4; chunk++) begin
      send(6, chunk_addr('h1810, 8, 2, chunk), 0);
    end
    step(40);
    drain("merged line");
    check_deltas("one line, four chunks", 0, 1, 3, 0, 0, 0);
    l2_hold_r = 1'b1;
    line_x = chunk_addr('h1820, 9, 3, 2);
    send(7, line_x, 0, 20);
    send(7, line_x, 0, 21);
    step(60);
    drain("same chunk twice");
    check_deltas("replay", 1, 1, 0, 1, 0, 0);
    reg_write(REG_CTRL, 32'h0000_FF02);
    expect_miss(0, chunk_addr('h1830, 10, 0, 0), 0, "miss while disabled");
    reg_write(REG_CTRL, CTRL_RESET);
    check_deltas("no-allocate fill", 0, 1, 0, 0, 1, 0);
    addr = chunk_addr('h1840, 11, 1, 3);
    model.set_poison(line_of(addr), 1'b1);
    expect_miss(1, addr, 0, "line with an L2 error");
    expect_miss(2, addr - 1, 0, "failed line is not installed");
    check_deltas("fill errors", 0, 2, 0, 0, 2, 2);

    // RO writes and clear
    reg_write(REG_HIT, 32'd0);
    reg_write(REG_MISS, 32'hFFFF_FFFF);
    reg_write(REG_MERGE, 32'd0);
    reg_write(REG_REPLAY, 32'd0);
    reg_write(REG_NOALLOC, 32'd0);
    reg_write(REG_FILL_ERROR, 32'd0);
    check_deltas("writes to counters", 0, 0, 0, 0, 0, 0);
    reg_write(REG_CLEAR, 32'd0);
    reg_write(REG_CLEAR, 32'hFFFF_FFFE);
    check_deltas("COUNTER_CLEAR without bit 0", 0, 0, 0, 0, 0, 0);
    reg_expect(REG_CLEAR, 32'd0, "COUNTER_CLEAR reads zero");
    clear_counters();
    read_counters();
    for (int i = 0; i < 6; i++) begin
      if (counter_value[i] !== 32'd0) begin
        fail($sformatf("counter %0d reads %h after COUNTER_CLEAR", i, counter_value[i]));
      end
    end

    // Unmapped and misaligned offsets
    unmapped   = '{12'h028, 12'h02C, 12'h030, 12'h040, 12'h07C, 12'h080, 12'h100, 12'h204,
                   12'h400, 12'h800, 12'hF00, 12'hFFC};
    misaligned = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h006, 12'h00B, 12'h00D, 12'h011,
                   12'h016, 12'h027};
    foreach (unmapped[i]) begin
      apb_expect_error(1'b0, unmapped[i], 32'd0);
      apb_expect_error(1'b1, unmapped[i], 32'hFFFF_FFFF);
    end
    foreach (misaligned[i]) begin
      apb_expect_error(1'b0, misaligned[i], 32'd0);
    end
    expect_miss(4, chunk_addr('h1850, 12, 2, 0), 0, "line for misaligned writes");
    mark_counters();
    apb_expect_error(1'b1, 12'h001, 32'd0);
    apb_expect_error(1'b1, 12'h002, 32'd0);
    apb_expect_error(1'b1, 12'h005, 32'd1);
    apb_expect_error(1'b1, 12'h00D, 32'd1);
    apb_expect_error(1'b1, 12'h00E, 32'd1);
    reg_expect(REG_CTRL, CTRL_RESET, "CTRL after misaligned writes");
    expect_hit(5, chunk_addr('h1850, 12, 2, 1), 0, "misaligned INVALIDATE writes do nothing");
    check_deltas("misaligned writes", 1, 0, 0, 0, 0, 0);

    // Back-to-back transfers
    for (int i = 0; i < 4; i++) begin
      command.write = i % 2 == 0;
      command.addr  = REG_CTRL;
      command.data  = i == 0 ? 32'h0000_AA03 : 32'h0000_5503;
      apb_commands.push_back(command);
    end
    for (int i = 0; i < 4; i++) begin
      while (apb_results.size() == 0) begin
        step();
      end
      result = apb_results.pop_front();
      if (result.slverr || result.aborted ||
          (i == 1 && result.data !== 32'h0000_AA03) || (i == 3 && result.data !== 32'h0000_5503)) begin
        fail($sformatf("back-to-back transfer %0d: slverr %0d data %h", i, result.slverr, result.data));
      end
      check_waits(result, "back-to-back transfer");
    end
    model.write_ctrl(32'h0000_5503);
    reg_write(REG_CTRL, CTRL_RESET);
    pulse_draw_done(4'b0001);
    if (rready_low_cycles != 0) begin
      fail($sformatf("RREADY low for %0d cycles with the fill queue never full", rready_low_cycles));
    end
    check_invariants("registers");
  endtask

  // ==========================================================================
  // Test: unknown values
  // ==========================================================================

  task automatic test_xcheck();
    logic [31:0] data;
    strict_unknowns = 1'b1;
    core_pace(0, 2);
    model.set_poison(line_of(chunk_addr('h1900, 1, 1, 0)), 1'b1);
    for (int core = 0; core < CORES; core++) begin
      send(core, chunk_addr('h1900 + core % 2, 1, core % 4, core % 4), 0);
      for (int i = 0; i < 4; i++) begin
        send(core, chunk_addr('h1910 + core, 2 + i, i, 0), 0);
        send(core, chunk_addr('h1910 + core, 2 + i, i, 1), 0, -1, 8);
      end
    end
    drain("xcheck traffic");
    reg_read(REG_HIT, data);
    apb_expect_error(1'b0, 12'h0FC, 32'd0);
    step(20);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int unsigned value;

    model = new(MSHR_ENTRIES);
    init_settings();
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("l2=%s", l2_mode)) begin
    end
    if ($value$plusargs("seed=%d", value)) begin
      seed = value;
    end
    rng = stream(99);
    case (test_name)
      "reset_core": watchdog_cycles = 150000;
      default:      watchdog_cycles = 90000;
    endcase

    power_on_reset();
    common_start();

    case (test_name)
      "workload":   test_workload();
      "latency":    test_latency();
      "random":     test_random();
      "merge":      test_merge();
      "invalidate": test_invalidate();
      "pins":       test_pins();
      "starve":     test_starve();
      "reset_core": test_reset_core();
      "reset_apb":  test_reset_apb();
      "reset_both": test_reset_both();
      "registers":  test_registers();
      "xcheck":     test_xcheck();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    drain("end of test");
    reg_expect(REG_STATUS, 32'd0, "STATUS at the end");
    if (rready_low_cycles > l2_bursts_done) begin
      fail($sformatf("RREADY low for %0d cycles over %0d lines", rready_low_cycles, l2_bursts_done));
    end
    note($sformatf("%0d requests, %0d responses, %0d line fetches (%0d failed), %0d cycles",
                   total_accepted, total_responses, l2_bursts_done, l2_error_bursts, cycle));
    report();
  end

endmodule
