// ------------------------------------------------------------------
// hws_model.sv  Transaction-level reference model of Jinju-HWS
// ------------------------------------------------------------------

`timescale 1ns / 1ps

package hws_model_pkg;

  // ================================================================
  // Block constants
  // ================================================================
  localparam int NUM_QUEUES       = 64;
  localparam int NUM_EVENTS       = 512;
  localparam int MAX_CORES        = 96;
  localparam int CORE_WAVES       = 32;
  localparam int CORE_REGS        = 2048;
  localparam int CORE_LDS         = 2048;
  localparam int DISPATCH_CREDITS = 16;
  localparam int KERNEL_SLOTS     = 128;
  localparam longint GRID_LIMIT   = 64'd1 << 19;

  localparam bit [7:0] TYPE_DISPATCH = 8'h01;
  localparam bit [7:0] TYPE_FENCE    = 8'h02;
  localparam bit [7:0] TYPE_SIGNAL   = 8'h03;

  typedef enum int {
    KIND_KERNEL,
    KIND_EMPTY,
    KIND_SIGNAL,
    KIND_FENCE,
    KIND_BAD
  } kind_e;

  // ================================================================
  // Random numbers
  // ================================================================
  // A private generator keeps every run repeatable from its +seed,
  // whatever the simulator does with $urandom.
  class hws_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
    endfunction

    function bit [63:0] next64();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next64() % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [127:0] wide();
      return {next64(), next64()};
    endfunction
  endclass

  // ================================================================
  // Packet
  // ================================================================
  class hws_packet;
    bit [7:0]   ptype;
    bit [8:0]   event_num;
    bit [15:0]  grid_x;
    bit [15:0]  grid_y;
    bit [15:0]  grid_z;
    bit [5:0]   waves;
    bit [11:0]  regs;
    bit [11:0]  lds;
    bit [41:0]  kobj;
    bit [63:0]  wait_value;
    bit [127:0] noise [4];

    function new();
      ptype      = TYPE_SIGNAL;
      event_num  = 0;
      grid_x     = 0;
      grid_y     = 0;
      grid_z     = 0;
      waves      = 0;
      regs       = 0;
      lds        = 0;
      kobj       = 0;
      wait_value = 0;
      for (int r = 0; r < 4; r++)
        noise[r] = 0;
    endfunction

    // Reserved bits carry the noise, so that a decoder that reads them is caught
    function bit [127:0] row(int r);
      bit [127:0] value;
      value = noise[r];
      if (r == 0) begin
        value[7:0]   = ptype;
        value[24:16] = event_num;
      end
      if (ptype == TYPE_DISPATCH && r == 0) begin
        value[47:32]  = grid_x;
        value[63:48]  = grid_y;
        value[79:64]  = grid_z;
        value[85:80]  = waves;
        value[97:86]  = regs;
        value[109:98] = lds;
      end
      if (ptype == TYPE_DISPATCH && r == 1)
        value[47:6] = kobj;
      if (ptype == TYPE_FENCE && r == 1)
        value[63:0] = wait_value;
      return value;
    endfunction

    function longint total();
      return longint'(grid_x) * longint'(grid_y) * longint'(grid_z);
    endfunction

    function int error_code();
      if (ptype != TYPE_DISPATCH && ptype != TYPE_FENCE && ptype != TYPE_SIGNAL)
        return 1;
      if (ptype != TYPE_DISPATCH)
        return 0;
      if (total() >= GRID_LIMIT)
        return 3;
      if (total() == 0)
        return 0;
      if (waves == 0 || waves > CORE_WAVES || regs > CORE_REGS || lds > CORE_LDS)
        return 4;
      return 0;
    endfunction

    function kind_e kind();
      if (error_code() != 0)
        return KIND_BAD;
      if (ptype == TYPE_FENCE)
        return KIND_FENCE;
      if (ptype == TYPE_SIGNAL)
        return KIND_SIGNAL;
      if (total() == 0)
        return KIND_EMPTY;
      return KIND_KERNEL;
    endfunction

    function string describe();
      case (kind())
        KIND_KERNEL: return $sformatf("kernel %0dx%0dx%0d e%0d kobj %h", grid_x, grid_y, grid_z, event_num, kobj);
        KIND_EMPTY:  return $sformatf("empty kernel e%0d", event_num);
        KIND_SIGNAL: return $sformatf("signal e%0d", event_num);
        KIND_FENCE:  return $sformatf("fence e%0d >= %0d", event_num, wait_value);
        default:     return $sformatf("bad packet type %h", ptype);
      endcase
    endfunction
  endclass

  // ================================================================
  // One packet of one queue, as the model follows it
  // ================================================================
  class hws_entry;
    hws_packet pkt;
    kind_e     kind;
    int        queue;
    int        index;
    longint    total;
    longint    dispatched;
    longint    completed;
    int        slot;
    bit        parsed;
    bit        retired;
    bit        written;
    bit [63:0] wb_value;
    bit        wb_exact;
    longint    met_cycle;
    longint    first_cycle;

    function new(hws_packet p, int q, int i);
      pkt          = p;
      kind         = p.kind();
      queue        = q;
      index        = i;
      total        = (kind == KIND_KERNEL) ? p.total() : 0;
      dispatched   = 0;
      completed    = 0;
      slot         = -1;
      parsed       = 0;
      retired      = 0;
      written      = 0;
      wb_value     = 0;
      wb_exact     = 0;
      met_cycle    = -1;
      first_cycle  = -1;
    endfunction

    function bit retires();
      return kind == KIND_KERNEL || kind == KIND_EMPTY || kind == KIND_SIGNAL;
    endfunction
  endclass

  // ================================================================
  // One queue
  // ================================================================
  class hws_queue_model;
    int        id;
    hws_entry  entries [$];
    int        announced;
    bit        enabled;
    bit        wb_enable;
    bit [47:0] fence_addr;
    bit [47:0] ring_base;
    int        ring_log2;
    int        error_index;
    int        error_code;
    bit        loose;
    int        parse_ptr;
    int        retire_ptr;
    int        launch_ptr;
    int        wb_ptr;
    int        wb_first;
    int        fetch_next;
    int        consumed;

    function new(int q);
      id = q;
      clear();
      ring_base  = 0;
      ring_log2  = 0;
      fence_addr = 0;
    endfunction

    // Queue state that a core reset clears, which leaves u_qctx contents
    function void clear();
      entries.delete();
      announced   = 0;
      enabled     = 0;
      wb_enable   = 0;
      error_index = -1;
      error_code  = 0;
      loose       = 0;
      parse_ptr   = 0;
      retire_ptr  = 0;
      launch_ptr  = 0;
      wb_ptr      = 0;
      wb_first    = 0;
      fetch_next  = 0;
      consumed    = 0;
    endfunction

    function int ring_entries();
      return 1 << ring_log2;
    endfunction

    function void note_error(int index, int code);
      if (error_index < 0 || index < error_index) begin
        error_index = index;
        error_code  = code;
      end
    endfunction

    function bit executes(int index);
      return error_index < 0 || index < error_index;
    endfunction
  endclass

  // ================================================================
  // Reference model and scoreboard
  // ================================================================
  // The model keeps an upper bound on what the block may have done so
  // far (parse and retire bounds per queue, an upper bound per event),
  // and checks every observed transaction against it.  Where the order
  // is free, as between queues, only the bound is checked.
  class hws_model;
    hws_queue_model queues [NUM_QUEUES];
    bit [63:0]      event_bound [NUM_EVENTS];
    int             event_owner [NUM_EVENTS];
    bit             event_loose [NUM_EVENTS];
    bit [63:0]      event_last_wb [NUM_EVENTS];
    bit             event_has_wb [NUM_EVENTS];
    int             num_cores;
    int             core_waves [MAX_CORES];
    int             core_regs [MAX_CORES];
    int             core_lds [MAX_CORES];
    hws_entry       kernels [bit [41:0]];
    hws_entry       slot_owner [KERNEL_SLOTS];
    hws_entry       grid_current;
    int             credits;
    longint         now;
    int             epoch;
    int             errors;
    int             error_limit;
    longint         dispatch_count;
    longint         completion_count;
    longint         writeback_count;
    longint         refetch_count;
    longint         queue_dispatches [NUM_QUEUES];
    bit [63:0]      wb_log_value [$];
    int             wb_log_queue [$];
    bit             verbose;

    function new();
      for (int q = 0; q < NUM_QUEUES; q++)
        queues[q] = new(q);
      errors      = 0;
      error_limit = 20;
      num_cores   = 64;
      epoch       = 0;
      now         = 0;
      verbose     = 0;
      reset_core();
    endfunction

    // ----------------------------------------------------------------
    // Reporting
    // ----------------------------------------------------------------
    function void fail(string message);
      errors++;
      $display("BENCH ERROR cycle %0d: %s", now, message);
    endfunction

    function void note(string message);
      if (verbose)
        $display("model cycle %0d: %s", now, message);
    endfunction

    // ----------------------------------------------------------------
    // Core reset
    // ----------------------------------------------------------------
    function void reset_core();
      for (int q = 0; q < NUM_QUEUES; q++) begin
        queues[q].clear();
        queue_dispatches[q] = 0;
      end
      for (int e = 0; e < NUM_EVENTS; e++) begin
        event_bound[e]   = 0;
        event_owner[e]   = -1;
        event_loose[e]   = 0;
        event_last_wb[e] = 0;
        event_has_wb[e]  = 0;
      end
      for (int c = 0; c < MAX_CORES; c++) begin
        core_waves[c] = CORE_WAVES;
        core_regs[c]  = CORE_REGS;
        core_lds[c]   = CORE_LDS;
      end
      kernels.delete();
      for (int s = 0; s < KERNEL_SLOTS; s++)
        slot_owner[s] = null;
      grid_current     = null;
      credits          = DISPATCH_CREDITS;
      dispatch_count   = 0;
      completion_count = 0;
      writeback_count  = 0;
      refetch_count    = 0;
      wb_log_value.delete();
      wb_log_queue.delete();
      epoch++;
    endfunction

    // ----------------------------------------------------------------
    // Stimulus from the bench
    // ----------------------------------------------------------------
    function hws_entry add_packet(int q, hws_packet p);
      hws_queue_model qm;
      hws_entry       entry;
      int             code;
      qm    = queues[q];
      entry = new(p, q, qm.entries.size());
      qm.entries.push_back(entry);
      code = p.error_code();
      if (code != 0)
        qm.note_error(entry.index, code);
      if (entry.kind == KIND_KERNEL) begin
        if (kernels.exists(p.kobj))
          fail($sformatf("bench reused kernel object %h", p.kobj));
        kernels[p.kobj] = entry;
      end
      if (entry.retires()) begin
        if (event_owner[p.event_num] == -1)
          event_owner[p.event_num] = q;
        else if (event_owner[p.event_num] != q)
          event_owner[p.event_num] = -2;
      end
      return entry;
    endfunction

    function void announce(int q, int count);
      if (count > queues[q].announced)
        queues[q].announced = count;
      advance();
    endfunction

    function void configure_ring(int q, bit [47:0] base, int log2);
      queues[q].ring_base = base;
      queues[q].ring_log2 = log2;
    endfunction

    function void configure_fence(int q, bit [47:0] addr);
      queues[q].fence_addr = addr;
    endfunction

    // Entries retired before write-back is turned on write nothing back
    function void configure_ctrl(int q, bit enable, bit wb);
      if (wb && !queues[q].wb_enable) begin
        queues[q].wb_first = queues[q].retire_ptr;
        if (queues[q].wb_ptr < queues[q].retire_ptr)
          queues[q].wb_ptr = queues[q].retire_ptr;
      end
      queues[q].enabled   = enable;
      queues[q].wb_enable = wb;
      if (!enable) begin
        queues[q].error_code  = 0;
      end
      advance();
    endfunction

    function void write_event(int e, bit [63:0] value);
      event_bound[e] = value;
      advance();
    endfunction

    function void loosen_event(int e);
      event_loose[e] = 1;
    endfunction

    function void inject_read_error(int q, int index);
      queues[q].note_error(index, 2);
    endfunction

    // The entries after a write error stop at a point set by timing
    function void inject_write_error(int q);
      queues[q].loose      = 1;
      queues[q].error_code = 5;
      foreach (queues[q].entries[i])
        if (queues[q].entries[i].retires())
          event_loose[queues[q].entries[i].pkt.event_num] = 1;
    endfunction

    // ----------------------------------------------------------------
    // Bounds
    // ----------------------------------------------------------------
    function void advance();
      bit changed;
      do begin
        changed = 0;
        for (int q = 0; q < NUM_QUEUES; q++) begin
          if (advance_parse(queues[q]))
            changed = 1;
          if (advance_retire(queues[q]))
            changed = 1;
        end
      end while (changed);
    endfunction

    function bit advance_parse(hws_queue_model qm);
      hws_entry entry;
      bit       moved;
      moved = 0;
      while (qm.parse_ptr < qm.entries.size()) begin
        entry = qm.entries[qm.parse_ptr];
        if (!qm.enabled || entry.index >= qm.announced || !qm.executes(entry.index))
          break;
        if (entry.kind == KIND_FENCE) begin
          if (event_bound[entry.pkt.event_num] < entry.pkt.wait_value)
            break;
          entry.met_cycle = now;
        end
        entry.parsed = 1;
        qm.parse_ptr++;
        moved = 1;
      end
      return moved;
    endfunction

    function bit advance_retire(hws_queue_model qm);
      hws_entry entry;
      int       e;
      bit       moved;
      moved = 0;
      while (qm.retire_ptr < qm.parse_ptr) begin
        entry = qm.entries[qm.retire_ptr];
        if (entry.kind == KIND_KERNEL && entry.completed < entry.total)
          break;
        if (entry.retires()) begin
          e = entry.pkt.event_num;
          event_bound[e]     = event_bound[e] + 1;
          entry.wb_value     = event_bound[e];
          entry.wb_exact     = event_owner[e] == qm.id && !event_loose[e];
          entry.retired      = 1;
          moved = 1;
        end
        qm.retire_ptr++;
      end
      return moved;
    endfunction

    // ----------------------------------------------------------------
    // AXI read address
    // ----------------------------------------------------------------
    function void on_fetch(bit [47:0] addr);
      hws_queue_model qm;
      int             found;
      int             slot;
      int             index;
      found = -1;
      for (int q = 0; q < NUM_QUEUES; q++) begin
        qm = queues[q];
        if (qm.ring_log2 > 0 && addr >= qm.ring_base && addr < qm.ring_base + (48'(qm.ring_entries()) << 6))
          found = q;
      end
      if (found < 0) begin
        fail($sformatf("read of %h lies in no configured ring", addr));
        return;
      end
      qm = queues[found];
      if (addr[5:0] != 0)
        fail($sformatf("queue %0d read address %h not 64-byte aligned", found, addr));
      slot  = int'((addr - qm.ring_base) >> 6);
      index = -1;
      for (int back = 0; back <= 2; back++)
        if (index < 0 && qm.fetch_next - back >= 0 && ((qm.fetch_next - back) % qm.ring_entries()) == slot)
          index = qm.fetch_next - back;
      if (index < 0) begin
        fail($sformatf("queue %0d read ring entry %0d, expected packet %0d", found, slot, qm.fetch_next));
        return;
      end
      if (index < qm.fetch_next)
        refetch_count++;
      if (index >= qm.announced)
        fail($sformatf("queue %0d read packet %0d beyond its write index %0d", found, index, qm.announced));
      if (!qm.enabled)
        fail($sformatf("queue %0d read packet %0d while disabled", found, index));
      if (qm.error_index >= 0 && index > qm.error_index + 1 && !qm.loose)
        fail($sformatf("queue %0d read packet %0d after its error at packet %0d", found, index, qm.error_index));
      qm.fetch_next = index + 1;
    endfunction

    // ----------------------------------------------------------------
    // Dispatch port
    // ----------------------------------------------------------------
    function hws_entry on_dispatch(int core, bit [127:0] desc);
      hws_entry       k;
      hws_queue_model qm;
      bit [41:0]      kobj;
      int             slot;
      longint         d;
      longint         ex;
      longint         ey;
      longint         ez;
      kobj = desc[127:86];
      slot = int'(desc[54:48]);
      if (desc[55])
        fail("disp_desc bit 55 set");
      if (core >= num_cores) begin
        fail($sformatf("dispatch to core %0d", core));
        return null;
      end
      if (credits <= 0)
        fail("dispatch without a credit");
      credits--;
      if (!kernels.exists(kobj)) begin
        fail($sformatf("dispatch of unknown kernel object %h", kobj));
        return null;
      end
      k  = kernels[kobj];
      qm = queues[k.queue];
      if (k.dispatched == 0) begin
        if (grid_current != null) begin
          if (grid_current.dispatched < grid_current.total)
            fail($sformatf("kernel q%0d.%0d started before q%0d.%0d sent its last workgroup",
                           k.queue, k.index, grid_current.queue, grid_current.index));
        end
        while (qm.launch_ptr < qm.entries.size() && qm.entries[qm.launch_ptr].kind != KIND_KERNEL)
          qm.launch_ptr++;
        if (qm.launch_ptr != k.index)
          fail($sformatf("queue %0d launched packet %0d, expected packet %0d", k.queue, k.index, qm.launch_ptr));
        if (!k.parsed)
          fail($sformatf("kernel q%0d.%0d dispatched before it could be parsed (fence unmet, error or no doorbell)",
                         k.queue, k.index));
        if (slot_owner[slot] != null) begin
          if (slot_owner[slot] != k && !slot_owner[slot].retired)
            fail($sformatf("slot %0d reused by q%0d.%0d while q%0d.%0d has not retired",
                           slot, k.queue, k.index, slot_owner[slot].queue, slot_owner[slot].index));
        end
        slot_owner[slot] = k;
        k.slot        = slot;
        k.first_cycle = now;
        grid_current  = k;
        qm.launch_ptr = k.index + 1;
        if (qm.consumed < k.index + 1)
          qm.consumed = k.index + 1;
        if (queue_dispatches[k.queue] == 0)
          note($sformatf("queue %0d first dispatch", k.queue));
      end else begin
        if (grid_current != k)
          fail($sformatf("workgroups of q%0d.%0d interleaved with another kernel", k.queue, k.index));
        if (slot != k.slot)
          fail($sformatf("q%0d.%0d workgroup with slot %0d, kernel has slot %0d", k.queue, k.index, slot, k.slot));
      end
      if (k.dispatched >= k.total) begin
        fail($sformatf("q%0d.%0d workgroup beyond its total %0d", k.queue, k.index, k.total));
        return null;
      end
      d  = k.dispatched;
      ex = d % k.pkt.grid_x;
      ey = (d / k.pkt.grid_x) % k.pkt.grid_y;
      ez = d / (longint'(k.pkt.grid_x) * k.pkt.grid_y);
      if (desc[15:0] != 16'(ex) || desc[31:16] != 16'(ey) || desc[47:32] != 16'(ez))
        fail($sformatf("q%0d.%0d workgroup (%0d,%0d,%0d), expected (%0d,%0d,%0d)", k.queue, k.index,
                       desc[15:0], desc[31:16], desc[47:32], ex, ey, ez));
      if (desc[61:56] != k.pkt.waves || desc[73:62] != k.pkt.regs || desc[85:74] != k.pkt.lds)
        fail($sformatf("q%0d.%0d needs %0d/%0d/%0d, expected %0d/%0d/%0d", k.queue, k.index,
                       desc[61:56], desc[73:62], desc[85:74], k.pkt.waves, k.pkt.regs, k.pkt.lds));
      if (core_waves[core] < k.pkt.waves || core_regs[core] < k.pkt.regs || core_lds[core] < k.pkt.lds)
        fail($sformatf("core %0d overfilled: free %0d/%0d/%0d, needs %0d/%0d/%0d", core,
                       core_waves[core], core_regs[core], core_lds[core], k.pkt.waves, k.pkt.regs, k.pkt.lds));
      core_waves[core] -= k.pkt.waves;
      core_regs[core]  -= k.pkt.regs;
      core_lds[core]   -= k.pkt.lds;
      k.dispatched++;
      dispatch_count++;
      queue_dispatches[k.queue]++;
      return k;
    endfunction

    function void on_credit();
      credits++;
      if (credits > DISPATCH_CREDITS)
        fail("more credits returned than were spent");
    endfunction

    // ----------------------------------------------------------------
    // Completion port
    // ----------------------------------------------------------------
    function void on_completion(int slot, int core);
      hws_entry k;
      k = slot_owner[slot];
      if (k == null) begin
        fail($sformatf("bench completed slot %0d, which holds no kernel", slot));
        return;
      end
      if (k.completed >= k.dispatched) begin
        fail($sformatf("bench completed slot %0d with no workgroup outstanding", slot));
        return;
      end
      k.completed++;
      core_waves[core] += k.pkt.waves;
      core_regs[core]  += k.pkt.regs;
      core_lds[core]   += k.pkt.lds;
      completion_count++;
      advance();
    endfunction

    // ----------------------------------------------------------------
    // Fence write-back
    // ----------------------------------------------------------------
    function void on_fence_write(bit [47:0] addr, bit [63:0] value);
      hws_queue_model qm;
      hws_entry       entry;
      int             found;
      int             e;
      found = -1;
      for (int q = 0; q < NUM_QUEUES; q++)
        if (queues[q].wb_enable && queues[q].fence_addr == addr)
          found = q;
      writeback_count++;
      if (found < 0) begin
        fail($sformatf("fence write of %0d to %h matches no queue with write-back", value, addr));
        return;
      end
      qm = queues[found];
      wb_log_value.push_back(value);
      wb_log_queue.push_back(found);
      while (qm.wb_ptr < qm.entries.size() && !qm.entries[qm.wb_ptr].retires())
        qm.wb_ptr++;
      if (qm.wb_ptr >= qm.entries.size()) begin
        if (!qm.loose)
          fail($sformatf("queue %0d wrote back %0d with no entry left to retire", found, value));
        return;
      end
      entry = qm.entries[qm.wb_ptr];
      qm.wb_ptr++;
      entry.written = 1;
      if (qm.consumed < entry.index + 1)
        qm.consumed = entry.index + 1;
      if (qm.loose)
        return;
      e = entry.pkt.event_num;
      if (!entry.retired)
        fail($sformatf("queue %0d wrote back packet %0d (%s) before it could retire",
                       found, entry.index, entry.pkt.describe()));
      else if (entry.wb_exact) begin
        if (value != entry.wb_value)
          fail($sformatf("queue %0d packet %0d (%s) wrote back %0d, expected %0d",
                         found, entry.index, entry.pkt.describe(), value, entry.wb_value));
      end else if (!event_loose[e]) begin
        if (value > event_bound[e] || (event_has_wb[e] && value <= event_last_wb[e]))
          fail($sformatf("queue %0d packet %0d wrote back %0d for event %0d (bound %0d, last %0d)",
                         found, entry.index, value, e, event_bound[e], event_last_wb[e]));
      end
      event_last_wb[e] = value;
      event_has_wb[e]  = 1;
    endfunction

    // ----------------------------------------------------------------
    // Queries for the bench
    // ----------------------------------------------------------------
    function int queue_consumed(int q);
      return queues[q].consumed;
    endfunction

    function bit queue_finished(int q);
      hws_queue_model qm;
      qm = queues[q];
      foreach (qm.entries[i]) begin
        if (!qm.executes(qm.entries[i].index) || qm.entries[i].index >= qm.announced)
          break;
        if (qm.loose)
          continue;
        if (!qm.entries[i].parsed)
          return 0;
        if (qm.entries[i].kind == KIND_KERNEL && qm.entries[i].completed < qm.entries[i].total)
          return 0;
        if (qm.wb_enable && qm.entries[i].index >= qm.wb_first && qm.entries[i].retires() &&
            !qm.entries[i].written)
          return 0;
      end
      if (qm.loose)
        foreach (qm.entries[i])
          if (qm.entries[i].kind == KIND_KERNEL && qm.entries[i].dispatched > 0 &&
              qm.entries[i].completed < qm.entries[i].total)
            return 0;
      return 1;
    endfunction

    function bit all_finished();
      for (int q = 0; q < NUM_QUEUES; q++)
        if (!queue_finished(q))
          return 0;
      return 1;
    endfunction

    function int outstanding_workgroups();
      return int'(dispatch_count - completion_count);
    endfunction

    function bit queue_dispatched(int q);
      return queue_dispatches[q] != 0;
    endfunction

    // ----------------------------------------------------------------
    // End-of-phase checks
    // ----------------------------------------------------------------
    function void final_check();
      hws_queue_model qm;
      hws_entry       entry;
      for (int q = 0; q < NUM_QUEUES; q++) begin
        qm = queues[q];
        foreach (qm.entries[i]) begin
          entry = qm.entries[i];
          if (entry.index >= qm.announced)
            break;
          if (entry.kind == KIND_KERNEL && entry.dispatched > 0 && entry.dispatched != entry.total)
            fail($sformatf("q%0d.%0d sent %0d of %0d workgroups", q, i, entry.dispatched, entry.total));
          if (!qm.executes(entry.index)) begin
            if (entry.dispatched > 0)
              fail($sformatf("q%0d.%0d ran after the queue's error at packet %0d", q, i, qm.error_index));
            continue;
          end
          if (qm.loose)
            continue;
          if (!entry.parsed)
            fail($sformatf("q%0d.%0d (%s) never reached: queue stuck", q, i, entry.pkt.describe()));
          else if (entry.kind == KIND_KERNEL && entry.dispatched != entry.total)
            fail($sformatf("q%0d.%0d sent %0d of %0d workgroups", q, i, entry.dispatched, entry.total));
          else if (entry.kind == KIND_KERNEL && entry.completed != entry.total)
            fail($sformatf("q%0d.%0d bench completed %0d of %0d workgroups", q, i, entry.completed, entry.total));
          if (qm.wb_enable && entry.index >= qm.wb_first && entry.retires() && !entry.written)
            fail($sformatf("q%0d.%0d (%s) retired without its fence write", q, i, entry.pkt.describe()));
        end
      end
      for (int c = 0; c < MAX_CORES; c++)
        if (core_waves[c] != CORE_WAVES || core_regs[c] != CORE_REGS || core_lds[c] != CORE_LDS)
          fail($sformatf("core %0d not back to capacity: %0d/%0d/%0d", c, core_waves[c], core_regs[c], core_lds[c]));
      if (credits != DISPATCH_CREDITS)
        fail($sformatf("%0d credits held at the end, expected %0d", credits, DISPATCH_CREDITS));
    endfunction

    function bit [63:0] expected_event(int e);
      return event_bound[e];
    endfunction
  endclass

endpackage
