// ------------------------------------------------------------------
// jinju_hws_extra_tb.sv  Directed testbench for stops and fence releases
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module jinju_hws_extra_tb;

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

  jinju_hws dut (.*);

  // ================================================================
  // Settings
  // ================================================================
  localparam int        QUEUES        = 64;
  localparam int        RING_LOG2     = 8;
  localparam bit [47:0] RING_AREA     = 48'h0010_0000_0000;
  localparam bit [47:0] FENCE_AREA    = 48'h0020_0000_0000;
  localparam int        READ_LATENCY  = 20;
  localparam int        SLOW_LATENCY  = 400;
  localparam int        CORE_LATENCY  = 24;
  localparam int        CREDIT_DELAY  = 8;
  localparam int        SWEEP_WAIT    = 300;
  localparam int        IDLE_EVENT    = 511;
  localparam int        ERROR_LIMIT   = 20;

  // Release bounds in clk_core cycles. A retire increment is counted from
  // the completion handshake (Interface Specification, Section 4.3). A
  // ring write is counted from the edge that raises the access to the core
  // side, so its bound also covers the crossing and the register decode
  // ahead of the woken re-check's 16 cycles.
  localparam int        RETIRE_RELEASE = 12;
  localparam int        RING_RELEASE   = 40;

  localparam bit [1:0]  OKAY   = 2'b00;
  localparam bit [1:0]  SLVERR = 2'b10;

  string  test_name;
  real    period_ns;
  real    core_period_ns;
  longint cycle;
  longint ring_cycle;
  longint watchdog_cycles;
  int     errors;
  bit     verbose;

  // ================================================================
  // Clocks
  // ================================================================
  // Register set-up with no traffic runs clk_core at four times its
  // period, because nearly all simulation time goes into core cycles.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    core_period_ns = period_ns;
    clk_core = 1'b0;
    #(period_ns * 0.3);
    forever begin
      clk_core = 1'b1;
      #(core_period_ns / 2.0);
      clk_core = 1'b0;
      #(core_period_ns / 2.0);
    end
  end

  function automatic void slow_setup(bit slow);
    core_period_ns = slow ? 4.0 * period_ns : period_ns;
  endfunction

  initial begin
    clk_ring = 1'b0;
    #1.37;
    forever begin
      clk_ring = 1'b1;
      #2.5;
      clk_ring = 1'b0;
      #2.5;
    end
  end

  // ================================================================
  // Reporting
  // ================================================================
  function automatic void fail(string message);
    errors++;
    $display("bench: check failed at cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL %s: stopped after %0d failed checks", test_name, errors);
      $finish;
    end
  endfunction

  task automatic finish_run();
    $display("bench: %s ended at cycle %0d, %0d workgroups sent", test_name, cycle, dispatch_total);
    if (errors != 0)
      $display("BENCH FAIL %s: %0d checks failed", test_name, errors);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // ================================================================
  // Host memory and packets
  // ================================================================
  bit [127:0] memory [bit [43:0]];
  int         host_written [QUEUES];
  int         kernel_serial;

  // Kernels by object address
  int         kernel_queue [bit [41:0]];
  int         kernel_groups [bit [41:0]];
  bit         kernel_allowed [bit [41:0]];
  int         kernel_sent [bit [41:0]];
  int         kernel_done [bit [41:0]];
  longint     kernel_first [bit [41:0]];
  longint     kernel_finish [bit [41:0]];
  string      kernel_note [bit [41:0]];

  function automatic bit [47:0] ring_base(int q);
    return RING_AREA | (48'(q) << 16);
  endfunction

  function automatic bit [47:0] fence_address(int q);
    return FENCE_AREA | (48'(q) << 4) | (48'(q & 1) << 3);
  endfunction

  function automatic int put_packet(int q, bit [127:0] row0, bit [127:0] row1);
    bit [43:0] row;
    int        index;
    index = host_written[q];
    row   = 44'((ring_base(q) + (48'(index % (1 << RING_LOG2)) << 6)) >> 4);
    memory[row]     = row0;
    memory[row + 1] = row1;
    memory[row + 2] = {4{32'hC3A5_5A3C}};
    memory[row + 3] = {4{32'h0F1E_2D3C}};
    host_written[q]++;
    return index;
  endfunction

  // Dispatch of a 1-D grid, one wave and one unit of each resource a group
  function automatic bit [41:0] put_kernel(int q, int event_number, int groups, bit allowed = 1);
    bit [127:0] row0;
    bit [127:0] row1;
    bit [41:0]  kernel;
    row0          = {4{32'h9000_0000}};
    row1          = {4{32'h0000_0036}};
    kernel          = {6'(q), 20'(kernel_serial), 16'hB00C};
    kernel_serial++;
    row0[7:0]     = 8'h01;
    row0[15:8]    = 8'h00;
    row0[24:16]   = 9'(event_number);
    row0[31:25]   = 7'h00;
    row0[47:32]   = 16'(groups);
    row0[63:48]   = 16'd1;
    row0[79:64]   = 16'd1;
    row0[85:80]   = 6'd1;
    row0[97:86]   = 12'd1;
    row0[109:98]  = 12'd1;
    row1[47:6]    = kernel;
    void'(put_packet(q, row0, row1));
    kernel_queue[kernel]   = q;
    kernel_groups[kernel]  = groups;
    kernel_allowed[kernel] = allowed;
    kernel_sent[kernel]    = 0;
    kernel_done[kernel]    = 0;
    kernel_first[kernel]   = -1;
    kernel_finish[kernel]  = -1;
    return kernel;
  endfunction

  function automatic void put_fence(int q, int event_number, bit [63:0] wait_value);
    bit [127:0] row0;
    bit [127:0] row1;
    row0        = {4{32'h7700_0000}};
    row1        = {4{32'h1234_5678}};
    row0[7:0]   = 8'h02;
    row0[24:16] = 9'(event_number);
    row1[63:0]  = wait_value;
    void'(put_packet(q, row0, row1));
  endfunction

  function automatic void put_signal(int q, int event_number);
    bit [127:0] row0;
    row0        = {4{32'h6600_0000}};
    row0[7:0]   = 8'h03;
    row0[24:16] = 9'(event_number);
    void'(put_packet(q, row0, {4{32'h5555_AAAA}}));
  endfunction

  // ================================================================
  // Doorbells
  // ================================================================
  bit [63:0] doorbell_fifo [$];

  function automatic void ring_doorbell(int q);
    bit [63:0] word;
    word        = {35'h2_A5A5_A5A5, 13'h0, 10'h155, 6'h0};
    word[5:0]   = 6'(q);
    word[28:16] = 13'(host_written[q]);
    doorbell_fifo.push_back(word);
  endfunction

  function automatic void drive_doorbell();
    if (db_valid && db_ready)
      void'(doorbell_fifo.pop_front());
    if (doorbell_fifo.size() != 0) begin
      db_valid <= 1'b1;
      db_data  <= doorbell_fifo[0];
    end else begin
      db_valid <= 1'b0;
      db_data  <= 64'h0;
    end
  endfunction

  // ================================================================
  // Core fabric
  // ================================================================
  typedef struct {
    longint    due;
    bit [6:0]  slot;
    bit [6:0]  core;
    bit [41:0] kernel;
  } work_t;

  work_t  work_fifo [$];
  work_t  work_on_port;
  longint credit_fifo [$];
  longint dispatch_total;

  function automatic void monitor_dispatch();
    bit [41:0] kernel;
    work_t     item;
    int        x;
    if (disp_valid !== 1'b1)
      return;
    dispatch_total++;
    kernel      = disp_desc[127:86];
    item.due  = cycle + CORE_LATENCY;
    item.slot = disp_desc[54:48];
    item.core = disp_core;
    item.kernel = kernel;
    work_fifo.push_back(item);
    credit_fifo.push_back(cycle + CREDIT_DELAY);
    if (!kernel_queue.exists(kernel)) begin
      fail($sformatf("workgroup of unknown kernel object %h on core %0d", kernel, disp_core));
      return;
    end
    x = int'(disp_desc[15:0]);
    if (x != kernel_sent[kernel] || disp_desc[47:16] != 32'h0)
      fail($sformatf("kernel %h of queue %0d sent workgroup (%0d, %0d, %0d), expected (%0d, 0, 0) as its workgroup %0d of %0d",
                     kernel, kernel_queue[kernel], x, disp_desc[31:16], disp_desc[47:32], kernel_sent[kernel],
                     kernel_sent[kernel] + 1, kernel_groups[kernel]));
    if (!kernel_allowed[kernel] && kernel_sent[kernel] == 0)
      fail($sformatf("kernel %h of queue %0d sent while it must wait (fence unmet or queue stopped)%s",
                     kernel, kernel_queue[kernel], kernel_note.exists(kernel) ? {", ", kernel_note[kernel]} : ""));
    if (kernel_sent[kernel] == 0)
      kernel_first[kernel] = cycle;
    kernel_sent[kernel]++;
  endfunction

  function automatic void monitor_completion();
    bit [41:0] kernel;
    if (!(cmpl_valid && cmpl_ready))
      return;
    kernel = work_on_port.kernel;
    if (kernel_done.exists(kernel)) begin
      kernel_done[kernel]++;
      if (kernel_done[kernel] == kernel_groups[kernel])
        kernel_finish[kernel] = cycle;
    end
  endfunction

  function automatic void drive_completion();
    if (cmpl_valid && !cmpl_ready)
      return;
    if (work_fifo.size() != 0 && work_fifo[0].due <= cycle + 1) begin
      work_on_port = work_fifo.pop_front();
      cmpl_valid <= 1'b1;
      cmpl_data  <= {18'h0, work_on_port.core, work_on_port.slot};
    end else begin
      cmpl_valid <= 1'b0;
      cmpl_data  <= 32'h0;
    end
  endfunction

  function automatic void drive_credit();
    if (credit_fifo.size() != 0 && credit_fifo[0] <= cycle + 1) begin
      void'(credit_fifo.pop_front());
      disp_credit <= 1'b1;
    end else begin
      disp_credit <= 1'b0;
    end
  endfunction

  // ================================================================
  // AXI4 subordinate
  // ================================================================
  typedef struct {
    longint     due;
    bit         slow;
    bit [127:0] data [4];
  } burst_t;

  typedef struct {
    longint cycle;
    int     queue;
    int     index;
  } read_t;

  typedef struct {
    longint    cycle;
    bit [47:0] addr;
    bit [63:0] value;
  } fence_write_t;

  burst_t       bursts [$];
  int           beat;
  bit           slow_queue [QUEUES];
  bit           slow_hold;
  read_t        read_log [$];
  int           read_count [int];

  bit [47:0]    aw_fifo [$];
  bit [127:0]   w_fifo [$];
  bit [15:0]    wstrb_fifo [$];
  fence_write_t fence_writes [$];
  bit [1:0]     b_fifo [$];
  bit           b_hold;
  longint       b_last_cycle;
  bit [1:0]     b_last_resp;

  // Stopped queues must stay off the read channel from 16 cycles after the stop
  longint       quiet_from [QUEUES];

  function automatic int read_key(int q, int index);
    return q * 8192 + index;
  endfunction

  function automatic int reads_of(int q, int index);
    return read_count.exists(read_key(q, index)) ? read_count[read_key(q, index)] : 0;
  endfunction

  function automatic void monitor_read_address();
    burst_t    burst;
    read_t     entry;
    bit [47:0] offset;
    bit [43:0] row;
    if (!(m_axi_arvalid && m_axi_arready))
      return;
    if (m_axi_arlen != 8'd3 || m_axi_arsize != 3'd4 || m_axi_arburst != 2'd1 || m_axi_arid != 4'd0)
      fail($sformatf("read burst arlen %0d arsize %0d arburst %0d arid %0d, expected 3, 4, 1, 0",
                     m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arid));
    offset      = m_axi_araddr - RING_AREA;
    entry.cycle = cycle;
    entry.queue = int'(offset >> 16);
    entry.index = int'(offset[15:6]);
    if (m_axi_araddr < RING_AREA || entry.queue >= QUEUES || offset[15:6] >= (1 << RING_LOG2) || offset[5:0] != 0) begin
      fail($sformatf("read of %h, outside every ring", m_axi_araddr));
      entry.queue = -1;
    end else begin
      read_log.push_back(entry);
      read_count[read_key(entry.queue, entry.index)] = reads_of(entry.queue, entry.index) + 1;
      if (quiet_from[entry.queue] >= 0 && cycle > quiet_from[entry.queue] + 16)
        fail($sformatf("stopped queue %0d read packet %0d, %0d cycles after the stop (at most 16 allowed)",
                       entry.queue, entry.index, cycle - quiet_from[entry.queue]));
    end
    for (int b = 0; b < 4; b++) begin
      row = 44'((m_axi_araddr >> 4) + b);
      burst.data[b] = memory.exists(row) ? memory[row] : 128'h0;
    end
    burst.slow = entry.queue >= 0 && slow_queue[entry.queue];
    burst.due  = cycle + (burst.slow ? SLOW_LATENCY : READ_LATENCY);
    bursts.push_back(burst);
  endfunction

  function automatic void drive_read_data();
    if (m_axi_rvalid && m_axi_rready) begin
      if (beat == 3) begin
        void'(bursts.pop_front());
        beat = 0;
      end else begin
        beat++;
      end
    end
    if (bursts.size() != 0 && bursts[0].due <= cycle + 1 && !(bursts[0].slow && slow_hold)) begin
      m_axi_rvalid <= 1'b1;
      m_axi_rdata  <= bursts[0].data[beat];
      m_axi_rlast  <= beat == 3;
    end else begin
      m_axi_rvalid <= 1'b0;
      m_axi_rdata  <= 128'h0;
      m_axi_rlast  <= 1'b0;
    end
    m_axi_rresp <= OKAY;
    m_axi_rid   <= 4'h0;
  endfunction

  function automatic void monitor_write();
    fence_write_t item;
    bit [47:0]    addr;
    bit [127:0]   data;
    bit [15:0]    strb;
    if (m_axi_awvalid && m_axi_awready) begin
      if (m_axi_awlen != 8'd0 || m_axi_awsize != 3'd3 || m_axi_awburst != 2'd1 || m_axi_awid != 4'd0)
        fail($sformatf("fence write awlen %0d awsize %0d awburst %0d awid %0d, expected 0, 3, 1, 0",
                       m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awid));
      aw_fifo.push_back(m_axi_awaddr);
    end
    if (m_axi_wvalid && m_axi_wready) begin
      w_fifo.push_back(m_axi_wdata);
      wstrb_fifo.push_back(m_axi_wstrb);
    end
    while (aw_fifo.size() != 0 && w_fifo.size() != 0) begin
      addr = aw_fifo.pop_front();
      data = w_fifo.pop_front();
      strb = wstrb_fifo.pop_front();
      if (strb != (addr[3] ? 16'hFF00 : 16'h00FF))
        fail($sformatf("fence write to %h with wstrb %h", addr, strb));
      item.cycle = cycle;
      item.addr  = addr;
      item.value = addr[3] ? data[127:64] : data[63:0];
      fence_writes.push_back(item);
      b_fifo.push_back(OKAY);
    end
  endfunction

  function automatic void drive_write_response();
    if (m_axi_bvalid && m_axi_bready) begin
      b_last_cycle = cycle;
      b_last_resp  = m_axi_bresp;
      void'(b_fifo.pop_front());
    end
    if (b_fifo.size() != 0 && !b_hold) begin
      m_axi_bvalid <= 1'b1;
      m_axi_bresp  <= b_fifo[0];
    end else begin
      m_axi_bvalid <= 1'b0;
      m_axi_bresp  <= OKAY;
    end
    m_axi_bid <= 4'h0;
  endfunction

  // ================================================================
  // Core clock domain
  // ================================================================
  always @(posedge clk_core) begin
    cycle = cycle + 1;
    if (rst_core_n !== 1'b1) begin
      db_valid      <= 1'b0;
      cmpl_valid    <= 1'b0;
      disp_credit   <= 1'b0;
      m_axi_arready <= 1'b0;
      m_axi_rvalid  <= 1'b0;
      m_axi_awready <= 1'b0;
      m_axi_wready  <= 1'b0;
      m_axi_bvalid  <= 1'b0;
    end else begin
      monitor_dispatch();
      monitor_completion();
      monitor_read_address();
      monitor_write();
      drive_doorbell();
      drive_completion();
      drive_credit();
      drive_read_data();
      drive_write_response();
      m_axi_arready <= 1'b1;
      m_axi_awready <= 1'b1;
      m_axi_wready  <= 1'b1;
    end
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: %s still running at cycle %0d", test_name, cycle);
      $finish;
    end
  end

  // ================================================================
  // Configuration ring
  // ================================================================
  localparam bit [15:0] REG_ID     = 16'h0000;
  localparam bit [15:0] REG_STATUS = 16'h0001;

  function automatic bit [15:0] qctrl_reg(int q);
    return 16'h0100 + 16'(4 * q);
  endfunction

  function automatic bit [15:0] qring_reg(int q);
    return 16'h0101 + 16'(4 * q);
  endfunction

  function automatic bit [15:0] qfence_reg(int q);
    return 16'h0102 + 16'(4 * q);
  endfunction

  function automatic bit [15:0] qstatus_reg(int q);
    return 16'h0103 + 16'(4 * q);
  endfunction

  function automatic bit [15:0] event_reg(int e);
    return 16'h1000 + 16'(e);
  endfunction

  // Transmit bytes are {raise mark, frame, byte}
  bit [9:0]  ring_tx [$];
  bit [7:0]  ring_rx [$];
  bit [95:0] ring_responses [$];
  longint    raise_ring_cycle;
  longint    raise_cycle;

  // A byte driven at ring edge d is sampled by the node at d + 1, and the
  // access is raised to the core side at d + 3.
  always @(posedge clk_ring) begin
    bit [9:0]  item;
    bit [95:0] frame;
    ring_cycle = ring_cycle + 1;
    if (ring_cycle == raise_ring_cycle)
      raise_cycle = cycle;
    if (rst_ring_n !== 1'b1) begin
      ring_rx.delete();
      ring_in_frame <= 1'b0;
      ring_in       <= 8'h00;
    end else begin
      if (ring_out_frame === 1'b1) begin
        ring_rx.push_back(ring_out);
        if (ring_rx.size() == 12) begin
          for (int b = 0; b < 12; b++)
            frame[8 * b +: 8] = ring_rx[b];
          ring_responses.push_back(frame);
          ring_rx.delete();
        end
      end else if (ring_rx.size() != 0) begin
        fail($sformatf("ring response frame of %0d bytes", ring_rx.size()));
        ring_rx.delete();
      end
      if (ring_tx.size() != 0) begin
        item = ring_tx.pop_front();
        if (item[9])
          raise_ring_cycle = ring_cycle + 3;
        ring_in_frame <= item[8];
        ring_in       <= item[7:0];
      end else begin
        ring_in_frame <= 1'b0;
        ring_in       <= 8'h00;
      end
    end
  end

  task automatic ring_access(input bit write, input bit [15:0] addr, input bit [63:0] wdata,
                             output bit [63:0] rdata, output bit error);
    bit [95:0] frame;
    int        waited;
    frame = {wdata, addr, 7'h00, write, 8'h00};
    if (ring_responses.size() != 0) begin
      fail($sformatf("%0d ring responses with no request", ring_responses.size()));
      ring_responses.delete();
    end
    for (int b = 0; b < 12; b++)
      ring_tx.push_back({b == 11, 1'b1, frame[8 * b +: 8]});
    ring_tx.push_back(10'h000);
    waited = 0;
    while (ring_responses.size() == 0 && waited < 200) begin
      @(posedge clk_ring);
      waited++;
    end
    rdata = 64'h0;
    error = 1'b1;
    if (ring_responses.size() == 0) begin
      fail($sformatf("no ring response to the %s of register %h within 200 ring cycles", write ? "write" : "read", addr));
      return;
    end
    frame = ring_responses.pop_front();
    if (frame[7:0] != 8'h00 || frame[15] != 1'b1 || frame[8] != write || frame[13:9] != 5'h0 || frame[31:16] != addr) begin
      fail($sformatf("ring response %h to the %s of register %h", frame, write ? "write" : "read", addr));
      return;
    end
    error = frame[14];
    rdata = frame[95:32];
    if (!error && write && rdata != wdata)
      fail($sformatf("ring write response for register %h carries %h, written %h", addr, rdata, wdata));
    if (verbose)
      $display("bench: ring %s %h data %h error %b at cycle %0d", write ? "write" : "read", addr,
               write ? wdata : rdata, error, cycle);
  endtask

  task automatic ring_write(bit [15:0] addr, bit [63:0] data);
    bit [63:0] rdata;
    bit        error;
    ring_access(1'b1, addr, data, rdata, error);
    if (error)
      fail($sformatf("ring write of %h to register %h answered with an error", data, addr));
  endtask

  task automatic ring_read(input bit [15:0] addr, output bit [63:0] data);
    bit error;
    ring_access(1'b0, addr, 64'h0, data, error);
    if (error)
      fail($sformatf("ring read of register %h answered with an error", addr));
  endtask

  task automatic expect_event(int e, bit [63:0] expected, string what);
    bit [63:0] value;
    ring_read(event_reg(e), value);
    if (value != expected)
      fail($sformatf("%s: event %0d reads %h, expected %h", what, e, value, expected));
  endtask

  // Q_STATUS against the fields given; the write index is the host's
  task automatic expect_status(int q, int read_index, bit blocked, bit held, bit busy, int code, bit enabled,
                               string what);
    bit [63:0] status;
    bit [63:0] expected;
    ring_read(qstatus_reg(q), status);
    expected        = 64'h0;
    expected[12:0]  = 13'(read_index);
    expected[28:16] = 13'(host_written[q]);
    expected[32]    = blocked;
    expected[33]    = held;
    expected[34]    = busy;
    expected[38:36] = 3'(code);
    expected[40]    = enabled;
    if (status != expected)
      fail($sformatf("%s: queue %0d Q_STATUS %h, expected %h (read index %0d, write index %0d, blocked %b, held %b, busy %b, error %0d, enabled %b)",
                     what, q, status, expected, read_index, host_written[q], blocked, held, busy, code, enabled));
  endtask

  // Blocked with a held dispatch, enabled and free of errors
  task automatic expect_blocked(int q, string what);
    bit [63:0] status;
    ring_read(qstatus_reg(q), status);
    if (status[33:32] != 2'b11 || status[38:36] != 3'd0 || status[40] != 1'b1)
      fail($sformatf("%s: queue %0d Q_STATUS %h, expected blocked (bit 32) with a held dispatch (bit 33), enabled and no error",
                     what, q, status));
  endtask

  // ================================================================
  // Common steps
  // ================================================================
  task automatic start_block();
    bit [63:0] value;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (10) @(posedge clk_ring);
    #0.7;
    rst_ring_n = 1'b1;
    @(posedge clk_core);
    #(period_ns * 0.3);
    rst_core_n = 1'b1;
    wait_cycles(SWEEP_WAIT);
    ring_read(REG_ID, value);
    if (value[31:0] != 32'h0001_4853)
      fail($sformatf("ID reads %h, expected 0x00014853 in bits 31:0", value));
    ring_read(REG_STATUS, value);
    if (value[0] != 1'b0)
      fail($sformatf("STATUS reads %h, clearing sweep still running %0d cycles after reset", value, SWEEP_WAIT));
  endtask

  task automatic setup_queue(int q, bit write_back);
    bit [47:0] base;
    base = ring_base(q);
    ring_write(qring_reg(q), {12'h0, 4'(RING_LOG2), base[47:6], 6'h0});
    if (write_back)
      ring_write(qfence_reg(q), {16'h0, fence_address(q)});
    ring_write(qctrl_reg(q), {62'h0, write_back, 1'b1});
  endtask

  // Dispatch reaches the grid, at most limit cycles after the given cycle
  task automatic expect_released(bit [41:0] kernel, longint from, int limit, string what);
    while (kernel_first[kernel] < 0 && cycle <= from + limit)
      @(posedge clk_core);
    if (kernel_first[kernel] < 0)
      fail($sformatf("%s: held kernel of queue %0d not sent within %0d cycles", what, kernel_queue[kernel], limit));
    else if (kernel_first[kernel] - from > limit)
      fail($sformatf("%s: held kernel of queue %0d sent %0d cycles after the release, expected at most %0d",
                     what, kernel_queue[kernel], kernel_first[kernel] - from, limit));
    else if (verbose)
      $display("bench: %s: queue %0d released in %0d cycles", what, kernel_queue[kernel], kernel_first[kernel] - from);
  endtask

  // Runs a one-group kernel that names the event, and returns the cycle
  // of its completion handshake
  task automatic retire_on(int feeder, int event_number, output longint done);
    bit [41:0] kernel;
    longint    limit;
    kernel = put_kernel(feeder, event_number, 1);
    ring_doorbell(feeder);
    limit = cycle + 1000;
    while (kernel_finish[kernel] < 0 && cycle < limit)
      @(posedge clk_core);
    done = kernel_finish[kernel];
    if (done < 0)
      fail($sformatf("kernel of queue %0d naming event %0d not completed within 1000 cycles", feeder, event_number));
  endtask

  // Every kernel allowed to run has sent and completed all its workgroups
  task automatic expect_drained(string what);
    int waited;
    waited = 0;
    while ((work_fifo.size() != 0 || credit_fifo.size() != 0 || bursts.size() != 0 || b_fifo.size() != 0 ||
            doorbell_fifo.size() != 0) && waited < 4000) begin
      @(posedge clk_core);
      waited++;
    end
    wait_cycles(50);
    foreach (kernel_queue[kernel]) begin
      if (kernel_allowed[kernel] && (kernel_sent[kernel] != kernel_groups[kernel] || kernel_done[kernel] != kernel_groups[kernel]))
        fail($sformatf("%s: kernel %h of queue %0d sent %0d and completed %0d of %0d workgroups",
                       what, kernel, kernel_queue[kernel], kernel_sent[kernel], kernel_done[kernel], kernel_groups[kernel]));
      if (!kernel_allowed[kernel] && kernel_sent[kernel] != 0)
        fail($sformatf("%s: kernel %h of queue %0d sent %0d workgroups while it had to wait",
                       what, kernel, kernel_queue[kernel], kernel_sent[kernel]));
    end
  endtask

  // ================================================================
  // Stop with two fetches waiting for a packet slot
  // ================================================================
  // Queue 5 runs one kernel with fence write-back, and its write response
  // is held. Queues 8 to 15 then take all 16 packet slots with slow reads,
  // and queue 5 gets a signal and a dispatch whose reads must wait. The
  // queue stops by a write error or a disable, must rewind to packet 1,
  // and runs both packets once, in order, when enabled again.
  localparam int STOP_QUEUE   = 5;
  localparam int STOP_FLOOD   = 8;
  localparam int FIRST_EVENT  = 20;
  localparam int SIGNAL_EVENT = 21;
  localparam int KERNEL_EVENT = 22;
  localparam int KERNEL_BASE  = 100;

  task automatic test_stop(bit by_disable);
    int        q;
    int        flood_reads;
    int        writes_before;
    int        reads_before;
    bit [41:0] last_kernel;
    longint    stop_cycle;
    longint    limit;
    string     what;
    q    = STOP_QUEUE;
    what = by_disable ? "stop by disable" : "stop by write error";
    start_block();
    slow_setup(1);
    setup_queue(q, 1'b1);
    for (int f = 0; f < 8; f++)
      setup_queue(STOP_FLOOD + f, 1'b0);
    ring_write(event_reg(KERNEL_EVENT), 64'(KERNEL_BASE));
    slow_setup(0);

    // first kernel, write response held
    b_hold = 1;
    void'(put_kernel(q, FIRST_EVENT, 1));
    ring_doorbell(q);
    limit = cycle + 1000;
    while (fence_writes.size() == 0 && cycle < limit)
      @(posedge clk_core);
    if (fence_writes.size() != 1 || fence_writes[0].addr != fence_address(q) || fence_writes[0].value != 64'd1) begin
      fail($sformatf("%s: expected one fence write of 1 to %h from the first kernel, saw %0d writes",
                     what, fence_address(q), fence_writes.size()));
      finish_run();
    end

    // every packet slot held by slow reads
    for (int f = 0; f < 8; f++) begin
      slow_queue[STOP_FLOOD + f] = 1;
      put_signal(STOP_FLOOD + f, 40 + f);
      put_signal(STOP_FLOOD + f, 40 + f);
      ring_doorbell(STOP_FLOOD + f);
    end
    limit = cycle + 200;
    do begin
      @(posedge clk_core);
      flood_reads = 0;
      foreach (read_log[i])
        if (read_log[i].queue >= STOP_FLOOD && read_log[i].queue < STOP_FLOOD + 8)
          flood_reads++;
    end while (flood_reads < 16 && cycle < limit);
    if (flood_reads != 16)
      fail($sformatf("%s: %0d slow reads issued by the eight other queues, expected 16", what, flood_reads));

    // two packets that wait for a slot
    put_signal(q, SIGNAL_EVENT);
    last_kernel = put_kernel(q, KERNEL_EVENT, 2, 1'b0);
    ring_doorbell(q);
    wait_cycles(40);
    if (reads_of(q, 1) != 0 || reads_of(q, 2) != 0)
      fail($sformatf("%s: packets 1 and 2 of queue %0d read %0d and %0d times with every packet slot taken, expected 0",
                     what, q, reads_of(q, 1), reads_of(q, 2)));

    // stop
    if (by_disable) begin
      ring_write(qctrl_reg(q), 64'h2);
      stop_cycle = cycle;
      b_hold     = 0;
    end else begin
      b_fifo[0] = SLVERR;
      b_hold    = 0;
      limit     = cycle + 100;
      while (b_fifo.size() != 0 && cycle < limit)
        @(posedge clk_core);
      // Counted from the response handshake, which the error cannot precede
      stop_cycle = b_last_cycle;
    end
    quiet_from[q] = stop_cycle;
    wait_cycles(20);
    expect_status(q, 1, 1'b0, 1'b0, 1'b0, by_disable ? 0 : 5, !by_disable, {what, ", soon after"});

    // slow reads drain; nothing of the queue runs
    limit = cycle + SLOW_LATENCY + 400;
    while (bursts.size() != 0 && cycle < limit)
      @(posedge clk_core);
    wait_cycles(200);
    expect_status(q, 1, 1'b0, 1'b0, 1'b0, by_disable ? 0 : 5, !by_disable, {what, ", after the slow reads"});
    expect_event(SIGNAL_EVENT, 64'd0, {what, ", signal while stopped"});
    expect_event(KERNEL_EVENT, 64'(KERNEL_BASE), {what, ", kernel while stopped"});
    if (fence_writes.size() != 1)
      fail($sformatf("%s: %0d fence writes while stopped, expected none after the first", what, fence_writes.size() - 1));

    // enable again
    if (!by_disable) begin
      ring_write(qctrl_reg(q), 64'h2);
      expect_status(q, 1, 1'b0, 1'b0, 1'b0, 0, 1'b0, {what, ", error cleared"});
    end
    quiet_from[q] = -1;
    writes_before = fence_writes.size();
    reads_before  = read_log.size();
    kernel_allowed[last_kernel] = 1;
    ring_write(qctrl_reg(q), 64'h3);
    limit = cycle + 2000;
    while (fence_writes.size() < writes_before + 2 && cycle < limit)
      @(posedge clk_core);
    expect_drained(what);

    // each packet once, in order
    begin
      int order [$];
      for (int i = reads_before; i < read_log.size(); i++)
        if (read_log[i].queue == q)
          order.push_back(read_log[i].index);
      if (order.size() != 2 || order[0] != 1 || order[1] != 2)
        fail($sformatf("%s: after enabling, queue %0d read packets %p, expected 1 then 2, once each", what, q, order));
    end
    if (fence_writes.size() != writes_before + 2)
      fail($sformatf("%s: %0d fence writes after enabling, expected 2 (signal, then kernel)",
                     what, fence_writes.size() - writes_before));
    else if (fence_writes[writes_before].value != 64'd1 || fence_writes[writes_before + 1].value != 64'(KERNEL_BASE + 1))
      fail($sformatf("%s: fence writes %0d then %0d after enabling, expected 1 (signal) then %0d (kernel)",
                     what, fence_writes[writes_before].value, fence_writes[writes_before + 1].value, KERNEL_BASE + 1));
    expect_event(SIGNAL_EVENT, 64'd1, {what, ", signal after enabling"});
    expect_event(KERNEL_EVENT, 64'(KERNEL_BASE + 1), {what, ", kernel after enabling"});
    expect_status(q, 3, 1'b0, 1'b0, 1'b0, 0, 1'b1, {what, ", at the end"});
  endtask

  // ================================================================
  // Stop by disable on every queue
  // ================================================================
  // Eight queues hold all 16 packet slots with reads whose data is kept
  // back. Each other queue in turn gets a signal and a dispatch on one
  // event, whose reads wait for a slot, and is disabled. Once the reads
  // return, every queue is enabled again and must read both packets once,
  // in order, and write back 1 then 2. The second round tests the
  // first round's slot holders.
  task automatic stop_round(int first_flood, int first_test, int last_test);
    bit [41:0] kernel [QUEUES];
    int        fence_base [QUEUES];
    int        read_base;
    longint    limit;
    int        flood_reads;

    read_base = read_log.size();
    slow_hold = 1;
    foreach (slow_queue[q])
      slow_queue[q] = q >= first_flood && q < first_flood + 8;
    for (int q = first_flood; q < first_flood + 8; q++) begin
      put_signal(q, IDLE_EVENT);
      put_signal(q, IDLE_EVENT);
      ring_doorbell(q);
    end
    limit = cycle + 200;
    do begin
      @(posedge clk_core);
      flood_reads = read_log.size() - read_base;
    end while (flood_reads < 16 && cycle < limit);
    if (flood_reads != 16)
      fail($sformatf("stop sweep: %0d reads by queues %0d to %0d, expected 16 to take every packet slot",
                     flood_reads, first_flood, first_flood + 7));

    for (int q = first_test; q <= last_test; q++) begin
      put_signal(q, 64 + q);
      kernel[q] = put_kernel(q, 64 + q, 1, 1'b0);
      ring_doorbell(q);
      wait_cycles(20);
      ring_write(qctrl_reg(q), 64'h2);
      quiet_from[q] = cycle;
    end
    if (read_log.size() != read_base + 16)
      fail($sformatf("stop sweep: %0d reads while every packet slot was taken, expected none",
                     read_log.size() - read_base - 16));

    slow_hold = 0;
    wait_cycles(200);
    read_base = read_log.size();
    for (int q = first_test; q <= last_test; q++) begin
      fence_base[q]             = fence_writes.size();
      quiet_from[q]             = -1;
      kernel_allowed[kernel[q]] = 1;
      ring_write(qctrl_reg(q), 64'h3);
    end
    expect_drained("stop sweep");

    for (int q = first_test; q <= last_test; q++) begin
      int        order [$];
      bit [63:0] values [$];
      for (int i = read_base; i < read_log.size(); i++)
        if (read_log[i].queue == q)
          order.push_back(read_log[i].index);
      for (int i = fence_base[q]; i < fence_writes.size(); i++)
        if (fence_writes[i].addr == fence_address(q))
          values.push_back(fence_writes[i].value);
      if (order.size() != 2 || order[0] != host_written[q] - 2 || order[1] != host_written[q] - 1)
        fail($sformatf("stop sweep: after enabling, queue %0d read packets %p, expected %0d then %0d, once each",
                       q, order, host_written[q] - 2, host_written[q] - 1));
      if (values.size() != 2 || values[0] != 64'd1 || values[1] != 64'd2)
        fail($sformatf("stop sweep: queue %0d wrote back %p, expected 1 (signal) then 2 (kernel)", q, values));
    end
    foreach (slow_queue[q])
      slow_queue[q] = 0;
  endtask

  task automatic test_stop_queues();
    start_block();
    slow_setup(1);
    for (int q = 0; q < QUEUES; q++)
      setup_queue(q, 1'b1);
    slow_setup(0);
    stop_round(56, 0, 55);
    stop_round(0, 56, 63);
  endtask

  // ================================================================
  // Watch list full
  // ================================================================
  // Four queues blocked on fences that nothing meets until the end of
  // the run take every watch-list entry. Each has a held dispatch, which
  // shows its release.
  bit [41:0] watcher_kernel [4];

  task automatic fill_watch_list(int first_queue, int first_event);
    for (int w = 0; w < 4; w++) begin
      put_fence(first_queue + w, first_event + w, 64'd1);
      watcher_kernel[w] = put_kernel(first_queue + w, IDLE_EVENT, 1, 1'b0);
      ring_doorbell(first_queue + w);
    end
    wait_cycles(200);
  endtask

  task automatic empty_watch_list(int first_queue, int first_event, string what);
    for (int w = 0; w < 4; w++) begin
      kernel_allowed[watcher_kernel[w]] = 1;
      ring_write(event_reg(first_event + w), 64'd1);
      expect_released(watcher_kernel[w], raise_cycle, RING_RELEASE, {what, ", watch-list queue"});
    end
  endtask

  // ================================================================
  // Re-check compare
  // ================================================================
  // A base with every nibble between 1 and 14, so that each nibble can
  // move one step either way
  localparam bit [63:0] NIBBLE_BASE = 64'h3A5C_7E19_B2D4_6C8B;

  function automatic bit [63:0] base_of(int k);
    bit [63:0] value;
    value = NIBBLE_BASE;
    for (int r = 0; r < k % 16; r++)
      value = {value[59:0], value[63:60]};
    return value;
  endfunction

  function automatic bit [63:0] nibble_step(bit [63:0] value, int p, int step);
    value[4 * p +: 4] = 4'(int'(value[4 * p +: 4]) + step);
    return value;
  endfunction

  function automatic bit [63:0] lower_fill(bit [63:0] value, int p, bit [3:0] fill);
    for (int n = 0; n < p; n++)
      value[4 * n +: 4] = fill;
    return value;
  endfunction

  localparam int COMPARE_WATCH  = 60;
  localparam int COMPARE_FEEDER = 59;

  // Values below the wait value, decided at nibble p, which is one lower.
  // With an offset d, nibble p - d is one higher and the nibbles between
  // are equal. The pairs reach every product of the nibble compare inside
  // a group of four nibbles and of the compare between the groups.
  int below_nibble [$];
  int below_offset [$];

  function automatic void list_below_cases();
    for (int p = 0; p < 16; p++) begin
      below_nibble.push_back(p);
      below_offset.push_back(0);
    end
    for (int group = 0; group < 4; group++)
      for (int high = 1; high < 4; high++)
        for (int low = 0; low < high; low++) begin
          below_nibble.push_back(4 * group + high);
          below_offset.push_back(high - low);
        end
    for (int high = 1; high < 4; high++)
      for (int low = 0; low < high; low++) begin
        below_nibble.push_back(4 * high + 3);
        below_offset.push_back(4 * (high - low));
      end
  endfunction

  function automatic bit [63:0] below_value(bit [63:0] wait_value, int c);
    bit [63:0] value;
    value = nibble_step(wait_value, below_nibble[c], -1);
    if (below_offset[c] != 0)
      value = nibble_step(value, below_nibble[c] - below_offset[c], 1);
    return value;
  endfunction

  // Queues 0 to 16 each take a share of the values below their wait
  // value, then one that meets it: nibble k one higher, or equal for 16.
  task automatic test_compare();
    localparam int CASES = 17;
    bit [41:0] held [64];
    bit [63:0] wait_value [CASES];
    bit [63:0] below;
    bit [63:0] above;
    int        retire_nibble [5];
    longint    done;
    start_block();
    slow_setup(1);
    for (int q = 0; q < 64; q++)
      if (q < CASES || q >= 54)
        setup_queue(q, 1'b0);
    slow_setup(0);
    fill_watch_list(COMPARE_WATCH, 500);
    list_below_cases();

    // woken re-check after a ring write
    for (int k = 0; k < CASES; k++) begin
      wait_value[k] = base_of(k);
      put_fence(k, k + 1, wait_value[k]);
      held[k] = put_kernel(k, IDLE_EVENT, 2, 1'b0);
      ring_doorbell(k);
    end
    wait_cycles(400);
    for (int k = 0; k < CASES; k++) begin
      for (int c = k; c < below_nibble.size(); c += CASES) begin
        below = below_value(wait_value[k], c);
        kernel_note[held[k]] = $sformatf("event %h below wait %h at nibble %0d, offset %0d",
                                         below, wait_value[k], below_nibble[c], below_offset[c]);
        ring_write(event_reg(k + 1), below);
      end
      wait_cycles(RING_RELEASE);
      expect_blocked(k, $sformatf("compare, %s", kernel_note[held[k]]));
      above = k < 16 ? nibble_step(wait_value[k], k, 1) : wait_value[k];
      kernel_allowed[held[k]] = 1;
      ring_write(event_reg(k + 1), above);
      expect_released(held[k], raise_cycle, RING_RELEASE,
                      $sformatf("compare, event %h meets wait %h", above, wait_value[k]));
    end

    // re-check on the retire increment, carried into nibble p
    retire_nibble = '{3, 6, 7, 11, 15};
    for (int r = 0; r < 5; r++) begin
      int        q;
      int        p;
      bit [63:0] value;
      string     what;
      q     = 54 + r;
      p     = retire_nibble[r];
      value = lower_fill(base_of(q), p, 4'h0);
      what  = $sformatf("retire compare on queue %0d, nibble %0d, wait %h", q, p, value);
      put_fence(q, 60 + r, value);
      held[q] = put_kernel(q, IDLE_EVENT, 2, 1'b0);
      ring_doorbell(q);
      wait_cycles(200);
      kernel_note[held[q]] = {what, ", event at wait - 2"};
      ring_write(event_reg(60 + r), value - 64'd2);
      wait_cycles(RING_RELEASE);
      expect_blocked(q, kernel_note[held[q]]);
      kernel_note[held[q]] = {what, ", retire to wait - 1"};
      retire_on(COMPARE_FEEDER, 60 + r, done);
      wait_cycles(RING_RELEASE);
      expect_blocked(q, kernel_note[held[q]]);
      kernel_allowed[held[q]] = 1;
      retire_on(COMPARE_FEEDER, 60 + r, done);
      expect_released(held[q], done, RETIRE_RELEASE, {what, ", retire to the wait value"});
      expect_event(60 + r, value, what);
    end

    empty_watch_list(COMPARE_WATCH, 500, "compare");
    expect_drained("compare");
  endtask

  // ================================================================
  // Watch list, then off it
  // ================================================================
  // In batches of four, every queue blocks on a first fence that takes a
  // watch-list entry and is met by a retire increment, which must launch
  // the held kernel once. It then blocks on a second fence with the list
  // full, met by a ring write.
  task automatic test_watch();
    bit [41:0] held [4];
    longint    done;
    start_block();
    slow_setup(1);
    for (int q = 0; q < 64; q++)
      setup_queue(q, 1'b0);
    slow_setup(0);
    for (int b = 0; b < 16; b++) begin
      int    batch [4];
      int    feeder;
      int    watchers;
      string what;
      for (int i = 0; i < 4; i++)
        batch[i] = 4 * b + i;
      watchers = 4 * ((b + 1) % 16);
      feeder   = 4 * ((b + 2) % 16);

      // first fence on the list, met by a retire
      for (int i = 0; i < 4; i++) begin
        put_fence(batch[i], 16 * b + i, 64'd1);
        held[i] = put_kernel(batch[i], IDLE_EVENT, 3, 1'b0);
        ring_doorbell(batch[i]);
      end
      wait_cycles(200);
      for (int i = 0; i < 4; i++) begin
        what = $sformatf("watch batch %0d, queue %0d, first fence", b, batch[i]);
        kernel_allowed[held[i]] = 1;
        retire_on(feeder, 16 * b + i, done);
        expect_released(held[i], done, RETIRE_RELEASE, what);
        wait_cycles(40);
      end

      // second fence off the list, met by a ring write
      fill_watch_list(watchers, 16 * b + 8);
      for (int i = 0; i < 4; i++) begin
        put_fence(batch[i], 16 * b + 4 + i, 64'd1);
        held[i] = put_kernel(batch[i], IDLE_EVENT, 3, 1'b0);
        ring_doorbell(batch[i]);
      end
      wait_cycles(200);
      for (int i = 0; i < 4; i++) begin
        what = $sformatf("watch batch %0d, queue %0d, second fence", b, batch[i]);
        kernel_allowed[held[i]] = 1;
        ring_write(event_reg(16 * b + 4 + i), 64'd1);
        expect_released(held[i], raise_cycle, RING_RELEASE, what);
      end
      empty_watch_list(watchers, 16 * b + 8, $sformatf("watch batch %0d", b));
    end
    expect_drained("watch");
  endtask

  // ================================================================
  // Re-check after an increment that meets nothing
  // ================================================================
  // With the watch list full, queue A waits on an event that a retire
  // moves to 1, short of 5. Queue B waits on another event, met later by
  // a ring write or by a retire. A's unmet re-check must leave the
  // re-check free for B. Odd rounds block B before A's retire.
  task automatic test_recheck();
    localparam int FEEDER = 20;
    localparam int WATCH  = 60;
    bit [41:0] held_a;
    bit [41:0] held_b;
    longint    done;
    start_block();
    slow_setup(1);
    for (int q = 0; q < 8; q++)
      setup_queue(q, 1'b0);
    setup_queue(FEEDER, 1'b0);
    for (int w = 0; w < 4; w++)
      setup_queue(WATCH + w, 1'b0);
    slow_setup(0);
    fill_watch_list(WATCH, 500);

    for (int r = 0; r < 4; r++) begin
      int    a;
      int    b;
      int    event_a;
      int    event_b;
      bit    by_retire;
      string what;
      a         = 2 * r;
      b         = 2 * r + 1;
      event_a   = 10 + 2 * r;
      event_b   = 11 + 2 * r;
      by_retire = r >= 2;
      what      = $sformatf("re-check round %0d, queue %0d after queue %0d", r, b, a);

      put_fence(a, event_a, 64'd5);
      held_a = put_kernel(a, IDLE_EVENT, 2, 1'b0);
      ring_doorbell(a);
      put_fence(b, event_b, by_retire ? 64'd1 : 64'd3);
      held_b = put_kernel(b, IDLE_EVENT, 2, 1'b0);
      if (r % 2 == 1)
        ring_doorbell(b);
      wait_cycles(200);

      retire_on(FEEDER, event_a, done);
      wait_cycles(RING_RELEASE);
      expect_blocked(a, {what, ", queue A after its event reached 1 of 5"});
      if (r % 2 == 0) begin
        ring_doorbell(b);
        wait_cycles(200);
      end

      kernel_allowed[held_b] = 1;
      if (by_retire) begin
        retire_on(FEEDER, event_b, done);
        expect_released(held_b, done, RETIRE_RELEASE, {what, ", queue B met by a retire"});
      end else begin
        ring_write(event_reg(event_b), 64'd3);
        expect_released(held_b, raise_cycle, RING_RELEASE, {what, ", queue B met by a ring write"});
      end

      kernel_allowed[held_a] = 1;
      ring_write(event_reg(event_a), 64'd5);
      expect_released(held_a, raise_cycle, RING_RELEASE, {what, ", queue A met by a ring write"});
    end

    empty_watch_list(WATCH, 500, "re-check");
    expect_drained("re-check");
  endtask

  // ================================================================
  // Start
  // ================================================================
  initial begin
    cycle            = 0;
    ring_cycle       = 0;
    errors           = 0;
    kernel_serial    = 0;
    dispatch_total   = 0;
    beat             = 0;
    b_hold           = 0;
    b_last_cycle     = -1;
    slow_hold        = 0;
    raise_ring_cycle = -1;
    raise_cycle      = -1;
    foreach (host_written[q])
      host_written[q] = 0;
    foreach (slow_queue[q])
      slow_queue[q] = 0;
    foreach (quiet_from[q])
      quiet_from[q] = -1;
    rst_core_n    = 1'b1;
    rst_ring_n    = 1'b1;
    db_valid      = 1'b0;
    db_data       = 64'h0;
    m_axi_arready = 1'b0;
    m_axi_rvalid  = 1'b0;
    m_axi_rdata   = 128'h0;
    m_axi_rresp   = OKAY;
    m_axi_rlast   = 1'b0;
    m_axi_rid     = 4'h0;
    m_axi_awready = 1'b0;
    m_axi_wready  = 1'b0;
    m_axi_bvalid  = 1'b0;
    m_axi_bresp   = OKAY;
    m_axi_bid     = 4'h0;
    disp_credit   = 1'b0;
    cmpl_valid    = 1'b0;
    cmpl_data     = 32'h0;
    ring_in       = 8'h00;
    ring_in_frame = 1'b0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = 16'h0;
    bist_mode     = 1'b0;
    verbose       = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    #0.05;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    $display("bench: test %s, clk_core %0.3f ns", test_name, period_ns);
    case (test_name)
      "stop_error", "stop_disable", "recheck": watchdog_cycles = 40000;
      default:                                 watchdog_cycles = 120000;
    endcase
    case (test_name)
      "stop_error":   test_stop(1'b0);
      "stop_disable": test_stop(1'b1);
      "stop_queues":  test_stop_queues();
      "compare":      test_compare();
      "watch":        test_watch();
      "recheck":      test_recheck();
      default:        fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
