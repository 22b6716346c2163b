// ------------------------------------------------------------------
// hws_tb_ring.sv  Ring controller, frame monitor and register access
// ------------------------------------------------------------------

  // ================================================================
  // Register addresses
  // ================================================================
  localparam bit [15:0] REG_ID     = 16'h0000;
  localparam bit [15:0] REG_STATUS = 16'h0001;

  function automatic bit [15:0] reg_qctrl(int q);
    return 16'h0100 + 16'(4 * q);
  endfunction

  function automatic bit [15:0] reg_qring(int q);
    return 16'h0100 + 16'(4 * q) + 16'd1;
  endfunction

  function automatic bit [15:0] reg_qfence(int q);
    return 16'h0100 + 16'(4 * q) + 16'd2;
  endfunction

  function automatic bit [15:0] reg_qstatus(int q);
    return 16'h0100 + 16'(4 * q) + 16'd3;
  endfunction

  function automatic bit [15:0] reg_event(int e);
    return 16'h1000 + 16'(e);
  endfunction

  // ================================================================
  // Ring state
  // ================================================================
  typedef struct {
    bit       frame;
    bit [7:0] value;
    bit       forward;
    bit [7:0] expect_value;
    bit       request_end;
  } ring_byte_t;

  typedef struct {
    longint   at;
    bit [7:0] value;
  } ring_expect_t;

  ring_byte_t   ring_tx [$];
  ring_expect_t ring_expect [$];
  bit [7:0]     ring_partial [$];
  bit [95:0]    ring_frames [$];
  int           ring_run;
  bit           ring_prev_forward;
  longint       ring_responses;
  longint       ring_forwards;
  bit           ring_busy;
  bit           ring_keep_tx;

  // Ring edge that drove byte 11 of the last request for this node, and
  // the core cycles since the end of the core reset at its request edge
  longint       ring_request_end;
  longint       ring_request_core_cycle;

  function automatic void ring_init();
    ring_tx.delete();
    ring_expect.delete();
    ring_partial.delete();
    ring_frames.delete();
    ring_run          = 0;
    ring_prev_forward = 0;
    ring_responses    = 0;
    ring_forwards     = 0;
    ring_busy         = 0;
    ring_keep_tx      = 0;
    ring_request_end  = -1;
    ring_request_core_cycle = -1;
  endfunction

  // ================================================================
  // Ring domain, once an edge
  // ================================================================
  always @(posedge clk_ring) begin
    ring_cycle = ring_cycle + 1;
    if (model != null) begin
      if (ring_request_end >= 0 && ring_cycle == ring_request_end + 3)
        ring_request_core_cycle = core_live;
      if (ring_cycle > watchdog_ring_cycles && !stopping) begin
        $display("BENCH FAIL watchdog: %s still running at ring cycle %0d", test_name, ring_cycle);
        stopping = 1;
        $finish;
      end
      if (rst_ring_n !== 1'b1) begin
        ring_live = 0;
        if (!ring_keep_tx)
          ring_tx.delete();
        ring_expect.delete();
        ring_partial.delete();
        ring_run          = 0;
        ring_prev_forward = 0;
        ring_in_frame <= 1'b0;
        ring_in       <= 8'h00;
      end else begin
        ring_live++;
        ring_monitor();
        // The first ring cycle after a reset carries no frame
        if (ring_live >= 2)
          ring_drive();
        else begin
          ring_in_frame <= 1'b0;
          ring_in       <= 8'h00;
        end
      end
    end
  end

  // A byte put on ring_in at edge d leaves the node at d + 2 and is
  // sampled here at d + 3.
  function automatic void ring_drive();
    ring_byte_t item;
    ring_expect_t expect_item;
    if (ring_tx.size() == 0) begin
      ring_in_frame <= 1'b0;
      ring_in       <= noise_on ? 8'(rng.next64()) : 8'h00;
      return;
    end
    item = ring_tx.pop_front();
    if (item.request_end) begin
      ring_request_end        = ring_cycle;
      ring_request_core_cycle = -1;
    end
    ring_in_frame <= item.frame;
    ring_in       <= item.frame ? item.value : (noise_on ? 8'(rng.next64()) : 8'h00);
    if (item.frame && item.forward) begin
      expect_item.at    = ring_cycle + 3;
      expect_item.value = item.expect_value;
      ring_expect.push_back(expect_item);
    end
  endfunction

  function automatic void ring_monitor();
    bit expected;
    bit [7:0] value;
    bit [95:0] frame;
    if (ring_live > 3 && ($isunknown(ring_out_frame) || (ring_out_frame && $isunknown(ring_out))))
      fail("ring output unknown after reset");
    while (ring_expect.size() != 0 && ring_expect[0].at < ring_cycle) begin
      fail("forwarded ring byte missing");
      void'(ring_expect.pop_front());
    end
    expected = ring_expect.size() != 0 && ring_expect[0].at == ring_cycle;
    if (expected)
      value = ring_expect[0].value;
    if (ring_out_frame === 1'b1) begin
      ring_run++;
      if (ring_run > 12)
        fail("ring_out frames not separated by an idle cycle");
      if (expected) begin
        void'(ring_expect.pop_front());
        if (ring_out !== value)
          fail($sformatf("forwarded ring byte %h, expected %h", ring_out, value));
        if (ring_partial.size() != 0)
          fail("response frame overlaps a forwarded frame");
        if (ring_run == 1)
          ring_forwards++;
      end else begin
        if (ring_partial.size() == 0 && ring_prev_forward)
          fail("response frame directly follows a forwarded frame");
        if (ring_partial.size() == 0 && ring_run != 1)
          fail("response frame starts inside another frame");
        ring_partial.push_back(ring_out);
        if (ring_partial.size() == 12) begin
          for (int b = 0; b < 12; b++)
            frame[8 * b +: 8] = ring_partial[b];
          ring_frames.push_back(frame);
          ring_partial.delete();
          ring_responses++;
        end
      end
      ring_prev_forward = expected;
    end else begin
      if (expected) begin
        void'(ring_expect.pop_front());
        fail("forwarded ring byte missing");
      end
      if (ring_partial.size() != 0) begin
        fail($sformatf("ring frame of %0d bytes", ring_partial.size()));
        ring_partial.delete();
      end
      ring_run          = 0;
      ring_prev_forward = 0;
    end
  endfunction

  // ================================================================
  // Frames
  // ================================================================
  function automatic void ring_send(bit [7:0] hop, bit [7:0] command, bit [15:0] addr, bit [63:0] data);
    ring_byte_t item;
    bit [95:0]  frame;
    bit         is_response;
    frame       = {data, addr, command, hop};
    is_response = command[7];
    for (int b = 0; b < 12; b++) begin
      item.frame        = 1'b1;
      item.value        = frame[8 * b +: 8];
      item.forward      = is_response || hop != 0;
      item.expect_value = item.value;
      item.request_end  = b == 11 && !is_response && hop == 0;
      if (b == 0 && !is_response && hop != 0)
        item.expect_value = hop - 8'd1;
      ring_tx.push_back(item);
    end
    item.frame       = 1'b0;
    item.value       = 8'h00;
    item.forward     = 1'b0;
    item.request_end = 1'b0;
    ring_tx.push_back(item);
  endfunction

  // Ring cycles that a response may take, which grow with a slow core
  function automatic int ring_response_limit();
    return 400 + int'(40.0 * core_period_ns / ring_period_ns);
  endfunction

  // Returns 0.1 ns after ring edge target, or at once if it has passed
  task automatic wait_ring_edge(longint target);
    while (ring_cycle < target) begin
      @(posedge clk_ring);
      #0.1;
    end
  endtask

  task automatic ring_wait_idle();
    while (ring_tx.size() != 0 && rst_ring_n === 1'b1)
      @(posedge clk_ring);
  endtask

  // One request for this node and its response.  got is 0 when no
  // response came, because of a ring reset or a timeout.
  task automatic ring_access(input bit write, input bit [15:0] addr, input bit [63:0] wdata,
                             output bit [63:0] rdata, output bit error, output bit got,
                             input bit quiet_timeout = 0);
    bit [95:0] frame;
    int        waited;
    bit        reset_seen;
    got        = 0;
    error      = 0;
    rdata      = 0;
    reset_seen = 0;
    while (ring_busy)
      @(posedge clk_ring);
    ring_busy = 1;
    ring_wait_idle();
    if (ring_frames.size() != 0) begin
      fail($sformatf("%0d ring responses with no request", ring_frames.size()));
      ring_frames.delete();
    end
    ring_send(8'h00, {7'h00, write}, addr, wdata);
    waited = 0;
    while (ring_frames.size() == 0 && waited < ring_response_limit()) begin
      @(posedge clk_ring);
      if (rst_ring_n !== 1'b1)
        reset_seen = 1;
      if (reset_seen && ring_frames.size() == 0 && rst_ring_n === 1'b1 && ring_live > 0 && ring_partial.size() == 0)
        break;
      waited++;
    end
    if (ring_frames.size() == 0) begin
      if (!reset_seen && !quiet_timeout)
        fail($sformatf("no ring response to %s of %h", write ? "write" : "read", addr));
      ring_busy = 0;
      return;
    end
    frame = ring_frames.pop_front();
    got   = 1;
    error = frame[14];
    rdata = frame[95:32];
    if (verbose)
      $display("bench: ring %s %h data %h error %b", write ? "write" : "read", addr, write ? wdata : rdata, error);
    if (frame[7:0] != 8'h00 || frame[15] != 1'b1 || frame[8] != write || frame[13:9] != 5'h0 || frame[31:16] != addr)
      fail($sformatf("ring response %h to %s of %h", frame, write ? "write" : "read", addr));
    else if (error && rdata != 0)
      fail($sformatf("ring error response to %h carries data %h", addr, rdata));
    else if (!error && write && rdata != wdata)
      fail($sformatf("ring write response to %h carries %h, written %h", addr, rdata, wdata));
    ring_busy = 0;
  endtask

  task automatic ring_write(bit [15:0] addr, bit [63:0] data);
    bit [63:0] rdata;
    bit        error;
    bit        got;
    ring_access(1'b1, addr, data, rdata, error, got);
    if (got && error)
      fail($sformatf("ring write of %h to %h answered with an error", data, addr));
  endtask

  task automatic ring_read(input bit [15:0] addr, output bit [63:0] data);
    bit error;
    bit got;
    ring_access(1'b0, addr, 64'h0, data, error, got);
    if (got && error)
      fail($sformatf("ring read of %h answered with an error", addr));
  endtask

  task automatic ring_expect_read(bit [15:0] addr, bit [63:0] expected, string what);
    bit [63:0] data;
    ring_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, expected));
  endtask

  task automatic ring_expect_error(bit write, bit [15:0] addr, bit [63:0] wdata, string what);
    bit [63:0] rdata;
    bit        error;
    bit        got;
    ring_access(write, addr, wdata, rdata, error, got);
    if (got && !error)
      fail($sformatf("%s: %s of %h accepted, expected an error", what, write ? "write" : "read", addr));
  endtask

  // ================================================================
  // Requests around resets
  // ================================================================
  // Called while rst_ring_n is low. The request's first byte is on
  // ring_in in the second ring cycle after the release. got is 0 when no
  // response came within limit ring cycles of the release, because the
  // node dropped the request.
  task automatic ring_request_behind_reset(input bit write, input bit [15:0] addr, input bit [63:0] wdata,
                                           input int limit, output bit got, output bit [95:0] frame);
    int waited;
    got   = 0;
    frame = 0;
    ring_frames.delete();
    ring_busy    = 1;
    ring_keep_tx = 1;
    ring_send(8'h00, {7'h00, write}, addr, wdata);
    wait (rst_ring_n === 1'b1);
    waited = 0;
    while (ring_frames.size() == 0 && (ring_tx.size() != 0 || ring_partial.size() != 0 || waited < limit)) begin
      @(posedge clk_ring);
      waited++;
    end
    ring_keep_tx = 0;
    if (ring_frames.size() != 0) begin
      got   = 1;
      frame = ring_frames.pop_front();
    end
    ring_frames.delete();
    ring_busy = 0;
  endtask

  // A response must carry the request's command, address and data, or an
  // error with zero data
  function automatic bit response_matches(bit [95:0] frame, bit write, bit [15:0] addr, bit [63:0] data);
    if (frame[7:0] != 8'h00 || frame[15] != 1'b1 || frame[8] != write || frame[13:9] != 5'h0 ||
        frame[31:16] != addr)
      return 0;
    if (frame[14])
      return frame[95:32] == 64'h0;
    return frame[95:32] == data;
  endfunction

  // Read that retries a request the node dropped, for read-back while an
  // access abandoned by a ring reset may still be open at the core
  task automatic ring_read_settled(input bit [15:0] addr, output bit [63:0] data, input string what);
    bit error;
    bit got;
    got = 0;
    for (int attempt = 0; attempt < 4 && !got; attempt++) begin
      ring_access(1'b0, addr, 64'h0, data, error, got, 1'b1);
      if (!got)
        wait_ring_cycles(20);
    end
    if (!got)
      fail($sformatf("%s: no response to four reads of %h", what, addr));
    else if (error)
      fail($sformatf("%s: read of %h answered with an error", what, addr));
  endtask
