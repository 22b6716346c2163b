// ------------------------------------------------------------------
// jinju_hws_tb.sv  Self-checking top-level testbench
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module jinju_hws_tb;

  import hws_model_pkg::*;

  // ================================================================
  // Ports of the block
  // ================================================================
  logic         clk_core;
  logic         clk_ring;
  logic         rst_core_n;
  logic         rst_ring_n;

  logic         db_valid;
  wire          db_ready;
  logic [63:0]  db_data;

  wire          m_axi_arvalid;
  logic         m_axi_arready;
  wire  [47:0]  m_axi_araddr;
  wire  [7:0]   m_axi_arlen;
  wire  [2:0]   m_axi_arsize;
  wire  [1:0]   m_axi_arburst;
  wire  [3:0]   m_axi_arid;

  logic         m_axi_rvalid;
  wire          m_axi_rready;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic [3:0]   m_axi_rid;

  wire          m_axi_awvalid;
  logic         m_axi_awready;
  wire  [47:0]  m_axi_awaddr;
  wire  [7:0]   m_axi_awlen;
  wire  [2:0]   m_axi_awsize;
  wire  [1:0]   m_axi_awburst;
  wire  [3:0]   m_axi_awid;

  wire          m_axi_wvalid;
  logic         m_axi_wready;
  wire  [127:0] m_axi_wdata;
  wire  [15:0]  m_axi_wstrb;
  wire          m_axi_wlast;

  logic         m_axi_bvalid;
  wire          m_axi_bready;
  logic [1:0]   m_axi_bresp;
  logic [3:0]   m_axi_bid;

  wire          disp_valid;
  wire  [6:0]   disp_core;
  wire  [127:0] disp_desc;
  logic         disp_credit;

  logic         cmpl_valid;
  wire          cmpl_ready;
  logic [31:0]  cmpl_data;

  logic [7:0]   ring_in;
  logic         ring_in_frame;
  wire  [7:0]   ring_out;
  wire          ring_out_frame;

  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;
  logic         bist_mode;
  wire          bist_done;
  wire          bist_fail;

  // ================================================================
  // Block under test
  // ================================================================
  jinju_hws dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .db_valid       (db_valid),
    .db_ready       (db_ready),
    .db_data        (db_data),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arid     (m_axi_arid),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rid      (m_axi_rid),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_awid     (m_axi_awid),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_bid      (m_axi_bid),
    .disp_valid     (disp_valid),
    .disp_core      (disp_core),
    .disp_desc      (disp_desc),
    .disp_credit    (disp_credit),
    .cmpl_valid     (cmpl_valid),
    .cmpl_ready     (cmpl_ready),
    .cmpl_data      (cmpl_data),
    .ring_in        (ring_in),
    .ring_in_frame  (ring_in_frame),
    .ring_out       (ring_out),
    .ring_out_frame (ring_out_frame),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .bist_mode      (bist_mode),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  // ================================================================
  // Run settings
  // ================================================================
  localparam longint FOREVER = 64'h7FFF_FFFF_FFFF_FFFF;

  string       test_name;
  int          seed;
  real         period_ns;
  real         core_period_ns;
  real         ring_period_ns = 5.0;
  longint      watchdog_cycles;
  longint      watchdog_ring_cycles;

  hws_model    model;
  hws_random   rng;

  longint      cycle;
  longint      ring_cycle;
  int          core_live;
  int          ring_live;
  bit          verbose;
  bit          stopping;

  // ================================================================
  // Clocks
  // ================================================================
  // clk_ring starts 1.37 ns in, so its edges walk across clk_core's.
  // core_period_ns differs from period_ns only in register set-up and
  // read-back with no traffic (slow_core_clock), in the slow-core ring
  // trials and in the phases at other core periods. core_clock_hold
  // stops clk_core low at the end of a cycle.
  bit core_clock_hold;
  bit core_clock_stopped;

  // The run's own +period_ns comes first on the command line, ahead of
  // the one that sign-off appends, and $value$plusargs takes the first.
  function automatic real stated_period();
    real ns;
    if (!$value$plusargs("period_ns=%f", ns))
      ns = 1.000;
    return ns;
  endfunction

  // Edges are placed from an exact running time, because each delay is
  // rounded to 1 ps and a half period such as 0.4985 ns would otherwise
  // stretch every cycle.
  initial begin
    realtime edge_ns;
    clk_core       = 1'b0;
    period_ns      = stated_period();
    core_period_ns = period_ns;
    edge_ns        = period_ns * 0.3;
    #(edge_ns);
    forever begin
      if (core_clock_hold) begin
        core_clock_stopped = 1;
        wait (!core_clock_hold);
        core_clock_stopped = 0;
        edge_ns = $realtime;
      end
      clk_core = 1'b1;
      edge_ns += core_period_ns / 2.0;
      #(edge_ns - $realtime);
      clk_core = 1'b0;
      edge_ns += core_period_ns / 2.0;
      #(edge_ns - $realtime);
    end
  end

  initial begin
    clk_ring = 1'b0;
    #1.37;
    forever begin
      clk_ring = 1'b1;
      #(ring_period_ns / 2.0);
      clk_ring = 1'b0;
      #(ring_period_ns / 2.0);
    end
  end

  // ================================================================
  // Bench state
  // ================================================================
  // Core model
  typedef struct {
    longint    due;
    int        slot;
    int        core;
    bit [41:0] kobj;
  } work_t;

  work_t       work_pending [$];
  work_t       cmpl_current;
  longint      credit_due [$];
  bit          hold_kobj [bit [41:0]];
  bit          hold_all;
  int          core_latency;
  int          core_latency_max;
  int          credit_delay;
  int          credit_delay_max;
  int          cmpl_gap_pct;
  longint      disp_total;
  longint      cmpl_total;

  // AXI subordinate
  typedef struct {
    longint     due;
    bit [47:0]  addr;
    bit [127:0] data [4];
    bit [1:0]   resp [4];
    bit [3:0]   id [4];
    bit         last [4];
    int         queue;
    int         index;
  } burst_t;

  typedef struct {
    longint    due;
    bit [1:0]  resp;
    bit [3:0]  id;
  } bresp_t;

  bit [127:0]  memory [bit [43:0]];
  burst_t      read_bursts [$];
  int          read_beat;
  int          read_latency;
  int          read_latency_extra;
  int          read_gap_pct;
  int          arready_pct;
  int          awready_pct;
  int          wready_pct;
  int          bdelay_max;
  bit          b_hold;
  int          read_fault [bit [47:0]];
  int          read_delay [bit [47:0]];
  int          write_fault [bit [47:0]];
  bit [47:0]   aw_queue [$];
  bit [127:0]  w_data_queue [$];
  bit [15:0]   w_strb_queue [$];
  bresp_t      b_pending [$];
  longint      ar_cycle [int];
  int          read_count [int];
  longint      ar_total;
  longint      aw_total;

  // Host
  hws_packet   host_pending [NUM_QUEUES][$];
  int          host_written [NUM_QUEUES];
  bit          host_auto_ring [NUM_QUEUES];
  int          host_seq [NUM_QUEUES];
  int          host_consumed [NUM_QUEUES];
  bit [63:0]   db_fifo [$];
  int          db_count_fifo [$];
  int          db_gap_pct;
  bit          noise_on;

  // Protocol history
  bit          ar_wait;
  bit [62:0]   ar_last;
  bit          aw_wait;
  bit [62:0]   aw_last;
  bit          w_wait;
  bit [144:0]  w_last;

  // ================================================================
  // Utility tasks
  // ================================================================
  function automatic void fail(string message);
    model.fail(message);
  endfunction

  function automatic int burst_key(int q, int index);
    return q * 65536 + index;
  endfunction

  function automatic bit [47:0] ring_base_of(int q);
    return 48'h0100_0000_0000 | (48'(q) << 20) | 48'h4_0000;
  endfunction

  function automatic bit [47:0] fence_addr_of(int q);
    return 48'h0200_0000_0000 | (48'(q) << 12) | (48'(q[0]) << 3);
  endfunction

  function automatic bit [41:0] make_kobj(int q);
    bit [41:0] value;
    value = {6'(model.epoch), 6'(q), 14'(host_seq[q]), 16'(rng.next64())};
    host_seq[q]++;
    return value;
  endfunction

  // ================================================================
  // Bench reset, with the block's core reset
  // ================================================================
  // The subordinate and the core fabric are reset with rst_core_n, so
  // nothing in flight survives it.
  task automatic core_side_reset();
    work_pending.delete();
    credit_due.delete();
    read_bursts.delete();
    aw_queue.delete();
    w_data_queue.delete();
    w_strb_queue.delete();
    b_pending.delete();
    read_fault.delete();
    read_delay.delete();
    write_fault.delete();
    read_count.delete();
    hold_kobj.delete();
    db_fifo.delete();
    db_count_fifo.delete();
    db_valid      = 1'b0;
    read_beat     = 0;
    m_axi_rvalid  = 1'b0;
    m_axi_bvalid  = 1'b0;
    cmpl_valid    = 1'b0;
    disp_credit   = 1'b0;
    m_axi_arready = 1'b0;
    m_axi_awready = 1'b0;
    m_axi_wready  = 1'b0;
    ar_wait       = 0;
    aw_wait       = 0;
    w_wait        = 0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      host_pending[q].delete();
      host_written[q]  = 0;
      host_consumed[q] = 0;
    end
    model.reset_core();
  endtask

  always @(negedge rst_core_n)
    if (model != null)
      core_side_reset();

  // Ring edge at the end of the last core reset
  longint core_release_ring_cycle;

  always @(posedge rst_core_n)
    core_release_ring_cycle = ring_cycle;

  // ================================================================
  // Output checks in reset
  // ================================================================
  function automatic void check_core_quiet(string when);
    if (db_ready !== 1'b0 || cmpl_ready !== 1'b0 || disp_valid !== 1'b0 ||
        m_axi_arvalid !== 1'b0 || m_axi_rready !== 1'b0 || m_axi_awvalid !== 1'b0 ||
        m_axi_wvalid !== 1'b0 || m_axi_bready !== 1'b0 || bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail($sformatf("valid or ready high in core reset (%s): db_ready %b cmpl_ready %b disp_valid %b arvalid %b rready %b awvalid %b wvalid %b bready %b bist %b%b",
                     when, db_ready, cmpl_ready, disp_valid, m_axi_arvalid, m_axi_rready, m_axi_awvalid,
                     m_axi_wvalid, m_axi_bready, bist_done, bist_fail));
  endfunction

  function automatic void check_ring_quiet(string when);
    if (ring_out_frame !== 1'b0)
      fail($sformatf("ring_out_frame high in ring reset (%s)", when));
  endfunction

  always @(negedge rst_core_n) begin
    #0.02;
    if (!rst_core_n)
      check_core_quiet("just asserted");
  end

  always @(negedge rst_ring_n) begin
    #0.02;
    if (!rst_ring_n)
      check_ring_quiet("just asserted");
  end

  // A clock edge in the time step in which its reset falls is not
  // judged, because the reset may reach the block after the edge there.
  // The settled flags rise 1 ps after the fall.
  bit core_reset_settled;
  bit ring_reset_settled;

  always @(rst_core_n) begin
    core_reset_settled = 0;
    #0.001;
    core_reset_settled = rst_core_n === 1'b0;
  end

  always @(rst_ring_n) begin
    ring_reset_settled = 0;
    #0.001;
    ring_reset_settled = rst_ring_n === 1'b0;
  end

  always @(clk_core)
    if (rst_core_n === 1'b0 && core_reset_settled && model != null)
      check_core_quiet("clock edge");

  always @(clk_ring)
    if (rst_ring_n === 1'b0 && ring_reset_settled && model != null)
      check_ring_quiet("clock edge");

  // ================================================================
  // Core domain, monitors then drivers
  // ================================================================
  always @(posedge clk_core) begin
    cycle = cycle + 1;
    if (model != null) begin
      model.now = cycle;
      if (rst_core_n !== 1'b1) begin
        core_live = 0;
      end else begin
        core_live++;
        check_readies_together();
        check_outputs_known();
        check_axi_stable();
        monitor_doorbell();
        monitor_dispatch();
        monitor_credit();
        monitor_completion();
        monitor_read_address();
        monitor_read_data();
        monitor_write();
        host_flush();
        drive_doorbell();
        drive_completion();
        drive_credit();
        drive_read_data();
        drive_write_response();
        drive_readies();
      end
      if (model.errors >= model.error_limit && !stopping) begin
        $display("BENCH FAIL %s: stopped after %0d errors", test_name, model.errors);
        stopping = 1;
        $finish;
      end
      if (cycle > watchdog_cycles && !stopping) begin
        $display("BENCH FAIL watchdog: %s still running at cycle %0d", test_name, cycle);
        stopping = 1;
        $finish;
      end
    end
  end

  // ----------------------------------------------------------------
  // Outputs known and ready outside reset
  // ----------------------------------------------------------------
  function automatic void check_outputs_known();
    if (core_live < 5)
      return;
    if ($isunknown({db_ready, cmpl_ready, disp_valid, m_axi_arvalid, m_axi_rready, m_axi_awvalid,
                    m_axi_wvalid, m_axi_bready, bist_done, bist_fail, scan_out}))
      fail("control output unknown after reset");
    if (m_axi_arvalid && $isunknown({m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arid}))
      fail("read address unknown while arvalid");
    if (m_axi_awvalid && $isunknown({m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awid}))
      fail("write address unknown while awvalid");
    if (m_axi_wvalid && $isunknown({m_axi_wdata, m_axi_wstrb, m_axi_wlast}))
      fail("write data unknown while wvalid");
    if (disp_valid && $isunknown({disp_core, disp_desc}))
      fail("dispatch word unknown while disp_valid");
    if (db_ready !== 1'b1 || cmpl_ready !== 1'b1 || m_axi_rready !== 1'b1 || m_axi_bready !== 1'b1)
      fail($sformatf("ready low outside reset: db_ready %b cmpl_ready %b rready %b bready %b",
                     db_ready, cmpl_ready, m_axi_rready, m_axi_bready));
    if (bist_mode == 1'b0 && (bist_done !== 1'b0 || bist_fail !== 1'b0))
      fail("bist_done or bist_fail high in functional mode");
  endfunction

  // ----------------------------------------------------------------
  // Readies rise and fall together
  // ----------------------------------------------------------------
  // Each of the four is high in exactly the cycles outside core reset,
  // so one high without the others takes or refuses a transfer that the
  // others would not.
  function automatic void check_readies_together();
    bit [3:0] readies;
    readies = {db_ready, cmpl_ready, m_axi_rready, m_axi_bready};
    if (readies != 4'b0000 && readies != 4'b1111)
      fail($sformatf("readies apart %0d cycles after core reset: db_ready %b cmpl_ready %b rready %b bready %b",
                     core_live, db_ready, cmpl_ready, m_axi_rready, m_axi_bready));
  endfunction

  // ----------------------------------------------------------------
  // AXI valid held with stable payload until ready
  // ----------------------------------------------------------------
  function automatic void check_axi_stable();
    bit [62:0]  ar_now;
    bit [62:0]  aw_now;
    bit [144:0] w_now;
    ar_now = {m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arid};
    aw_now = {m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awid};
    w_now  = {m_axi_wdata, m_axi_wstrb, m_axi_wlast};
    if (ar_wait && (!m_axi_arvalid || ar_now != ar_last))
      fail("arvalid dropped or read address changed before arready");
    if (aw_wait && (!m_axi_awvalid || aw_now != aw_last))
      fail("awvalid dropped or write address changed before awready");
    if (w_wait && (!m_axi_wvalid || w_now != w_last))
      fail("wvalid dropped or write data changed before wready");
    ar_wait = m_axi_arvalid && !m_axi_arready;
    aw_wait = m_axi_awvalid && !m_axi_awready;
    w_wait  = m_axi_wvalid && !m_axi_wready;
    ar_last = ar_now;
    aw_last = aw_now;
    w_last  = w_now;
  endfunction

  // ----------------------------------------------------------------
  // Doorbells
  // ----------------------------------------------------------------
  function automatic void monitor_doorbell();
    if (db_valid && db_ready) begin
      model.announce(int'(db_data[5:0]), db_count_fifo[0]);
      void'(db_fifo.pop_front());
      void'(db_count_fifo.pop_front());
    end
  endfunction

  function automatic void drive_doorbell();
    bit gap;
    if (db_valid && !db_ready)
      return;
    gap = db_gap_pct != 0 && rng.chance(db_gap_pct);
    if (db_fifo.size() != 0 && !gap) begin
      db_valid <= 1'b1;
      db_data  <= db_fifo[0];
    end else begin
      db_valid <= 1'b0;
      db_data  <= rng.next64();
    end
  endfunction

  // A doorbell that rides along with others carries noise in the ignored bits
  function automatic void ring_doorbell(int q, int count);
    bit [63:0] word;
    word        = noise_on ? rng.next64() : 64'h0;
    word[5:0]   = 6'(q);
    word[28:16] = 13'(count);
    db_fifo.push_back(word);
    db_count_fifo.push_back(count);
  endfunction

  // ----------------------------------------------------------------
  // Host writes packets while the ring has room
  // ----------------------------------------------------------------
  function automatic void write_packet(int q, int index, hws_packet pkt);
    bit [47:0] addr;
    addr = model.queues[q].ring_base + (48'(index % model.queues[q].ring_entries()) << 6);
    for (int r = 0; r < 4; r++)
      memory[44'((addr >> 4) + r)] = pkt.row(r);
  endfunction

  function automatic void host_flush();
    int written;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (host_pending[q].size() == 0)
        continue;
      written = 0;
      if (host_consumed[q] < model.queue_consumed(q))
        host_consumed[q] = model.queue_consumed(q);
      while (host_pending[q].size() != 0 &&
             host_written[q] < host_consumed[q] + model.queues[q].ring_entries()) begin
        write_packet(q, host_written[q], host_pending[q][0]);
        void'(host_pending[q].pop_front());
        host_written[q]++;
        written++;
      end
      if (written != 0 && host_auto_ring[q])
        ring_doorbell(q, host_written[q]);
    end
  endfunction

  // ----------------------------------------------------------------
  // Dispatch and credits
  // ----------------------------------------------------------------
  function automatic void insert_work(work_t item);
    int at;
    at = work_pending.size();
    while (at > 0 && work_pending[at - 1].due > item.due)
      at--;
    work_pending.insert(at, item);
  endfunction

  function automatic void insert_credit(longint due);
    int at;
    at = credit_due.size();
    while (at > 0 && credit_due[at - 1] > due)
      at--;
    credit_due.insert(at, due);
  endfunction

  function automatic void monitor_dispatch();
    hws_entry k;
    work_t    item;
    int       latency;
    if (!disp_valid)
      return;
    disp_total++;
    k = model.on_dispatch(int'(disp_core), disp_desc);
    insert_credit(cycle + (credit_delay_max > credit_delay ? rng.range(credit_delay, credit_delay_max) : credit_delay));
    if (k == null)
      return;
    latency   = core_latency_max > core_latency ? rng.range(core_latency, core_latency_max) : core_latency;
    item.due  = (hold_all || hold_kobj.exists(k.pkt.kobj)) ? FOREVER : cycle + latency;
    item.slot = int'(disp_desc[54:48]);
    item.core = int'(disp_core);
    item.kobj = k.pkt.kobj;
    insert_work(item);
  endfunction

  function automatic void monitor_credit();
    if (disp_credit)
      model.on_credit();
  endfunction

  function automatic void drive_credit();
    if (credit_due.size() != 0 && credit_due[0] <= cycle + 1) begin
      disp_credit <= 1'b1;
      void'(credit_due.pop_front());
    end else begin
      disp_credit <= 1'b0;
    end
  endfunction

  // ----------------------------------------------------------------
  // Completions
  // ----------------------------------------------------------------
  function automatic void monitor_completion();
    if (cmpl_valid && cmpl_ready) begin
      model.on_completion(cmpl_current.slot, cmpl_current.core);
      cmpl_total++;
    end
  endfunction

  // The workgroup on the port leaves the pending list when it is driven
  function automatic void drive_completion();
    bit gap;
    if (cmpl_valid && !cmpl_ready)
      return;
    gap = cmpl_gap_pct != 0 && rng.chance(cmpl_gap_pct);
    if (work_pending.size() != 0 && work_pending[0].due <= cycle + 1 && !gap) begin
      cmpl_current = work_pending.pop_front();
      cmpl_valid <= 1'b1;
      cmpl_data  <= {18'h0, 7'(cmpl_current.core), 7'(cmpl_current.slot)};
    end else begin
      cmpl_valid <= 1'b0;
      cmpl_data  <= 32'h0;
    end
  endfunction

  // Held workgroups of one kernel complete from the given cycle on
  function automatic void release_kernel(bit [41:0] kobj, longint at);
    work_t moved [$];
    hold_kobj.delete(kobj);
    for (int i = work_pending.size() - 1; i >= 0; i--)
      if (work_pending[i].kobj == kobj && work_pending[i].due == FOREVER) begin
        moved.push_front(work_pending[i]);
        work_pending.delete(i);
      end
    foreach (moved[i]) begin
      moved[i].due = at;
      insert_work(moved[i]);
    end
  endfunction

  function automatic void release_all(longint at);
    work_t moved [$];
    hold_all = 0;
    hold_kobj.delete();
    for (int i = work_pending.size() - 1; i >= 0; i--)
      if (work_pending[i].due == FOREVER) begin
        moved.push_front(work_pending[i]);
        work_pending.delete(i);
      end
    foreach (moved[i]) begin
      moved[i].due = at + i;
      insert_work(moved[i]);
    end
  endfunction

  // ----------------------------------------------------------------
  // AXI read, data snapshot taken at the address handshake
  // ----------------------------------------------------------------
  function automatic void monitor_read_address();
    burst_t    burst;
    bit [43:0] row;
    int        fault;
    int        key;
    hws_queue_model qm;
    if (!(m_axi_arvalid && m_axi_arready))
      return;
    ar_total++;
    if (m_axi_arlen != 8'd3 || m_axi_arsize != 3'd4 || m_axi_arburst != 2'd1 || m_axi_arid != 4'd0)
      fail($sformatf("read burst arlen %0d arsize %0d arburst %0d arid %0d",
                     m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arid));
    model.on_fetch(m_axi_araddr);
    burst.addr  = m_axi_araddr;
    burst.queue = -1;
    burst.index = -1;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      qm = model.queues[q];
      if (qm.ring_log2 > 0 && m_axi_araddr >= qm.ring_base &&
          m_axi_araddr < qm.ring_base + (48'(qm.ring_entries()) << 6)) begin
        burst.queue = q;
        burst.index = qm.fetch_next - 1;
      end
    end
    fault = read_fault.exists(m_axi_araddr) ? read_fault[m_axi_araddr] : 0;
    if (fault != 0)
      read_fault.delete(m_axi_araddr);
    for (int b = 0; b < 4; b++) begin
      row = 44'((m_axi_araddr >> 4) + b);
      burst.data[b] = memory.exists(row) ? memory[row] : 128'h0;
      burst.resp[b] = 2'b00;
      burst.id[b]   = 4'h0;
      burst.last[b] = b == 3;
    end
    // Fault codes are 1 SLVERR on beat 1, 2 DECERR on beat 3, 3 rid 5 on
    // beat 2, 4 rlast on beat 1 and 5 no rlast on beat 3
    case (fault)
      1: burst.resp[1] = 2'b10;
      2: burst.resp[3] = 2'b11;
      3: burst.id[2]   = 4'h5;
      4: burst.last[1] = 1'b1;
      5: burst.last[3] = 1'b0;
      default: ;
    endcase
    burst.due = cycle + read_latency + (read_latency_extra > 0 ? rng.below(read_latency_extra + 1) : 0);
    if (read_delay.exists(m_axi_araddr)) begin
      burst.due += read_delay[m_axi_araddr];
      read_delay.delete(m_axi_araddr);
    end
    read_bursts.push_back(burst);
    if (burst.queue >= 0) begin
      key = burst_key(burst.queue, burst.index);
      ar_cycle[key]   = cycle;
      read_count[key] = read_count.exists(key) ? read_count[key] + 1 : 1;
    end
  endfunction

  function automatic void monitor_read_data();
    if (!(m_axi_rvalid && m_axi_rready))
      return;
    if (read_beat == 3) begin
      void'(read_bursts.pop_front());
      read_beat = 0;
    end else begin
      read_beat++;
    end
  endfunction

  function automatic void drive_read_data();
    bit gap;
    if (m_axi_rvalid && !m_axi_rready)
      return;
    gap = read_gap_pct != 0 && read_beat != 0 && rng.chance(read_gap_pct);
    if (read_bursts.size() != 0 && read_bursts[0].due <= cycle + 1 && !gap) begin
      m_axi_rvalid <= 1'b1;
      m_axi_rdata  <= read_bursts[0].data[read_beat];
      m_axi_rresp  <= read_bursts[0].resp[read_beat];
      m_axi_rid    <= read_bursts[0].id[read_beat];
      m_axi_rlast  <= read_bursts[0].last[read_beat];
    end else begin
      m_axi_rvalid <= 1'b0;
      m_axi_rdata  <= noise_on ? rng.wide() : 128'h0;
      m_axi_rresp  <= 2'b00;
      m_axi_rid    <= 4'h0;
      m_axi_rlast  <= 1'b0;
    end
  endfunction

  // ----------------------------------------------------------------
  // AXI write, address and data paired in order
  // ----------------------------------------------------------------
  function automatic void monitor_write();
    bit [47:0]  addr;
    bit [127:0] data;
    bit [15:0]  strb;
    bit [63:0]  value;
    bresp_t     response;
    int         fault;
    if (m_axi_awvalid && m_axi_awready) begin
      aw_total++;
      if (m_axi_awlen != 8'd0 || m_axi_awsize != 3'd3 || m_axi_awburst != 2'd1 || m_axi_awid != 4'd0)
        fail($sformatf("fence write awlen %0d awsize %0d awburst %0d awid %0d",
                       m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awid));
      aw_queue.push_back(m_axi_awaddr);
    end
    if (m_axi_wvalid && m_axi_wready) begin
      if (!m_axi_wlast)
        fail("fence write without wlast");
      w_data_queue.push_back(m_axi_wdata);
      w_strb_queue.push_back(m_axi_wstrb);
    end
    while (aw_queue.size() != 0 && w_data_queue.size() != 0) begin
      addr = aw_queue.pop_front();
      data = w_data_queue.pop_front();
      strb = w_strb_queue.pop_front();
      if (addr[2:0] != 0)
        fail($sformatf("fence write address %h not 8-byte aligned", addr));
      if (strb != (addr[3] ? 16'hFF00 : 16'h00FF))
        fail($sformatf("fence write to %h with wstrb %h", addr, strb));
      value = addr[3] ? data[127:64] : data[63:0];
      model.on_fence_write(addr, value);
      fault = write_fault.exists(addr) ? write_fault[addr] : 0;
      if (fault != 0)
        write_fault.delete(addr);
      response.due  = cycle + 1 + (bdelay_max > 0 ? rng.below(bdelay_max + 1) : 0);
      response.resp = fault == 1 ? 2'b10 : 2'b00;
      response.id   = fault == 2 ? 4'h3 : 4'h0;
      b_pending.push_back(response);
    end
  endfunction

  function automatic void drive_write_response();
    if (m_axi_bvalid && m_axi_bready)
      void'(b_pending.pop_front());
    if (m_axi_bvalid && !m_axi_bready)
      return;
    if (b_pending.size() != 0 && b_pending[0].due <= cycle + 1 && !b_hold) begin
      m_axi_bvalid <= 1'b1;
      m_axi_bresp  <= b_pending[0].resp;
      m_axi_bid    <= b_pending[0].id;
    end else begin
      m_axi_bvalid <= 1'b0;
      m_axi_bresp  <= 2'b00;
      m_axi_bid    <= 4'h0;
    end
  endfunction

  function automatic void drive_readies();
    m_axi_arready <= arready_pct >= 100 || rng.chance(arready_pct);
    m_axi_awready <= awready_pct >= 100 || rng.chance(awready_pct);
    m_axi_wready  <= wready_pct >= 100 || rng.chance(wready_pct);
  endfunction

  // ================================================================
  // Configuration ring and the test sequences
  // ================================================================
  `include "hws_tb_ring.sv"
  `include "hws_tb_tests.sv"

  // ================================================================
  // Start
  // ================================================================
  initial begin
    cycle                = 0;
    stopping             = 0;
    ring_cycle           = 0;
    core_live            = 0;
    ring_live            = 0;
    rst_core_n           = 1'b1;
    rst_ring_n           = 1'b1;
    db_valid             = 1'b0;
    db_data              = 64'h0;
    m_axi_arready        = 1'b0;
    m_axi_rvalid         = 1'b0;
    m_axi_rdata          = 128'h0;
    m_axi_rresp          = 2'b00;
    m_axi_rlast          = 1'b0;
    m_axi_rid            = 4'h0;
    m_axi_awready        = 1'b0;
    m_axi_wready         = 1'b0;
    m_axi_bvalid         = 1'b0;
    m_axi_bresp          = 2'b00;
    m_axi_bid            = 4'h0;
    disp_credit          = 1'b0;
    cmpl_valid           = 1'b0;
    cmpl_data            = 32'h0;
    ring_in              = 8'h00;
    ring_in_frame        = 1'b0;
    test_mode            = 1'b0;
    scan_en              = 1'b0;
    scan_in              = 16'h0;
    bist_mode            = 1'b0;
    hold_all             = 0;
    core_latency         = 64;
    core_latency_max     = 0;
    credit_delay         = 12;
    credit_delay_max     = 0;
    cmpl_gap_pct         = 0;
    disp_total           = 0;
    cmpl_total           = 0;
    read_beat            = 0;
    read_latency         = 48;
    read_latency_extra   = 0;
    read_gap_pct         = 0;
    arready_pct          = 100;
    awready_pct          = 100;
    wready_pct           = 100;
    bdelay_max           = 0;
    b_hold               = 0;
    ar_total             = 0;
    aw_total             = 0;
    db_gap_pct           = 0;
    noise_on             = 1;
    ar_wait              = 0;
    aw_wait              = 0;
    w_wait               = 0;
    ar_last              = 0;
    aw_last              = 0;
    w_last               = 0;
    watchdog_cycles      = 400000;
    watchdog_ring_cycles = 800000;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      host_written[q]   = 0;
      host_consumed[q]  = 0;
      host_auto_ring[q] = 1;
      host_seq[q]       = 0;
    end
    ring_init();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    period_ns = stated_period();
    rng   = new(64'(seed) * 64'd7919 + 64'd17);
    model = new();
    model.verbose = verbose;
    if (!$value$plusargs("error_limit=%d", model.error_limit))
      model.error_limit = 20;

    $display("bench: test %s seed %0d clk_core %0.3f ns clk_ring %0.3f ns", test_name, seed, period_ns, ring_period_ns);

    // Both resets fall before the first clock edge, so that their
    // asynchronous clears act from a known edge
    #0.05;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    run_test();
    finish_run();
  end

endmodule
