diff -ruN a/tb/hws_tb_ring.sv b/tb/hws_tb_ring.sv
--- a/tb/hws_tb_ring.sv
+++ b/tb/hws_tb_ring.sv
@@ -36,6 +36,7 @@
     bit [7:0] value;
     bit       forward;
     bit [7:0] expect_value;
+    bit       request_end;
   } ring_byte_t;
 
   typedef struct {
@@ -54,6 +55,9 @@
   bit           ring_busy;
   bit           ring_keep_tx;
 
+  // Ring edge that drove byte 11 of the last request for this node
+  longint       ring_request_end;
+
   function automatic void ring_init();
     ring_tx.delete();
     ring_expect.delete();
@@ -65,6 +69,7 @@
     ring_forwards     = 0;
     ring_busy         = 0;
     ring_keep_tx      = 0;
+    ring_request_end  = -1;
   endfunction
 
   // ================================================================
@@ -108,6 +113,8 @@
       return;
     end
     item = ring_tx.pop_front();
+    if (item.request_end)
+      ring_request_end = ring_cycle;
     ring_in_frame <= item.frame;
     ring_in       <= item.frame ? item.value : (noise_on ? 8'(rng.next64()) : 8'h00);
     if (item.frame && item.forward) begin
@@ -185,16 +192,31 @@
       item.value        = frame[8 * b +: 8];
       item.forward      = is_response || hop != 0;
       item.expect_value = item.value;
+      item.request_end  = b == 11 && !is_response && hop == 0;
       if (b == 0 && !is_response && hop != 0)
         item.expect_value = hop - 8'd1;
       ring_tx.push_back(item);
     end
-    item.frame   = 1'b0;
-    item.value   = 8'h00;
-    item.forward = 1'b0;
+    item.frame       = 1'b0;
+    item.value       = 8'h00;
+    item.forward     = 1'b0;
+    item.request_end = 1'b0;
     ring_tx.push_back(item);
   endfunction
 
+  // Ring cycles that a response may take, which grow with a slow core
+  function automatic int ring_response_limit();
+    return 400 + int'(40.0 * core_period_ns / ring_period_ns);
+  endfunction
+
+  // Returns 0.1 ns after ring edge target, or at once if it has passed
+  task automatic wait_ring_edge(longint target);
+    while (ring_cycle < target) begin
+      @(posedge clk_ring);
+      #0.1;
+    end
+  endtask
+
   task automatic ring_wait_idle();
     while (ring_tx.size() != 0 && rst_ring_n === 1'b1)
       @(posedge clk_ring);
@@ -222,7 +244,7 @@
     end
     ring_send(8'h00, {7'h00, write}, addr, wdata);
     waited = 0;
-    while (ring_frames.size() == 0 && waited < 400) begin
+    while (ring_frames.size() == 0 && waited < ring_response_limit()) begin
       @(posedge clk_ring);
       if (rst_ring_n !== 1'b1)
         reset_seen = 1;
@@ -283,3 +305,62 @@
     if (got && !error)
       fail($sformatf("%s: %s of %h accepted, expected an error", what, write ? "write" : "read", addr));
   endtask
+
+  // ================================================================
+  // Requests around resets
+  // ================================================================
+  // Called while rst_ring_n is low. The request's first byte is on
+  // ring_in in the second ring cycle after the release. got is 0 when no
+  // response came within limit ring cycles of the release, because the
+  // node dropped the request.
+  task automatic ring_request_behind_reset(input bit write, input bit [15:0] addr, input bit [63:0] wdata,
+                                           input int limit, output bit got, output bit [95:0] frame);
+    int waited;
+    got   = 0;
+    frame = 0;
+    ring_frames.delete();
+    ring_busy    = 1;
+    ring_keep_tx = 1;
+    ring_send(8'h00, {7'h00, write}, addr, wdata);
+    wait (rst_ring_n === 1'b1);
+    waited = 0;
+    while (ring_frames.size() == 0 && (ring_tx.size() != 0 || ring_partial.size() != 0 || waited < limit)) begin
+      @(posedge clk_ring);
+      waited++;
+    end
+    ring_keep_tx = 0;
+    if (ring_frames.size() != 0) begin
+      got   = 1;
+      frame = ring_frames.pop_front();
+    end
+    ring_frames.delete();
+    ring_busy = 0;
+  endtask
+
+  // A response must carry the request's command, address and data, or an
+  // error with zero data
+  function automatic bit response_matches(bit [95:0] frame, bit write, bit [15:0] addr, bit [63:0] data);
+    if (frame[7:0] != 8'h00 || frame[15] != 1'b1 || frame[8] != write || frame[13:9] != 5'h0 ||
+        frame[31:16] != addr)
+      return 0;
+    if (frame[14])
+      return frame[95:32] == 64'h0;
+    return frame[95:32] == data;
+  endfunction
+
+  // Read that retries a request the node dropped, for read-back while an
+  // access abandoned by a ring reset may still be open at the core
+  task automatic ring_read_settled(input bit [15:0] addr, output bit [63:0] data, input string what);
+    bit error;
+    bit got;
+    got = 0;
+    for (int attempt = 0; attempt < 4 && !got; attempt++) begin
+      ring_access(1'b0, addr, 64'h0, data, error, got, 1'b1);
+      if (!got)
+        wait_ring_cycles(20);
+    end
+    if (!got)
+      fail($sformatf("%s: no response to four reads of %h", what, addr));
+    else if (error)
+      fail($sformatf("%s: read of %h answered with an error", what, addr));
+  endtask
diff -ruN a/tb/hws_tb_tests.sv b/tb/hws_tb_tests.sv
--- a/tb/hws_tb_tests.sv
+++ b/tb/hws_tb_tests.sv
@@ -5,6 +5,9 @@
   // ================================================================
   // Common steps
   // ================================================================
+  // Core periods of the crossing phases of the ring and resets runs
+  real core_periods [3] = '{1.111, 10.0, 100.0};
+
   task automatic wait_cycles(int count);
     repeat (count) @(posedge clk_core);
   endtask
@@ -24,16 +27,25 @@
 
   // Both resets from power-up, then the clearing sweep.  The number of
   // cores tracked is a parameter of the block, read from ID.
-  task automatic start_block();
+  // With minimum set, both resets are held for their minimum lengths from
+  // power-up, which the run start asserts.
+  task automatic start_block(bit minimum = 0);
     bit [63:0] id;
     rst_core_n = 1'b0;
     rst_ring_n = 1'b0;
-    wait_ring_cycles(10);
-    #0.7;
-    rst_ring_n = 1'b1;
-    @(posedge clk_core);
-    #0.3;
-    rst_core_n = 1'b1;
+    if (minimum) begin
+      #20.0;
+      rst_ring_n = 1'b1;
+      #(core_reset_min_ns() - 20.0);
+      rst_core_n = 1'b1;
+    end else begin
+      wait_ring_cycles(10);
+      #0.7;
+      rst_ring_n = 1'b1;
+      @(posedge clk_core);
+      #0.3;
+      rst_core_n = 1'b1;
+    end
     ring_read(REG_ID, id);
     if (id[15:0] != 16'h4853 || id[31:16] != 16'h0001 || id[63:39] != 0 || id[38:32] < 48 || id[38:32] > 96)
       fail($sformatf("ID reads %h", id));
@@ -594,6 +606,8 @@
     end
     slow_core_clock(0);
 
+    stale_tail_reuse(2, 3, 4);
+
     // Four kernels across 2^32, a fence waiting for 2^32 + 1
     model.write_event(10, 64'hFFFF_FFFE);
     ring_write(reg_event(10), 64'hFFFF_FFFE);
@@ -679,6 +693,10 @@
       $display("bench: ring write of event 30 landed after %0d of 24 increments", landed);
     end
 
+    // The same on the odd bank, the write sent at several points of the run
+    for (int trial = 0; trial < 8; trial++)
+      odd_write_against_increments(33, 10 + 9 * trial);
+
     // Many increments of one event in consecutive cycles, from several queues
     for (int i = 0; i < 16; i++) begin
       void'(push(6, signal_packet(31)));
@@ -695,6 +713,98 @@
     model.final_check();
   endtask
 
+  // Queue a's one kernel retires and leaves a's tail pointer on its slot,
+  // which queue b then reuses in the middle of its list, before a signal
+  // of queue a follows. The slots are taken lowest first, so queue h holds
+  // the 44 slots below with kernels held at their cores, and the reused
+  // slot is 44. Queue b's three kernels must still retire in order.
+  task automatic stale_tail_reuse(int h, int a, int b);
+    hws_entry held [44];
+    hws_entry lone;
+    hws_entry list [3];
+    for (int i = 0; i < 44; i++) begin
+      held[i] = push(h, kernel_packet(h, 1, 1, 1, 1, 4, 4, 140));
+      hold_kobj[held[i].pkt.kobj] = 1;
+    end
+    ring_queue(h);
+    wait_until_dispatched(held[43], 2000, "stale tail");
+    lone = push(a, kernel_packet(a, 1, 1, 1, 1, 4, 4, 141));
+    hold_kobj[lone.pkt.kobj] = 1;
+    ring_queue(a);
+    wait_until_dispatched(lone, 400, "stale tail");
+    list[0] = push(b, kernel_packet(b, 1, 1, 1, 1, 4, 4, 142));
+    hold_kobj[list[0].pkt.kobj] = 1;
+    ring_queue(b);
+    wait_until_dispatched(list[0], 400, "stale tail");
+
+    // Queue a's list empties, its tail pointer left on the freed slot
+    release_kernel(lone.pkt.kobj, cycle + 2);
+    wait_queue_finished(a, 400, "stale tail");
+    for (int i = 1; i < 3; i++) begin
+      list[i] = push(b, kernel_packet(b, 1, 1, 1, 1, 4, 4, 142));
+      hold_kobj[list[i].pkt.kobj] = 1;
+    end
+    ring_queue(b);
+    wait_until_dispatched(list[2], 400, "stale tail");
+    if (lone.slot != 44 || list[1].slot != 44)
+      $display("bench: stale tail: queue %0d's kernel took slot %0d and queue %0d's middle kernel slot %0d, not 44",
+               a, lone.slot, b, list[1].slot);
+
+    // A signal of queue a, then queue b's list in order
+    void'(push(a, signal_packet(143)));
+    ring_queue(a);
+    wait_cycles(60);
+    for (int i = 0; i < 3; i++) begin
+      release_kernel(list[i].pkt.kobj, cycle + 2);
+      wait_cycles(20);
+    end
+    wait_queue_finished(b, 1000, "stale tail");
+    for (int i = 0; i < 44; i++)
+      release_kernel(held[i].pkt.kobj, cycle + 2 + i);
+    wait_finished(3000, "stale tail");
+    check_events(140, 4, "stale tail");
+  endtask
+
+  // Queue 5 signals an odd event 24 times, and a ring write of that event
+  // is sent delay cycles after the doorbell. Both take effect, the later
+  // one on the earlier one's result, as the write-backs show.
+  task automatic odd_write_against_increments(int ev, int delay);
+    bit [63:0] base;
+    bit [63:0] written;
+    bit [63:0] value;
+    bit [63:0] seen [$];
+    int        first;
+    int        landed;
+    bit        ok;
+    ring_read(reg_event(ev), base);
+    written = base + 64'd1000000;
+    first   = model.wb_log_queue.size();
+    model.loosen_event(ev);
+    for (int i = 0; i < 24; i++)
+      void'(push(5, signal_packet(ev)));
+    ring_queue(5);
+    wait_cycles(delay);
+    model.write_event(ev, written);
+    ring_write(reg_event(ev), written);
+    wait_finished(3000, "odd event write against increments");
+    for (int i = first; i < model.wb_log_queue.size(); i++)
+      if (model.wb_log_queue[i] == 5)
+        seen.push_back(model.wb_log_value[i]);
+    ring_read(reg_event(ev), value);
+    landed = 0;
+    while (landed < seen.size() && seen[landed] < written)
+      landed++;
+    ok = seen.size() == 24 && value == written + 64'(24 - landed);
+    for (int i = 0; i < seen.size(); i++)
+      if (seen[i] != (i < landed ? base + 64'(i + 1) : written + 64'(i - landed + 1)))
+        ok = 0;
+    if (!ok)
+      fail($sformatf("ring write of odd event %0d against increments, sent %0d cycles after the doorbell: %0d write-backs, final value %0d from %0d, %0d before the write",
+                     ev, delay, seen.size(), value, base, landed));
+    if (verbose)
+      $display("bench: ring write of event %0d landed after %0d of 24 increments", ev, landed);
+  endtask
+
   // Queues 8 to 11 fill the watch list, so queue 12 is released by
   // re-checks only.  Each of queues 13 to 16 holds its eight signals of
   // event 34 behind a kernel held at its core, and the four kernels
@@ -1457,6 +1567,13 @@
 
     ring_race_trials();
     doorbell_index_trials();
+
+    // Register access at each core period
+    foreach (core_periods[i])
+      ring_registers_at(core_periods[i]);
+    change_core_period(period_ns);
+    wait_sweep_done();
+    ring_expect_read(REG_ID, id_value(), "ID back at the stated core period");
     model.final_check();
   endtask
 
@@ -1648,6 +1765,16 @@
     $display("bench: ring transfer takes %0d ring cycles", transfer_cycles);
   endtask
 
+  // The core reset clears the echo a core edge after it falls, and the
+  // toggle only once the node has seen the core reset, up to four ring
+  // edges later. A request whose start (the second edge after its byte 0
+  // is driven) falls in that window finds them apart and is dropped.
+  function automatic bit start_after_core_reset(longint reset_edge);
+    longint start_edge;
+    start_edge = ring_request_end - 9;
+    return ring_request_end >= 0 && reset_edge < start_edge && reset_edge >= start_edge - 4;
+  endfunction
+
   // fence_value holds Q_FENCE of queue 5 as last read, which no reset
   // changes, and is left at the value read after the reset.
   task automatic reset_in_transfer(input bit core_side, input int at, inout bit [63:0] fence_value);
@@ -1657,15 +1784,18 @@
     bit [63:0] now_value;
     bit        error;
     bit        got;
+    longint    reset_edge;
     old_value = fence_value;
     new_value = {16'h0, 45'(rng.next64()), 3'h0};
     got   = 0;
     error = 0;
+    ring_request_end = -1;
     fork
       ring_access(1'b1, reg_qfence(5), new_value, rdata, error, got, 1'b1);
       begin
         wait_ring_cycles(at);
         #0.7;
+        reset_edge = ring_cycle;
         if (core_side) begin
           rst_core_n = 1'b0;
           #40.0;
@@ -1678,13 +1808,14 @@
       end
     join
     ring_wait_idle();
-    if (core_side && !got)
+
+    if (core_side && !got && !start_after_core_reset(reset_edge))
       fail($sformatf("core reset at ring cycle %0d of a transfer: no response", at));
     wait_ring_cycles(2);
     ring_frames.delete();
     if (core_side)
       wait_cycles(20);
-    ring_read(reg_qfence(5), now_value);
+    ring_read_settled(reg_qfence(5), now_value, $sformatf("reset at ring cycle %0d", at));
     if (got && !error && now_value != new_value)
       fail($sformatf("reset at ring cycle %0d: write answered without error but Q_FENCE reads %h, written %h",
                      at, now_value, new_value));
@@ -1720,9 +1851,9 @@
     ring_busy = 0;
   endtask
 
-  // With clk_core at 100 ns the core side holds its acknowledge for 200 to
-  // 300 ns after the request falls, longer than the ring needs for the
-  // response and the next request, so the node must wait for it to drop.
+  // With clk_core at 100 ns the core takes its next request 200 to 300 ns
+  // after the echo of the last one, longer than the ring needs for the
+  // response and the next request.
   task automatic ring_slow_core_trials();
     bit [63:0] first;
     bit [63:0] second;
@@ -1769,51 +1900,18 @@
     ring_expect_read(reg_event(91), second, "event 91 after the slow-core trials");
   endtask
 
-  // A ring reset is swept across a write of Q_FENCE of queue 40 with a
-  // slow core, and a frame is sent right behind each reset.  The write
-  // must take effect or not at all, and the new frame must get its own
-  // response.  At 38 ns a core access outlasts the reset and the new
-  // frame, so the core sees its request fall and rise again before the
-  // access ends.  At the stated clocks every access ends long before a
-  // new request can arrive, so only a slow core tests this.  From about
-  // 45 ns the core can finish the access before it sees the request
-  // fall, and the new frame is then answered with the old access's
-  // acknowledge (+slow_access_ns=50 shows it).
+  // A ring reset is swept across a write of Q_FENCE of queue 40 at a core
+  // period between the ones that the crossing phases use (38 ns unless
+  // +slow_access_ns gives another), with a frame right behind each reset.
   task automatic ring_reset_in_slow_access();
-    bit [63:0] old_value;
-    bit [63:0] new_value;
-    bit [63:0] now_value;
-    real       access_ns;
-    real       previous_ns;
+    real access_ns;
+    real previous_ns;
     previous_ns = core_period_ns;
     if (!$value$plusargs("slow_access_ns=%f", access_ns))
       access_ns = 38.0;
     core_period_ns = access_ns;
     wait_cycles(2);
-    old_value = {16'h0, 45'(rng.next64()), 3'h0};
-    ring_write(reg_qfence(40), old_value);
-    for (int at = 0; at <= 110; at++) begin
-      new_value = {16'h0, 45'(rng.next64()), 3'h0};
-      ring_wait_idle();
-      ring_busy = 1;
-      ring_frames.delete();
-      ring_send(8'h00, 8'h01, reg_qfence(40), new_value);
-      wait_ring_cycles(at);
-      fork
-        ring_reset_pulse(20.0);
-        begin
-          wait (rst_ring_n === 1'b0);
-          ring_tx.delete();
-          ring_frame_after_reset($sformatf("ring reset %0d ring cycles into a write at %0.0f ns", at, access_ns));
-        end
-      join
-      wait_cycles(4);
-      ring_read(reg_qfence(40), now_value);
-      if (now_value != old_value && now_value != new_value)
-        fail($sformatf("ring reset %0d ring cycles into a write at %0.0f ns: Q_FENCE reads %h, neither %h nor %h",
-                       at, access_ns, now_value, old_value, new_value));
-      old_value = now_value;
-    end
+    ring_reset_sweep($sformatf("clk_core %0.0f ns", access_ns), 40, 92);
     core_period_ns = previous_ns;
     wait_cycles(2);
   endtask
@@ -1830,7 +1928,7 @@
     read_latency = 20;
     core_latency = 40;
     credit_delay = 8;
-    start_block();
+    start_block(1'b1);
     traffic_queues(8, 5);
     ring_write(reg_qfence(5), {16'h0, fence_addr_of(5)});
 
@@ -1996,6 +2094,12 @@
     for (int at = 0; at <= transfer_cycles + 1; at++)
       reset_in_transfer(1'b0, at, fence_value);
 
+    // Crossing cases at each core period
+    foreach (core_periods[i])
+      crossing_resets_at(core_periods[i]);
+    change_core_period(period_ns);
+    wait_sweep_done();
+
     // Traffic after all of it
     traffic_queues(4, 4);
     for (int q = 0; q < 4; q++)
@@ -2007,6 +2111,471 @@
   endtask
 
   // ================================================================
+  // Ring crossing at other core periods (ring, resets)
+  // ================================================================
+
+  // Two core edges, and never under 40 ns
+  function automatic real core_reset_min_ns();
+    return 2.0 * core_period_ns > 40.0 ? 2.0 * core_period_ns : 40.0;
+  endfunction
+
+  // The clock stops low at the end of a cycle and restarts at the new
+  // period under a core reset, so that nothing started at the old period
+  // runs on. Traffic must be finished before.
+  task automatic change_core_period(real ns);
+    wait (!ring_busy);
+    ring_wait_idle();
+    core_clock_hold = 1;
+    wait (core_clock_stopped);
+    rst_core_n     = 1'b0;
+    core_period_ns = ns;
+    #2.0;
+    core_clock_hold = 0;
+    #(0.3 + core_reset_min_ns());
+    rst_core_n = 1'b1;
+    $display("bench: clk_core at %0.3f ns from %0.1f ns", ns, $realtime);
+  endtask
+
+  task automatic wait_sweep_done();
+    wait_cycles(300);
+  endtask
+
+  // Ring cycles of one Q_FENCE write, from its first byte to the last
+  // byte of the response
+  task automatic measure_write(int q, inout bit [63:0] value, output int cycles);
+    bit [63:0] rdata;
+    bit        error;
+    bit        got;
+    longint    begin_cycle;
+    ring_wait_idle();
+    begin_cycle = ring_cycle;
+    value = {16'h0, 45'(rng.next64()), 3'h0};
+    ring_access(1'b1, reg_qfence(q), value, rdata, error, got);
+    cycles = int'(ring_cycle - begin_cycle);
+  endtask
+
+  // ----------------------------------------------------------------
+  // Register access at one core period (ring)
+  // ----------------------------------------------------------------
+  task automatic ring_registers_at(real ns);
+    bit [63:0] value;
+    bit [63:0] qring [4];
+    bit [63:0] qfence [4];
+    bit [63:0] events [4];
+    int        queues [4];
+    int        numbers [4];
+    string     at;
+    at = $sformatf("clk_core %0.3f ns", ns);
+    change_core_period(ns);
+
+    // First accesses, inside the sweep from 10 ns on. The first may find
+    // the core still in reset and end with an error.
+    begin
+      bit error;
+      bit got;
+      ring_access(1'b0, REG_ID, 64'h0, value, error, got);
+      if (got && !error && value != id_value())
+        fail($sformatf("%s: ID reads %h right after the core reset", at, value));
+    end
+    ring_expect_read(REG_ID, id_value(), {"ID after the core reset, ", at});
+    ring_read(REG_STATUS, value);
+    if (value[63:1] != 0)
+      fail($sformatf("%s: STATUS %h after a core reset", at, value));
+    if (ns >= 10.0)
+      ring_expect_error(1'b0, reg_event(9), 64'h0, {"event read in the sweep, ", at});
+    wait_sweep_done();
+
+    // Queue registers of four queues
+    for (int i = 0; i < 4; i++) begin
+      queues[i] = 8 * i + rng.below(8);
+      qring[i]  = {12'h0, 4'(1 + rng.below(12)), 42'(rng.next64()), 6'h0};
+      qfence[i] = {16'h0, 45'(rng.next64()), 3'h0};
+      model.configure_ring(queues[i], qring[i][47:0], int'(qring[i][51:48]));
+      ring_write(reg_qring(queues[i]), qring[i]);
+      ring_write(reg_qfence(queues[i]), qfence[i]);
+      ring_write(reg_qctrl(queues[i]), 64'h2);
+    end
+    for (int i = 0; i < 4; i++) begin
+      ring_expect_read(reg_qring(queues[i]), qring[i], {"Q_RING, ", at});
+      ring_expect_read(reg_qfence(queues[i]), qfence[i], {"Q_FENCE, ", at});
+      ring_expect_read(reg_qctrl(queues[i]), 64'h2, {"Q_CTRL, ", at});
+      ring_expect_read(reg_qstatus(queues[i]), 64'h0, {"Q_STATUS, ", at});
+      ring_write(reg_qctrl(queues[i]), 64'h0);
+    end
+
+    // Events of both banks
+    for (int i = 0; i < 4; i++) begin
+      numbers[i] = 2 * rng.below(256) + i % 2;
+      events[i]  = rng.next64();
+      model.write_event(numbers[i], events[i]);
+      ring_write(reg_event(numbers[i]), events[i]);
+    end
+    for (int i = 0; i < 4; i++)
+      ring_expect_read(reg_event(numbers[i]), events[i], {"EVENT, ", at});
+
+    // Rejected accesses
+    ring_expect_error(1'b1, REG_ID, 64'h1234, {"write to ID, ", at});
+    ring_expect_error(1'b0, 16'h0200, 64'h0, {"read of an unlisted address, ", at});
+    ring_expect_error(1'b1, reg_qring(queues[0]), 64'h000D_0000_0000_1000, {"Q_RING of size 13, ", at});
+    ring_expect_read(reg_qring(queues[0]), qring[0], {"Q_RING after a rejected write, ", at});
+
+    ring_pending_trials(at, queues[1], numbers[2]);
+    passing_frame_trials(at, queues[2], numbers[3]);
+  endtask
+
+  // A second request while the first is pending is dropped, and frames
+  // for other nodes pass while it waits on the core
+  task automatic ring_pending_trials(string at, int q, int e);
+    bit [63:0] first;
+    bit [63:0] value;
+    first = {16'h0, 45'(rng.next64()), 3'h0};
+    ring_wait_idle();
+    ring_busy = 1;
+    ring_frames.delete();
+    ring_send(8'd0, 8'h01, reg_qfence(q), first);
+    ring_send(8'd0, 8'h01, reg_qfence(q), {16'h0, 45'(rng.next64()), 3'h0});
+    wait_ring_cycles(ring_response_limit());
+    if (ring_frames.size() != 1)
+      fail($sformatf("%s: %0d responses to two requests sent back to back, expected 1", at, ring_frames.size()));
+    else if (!response_matches(ring_frames[0], 1'b1, reg_qfence(q), first) || ring_frames[0][14])
+      fail($sformatf("%s: response %h to the first of two requests", at, ring_frames[0]));
+    ring_frames.delete();
+    ring_busy = 0;
+    ring_expect_read(reg_qfence(q), first, {"Q_FENCE after a dropped request, ", at});
+
+    value = model.expected_event(e);
+    ring_wait_idle();
+    ring_busy = 1;
+    ring_send(8'd0, 8'h00, reg_event(e), rng.next64());
+    ring_send(8'd3, 8'h01, reg_event(e), rng.next64());
+    ring_send(8'd0, 8'h81, reg_event(e), rng.next64());
+    wait_ring_cycles(ring_response_limit());
+    if (ring_frames.size() != 1)
+      fail($sformatf("%s: %0d responses to a read with two frames passing", at, ring_frames.size()));
+    else if (!response_matches(ring_frames[0], 1'b0, reg_event(e), value) || ring_frames[0][14])
+      fail($sformatf("%s: response %h to a read of event %0d with frames passing, event holds %h",
+                     at, ring_frames[0], e, value));
+    ring_frames.delete();
+    ring_busy = 0;
+    ring_expect_read(reg_event(e), value, {"event after a read with a passing write, ", at});
+  endtask
+
+  // A request whose toggle is already flipped when a ring reset cuts it
+  // stays open at the core while the node is idle again. Frames for
+  // other nodes that pass then must not change its held fields.
+  task automatic passing_frame_trials(string at, int q, int e);
+    bit [63:0] old_value;
+    bit [63:0] new_value;
+    bit [63:0] event_value;
+    bit [63:0] value;
+    bit [63:0] noise;
+    for (int trial = 0; trial < 2; trial++) begin
+      bit write;
+      write       = trial == 0;
+      old_value   = {16'h0, 45'(rng.next64()), 3'h0};
+      new_value   = {16'h0, 45'(rng.next64()), 3'h0};
+      noise       = rng.next64() | 64'h1;
+      ring_write(reg_qfence(q), old_value);
+      event_value = model.expected_event(e);
+      ring_wait_idle();
+      ring_busy = 1;
+      ring_frames.delete();
+      ring_request_end = -1;
+      if (write)
+        ring_send(8'd0, 8'h01, reg_qfence(q), new_value);
+      else
+        ring_send(8'd0, 8'h00, reg_event(e), noise);
+      wait (ring_request_end >= 0);
+      // Reset in the cycle after the request edge
+      wait_ring_edge(ring_request_end + 3);
+      #0.6;
+      rst_ring_n = 1'b0;
+      ring_keep_tx = 1;
+      ring_send(8'd2, write ? 8'h00 : 8'h01, write ? reg_event(e) : reg_qfence(q), noise);
+      #20.0;
+      rst_ring_n = 1'b1;
+      ring_wait_idle();
+      ring_keep_tx = 0;
+      wait_cycles(40);
+      ring_frames.delete();
+      ring_busy = 0;
+      ring_read_settled(reg_qfence(q), value, {"Q_FENCE after a frame passed an open access, ", at});
+      if (value != (write ? new_value : old_value))
+        fail($sformatf("%s: %s cut by a ring reset after its request, frame for another node behind: Q_FENCE reads %h, expected %h",
+                       at, write ? "write" : "read of an event", value, write ? new_value : old_value));
+      ring_read_settled(reg_event(e), value, {"event after a frame passed an open access, ", at});
+      if (value != event_value)
+        fail($sformatf("%s: %s cut by a ring reset after its request, frame for another node behind: event %0d reads %h, expected %h",
+                       at, write ? "write" : "read of an event", e, value, event_value));
+    end
+  endtask
+
+  // ----------------------------------------------------------------
+  // Ring reset in every ring cycle of a write (resets)
+  // ----------------------------------------------------------------
+  // The write takes effect exactly when the reset falls after the
+  // request edge, the second edge after the one that samples byte 11. The
+  // frame behind the reset is answered as its own, or dropped while the
+  // write is still open at the core.
+  task automatic ring_reset_sweep(string at, int q, int e);
+    bit [63:0] old_value;
+    bit [63:0] new_value;
+    bit [63:0] now_value;
+    bit [63:0] event_value;
+    bit [63:0] behind_value;
+    bit [95:0] frame;
+    bit        got;
+    bit        behind_write;
+    bit        applies;
+    int        length;
+    int        dropped;
+    measure_write(q, old_value, length);
+    $display("bench: %s: Q_FENCE write takes %0d ring cycles", at, length);
+    dropped = 0;
+    for (int start = 0; start <= length + 1; start++) begin
+      string what;
+      what         = $sformatf("%s: ring reset %0d ring cycles into a write", at, start);
+      new_value    = {16'h0, 45'(rng.next64()), 3'h0};
+      behind_value = rng.next64();
+      behind_write = start % 2 == 0;
+      event_value  = model.expected_event(e);
+      ring_wait_idle();
+      ring_busy = 1;
+      ring_frames.delete();
+      ring_request_end = -1;
+      ring_send(8'h00, 8'h01, reg_qfence(q), new_value);
+      wait_ring_cycles(start);
+      #0.7;
+      rst_ring_n = 1'b0;
+      applies = ring_request_end >= 0 && ring_cycle >= ring_request_end + 3;
+      fork
+        begin
+          #20.0;
+          rst_ring_n = 1'b1;
+        end
+        begin
+          ring_tx.delete();
+          ring_request_behind_reset(behind_write, reg_event(e), behind_value, 2 * length + 100, got, frame);
+        end
+      join
+      if (got) begin
+        if (!response_matches(frame, behind_write, reg_event(e), behind_write ? behind_value : event_value))
+          fail($sformatf("%s: response %h to the %s of event %0d behind it", what, frame,
+                         behind_write ? "write" : "read", e));
+        else if (frame[14])
+          fail($sformatf("%s: error response to the frame behind it", what));
+        else if (behind_write) begin
+          model.write_event(e, behind_value);
+          event_value = behind_value;
+        end
+      end else if (!applies)
+        fail($sformatf("%s (before its request edge): the frame behind the reset was dropped", what));
+      else
+        dropped++;
+      wait_cycles(16);
+      ring_read_settled(reg_qfence(q), now_value, what);
+      if (now_value != (applies ? new_value : old_value))
+        fail($sformatf("%s (%s its request edge): Q_FENCE reads %h, written %h, before %h", what,
+                       applies ? "after" : "before", now_value, new_value, old_value));
+      ring_read_settled(reg_event(e), now_value, what);
+      if (now_value != event_value)
+        fail($sformatf("%s: event %0d reads %h, expected %h, the frame behind the reset %s", what, e, now_value,
+                       event_value, got ? "answered" : "dropped"));
+      old_value = applies ? new_value : old_value;
+      if (now_value != event_value)
+        model.write_event(e, now_value);
+    end
+    $display("bench: %s: %0d of %0d frames behind a ring reset dropped", at, dropped, length + 2);
+  endtask
+
+  // ----------------------------------------------------------------
+  // Core reset in the middle of a write (resets)
+  // ----------------------------------------------------------------
+  // A reset that falls a ring cycle after the request edge comes before
+  // the core can take the request at 10 and 100 ns, so that write must
+  // end with an error and leave Q_FENCE alone. Later ones may end either
+  // way, but never with a partial write.
+  task automatic core_reset_in_write(string at, int q, int after);
+    bit [63:0] old_value;
+    bit [63:0] new_value;
+    bit [63:0] rdata;
+    bit [63:0] now_value;
+    bit        error;
+    bit        got;
+    string     what;
+    what = $sformatf("%s: core reset %0d ring cycles after the request edge of a write", at, after);
+    ring_read(reg_qfence(q), old_value);
+    new_value = {16'h0, 45'(rng.next64()), 3'h0};
+    ring_request_end = -1;
+    fork
+      ring_access(1'b1, reg_qfence(q), new_value, rdata, error, got, 1'b1);
+      begin
+        wait (ring_request_end >= 0);
+        wait_ring_edge(ring_request_end + 3 + after);
+        #0.6;
+        rst_core_n = 1'b0;
+        #(core_reset_min_ns());
+        rst_core_n = 1'b1;
+      end
+    join
+    if (!got)
+      fail({what, ": no response"});
+    else if (!error && core_period_ns >= 10.0 && after <= 1)
+      fail({what, ": no error"});
+    wait_cycles(40);
+    ring_read(reg_qfence(q), now_value);
+    if (got && !error && now_value != new_value)
+      fail($sformatf("%s: answered without error but Q_FENCE reads %h, written %h", what, now_value, new_value));
+    else if (now_value != old_value && now_value != new_value)
+      fail($sformatf("%s: Q_FENCE reads %h, neither %h nor %h", what, now_value, old_value, new_value));
+    else if (core_period_ns >= 10.0 && after <= 1 && now_value != old_value)
+      fail($sformatf("%s: Q_FENCE reads %h, expected %h unchanged", what, now_value, old_value));
+  endtask
+
+  // ----------------------------------------------------------------
+  // Requests around the end of a core reset (resets)
+  // ----------------------------------------------------------------
+  // The request edge is placed offset ring cycles after the release.
+  // Each request must be answered, with an error while the node still
+  // sees the core in reset.
+  task automatic request_at_core_release(string at, int q, int offset);
+    bit [63:0] old_value;
+    bit [63:0] new_value;
+    bit [63:0] rdata;
+    bit [63:0] now_value;
+    bit        error;
+    bit        got;
+    bit        write;
+    longint    send_edge;
+    string     what;
+    what  = $sformatf("%s: request edge %0d ring cycles after the core reset ends", at, offset);
+    write = offset % 2 != 0;
+    ring_read(reg_qfence(q), old_value);
+    new_value = {16'h0, 45'(rng.next64()), 3'h0};
+    ring_wait_idle();
+    rst_core_n = 1'b0;
+    #(core_reset_min_ns());
+
+    // A frame sent 0.1 ns after edge x has its request edge at x + 15
+    @(posedge clk_ring);
+    #0.1;
+    if (offset > 15) begin
+      #0.6;
+      rst_core_n = 1'b1;
+      wait_ring_cycles(offset - 15);
+      #0.1;
+    end
+    send_edge = ring_cycle;
+    fork
+      ring_access(write, write ? reg_qfence(q) : REG_ID, new_value, rdata, error, got, 1'b1);
+      if (offset <= 15) begin
+        wait_ring_cycles(15 - offset);
+        #0.6;
+        rst_core_n = 1'b1;
+      end
+    join
+    if (ring_request_end != send_edge + 12)
+      fail($sformatf("%s: byte 11 driven at ring edge %0d, expected %0d", what, ring_request_end, send_edge + 12));
+    if (!got)
+      fail({what, ": no response"});
+    else if (!write && !error && rdata != id_value())
+      fail($sformatf("%s: ID reads %h", what, rdata));
+    wait_cycles(20);
+    ring_read(reg_qfence(q), now_value);
+    if (write && got && !error && now_value != new_value)
+      fail($sformatf("%s: answered without error but Q_FENCE reads %h, written %h", what, now_value, new_value));
+    else if (write && got && error && now_value != old_value)
+      fail($sformatf("%s: error response but Q_FENCE reads %h, was %h", what, now_value, old_value));
+    else if (!write && now_value != old_value)
+      fail($sformatf("%s: Q_FENCE changed by a read of ID, %h from %h", what, now_value, old_value));
+  endtask
+
+  // ----------------------------------------------------------------
+  // Minimum resets from a random state (resets)
+  // ----------------------------------------------------------------
+  // A random access is cut at a random time by the ring reset, the core
+  // reset or both, each held for its minimum. The access ends as its own
+  // answer or none, a write lands whole or not at all, and the block
+  // answers the next requests.
+  task automatic minimum_reset_trial(string at, int q, int kind);
+    bit [63:0] old_value;
+    bit [63:0] new_value;
+    bit [63:0] rdata;
+    bit [63:0] now_value;
+    bit        error;
+    bit        got;
+    bit        write;
+    real       delay_ns;
+    real       skew_ns;
+    longint    reset_edge;
+    string     what;
+    write     = rng.chance(50);
+    delay_ns  = real'(rng.below(20000)) / 20000.0 * (60.0 * ring_period_ns + 4.0 * core_period_ns);
+    skew_ns   = real'(rng.below(2000)) / 100.0 - 10.0;
+    what      = $sformatf("%s: %s reset %0.2f ns into a %s", at, kind == 0 ? "ring" : kind == 1 ? "core" : "both",
+                          delay_ns, write ? "write" : "read");
+    ring_read(reg_qfence(q), old_value);
+    new_value = {16'h0, 45'(rng.next64()), 3'h0};
+    ring_request_end = -1;
+    fork
+      ring_access(write, write ? reg_qfence(q) : REG_ID, new_value, rdata, error, got, 1'b1);
+      begin
+        #(delay_ns);
+        reset_edge = ring_cycle;
+        if (kind != 1)
+          fork
+            begin
+              rst_ring_n = 1'b0;
+              #20.0;
+              rst_ring_n = 1'b1;
+            end
+          join_none
+        if (kind == 2 && skew_ns > 0.0)
+          #(skew_ns);
+        if (kind != 0) begin
+          rst_core_n = 1'b0;
+          #(core_reset_min_ns());
+          rst_core_n = 1'b1;
+        end
+        #25.0;
+      end
+    join
+    if (got && !error && !write && rdata != id_value())
+      fail($sformatf("%s: ID reads %h", what, rdata));
+    if (!got && kind == 1 && !start_after_core_reset(reset_edge))
+      fail({what, ": no response across a core reset alone"});
+    wait_cycles(40);
+    ring_frames.delete();
+    ring_read_settled(reg_qfence(q), now_value, what);
+    if (got && !error && write && now_value != new_value)
+      fail($sformatf("%s: answered without error but Q_FENCE reads %h, written %h", what, now_value, new_value));
+    else if (now_value != old_value && (now_value != new_value || !write))
+      fail($sformatf("%s: Q_FENCE reads %h, neither %h nor %h", what, now_value, old_value, new_value));
+    ring_expect_read(REG_ID, id_value(), {what, ", then ID"});
+  endtask
+
+  // Every crossing case of the resets run at one core period
+  task automatic crossing_resets_at(real ns);
+    string at;
+    int    length;
+    int    last;
+    at = $sformatf("clk_core %0.3f ns", ns);
+    change_core_period(ns);
+    wait_sweep_done();
+    for (int q = 42; q < 45; q++)
+      ring_write(reg_qfence(q), {16'h0, 45'(rng.next64()), 3'h0});
+    ring_reset_sweep(at, 41, 9);
+    core_reset_in_write(at, 42, 1);
+    core_reset_in_write(at, 42, 3 + int'(2.0 * ns / ring_period_ns));
+    core_reset_in_write(at, 42, 6 + int'(6.0 * ns / ring_period_ns));
+    last = 6 + int'(3.0 * ns / ring_period_ns);
+    for (int offset = -3; offset <= last; offset += 1 + last / 12)
+      request_at_core_release(at, 43, offset);
+    for (int trial = 0; trial < 24; trial++)
+      minimum_reset_trial(at, 44, trial % 3);
+  endtask
+
+  // ================================================================
   // Memory BIST (mbist, mbist_fault)
   // ================================================================
   task automatic test_mbist(bit faulty);
diff -ruN a/tb/jinju_hws_tb.sv b/tb/jinju_hws_tb.sv
--- a/tb/jinju_hws_tb.sv
+++ b/tb/jinju_hws_tb.sv
@@ -163,8 +163,12 @@
   // ================================================================
   // clk_ring starts 1.37 ns in, so its edges walk across clk_core's.
   // core_period_ns differs from period_ns only in register set-up and
-  // read-back with no traffic (slow_core_clock) and in the slow-core ring
-  // trials.
+  // read-back with no traffic (slow_core_clock), in the slow-core ring
+  // trials and in the phases at other core periods. core_clock_hold
+  // stops clk_core low at the end of a cycle.
+  bit core_clock_hold;
+  bit core_clock_stopped;
+
   initial begin
     clk_core  = 1'b0;
     period_ns = 1.111;
@@ -173,6 +177,11 @@
     core_period_ns = period_ns;
     #(period_ns * 0.3);
     forever begin
+      if (core_clock_hold) begin
+        core_clock_stopped = 1;
+        wait (!core_clock_hold);
+        core_clock_stopped = 0;
+      end
       clk_core = 1'b1;
       #(core_period_ns / 2.0);
       clk_core = 1'b0;
diff -ruN a/tb/scan/jinju_hws_gate_tb.sv b/tb/scan/jinju_hws_gate_tb.sv
--- a/tb/scan/jinju_hws_gate_tb.sv
+++ b/tb/scan/jinju_hws_gate_tb.sv
@@ -0,0 +1,153 @@
+// ------------------------------------------------------------------
+// jinju_hws_gate_tb.sv  Clock gates in shift and capture, on the RTL
+// ------------------------------------------------------------------
+
+`timescale 1ns / 1ps
+
+// Bound to every hws_clock_gate. After each rising clock edge in a checked
+// phase the gated clock must be high in shift, and in capture exactly when
+// the enable was high before the edge.
+module hws_gate_watch (
+    input wire clk,
+    input wire enable,
+    input wire gated_clk
+);
+
+  logic enable_low;
+  logic scan_en_low;
+  int   misses = 0;
+
+  initial jinju_hws_gate_tb.gates++;
+
+  // Both are settled 0.1 ns before the rising edge
+  always @(negedge clk) begin
+    #4.9;
+    enable_low  = enable;
+    scan_en_low = jinju_hws_gate_tb.scan_en;
+  end
+
+  always @(posedge clk) begin
+    #0.1;
+    if (jinju_hws_gate_tb.checking && gated_clk !== (scan_en_low | enable_low)) begin
+      if (misses == 0)
+        $display("%m: gated clock %b with scan_en %b and enable %b", gated_clk, scan_en_low, enable_low);
+      misses++;
+      if (scan_en_low)
+        jinju_hws_gate_tb.shift_misses++;
+      else
+        jinju_hws_gate_tb.capture_misses++;
+    end
+  end
+
+endmodule
+
+module jinju_hws_gate_tb;
+
+  // ================================================================
+  // Block with both clocks on one 100 MHz clock
+  // ================================================================
+  logic clk = 1'b0;
+  logic rst_n = 1'b0;
+  logic test_mode = 1'b0;
+  logic scan_en = 1'b0;
+  bit   checking = 0;
+  int   gates = 0;
+  int   shift_misses = 0;
+  int   capture_misses = 0;
+
+  always #5 clk = ~clk;
+
+  jinju_hws dut (
+    .clk_core      (clk),
+    .clk_ring      (clk),
+    .rst_core_n    (rst_n),
+    .rst_ring_n    (rst_n),
+    .db_valid      (1'b0),
+    .db_ready      (),
+    .db_data       (64'd0),
+    .m_axi_arvalid (),
+    .m_axi_arready (1'b0),
+    .m_axi_araddr  (),
+    .m_axi_arlen   (),
+    .m_axi_arsize  (),
+    .m_axi_arburst (),
+    .m_axi_arid    (),
+    .m_axi_rvalid  (1'b0),
+    .m_axi_rready  (),
+    .m_axi_rdata   (128'd0),
+    .m_axi_rresp   (2'd0),
+    .m_axi_rlast   (1'b0),
+    .m_axi_rid     (4'd0),
+    .m_axi_awvalid (),
+    .m_axi_awready (1'b0),
+    .m_axi_awaddr  (),
+    .m_axi_awlen   (),
+    .m_axi_awsize  (),
+    .m_axi_awburst (),
+    .m_axi_awid    (),
+    .m_axi_wvalid  (),
+    .m_axi_wready  (1'b0),
+    .m_axi_wdata   (),
+    .m_axi_wstrb   (),
+    .m_axi_wlast   (),
+    .m_axi_bvalid  (1'b0),
+    .m_axi_bready  (),
+    .m_axi_bresp   (2'd0),
+    .m_axi_bid     (4'd0),
+    .disp_valid    (),
+    .disp_core     (),
+    .disp_desc     (),
+    .disp_credit   (1'b0),
+    .cmpl_valid    (1'b0),
+    .cmpl_ready    (),
+    .cmpl_data     (32'd0),
+    .ring_in       (8'd0),
+    .ring_in_frame (1'b0),
+    .ring_out      (),
+    .ring_out_frame(),
+    .test_mode     (test_mode),
+    .scan_en       (scan_en),
+    .scan_in       (16'd0),
+    .scan_out      (),
+    .bist_mode     (1'b0),
+    .bist_done     (),
+    .bist_fail     ()
+  );
+
+  bind hws_clock_gate hws_gate_watch u_watch (
+    .clk       (clk),
+    .enable    (enable),
+    .gated_clk (gated_clk)
+  );
+
+  // ================================================================
+  // Functional reset, then shift and capture edges
+  // ================================================================
+  // Inputs change at the falling edge. The functional reset leaves every
+  // enable known, so that capture can be checked gate by gate.
+  initial begin
+    repeat (10) @(negedge clk);
+    rst_n = 1'b1;
+    repeat (10) @(negedge clk);
+
+    test_mode = 1'b1;
+    scan_en   = 1'b1;
+    checking  = 1;
+    repeat (8) @(negedge clk);
+    scan_en = 1'b0;
+    repeat (2) @(negedge clk);
+    scan_en = 1'b1;
+    repeat (4) @(negedge clk);
+    checking = 0;
+
+    if (gates == 0 || shift_misses != 0 || capture_misses != 0) begin
+      $display("FAIL gate_test_enable  %0d gates: %0d shift edges blocked, %0d capture edges not as enabled",
+               gates, shift_misses, capture_misses);
+      $fatal(1, "clock gate check failed");
+    end
+    $display("PASS gate_test_enable  %0d gates pass 12 shift edges and follow their enables at 2 capture edges",
+             gates);
+    $finish;
+  end
+
+endmodule
diff -ruN a/tb/scan/jinju_hws_scan_capture_tb.sv b/tb/scan/jinju_hws_scan_capture_tb.sv
--- a/tb/scan/jinju_hws_scan_capture_tb.sv
+++ b/tb/scan/jinju_hws_scan_capture_tb.sv
@@ -0,0 +1,175 @@
+// ------------------------------------------------------------------
+// jinju_hws_scan_capture_tb.sv  Scan capture edge on the netlist
+// ------------------------------------------------------------------
+
+`timescale 1ns / 1ps
+
+module jinju_hws_scan_capture_tb;
+
+  localparam int CHAINS = 16;
+
+  // ================================================================
+  // Block in test mode
+  // ================================================================
+  // Both clock pins take one 100 MHz clock, as the tester drives them in
+  // shift and in capture.
+  logic        clk = 1'b0;
+  logic        scan_en = 1'b1;
+  logic [15:0] scan_in = '0;
+  wire  [15:0] scan_out;
+
+  always #5 clk = ~clk;
+
+  jinju_hws dut (
+    .clk_core      (clk),
+    .clk_ring      (clk),
+    .rst_core_n    (1'b1),
+    .rst_ring_n    (1'b1),
+    .db_valid      (1'b0),
+    .db_ready      (),
+    .db_data       (64'd0),
+    .m_axi_arvalid (),
+    .m_axi_arready (1'b0),
+    .m_axi_araddr  (),
+    .m_axi_arlen   (),
+    .m_axi_arsize  (),
+    .m_axi_arburst (),
+    .m_axi_arid    (),
+    .m_axi_rvalid  (1'b0),
+    .m_axi_rready  (),
+    .m_axi_rdata   (128'd0),
+    .m_axi_rresp   (2'd0),
+    .m_axi_rlast   (1'b0),
+    .m_axi_rid     (4'd0),
+    .m_axi_awvalid (),
+    .m_axi_awready (1'b0),
+    .m_axi_awaddr  (),
+    .m_axi_awlen   (),
+    .m_axi_awsize  (),
+    .m_axi_awburst (),
+    .m_axi_awid    (),
+    .m_axi_wvalid  (),
+    .m_axi_wready  (1'b0),
+    .m_axi_wdata   (),
+    .m_axi_wstrb   (),
+    .m_axi_wlast   (),
+    .m_axi_bvalid  (1'b0),
+    .m_axi_bready  (),
+    .m_axi_bresp   (2'd0),
+    .m_axi_bid     (4'd0),
+    .disp_valid    (),
+    .disp_core     (),
+    .disp_desc     (),
+    .disp_credit   (1'b0),
+    .cmpl_valid    (1'b0),
+    .cmpl_ready    (),
+    .cmpl_data     (32'd0),
+    .ring_in       (8'd0),
+    .ring_in_frame (1'b0),
+    .ring_out      (),
+    .ring_out_frame(),
+    .test_mode     (1'b1),
+    .scan_en       (scan_en),
+    .scan_in       (scan_in),
+    .scan_out      (scan_out),
+    .bist_mode     (1'b0),
+    .bist_done     (),
+    .bist_fail     ()
+  );
+
+  // CHAIN_LENGTH, CHAIN_INVERTS, CHAIN_GATE and the gate_enable probes,
+  // written from the stitched chain order and the netlist
+  `include "scan_gates.svh"
+
+  // ================================================================
+  // Shift in, one capture edge, shift out
+  // ================================================================
+  // Inputs change at the falling edge. The pattern is shifted in for
+  // LONGEST cycles, scan_en is low for the rising edge after falling
+  // edge CAPTURE, and shifting goes on for LONGEST more cycles. A flop
+  // at position k from scan_in whose gate had ENA at 0 for the capture
+  // edge keeps the bit sent at falling edge CAPTURE - 1 - k, which leaves
+  // at falling edge CAPTURE + L - k, inverted as the chain inverts.
+  localparam int CAPTURE = LONGEST;
+  localparam int CYCLES  = 2 * LONGEST + 1;
+
+  bit [31:0] lfsr     [CHAINS];
+  bit        sent     [CHAINS][CYCLES];
+  logic      seen     [CHAINS][CYCLES];
+  logic      enable_at_capture [GATES];
+
+  initial begin
+    automatic int held = 0;
+    automatic int wrong = 0;
+    automatic int unknown_gates = 0;
+    automatic int closed = 0;
+    automatic int open = 0;
+    automatic int captured = 0;
+    automatic int captured_unknown = 0;
+
+    for (int chain = 0; chain < CHAINS; chain++)
+      lfsr[chain] = 32'h5ca7_0001 + 32'h0103_0507 * chain;
+
+    for (int cycle = 0; cycle < CYCLES; cycle++) begin
+      @(negedge clk);
+      for (int chain = 0; chain < CHAINS; chain++) begin
+        seen[chain][cycle] = scan_out[chain];
+        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
+        sent[chain][cycle] = lfsr[chain][0];
+        scan_in[chain] = lfsr[chain][0];
+      end
+      scan_en = cycle != CAPTURE;
+
+      // Gate enables just before the capture edge
+      if (cycle == CAPTURE) begin
+        #4.0;
+        for (int gate = 0; gate < GATES; gate++) begin
+          enable_at_capture[gate] = gate_enable[gate];
+          if ($isunknown(gate_enable[gate]))
+            unknown_gates++;
+          else if (gate_enable[gate])
+            open++;
+          else
+            closed++;
+        end
+      end
+    end
+
+    // Closed banks keep their bits
+    for (int chain = 0; chain < CHAINS; chain++)
+      for (int k = 0; k < CHAIN_LENGTH[chain]; k++) begin
+        automatic int gate = CHAIN_GATE[chain][k];
+        automatic logic expected = sent[chain][CAPTURE - 1 - k] ^ CHAIN_INVERTS[chain];
+        automatic logic got = seen[chain][CAPTURE + CHAIN_LENGTH[chain] - k];
+        if (gate < 0 || enable_at_capture[gate] !== 1'b0) begin
+          captured++;
+          if ($isunknown(got))
+            captured_unknown++;
+          continue;
+        end
+        held++;
+        if (got !== expected) begin
+          wrong++;
+          if (wrong <= 10)
+            $display("chain %0d position %0d behind gate %0d with ENA 0: %b after capture, %b shifted in",
+                     chain, k, gate, got, expected);
+        end
+      end
+
+    $display("scan_capture: %0d gates with ENA 0, %0d with ENA 1, %0d unknown at the capture edge", closed, open,
+             unknown_gates);
+    $display("scan_capture: %0d other flops captured, %0d of them unknown", captured, captured_unknown);
+    if (held == 0) begin
+      $display("FAIL scan_capture  no flop behind a gate with ENA 0 at the capture edge");
+      $fatal(1, "scan capture failed");
+    end
+    if (wrong != 0) begin
+      $display("FAIL scan_capture  %0d of %0d flops behind gates with ENA 0 changed at the capture edge", wrong, held);
+      $fatal(1, "scan capture failed");
+    end
+    $display("PASS scan_capture  %0d flops behind %0d gates with ENA 0 kept their bits, %0d others captured",
+             held, closed, captured);
+    $finish;
+  end
+
+endmodule
