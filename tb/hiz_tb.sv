// ============================================================================
// hiz_tb.sv : self-checking top-level testbench of the cull unit
// ============================================================================

module hiz_tb;

  import hiz_ref_pkg::*;
  import hiz_backend_pkg::*;
  import hiz_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Run options
  // --------------------------------------------------------------------------
  real    period_ns   = 1.0;
  real    reg_half_ns = 5.0065;
  real    reg_phase_ns = 2.37;

  // --------------------------------------------------------------------------
  // Ports of the unit
  // --------------------------------------------------------------------------
  logic         clk       = 1'b0;
  logic         reg_clk   = 1'b0;
  logic         rst_n     = 1'b1;
  logic         reg_rst_n = 1'b1;

  logic [1:0]   rast_valid = '0;
  logic [1:0]   rast_ready;
  logic [159:0] rast_data [2];
  logic [3:0]   rbe_valid = '0;
  logic [79:0]  rbe_data [4];
  logic [1:0]   res_valid;
  logic [1:0]   res_ready = '0;
  logic [47:0]  res_data [2];

  logic         csr_req   = 1'b0;
  logic         csr_we    = 1'b0;
  logic [15:0]  csr_addr  = '0;
  logic [31:0]  csr_wdata = '0;
  logic         csr_ack;
  logic [31:0]  csr_rdata;

  logic [575:0] ft_in = '0;
  logic [575:0] ft_out;
  logic [35:0]  scan_out;

  hiz_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (36'd0),
    .scan_out    (scan_out),
    .rast0_valid (rast_valid[0]),
    .rast0_ready (rast_ready[0]),
    .rast0_data  (rast_data[0]),
    .rast1_valid (rast_valid[1]),
    .rast1_ready (rast_ready[1]),
    .rast1_data  (rast_data[1]),
    .rbe0_valid  (rbe_valid[0]),
    .rbe0_data   (rbe_data[0]),
    .rbe1_valid  (rbe_valid[1]),
    .rbe1_data   (rbe_data[1]),
    .rbe2_valid  (rbe_valid[2]),
    .rbe2_data   (rbe_data[2]),
    .rbe3_valid  (rbe_valid[3]),
    .rbe3_data   (rbe_data[3]),
    .res0_valid  (res_valid[0]),
    .res0_ready  (res_ready[0]),
    .res0_data   (res_data[0]),
    .res1_valid  (res_valid[1]),
    .res1_ready  (res_ready[1]),
    .res1_data   (res_data[1]),
    .csr_req     (csr_req),
    .csr_we      (csr_we),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_ack     (csr_ack),
    .csr_rdata   (csr_rdata),
    .ft_in       (ft_in),
    .ft_out      (ft_out)
  );

  // --------------------------------------------------------------------------
  // Core clock process
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    bench::step(rast_ready, res_valid, res_data[0], res_data[1], ft_out);
    rast_valid <= bench::valid_next;
    rast_data[0] <= bench::data_next[0];
    rast_data[1] <= bench::data_next[1];
    rbe_valid <= bench::rbe_valid_next;
    for (int port = 0; port < 4; port++) rbe_data[port] <= bench::rbe_data_next[port];
    res_ready <= bench::ready_next;
    ft_in <= bench::ft_history[0];
  end

  // --------------------------------------------------------------------------
  // Register port checks
  // --------------------------------------------------------------------------
  logic csr_ack_before = 1'b0;
  logic csr_req_before = 1'b0;

  always @(posedge reg_clk) begin
    if (!reg_rst_n) bench::reg_reset_cycles++;
    else bench::reg_reset_cycles = 0;
    if (bench::reg_reset_cycles >= REG_RESET_CYCLES && csr_ack)
      bench::error("register acknowledge during register port reset");
    if (csr_ack && !csr_ack_before && bench::core_in_reset && bench::settle_at >= 0
        && bench::cycle > bench::settle_at + 40)
      bench::error("register acknowledge while the core is in reset");
    if (reg_rst_n && csr_ack && !csr_ack_before && !csr_req_before)
      bench::error("register acknowledge without a request");
    csr_ack_before = csr_ack;
    csr_req_before = csr_req;
  end

  // --------------------------------------------------------------------------
  // Rasterizer ports reopening after a core reset
  // --------------------------------------------------------------------------
  // Edge 1 is the first edge that samples rst_n high. Ready is sampled here
  // as the unit drove it at the edge before.
  int reopen_edges = -1;

  always @(posedge clk) begin
    if (!rst_n) begin
      reopen_edges = 0;
    end else if (reopen_edges >= 0) begin
      reopen_edges++;
      if (rast_ready != 2'b00) begin
        if (rast_ready != 2'b11)
          bench::error($sformatf("rasterizer ready %b after core reset, both ports expected", rast_ready));
        if (reopen_edges - 1 != REOPEN_EDGE)
          bench::error($sformatf("rasterizer ready rose at edge %0d after core reset, expected %0d",
                                 reopen_edges - 1, REOPEN_EDGE));
        reopen_edges = -1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // Both resets fall just after time zero. A falling edge clears the
  // synchronizers at once, as the level does in silicon, where a netlist
  // model would wait for the first clock edge.
  initial begin
    #0.01;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
  end

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // reg_stretch_ns lengthens the next low phase of reg_clk once, which moves
  // its phase to clk while the register port is idle
  real reg_stretch_ns = 0.0;

  initial begin
    #(reg_phase_ns);
    forever begin
      reg_clk = ~reg_clk;
      #(reg_half_ns);
      if (!reg_clk && reg_stretch_ns > 0.0) begin
        #(reg_stretch_ns);
        reg_stretch_ns = 0.0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register port transfers
  // --------------------------------------------------------------------------
  logic csr_lock = 1'b0;
  longint ack_cycle = 0;
  logic [31:0] control_shadow = '0;

  task automatic csr_transfer(input logic write, input logic [15:0] address,
                              input logic [31:0] data, output logic [31:0] read_data,
                              output logic completed);
    int waited;
    completed = 1'b0;
    read_data = '0;
    while (csr_lock) @(posedge reg_clk);
    csr_lock = 1'b1;
    @(posedge reg_clk);
    csr_req <= 1'b1;
    csr_we <= write;
    csr_addr <= address;
    csr_wdata <= data;

    // Acknowledge
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        csr_req <= 1'b0;
        csr_lock = 1'b0;
        return;
      end
      if (csr_ack) begin
        ack_cycle = bench::cycle;
        break;
      end
      waited++;
      if (waited > CSR_TIMEOUT)
        bench::stop_fail($sformatf("register port: no acknowledge for address %04h", address));
    end
    read_data = csr_rdata;
    csr_req <= 1'b0;

    // Return to zero
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n || !csr_ack) break;
      waited++;
      if (waited > CSR_TIMEOUT)
        bench::stop_fail($sformatf("register port: acknowledge stuck for address %04h", address));
    end
    completed = 1'b1;
    csr_lock = 1'b0;
  endtask

  task automatic csr_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic completed;
    csr_transfer(1'b1, address, data, ignored, completed);
    if (!completed) bench::stop_fail("register write aborted");
    if (address == ADDR_CLEAR_DEPTH) bench::clear_depth_shadow = data & 32'h800F_FFFF;
    if (address == ADDR_CLEAR_STENCIL) bench::clear_stencil_shadow = data & 32'h0000_00FF;
    if (address == ADDR_CONTROL) control_shadow = data & 32'h1;
  endtask

  task automatic csr_read(input logic [15:0] address, output logic [31:0] data);
    logic completed;
    csr_transfer(1'b0, address, '0, data, completed);
    if (!completed) bench::stop_fail("register read aborted");
  endtask

  task automatic csr_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    csr_read(address, data);
    if (data !== expected)
      bench::error($sformatf("register %04h (%s): read %08h, expected %08h", address, what, data, expected));
  endtask

  // --------------------------------------------------------------------------
  // Waiting
  // --------------------------------------------------------------------------
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask


  task automatic drain();
    int waited;
    waited = 0;
    while (bench::outstanding() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > DRAIN_TIMEOUT) begin
        for (int key = 0; key < 512; key++)
          if (bench::records[key].used)
            bench::error($sformatf("port %0d: no result for %s (accepted %0d at cycle %0d, received %0d)",
                            key / 256, bench::request_text(bench::records[key].request), bench::records[key].accepted,
                            bench::records[key].accepted_at, bench::records[key].received));
        bench::stop_fail("results missing after drain");
      end
    end
  endtask

  task automatic wait_key(int key);
    int waited;
    waited = 0;
    while (bench::records[key].used) begin
      @(posedge clk);
      waited++;
      if (waited > DRAIN_TIMEOUT) bench::stop_fail($sformatf("no result for key %0d", key));
    end
  endtask

  task automatic wait_init_done();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      csr_read(ADDR_STATUS, status);
      polls++;
      if (polls > 200) bench::stop_fail("initialization never finished");
    end while (status[0]);
    if (bench::return_state == RETURNS_RESET) bench::return_state = RETURNS_OFF;
  endtask

  task automatic wait_returns_sent(logic old_only);
    int waited;
    waited = 0;
    while (old_only ? bench::old_returns() > 0 : bench::return_list.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > DRAIN_TIMEOUT) bench::stop_fail("scheduled returns never sent");
    end
  endtask

  // --------------------------------------------------------------------------
  // Software steps
  // --------------------------------------------------------------------------
  task automatic set_returns(logic enable);
    int waited;
    waited = 0;
    while (enable && bench::clear_pending) begin
      @(posedge clk);
      waited++;
      if (waited > DRAIN_TIMEOUT) bench::stop_fail("results of the previous state never arrived");
    end
    if (enable) wait_returns_sent(1'b1);
    bench::return_state = RETURNS_CHANGING;
    csr_write(ADDR_CONTROL, {31'd0, enable});
    bench::return_state = enable ? RETURNS_ON : RETURNS_OFF;
  endtask

  task automatic start_init();
    bench::return_state = RETURNS_CHANGING;
    csr_write(ADDR_COMMAND, 32'd1);
    bench::closed_from = ack_cycle;
    bench::closed_until = ack_cycle + INIT_CLOSED;
    control_shadow = '0;
    bench::clear_depth_used = bench::clear_depth_shadow;
    bench::clear_stencil_used = bench::clear_stencil_shadow;
    bench::pre_count = 0;
    for (int key = 0; key < 512; key++)
      if (bench::records[key].used && bench::records[key].accepted) bench::pre_count++;
    bench::clear_pending = 1'b1;
    bench::return_state = RETURNS_OFF;
    if (bench::pre_count == 0) bench::perform_clear();
  endtask

  task automatic initialize(logic [31:0] depth, logic [31:0] stencil);
    csr_write(ADDR_CLEAR_DEPTH, depth);
    csr_write(ADDR_CLEAR_STENCIL, stencil);
    start_init();
    wait_init_done();
  endtask

  task automatic core_reset(int length);
    @(posedge clk);
    core_reset_now(length);
  endtask

  // The same reset, from the core clock edge at which it is called
  task automatic core_reset_now(int length);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    bench::core_in_reset = 1'b1;
    bench::settle_at = bench::cycle + SETTLE_CYCLES;
    repeat (length) @(posedge clk);
    #(period_ns * 0.45);
    rst_n = 1'b1;
    bench::closed_from = bench::cycle;
    bench::closed_until = bench::cycle + WALK_CYCLES;
    @(posedge clk);
    bench::core_in_reset = 1'b0;
    bench::await_open = {2{bench::expect_held}};
  endtask

  task automatic reg_reset(int length);
    @(posedge reg_clk);
    #(reg_half_ns * 0.7);
    reg_rst_n = 1'b0;
    repeat (length) @(posedge reg_clk);
    #(reg_half_ns * 0.9);
    reg_rst_n = 1'b1;
  endtask

  // Counter values against the bench's own count; traffic must be idle
  task automatic check_counters(logic expect_full);
    logic [31:0] value;
    bench::returns_paused = 1'b1;
    wait_cycles(64);
    csr_expect(ADDR_CNT_REQUESTS, 32'(bench::cnt_requests), "CNT_REQUESTS");
    csr_expect(ADDR_CNT_RESULTS, 32'(bench::cnt_results), "CNT_RESULTS");
    begin
      logic [31:0] applied;
      logic [31:0] stale;
      logic [31:0] full;
      logic [31:0] disabled;
      longint      taken;
      longint      around_init;
      csr_read(ADDR_CNT_APPLIED, applied);
      csr_read(ADDR_CNT_STALE, stale);
      csr_read(ADDR_CNT_FULL, full);
      csr_read(ADDR_CNT_DISABLED, disabled);
      $display("counters: applied %0d stale %0d full %0d disabled %0d (expected applied %0d stale %0d either %0d flood %0d disabled %0d+%0d, around INIT %0d)",
               applied, stale, full, disabled, bench::sure_applied, bench::sure_stale, bench::either_applied, bench::flood_sent,
               bench::sure_disabled, bench::maybe_disabled, bench::maybe_any);
      taken = bench::sure_applied + bench::sure_stale + bench::either_applied + bench::flood_sent;
      around_init = bench::maybe_any;
      if (longint'(applied) < bench::sure_applied || longint'(applied) > bench::sure_applied + bench::either_applied + around_init)
        bench::error("CNT_RET_APPLIED out of range");
      if (longint'(stale) < bench::sure_stale || longint'(stale) > bench::sure_stale + bench::either_applied + bench::flood_sent + around_init)
        bench::error("CNT_RET_STALE out of range");
      if (longint'(applied) + longint'(stale) + longint'(full) < taken
          || longint'(applied) + longint'(stale) + longint'(full) > taken + around_init)
        bench::error("returns applied, stale and dropped on a full queue do not add up to those sent");
      if (expect_full && full == 0) bench::error("no return was dropped on a full update queue");
      if (longint'(disabled) < bench::sure_disabled || longint'(disabled) > bench::sure_disabled + bench::maybe_disabled + around_init)
        bench::error("CNT_RET_DISABLED out of range");

      // A return sent while INIT was written lands in exactly one counter
      if (longint'(applied) + longint'(stale) + longint'(full) + longint'(disabled) < taken + bench::sure_disabled + around_init)
        bench::error("returns sent around an initialization missing from the counters");
    end
    bench::returns_paused = 1'b0;
  endtask

  task automatic clear_counters();
    bench::returns_paused = 1'b1;
    wait_cycles(64);
    csr_write(ADDR_CNT_REQUESTS, 32'hFFFF_FFFF);
    csr_write(ADDR_CNT_RESULTS, 32'h0);
    csr_write(ADDR_CNT_APPLIED, 32'h1);
    csr_write(ADDR_CNT_STALE, 32'h8000_0000);
    csr_write(ADDR_CNT_FULL, 32'h5A5A_5A5A);
    csr_write(ADDR_CNT_DISABLED, 32'h2);
    bench::cnt_requests = 0;
    bench::cnt_results = 0;
    bench::sure_applied = 0;
    bench::sure_stale = 0;
    bench::either_applied = 0;
    bench::flood_sent = 0;
    bench::sure_disabled = 0;
    bench::maybe_disabled = 0;
    bench::maybe_any = 0;
    bench::returns_paused = 1'b0;
  endtask



  // Queue one request, waiting for a free tag
  task automatic send(int port, request_t request, output int key);
    while (!bench::tag_free(port)) @(posedge clk);
    key = bench::enqueue(port, request);
  endtask

  task automatic send_and_wait(int port, request_t request);
    int key;
    send(port, request, key);
    wait_key(key);
  endtask






  // ==========================================================================
  // Sustained workload
  // ==========================================================================
  task automatic test_workload();
    longint start_count;
    longint window;
    real rate;
    set_returns(1'b1);
    bench::return_percent = 30;
    bench::return_delay = 150;
    bench::ordered = 1'b0;

    // Raster sweeps over two screen regions, one per port
    bench::set_sweep(0, 0, 0, 32, 8);
    bench::set_sweep(1, 64, 0, 32, 8);
    bench::source[0] = SOURCE_SWEEP;
    bench::source[1] = SOURCE_SWEEP;
    wait_cycles(1000);

    window = 3000;
    start_count = bench::results_seen[0] + bench::results_seen[1];
    wait_cycles(int'(window));
    rate = real'(bench::results_seen[0] + bench::results_seen[1] - start_count) / real'(window);
    $display("FIGURE tiles_per_cycle %0.3f", rate);

    bench::stop_sources();
    drain();
    wait_returns_sent(1'b0);
    check_counters(1'b0);
    bench::print_stats("workload");
  endtask

  // ==========================================================================
  // Latency on an idle block
  // ==========================================================================
  task automatic test_latency();
    int key;
    int follower;
    int port;
    int x;
    int y;
    int gap;
    request_t first;
    request_t second;
    set_returns(1'b1);
    bench::return_percent = 0;
    bench::measure_latency = 1'b1;

    // Single requests
    for (int i = 0; i < 16; i++) begin
      port = i % 2;
      x = bench::pick(0, 127);
      y = bench::pick(0, 127);
      send(port, bench::random_request(x, y), key);
      wait_key(key);
      $display("latency single port %0d tile (%0d,%0d): %0d cycles", port, x, y,
               bench::records[key].received_at - bench::records[key].accepted_at);
      wait_cycles(20);
    end

    // A lookup behind a widening lookup of the same tile, 1 to 5 cycles later.
    // A slice takes one tile every 16/LANES cycles, so a follower one cycle
    // behind waits for the slice and is reported apart from the figure.
    for (int i = 0; i < 20; i++) begin
      port = i % 2;
      gap = 1 + (i / 2) % 5;
      x = bench::pick(0, 127);
      y = bench::pick(0, 127);
      first = bench::flat_request(x, y, FUNC_ALWAYS, 32'h4000_0000 + 32'(i << 12), 1'b1);
      if (i < 10) second = bench::flat_request(x, y, FUNC_LESS, 32'h4000_0000, 1'b0);
      else second = bench::flat_request(x, y, FUNC_LESS, 32'h3000_0000, 1'b1);
      bench::measure_latency = gap >= 16 / hiz_pkg::LANES;
      send(port, first, key);
      send(port, second, follower);
      bench::records[follower].spacing = gap;
      wait_key(key);
      wait_key(follower);
      bench::measure_latency = 1'b1;
      if (bench::records[follower].accepted_at != bench::records[key].accepted_at + gap)
        bench::error($sformatf("follower was not taken %0d cycles after the widening lookup", gap));
      $display("latency widening then follower %0d cycles behind, port %0d tile (%0d,%0d): %0d and %0d cycles%s",
               gap, port, x, y,
               bench::records[key].received_at - bench::records[key].accepted_at,
               bench::records[follower].received_at - bench::records[follower].accepted_at,
               gap < 16 / hiz_pkg::LANES ? " (slice busy, not counted)" : "");
      wait_cycles(20);
    end
    bench::measure_latency = 1'b0;
    $display("FIGURE latency_cycles %0d", bench::latency_max);
    if (bench::latency_max > 8) $display("latency above the 8-cycle target of the specification");
  endtask

  // ==========================================================================
  // Random traffic, random result readiness, one result port stalled
  // ==========================================================================
  task automatic stalled_port(int stalled);
    int other;
    longint start_count;
    real rate;
    other = 1 - stalled;
    bench::ready_mode[0] = READY_HIGH;
    bench::ready_mode[1] = READY_HIGH;
    bench::valid_percent[0] = 100;
    bench::valid_percent[1] = 100;
    bench::set_hot_tiles(0, 0, 32, 32, 8);
    bench::set_hot_tiles(1, 64, 48, 32, 8);
    bench::source[0] = SOURCE_RANDOM;
    bench::source[1] = SOURCE_RANDOM;
    wait_cycles(200);
    bench::ready_mode[stalled] = READY_LOW;
    wait_cycles(200);
    start_count = bench::results_seen[other];
    wait_cycles(2000);
    rate = real'(bench::results_seen[other] - start_count) / 2000.0;
    $display("result port %0d stalled for 2000 cycles: port %0d carried %0.3f results per cycle",
             stalled, other, rate);
    if (rate < 0.95) bench::error($sformatf("port %0d slowed to %0.3f while port %0d was stalled", other, rate, stalled));
    bench::ready_mode[stalled] = READY_HIGH;
    bench::stop_sources();
    drain();
  endtask

  task automatic test_random();
    set_returns(1'b1);
    bench::return_percent = 40;
    bench::return_delay = 60;
    bench::ordered = 1'b1;

    // Shared hot tiles move between the ports
    bench::set_hot_tiles(0, 8, 8, 8, 4);
    bench::set_hot_tiles(1, 8, 8, 8, 4);
    for (int i = 0; i < 16; i++) begin
      bench::hot_tiles[0].push_back(bench::pick(0, 16383));
      bench::hot_tiles[1].push_back(bench::pick(0, 16383));
    end
    bench::valid_percent[0] = 70;
    bench::valid_percent[1] = 90;
    bench::ready_mode[0] = READY_RANDOM;
    bench::ready_mode[1] = READY_RANDOM;
    bench::ready_percent[0] = 50;
    bench::ready_percent[1] = 80;
    bench::source[0] = SOURCE_RANDOM;
    bench::source[1] = SOURCE_RANDOM;
    wait_cycles(4000);
    bench::ready_percent[0] = 20;
    bench::ready_percent[1] = 95;
    wait_cycles(2000);
    bench::stop_sources();
    drain();
    bench::ready_mode[0] = READY_HIGH;
    bench::ready_mode[1] = READY_HIGH;
    wait_returns_sent(1'b0);
    check_counters(1'b0);
    bench::print_stats("random readiness");

    // One result port stalled while the other runs
    stalled_port(0);
    stalled_port(1);
    wait_returns_sent(1'b0);
    check_counters(1'b0);
    bench::print_stats("stalled ports");
  endtask

  // ==========================================================================
  // Stencil side effects of failing quads, and one tile on both ports
  // ==========================================================================
  task automatic expect_no_reject(int key, string what);
    for (int quad = 0; quad < 16; quad++)
      if (bench::records[key].result.verdicts[2 * quad +: 2] == VERDICT_REJECT)
        bench::error($sformatf("%s: quad %0d rejected although its failure writes stencil", what, quad));
  endtask

  task automatic test_directed();
    request_t request;
    int tiles_found [$];
    int keys [$];
    int key;
    int first;
    int second;
    int x;
    int y;
    entry_t entry;

    // Depth cleared to the middle bucket, stencil to 0
    initialize(32'h8008_0000, 32'h0000_0000);
    set_returns(1'b1);
    bench::return_percent = 0;

    // Shadow volume: depth fails, depth-fail increments
    keys.delete();
    for (int i = 0; i < 16; i++) begin
      request = bench::flat_request(16 + i, 20, FUNC_LESS, 32'hC000_0000, 1'b0);
      request.stencil_enable = 1'b1;
      request.stencil_func = FUNC_ALWAYS;
      request.zfail_op = OP_INCR;
      request.write_mask = 8'hFF;
      request.coverage = (i % 2 == 0) ? 16'hFFFF : 16'h00FF;
      send(i % 2, request, key);
      keys.push_back(key);
    end
    drain();
    foreach (keys[i]) expect_no_reject(keys[i], "shadow volume");

    // Second volume over the first eight tiles
    keys.delete();
    for (int i = 0; i < 8; i++) begin
      request = bench::flat_request(16 + i, 20, FUNC_LEQUAL, 32'hD000_0000, 1'b0);
      request.stencil_enable = 1'b1;
      request.stencil_func = FUNC_ALWAYS;
      request.zfail_op = OP_INCR_WRAP;
      request.write_mask = 8'h0F;
      send(i % 2, request, key);
      keys.push_back(key);
    end
    drain();
    foreach (keys[i]) expect_no_reject(keys[i], "second shadow volume");

    // Second review case: depth surely fails, stencil open, fail op writes
    for (int i = 0; i < 16; i++) begin
      request = bench::flat_request(16 + i, 20, FUNC_LESS, 32'hF000_0000, 1'b0);
      request.stencil_enable = 1'b1;
      request.stencil_func = FUNC_EQUAL;
      request.reference = 8'h01;
      request.fail_op = OP_INCR;
      request.zfail_op = OP_KEEP;
      request.pass_op = OP_KEEP;
      request.write_mask = 8'hFF;
      send(i % 2, request, key);
      wait_key(key);
      expect_no_reject(key, "depth fails, stencil open, fail op INCR");
    end

    // Lighting pass before and after the backend's returns
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        for (int i = 0; i < 16; i++) begin
          entry = bench::model_get(int'(tile_id(7'(16 + i), 7'd20)));
          bench::push_return(backend::summarize(7'(16 + i), 7'd20, entry.generation), 1'b0);
        end
        wait_returns_sent(1'b0);
        wait_cycles(QUIET_CYCLES);
      end
      for (int i = 0; i < 16; i++) begin
        for (int reference = 0; reference < 3; reference++) begin
          request = bench::flat_request(16 + i, 20, FUNC_ALWAYS, 32'h0, 1'b0);
          request.depth_test = 1'b0;
          request.stencil_enable = 1'b1;
          request.stencil_func = FUNC_EQUAL;
          request.reference = 8'(reference);
          send(i % 2, request, key);
        end
      end
      drain();
    end

    // Stencil bounds of every operation in every slot, on each slice. Half of
    // the tiles start from the clear value, half from a return that tightens
    // them to 0xA5. Single-bit EQUAL lookups then read each bit's state back.
    tiles_found.delete();
    for (int slice = 0; slice < 8; slice++) begin
      int found [$];
      bench::slice_tiles(slice, 48, 100 * 128, found);
      foreach (found[i]) tiles_found.push_back(found[i]);
    end
    foreach (tiles_found[i])
      if ((i % 48) / 24 == 1) begin
        request = bench::flat_request(tiles_found[i] % 128, tiles_found[i] / 128, FUNC_ALWAYS, 32'h0, 1'b0);
        request.depth_test = 1'b0;
        request.stencil_enable = 1'b1;
        request.pass_op = OP_REPLACE;
        request.reference = 8'hA5;
        request.write_mask = 8'hFF;
        send(i % 2, request, key);
      end
    drain();
    foreach (tiles_found[i])
      if ((i % 48) / 24 == 1) begin
        entry = bench::model_get(tiles_found[i]);
        bench::push_return(backend::summarize(7'(tiles_found[i] % 128), 7'(tiles_found[i] / 128),
                                              entry.generation), 1'b0);
      end
    wait_returns_sent(1'b0);
    wait_cycles(QUIET_CYCLES);
    foreach (tiles_found[i]) begin
      int combination;
      combination = i % 24;
      request = bench::flat_request(tiles_found[i] % 128, tiles_found[i] / 128, FUNC_ALWAYS, 32'h0, 1'b0);
      request.depth_test = 1'b0;
      request.stencil_enable = 1'b1;
      request.reference = (i % 48) < 24 ? 8'h33 : 8'hB7;
      request.write_mask = (i % 48) < 24 ? 8'h0F : 8'hE7;
      case (combination / 8)
        0:       request.fail_op = 3'(combination % 8);
        1:       request.zfail_op = 3'(combination % 8);
        default: request.pass_op = 3'(combination % 8);
      endcase
      send(i % 2, request, key);
    end
    drain();
    foreach (tiles_found[i])
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        request = bench::flat_request(tiles_found[i] % 128, tiles_found[i] / 128, FUNC_ALWAYS, 32'h0, 1'b0);
        request.depth_test = 1'b0;
        request.stencil_enable = 1'b1;
        request.stencil_func = FUNC_EQUAL;
        request.read_mask = 8'(1 << bit_index);
        send(i % 2, request, key);
      end
    drain();
    bench::print_stats("stencil");

    // One tile widened on both ports, results delivered in the other order
    x = 40;
    y = 40;
    bench::ready_mode[0] = READY_LOW;
    bench::allow_port_move = 1'b1;
    send(0, bench::flat_request(x, y, FUNC_ALWAYS, 32'h9000_0000, 1'b1), first);
    while (!bench::records[first].accepted) @(posedge clk);
    wait_cycles(3);
    send(1, bench::flat_request(x, y, FUNC_LESS, 32'h6000_0000, 1'b1), second);
    while (!bench::records[second].received) @(posedge clk);
    wait_cycles(20);
    if (bench::records[first].received) bench::error("first result arrived before the stall was released");
    $display("two-port sequence: later lookup delivered first with generation %0d",
             bench::records[second].result.generation);
    bench::ready_mode[0] = READY_HIGH;
    wait_key(first);
    wait_key(second);
    bench::allow_port_move = 1'b0;
    if (backend::sample_depth(int'(tile_id(7'(x), 7'(y))), 27) != 32'h6000_0000)
      bench::error("backend applied the two results out of generation order");
    entry = bench::model_get(int'(tile_id(7'(x), 7'(y))));
    bench::push_return(backend::summarize(7'(x), 7'(y), entry.generation), 1'b0);
    wait_returns_sent(1'b0);
    wait_cycles(QUIET_CYCLES);
    send(0, bench::flat_request(x, y, FUNC_GREATER, 32'h7000_0000, 1'b0), key);
    wait_key(key);
    if (bench::records[key].result.verdicts != 32'h5555_5555)
      bench::error($sformatf("GREATER lookup after the two-port sequence: verdicts %08h, expected all accept",
                      bench::records[key].result.verdicts));
    wait_returns_sent(1'b0);
    check_counters(1'b0);
  endtask

  // ==========================================================================
  // Returns across a core reset and across an initialization
  // ==========================================================================
  task automatic test_init();
    int key;
    int accepted_count;
    request_t request;
    entry_t entry;
    logic [19:0] depth;
    logic [7:0] stencil;

    // Far clear value
    initialize(32'h800F_FFFF, 32'h0000_0000);
    set_returns(1'b1);
    bench::return_percent = 0;

    // Tiles widened before the reset, returns bench::held back
    for (int i = 0; i < 8; i++) send(i % 2, bench::flat_request(10 + i, 30, FUNC_ALWAYS, 32'h1000_0000, 1'b1), key);
    drain();
    for (int i = 0; i < 8; i++) bench::schedule_return(int'(tile_id(7'(10 + i), 7'd30)), 8'd1, 0, 1'b1);

    // Random traffic with returns in flight, then the core reset
    bench::return_percent = 50;
    bench::return_delay = 400;
    bench::ordered = 1'b1;
    bench::set_hot_tiles(0, 0, 50, 16, 2);
    bench::set_hot_tiles(1, 0, 52, 16, 2);
    bench::source[0] = SOURCE_RANDOM;
    bench::source[1] = SOURCE_RANDOM;
    wait_cycles(600);
    core_reset(CORE_RESET_CYCLES);
    bench::stop_sources();
    wait_init_done();
    drain();
    bench::return_percent = 0;

    // Same tiles widened again to generation 1, then the old returns arrive
    for (int i = 0; i < 8; i++) send(i % 2, bench::flat_request(10 + i, 30, FUNC_ALWAYS, 32'h0100_0000, 1'b1), key);
    drain();
    bench::release_held_returns();
    wait_returns_sent(1'b0);
    wait_cycles(QUIET_CYCLES);
    set_returns(1'b1);
    for (int i = 0; i < 8; i++) send(i % 2, bench::flat_request(10 + i, 30, FUNC_LESS, 32'h0800_0000, 1'b0), key);
    drain();
    check_counters(1'b0);
    bench::print_stats("core reset with returns in flight");

    // Initialization while write-backs are bench::pending
    csr_write(ADDR_CLEAR_DEPTH, 32'h800F_FFFF);
    csr_write(ADDR_CLEAR_STENCIL, 32'h0000_0000);
    bench::return_percent = 50;
    bench::return_delay = 300;
    bench::sweep_kind[0] = 1;
    bench::sweep_kind[1] = 1;
    bench::set_sweep(0, 0, 90, 32, 1);
    bench::set_sweep(1, 0, 91, 32, 1);
    bench::source[0] = SOURCE_SWEEP;
    bench::source[1] = SOURCE_SWEEP;
    wait_cycles(30);
    start_init();
    bench::stop_sources();
    bench::sweep_kind[0] = 0;
    bench::sweep_kind[1] = 0;
    wait_init_done();
    drain();
    bench::return_percent = 0;
    wait_returns_sent(1'b0);
    set_returns(1'b1);
    accepted_count = 0;
    for (int row = 0; row < 2; row++)
      for (int x = 0; x < 32; x++) begin
        send(row, bench::flat_request(x, 90 + row, FUNC_LESS, 32'h1000_0000, 1'b0), key);
        wait_key(key);
        if (bench::records[key].result.verdicts == 32'h5555_5555) accepted_count++;
      end
    $display("initialization with write-backs pending: %0d of 64 LESS lookups accepted", accepted_count);
    if (accepted_count < 32) bench::error("too few tiles hold the clear value after the initialization");
    check_counters(1'b0);

    // After a core reset the store is widest, never the clear value
    initialize(32'h8000_0010, 32'h0000_0033);
    for (int i = 0; i < 8; i++) send(i % 2, bench::flat_request(60 + i, 5, FUNC_LESS, 32'h0000_8000, 1'b0), key);
    drain();
    core_reset(CORE_RESET_CYCLES);
    wait_init_done();
    csr_expect(ADDR_CLEAR_DEPTH, 32'h0, "CLEAR_DEPTH after core reset");
    csr_expect(ADDR_CLEAR_STENCIL, 32'h0, "CLEAR_STENCIL after core reset");
    for (int i = 0; i < 8; i++) begin
      request = bench::flat_request(60 + i, 5, FUNC_LESS, 32'h0000_8000, 1'b0);
      request.stencil_enable = 1'b1;
      request.stencil_func = FUNC_EQUAL;
      request.reference = 8'h33;
      send(i % 2, request, key);
    end
    drain();

    // Initialization without a valid clear value
    initialize(32'h000A_BCDE, 32'h0000_0044);
    for (int i = 0; i < 8; i++) send(i % 2, bench::flat_request(60 + i, 5, FUNC_LESS, 32'h0000_8000, 1'b0), key);
    drain();
    set_returns(1'b1);
    check_counters(1'b0);
    bench::print_stats("initialization");

    // INIT written at each offset into a stream of widening lookups and returns
    bench::ordered = 1'b0;
    bench::set_hot_tiles(0, 0, 70, 16, 2);
    bench::set_hot_tiles(1, 0, 72, 16, 2);
    for (int offset = 0; offset < 8; offset++) begin
      depth = 20'h3C3C3 ^ 20'(offset);
      stencil = 8'h3C ^ 8'(offset);
      set_returns(1'b1);
      csr_write(ADDR_CLEAR_DEPTH, {12'h800, depth});
      csr_write(ADDR_CLEAR_STENCIL, {24'd0, stencil});
      bench::sweep_kind[0] = 1;
      bench::sweep_kind[1] = 1;
      bench::source[0] = SOURCE_RANDOM;
      bench::source[1] = SOURCE_RANDOM;
      wait_cycles(40 + offset);
      for (int port = 0; port < 2; port++)
        foreach (bench::hot_tiles[port][i]) begin
          entry = bench::model_get(bench::hot_tiles[port][i]);
          bench::push_return(backend::summarize(7'(bench::hot_tiles[port][i] % 128),
                                                7'(bench::hot_tiles[port][i] / 128), entry.generation), 1'b0);
        end
      bench::returns_across_init = 1'b1;
      start_init();
      bench::returns_across_init = 1'b0;
      bench::stop_sources();
      bench::sweep_kind[0] = 0;
      bench::sweep_kind[1] = 0;
      wait_init_done();
      drain();
      wait_returns_sent(1'b0);

      // No write-back or return overwrote the walk
      for (int port = 0; port < 2; port++)
        foreach (bench::hot_tiles[port][i])
          probe_bounds(bench::hot_tiles[port][i], port, depth, depth, stencil, 1'b1);
      drain();
    end
    check_counters(1'b0);
    bench::print_stats("initialization inside traffic");

    // INIT written again while the walk runs. The second write may join the
    // walk or start another one, so no request is offered until both end.
    // RETURN_ENABLE is set in between, with no return outstanding, so that a
    // second write that is lost shows in CONTROL.
    initialize(32'h8002_468A, 32'h0000_005C);
    for (int i = 0; i < 8; i++) send(i % 2, bench::flat_request(40 + i, 60, FUNC_ALWAYS, 32'h0000_1000, 1'b1), key);
    drain();
    wait_returns_sent(1'b0);
    start_init();
    csr_write(ADDR_CONTROL, 32'h1);
    start_init();
    csr_expect(ADDR_CONTROL, 32'h0, "CONTROL after INIT written during a walk");
    wait_init_done();
    csr_expect(ADDR_STATUS, 32'h0, "STATUS after INIT written during a walk");
    for (int i = 0; i < 8; i++)
      probe_bounds(int'(tile_id(7'(40 + i), 7'd60)), i % 2, 20'h2468A, 20'h2468A, 8'h5C, 1'b1);
    drain();
    bench::print_stats("INIT written during a walk");
  endtask

  // ==========================================================================
  // Saturated generations and read-only lookups on one slice
  // ==========================================================================
  task automatic test_generation();
    int key;
    int tile;
    int tiles_found [$];
    entry_t entry;
    request_t request;
    set_returns(1'b1);
    bench::return_percent = 0;

    // 260 bench::widenings of one tile with a generation-4 return bench::held back
    for (int i = 0; i < 4; i++) send_and_wait(0, bench::flat_request(5, 9, FUNC_ALWAYS, 32'h4000_0000 + 32'(i << 12), 1'b1));
    bench::schedule_return(int'(tile_id(7'd5, 7'd9)), 8'd4, 0, 1'b1);
    for (int i = 4; i < 260; i++) send(0, bench::flat_request(5, 9, FUNC_ALWAYS, 32'h3000_0000 - 32'(i << 16), 1'b1), key);
    drain();
    entry = bench::model_get(int'(tile_id(7'd5, 7'd9)));
    $display("generation after 260 widenings: result %0d, model %0d", bench::records[key].result.generation, entry.generation);
    if (bench::records[key].result.generation != 8'hFF) bench::error("generation did not saturate at 255");
    bench::release_held_returns();
    wait_returns_sent(1'b0);
    wait_cycles(QUIET_CYCLES);
    send_and_wait(1, bench::flat_request(5, 9, FUNC_LESS, 32'h3800_0000, 1'b0));
    bench::push_return(backend::summarize(7'd5, 7'd9, 8'hFF), 1'b0);
    wait_returns_sent(1'b0);
    wait_cycles(QUIET_CYCLES);
    send_and_wait(1, bench::flat_request(5, 9, FUNC_LESS, 32'h3800_0000, 1'b0));
    check_counters(1'b0);

    // The next initialization makes the tile usable again
    initialize(32'h0, 32'h0);
    set_returns(1'b1);
    bench::push_return(backend::summarize(7'd5, 7'd9, 8'h00), 1'b0);
    wait_returns_sent(1'b0);
    wait_cycles(QUIET_CYCLES);
    send_and_wait(0, bench::flat_request(5, 9, FUNC_LESS, 32'h2000_0000, 1'b0));
    check_counters(1'b0);

    // Read-only lookups to twelve tiles of one slice
    bench::slice_tiles(5, 12, 1000, tiles_found);
    for (int round = 0; round < 6; round++)
      foreach (tiles_found[i]) begin
        request = bench::random_request(tiles_found[i] % 128, tiles_found[i] / 128);
        request.depth_write = 1'b0;
        request.stencil_enable = 1'b0;
        send(i % 2, request, key);
      end
    drain();

    // Widening and read-only lookups mixed over twelve tiles of another slice
    bench::slice_tiles(6, 12, 3000, tiles_found);
    for (int round = 0; round < 6; round++)
      foreach (tiles_found[i]) begin
        request = bench::random_request(tiles_found[i] % 128, tiles_found[i] / 128);
        if ((i + round) % 2 == 0) begin
          request.depth_write = 1'b0;
          request.stencil_enable = 1'b0;
        end
        send(i % 2, request, key);
      end
    drain();
    check_counters(1'b0);

    // Widening lookups and matching returns interleaved on one slice. The
    // slice then merges one operation per cycle, which brings six table
    // entries into use, and tiles are hit again while their entries are held.
    bench::ordered = 1'b0;
    for (int slice = 0; slice < 8; slice++) begin
      bench::slice_tiles(slice, 40, 4000, tiles_found);
      bench::hot_tiles[0].delete();
      bench::hot_tiles[1].delete();
      for (int i = 0; i < 24; i++) bench::hot_tiles[i % 2].push_back(tiles_found[i]);
      for (int i = 0; i < DENSE_RETURNS; i++) begin
        tile = tiles_found[24 + i % 16];
        entry = bench::model_get(tile);
        bench::push_return(backend::summarize(7'(tile % 128), 7'(tile / 128), entry.generation), 1'b0);
      end
      // One return every third cycle, because a return every second cycle
      // fills the update queue whenever a bank conflict stalls the slice
      bench::return_gap = 3;
      for (int port = 0; port < 2; port++) begin
        bench::sweep_kind[port] = 1;
        bench::source[port] = SOURCE_RANDOM;
      end
      wait_returns_sent(1'b0);
      bench::stop_sources();
      drain();
      bench::return_gap = 8;
      bench::sweep_kind[0] = 0;
      bench::sweep_kind[1] = 0;
      wait_cycles(QUIET_CYCLES);
      check_tiles(tiles_found);
    end
    check_counters(1'b0);
    bench::print_stats("generation");
  endtask

  // ==========================================================================
  // Dropped and stale returns against the counters

  task automatic check_tiles(int tiles_found [$]);
    int key;
    request_t request;
    foreach (tiles_found[i]) begin
      request = bench::random_request(tiles_found[i] % 128, tiles_found[i] / 128);
      send(i % 2, request, key);
    end
    drain();
  endtask

  task automatic test_returns();
    int tiles_found [$];
    int tile;
    int key;
    entry_t entry;
    bench::return_percent = 0;

    // While returns are disabled
    tiles_found.delete();
    for (int i = 0; i < 20; i++) begin
      tile = 2000 + 37 * i;
      tiles_found.push_back(tile);
      bench::push_return(bench::bogus_return(tile, 8'd0), 1'b0);
    end
    wait_returns_sent(1'b0);
    check_counters(1'b0);
    check_tiles(tiles_found);
    set_returns(1'b1);

    // Matching returns tighten, others are stale
    tiles_found.delete();
    for (int i = 0; i < 60; i++) begin
      tile = 5000 + 53 * i;
      tiles_found.push_back(tile);
      entry = bench::model_get(tile);
      if (i % 2 == 0) bench::push_return(backend::summarize(7'(tile % 128), 7'(tile / 128), entry.generation), 1'b0);
      else bench::push_return(bench::bogus_return(tile, entry.generation + 8'(1 + i % 5)), 1'b0);
    end
    wait_returns_sent(1'b0);
    wait_cycles(QUIET_CYCLES);
    check_tiles(tiles_found);

    // Widened tiles, then returns of the old and of the new generation
    for (int i = 0; i < 10; i++)
      send(i % 2, bench::flat_request(tiles_found[i] % 128, tiles_found[i] / 128, FUNC_ALWAYS, 32'h2222_0000, 1'b1), key);
    drain();
    for (int i = 0; i < 10; i++) begin
      entry = bench::model_get(tiles_found[i]);
      bench::push_return(backend::summarize(7'(tiles_found[i] % 128), 7'(tiles_found[i] / 128), entry.generation - 8'd1), 1'b0);
      bench::push_return(backend::summarize(7'(tiles_found[i] % 128), 7'(tiles_found[i] / 128), entry.generation), 1'b0);
    end
    wait_returns_sent(1'b0);
    wait_cycles(QUIET_CYCLES);
    check_tiles(tiles_found);
    check_counters(1'b0);

    // Flood of one slice on all four return ports
    bench::slice_tiles(2, 16, 8000, tiles_found);
    for (int i = 0; i < 600; i++) begin
      tile = tiles_found[i % 16];
      entry = bench::model_get(tile);
      bench::push_return(bench::bogus_return(tile, entry.generation + 8'd3), 1'b1);
    end
    wait_returns_sent(1'b0);
    wait_cycles(QUIET_CYCLES);
    check_counters(1'b1);
    check_tiles(tiles_found);

    // Any write clears a counter
    clear_counters();
    check_counters(1'b0);
    bench::print_stats("returns");
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic start_traffic();
    bench::return_percent = 30;
    bench::return_delay = 100;
    bench::ordered = 1'b1;
    bench::set_hot_tiles(0, 20, 20, 16, 4);
    bench::set_hot_tiles(1, 20, 24, 16, 4);
    bench::ready_mode[0] = READY_RANDOM;
    bench::ready_mode[1] = READY_RANDOM;
    bench::ready_percent[0] = 80;
    bench::ready_percent[1] = 90;
    bench::source[0] = SOURCE_RANDOM;
    bench::source[1] = SOURCE_RANDOM;
  endtask

  task automatic hold_requests();
    int key;
    for (int port = 0; port < 2; port++)
      if (bench::drive_queue[port].size() == 0) send(port, bench::random_request(bench::pick(0, 127), 100 + port), key);
  endtask

  task automatic measure_transfer(output int length);
    longint start;
    logic [31:0] data;
    @(posedge reg_clk);
    start = bench::cycle;
    csr_read(ADDR_ID, data);
    length = int'(bench::cycle - start);
    if (data != ID_VALUE) bench::error("ID read");
  endtask

  task automatic test_resets();
    int length;
    logic [31:0] data;
    logic [31:0] previous;
    logic completed;
    longint release_cycle;

    // Core reset alone in mid-traffic, a register read waiting across it
    bench::expect_held = 1'b1;
    set_returns(1'b1);
    start_traffic();
    wait_cycles(800);
    fork
      core_reset(CORE_RESET_CYCLES);
      begin
        wait_cycles(10);
        csr_expect(ADDR_ID, ID_VALUE, "ID across a core reset");
      end
    join
    release_cycle = bench::cycle;
    wait_init_done();
    set_returns(1'b1);
    wait_cycles(600);
    bench::stop_sources();
    drain();
    check_counters(1'b0);

    // Register port reset alone in mid-traffic, an access right after it
    csr_write(ADDR_CLEAR_STENCIL, 32'h0000_005A);
    start_traffic();
    wait_cycles(300);
    fork
      begin
        for (int i = 0; i < 6; i++) begin
          csr_transfer(1'b0, ADDR_CLEAR_STENCIL, '0, data, completed);
          if (!completed) break;
          if (data != 32'h5A) bench::error("CLEAR_STENCIL read before register reset");
        end
      end
      begin
        wait_cycles(bench::pick(20, 60));
        reg_reset(REG_RESET_CYCLES);
        csr_expect(ADDR_CLEAR_STENCIL, 32'h0000_005A, "first access after register port reset");
      end
    join
    wait_cycles(400);
    bench::stop_sources();
    drain();
    check_counters(1'b0);

    // Both resets together, accesses in the first bench::cycle after each
    start_traffic();
    wait_cycles(400);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    bench::core_in_reset = 1'b1;
    bench::settle_at = bench::cycle + SETTLE_CYCLES;
    bench::stop_sources();
    repeat (SETTLE_CYCLES + 2) @(posedge clk);
    hold_requests();
    repeat (CORE_RESET_CYCLES - SETTLE_CYCLES - 2) @(posedge clk);
    #(period_ns * 0.45);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    bench::closed_from = bench::cycle;
    bench::closed_until = bench::cycle + WALK_CYCLES;
    @(posedge clk);
    bench::core_in_reset = 1'b0;
    bench::await_open = 2'b11;
    csr_expect(ADDR_ID, ID_VALUE, "first access after both resets");
    wait_init_done();
    hold_requests();
    drain();
    set_returns(1'b1);
    check_counters(1'b0);

    // Core reset started in each bench::cycle of one register transfer
    bench::return_percent = 0;
    measure_transfer(length);
    $display("register transfer takes %0d core cycles", length);
    for (int offset = 0; offset < length + 4; offset++) begin
      csr_write(ADDR_CLEAR_STENCIL, 32'(offset + 1));
      @(posedge reg_clk);
      fork
        begin
          if (offset % 2 == 0) begin
            csr_transfer(1'b1, ADDR_CLEAR_STENCIL, 32'h0000_00C3, data, completed);
            if (!completed) bench::error("write aborted by a core reset");
          end else begin
            csr_transfer(1'b0, ADDR_CLEAR_STENCIL, '0, data, completed);
            if (!completed) bench::error("read aborted by a core reset");
            else if (data != 32'(offset + 1) && data != 32'h0)
              bench::error($sformatf("read across a core reset at offset %0d returned %08h", offset, data));
          end
        end
        begin
          repeat (offset) @(posedge clk);
          fork
            core_reset(CORE_RESET_CYCLES);
            begin
              repeat (SETTLE_CYCLES + 3) @(posedge clk);
              hold_requests();
            end
          join
        end
      join
      wait_init_done();
      csr_read(ADDR_CLEAR_STENCIL, data);
      if (offset % 2 == 0 && data != 32'h0 && data != 32'hC3)
        bench::error($sformatf("write across a core reset at offset %0d left %08h", offset, data));
      if (offset % 2 == 1 && data != 32'h0)
        bench::error($sformatf("core reset at offset %0d left CLEAR_STENCIL %08h", offset, data));
      drain();
    end

    // Register port reset started in each bench::cycle of one register transfer
    csr_write(ADDR_CLEAR_STENCIL, 32'h0000_00A5);
    csr_write(ADDR_CLEAR_DEPTH, 32'h0001_1111);
    previous = 32'h0001_1111;
    for (int offset = 0; offset < length + 4; offset++) begin
      @(posedge reg_clk);
      fork
        begin
          if (offset % 2 == 0) csr_transfer(1'b1, ADDR_CLEAR_DEPTH, 32'(offset) << 4, data, completed);
          else csr_transfer(1'b0, ADDR_ID, '0, data, completed);
          if (completed && offset % 2 == 1 && data != ID_VALUE) bench::error("ID read before a register reset");
        end
        begin
          repeat (offset) @(posedge clk);
          reg_reset(REG_RESET_CYCLES);
          csr_expect(ADDR_CLEAR_STENCIL, 32'h0000_00A5, "first access after register port reset");
        end
      join
      csr_read(ADDR_CLEAR_DEPTH, data);
      if (data != previous && !(offset % 2 == 0 && data == (32'(offset) << 4)))
        bench::error($sformatf("register reset at offset %0d: CLEAR_DEPTH %08h", offset, data));
      previous = data;
    end
    bench::clear_depth_shadow = previous;
    drain();
    access_before_reset();
    reset_pairs();
    first_cycles_after_reset();
  endtask

  // ==========================================================================
  // A register access performed just before a core reset
  // ==========================================================================
  // csr_ack never rises while rst_n is low, at any point of any test after
  // the power-on reset, before which the register port's state is unknown
  logic reset_fell = 1'b0;
  logic acked_first = 1'b0;
  logic ack_check_armed = 1'b0;

  always @(negedge rst_n) reset_fell = 1'b1;

  always @(posedge csr_ack) begin
    if (!reset_fell) acked_first = 1'b1;
    if (ack_check_armed && rst_n !== 1'b1) bench::error("register port: csr_ack rose while rst_n was low");
  end

  // The access edge is the third clk edge after the third reg_clk edge that
  // samples csr_req high. For each distance from 0 to 40 clk edges between
  // the access edge and the edge after which rst_n falls, a write and then
  // a read run across a core reset of the minimum length, each with reg_clk
  // moved to a random phase. An access acknowledged before rst_n fell was
  // undone by the reset. Any other one is performed after the reset: the
  // write's value reads back, and the read returns the value after the
  // reset.
  task automatic access_before_reset();
    logic [31:0] data;
    logic [31:0] expected;
    logic completed;
    logic write;
    logic acked_before;
    int acked_count [2];

    bench::expect_held = 1'b0;
    bench::return_percent = 0;
    bench::stop_sources();
    drain();
    acked_count = '{0, 0};
    for (int distance = 0; distance <= 40; distance++) begin
      for (int kind = 0; kind < 2; kind++) begin
        write = (kind == 0);
        csr_write(ADDR_CLEAR_STENCIL, 32'h0000_005A);
        reg_stretch_ns = real'($urandom_range(1, 1000)) * period_ns / 1000.0;
        repeat (3) @(posedge reg_clk);
        reset_fell = 1'b0;
        acked_first = 1'b0;
        fork
          begin
            csr_transfer(write, ADDR_CLEAR_STENCIL, 32'h0000_0068, data, completed);
            if (!completed) bench::error("register access across a core reset aborted");
          end
          begin
            int sampled;
            sampled = 0;
            while (sampled < 3) begin
              @(posedge reg_clk);
              if (csr_req) sampled++;
            end
            repeat (3 + distance) @(posedge clk);
            core_reset_now(CORE_RESET_CYCLES);
          end
        join
        acked_before = acked_first;
        if (acked_before) acked_count[kind]++;
        wait_init_done();
        if (write) begin
          csr_read(ADDR_CLEAR_STENCIL, data);
          expected = acked_before ? 32'h0 : 32'h0000_0068;
          if (data !== expected)
            bench::error($sformatf("write %0d clk edges before a core reset: CLEAR_STENCIL %08h, expected %08h",
                                   distance, data, expected));
        end else begin
          expected = acked_before ? 32'h0000_005A : 32'h0;
          if (data !== expected)
            bench::error($sformatf("read %0d clk edges before a core reset returned %08h, expected %08h",
                                   distance, data, expected));
        end
      end
    end
    $display("access before a core reset: %0d writes and %0d reads of 41 acknowledged before rst_n fell",
             acked_count[0], acked_count[1]);
  endtask

  // ==========================================================================
  // Both resets at their minimum lengths
  // ==========================================================================
  // The register port reset starts register_delay core cycles after the core
  // reset, or before it when negative, and lasts exactly 4 reg_clk periods.
  // The access right after it waits for the core, so CLEAR_STENCIL reads as
  // the core reset left it.
  task automatic reset_pair(int register_delay);
    fork
      begin
        repeat (register_delay < 0 ? -register_delay : 0) @(posedge clk);
        core_reset(CORE_RESET_CYCLES);
      end
      begin
        repeat (register_delay > 0 ? register_delay + 1 : 1) @(posedge clk);
        #(period_ns * 0.3);
        reg_rst_n = 1'b0;
        #(2.0 * REG_RESET_CYCLES * reg_half_ns);
        reg_rst_n = 1'b1;
        csr_expect(ADDR_CLEAR_STENCIL, 32'h0, "first access after both resets");
      end
      begin
        wait (!rst_n);
        repeat (SETTLE_CYCLES + 3) @(posedge clk);
        hold_requests();
      end
    join
  endtask

  task automatic reset_pairs();
    int length;
    int delays [4] = '{0, -30, 30, 70};
    logic [31:0] data;
    logic completed;

    // Both resets are swept through a register transfer, which takes this
    // test past the usual watchdog
    bench::watchdog_cycles = 400000;

    // Mid-traffic, register port reset before, with, inside and after the core reset
    foreach (delays[i]) begin
      csr_write(ADDR_CLEAR_STENCIL, 32'h0000_005A);
      set_returns(1'b1);
      start_traffic();
      wait_cycles(bench::pick(200, 400));
      reset_pair(delays[i]);
      wait_init_done();
      set_returns(1'b1);
      wait_cycles(300);
      bench::stop_sources();
      drain();
      check_counters(1'b0);
    end

    // Both started together in each cycle of one register transfer
    bench::return_percent = 0;
    measure_transfer(length);
    for (int offset = 0; offset < length + 4; offset++) begin
      csr_write(ADDR_CLEAR_STENCIL, 32'(offset + 1));
      @(posedge reg_clk);
      fork
        begin
          if (offset % 2 == 0) begin
            csr_transfer(1'b1, ADDR_CLEAR_STENCIL, 32'h0000_00C3, data, completed);
          end else begin
            csr_transfer(1'b0, ADDR_CLEAR_STENCIL, '0, data, completed);
            if (completed && data != 32'(offset + 1))
              bench::error($sformatf("read before both resets at offset %0d returned %08h", offset, data));
          end
        end
        begin
          repeat (offset) @(posedge clk);
          reset_pair(0);
        end
      join
      wait_init_done();
      drain();
    end
  endtask

  // ==========================================================================
  // Accesses in the first cycles after a core reset
  // ==========================================================================
  task automatic wait_until(longint target);
    while (bench::cycle < target) begin
      @(posedge clk);
      #(period_ns * 0.25);
    end
  endtask

  // Edge 1 is the first core clock edge that samples rst_n high. A return
  // and a lookup on each rasterizer port are first sampled at that edge, and
  // the register request reaches the core from 15 cycles after the release
  // down to 9 cycles before it.
  task automatic first_cycles_after_reset();
    logic [31:0] data;
    logic [31:0] disabled;
    logic [31:0] expected;
    logic completed;
    longint release_at;
    int key;
    int uncounted;

    bench::return_percent = 0;
    bench::stop_sources();
    drain();
    wait_returns_sent(1'b0);
    uncounted = 0;
    for (int edge_index = 1; edge_index <= 25; edge_index++) begin
      csr_write(ADDR_CLEAR_STENCIL, 32'h0000_0077);
      @(posedge reg_clk);
      fork
        begin
          repeat (edge_index - 1) @(posedge clk);
          core_reset(CORE_RESET_CYCLES);
        end
        begin
          wait (!rst_n);
          release_at = bench::cycle + CORE_RESET_CYCLES;
          wait_until(release_at + edge_index - 2);
          bench::push_return(bench::bogus_return(int'(tile_id(7'(edge_index), 7'd110)), 8'd0), 1'b0);
          send(0, bench::flat_request(edge_index, 110, FUNC_LESS, 32'h1234_5000, 1'b0), key);
          send(1, bench::flat_request(edge_index, 111, FUNC_LESS, 32'h1234_5000, 1'b0), key);
        end
        begin
          repeat (7) @(posedge reg_clk);
          if (edge_index % 2 == 0) begin
            csr_transfer(1'b1, ADDR_CLEAR_STENCIL, 32'(edge_index), data, completed);
          end else begin
            csr_transfer(1'b0, ADDR_CLEAR_STENCIL, '0, data, completed);
            if (completed && data != 32'h0)
              bench::error($sformatf("read around a core reset (edge %0d) returned %08h", edge_index, data));
          end
          if (!completed) bench::error($sformatf("register access around a core reset (edge %0d) aborted", edge_index));
        end
      join
      wait_init_done();

      // A return after the first 8 cycles is dropped and counted
      csr_read(ADDR_CNT_DISABLED, disabled);
      if (disabled > 1 || (edge_index > 8 && disabled != 1))
        bench::error($sformatf("return at edge %0d after a core reset: CNT_RET_DISABLED %0d", edge_index, disabled));
      if (disabled == 0) uncounted++;

      expected = edge_index % 2 == 0 ? 32'(edge_index) : 32'h0;
      csr_expect(ADDR_CLEAR_STENCIL, expected, "access around a core reset");
      drain();
    end
    $display("core reset: %0d of the returns in the first 8 cycles after it not counted", uncounted);
  endtask

  // ==========================================================================
  // Register map
  // ==========================================================================
  task automatic expect_all(logic [31:0] control, logic [31:0] depth, logic [31:0] stencil, string what);
    csr_expect(ADDR_ID, ID_VALUE, {what, ": ID"});
    csr_expect(ADDR_CONTROL, control, {what, ": CONTROL"});
    csr_expect(ADDR_COMMAND, 32'h0, {what, ": COMMAND"});
    csr_expect(ADDR_STATUS, {30'd0, control[0], 1'b0}, {what, ": STATUS"});
    csr_expect(ADDR_CLEAR_DEPTH, depth, {what, ": CLEAR_DEPTH"});
    csr_expect(ADDR_CLEAR_STENCIL, stencil, {what, ": CLEAR_STENCIL"});
  endtask

  task automatic traffic_burst(int count);
    int key;
    for (int i = 0; i < count; i++) send(i % 2, bench::random_request(bench::pick(0, 127), bench::pick(0, 63) * 2 + i % 2), key);
    drain();
  endtask

  task automatic test_registers();
    logic [15:0] unmapped [$];
    logic [15:0] counters [6];
    logic [31:0] data;
    logic [31:0] status;
    int tile;
    entry_t entry;
    counters = '{ADDR_CNT_REQUESTS, ADDR_CNT_RESULTS, ADDR_CNT_APPLIED, ADDR_CNT_STALE,
                 ADDR_CNT_FULL, ADDR_CNT_DISABLED};
    bench::return_percent = 0;

    // Reset values
    expect_all(32'h0, 32'h0, 32'h0, "reset value");
    foreach (counters[i]) csr_expect(counters[i], 32'h0, "counter reset value");
    unmapped = '{16'h0018, 16'h001C, 16'h0038, 16'h003C, 16'h0040, 16'h0080, 16'h0100,
                 16'h1000, 16'h1004, 16'h1010, 16'h8014, 16'hFFFC};
    foreach (unmapped[i]) csr_expect(unmapped[i], 32'h0, "unmapped");

    // Read-write fields
    csr_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    expect_all(32'h1, 32'h0, 32'h0, "CONTROL all ones");
    csr_write(ADDR_CONTROL, 32'h0);
    csr_write(ADDR_CLEAR_DEPTH, 32'hFFFF_FFFF);
    csr_expect(ADDR_CLEAR_DEPTH, 32'h800F_FFFF, "CLEAR_DEPTH all ones");
    csr_write(ADDR_CLEAR_DEPTH, 32'h7FF1_2345);
    csr_expect(ADDR_CLEAR_DEPTH, 32'h0001_2345, "CLEAR_DEPTH without valid");
    csr_write(ADDR_CLEAR_DEPTH, 32'h8005_4321);
    csr_write(ADDR_CLEAR_STENCIL, 32'hFFFF_FFFF);
    csr_expect(ADDR_CLEAR_STENCIL, 32'h0000_00FF, "CLEAR_STENCIL all ones");
    csr_write(ADDR_CLEAR_STENCIL, 32'h0000_1234);
    expect_all(32'h0, 32'h8005_4321, 32'h34, "read-write fields");

    // Read-only registers and unmapped writes
    csr_write(ADDR_ID, 32'h0);
    csr_write(ADDR_STATUS, 32'hFFFF_FFFF);
    csr_write(ADDR_COMMAND, 32'hFFFF_FFFE);
    foreach (unmapped[i]) csr_write(unmapped[i], 32'hFFFF_FFFF);
    expect_all(32'h0, 32'h8005_4321, 32'h34, "after read-only and unmapped writes");
    foreach (unmapped[i]) csr_expect(unmapped[i], 32'h0, "unmapped after write");

    // Initialization clears RETURN_ENABLE and shows INIT_BUSY
    set_returns(1'b1);
    csr_expect(ADDR_STATUS, 32'h2, "STATUS with returns enabled");
    start_init();
    csr_read(ADDR_STATUS, status);
    if (status != 32'h1) bench::error($sformatf("STATUS during initialization %08h, expected 00000001", status));
    csr_expect(ADDR_CONTROL, 32'h0, "CONTROL after INIT");
    wait_init_done();
    expect_all(32'h0, 32'h8005_4321, 32'h34, "after initialization");

    // Counters
    for (int i = 0; i < 7; i++) bench::push_return(bench::bogus_return(300 + i, 8'd0), 1'b0);
    wait_returns_sent(1'b0);
    set_returns(1'b1);
    traffic_burst(40);
    for (int i = 0; i < 12; i++) begin
      tile = 6000 + 17 * i;
      entry = bench::model_get(tile);
      if (i % 3 == 0) bench::push_return(bench::bogus_return(tile, entry.generation + 8'd1), 1'b0);
      else bench::push_return(backend::summarize(7'(tile % 128), 7'(tile / 128), entry.generation), 1'b0);
    end
    wait_returns_sent(1'b0);
    check_counters(1'b0);
    if (bench::cnt_requests != 40 || bench::sure_applied != 8 || bench::sure_stale != 4 || bench::sure_disabled != 7)
      bench::error("bench: counter stimulus not as planned");

    // A write clears only its own counter
    bench::returns_paused = 1'b1;
    wait_cycles(64);
    csr_write(ADDR_CNT_REQUESTS, 32'h1234_5678);
    csr_expect(ADDR_CNT_REQUESTS, 32'h0, "CNT_REQUESTS after write");
    csr_expect(ADDR_CNT_RESULTS, 32'(bench::cnt_results), "CNT_RESULTS after another counter's write");
    bench::cnt_requests = 0;
    csr_write(ADDR_CNT_APPLIED, 32'h0);
    csr_expect(ADDR_CNT_APPLIED, 32'h0, "CNT_RET_APPLIED after write");
    csr_expect(ADDR_CNT_STALE, 32'(bench::sure_stale), "CNT_RET_STALE after another counter's write");
    bench::sure_applied = 0;
    csr_write(ADDR_CNT_DISABLED, 32'hFFFF_FFFF);
    csr_expect(ADDR_CNT_DISABLED, 32'h0, "CNT_RET_DISABLED after write");
    bench::sure_disabled = 0;
    bench::returns_paused = 1'b0;
    check_counters(1'b0);

    // A core reset clears the register file
    csr_write(ADDR_CLEAR_DEPTH, 32'h8001_2345);
    csr_write(ADDR_CLEAR_STENCIL, 32'h0000_0077);
    traffic_burst(10);
    core_reset(CORE_RESET_CYCLES);
    wait_init_done();
    expect_all(32'h0, 32'h0, 32'h0, "after core reset");
    foreach (counters[i]) csr_expect(counters[i], 32'h0, "counter after core reset");

    // A register port reset keeps it
    set_returns(1'b1);
    csr_write(ADDR_CLEAR_DEPTH, 32'h8001_2345);
    csr_write(ADDR_CLEAR_STENCIL, 32'h0000_0077);
    traffic_burst(10);
    reg_reset(REG_RESET_CYCLES);
    expect_all(32'h1, 32'h8001_2345, 32'h77, "after register port reset");
    check_counters(1'b0);
  endtask

  // ==========================================================================
  // Stored bounds in every bank of every slice, coverage holes
  // ==========================================================================
  // Tile (8 bank + slice, 32 row) falls in the given slice and bank
  function automatic int bank_tile(int slice, int bank, int row);
    return 32 * row * 128 + 8 * bank + slice;
  endfunction

  // Lookups just inside and just outside each stored bound
  task automatic probe_bounds(int tile, int port, logic [19:0] low, logic [19:0] high,
                              logic [7:0] stencil, logic probe_stencil);
    request_t request;
    int key;
    int x;
    int y;
    x = tile % 128;
    y = tile / 128;
    send(port, bench::flat_request(x, y, FUNC_LESS, {low - 20'd1, 12'h000}, 1'b0), key);
    send(port, bench::flat_request(x, y, FUNC_LESS, {low, 12'h000}, 1'b0), key);
    send(port, bench::flat_request(x, y, FUNC_LESS, {high, 12'hFFF}, 1'b0), key);
    send(port, bench::flat_request(x, y, FUNC_LESS, {high + 20'd1, 12'h000}, 1'b0), key);
    if (probe_stencil) begin
      request = bench::flat_request(x, y, FUNC_ALWAYS, 32'h0, 1'b0);
      request.depth_test = 1'b0;
      request.stencil_enable = 1'b1;
      request.stencil_func = FUNC_EQUAL;
      request.reference = stencil;
      send(port, request, key);
    end
  endtask

  task automatic test_store();
    logic [19:0] depth_patterns [2];
    logic [7:0]  stencil_patterns [2];
    logic [15:0] patterns [$];
    logic [19:0] low;
    int tiles_found [$];
    int tile;
    int key;
    entry_t entry;
    request_t request;
    depth_patterns = '{20'h5A5A5, 20'hA5A5A};
    stencil_patterns = '{8'h5A, 8'hA5};
    bench::return_percent = 0;

    // Clear values with each bit at 0 and at 1
    for (int round = 0; round < 2; round++) begin
      initialize({12'h800, depth_patterns[round]}, {24'd0, stencil_patterns[round]});
      for (int slice = 0; slice < 8; slice++)
        for (int bank = 0; bank < 8; bank++)
          probe_bounds(bank_tile(slice, bank, round), bank % 2, depth_patterns[round],
                       depth_patterns[round], stencil_patterns[round], 1'b1);
      drain();
    end
    bench::print_stats("clear value in every bank");

    // Write-backs of tightened bounds
    set_returns(1'b1);
    for (int round = 0; round < 2; round++) begin
      tiles_found.delete();
      for (int slice = 0; slice < 8; slice++)
        for (int bank = 0; bank < 8; bank++) begin
          tile = bank_tile(slice, bank, 2 + round);
          tiles_found.push_back(tile);
          low = depth_patterns[round] ^ 20'(16 * slice + bank);

          // Pixel depths span buckets low to low + 7, stencil replaced
          request = bench::flat_request(tile % 128, tile / 128, FUNC_ALWAYS,
                                        {low, 12'h000} - 32'd2048, 1'b1);
          request.dzdx = 24'd64;
          request.stencil_enable = 1'b1;
          request.stencil_func = FUNC_ALWAYS;
          request.pass_op = OP_REPLACE;
          request.reference = stencil_patterns[round] ^ 8'(bank);
          request.write_mask = 8'hFF;
          send(bank % 2, request, key);
        end
      drain();
      foreach (tiles_found[i]) begin
        entry = bench::model_get(tiles_found[i]);
        bench::push_return(backend::summarize(7'(tiles_found[i] % 128), 7'(tiles_found[i] / 128),
                                              entry.generation), 1'b0);
      end
      wait_returns_sent(1'b0);
      wait_cycles(QUIET_CYCLES);
      foreach (tiles_found[i]) begin
        entry = bench::model_get(tiles_found[i]);
        probe_bounds(tiles_found[i], i % 2, entry.depth_min, entry.depth_max, entry.stencil_and,
                     entry.stencil_and == entry.stencil_or);
      end
      drain();
    end
    check_counters(1'b0);
    bench::print_stats("tightened bounds in every bank");

    // Coverage: each row pattern alone, single holes, one pattern in all rows
    for (int row = 0; row < 4; row++)
      for (int bits = 1; bits < 16; bits++) patterns.push_back(16'(bits << (4 * row)));
    for (int quad = 0; quad < 16; quad++) patterns.push_back(16'hFFFF ^ 16'(1 << quad));
    for (int bits = 1; bits < 16; bits++) patterns.push_back(16'(bits) * 16'h1111);

    // The far clear value exposes the union's minimum, the near one its maximum
    for (int side = 0; side < 2; side++) begin
      initialize(side == 0 ? 32'h800F_FFFF : 32'h8000_0000, 32'h0);
      for (int slice = 0; slice < 8; slice++) begin
        bench::slice_tiles(slice, 2 * patterns.size(), 0, tiles_found);
        foreach (patterns[i])
          for (int sign = 0; sign < 2; sign++) begin
            tile = tiles_found[2 * i + sign];
            request = bench::flat_request(tile % 128, tile / 128, FUNC_ALWAYS, 32'h6000_0000, 1'b1);
            request.dzdx = sign == 0 ? 24'd64 : -24'sd64;
            request.dzdy = i % 2 == 0 ? 24'd40 : -24'sd40;
            request.coverage = patterns[i];
            send((i + sign) % 2, request, key);
          end
        drain();
        foreach (tiles_found[i]) begin
          tile = tiles_found[i];
          entry = bench::model_get(tile);
          if (side == 0) begin
            send(i % 2, bench::flat_request(tile % 128, tile / 128, FUNC_LESS,
                                            {entry.depth_min - 20'd1, 12'h000}, 1'b0), key);
            send(i % 2, bench::flat_request(tile % 128, tile / 128, FUNC_LESS,
                                            {entry.depth_min, 12'h000}, 1'b0), key);
          end else begin
            send(i % 2, bench::flat_request(tile % 128, tile / 128, FUNC_LESS,
                                            {entry.depth_max, 12'hFFF}, 1'b0), key);
            send(i % 2, bench::flat_request(tile % 128, tile / 128, FUNC_LESS,
                                            {entry.depth_max + 20'd1, 12'h000}, 1'b0), key);
          end
        end
        drain();
      end
    end
    bench::print_stats("coverage holes");
  endtask

  // ==========================================================================
  // Both ports flooding one slice
  // ==========================================================================
  // A fair slice serves a flooded port within a few dozen cycles, so a tile
  // that waits WAIT_LIMIT cycles shows a port held back by the other.
  task automatic flood_slice(int slice, int kind0, int kind1, int tiles_found [$], string what);
    longint start [2];
    longint served [2];
    int balance;
    int low;
    int high;
    int worst;
    bench::hot_tiles[0].delete();
    bench::hot_tiles[1].delete();
    foreach (tiles_found[i]) bench::hot_tiles[i % 2].push_back(tiles_found[i]);
    for (int port = 0; port < 2; port++) begin
      start[port] = bench::results_seen[port];
      bench::sweep_kind[port] = port == 0 ? kind0 : kind1;
      bench::source[port] = SOURCE_RANDOM;
    end
    bench::wait_limit = WAIT_LIMIT;
    wait_cycles(FLOOD_WARMUP);
    bench::order_ports.delete();
    bench::record_order = 1'b1;
    wait_cycles(FLOOD_CYCLES - FLOOD_WARMUP);
    bench::record_order = 1'b0;
    bench::stop_sources();
    drain();
    bench::wait_limit = 0;

    // Both queues stay full while recording, so the ports alternate
    balance = 0;
    low = 0;
    high = 0;
    foreach (bench::order_ports[i]) begin
      balance += bench::order_ports[i] == 0 ? 1 : -1;
      if (balance < low) low = balance;
      if (balance > high) high = balance;
    end
    worst = high - low;
    $display("slice %0d flooded with %s: %0d results recorded, port shares differ by up to %0d in any window",
             slice, what, bench::order_ports.size(), worst);
    if (worst > 1)
      bench::error($sformatf("slice %0d did not take the two request buses alternately (%s)", slice, what));
    for (int port = 0; port < 2; port++) begin
      served[port] = bench::results_seen[port] - start[port];
      bench::sweep_kind[port] = 0;
    end
    $display("slice %0d flooded from both ports with %s for %0d cycles: %0d and %0d tiles served",
             slice, what, FLOOD_CYCLES, served[0], served[1]);
    if (served[0] == 0 || served[1] == 0)
      bench::error($sformatf("slice %0d served only one port (%s)", slice, what));
  endtask

  task automatic test_arbitration();
    int tiles_found [$];
    set_returns(1'b1);
    bench::return_percent = 0;
    bench::ordered = 1'b0;
    for (int slice = 0; slice < 8; slice++) begin
      bench::slice_tiles(slice, 16, 1024 * slice, tiles_found);
      flood_slice(slice, 0, 0, tiles_found, "random lookups");

      // Widening lookups to tiles of one bank, so write-backs meet reads
      tiles_found.delete();
      for (int y = 16; y < 32; y++)
        for (int x = 8 * slice; x < 8 * slice + 8; x++)
          if (slice_of(7'(x), 7'(y)) == slice) tiles_found.push_back(128 * y + x);
      flood_slice(slice, 1, 1, tiles_found, "widening lookups to one bank");
      flood_slice(slice, 1, 2, tiles_found, "widening and read-only lookups to one bank");
      flood_slice(slice, 2, 1, tiles_found, "read-only and widening lookups to one bank");
    end
    check_counters(1'b0);
    bench::print_stats("arbitration");
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    if ($value$plusargs("test=%s", bench::test_name)) begin end
    if ($value$plusargs("seed=%d", bench::seed)) begin end
    bench::rng = 64'h9E37_79B9_7F4A_7C15 ^ (64'(bench::seed) * 64'h0000_0100_0000_01B3);
    void'(bench::random32());
    backend::reseed(64'(bench::seed) * 64'hD1B5_4A32_D192_ED03);
    for (int key = 0; key < 512; key++) begin
      bench::records[key].used = 1'b0;
      bench::records[key].accepted = 1'b0;
      bench::records[key].received = 1'b0;
    end
    for (int port = 0; port < 2; port++) begin
      bench::next_tag[port] = 0;
      bench::last_accept[port] = -100;
      bench::source[port] = SOURCE_NONE;
      bench::valid_percent[port] = 100;
      bench::ready_mode[port] = READY_HIGH;
      bench::ready_percent[port] = 100;
      bench::results_seen[port] = 0;
      bench::stall_seen[port] = 1'b0;
      bench::stall_data[port] = '0;
      bench::data_next[port] = '0;
      rast_data[port] = '0;
      bench::sweep_x0[port] = 0;
      bench::sweep_y0[port] = 0;
      bench::sweep_width[port] = 1;
      bench::sweep_height[port] = 1;
      bench::sweep_position[port] = 0;
      bench::sweep_kind[port] = 0;
    end
    for (int port = 0; port < 4; port++) begin
      rbe_data[port] = '0;
      bench::rbe_data_next[port] = '0;
    end
    for (int slice = 0; slice < 8; slice++) bench::slice_last_return[slice] = -100;
    for (int verdict = 0; verdict < 4; verdict++) bench::verdict_count[verdict] = 0;
    for (int i = 0; i < 4; i++) bench::ft_history[i] = '0;
    bench::valid_next = '0;
    bench::ready_next = '0;
    bench::rbe_valid_next = '0;

    // Power-on reset of both domains
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    bench::core_in_reset = 1'b1;
    bench::settle_at = SETTLE_CYCLES;
    if (bench::test_name == "resets") begin
      // The release order is drawn with the random start state: the register
      // port first, both at the same time, or the register port after the core
      int release_order;
      release_order = $urandom_range(0, 2);
      $display("power-on release order %0d", release_order);
      fork
        begin
          if (release_order == 0) begin
            repeat (REG_RESET_CYCLES) @(posedge reg_clk);
            #(reg_half_ns * 0.9);
          end else begin
            wait (rst_n);
            if (release_order == 2) begin
              repeat (REG_RESET_CYCLES) @(posedge reg_clk);
              #(reg_half_ns * 0.9);
            end
          end
          reg_rst_n = 1'b1;
        end
        begin
          repeat (CORE_RESET_CYCLES) @(posedge clk);
          #(period_ns * 0.45);
          rst_n = 1'b1;
          bench::closed_from = bench::cycle;
        end
      join
    end else begin
      repeat (CORE_RESET_CYCLES + 6) @(posedge clk);
      #(period_ns * 0.45);
      reg_rst_n = 1'b1;
      rst_n = 1'b1;
      bench::closed_from = bench::cycle;
    end
    bench::closed_until = bench::closed_from + WALK_CYCLES;
    @(posedge clk);
    bench::core_in_reset = 1'b0;
    ack_check_armed = 1'b1;
    wait_init_done();

    case (bench::test_name)
      "workload":    test_workload();
      "latency":     test_latency();
      "random":      test_random();
      "directed":    test_directed();
      "init":        test_init();
      "generation":  test_generation();
      "returns":     test_returns();
      "resets":      test_resets();
      "registers":   test_registers();
      "store":       test_store();
      "arbitration": test_arbitration();
      default:       bench::stop_fail({"unknown test ", bench::test_name});
    endcase

    // Final state
    bench::stop_sources();
    drain();
    foreach (bench::held[tile])
      if (bench::held[tile].size() > 0) bench::error("results left waiting for a missing generation");
    bench::print_stats("end");
    if (bench::errors > 0 || bench::failed) bench::stop_fail("errors found");
    else $display("BENCH PASS");
    $finish;
  end

endmodule
