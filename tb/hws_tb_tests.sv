// ------------------------------------------------------------------
// hws_tb_tests.sv  Test sequences of the top-level testbench
// ------------------------------------------------------------------

  // ================================================================
  // Common steps
  // ================================================================
  // Core periods of the crossing phases of the ring and resets runs: the
  // run's own, set at the start, and two far slower ones
  real core_periods [3];

  // Clearing sweep after a core reset, and the core edges allowed from a
  // request edge to the event access (two synchronizer stages, the
  // decode and the event port, with margin)
  localparam int SWEEP_CYCLES        = 256;
  localparam int REQUEST_TAKE_CYCLES = 8;

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(posedge clk_ring);
  endtask

  // Core cycles that a number of ring cycles span at the present core period
  function automatic int ring_in_core_cycles(real ring_cycles);
    return int'($ceil(ring_cycles * ring_period_ns / core_period_ns));
  endfunction

  function automatic bit [63:0] random_fence();
    return {16'h0, 45'(rng.next64()), 3'h0};
  endfunction

  // The last request must have been taken by the core inside the
  // clearing sweep, counted in core cycles from the end of the core
  // reset. It must also start after the four ring edges in which the
  // node may still see the core in reset and answer for it.
  function automatic void check_in_sweep(string what);
    if (ring_request_end < 0 || ring_request_end - 9 <= core_release_ring_cycle + 4)
      fail($sformatf("%s: request started %0d ring cycles after the core reset, before the node could see its end",
                     what, ring_request_end - 9 - core_release_ring_cycle));
    else if (ring_request_core_cycle < 0 || ring_request_core_cycle + REQUEST_TAKE_CYCLES > SWEEP_CYCLES)
      fail($sformatf("%s: request edge at core cycle %0d after the core reset, too late to be taken by cycle %0d, the end of the sweep",
                     what, ring_request_core_cycle, SWEEP_CYCLES));
    else if (verbose)
      $display("bench: %s: request edge at core cycle %0d of the sweep", what, ring_request_core_cycle);
  endfunction

  task automatic event_access_in_sweep(bit write, int e, bit [63:0] wdata, string what);
    ring_expect_error(write, reg_event(e), wdata, what);
    check_in_sweep(what);
  endtask

  // Register set-up and read-back with no traffic in flight run clk_core
  // at four times its period, still faster than clk_ring, because nearly
  // all simulation time goes into core cycles.  Traffic, accesses that
  // race the core and the whole workload run (its activity gives the
  // power) keep the stated period.
  function automatic void slow_core_clock(bit slow);
    core_period_ns = slow ? 4.0 * period_ns : period_ns;
  endfunction

  // Both resets from power-up, then the clearing sweep.  The number of
  // cores tracked is a parameter of the block, read from ID.
  // With minimum set, both resets are held for their minimum lengths from
  // power-up, which the run start asserts.
  task automatic start_block(bit minimum = 0);
    bit [63:0] id;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    if (minimum) begin
      #20.0;
      rst_ring_n = 1'b1;
      #(core_reset_min_ns() - 20.0);
      rst_core_n = 1'b1;
    end else begin
      wait_ring_cycles(10);
      #0.7;
      rst_ring_n = 1'b1;
      @(posedge clk_core);
      #0.3;
      rst_core_n = 1'b1;
    end
    ring_read(REG_ID, id);
    if (id[15:0] != 16'h4853 || id[31:16] != 16'h0001 || id[63:39] != 0 || id[38:32] < 48 || id[38:32] > 96)
      fail($sformatf("ID reads %h", id));
    else
      model.num_cores = int'(id[38:32]);
    wait_cycles(200);
    wait_sweep_done();
  endtask

  function automatic bit [63:0] id_value();
    return {25'h0, 7'(model.num_cores), 16'h0001, 16'h4853};
  endfunction

  task automatic setup_queue(int q, int log2, bit wb, bit enable = 1);
    bit [47:0] base;
    base = ring_base_of(q);
    model.configure_ring(q, base, log2);
    ring_write(reg_qring(q), {12'h0, 4'(log2), base[47:6], 6'h0});
    if (wb) begin
      model.configure_fence(q, fence_addr_of(q));
      ring_write(reg_qfence(q), {16'h0, fence_addr_of(q)});
    end
    if (enable) begin
      model.configure_ctrl(q, 1'b1, wb);
      ring_write(reg_qctrl(q), {62'h0, wb, 1'b1});
    end
  endtask

  function automatic void noisy(hws_packet p);
    if (noise_on)
      for (int r = 0; r < 4; r++)
        p.noise[r] = rng.wide();
  endfunction

  function automatic hws_packet kernel_packet(int q, int gx, int gy, int gz, int waves, int regs, int lds, int ev);
    hws_packet p;
    p = new();
    noisy(p);
    p.ptype     = TYPE_DISPATCH;
    p.grid_x    = 16'(gx);
    p.grid_y    = 16'(gy);
    p.grid_z    = 16'(gz);
    p.waves     = 6'(waves);
    p.regs      = 12'(regs);
    p.lds       = 12'(lds);
    p.event_num = 9'(ev);
    p.kobj      = make_kobj(q);
    return p;
  endfunction

  function automatic hws_packet fence_packet(int ev, bit [63:0] wait_value);
    hws_packet p;
    p = new();
    noisy(p);
    p.ptype      = TYPE_FENCE;
    p.event_num  = 9'(ev);
    p.wait_value = wait_value;
    return p;
  endfunction

  function automatic hws_packet signal_packet(int ev);
    hws_packet p;
    p = new();
    noisy(p);
    p.ptype     = TYPE_SIGNAL;
    p.event_num = 9'(ev);
    return p;
  endfunction

  function automatic hws_packet bad_packet(bit [7:0] ptype, int ev);
    hws_packet p;
    p = new();
    noisy(p);
    p.ptype     = ptype;
    p.event_num = 9'(ev);
    return p;
  endfunction

  function automatic hws_entry push(int q, hws_packet p);
    hws_entry entry;
    entry = model.add_packet(q, p);
    host_pending[q].push_back(p);
    return entry;
  endfunction

  // Four-workgroup kernel in one of four shapes
  function automatic hws_entry push_four(int q, int shape, int ev);
    hws_packet p;
    case (shape % 4)
      0:       p = kernel_packet(q, 4, 1, 1, rng.range(1, 6), rng.range(0, 400), rng.range(0, 400), ev);
      1:       p = kernel_packet(q, 2, 2, 1, rng.range(1, 6), rng.range(0, 400), rng.range(0, 400), ev);
      2:       p = kernel_packet(q, 1, 2, 2, rng.range(1, 6), rng.range(0, 400), rng.range(0, 400), ev);
      default: p = kernel_packet(q, 1, 1, 4, rng.range(1, 6), rng.range(0, 400), rng.range(0, 400), ev);
    endcase
    return push(q, p);
  endfunction

  task automatic ring_queue(int q);
    while (host_pending[q].size() != 0)
      @(posedge clk_core);
    ring_doorbell(q, host_written[q]);
  endtask

  function automatic bit bench_idle();
    for (int q = 0; q < NUM_QUEUES; q++)
      if (host_pending[q].size() != 0)
        return 0;
    return db_fifo.size() == 0 && work_pending.size() == 0 && credit_due.size() == 0 && !db_valid &&
           b_pending.size() == 0 && read_bursts.size() == 0 && !cmpl_valid && model.all_finished();
  endfunction

  task automatic wait_finished(int limit, string what);
    int waited;
    waited = 0;
    while (!bench_idle() && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (!bench_idle()) begin
      fail($sformatf("%s: traffic not finished after %0d cycles (%0d workgroups out, %0d held, %0d doorbells, %0d bursts, %0d write responses)",
                     what, limit, model.outstanding_workgroups(), work_pending.size(), db_fifo.size(),
                     read_bursts.size(), b_pending.size()));
      for (int q = 0; q < NUM_QUEUES; q++)
        if (host_pending[q].size() != 0)
          $display("bench: queue %0d has %0d packets waiting for ring space (written %0d, consumed %0d)",
                   q, host_pending[q].size(), host_written[q], model.queue_consumed(q));
      for (int q = 0; q < NUM_QUEUES; q++)
        if (!model.queue_finished(q))
          $display("bench: queue %0d unfinished: %0d packets, announced %0d, parse %0d, retire %0d, launch %0d, written back %0d",
                   q, model.queues[q].entries.size(), model.queues[q].announced, model.queues[q].parse_ptr,
                   model.queues[q].retire_ptr, model.queues[q].launch_ptr, model.queues[q].wb_ptr);
    end
    wait_cycles(40);
  endtask

  // For one queue while others stay blocked
  task automatic wait_queue_finished(int q, int limit, string what);
    int waited;
    waited = 0;
    while (!model.queue_finished(q) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (!model.queue_finished(q))
      fail($sformatf("%s: queue %0d not finished after %0d cycles", what, q, limit));
    wait_cycles(40);
  endtask

  task automatic wait_every_queue_dispatched(int limit);
    int waited;
    bit all;
    waited = 0;
    do begin
      all = 1;
      for (int q = 0; q < NUM_QUEUES; q++)
        if (!model.queue_dispatched(q))
          all = 0;
      if (!all) begin
        @(posedge clk_core);
        waited++;
      end
    end while (!all && waited < limit);
  endtask

  task automatic wait_until_dispatched(hws_entry k, int limit, string what);
    int waited;
    waited = 0;
    while (k.dispatched == 0 && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (k.dispatched == 0)
      fail($sformatf("%s: q%0d.%0d not dispatched within %0d cycles", what, k.queue, k.index, limit));
  endtask

  task automatic wait_all_dispatched(hws_entry k, int limit, string what);
    int waited;
    waited = 0;
    while (k.dispatched < k.total && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (k.dispatched < k.total)
      fail($sformatf("%s: q%0d.%0d sent %0d of %0d workgroups within %0d cycles",
                     what, k.queue, k.index, k.dispatched, k.total, limit));
  endtask

  task automatic check_events(int first, int count, string what);
    for (int e = first; e < first + count; e++)
      ring_expect_read(reg_event(e), model.expected_event(e), $sformatf("%s event %0d", what, e));
  endtask

  function automatic bit [63:0] queue_status(int q, int error_code, bit enabled);
    bit [63:0] value;
    value        = 64'h0;
    value[12:0]  = 13'(model.queues[q].announced);
    value[28:16] = 13'(model.queues[q].announced);
    value[38:36] = 3'(error_code);
    value[40]    = enabled;
    return value;
  endfunction

  // All 128 kernel slots must be free.  132 one-workgroup kernels are held
  // at the cores, so exactly 128 of them may be sent, and a leaked slot
  // stops one of those.
  task automatic check_slots_free(int first_q, int count_q, string what);
    longint start;
    int     waited;
    start    = model.dispatch_count;
    hold_all = 1;
    for (int q = first_q; q < first_q + count_q; q++)
      host_auto_ring[q] = 1;
    for (int i = 0; i < KERNEL_SLOTS + 4; i++)
      void'(push(first_q + i % count_q, kernel_packet(first_q + i % count_q, 1, 1, 1, 1, 1, 1, 511)));
    waited = 0;
    while (waited < 3000 && !(model.dispatch_count - start == KERNEL_SLOTS && waited > 400)) begin
      @(posedge clk_core);
      waited++;
    end
    if (model.dispatch_count - start != KERNEL_SLOTS)
      fail($sformatf("%s: %0d kernels sent with all kernel slots held, expected %0d",
                     what, model.dispatch_count - start, KERNEL_SLOTS));
    release_all(cycle + 2);
    wait_finished(8000, what);
  endtask

  function automatic int reads_of(int q, int index);
    int key;
    key = burst_key(q, index);
    return read_count.exists(key) ? read_count[key] : 0;
  endfunction

  function automatic real rate(longint count, longint cycles);
    return cycles == 0 ? 0.0 : real'(count) / real'(cycles);
  endfunction

  // ================================================================
  // Power virus (workload)
  // ================================================================
  task automatic test_workload();
    longint start;
    longint d0;
    longint c0;
    real    dispatch_rate;
    real    completion_rate;
    realtime start_ns;
    read_latency = 48;
    core_latency = 64;
    credit_delay = 12;
    start_block();
    for (int q = 0; q < NUM_QUEUES; q++) begin
      host_auto_ring[q] = 0;
      setup_queue(q, 5, 1'b1);
    end
    for (int q = 0; q < NUM_QUEUES; q++)
      for (int k = 0; k < 24; k++)
        void'(push_four(q, q + k, q * 8 + k % 8));
    wait_cycles(2);
    for (int q = 0; q < NUM_QUEUES; q++)
      ring_doorbell(q, host_written[q]);

    wait_every_queue_dispatched(20000);
    start    = cycle;
    start_ns = $realtime;
    d0       = disp_total;
    c0       = cmpl_total;
    $display("bench: every queue dispatched by cycle %0d", cycle);
    wait_cycles(4096);
    dispatch_rate   = rate(disp_total - d0, cycle - start);
    completion_rate = rate(cmpl_total - c0, cycle - start);
    $display("bench: %0d workgroups sent and %0d completed in %0d cycles", disp_total - d0, cmpl_total - c0, cycle - start);
    $display("FIGURE dispatch_per_cycle %0.4f", dispatch_rate);
    $display("FIGURE completion_per_cycle %0.4f", completion_rate);
    $display("FIGURE virus_start_ns %0.1f", start_ns);
    $display("FIGURE virus_end_ns %0.1f", $realtime);
    wait_finished(20000, "workload");
    model.final_check();
    check_events(0, 8, "workload");
    check_events(504, 8, "workload");
  endtask

  // ================================================================
  // Read latency beyond the bound (latency)
  // ================================================================
  task automatic test_latency();
    longint start;
    longint d0;
    real    measured;
    real    expected;
    read_latency = 100;
    core_latency = 64;
    credit_delay = 12;
    start_block();
    slow_core_clock(1);
    for (int q = 0; q < NUM_QUEUES; q++) begin
      host_auto_ring[q] = 0;
      setup_queue(q, 4, 1'b0);
    end
    slow_core_clock(0);
    for (int q = 0; q < NUM_QUEUES; q++)
      for (int k = 0; k < 14; k++)
        void'(push_four(q, k, q * 8 + k % 8));
    wait_cycles(2);
    for (int q = 0; q < NUM_QUEUES; q++)
      ring_doorbell(q, 14);
    wait_every_queue_dispatched(20000);
    start = cycle;
    d0    = disp_total;
    wait_cycles(4096);
    measured = rate(disp_total - d0, cycle - start);
    expected = 64.0 / real'(read_latency + 12);
    $display("FIGURE latency_dispatch_per_cycle %0.4f", measured);
    $display("bench: read latency %0d, expected about %0.4f workgroups a cycle", read_latency, expected);
    // The stated rate is the design's estimate, so only 5% below it fails
    if (measured < 0.95 * expected)
      fail($sformatf("rate %0.4f at read latency %0d, expected at least %0.4f", measured, read_latency, 0.95 * expected));
    wait_finished(20000, "latency");
    model.final_check();
  endtask

  // ================================================================
  // Fence release time and fence races (fence)
  // ================================================================
  localparam int FENCE_A = 1;
  localparam int FENCE_B = 2;

  longint fence_worst;
  int     fence_measured;

  // Queue A runs the awaited kernel, held at its core; queue B waits on
  // it with a fence.  The completion is placed at offset cycles from
  // the last R beat of the reference packet of queue B.
  task automatic fence_trial(int mode, int offset);
    hws_entry  awaited;
    hws_entry  fence;
    hws_entry  held;
    hws_entry  signal;
    hws_entry  reference;
    int        ev;
    int        sev;
    int        hev;
    int        key;
    int        waited;
    longint    release_at;
    longint    last_beat;
    bit [63:0] wait_value;
    ev  = 40 + (mode % 4);
    sev = 60 + (mode % 4);
    hev = 80 + (mode % 4);
    wait_value = model.expected_event(ev) + 1;

    // Long releases let the awaited kernel end on its fourth completion
    awaited = push(FENCE_A, kernel_packet(FENCE_A, (mode == 1 && offset >= 30) || mode == 3 ? 1 + (offset & 3) : 1,
                                          1, 1, 2, 64, 64, ev));
    hold_kobj[awaited.pkt.kobj] = 1;
    ring_queue(FENCE_A);
    wait_until_dispatched(awaited, 400, "fence trial");

    fence = push(FENCE_B, fence_packet(ev, wait_value));
    if (mode == 2)
      signal = push(FENCE_B, signal_packet(sev));
    if (mode == 3) begin
      ring_queue(FENCE_B);
      wait_cycles(read_latency + 40);
    end
    held = push(FENCE_B, kernel_packet(FENCE_B, 2, 2, 1, 3, 128, 32, hev));
    case (mode)
      0:       reference = fence;
      2:       reference = signal;
      default: reference = held;
    endcase
    key = burst_key(FENCE_B, reference.index);
    ar_cycle.delete(key);
    // The signal's data comes late, so that the fence is checked and the
    // queue blocked well before the signal is parsed and dropped
    if (mode == 2)
      read_delay[model.queues[FENCE_B].ring_base + (48'(signal.index % model.queues[FENCE_B].ring_entries()) << 6)] = 20;
    ring_queue(FENCE_B);

    waited = 0;
    while (!ar_cycle.exists(key) && waited < 400) begin
      @(posedge clk_core);
      waited++;
    end
    if (!ar_cycle.exists(key)) begin
      fail($sformatf("fence trial mode %0d: packet %0d of queue %0d never read", mode, reference.index, FENCE_B));
      release_kernel(awaited.pkt.kobj, cycle + 2);
      wait_finished(2000, "fence trial");
      return;
    end
    last_beat  = ar_cycle[key] + read_latency + 3 + (mode == 2 ? 20 : 0);
    release_at = last_beat + offset;
    if (mode == 3) begin
      bit [63:0] status;
      wait_cycles(30);
      ring_read(reg_qstatus(FENCE_B), status);
      if (status[34:32] != 3'b111 || status[40] != 1'b1 || status[38:36] != 0)
        fail($sformatf("queue %0d status %h while blocked with a held kernel", FENCE_B, status));
      release_at = cycle + 4;
    end
    if (release_at < cycle + 2)
      release_at = cycle + 2;
    release_kernel(awaited.pkt.kobj, release_at);
    wait_finished(3000, $sformatf("fence trial mode %0d offset %0d", mode, offset));

    // A released queue fetches again only when nothing of it is in flight,
    // so only a packet dropped right behind the fence is read a second time
    if (reads_of(FENCE_B, fence.index) != 1 || reads_of(FENCE_B, held.index) != 1)
      fail($sformatf("fence trial mode %0d offset %0d: fence read %0d times, held dispatch %0d times, expected once each",
                     mode, offset, reads_of(FENCE_B, fence.index), reads_of(FENCE_B, held.index)));
    if (mode == 2 && reads_of(FENCE_B, signal.index) > 2)
      fail($sformatf("fence trial mode 2 offset %0d: signal behind the fence read %0d times",
                     offset, reads_of(FENCE_B, signal.index)));

    // Release time counts only where the held kernel was parsed well before
    if (held.first_cycle >= 0 && fence.met_cycle >= 0 && fence.met_cycle >= last_beat + 20 && mode != 2) begin
      if (held.first_cycle - fence.met_cycle > fence_worst)
        fence_worst = held.first_cycle - fence.met_cycle;
      fence_measured++;
      if (verbose)
        $display("bench: fence mode %0d release in %0d cycles", mode, held.first_cycle - fence.met_cycle);
    end
  endtask

  // Eight queues wait on one event for eight different values, while
  // two other queues signal events of both banks
  task automatic fence_eight_waiters();
    hws_entry  awaited [8];
    hws_entry  fence [8];
    hws_entry  held [8];
    bit [63:0] base;
    int        ev;
    ev   = 44;
    base = model.expected_event(ev);
    for (int i = 0; i < 8; i++) begin
      awaited[i] = push(FENCE_A, kernel_packet(FENCE_A, 1, 1, 1, 1, 16, 16, ev));
      hold_kobj[awaited[i].pkt.kobj] = 1;
    end
    ring_queue(FENCE_A);
    wait_until_dispatched(awaited[7], 600, "eight waiters");
    for (int i = 0; i < 8; i++) begin
      fence[i] = push(8 + i, fence_packet(ev, base + 64'(i) + 1));
      held[i]  = push(8 + i, kernel_packet(8 + i, 1, 1, 2, 1, 8, 8, 100 + i));
      ring_queue(8 + i);
    end
    for (int k = 0; k < 12; k++) begin
      void'(push(16, signal_packet(45 + 2 * (k % 3))));
      void'(push(17, signal_packet(46 + 2 * (k % 3))));
    end
    ring_queue(16);
    ring_queue(17);
    wait_cycles(200);
    for (int i = 0; i < 8; i++)
      if (held[i].dispatched != 0)
        fail($sformatf("eight waiters: queue %0d released before its event was signalled", 8 + i));
    for (int i = 0; i < 6; i++) begin
      release_kernel(awaited[i].pkt.kobj, cycle + 2);
      wait_cycles(60);
    end
    release_kernel(awaited[6].pkt.kobj, cycle + 2);
    release_kernel(awaited[7].pkt.kobj, cycle + 3);
    wait_finished(4000, "eight waiters");
  endtask

  // A ring write of the event releases the fence; one below the wait
  // value must not
  task automatic fence_ring_release();
    hws_entry  held;
    bit [63:0] wait_value;
    int        ev;
    ev         = 48;
    wait_value = model.expected_event(ev) + 64'd1000;
    void'(push(FENCE_B, fence_packet(ev, wait_value)));
    held = push(FENCE_B, kernel_packet(FENCE_B, 3, 1, 1, 1, 8, 8, 81));
    ring_queue(FENCE_B);
    wait_cycles(read_latency + 60);
    model.write_event(ev, wait_value - 1);
    ring_write(reg_event(ev), wait_value - 1);
    wait_cycles(60);
    if (held.dispatched != 0)
      fail("fence released by a ring write below its wait value");
    model.write_event(ev, wait_value);
    ring_write(reg_event(ev), wait_value);
    wait_finished(3000, "fence ring release");
  endtask

  // Queues 3 to 7 block in turn on five events, one more than the watch
  // list holds, and queues 8 to 12 run the awaited kernels. The
  // completion that meets the oldest fence comes first, with all five
  // blocked. The one for the fifth queue, which found the list full and
  // waits for a re-check, follows. Each release time runs from the
  // completion handshake to the held kernel's first workgroup.
  task automatic fence_recheck_release();
    hws_entry  awaited [5];
    hws_entry  fence [5];
    hws_entry  held [5];
    bit [63:0] status;
    longint    release_cycles;
    int        order [2];
    for (int i = 0; i < 5; i++) begin
      awaited[i] = push(8 + i, kernel_packet(8 + i, 1, 1, 1, 1, 16, 16, 70 + i));
      hold_kobj[awaited[i].pkt.kobj] = 1;
      ring_queue(8 + i);
      wait_until_dispatched(awaited[i], 400, "re-check release");
    end
    for (int i = 0; i < 5; i++) begin
      fence[i] = push(3 + i, fence_packet(70 + i, model.expected_event(70 + i) + 64'd1));
      held[i]  = push(3 + i, kernel_packet(3 + i, 2, 1, 1, 1, 8, 8, 75 + i));
      ring_queue(3 + i);
      wait_cycles(read_latency + 40);
    end
    for (int i = 0; i < 5; i++) begin
      ring_read(reg_qstatus(3 + i), status);
      if (status[34:32] != 3'b111)
        fail($sformatf("re-check release: queue %0d status %h, not blocked with a held kernel", 3 + i, status));
    end

    order = '{0, 4};
    foreach (order[j]) begin
      int    i;
      string which;
      i     = order[j];
      which = "fifth";
      if (i == 0)
        which = "oldest";
      release_kernel(awaited[i].pkt.kobj, cycle + 2);
      wait_until_dispatched(held[i], 400, "re-check release");
      release_cycles = held[i].first_cycle - fence[i].met_cycle;
      $display("bench: fence release of queue %0d, %s of five blocked: %0d cycles", 3 + i, which, release_cycles);
      if (release_cycles > fence_worst)
        fence_worst = release_cycles;
      fence_measured++;
      wait_cycles(40);
    end
    for (int i = 1; i < 4; i++)
      if (held[i].dispatched != 0)
        fail($sformatf("re-check release: queue %0d released before its event was signalled", 3 + i));
    for (int i = 1; i < 4; i++)
      release_kernel(awaited[i].pkt.kobj, cycle + 2 + i);
    wait_finished(3000, "re-check release");
    check_events(70, 10, "re-check release");
  endtask

  task automatic test_fence();
    read_latency = 8;
    core_latency = 20;
    credit_delay = 4;
    fence_worst    = 0;
    fence_measured = 0;
    start_block();
    slow_core_clock(1);
    for (int q = 0; q < 18; q++) begin
      host_auto_ring[q] = 0;
      setup_queue(q, 8, q == FENCE_A || q == FENCE_B);
    end
    slow_core_clock(0);

    // R1: the awaited completion around the fence check
    for (int offset = -12; offset <= 12; offset++)
      fence_trial(0, offset);
    // R2: around each parse row of the held dispatch
    for (int offset = -10; offset <= 10; offset++)
      fence_trial(1, offset);
    // R3: fence, signal, dispatch, released around the drop of the signal
    for (int offset = -10; offset <= 14; offset++) begin
      longint refetched;
      refetched = model.refetch_count;
      fence_trial(2, offset);
      if (verbose)
        $display("bench: R3 offset %0d: %0d packets read again", offset, model.refetch_count - refetched);
    end
    // Held kernel established long before the release
    for (int i = 0; i < 4; i++)
      fence_trial(1, 30 + 7 * i);
    // Doorbell of the held dispatch after the block
    for (int i = 0; i < 3; i++)
      fence_trial(3, i);

    fence_eight_waiters();
    fence_ring_release();
    fence_recheck_release();

    $display("bench: %0d fence releases measured", fence_measured);
    if (fence_measured == 0)
      fail("no fence release was measured");
    $display("FIGURE fence_release_cycles %0d", fence_worst);
    check_slots_free(0, 8, "fence");
    model.final_check();
    check_events(40, 9, "fence");
  endtask

  // ================================================================
  // Event values, signal order and ring races (events)
  // ================================================================
  task automatic test_events();
    hws_entry  k;
    hws_entry  held;
    hws_entry  sig;
    bit [63:0] value;
    bit [63:0] first_values [$];
    read_latency = 12;
    core_latency = 30;
    credit_delay = 6;
    start_block();
    slow_core_clock(1);
    for (int q = 0; q < 8; q++) begin
      host_auto_ring[q] = 0;
      setup_queue(q, 6, q != 6);
    end
    slow_core_clock(0);

    stale_tail_reuse(2, 3, 4);

    // Four kernels across 2^32, a fence waiting for 2^32 + 1
    model.write_event(10, 64'hFFFF_FFFE);
    ring_write(reg_event(10), 64'hFFFF_FFFE);
    void'(push(1, fence_packet(10, 64'h1_0000_0001)));
    held = push(1, kernel_packet(1, 2, 1, 1, 1, 4, 4, 11));
    ring_queue(1);
    wait_cycles(80);
    for (int i = 0; i < 4; i++) begin
      k = push(0, kernel_packet(0, 1 + i, 1, 1, 2, 16, 16, 10));
      hold_kobj[k.pkt.kobj] = 1;
      ring_queue(0);
      wait_until_dispatched(k, 400, "events 2^32");
      if (i == 2 && held.dispatched != 0)
        fail("fence on 2^32 + 1 released at 2^32");
      release_kernel(k.pkt.kobj, cycle + 2);
      wait_cycles(60);
    end
    wait_finished(3000, "events 2^32");
    ring_expect_read(reg_event(10), 64'h1_0000_0002, "event across 2^32");

    // Fence met at 2^64 - 1, before the wrap
    model.write_event(12, 64'hFFFF_FFFF_FFFF_FFFE);
    ring_write(reg_event(12), 64'hFFFF_FFFF_FFFF_FFFE);
    void'(push(3, fence_packet(12, 64'hFFFF_FFFF_FFFF_FFFF)));
    held = push(3, kernel_packet(3, 1, 1, 1, 1, 4, 4, 13));
    ring_queue(3);
    wait_cycles(80);
    if (held.dispatched != 0)
      fail("fence on 2^64 - 1 released at 2^64 - 2");
    void'(push(2, signal_packet(12)));
    ring_queue(2);
    wait_until_dispatched(held, 600, "events 2^64");
    wait_finished(2000, "events 2^64 release");
    void'(push(2, signal_packet(12)));
    void'(push(2, signal_packet(12)));
    ring_queue(2);
    wait_finished(2000, "events 2^64 wrap");
    ring_expect_read(reg_event(12), 64'h1, "event across 2^64");

    // A signal waits for the kernel ahead of it in its queue
    model.write_event(20, 64'd5000);
    ring_write(reg_event(20), 64'd5000);
    k = push(4, kernel_packet(4, 2, 2, 2, 1, 8, 8, 21));
    hold_kobj[k.pkt.kobj] = 1;
    sig = push(4, signal_packet(20));
    ring_queue(4);
    wait_until_dispatched(k, 400, "signal order");
    wait_cycles(100);
    ring_expect_read(reg_event(20), 64'd5000, "signal ran ahead of its queue's kernel");
    release_kernel(k.pkt.kobj, cycle + 2);
    wait_finished(2000, "signal order");
    ring_expect_read(reg_event(20), 64'd5001, "signal after its kernel");

    // Ring write against a run of increments
    model.loosen_event(30);
    for (int i = 0; i < 24; i++)
      void'(push(5, signal_packet(30)));
    ring_queue(5);
    wait_cycles(30);
    model.write_event(30, 64'd1000);
    ring_write(reg_event(30), 64'd1000);
    wait_finished(3000, "ring write against increments");
    first_values.delete();
    foreach (model.wb_log_queue[i])
      if (model.wb_log_queue[i] == 5)
        first_values.push_back(model.wb_log_value[i]);
    ring_read(reg_event(30), value);
    begin
      int landed;
      int ok;
      landed = 0;
      while (landed < first_values.size() && first_values[landed] < 1000)
        landed++;
      ok = first_values.size() == 24;
      for (int i = 0; i < first_values.size(); i++)
        if (first_values[i] != (i < landed ? 64'(i + 1) : 64'(1000 + i - landed + 1)))
          ok = 0;
      if (value != 64'(1000 + 24 - landed))
        ok = 0;
      if (!ok)
        fail($sformatf("ring write against increments: %0d write-backs, final value %0d, %0d before the write",
                       first_values.size(), value, landed));
      $display("bench: ring write of event 30 landed after %0d of 24 increments", landed);
    end

    // The same on the odd bank, the write sent at several points of the run
    for (int trial = 0; trial < 8; trial++)
      odd_write_against_increments(33, 10 + 9 * trial);

    // Many increments of one event in consecutive cycles, from several queues
    for (int i = 0; i < 16; i++) begin
      void'(push(6, signal_packet(31)));
      void'(push(7, kernel_packet(7, 1, 1, 1, 1, 1, 1, 31)));
    end
    ring_queue(6);
    ring_queue(7);
    wait_finished(3000, "consecutive increments");
    ring_expect_read(reg_event(31), 64'd32, "event 31 after 32 increments");

    recheck_against_increments();

    check_slots_free(0, 8, "events");
    model.final_check();
  endtask

  // Queue a's one kernel retires and leaves a's tail pointer on its slot,
  // which queue b then reuses in the middle of its list, before a signal
  // of queue a follows. The slots are taken lowest first, so queue h holds
  // the 44 slots below with kernels held at their cores, and the reused
  // slot is 44. Queue b's three kernels must still retire in order.
  task automatic stale_tail_reuse(int h, int a, int b);
    hws_entry held [44];
    hws_entry lone;
    hws_entry list [3];
    for (int i = 0; i < 44; i++) begin
      held[i] = push(h, kernel_packet(h, 1, 1, 1, 1, 4, 4, 140));
      hold_kobj[held[i].pkt.kobj] = 1;
    end
    ring_queue(h);
    wait_until_dispatched(held[43], 2000, "stale tail");
    lone = push(a, kernel_packet(a, 1, 1, 1, 1, 4, 4, 141));
    hold_kobj[lone.pkt.kobj] = 1;
    ring_queue(a);
    wait_until_dispatched(lone, 400, "stale tail");
    list[0] = push(b, kernel_packet(b, 1, 1, 1, 1, 4, 4, 142));
    hold_kobj[list[0].pkt.kobj] = 1;
    ring_queue(b);
    wait_until_dispatched(list[0], 400, "stale tail");

    // Queue a's list empties, its tail pointer left on the freed slot
    release_kernel(lone.pkt.kobj, cycle + 2);
    wait_queue_finished(a, 400, "stale tail");
    for (int i = 1; i < 3; i++) begin
      list[i] = push(b, kernel_packet(b, 1, 1, 1, 1, 4, 4, 142));
      hold_kobj[list[i].pkt.kobj] = 1;
    end
    ring_queue(b);
    wait_until_dispatched(list[2], 400, "stale tail");
    if (lone.slot != 44 || list[1].slot != 44)
      $display("bench: stale tail: queue %0d's kernel took slot %0d and queue %0d's middle kernel slot %0d, not 44",
               a, lone.slot, b, list[1].slot);

    // A signal of queue a, then queue b's list in order
    void'(push(a, signal_packet(143)));
    ring_queue(a);
    wait_cycles(60);
    for (int i = 0; i < 3; i++) begin
      release_kernel(list[i].pkt.kobj, cycle + 2);
      wait_cycles(20);
    end
    wait_queue_finished(b, 1000, "stale tail");
    for (int i = 0; i < 44; i++)
      release_kernel(held[i].pkt.kobj, cycle + 2 + i);
    wait_finished(3000, "stale tail");
    check_events(140, 4, "stale tail");
  endtask

  // Queue 5 signals an odd event 24 times, and a ring write of that event
  // is sent delay cycles after the doorbell. Both take effect, the later
  // one on the earlier one's result, as the write-backs show.
  task automatic odd_write_against_increments(int ev, int delay);
    bit [63:0] base;
    bit [63:0] written;
    bit [63:0] value;
    bit [63:0] seen [$];
    int        first;
    int        landed;
    bit        ok;
    ring_read(reg_event(ev), base);
    written = base + 64'd1000000;
    first   = model.wb_log_queue.size();
    model.loosen_event(ev);
    for (int i = 0; i < 24; i++)
      void'(push(5, signal_packet(ev)));
    ring_queue(5);
    wait_cycles(delay);
    model.write_event(ev, written);
    ring_write(reg_event(ev), written);
    wait_finished(3000, "odd event write against increments");
    for (int i = first; i < model.wb_log_queue.size(); i++)
      if (model.wb_log_queue[i] == 5)
        seen.push_back(model.wb_log_value[i]);
    ring_read(reg_event(ev), value);
    landed = 0;
    while (landed < seen.size() && seen[landed] < written)
      landed++;
    ok = seen.size() == 24 && value == written + 64'(24 - landed);
    for (int i = 0; i < seen.size(); i++)
      if (seen[i] != (i < landed ? base + 64'(i + 1) : written + 64'(i - landed + 1)))
        ok = 0;
    if (!ok)
      fail($sformatf("ring write of odd event %0d against increments, sent %0d cycles after the doorbell: %0d write-backs, final value %0d from %0d, %0d before the write",
                     ev, delay, seen.size(), value, base, landed));
    if (verbose)
      $display("bench: ring write of event %0d landed after %0d of 24 increments", ev, landed);
  endtask

  // Queues 8 to 11 fill the watch list, so queue 12 is released by
  // re-checks only.  Each of queues 13 to 16 holds its eight signals of
  // event 34 behind a kernel held at its core, and the four kernels
  // complete together.  The 32 increments then follow each other as fast
  // as the retire unit allows, so the re-checks that their wakes start keep
  // meeting them on the even bank.
  task automatic recheck_against_increments();
    hws_entry  held;
    hws_entry  lead [4];
    bit [63:0] wait_value;
    int        ev;
    int        waited;
    int        parsed;
    longint    alone;
    longint    latency;
    int        delayed;
    ev = 34;
    slow_core_clock(1);
    for (int q = 8; q < 19; q++) begin
      host_auto_ring[q] = 0;
      setup_queue(q, 6, q >= 13 && q < 17);
    end
    slow_core_clock(0);
    for (int i = 0; i < 4; i++) begin
      void'(push(8 + i, fence_packet(40 + i, model.expected_event(40 + i) + 64'd1)));
      void'(push(8 + i, kernel_packet(8 + i, 1, 1, 1, 1, 4, 4, 50 + i)));
      ring_queue(8 + i);
    end
    wait_cycles(60);
    wait_value = model.expected_event(ev) + 64'd100;
    void'(push(12, fence_packet(ev, wait_value)));
    held = push(12, kernel_packet(12, 2, 1, 1, 1, 4, 4, 55));
    ring_queue(12);
    wait_cycles(60);

    // Signals parsed behind the held kernels
    for (int i = 0; i < 4; i++) begin
      lead[i] = push(13 + i, kernel_packet(13 + i, 1, 1, 1, 1, 4, 4, 56 + 2 * i));
      hold_kobj[lead[i].pkt.kobj] = 1;
    end
    for (int i = 0; i < 8; i++)
      for (int q = 13; q < 17; q++)
        void'(push(q, signal_packet(ev)));
    for (int q = 13; q < 17; q++)
      ring_queue(q);
    for (int i = 0; i < 4; i++)
      wait_until_dispatched(lead[i], 400, "increments against re-checks");
    waited = 0;
    parsed = 0;
    while (!parsed && waited < 1000) begin
      @(posedge clk_core);
      waited++;
      parsed = 1;
      for (int i = 0; i < 4; i++)
        if (reads_of(13 + i, lead[i].index + 8) == 0)
          parsed = 0;
    end
    if (!parsed)
      fail("increments against re-checks: the last signals were never read");
    // A packet's parse ends about L + 12 cycles after its read address
    wait_cycles(read_latency + 20);

    for (int i = 0; i < 4; i++)
      release_kernel(lead[i].pkt.kobj, cycle + 2);
    for (int q = 13; q < 17; q++)
      wait_queue_finished(q, 3000, "increments against re-checks");
    if (held.dispatched != 0)
      fail("queue 12 released by re-checks below its wait value");
    ring_expect_read(reg_event(ev), model.expected_event(ev), "event 34 after 32 increments");

    model.write_event(ev, wait_value);
    ring_write(reg_event(ev), wait_value);
    wait_until_dispatched(held, 400, "re-check after the run of increments");

    // Met re-check against one increment of its bank
    recheck_timed(0, alone);
    delayed = 0;
    for (int offset = 1; offset <= 6; offset++) begin
      recheck_timed(offset, latency);
      if (verbose)
        $display("bench: re-check release in %0d cycles, increment of event 36 at offset %0d", latency, offset);
      if (latency < alone || latency > alone + 2)
        fail($sformatf("re-check release in %0d cycles with an increment of its bank at offset %0d, %0d alone",
                       latency, offset, alone));
      if (latency > alone)
        delayed++;
    end
    $display("bench: re-check release in %0d cycles alone, later at %0d of 6 offsets of an increment of its bank",
             alone, delayed);
    if (alone > 12)
      fail($sformatf("re-check release of queue 12 in %0d cycles alone, more than 12", alone));

    for (int i = 0; i < 4; i++) begin
      model.write_event(40 + i, model.expected_event(40 + i) + 64'd1);
      ring_write(reg_event(40 + i), model.expected_event(40 + i));
    end
    wait_finished(3000, "re-checks against increments");
  endtask

  // Queue 12 waits for event 34 to reach one more, and a kernel of queue
  // 17 completes to meet it.  A kernel of event 36 on queue 18 completes
  // offset cycles later (after the release for offset 0), so that its
  // increment meets the re-check of queue 12 at every offset from one to
  // six cycles.
  task automatic recheck_timed(input int offset, output longint latency);
    hws_entry held;
    hws_entry first;
    hws_entry second;
    longint   at;
    int       waited;
    void'(push(12, fence_packet(34, model.expected_event(34) + 64'd1)));
    held   = push(12, kernel_packet(12, 1, 1, 1, 1, 4, 4, 55));
    first  = push(17, kernel_packet(17, 1, 1, 1, 1, 4, 4, 34));
    second = push(18, kernel_packet(18, 1, 1, 1, 1, 4, 4, 36));
    hold_kobj[first.pkt.kobj]  = 1;
    hold_kobj[second.pkt.kobj] = 1;
    ring_queue(12);
    ring_queue(17);
    ring_queue(18);
    wait_until_dispatched(first, 400, "timed re-check");
    wait_until_dispatched(second, 400, "timed re-check");
    wait_cycles(40);
    if (held.dispatched != 0)
      fail("timed re-check: queue 12 released before its event was signalled");

    at = cycle + 2;
    release_kernel(first.pkt.kobj, at);
    if (offset > 0)
      release_kernel(second.pkt.kobj, at + offset);
    wait_until_dispatched(held, 400, "timed re-check");
    latency = held.first_cycle - at;
    if (offset == 0)
      release_kernel(second.pkt.kobj, cycle + 2);

    waited = 0;
    while (!(model.queue_finished(12) && model.queue_finished(17) && model.queue_finished(18)) && waited < 1000) begin
      @(posedge clk_core);
      waited++;
    end
    if (!(model.queue_finished(12) && model.queue_finished(17) && model.queue_finished(18)))
      fail($sformatf("timed re-check at offset %0d: queues 12, 17 and 18 not finished", offset));
  endtask

  // ================================================================
  // Errors on single queues (errors)
  // ================================================================
  task automatic test_errors();
    longint start;
    longint d0;
    real    measured;
    real    expected;
    bit [63:0] status;
    int     codes [16];
    read_latency = 30;
    core_latency = 64;
    credit_delay = 12;
    start_block();
    arm_write_faults();
    slow_core_clock(1);
    for (int q = 0; q < 16; q++) begin
      host_auto_ring[q] = 0;
      setup_queue(q, 4, q >= 9);
    end
    for (int q = 16; q < NUM_QUEUES; q++) begin
      host_auto_ring[q] = 0;
      setup_queue(q, 5, 1'b0);
    end
    slow_core_clock(0);

    // Error queues with a good kernel, the fault, and packets that must not run
    for (int q = 0; q < 16; q++)
      void'(push_four(q, q, 200 + q));
    void'(push(0, bad_packet(8'h07, 232)));
    void'(push(1, kernel_packet(1, 2, 1, 1, 1, 4, 4, 233)));
    void'(push(2, kernel_packet(2, 2, 1, 1, 1, 4, 4, 233)));
    void'(push(3, kernel_packet(3, 2, 1, 1, 1, 4, 4, 233)));
    void'(push(4, kernel_packet(4, 1024, 512, 1, 1, 4, 4, 233)));
    void'(push(5, kernel_packet(5, 1, 1, 1, 0, 4, 4, 233)));
    void'(push(6, kernel_packet(6, 1, 1, 1, 33, 4, 4, 233)));
    void'(push(7, kernel_packet(7, 1, 1, 1, 1, 2049, 4, 233)));
    void'(push(8, kernel_packet(8, 1, 1, 1, 1, 4, 2049, 233)));
    void'(push(9, kernel_packet(9, 2, 1, 1, 1, 4, 4, 234)));
    void'(push(10, kernel_packet(10, 2, 1, 1, 1, 4, 4, 235)));
    void'(push(11, bad_packet(8'h00, 233)));
    void'(push(12, kernel_packet(12, 65535, 65535, 65535, 1, 4, 4, 233)));
    void'(push(13, kernel_packet(13, 2, 1, 1, 1, 4, 4, 233)));
    void'(push(14, kernel_packet(14, 0, 3, 3, 0, 99, 99, 236)));
    void'(push(15, kernel_packet(15, 3, 0, 3, 1, 4000, 4, 237)));
    for (int q = 0; q < 16; q++) begin
      void'(push_four(q, q + 1, 240 + q));
      void'(push(q, signal_packet(216 + q)));
    end
    read_fault[model.queues[1].ring_base + 64]  = 1;
    model.inject_read_error(1, 1);
    read_fault[model.queues[2].ring_base + 64]  = 3;
    model.inject_read_error(2, 1);
    read_fault[model.queues[3].ring_base + 64]  = 4;
    model.inject_read_error(3, 1);
    read_fault[model.queues[13].ring_base + 64] = 5;
    model.inject_read_error(13, 1);

    // Background: four-workgroup kernels on the other 48 queues
    for (int q = 16; q < NUM_QUEUES; q++)
      for (int k = 0; k < 24; k++)
        void'(push_four(q, k, q * 4 + k % 4));
    wait_cycles(2);
    for (int q = 16; q < NUM_QUEUES; q++)
      ring_doorbell(q, 24);
    wait_cycles(600);

    // Faults one at a time, 150 cycles apart, while the rate is measured
    start = cycle;
    d0    = disp_total;
    for (int q = 0; q < 16; q++) begin
      ring_doorbell(q, host_written[q]);
      if (q == 9 || q == 10)
        wait_cycles(2);
      wait_cycles(150);
    end
    wait_cycles(300);
    // Each packet of the error queues that yields no workgroup (the fault,
    // the packet fetched behind it, an empty kernel or a signal) may take
    // one four-cycle parse slot from the others, and nothing more
    measured = rate(disp_total - d0, cycle - start);
    expected = 1.0 - 4.0 * 36.0 / real'(cycle - start);
    $display("FIGURE errors_dispatch_per_cycle %0.4f", measured);
    if (measured < expected)
      fail($sformatf("rate %0.4f while errors were raised, expected at least %0.4f", measured, expected));
    wait_finished(20000, "errors");
    model.final_check();

    // Write errors hit the first retire of queues 9 and 10
    slow_core_clock(1);
    for (int q = 0; q < 16; q++)
      codes[q] = model.queues[q].error_code;
    codes[9]  = 5;
    codes[10] = 5;
    for (int q = 0; q < 16; q++) begin
      ring_read(reg_qstatus(q), status);
      if (status[38:36] != 3'(codes[q]))
        fail($sformatf("queue %0d status %h: error %0d, expected %0d", q, status, status[38:36], codes[q]));
      if (status[34] || status[32] || status[33])
        fail($sformatf("queue %0d status %h: busy, blocked or held after its error", q, status));
    end
    for (int q = 0; q < 16; q++) begin
      model.configure_ctrl(q, 1'b0, 1'b0);
      ring_write(reg_qctrl(q), 64'h0);
      ring_read(reg_qstatus(q), status);
      if (status[38:36] != 0 || status[40])
        fail($sformatf("queue %0d status %h after disable: error not cleared", q, status));
    end
    check_events(214, 2, "errors");
    check_events(230, 2, "errors");
    slow_core_clock(0);
    check_slots_free(16, 8, "errors");
    disable_in_flight(20);
    write_errors_back_to_back();
    model.final_check();
  endtask

  // Queues 44 to 47 each retire one signal with its fence write, in that
  // order, and the four write responses are held back and then returned in
  // consecutive cycles.  The second and the fourth carry errors, so error 5
  // must land on queues 45 and 47 alone.
  task automatic write_errors_back_to_back();
    bit [63:0] status;
    longint    issued;
    int        waited;
    int        run;
    int        longest;
    int        codes [4];
    codes = '{0, 5, 0, 5};
    slow_core_clock(1);
    for (int q = 44; q < 48; q++) begin
      model.configure_fence(q, fence_addr_of(q));
      ring_write(reg_qfence(q), {16'h0, fence_addr_of(q)});
      model.configure_ctrl(q, 1'b1, 1'b1);
      ring_write(reg_qctrl(q), 64'h3);
      void'(push(q, signal_packet(260 + q - 44)));
    end
    slow_core_clock(0);
    write_fault[fence_addr_of(45)] = 1;
    write_fault[fence_addr_of(47)] = 2;
    model.inject_write_error(45);
    model.inject_write_error(47);

    b_hold = 1;
    for (int q = 44; q < 48; q++) begin
      issued = aw_total;
      ring_queue(q);
      waited = 0;
      while (aw_total == issued && waited < 400) begin
        @(posedge clk_core);
        waited++;
      end
      if (aw_total == issued)
        fail($sformatf("write errors back to back: no fence write from queue %0d", q));
    end
    wait_cycles(8);
    b_hold  = 0;
    run     = 0;
    longest = 0;
    repeat (12) begin
      @(posedge clk_core);
      run = m_axi_bvalid && m_axi_bready ? run + 1 : 0;
      if (run > longest)
        longest = run;
    end
    if (longest != 4)
      fail($sformatf("write errors back to back: longest run of write responses %0d cycles, expected 4", longest));
    wait_finished(2000, "write errors back to back");

    slow_core_clock(1);
    for (int q = 44; q < 48; q++) begin
      ring_read(reg_qstatus(q), status);
      if (status[38:36] != 3'(codes[q - 44]))
        fail($sformatf("queue %0d status %h after back-to-back write responses: error %0d, expected %0d",
                       q, status, status[38:36], codes[q - 44]));
    end
    for (int q = 44; q < 48; q++) begin
      model.configure_ctrl(q, 1'b0, 1'b0);
      ring_write(reg_qctrl(q), 64'h0);
    end
    slow_core_clock(0);
  endtask

  // Both packets in flight return after the disable has landed, so the
  // first is dropped with a rewind and the second is stale. Their reads
  // are held for 200 core cycles beyond the 40 ring cycles of the write.
  task automatic disable_in_flight(int q);
    hws_entry  kernel [3];
    bit [63:0] expected;
    bit [63:0] status;
    int        waited;
    host_auto_ring[q] = 0;
    for (int i = 0; i < 3; i++)
      kernel[i] = push(q, kernel_packet(q, 2, 1, 1, 1, 4, 4, 250));
    for (int i = 0; i < 2; i++)
      read_delay[model.queues[q].ring_base + (48'(kernel[i].index % model.queues[q].ring_entries()) << 6)] = ring_in_core_cycles(40) + 200;
    ring_queue(q);
    waited = 0;
    while (reads_of(q, kernel[1].index) == 0 && waited < 400) begin
      @(posedge clk_core);
      waited++;
    end
    if (reads_of(q, kernel[1].index) == 0)
      fail($sformatf("disable in flight: queue %0d did not fetch two packets", q));

    model.configure_ctrl(q, 1'b0, 1'b0);
    ring_write(reg_qctrl(q), 64'h0);
    waited = 0;
    while (read_bursts.size() != 0 && waited < 1000) begin
      @(posedge clk_core);
      waited++;
    end
    wait_cycles(40);
    expected       = queue_status(q, 0, 1'b0);
    expected[12:0] = 13'(kernel[0].index);
    ring_read(reg_qstatus(q), status);
    if (status != expected)
      fail($sformatf("queue %0d status %h after a disable with two packets in flight, expected %h",
                     q, status, expected));

    model.configure_ctrl(q, 1'b1, 1'b0);
    ring_write(reg_qctrl(q), 64'h1);
    wait_finished(2000, "disable in flight");
    if (reads_of(q, kernel[0].index) != 2 || reads_of(q, kernel[1].index) != 2)
      fail($sformatf("disable in flight: packets read %0d and %0d times, expected twice each",
                     reads_of(q, kernel[0].index), reads_of(q, kernel[1].index)));
  endtask

  // Write faults need the addresses of queues 9 and 10 armed before traffic
  task automatic arm_write_faults();
    write_fault[fence_addr_of(9)]  = 1;
    write_fault[fence_addr_of(10)] = 2;
    model.inject_write_error(9);
    model.inject_write_error(10);
  endtask

  // ================================================================
  // Two cores with room for one workgroup each (occupancy)
  // ================================================================
  // All cores but two are filled, and the two keep room for one workgroup
  // each.  The first round streams workgroups through them.  Each round
  // ends with a probe one unit beyond the room in one count, which must
  // wait for the release, because the grid sends in order.
  task automatic occupancy_round(int round);
    hws_entry fill;
    hws_entry half;
    hws_entry stream [4];
    bit       done;
    int       waited;
    fill = push(0, kernel_packet(0, model.num_cores - 2, 1, 1, CORE_WAVES, CORE_REGS, CORE_LDS, 1));
    hold_kobj[fill.pkt.kobj] = 1;
    wait_until_dispatched(fill, 400, "occupancy fill");
    wait_cycles(100);
    if (fill.dispatched != model.num_cores - 2)
      fail($sformatf("occupancy: %0d of %0d full-core workgroups sent", fill.dispatched, model.num_cores - 2));
    half = push(1, kernel_packet(1, 2, 1, 1, 20, 100, 100, 2));
    hold_kobj[half.pkt.kobj] = 1;
    wait_until_dispatched(half, 400, "occupancy half");
    wait_cycles(40);
    if (half.dispatched != 2)
      fail($sformatf("occupancy: %0d of 2 half-core workgroups sent", half.dispatched));

    if (round == 0) begin
      stream[0] = push(2, kernel_packet(2, 60, 1, 1, 12, 8, 8, 3));
      stream[1] = push(3, kernel_packet(3, 5, 4, 3, 1, CORE_REGS - 100, 8, 4));
      stream[2] = push(4, kernel_packet(4, 3, 3, 5, 1, 8, CORE_LDS - 100, 5));
      stream[3] = push(5, kernel_packet(5, 40, 1, 1, 12, CORE_REGS - 100, CORE_LDS - 100, 6));
      waited = 0;
      done   = 0;
      while (!done && waited < 8000) begin
        @(posedge clk_core);
        waited++;
        done = 1;
        foreach (stream[i])
          if (stream[i].completed < stream[i].total)
            done = 0;
      end
      if (!done)
        fail("occupancy: streams of workgroups on two cores did not finish");
    end

    case (round)
      0:       void'(push(2, kernel_packet(2, 2, 1, 1, 13, 8, 8, 3)));
      1:       void'(push(3, kernel_packet(3, 2, 1, 1, 1, CORE_REGS - 99, 8, 4)));
      default: void'(push(4, kernel_packet(4, 2, 1, 1, 1, 8, CORE_LDS - 99, 5)));
    endcase
    wait_cycles(300);
    release_kernel(fill.pkt.kobj, cycle + 2);
    release_kernel(half.pkt.kobj, cycle + 2);
    wait_finished(4000, "occupancy");
  endtask

  task automatic test_occupancy();
    hws_entry full;
    int       waited;
    read_latency = 10;
    core_latency = 6;
    credit_delay = 3;
    start_block();
    slow_core_clock(1);
    for (int q = 0; q < 8; q++) begin
      host_auto_ring[q] = 1;
      setup_queue(q, 5, 1'b0);
    end
    slow_core_clock(0);
    for (int round = 0; round < 3; round++)
      occupancy_round(round);

    // Every core back at full capacity
    full = push(6, kernel_packet(6, model.num_cores / 4, 2, 2, CORE_WAVES, CORE_REGS, CORE_LDS, 7));
    hold_kobj[full.pkt.kobj] = 1;
    waited = 0;
    while (full.dispatched < full.total && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    if (full.dispatched < full.total)
      fail($sformatf("occupancy: only %0d of %0d full-core workgroups fit after release", full.dispatched, full.total));
    release_kernel(full.pkt.kobj, cycle + 2);
    wait_finished(4000, "occupancy capacity");
    // Credits back after 40 cycles
    credit_delay = 40;
    start_credit_check();
    for (int q = 0; q < 4; q++)
      for (int i = 0; i < 6; i++)
        void'(push(q, kernel_packet(q, 8, 2, 1, 1, 4, 4, 8 + q)));
    wait_finished(6000, "credit starvation");
    stop_credit_check();
    credit_delay = 3;
    check_slots_free(0, 8, "occupancy");
    model.final_check();
  endtask

  // Busiest window of credit_delay cycles, which must hold exactly 16
  bit     credit_check_on;
  longint credit_window [$];
  int     credit_busiest;

  task automatic start_credit_check();
    credit_check_on = 1;
    credit_busiest  = 0;
    credit_window.delete();
    fork
      begin
        while (credit_check_on) begin
          @(posedge clk_core);
          if (disp_valid)
            credit_window.push_back(cycle);
          while (credit_window.size() != 0 && credit_window[0] <= cycle - credit_delay)
            void'(credit_window.pop_front());
          if (credit_window.size() > credit_busiest)
            credit_busiest = credit_window.size();
        end
      end
    join_none
  endtask

  task automatic stop_credit_check();
    credit_check_on = 0;
    wait_cycles(2);
    $display("bench: at most %0d workgroups in %0d cycles with credits back after %0d", credit_busiest, credit_delay, credit_delay);
    if (credit_busiest > DISPATCH_CREDITS)
      fail($sformatf("%0d workgroups within %0d cycles on %0d credits", credit_busiest, credit_delay, DISPATCH_CREDITS));
    if (credit_busiest < DISPATCH_CREDITS)
      fail($sformatf("only %0d of %0d credits used while credits were scarce", credit_busiest, DISPATCH_CREDITS));
  endtask

  // ================================================================
  // Mixed traffic with back-pressure on every handshake (random)
  // ================================================================
  // The host learns from Q_STATUS how far a queue has read.  With nothing
  // in flight (not busy) that is the read index, else two short of it.
  bit host_poll_on;

  task automatic host_poll();
    bit [63:0] status;
    int        read_index;
    int        behind;
    while (host_poll_on) begin
      wait_cycles(150);
      for (int q = 0; q < 16 && host_poll_on; q++)
        if (host_pending[q].size() != 0) begin
          ring_read(reg_qstatus(q), status);
          behind     = (host_written[q] - int'(status[12:0])) & 8191;
          read_index = host_written[q] - behind - (status[34] ? 2 : 0);
          if (read_index > host_consumed[q])
            host_consumed[q] = read_index;
        end
    end
  endtask
  task automatic test_random();
    int     planned [NUM_EVENTS];
    int     count;
    int     kind;
    int     q;
    int     ev;
    bit [63:0] status;
    bit [63:0] value;
    read_latency       = 4;
    read_latency_extra = 40;
    read_gap_pct       = 20;
    arready_pct        = 70;
    awready_pct        = 60;
    wready_pct         = 60;
    bdelay_max         = 10;
    cmpl_gap_pct       = 30;
    core_latency       = 3;
    core_latency_max   = 200;
    credit_delay       = 1;
    credit_delay_max   = 12;
    db_gap_pct         = 40;
    start_block();
    slow_core_clock(1);
    for (int i = 0; i < 16; i++) begin
      host_auto_ring[i] = 1;
      setup_queue(i, 1 + i % 4, 1'b1);
    end
    slow_core_clock(0);
    for (int e = 0; e < NUM_EVENTS; e++)
      planned[e] = 0;

    // Producers 0 to 7 never wait; consumers 8 to 15 wait only on events
    // that producers will raise far enough
    for (int round = 0; round < 28; round++) begin
      for (int p = 0; p < 8; p++) begin
        kind = rng.below(10);
        ev   = 100 + rng.below(16);
        if (kind < 6)
          void'(push(p, kernel_packet(p, rng.range(1, 3), rng.range(1, 3), rng.range(1, 2),
                                      rng.range(1, 32), rng.range(0, 2048), rng.range(0, 2048), ev)));
        else if (kind < 8)
          void'(push(p, signal_packet(ev)));
        else
          void'(push(p, kernel_packet(p, rng.below(2) * 3, 0, 1, 1, 1, 1, ev)));
        planned[ev]++;
      end
      for (int c = 8; c < 16; c++) begin
        kind = rng.below(10);
        if (kind < 3) begin
          ev = 100 + rng.below(16);
          void'(push(c, fence_packet(ev, 64'(rng.below(planned[ev] + 1)))));
        end else if (kind < 8)
          void'(push(c, kernel_packet(c, rng.range(1, 4), 1, rng.range(1, 2), rng.range(1, 8),
                                      rng.range(0, 600), rng.range(0, 600), 200 + c * 4 + rng.below(4))));
        else
          void'(push(c, signal_packet(200 + c * 4 + rng.below(4))));
      end
      if (round % 7 == 3)
        wait_cycles(rng.range(50, 300));
    end

    // Ring traffic alongside
    host_poll_on = 1;
    fork
      host_poll();
    join_none
    for (int i = 0; i < 12; i++) begin
      ring_read(reg_qstatus(rng.below(16)), status);
      model.write_event(400 + i, 64'(rng.next64()));
      ring_write(reg_event(400 + i), model.expected_event(400 + i));
      ring_read(reg_event(100 + rng.below(16)), value);
    end
    while (!bench_idle() && cycle < 150000)
      wait_cycles(100);
    host_poll_on = 0;
    wait (!ring_busy);
    wait_finished(10000, "random");
    model.final_check();
    slow_core_clock(1);
    check_events(100, 16, "random");
    check_events(232, 32, "random");
    check_events(400, 12, "random");
    for (int i = 0; i < 16; i++)
      ring_expect_read(reg_qstatus(i), queue_status(i, 0, 1'b1), $sformatf("random queue %0d status", i));
    slow_core_clock(0);
    read_latency_extra = 0;
    read_gap_pct       = 0;
    core_latency_max   = 0;
    core_latency       = 10;
    check_slots_free(0, 8, "random");
    model.final_check();
  endtask

  // ================================================================
  // Configuration ring (ring)
  // ================================================================
  task automatic test_ring();
    bit [63:0] qring [NUM_QUEUES];
    bit [63:0] qfence [NUM_QUEUES];
    bit [63:0] qctrl [NUM_QUEUES];
    bit [63:0] events [NUM_EVENTS];
    bit [63:0] value;
    bit [63:0] rdata;
    bit        error;
    bit        got;
    int        forwarded;
    hws_entry  k;
    read_latency = 10;
    core_latency = 20;
    credit_delay = 4;
    start_block();

    ring_expect_read(REG_ID, id_value(), "ID");
    ring_expect_read(REG_STATUS, 64'h0, "STATUS");

    // Every queue register, written and read back
    slow_core_clock(1);
    for (int q = 0; q < NUM_QUEUES; q++) begin
      qring[q]  = {12'h0, 4'(1 + rng.below(12)), 42'(rng.next64()), 6'h0};
      qfence[q] = random_fence();
      qctrl[q]  = {62'h0, 2'(rng.below(4))};
      ring_write(reg_qring(q), qring[q]);
      ring_write(reg_qfence(q), qfence[q]);
      ring_write(reg_qctrl(q), qctrl[q]);
    end
    for (int q = 0; q < NUM_QUEUES; q++) begin
      ring_expect_read(reg_qring(q), qring[q], "Q_RING");
      ring_expect_read(reg_qfence(q), qfence[q], "Q_FENCE");
      ring_expect_read(reg_qctrl(q), qctrl[q], "Q_CTRL");
      ring_expect_read(reg_qstatus(q), {23'h0, qctrl[q][0], 40'h0}, "Q_STATUS");
    end

    // Every event
    for (int e = 0; e < NUM_EVENTS; e++) begin
      events[e] = rng.next64();
      model.write_event(e, events[e]);
      ring_write(reg_event(e), events[e]);
    end
    for (int e = 0; e < NUM_EVENTS; e++)
      ring_expect_read(reg_event(e), events[e], "EVENT");

    // Rejected writes
    for (int q = 0; q < 4; q++) begin
      if (!qctrl[q][0]) begin
        qctrl[q] = 64'h1;
        ring_write(reg_qctrl(q), qctrl[q]);
      end
      ring_expect_error(1'b1, reg_qring(q), 64'h0001_0000_0000_1000, "Q_RING while enabled");
      ring_expect_read(reg_qring(q), qring[q], "Q_RING after a rejected write");
    end
    ring_write(reg_qctrl(5), 64'h0);
    ring_expect_error(1'b1, reg_qring(5), 64'h0000_0000_0000_1000, "Q_RING of size 0");
    ring_expect_error(1'b1, reg_qring(5), 64'h000D_0000_0000_1000, "Q_RING of size 13");
    ring_expect_read(reg_qring(5), qring[5], "Q_RING after rejected sizes");
    ring_expect_error(1'b1, REG_ID, 64'h1234, "write to ID");
    ring_expect_error(1'b1, REG_STATUS, 64'h1, "write to STATUS");
    ring_expect_error(1'b1, reg_qstatus(7), 64'hFFFF, "write to Q_STATUS");
    ring_expect_read(REG_ID, id_value(), "ID after a write");
    begin
      bit [15:0] unlisted [7];
      unlisted = '{16'h0002, 16'h00FF, 16'h0200, 16'h0FFF, 16'h1200, 16'h8000, 16'hFFFF};
      foreach (unlisted[i]) begin
        ring_expect_error(1'b0, unlisted[i], 64'h0, "read of an unlisted address");
        ring_expect_error(1'b1, unlisted[i], 64'hA5A5, "write to an unlisted address");
      end
    end
    ring_expect_read(reg_event(0), events[0], "event 0 after unlisted writes");
    slow_core_clock(0);

    // Q_RING while disabled but busy: a kernel still at its core
    ring_write(reg_qctrl(20), 64'h0);
    model.configure_ring(20, ring_base_of(20), 4);
    ring_write(reg_qring(20), {12'h0, 4'd4, ring_base_of(20)[47:6], 6'h0});
    model.configure_ctrl(20, 1'b1, 1'b0);
    ring_write(reg_qctrl(20), 64'h1);
    k = push(20, kernel_packet(20, 2, 1, 1, 1, 4, 4, 300));
    hold_kobj[k.pkt.kobj] = 1;
    wait_until_dispatched(k, 400, "busy queue");
    ring_write(reg_qctrl(20), 64'h0);
    ring_read(reg_qstatus(20), value);
    if (!value[34])
      fail($sformatf("queue 20 status %h: not busy with a kernel at its core", value));
    ring_expect_error(1'b1, reg_qring(20), 64'h0003_0000_0000_2000, "Q_RING while busy");
    release_kernel(k.pkt.kobj, cycle + 2);
    wait_finished(2000, "busy queue");
    model.configure_ctrl(20, 1'b0, 1'b0);
    ring_write(reg_qring(20), {12'h0, 4'd4, ring_base_of(20)[47:6], 6'h0});

    // Frames for other nodes and responses pass through
    forwarded = int'(ring_forwards);
    ring_wait_idle();
    ring_send(8'd1, 8'h01, reg_qfence(0), 64'h0000_0000_0000_1238);
    ring_send(8'd2, 8'h00, REG_ID, 64'h0);
    ring_send(8'd255, 8'h01, reg_event(3), 64'hDEAD);
    ring_send(8'd0, 8'h80, REG_ID, 64'h1111);
    ring_send(8'd7, 8'hC1, reg_event(3), 64'h0);
    ring_wait_idle();
    wait_ring_cycles(40);
    if (ring_forwards - forwarded != 5)
      fail($sformatf("%0d of 5 frames forwarded", ring_forwards - forwarded));
    if (ring_frames.size() != 0) begin
      fail("node answered a frame addressed to another node");
      ring_frames.delete();
    end
    ring_expect_read(reg_qfence(0), qfence[0], "Q_FENCE after a frame for another node");
    ring_expect_read(reg_event(3), events[3], "event 3 after a frame for another node");

    // Upstream response right behind our request
    ring_busy = 1;
    ring_send(8'd0, 8'h00, reg_event(5), 64'h0);
    ring_send(8'd0, 8'h80, reg_event(6), 64'h2222);
    wait_ring_cycles(ring_response_limit());
    if (ring_frames.size() != 1)
      fail($sformatf("%0d responses to one request behind a passing response", ring_frames.size()));
    else if (ring_frames[0][95:32] != events[5])
      fail($sformatf("response behind a passing frame carries %h", ring_frames[0][95:32]));
    ring_frames.delete();

    // A second request while the first is pending is dropped
    ring_send(8'd0, 8'h01, reg_qfence(1), 64'h0000_0000_00AB_C000);
    ring_send(8'd0, 8'h01, reg_qfence(1), 64'h0000_0000_00DE_F000);
    wait_ring_cycles(ring_response_limit());
    if (ring_frames.size() != 1)
      fail($sformatf("%0d responses to two requests sent back to back, expected 1", ring_frames.size()));
    ring_frames.delete();
    ring_busy = 0;
    ring_expect_read(reg_qfence(1), 64'h0000_0000_00AB_C000, "Q_FENCE after a dropped request");

    ring_race_trials();
    doorbell_index_trials();

    // Register access at each core period
    foreach (core_periods[i])
      ring_registers_at(core_periods[i]);
    change_core_period(period_ns);
    wait_sweep_done();
    ring_expect_read(REG_ID, id_value(), "ID back at the stated core period");
    model.final_check();
  endtask

  // Every bit of every queue's write index at 1 and at 0, from a doorbell
  // to Q_STATUS.  Each queue is disabled and sized to 4,096 entries, so a
  // write index up to 4,096 ahead of its read index is legal.  The model
  // is given no count, because a disabled queue fetches nothing.
  task automatic doorbell_index_trials();
    bit [63:0] status;
    bit [63:0] word;
    bit [12:0] read_index [NUM_QUEUES];
    bit [12:0] written;
    bit [12:0] ahead [3];
    int        waited;
    ahead = '{13'h0FFF, 13'h1000, 13'h0000};
    slow_core_clock(1);
    for (int q = 0; q < NUM_QUEUES; q++) begin
      model.configure_ctrl(q, 1'b0, 1'b0);
      ring_write(reg_qctrl(q), 64'h0);
      model.configure_ring(q, ring_base_of(q), 12);
      ring_write(reg_qring(q), {12'h0, 4'd12, ring_base_of(q)[47:6], 6'h0});
      ring_read(reg_qstatus(q), status);
      read_index[q] = status[12:0];
    end
    foreach (ahead[i]) begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        word        = noise_on ? rng.next64() : 64'h0;
        word[5:0]   = 6'(q);
        word[28:16] = read_index[q] + ahead[i];
        db_fifo.push_back(word);
        db_count_fifo.push_back(0);
      end
      waited = 0;
      while (db_fifo.size() != 0 && waited < 1000) begin
        @(posedge clk_core);
        waited++;
      end
      wait_cycles(4);
      for (int q = 0; q < NUM_QUEUES; q++) begin
        written = read_index[q] + ahead[i];
        ring_read(reg_qstatus(q), status);
        if (status[28:16] != written || status[12:0] != read_index[q])
          fail($sformatf("queue %0d status %h after a doorbell with write index %h, read index %h",
                         q, status, written, read_index[q]));
      end
    end
    slow_core_clock(0);
  endtask

  // A ring write of Q_FENCE meets the fence's wait-value write on the
  // same u_qctx row, and neither may be lost.  Queues 25 to 28 block
  // first and hold the watch list, so that queue 24 is released by
  // re-checks, which read the wait value back from u_qctx.
  task automatic ring_race_trials();
    hws_entry  fence;
    hws_entry  held;
    bit [47:0] addr;
    bit [63:0] wait_value;
    bit [63:0] status;
    int        q;
    int        first_doorbell;
    for (int b = 25; b < 29; b++) begin
      ring_write(reg_qctrl(b), 64'h0);
      model.configure_ring(b, ring_base_of(b), 4);
      ring_write(reg_qring(b), {12'h0, 4'd4, ring_base_of(b)[47:6], 6'h0});
      model.configure_ctrl(b, 1'b1, 1'b0);
      ring_write(reg_qctrl(b), 64'h1);
      host_auto_ring[b] = 0;
      void'(push(b, fence_packet(52, model.expected_event(52) + 64'd1)));
      ring_queue(b);
      wait_cycles(40);
      ring_read(reg_qstatus(b), status);
      if (!status[32])
        fail($sformatf("queue %0d status %h: not blocked on its fence", b, status));
    end

    q = 24;
    ring_write(reg_qctrl(q), 64'h0);
    model.configure_ring(q, ring_base_of(q), 6);
    ring_write(reg_qring(q), {12'h0, 4'd6, ring_base_of(q)[47:6], 6'h0});
    model.configure_fence(q, fence_addr_of(q));
    ring_write(reg_qfence(q), {16'h0, fence_addr_of(q)});
    model.configure_ctrl(q, 1'b1, 1'b1);
    ring_write(reg_qctrl(q), 64'h3);
    host_auto_ring[q] = 0;

    // The Q_FENCE write reaches the queue context about 15 ring cycles
    // and 7 core cycles after it is sent, and the fence writes its wait
    // value about 33 core cycles after its doorbell. The doorbell steps
    // across that meeting in twelve trials, 3 core cycles apart.
    first_doorbell = ring_in_core_cycles(14.5) + 7 - 33 - 15;
    for (int trial = 0; trial < 12; trial++) begin
      wait_value = model.expected_event(50) + 64'd10;
      fence = push(q, fence_packet(50, wait_value));
      held  = push(q, kernel_packet(q, 1, 1, 1, 1, 4, 4, 51));
      addr  = fence_addr_of(q) + 48'(64 * (trial + 1));
      model.configure_fence(q, addr);
      fork
        ring_write(reg_qfence(q), {16'h0, addr});
        begin
          wait_cycles(first_doorbell + 3 * trial);
          ring_queue(q);
        end
      join
      ring_expect_read(reg_qfence(q), {16'h0, addr}, "Q_FENCE racing a wait-value write");
      model.write_event(50, wait_value - 1);
      ring_write(reg_event(50), wait_value - 1);
      wait_cycles(40);
      if (held.dispatched != 0)
        fail("wait value lost to a racing Q_FENCE write: fence released early");
      model.write_event(50, wait_value);
      ring_write(reg_event(50), wait_value);
      wait_queue_finished(q, 2000, "ring race");
    end

    model.write_event(52, model.expected_event(52) + 64'd1);
    ring_write(reg_event(52), model.expected_event(52));
    wait_finished(2000, "watch list release");
  endtask

  // ================================================================
  // Resets alone and together (resets)
  // ================================================================
  bit     trickle_on;
  longint trickle_sent;

  task automatic trickle();
    int q;
    while (trickle_on) begin
      wait_cycles(6);
      if (rst_core_n === 1'b1 && core_live > 4 && trickle_on) begin
        q = rng.below(8);
        if (model.queues[q].enabled && host_pending[q].size() < 4) begin
          void'(push_four(q, rng.below(4), 64 + q));
          trickle_sent++;
        end
      end
    end
  endtask

  bit ring_loop_on;
  int ring_loop_no_response;

  task automatic ring_loop();
    bit [63:0] rdata;
    bit        error;
    bit        got;
    while (ring_loop_on) begin
      ring_access(1'b0, reg_qstatus(rng.below(8)), 64'h0, rdata, error, got, 1'b1);
      if (!got && rst_ring_n === 1'b1)
        ring_loop_no_response++;
      wait_ring_cycles(1 + rng.below(3));
    end
  endtask

  task automatic traffic_queues(int count, int log2);
    slow_core_clock(1);
    for (int q = 0; q < count; q++) begin
      host_auto_ring[q] = 1;
      setup_queue(q, log2, 1'b1);
    end
    slow_core_clock(0);
  endtask

  // Core reset of the minimum length, now or just after a core edge
  task automatic core_reset_now();
    rst_core_n = 1'b0;
    #(core_reset_min_ns());
    rst_core_n = 1'b1;
  endtask

  task automatic core_reset_pulse();
    @(posedge clk_core);
    #0.3;
    core_reset_now();
  endtask

  task automatic ring_reset_pulse(real low_ns);
    @(posedge clk_ring);
    #1.1;
    rst_ring_n = 1'b0;
    #(low_ns);
    rst_ring_n = 1'b1;
  endtask

  // Transfer length in ring cycles, from the request's first byte to the
  // response's last
  int transfer_cycles;

  task automatic measure_transfer();
    bit [63:0] rdata;
    bit        error;
    bit        got;
    longint    begin_cycle;
    ring_wait_idle();
    begin_cycle = ring_cycle;
    ring_access(1'b0, REG_ID, 64'h0, rdata, error, got);
    transfer_cycles = int'(ring_cycle - begin_cycle);
    $display("bench: ring transfer takes %0d ring cycles", transfer_cycles);
  endtask

  // The core reset clears the echo a core edge after it falls, and the
  // toggle only once the node has seen the core reset, up to four ring
  // edges later. A request whose start (the second edge after its byte 0
  // is driven) falls in that window finds them apart and is dropped.
  function automatic bit start_after_core_reset(longint reset_edge);
    longint start_edge;
    start_edge = ring_request_end - 9;
    return ring_request_end >= 0 && reset_edge < start_edge && reset_edge >= start_edge - 4;
  endfunction

  // Q_FENCE after an access cut by a reset: a write answered without
  // error has landed, any other write has landed whole or not at all,
  // and a read of ID leaves it alone
  function automatic void check_cut_write(string what, bit write, bit got, bit error,
                                          bit [63:0] old_value, bit [63:0] new_value, bit [63:0] now_value);
    if (write && got && !error && now_value != new_value)
      fail($sformatf("%s: answered without error but Q_FENCE reads %h, written %h", what, now_value, new_value));
    else if (!write && now_value != old_value)
      fail($sformatf("%s: Q_FENCE changed by a read of ID, %h from %h", what, now_value, old_value));
    else if (now_value != old_value && now_value != new_value)
      fail($sformatf("%s: Q_FENCE reads %h, neither %h nor %h", what, now_value, old_value, new_value));
  endfunction

  // fence_value holds Q_FENCE of queue 5 as last read, which no reset
  // changes, and is left at the value read after the reset.
  task automatic reset_in_transfer(input bit core_side, input int at, inout bit [63:0] fence_value);
    bit [63:0] old_value;
    bit [63:0] new_value;
    bit [63:0] rdata;
    bit [63:0] now_value;
    bit        error;
    bit        got;
    longint    reset_edge;
    old_value = fence_value;
    new_value = random_fence();
    got   = 0;
    error = 0;
    ring_request_end = -1;
    fork
      ring_access(1'b1, reg_qfence(5), new_value, rdata, error, got, 1'b1);
      begin
        wait_ring_cycles(at);
        #0.7;
        reset_edge = ring_cycle;
        if (core_side) begin
          core_reset_now();
        end else begin
          rst_ring_n = 1'b0;
          #20.0;
          rst_ring_n = 1'b1;
        end
      end
    join
    ring_wait_idle();

    if (core_side && !got && !start_after_core_reset(reset_edge))
      fail($sformatf("core reset at ring cycle %0d of a transfer: no response", at));
    wait_ring_cycles(2);
    ring_frames.delete();
    if (core_side)
      wait_cycles(20);
    ring_read_settled(reg_qfence(5), now_value, $sformatf("reset at ring cycle %0d", at));
    check_cut_write($sformatf("reset at ring cycle %0d", at), 1'b1, got, error, old_value, new_value, now_value);
    fence_value = now_value;
  endtask

  // Called while rst_ring_n is low.  The frame's first byte is on ring_in
  // in the second ring cycle after the release, the first that may carry it.
  task automatic ring_frame_after_reset(string what);
    bit [95:0]  frame;
    int         waited;
    ring_frames.delete();
    ring_busy    = 1;
    ring_keep_tx = 1;
    ring_send(8'h00, 8'h00, REG_ID, 64'h0);
    wait (rst_ring_n === 1'b1);
    waited = 0;
    while (ring_frames.size() == 0 && waited < 400) begin
      @(posedge clk_ring);
      waited++;
    end
    ring_keep_tx = 0;
    if (ring_frames.size() == 0)
      fail($sformatf("%s: no response to a frame in the second ring cycle after the reset", what));
    else begin
      frame = ring_frames.pop_front();
      if (frame != {id_value(), REG_ID, 8'h80, 8'h00})
        fail($sformatf("%s: response %h to a read of ID in the second ring cycle after the reset", what, frame));
    end
    ring_frames.delete();
    ring_busy = 0;
  endtask

  // With clk_core at 100 ns the core takes its next request 200 to 300 ns
  // after the echo of the last one, longer than the ring needs for the
  // response and the next request.
  task automatic ring_slow_core_trials();
    bit [63:0] first;
    bit [63:0] second;
    int        waited;
    first  = 64'hA5C3_0F1E_7D2B_4896;
    second = 64'h1234_5678_9ABC_DEF0;
    model.write_event(90, first);
    ring_write(reg_event(90), first);
    model.write_event(91, second);
    ring_write(reg_event(91), second);

    core_period_ns = 100.0;
    wait_cycles(2);

    // Requests right behind a response
    ring_expect_read(reg_event(90), first, "first of two reads with a slow core");
    ring_expect_read(reg_event(91), second, "read behind a response with a slow core");
    ring_expect_read(REG_ID, id_value(), "ID behind a response with a slow core");

    // Ring reset as the response starts, a frame right behind it
    ring_wait_idle();
    ring_busy = 1;
    ring_frames.delete();
    ring_send(8'h00, 8'h00, reg_event(90), 64'h0);
    waited = 0;
    while (ring_partial.size() == 0 && waited < 400) begin
      @(posedge clk_ring);
      waited++;
    end
    if (ring_partial.size() == 0)
      fail("slow core: no response to a read of event 90");
    fork
      ring_reset_pulse(20.0);
      begin
        wait (rst_ring_n === 1'b0);
        ring_frame_after_reset("ring reset with the acknowledge still high");
      end
    join

    ring_reset_in_slow_access();

    core_period_ns = period_ns;
    wait_cycles(20);
    ring_expect_read(reg_event(91), second, "event 91 after the slow-core trials");
  endtask

  // A ring reset is swept across a write of Q_FENCE of queue 40 at a core
  // period between the ones that the crossing phases use (38 ns unless
  // +slow_access_ns gives another), with a frame right behind each reset.
  task automatic ring_reset_in_slow_access();
    real access_ns;
    real previous_ns;
    previous_ns = core_period_ns;
    if (!$value$plusargs("slow_access_ns=%f", access_ns))
      access_ns = 38.0;
    core_period_ns = access_ns;
    wait_cycles(2);
    ring_reset_sweep($sformatf("clk_core %0.0f ns", access_ns), 40, 92);
    core_period_ns = previous_ns;
    wait_cycles(2);
  endtask

  bit        in_flight_got;
  bit        in_flight_error;
  bit [63:0] in_flight_value;

  task automatic test_resets();
    hws_entry  k;
    bit [63:0] value;
    bit [63:0] fence_value;
    longint    released;
    read_latency = 20;
    core_latency = 40;
    credit_delay = 8;
    start_block(1'b1);
    traffic_queues(8, 5);
    ring_write(reg_qfence(5), {16'h0, fence_addr_of(5)});

    // Core reset alone, in traffic, with a ring access waiting on the core
    trickle_on   = 1;
    ring_loop_on = 1;
    ring_loop_no_response = 0;
    fork
      trickle();
      ring_loop();
    join_none
    wait_cycles(1500);
    if (model.dispatch_count == 0)
      fail("resets: no traffic before the core reset");
    trickle_on   = 0;
    ring_loop_on = 0;
    wait (!ring_busy);
    in_flight_got = 0;
    fork
      ring_access(1'b0, reg_qstatus(1), 64'h0, in_flight_value, in_flight_error, in_flight_got, 1'b1);
    join_none
    wait_ring_cycles(15);
    core_reset_pulse();

    // A doorbell to the disabled queue in the first cycle after it, then
    // STATUS inside the sweep and the enable; the signal behind them may
    // land while the sweep still runs
    read_latency = 2;
    released = cycle;
    host_auto_ring[0] = 0;
    void'(push(0, signal_packet(3)));
    void'(push_four(0, 1, 4));
    ring_doorbell(0, 2);
    wait (!ring_busy);
    if (!in_flight_got)
      fail("ring access waiting on the core got no response across the core reset");
    ring_read(REG_STATUS, value);
    check_in_sweep("STATUS read during the sweep");
    if (!value[0])
      fail($sformatf("STATUS %h: clearing sweep not running %0d cycles after the core reset", value, cycle - released));
    model.configure_ctrl(0, 1'b1, 1'b1);
    ring_write(reg_qctrl(0), 64'h3);
    wait_finished(3000, "after core reset");
    ring_expect_read(reg_event(3), 64'h1, "signal right after the core reset");
    ring_expect_read(reg_event(64), 64'h0, "event cleared by the sweep");
    if (ring_loop_no_response != 0)
      fail($sformatf("%0d ring accesses ended without a response across the core reset", ring_loop_no_response));
    read_latency = 20;

    // Credits and core counts are whole again after a reset in traffic
    k = push(0, kernel_packet(0, model.num_cores, 1, 1, CORE_WAVES, CORE_REGS, CORE_LDS, 5));
    hold_kobj[k.pkt.kobj] = 1;
    ring_queue(0);
    wait_until_dispatched(k, 400, "cores after the core reset");
    wait_cycles(100);
    if (k.dispatched != k.total)
      fail($sformatf("after the core reset only %0d of %0d cores took a full-core workgroup", k.dispatched, k.total));
    release_kernel(k.pkt.kobj, cycle + 2);
    wait_finished(2000, "cores after the core reset");
    credit_delay = 40;
    start_credit_check();
    for (int i = 0; i < 4; i++)
      void'(push(0, kernel_packet(0, 4, 4, 1, 1, 4, 4, 6)));
    ring_queue(0);
    wait_finished(3000, "credits after the core reset");
    stop_credit_check();
    credit_delay = 8;

    // Core reset with every core full
    k = push(0, kernel_packet(0, model.num_cores, 1, 1, CORE_WAVES, CORE_REGS, CORE_LDS, 73));
    hold_kobj[k.pkt.kobj] = 1;
    ring_queue(0);
    wait_all_dispatched(k, 600, "cores full before a core reset");
    core_reset_pulse();
    model.configure_ctrl(0, 1'b1, 1'b1);
    ring_write(reg_qctrl(0), 64'h3);
    k = push(0, kernel_packet(0, model.num_cores, 1, 1, CORE_WAVES, CORE_REGS, CORE_LDS, 74));
    hold_kobj[k.pkt.kobj] = 1;
    ring_queue(0);
    wait_all_dispatched(k, 600, "cores after a core reset with every core full");
    release_kernel(k.pkt.kobj, cycle + 2);
    wait_finished(2000, "cores after a core reset with every core full");

    // Core reset with the ring idle, then an event read and an event
    // write, each in a sweep of its own. Two accesses outlast one sweep
    // at the stated period.
    core_reset_pulse();
    wait_ring_cycles(6);
    event_access_in_sweep(1'b0, 3, 64'h0, "event read during the sweep");
    core_reset_pulse();
    wait_ring_cycles(6);
    event_access_in_sweep(1'b1, 3, 64'h55, "event write during the sweep");
    wait_sweep_done();
    ring_expect_read(reg_event(3), 64'h0, "event after a write rejected in the sweep");

    // Ring reset alone, in traffic
    for (int q = 0; q < 8; q++)
      model.configure_ctrl(q, 1'b1, 1'b1);
    for (int q = 0; q < 8; q++)
      ring_write(reg_qctrl(q), 64'h3);
    trickle_on   = 1;
    ring_loop_on = 1;
    fork
      trickle();
      ring_loop();
    join_none
    wait_cycles(800);
    k = push(1, kernel_packet(1, 1, 1, 1, 1, 4, 4, 70));
    hold_kobj[k.pkt.kobj] = 1;
    wait_until_dispatched(k, 600, "ring reset");
    trickle_on   = 0;
    ring_loop_on = 0;
    ring_reset_pulse(20.0);
    void'(push(2, kernel_packet(2, 2, 1, 1, 1, 4, 4, 71)));
    release_kernel(k.pkt.kobj, cycle + 1);
    wait (!ring_busy);
    ring_frames.delete();
    ring_expect_read(REG_ID, id_value(), "first ring access after the ring reset");
    wait_finished(4000, "after ring reset");
    model.final_check();

    // Ring reset alone with the ring idle, a frame right behind it
    fork
      ring_reset_pulse(20.0);
      begin
        wait (rst_ring_n === 1'b0);
        ring_frame_after_reset("ring reset");
      end
    join

    // Ring node against a slow core clock
    ring_slow_core_trials();

    // Both together, at their minimum lengths
    fork
      begin
        @(posedge clk_core);
        #0.3;
        core_reset_now();
      end
      begin
        @(posedge clk_ring);
        #2.2;
        rst_ring_n = 1'b0;
        #20.0;
        rst_ring_n = 1'b1;
      end
      begin
        wait (rst_ring_n === 1'b0);
        ring_frame_after_reset("both resets");
      end
    join
    host_auto_ring[3] = 0;
    void'(push(3, kernel_packet(3, 3, 1, 1, 1, 4, 4, 72)));
    ring_doorbell(3, 1);
    model.configure_ctrl(3, 1'b1, 1'b0);
    ring_write(reg_qctrl(3), 64'h1);
    wait_finished(3000, "after both resets");
    ring_expect_read(reg_event(72), 64'h1, "event after both resets");
    model.final_check();

    // A reset in each cycle of a ring transfer
    measure_transfer();
    ring_read(reg_qfence(5), fence_value);
    for (int at = 0; at <= transfer_cycles + 1; at++)
      reset_in_transfer(1'b1, at, fence_value);
    for (int at = 0; at <= transfer_cycles + 1; at++)
      reset_in_transfer(1'b0, at, fence_value);

    // Crossing cases at each core period
    foreach (core_periods[i])
      crossing_resets_at(core_periods[i]);
    change_core_period(period_ns);
    wait_sweep_done();

    // Traffic after all of it
    traffic_queues(4, 4);
    for (int q = 0; q < 4; q++)
      for (int i = 0; i < 6; i++)
        void'(push_four(q, i, 80 + q));
    wait_finished(4000, "after the transfer resets");
    check_slots_free(0, 4, "resets");
    model.final_check();
  endtask

  // ================================================================
  // Ring crossing at other core periods (ring, resets)
  // ================================================================

  // Two core edges, and never under 40 ns
  function automatic real core_reset_min_ns();
    return 2.0 * core_period_ns > 40.0 ? 2.0 * core_period_ns : 40.0;
  endfunction

  // The clock stops low at the end of a cycle and restarts at the new
  // period under a core reset, so that nothing started at the old period
  // runs on. Traffic must be finished before.
  task automatic change_core_period(real ns);
    wait (!ring_busy);
    ring_wait_idle();
    core_clock_hold = 1;
    wait (core_clock_stopped);
    rst_core_n     = 1'b0;
    core_period_ns = ns;
    #2.0;
    core_clock_hold = 0;
    #(0.3 + core_reset_min_ns());
    rst_core_n = 1'b1;
    $display("bench: clk_core at %0.3f ns from %0.1f ns", ns, $realtime);
  endtask

  // Counted from the end of the core reset, past the 256 cycles of the
  // sweep and the reset synchronizer
  task automatic wait_sweep_done();
    while (core_live < SWEEP_CYCLES + 44)
      @(posedge clk_core);
  endtask

  // Ring cycles of one Q_FENCE write, from its first byte to the last
  // byte of the response
  task automatic measure_write(int q, inout bit [63:0] value, output int cycles);
    bit [63:0] rdata;
    bit        error;
    bit        got;
    longint    begin_cycle;
    ring_wait_idle();
    begin_cycle = ring_cycle;
    value = random_fence();
    ring_access(1'b1, reg_qfence(q), value, rdata, error, got);
    cycles = int'(ring_cycle - begin_cycle);
  endtask

  // ----------------------------------------------------------------
  // Register access at one core period (ring)
  // ----------------------------------------------------------------
  task automatic ring_registers_at(real ns);
    bit [63:0] value;
    bit [63:0] qring [4];
    bit [63:0] qfence [4];
    bit [63:0] events [4];
    int        queues [4];
    int        numbers [4];
    string     at;
    at = $sformatf("clk_core %0.3f ns", ns);
    change_core_period(ns);

    // First accesses. The first may find the core still in reset and end
    // with an error. An event read follows where it can still meet the
    // sweep, which is at the slow periods.
    begin
      bit error;
      bit got;
      ring_access(1'b0, REG_ID, 64'h0, value, error, got);
      if (got && !error && value != id_value())
        fail($sformatf("%s: ID reads %h right after the core reset", at, value));
    end
    ring_expect_read(REG_ID, id_value(), {"ID after the core reset, ", at});
    ring_read(REG_STATUS, value);
    if (value[63:1] != 0)
      fail($sformatf("%s: STATUS %h after a core reset", at, value));
    if (core_live + ring_in_core_cycles(20) + REQUEST_TAKE_CYCLES <= SWEEP_CYCLES)
      event_access_in_sweep(1'b0, 9, 64'h0, {"event read in the sweep, ", at});
    wait_sweep_done();

    // Queue registers of four queues
    for (int i = 0; i < 4; i++) begin
      queues[i] = 8 * i + rng.below(8);
      qring[i]  = {12'h0, 4'(1 + rng.below(12)), 42'(rng.next64()), 6'h0};
      qfence[i] = random_fence();
      model.configure_ring(queues[i], qring[i][47:0], int'(qring[i][51:48]));
      ring_write(reg_qring(queues[i]), qring[i]);
      ring_write(reg_qfence(queues[i]), qfence[i]);
      ring_write(reg_qctrl(queues[i]), 64'h2);
    end
    for (int i = 0; i < 4; i++) begin
      ring_expect_read(reg_qring(queues[i]), qring[i], {"Q_RING, ", at});
      ring_expect_read(reg_qfence(queues[i]), qfence[i], {"Q_FENCE, ", at});
      ring_expect_read(reg_qctrl(queues[i]), 64'h2, {"Q_CTRL, ", at});
      ring_expect_read(reg_qstatus(queues[i]), 64'h0, {"Q_STATUS, ", at});
      ring_write(reg_qctrl(queues[i]), 64'h0);
    end

    // Events of both banks
    for (int i = 0; i < 4; i++) begin
      numbers[i] = 2 * rng.below(256) + i % 2;
      events[i]  = rng.next64();
      model.write_event(numbers[i], events[i]);
      ring_write(reg_event(numbers[i]), events[i]);
    end
    for (int i = 0; i < 4; i++)
      ring_expect_read(reg_event(numbers[i]), events[i], {"EVENT, ", at});

    // Rejected accesses
    ring_expect_error(1'b1, REG_ID, 64'h1234, {"write to ID, ", at});
    ring_expect_error(1'b0, 16'h0200, 64'h0, {"read of an unlisted address, ", at});
    ring_expect_error(1'b1, reg_qring(queues[0]), 64'h000D_0000_0000_1000, {"Q_RING of size 13, ", at});
    ring_expect_read(reg_qring(queues[0]), qring[0], {"Q_RING after a rejected write, ", at});

    ring_pending_trials(at, queues[1], numbers[2]);
    passing_frame_trials(at, queues[2], numbers[3]);
  endtask

  // A second request while the first is pending is dropped, and frames
  // for other nodes pass while it waits on the core
  task automatic ring_pending_trials(string at, int q, int e);
    bit [63:0] first;
    bit [63:0] value;
    first = random_fence();
    ring_wait_idle();
    ring_busy = 1;
    ring_frames.delete();
    ring_send(8'd0, 8'h01, reg_qfence(q), first);
    ring_send(8'd0, 8'h01, reg_qfence(q), random_fence());
    wait_ring_cycles(ring_response_limit());
    if (ring_frames.size() != 1)
      fail($sformatf("%s: %0d responses to two requests sent back to back, expected 1", at, ring_frames.size()));
    else if (!response_matches(ring_frames[0], 1'b1, reg_qfence(q), first) || ring_frames[0][14])
      fail($sformatf("%s: response %h to the first of two requests", at, ring_frames[0]));
    ring_frames.delete();
    ring_busy = 0;
    ring_expect_read(reg_qfence(q), first, {"Q_FENCE after a dropped request, ", at});

    value = model.expected_event(e);
    ring_wait_idle();
    ring_busy = 1;
    ring_send(8'd0, 8'h00, reg_event(e), rng.next64());
    ring_send(8'd3, 8'h01, reg_event(e), rng.next64());
    ring_send(8'd0, 8'h81, reg_event(e), rng.next64());
    wait_ring_cycles(ring_response_limit());
    if (ring_frames.size() != 1)
      fail($sformatf("%s: %0d responses to a read with two frames passing", at, ring_frames.size()));
    else if (!response_matches(ring_frames[0], 1'b0, reg_event(e), value) || ring_frames[0][14])
      fail($sformatf("%s: response %h to a read of event %0d with frames passing, event holds %h",
                     at, ring_frames[0], e, value));
    ring_frames.delete();
    ring_busy = 0;
    ring_expect_read(reg_event(e), value, {"event after a read with a passing write, ", at});
  endtask

  // A request whose toggle is already flipped when a ring reset cuts it
  // stays open at the core while the node is idle again. Frames for
  // other nodes that pass then must not change its held fields.
  task automatic passing_frame_trials(string at, int q, int e);
    bit [63:0] old_value;
    bit [63:0] new_value;
    bit [63:0] event_value;
    bit [63:0] value;
    bit [63:0] noise;
    for (int trial = 0; trial < 2; trial++) begin
      bit write;
      write       = trial == 0;
      old_value   = random_fence();
      new_value   = random_fence();
      noise       = rng.next64() | 64'h1;
      ring_write(reg_qfence(q), old_value);
      event_value = model.expected_event(e);
      ring_wait_idle();
      ring_busy = 1;
      ring_frames.delete();
      ring_request_end = -1;
      if (write)
        ring_send(8'd0, 8'h01, reg_qfence(q), new_value);
      else
        ring_send(8'd0, 8'h00, reg_event(e), noise);
      wait (ring_request_end >= 0);
      // Reset in the cycle after the request edge
      wait_ring_edge(ring_request_end + 3);
      #0.6;
      rst_ring_n = 1'b0;
      ring_keep_tx = 1;
      ring_send(8'd2, write ? 8'h00 : 8'h01, write ? reg_event(e) : reg_qfence(q), noise);
      #20.0;
      rst_ring_n = 1'b1;
      ring_wait_idle();
      ring_keep_tx = 0;
      wait_cycles(40);
      ring_frames.delete();
      ring_busy = 0;
      ring_read_settled(reg_qfence(q), value, {"Q_FENCE after a frame passed an open access, ", at});
      if (value != (write ? new_value : old_value))
        fail($sformatf("%s: %s cut by a ring reset after its request, frame for another node behind: Q_FENCE reads %h, expected %h",
                       at, write ? "write" : "read of an event", value, write ? new_value : old_value));
      ring_read_settled(reg_event(e), value, {"event after a frame passed an open access, ", at});
      if (value != event_value)
        fail($sformatf("%s: %s cut by a ring reset after its request, frame for another node behind: event %0d reads %h, expected %h",
                       at, write ? "write" : "read of an event", e, value, event_value));
    end
  endtask

  // ----------------------------------------------------------------
  // Ring reset in every ring cycle of a write (resets)
  // ----------------------------------------------------------------
  // The write takes effect exactly when the reset falls after the
  // request edge, the second edge after the one that samples byte 11. The
  // frame behind the reset is answered as its own, or dropped while the
  // write is still open at the core.
  task automatic ring_reset_sweep(string at, int q, int e);
    bit [63:0] old_value;
    bit [63:0] new_value;
    bit [63:0] now_value;
    bit [63:0] event_value;
    bit [63:0] behind_value;
    bit [95:0] frame;
    bit        got;
    bit        behind_write;
    bit        applies;
    int        length;
    int        dropped;
    measure_write(q, old_value, length);
    $display("bench: %s: Q_FENCE write takes %0d ring cycles", at, length);
    dropped = 0;
    for (int start = 0; start <= length + 1; start++) begin
      string what;
      what         = $sformatf("%s: ring reset %0d ring cycles into a write", at, start);
      new_value    = random_fence();
      behind_value = rng.next64();
      behind_write = start % 2 == 0;
      event_value  = model.expected_event(e);
      ring_wait_idle();
      ring_busy = 1;
      ring_frames.delete();
      ring_request_end = -1;
      ring_send(8'h00, 8'h01, reg_qfence(q), new_value);
      wait_ring_cycles(start);
      #0.7;
      rst_ring_n = 1'b0;
      applies = ring_request_end >= 0 && ring_cycle >= ring_request_end + 3;
      fork
        begin
          #20.0;
          rst_ring_n = 1'b1;
        end
        begin
          ring_tx.delete();
          ring_request_behind_reset(behind_write, reg_event(e), behind_value, 2 * length + 100, got, frame);
        end
      join
      if (got) begin
        if (!response_matches(frame, behind_write, reg_event(e), behind_write ? behind_value : event_value))
          fail($sformatf("%s: response %h to the %s of event %0d behind it", what, frame,
                         behind_write ? "write" : "read", e));
        else if (frame[14])
          fail($sformatf("%s: error response to the frame behind it", what));
        else if (behind_write) begin
          model.write_event(e, behind_value);
          event_value = behind_value;
        end
      end else if (!applies)
        fail($sformatf("%s (before its request edge): the frame behind the reset was dropped", what));
      else
        dropped++;
      wait_cycles(16);
      ring_read_settled(reg_qfence(q), now_value, what);
      if (now_value != (applies ? new_value : old_value))
        fail($sformatf("%s (%s its request edge): Q_FENCE reads %h, written %h, before %h", what,
                       applies ? "after" : "before", now_value, new_value, old_value));
      ring_read_settled(reg_event(e), now_value, what);
      if (now_value != event_value)
        fail($sformatf("%s: event %0d reads %h, expected %h, the frame behind the reset %s", what, e, now_value,
                       event_value, got ? "answered" : "dropped"));
      old_value = applies ? new_value : old_value;
      if (now_value != event_value)
        model.write_event(e, now_value);
    end
    $display("bench: %s: %0d of %0d frames behind a ring reset dropped", at, dropped, length + 2);
  endtask

  // ----------------------------------------------------------------
  // Core reset in the middle of a write (resets)
  // ----------------------------------------------------------------
  // A reset that falls less than a core period after the request edge
  // finds the request still in the core's synchronizer, so that write
  // must end with an error and leave Q_FENCE alone. At the slow core
  // periods that holds for a reset one ring cycle after the request edge.
  // Later ones may end either way, but never with a partial write.
  task automatic core_reset_in_write(string at, int q, int after);
    bit [63:0] old_value;
    bit [63:0] new_value;
    bit [63:0] rdata;
    bit [63:0] now_value;
    bit        error;
    bit        got;
    bit        early;
    string     what;
    what  = $sformatf("%s: core reset %0d ring cycles after the request edge of a write", at, after);
    early = real'(after) * ring_period_ns + 0.7 < core_period_ns;
    ring_read(reg_qfence(q), old_value);
    new_value = random_fence();
    ring_request_end = -1;
    fork
      ring_access(1'b1, reg_qfence(q), new_value, rdata, error, got, 1'b1);
      begin
        wait (ring_request_end >= 0);
        wait_ring_edge(ring_request_end + 3 + after);
        #0.6;
        core_reset_now();
      end
    join
    if (!got)
      fail({what, ": no response"});
    else if (!error && early)
      fail({what, ": no error"});
    wait_cycles(40);
    ring_read(reg_qfence(q), now_value);
    check_cut_write(what, 1'b1, got, error, old_value, new_value, now_value);
    if (early && now_value != old_value)
      fail($sformatf("%s: Q_FENCE reads %h, expected %h unchanged", what, now_value, old_value));
  endtask

  // ----------------------------------------------------------------
  // Requests around the end of a core reset (resets)
  // ----------------------------------------------------------------
  // The request edge is placed offset ring cycles after the release.
  // Each request must be answered, with an error while the node still
  // sees the core in reset.
  task automatic request_at_core_release(string at, int q, int offset);
    bit [63:0] old_value;
    bit [63:0] new_value;
    bit [63:0] rdata;
    bit [63:0] now_value;
    bit        error;
    bit        got;
    bit        write;
    longint    send_edge;
    string     what;
    what  = $sformatf("%s: request edge %0d ring cycles after the core reset ends", at, offset);
    write = offset % 2 != 0;
    ring_read(reg_qfence(q), old_value);
    new_value = random_fence();
    ring_wait_idle();
    rst_core_n = 1'b0;
    #(core_reset_min_ns());

    // A frame sent 0.1 ns after edge x has its request edge at x + 15
    @(posedge clk_ring);
    #0.1;
    if (offset > 15) begin
      #0.6;
      rst_core_n = 1'b1;
      wait_ring_cycles(offset - 15);
      #0.1;
    end
    send_edge = ring_cycle;
    fork
      ring_access(write, write ? reg_qfence(q) : REG_ID, new_value, rdata, error, got, 1'b1);
      if (offset <= 15) begin
        wait_ring_cycles(15 - offset);
        #0.6;
        rst_core_n = 1'b1;
      end
    join
    if (ring_request_end != send_edge + 12)
      fail($sformatf("%s: byte 11 driven at ring edge %0d, expected %0d", what, ring_request_end, send_edge + 12));
    if (!got)
      fail({what, ": no response"});
    else if (!write && !error && rdata != id_value())
      fail($sformatf("%s: ID reads %h", what, rdata));
    wait_cycles(20);
    ring_read(reg_qfence(q), now_value);
    check_cut_write(what, write, got, error, old_value, new_value, now_value);
    if (write && got && error && now_value != old_value)
      fail($sformatf("%s: error response but Q_FENCE reads %h, was %h", what, now_value, old_value));
  endtask

  // ----------------------------------------------------------------
  // Minimum resets from a random state (resets)
  // ----------------------------------------------------------------
  // A random access is cut at a random time by the ring reset, the core
  // reset or both, each held for its minimum. The access ends as its own
  // answer or none, a write lands whole or not at all, and the block
  // answers the next requests.
  task automatic minimum_reset_trial(string at, int q, int kind);
    bit [63:0] old_value;
    bit [63:0] new_value;
    bit [63:0] rdata;
    bit [63:0] now_value;
    bit        error;
    bit        got;
    bit        write;
    real       delay_ns;
    real       skew_ns;
    longint    reset_edge;
    string     what;
    write     = rng.chance(50);
    delay_ns  = real'(rng.below(20000)) / 20000.0 * (60.0 * ring_period_ns + 4.0 * core_period_ns);
    skew_ns   = real'(rng.below(2000)) / 100.0 - 10.0;
    what      = $sformatf("%s: %s reset %0.2f ns into a %s", at, kind == 0 ? "ring" : kind == 1 ? "core" : "both",
                          delay_ns, write ? "write" : "read");
    ring_read(reg_qfence(q), old_value);
    new_value = random_fence();
    ring_request_end = -1;
    fork
      ring_access(write, write ? reg_qfence(q) : REG_ID, new_value, rdata, error, got, 1'b1);
      begin
        #(delay_ns);
        reset_edge = ring_cycle;
        if (kind != 1)
          fork
            begin
              rst_ring_n = 1'b0;
              #20.0;
              rst_ring_n = 1'b1;
            end
          join_none
        if (kind == 2 && skew_ns > 0.0)
          #(skew_ns);
        if (kind != 0) begin
          core_reset_now();
        end
        #25.0;
      end
    join
    if (got && !error && !write && rdata != id_value())
      fail($sformatf("%s: ID reads %h", what, rdata));
    if (!got && kind == 1 && !start_after_core_reset(reset_edge))
      fail({what, ": no response across a core reset alone"});
    wait_cycles(40);
    ring_frames.delete();
    ring_read_settled(reg_qfence(q), now_value, what);
    check_cut_write(what, write, got, error, old_value, new_value, now_value);
    ring_expect_read(REG_ID, id_value(), {what, ", then ID"});
  endtask

  // Every crossing case of the resets run at one core period
  task automatic crossing_resets_at(real ns);
    string at;
    int    length;
    int    last;
    at = $sformatf("clk_core %0.3f ns", ns);
    change_core_period(ns);
    wait_sweep_done();
    for (int q = 42; q < 45; q++)
      ring_write(reg_qfence(q), random_fence());
    ring_reset_sweep(at, 41, 9);
    core_reset_in_write(at, 42, 1);
    core_reset_in_write(at, 42, 3 + int'(2.0 * ns / ring_period_ns));
    core_reset_in_write(at, 42, 6 + int'(6.0 * ns / ring_period_ns));
    last = 6 + int'(3.0 * ns / ring_period_ns);
    for (int offset = -3; offset <= last; offset += 1 + last / 12)
      request_at_core_release(at, 43, offset);
    for (int trial = 0; trial < 24; trial++)
      minimum_reset_trial(at, 44, trial % 3);
  endtask

  // ================================================================
  // Memory BIST (mbist, mbist_fault)
  // ================================================================
  task automatic test_mbist(bit faulty);
    string     macro_name;
    string     names [9];
    int        fault_bit;
    int        waited;
    bit [63:0] status;
    names = '{"u_pktbuf_lo", "u_pktbuf_hi", "u_qctx", "u_event_even", "u_event_odd",
              "u_kdesc_lo", "u_kdesc_hi", "u_retire_rec", "u_retire_cnt"};
    fault_bit = -1;
    if (faulty) begin
      if (!$value$plusargs("sram_fault=%s", macro_name))
        macro_name = "u_event_odd";
      foreach (names[i])
        if (names[i] == macro_name)
          fault_bit = 4 + i;
    end
    bist_mode = 1'b1;
    start_block();
    waited = 0;
    while (bist_done !== 1'b1 && waited < 60000) begin
      @(posedge clk_core);
      waited++;
      if (bist_fail === 1'b1 && !faulty)
        break;
    end
    $display("bench: bist_done %b bist_fail %b after %0d cycles", bist_done, bist_fail, waited);
    if (bist_done !== 1'b1)
      fail("bist_done did not rise");
    if (bist_fail !== faulty)
      fail($sformatf("bist_fail %b, expected %b", bist_fail, faulty));
    ring_read(REG_STATUS, status);
    if (status[1] != 1'b1 || status[2] != faulty)
      fail($sformatf("STATUS %h: bist_done or bist_fail wrong", status));
    if (!faulty && status[12:4] != 0)
      fail($sformatf("STATUS %h: macro failures without a fault", status));
    if (faulty && (fault_bit < 0 || status[12:4] != 9'(1 << (fault_bit - 4))))
      fail($sformatf("STATUS %h: fault in %s not reported alone in bit %0d", status, macro_name, fault_bit));
    wait_cycles(20);
    if (bist_done !== 1'b1 || bist_fail !== faulty)
      fail("BIST result did not stay");
  endtask

  // ================================================================
  // Dispatch of the named run
  // ================================================================
  task automatic run_test();
    core_periods = '{period_ns, 10.0, 100.0};
    case (test_name)
      "workload":    test_workload();
      "latency":     test_latency();
      "fence":       test_fence();
      "events":      test_events();
      "errors":      test_errors();
      "occupancy":   test_occupancy();
      "random":      test_random();
      "ring":        test_ring();
      "resets":      test_resets();
      "mbist":       test_mbist(1'b0);
      "mbist_fault": test_mbist(1'b1);
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  task automatic finish_run();
    if (stopping)
      return;
    stopping = 1;
    $display("bench: %s finished at cycle %0d: %0d workgroups, %0d completions, %0d reads, %0d fence writes",
             test_name, cycle, disp_total, cmpl_total, ar_total, aw_total);
    if (model.errors != 0)
      $display("BENCH FAIL %s: %0d errors", test_name, model.errors);
    else
      $display("BENCH PASS");
    $finish;
  endtask
