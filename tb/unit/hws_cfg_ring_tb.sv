// ------------------------------------------------------------------
// hws_cfg_ring_tb.sv  Unit test of the ring node and register file
// ------------------------------------------------------------------

module hws_cfg_ring_tb;

    localparam real CORE_HALF_NS   = 0.5555;
    localparam real RING_HALF_NS   = 2.5;
    localparam int  NUM_CORES      = 64;
    localparam int  RESPONSE_LIMIT = 400;

    // ------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------
    logic clk_core = 1'b0;
    logic clk_ring = 1'b0;
    logic rst_core_n = 1'b0;
    logic rst_ring_n = 1'b0;
    logic test_mode = 1'b0;
    logic core_rst_n;
    logic ring_rst_n;

    always #(CORE_HALF_NS) clk_core = ~clk_core;

    initial begin
        #0.37;
        forever #(RING_HALF_NS) clk_ring = ~clk_ring;
    end

    hws_reset_sync u_rst_core_sync (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    hws_reset_sync u_rst_ring_sync (
        .clk       (clk_ring),
        .rst_in_n  (rst_ring_n),
        .test_mode (test_mode),
        .rst_out_n (ring_rst_n)
    );

    // ------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------
    logic [7:0]  ring_in = 8'd0;
    logic        ring_in_frame = 1'b0;
    logic [7:0]  ring_out;
    logic        ring_out_frame;

    logic        req;
    logic        req_write;
    logic [15:0] req_address;
    logic [63:0] req_wdata;
    logic        ack;
    logic [63:0] ack_rdata;
    logic        ack_error;

    logic [5:0]  cfg_queue;
    logic        cfg_ctrl_we;
    logic [1:0]  cfg_ctrl_wdata;
    logic [1:0]  q_ctrl_rdata;
    logic [63:0] q_status_rdata;
    logic        q_ring_allowed;

    logic        cfg_qctx_req;
    logic        cfg_qctx_we;
    logic        cfg_qctx_field;
    logic [5:0]  cfg_qctx_queue;
    logic [63:0] cfg_qctx_wdata;
    logic        cfg_qctx_ack;
    logic [63:0] cfg_qctx_rdata;

    logic        cfg_event_req;
    logic        cfg_event_we;
    logic [8:0]  cfg_event_num;
    logic [63:0] cfg_event_wdata;
    logic        cfg_event_ack;
    logic [63:0] cfg_event_rdata;
    logic        cfg_event_err;

    logic        sweep_busy = 1'b0;
    logic        bist_done = 1'b0;
    logic        bist_fail = 1'b0;
    logic [8:0]  bist_fail_vector = 9'd0;

    hws_cfg_ring u_ring (
        .clk            (clk_ring),
        .rst_n          (ring_rst_n),
        .core_rst_n     (core_rst_n),
        .ring_in        (ring_in),
        .ring_in_frame  (ring_in_frame),
        .ring_out       (ring_out),
        .ring_out_frame (ring_out_frame),
        .req            (req),
        .req_write      (req_write),
        .req_address    (req_address),
        .req_wdata      (req_wdata),
        .ack            (ack),
        .ack_rdata      (ack_rdata),
        .ack_error      (ack_error)
    );

    hws_cfg_regs #(
        .NUM_CORES (NUM_CORES)
    ) u_regs (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .req              (req),
        .req_write        (req_write),
        .req_address      (req_address),
        .req_wdata        (req_wdata),
        .ack              (ack),
        .ack_rdata        (ack_rdata),
        .ack_error        (ack_error),
        .cfg_queue        (cfg_queue),
        .cfg_ctrl_we      (cfg_ctrl_we),
        .cfg_ctrl_wdata   (cfg_ctrl_wdata),
        .q_ctrl_rdata     (q_ctrl_rdata),
        .q_status_rdata   (q_status_rdata),
        .q_ring_allowed   (q_ring_allowed),
        .cfg_qctx_req     (cfg_qctx_req),
        .cfg_qctx_we      (cfg_qctx_we),
        .cfg_qctx_field   (cfg_qctx_field),
        .cfg_qctx_queue   (cfg_qctx_queue),
        .cfg_qctx_wdata   (cfg_qctx_wdata),
        .cfg_qctx_ack     (cfg_qctx_ack),
        .cfg_qctx_rdata   (cfg_qctx_rdata),
        .cfg_event_req    (cfg_event_req),
        .cfg_event_we     (cfg_event_we),
        .cfg_event_num    (cfg_event_num),
        .cfg_event_wdata  (cfg_event_wdata),
        .cfg_event_ack    (cfg_event_ack),
        .cfg_event_rdata  (cfg_event_rdata),
        .cfg_event_err    (cfg_event_err),
        .sweep_busy       (sweep_busy),
        .bist_done        (bist_done),
        .bist_fail        (bist_fail),
        .bist_fail_vector (bist_fail_vector)
    );

    // ------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------
    int errors = 0;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors++;
            $display("ERROR at %0.3f ns: %s", $realtime, message);
        end
    endtask

    // ------------------------------------------------------------------
    // Queue state stub, registered mux as in the scheduler
    // ------------------------------------------------------------------
    logic [1:0] queue_ctrl [64];
    logic       queue_busy [64];

    function automatic logic [63:0] queue_status(input int q);
        return {23'd0, 1'b1, 1'b0, 3'd5, 1'b0, 3'd2, 3'd0, 13'(q + 100), 3'd0, 13'(q)};
    endfunction

    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            for (int q = 0; q < 64; q++)
                queue_ctrl[q] <= 2'd0;
        end else if (cfg_ctrl_we) begin
            queue_ctrl[cfg_queue] <= cfg_ctrl_wdata;
        end
        q_ctrl_rdata <= queue_ctrl[cfg_queue];
        q_status_rdata <= queue_status(int'(cfg_queue));
        q_ring_allowed <= !queue_ctrl[cfg_queue][0] && !queue_busy[cfg_queue];
    end

    // ------------------------------------------------------------------
    // Queue context and event stubs
    // ------------------------------------------------------------------
    // Each answers a held request after stub_delay cycles with a one-cycle
    // acknowledge. Unused read bits carry noise that the register file
    // must mask.
    int          stub_delay = 3;
    logic [63:0] queue_ring [64];
    logic [63:0] queue_fence [64];
    logic [63:0] event_value [512];
    int          qctx_writes = 0;
    int          event_writes = 0;
    int          qctx_count = 0;
    int          event_count = 0;
    logic        qctx_active = 1'b0;
    logic        event_active = 1'b0;

    always @(posedge clk_core) begin
        cfg_qctx_ack <= 1'b0;
        if (!core_rst_n) begin
            qctx_active <= 1'b0;
        end else if (cfg_qctx_req && !qctx_active && !cfg_qctx_ack) begin
            qctx_active <= 1'b1;
            qctx_count <= stub_delay;
        end else if (qctx_active && qctx_count > 0) begin
            qctx_count <= qctx_count - 1;
        end else if (qctx_active) begin
            qctx_active <= 1'b0;
            cfg_qctx_ack <= 1'b1;
            if (cfg_qctx_we) begin
                qctx_writes <= qctx_writes + 1;
                if (cfg_qctx_field)
                    queue_fence[cfg_qctx_queue] <= cfg_qctx_wdata;
                else
                    queue_ring[cfg_qctx_queue] <= cfg_qctx_wdata;
            end
            cfg_qctx_rdata <= (cfg_qctx_field ? queue_fence[cfg_qctx_queue] : queue_ring[cfg_qctx_queue])
                              | 64'hFFF0_0000_0000_0007;
        end
    end

    always @(posedge clk_core) begin
        cfg_event_ack <= 1'b0;
        if (!core_rst_n) begin
            event_active <= 1'b0;
        end else if (cfg_event_req && !event_active && !cfg_event_ack) begin
            event_active <= 1'b1;
            event_count <= stub_delay;
        end else if (event_active && event_count > 0) begin
            event_count <= event_count - 1;
        end else if (event_active) begin
            event_active <= 1'b0;
            cfg_event_ack <= 1'b1;
            cfg_event_err <= sweep_busy;
            cfg_event_rdata <= event_value[cfg_event_num];
            if (cfg_event_we && !sweep_busy) begin
                event_writes <= event_writes + 1;
                event_value[cfg_event_num] <= cfg_event_wdata;
            end
        end
    end

    // ------------------------------------------------------------------
    // Crossing rules, ring side
    // ------------------------------------------------------------------
    // Each edge checks what the previous edge did. The node's copies of the
    // core-alive level and the echo are modelled as two-flop synchronizers,
    // so at an edge they show the samples of two edges before. The histories
    // start unknown, which keeps the checks off until the first core-alive
    // sample has cleared the toggle.
    longint      ring_edge = 0;
    longint      request_end_edge = -100;
    int          toggle_flips = 0;

    logic        last_req = 1'bx;
    logic        last_ring_rst_n = 1'b0;
    logic [2:0]  alive_history = 'x;
    logic [2:0]  echo_history = 'x;
    logic        held_open = 1'b0;
    logic [80:0] held_fields;

    always @(posedge clk_ring) begin
        logic        alive;
        logic        echo_seen;
        logic [80:0] fields;

        ring_edge++;
        alive = alive_history[2];
        echo_seen = echo_history[2];
        fields = {req_write, req_address, req_wdata};

        // toggle
        if (alive === 1'b0) begin
            check(req === 1'b0, "toggle not held at 0 while the core-alive level is low");
        end else if (alive === 1'b1 && req !== last_req) begin
            toggle_flips++;
            check(last_ring_rst_n === 1'b1, "toggle flipped in a ring reset");
            check(echo_seen === last_req, "toggle flipped while the synchronized echo differed from it");
            check(ring_edge - 1 == request_end_edge + 2,
                  $sformatf("toggle flipped %0d edges after the one that sampled byte 11, expected 2",
                            ring_edge - 1 - request_end_edge));
        end

        // held fields
        if (held_open && req === last_req)
            check(fields === held_fields, "held fields changed before the echo returned");
        if (alive === 1'b1 && req !== last_req && req !== ack) begin
            held_open = 1'b1;
            held_fields = fields;
            check(!$isunknown(fields), "held fields unknown at the toggle's flip");
        end else if (req === ack || req !== last_req) begin
            held_open = 1'b0;
        end

        alive_history = {alive_history[1:0], core_rst_n};
        echo_history = {echo_history[1:0], ack};
        last_req = req;
        last_ring_rst_n = ring_rst_n;

        if (!ring_rst_n)
            check(!ring_out_frame, "ring_out_frame high in ring reset");
    end

    // ------------------------------------------------------------------
    // Crossing rules, core side
    // ------------------------------------------------------------------
    // Outside a core reset the read data and error change only on the edge
    // that flips the echo, which ends the next access.
    logic        last_ack = 1'bx;
    logic [64:0] last_response;
    logic        last_core_rst_n = 1'b0;

    always @(posedge clk_core) begin
        if (last_core_rst_n === 1'b1) begin
            if (ack !== last_ack)
                check(ack === req, "echo flipped with no toggle to answer");
            else
                check({ack_error, ack_rdata} === last_response, "read data or error changed before the next access ended");
        end
        last_ack = ack;
        last_response = {ack_error, ack_rdata};
        last_core_rst_n = core_rst_n;
    end

    // ------------------------------------------------------------------
    // Ring monitor
    // ------------------------------------------------------------------
    typedef logic [7:0] frame_t [12];

    frame_t frames [$];
    logic [7:0] collected [$];
    logic       frame_open = 1'b0;

    always @(posedge clk_ring) begin
        if (ring_out_frame) begin
            collected.push_back(ring_out);
            frame_open <= 1'b1;
        end else if (frame_open && !ring_rst_n) begin
            // cut short by a ring reset
            frame_open <= 1'b0;
            collected.delete();
        end else if (frame_open) begin
            frame_t frame;
            frame_open <= 1'b0;
            check(collected.size() == 12, $sformatf("output frame of %0d bytes", collected.size()));
            for (int i = 0; i < 12; i++)
                frame[i] = (i < collected.size()) ? collected[i] : 8'hxx;
            frames.push_back(frame);
            collected.delete();
        end
    end

    // ------------------------------------------------------------------
    // Ring driver
    // ------------------------------------------------------------------
    function automatic frame_t make_frame(input logic [7:0] hop, input logic [7:0] command,
                                          input logic [15:0] address, input logic [63:0] data);
        frame_t frame;
        frame[0] = hop;
        frame[1] = command;
        frame[2] = address[7:0];
        frame[3] = address[15:8];
        for (int i = 0; i < 8; i++)
            frame[4 + i] = data[8*i +: 8];
        return frame;
    endfunction

    // A byte driven here is sampled on the next rising edge
    task automatic send_frame(input frame_t frame);
        for (int i = 0; i < 12; i++) begin
            @(negedge clk_ring);
            ring_in = frame[i];
            ring_in_frame = 1'b1;
            if (i == 11 && frame[0] == 8'd0 && !frame[1][7])
                request_end_edge = ring_edge + 1;
        end
        @(negedge clk_ring);
        ring_in = 8'd0;
        ring_in_frame = 1'b0;
    endtask

    task automatic wait_frame(output frame_t frame, output bit received);
        received = 1'b0;
        for (int i = 0; i < RESPONSE_LIMIT && frames.size() == 0; i++)
            @(posedge clk_ring);
        if (frames.size() != 0) begin
            frame = frames[0];
            frames.delete(0);
            received = 1'b1;
        end
    endtask

    task automatic expect_silence(input int cycles, input string message);
        repeat (cycles) @(posedge clk_ring);
        check(frames.size() == 0 && !frame_open, message);
        frames.delete();
    endtask

    // Response format
    task automatic check_response(input frame_t response, input bit write, input logic [15:0] address,
                                  input logic [63:0] data, output logic [63:0] rdata, output bit error);
        for (int i = 0; i < 8; i++)
            rdata[8*i +: 8] = response[4 + i];
        error = response[1][6];
        check(response[0] == 8'd0, "response hop count not 0");
        check(response[1] == {1'b1, error, 5'd0, write}, $sformatf("response command 0x%02h", response[1]));
        check({response[3], response[2]} == address, "response address");
        if (error)
            check(rdata == 64'd0, "response data not zero on error");
        else if (write)
            check(rdata == data, "write response does not carry the written data");
    endtask

    // One access through the node
    task automatic access(input bit write, input logic [15:0] address, input logic [63:0] data,
                          output logic [63:0] rdata, output bit error);
        frame_t response;
        bit     received;
        send_frame(make_frame(8'd0, {7'd0, write}, address, data));
        wait_frame(response, received);
        rdata = 64'd0;
        error = 1'b1;
        if (!received) begin
            check(1'b0, $sformatf("no response to the access of 0x%04h", address));
            return;
        end
        check_response(response, write, address, data, rdata, error);
    endtask

    task automatic expect_read(input logic [15:0] address, input logic [63:0] value, input bit error_expected);
        logic [63:0] rdata;
        bit          error;
        access(1'b0, address, 64'd0, rdata, error);
        check(error == error_expected, $sformatf("read 0x%04h error %0d", address, error));
        check(rdata == value, $sformatf("read 0x%04h gave 0x%016h, expected 0x%016h", address, rdata, value));
    endtask

    task automatic expect_write(input logic [15:0] address, input logic [63:0] value, input bit error_expected);
        logic [63:0] rdata;
        bit          error;
        access(1'b1, address, value, rdata, error);
        check(error == error_expected, $sformatf("write 0x%04h error %0d", address, error));
    endtask

    // ------------------------------------------------------------------
    // Reset tasks
    // ------------------------------------------------------------------
    task automatic pulse_ring_reset;
        @(negedge clk_ring);
        rst_ring_n = 1'b0;
        #0.1;
        check(!ring_out_frame, "ring_out_frame high right after ring reset assertion");
        repeat (4) @(negedge clk_ring);
        rst_ring_n = 1'b1;
        // internal release on the second edge after this
        repeat (2) @(posedge clk_ring);
    endtask

    task automatic pulse_core_reset;
        rst_core_n = 1'b0;
        #40.0;
        rst_core_n = 1'b1;
        repeat (3) @(posedge clk_core);
    endtask

    function automatic logic [15:0] queue_address(input int q, input int offset);
        return 16'h0100 + 16'(4 * q + offset);
    endfunction

    localparam logic [63:0] ID_VALUE = 64'h0000_0040_0001_4853;

    // ------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------
    task automatic test_registers;
        logic [63:0] ring_value;

        // identity and status
        expect_read(16'h0000, ID_VALUE, 1'b0);
        sweep_busy = 1'b0;
        bist_done = 1'b1;
        bist_fail = 1'b1;
        bist_fail_vector = 9'h155;
        expect_read(16'h0001, 64'h0000_0000_0000_1556, 1'b0);
        bist_done = 1'b0;
        bist_fail = 1'b0;
        bist_fail_vector = 9'd0;
        expect_write(16'h0000, 64'h1234, 1'b1);
        expect_write(16'h0001, 64'h1234, 1'b1);
        expect_read(16'h0000, ID_VALUE, 1'b0);

        // unlisted addresses
        expect_read(16'h0002, 64'd0, 1'b1);
        expect_read(16'h00FF, 64'd0, 1'b1);
        expect_read(16'h0200, 64'd0, 1'b1);
        expect_read(16'h0FFF, 64'd0, 1'b1);
        expect_read(16'h1200, 64'd0, 1'b1);
        expect_read(16'hFFFF, 64'd0, 1'b1);
        expect_write(16'h2000, 64'h55, 1'b1);

        // queue control
        expect_write(queue_address(5, 0), 64'hFFFF_FFFF_FFFF_FFFF, 1'b0);
        check(queue_ctrl[5] == 2'd3, "Q_CTRL write did not reach the scheduler");
        expect_read(queue_address(5, 0), 64'd3, 1'b0);
        expect_read(queue_address(6, 0), 64'd0, 1'b0);

        // ring base and size: enabled, busy, bad sizes, then accepted
        qctx_writes = 0;
        ring_value = 64'h0009_1234_5678_9AC0;
        expect_write(queue_address(5, 1), ring_value, 1'b1);
        expect_write(queue_address(5, 0), 64'd2, 1'b0);
        queue_busy[5] = 1'b1;
        expect_write(queue_address(5, 1), ring_value, 1'b1);
        queue_busy[5] = 1'b0;
        expect_write(queue_address(5, 1), 64'h0000_1234_5678_9AC0, 1'b1);
        expect_write(queue_address(5, 1), 64'h000D_1234_5678_9AC0, 1'b1);
        check(qctx_writes == 0, "a rejected Q_RING write reached the queue context");
        expect_write(queue_address(5, 1), ring_value | 64'hFFF0_0000_0000_003F, 1'b0);
        check(qctx_writes == 1, "Q_RING write did not reach the queue context");
        check(queue_ring[5] == ring_value, "Q_RING write data not masked to its fields");
        expect_read(queue_address(5, 1), ring_value, 1'b0);
        expect_write(queue_address(5, 1), 64'h0001_0000_0000_0040, 1'b0);
        expect_write(queue_address(5, 1), 64'h000C_0000_0000_0040, 1'b0);
        expect_read(queue_address(5, 1), 64'h000C_0000_0000_0040, 1'b0);

        // fence write-back address
        expect_write(queue_address(63, 2), 64'hFFFF_ABCD_EF01_2345, 1'b0);
        check(queue_fence[63] == 64'h0000_ABCD_EF01_2340, "Q_FENCE write data not masked to its field");
        expect_read(queue_address(63, 2), 64'h0000_ABCD_EF01_2340, 1'b0);

        // queue status
        expect_read(queue_address(9, 3), queue_status(9), 1'b0);
        expect_read(queue_address(63, 3), queue_status(63), 1'b0);
        expect_write(queue_address(9, 3), 64'd1, 1'b1);

        // events, and the clearing sweep
        expect_write(16'h11FF, 64'hDEAD_BEEF_0000_0001, 1'b0);
        expect_read(16'h11FF, 64'hDEAD_BEEF_0000_0001, 1'b0);
        expect_write(16'h1000, 64'h8000_0000_0000_0000, 1'b0);
        expect_read(16'h1000, 64'h8000_0000_0000_0000, 1'b0);
        sweep_busy = 1'b1;
        event_writes = 0;
        expect_write(16'h11FF, 64'd7, 1'b1);
        expect_read(16'h11FF, 64'd0, 1'b1);
        check(event_writes == 0, "event written during the sweep");
        sweep_busy = 1'b0;
        expect_read(16'h11FF, 64'hDEAD_BEEF_0000_0001, 1'b0);

        // slow units
        stub_delay = 32;
        expect_read(16'h1000, 64'h8000_0000_0000_0000, 1'b0);
        expect_read(queue_address(63, 2), 64'h0000_ABCD_EF01_2340, 1'b0);
        stub_delay = 0;
        expect_read(queue_address(63, 2), 64'h0000_ABCD_EF01_2340, 1'b0);
        stub_delay = 3;
    endtask

    task automatic test_forwarding;
        frame_t request;
        frame_t response;
        frame_t seen;
        bit     received;
        int     flips;

        flips = toggle_flips;

        // request for a later node: hop count less one, nothing else changed
        request = make_frame(8'd3, 8'h01, 16'h0100, 64'h0102_0304_0506_0708);
        send_frame(request);
        wait_frame(seen, received);
        request[0] = 8'd2;
        check(received && seen == request, "request for a later node not forwarded with hop less one");

        // responses pass unchanged, whatever their hop count
        response = make_frame(8'd0, 8'hC1, 16'h1234, 64'h1111_2222_3333_4444);
        send_frame(response);
        wait_frame(seen, received);
        check(received && seen == response, "response frame not forwarded unchanged");
        response[0] = 8'd5;
        send_frame(response);
        wait_frame(seen, received);
        check(received && seen == response, "response frame with hop 5 not forwarded unchanged");
        expect_silence(30, "unexpected frame after forwarding");

        // the request for a later node never reached the core side
        check(toggle_flips == flips, "forwarded frame flipped the toggle");
    endtask

    task automatic test_busy_and_overlap;
        frame_t seen;
        frame_t forward;
        bit     received;
        int     responses;
        int     forwards;

        // a second request while the first is pending is dropped
        stub_delay = 40;
        send_frame(make_frame(8'd0, 8'h00, 16'h1000, 64'd0));
        send_frame(make_frame(8'd0, 8'h00, 16'h0001, 64'd0));
        wait_frame(seen, received);
        check(received && {seen[3], seen[2]} == 16'h1000, "first request not answered");
        expect_silence(80, "dropped request was answered");

        // forwarded frames in progress hold back a waiting response
        stub_delay = 3;
        for (int gap = 0; gap < 7; gap++) begin
            fork
                send_frame(make_frame(8'd0, 8'h00, queue_address(6, 3), 64'd0));
                begin
                    repeat (13 + gap) @(negedge clk_ring);
                    for (int k = 0; k < 6; k++) begin
                        forward = make_frame(8'd0, 8'h80, 16'(k), 64'(gap));
                        send_frame(forward);
                    end
                end
            join
            repeat (60) @(posedge clk_ring);
            responses = 0;
            forwards = 0;
            while (frames.size() != 0) begin
                seen = frames[0];
                frames.delete(0);
                if ({seen[3], seen[2]} == queue_address(6, 3) && seen[1] == 8'h80) begin
                    check(forwards == 6, $sformatf("gap %0d: response sent before the forwarded frames", gap));
                    responses++;
                end else begin
                    forwards++;
                end
            end
            check(responses == 1 && forwards == 6, $sformatf("gap %0d: %0d responses, %0d forwarded", gap, responses, forwards));
        end

        // a frame that starts while the response is sent is dropped
        fork
            send_frame(make_frame(8'd0, 8'h00, 16'h0000, 64'd0));
            begin
                wait (ring_out_frame === 1'b1);
                @(negedge clk_ring);
                send_frame(make_frame(8'd1, 8'h00, 16'h0000, 64'd0));
            end
        join
        wait_frame(seen, received);
        check(received && seen[1] == 8'h80 && {seen[3], seen[2]} == 16'h0000, "response missing");
        expect_silence(40, "frame arriving during a response was forwarded");

        // a request for this node that starts while the response is sent is dropped
        fork
            send_frame(make_frame(8'd0, 8'h00, 16'h0000, 64'd0));
            begin
                wait (ring_out_frame === 1'b1);
                repeat (3) @(negedge clk_ring);
                send_frame(make_frame(8'd0, 8'h00, 16'h0001, 64'd0));
            end
        join
        wait_frame(seen, received);
        check(received && {seen[3], seen[2]} == 16'h0000, "response missing");
        expect_silence(60, "request arriving during a response was answered");
        stub_delay = 3;
    endtask

    task automatic test_ring_reset;
        frame_t seen;
        frame_t forward;
        bit     received;
        int     flips;

        // reset while the core side performs a write: the write lands, no response
        stub_delay = 60;
        fork
            send_frame(make_frame(8'd0, 8'h01, queue_address(7, 2), 64'h0000_0000_0000_7770));
            begin
                wait (cfg_qctx_req === 1'b1);
                pulse_ring_reset();
            end
        join
        expect_silence(60, "response sent after a ring reset");
        check(queue_fence[7] == 64'h0000_0000_0000_7770, "core-side write lost after ring reset");
        stub_delay = 3;

        // frames cut by a reset: their tails are ignored
        fork
            send_frame(make_frame(8'd0, 8'h00, 16'h0000, 64'd0));
            begin
                repeat (4) @(negedge clk_ring);
                pulse_ring_reset();
            end
        join
        expect_silence(40, "frame cut by a reset was answered");
        fork
            send_frame(make_frame(8'd4, 8'h80, 16'h5A5A, 64'hFFFF_FFFF_FFFF_FFFF));
            begin
                repeat (2) @(negedge clk_ring);
                pulse_ring_reset();
            end
        join
        expect_silence(40, "tail of a frame cut by a reset was forwarded");

        // A ring reset after the toggle's flip leaves the read open at the
        // core. A frame for a later node still passes without touching the
        // held fields, and a request for this node is dropped until the echo
        // returns. The stub is slower here than the units are allowed to be,
        // so that both frames fall inside the open access.
        stub_delay = 300;
        flips = toggle_flips;
        fork
            send_frame(make_frame(8'd0, 8'h00, queue_address(7, 2), 64'd0));
            begin
                wait (cfg_qctx_req === 1'b1);
                pulse_ring_reset();
            end
        join
        check(toggle_flips == flips + 1 && req !== ack, "read cut by a ring reset not open at the core");
        forward = make_frame(8'd2, 8'h01, queue_address(7, 2), 64'h0000_0000_0000_BAD0);
        send_frame(forward);
        send_frame(make_frame(8'd0, 8'h01, queue_address(7, 2), 64'h0000_0000_0000_BAD0));
        check(req !== ack, "echo returned before the request behind the open read ended");
        wait_frame(seen, received);
        forward[0] = 8'd1;
        check(received && seen == forward, "frame for a later node not forwarded while a read was open");
        expect_silence(60, "request answered while the echo differed from the toggle");
        check(toggle_flips == flips + 1, "request taken while the echo differed from the toggle");
        for (int i = 0; i < RESPONSE_LIMIT && req !== ack; i++)
            @(posedge clk_ring);
        check(req === ack, "echo of the read cut by a ring reset never returned");
        stub_delay = 3;
        repeat (4) @(posedge clk_ring);
        expect_read(queue_address(7, 2), 64'h0000_0000_0000_7770, 1'b0);
        expect_read(queue_address(5, 1), 64'h000C_0000_0000_0040, 1'b0);

        // access in the first cycle after the ring domain leaves reset
        pulse_ring_reset();
        expect_read(16'h0000, ID_VALUE, 1'b0);

        // Reset at every offset into a write, then a clean access. Byte 11
        // is driven on the twelfth falling edge and the toggle flips on the
        // second rising edge after the one that samples it, so the write
        // lands exactly when the reset falls on the fifteenth falling edge
        // or later.
        for (int offset = 0; offset < 30; offset++) begin
            logic [63:0] previous;
            bit          lands;
            previous = event_value[offset];
            lands = offset + 1 >= 15;
            flips = toggle_flips;
            fork
                send_frame(make_frame(8'd0, 8'h01, 16'h1000 + 16'(offset), 64'(offset + 1)));
                begin
                    repeat (offset) @(negedge clk_ring);
                    pulse_ring_reset();
                end
            join
            repeat (20) @(posedge clk_ring);
            frames.delete();
            check((toggle_flips == flips + 1) == lands && toggle_flips - flips <= 1,
                  $sformatf("offset %0d: %0d toggle flips", offset, toggle_flips - flips));
            check(event_value[offset] == (lands ? 64'(offset + 1) : previous),
                  $sformatf("offset %0d: event reads 0x%016h after the reset", offset, event_value[offset]));
            expect_read(16'h0000, ID_VALUE, 1'b0);
        end
    endtask

    task automatic test_core_reset;
        logic [63:0] rdata;
        bit          error;
        frame_t      response;
        bit          received;

        // reset while the access waits on the core: error response
        stub_delay = 60;
        fork
            access(1'b0, queue_address(63, 2), 64'd0, rdata, error);
            begin
                wait (cfg_qctx_req === 1'b1);
                pulse_core_reset();
            end
        join
        check(error, "access across a core reset not answered with an error");
        stub_delay = 3;

        // access arriving while the core is in reset
        rst_core_n = 1'b0;
        expect_read(16'h0000, 64'd0, 1'b1);
        #10.0;
        rst_core_n = 1'b1;

        // access in the first cycle after the core leaves reset
        repeat (2) @(posedge clk_core);
        expect_read(16'h0000, ID_VALUE, 1'b0);
        expect_read(queue_address(5, 0), 64'd0, 1'b0);

        // Requests in a core reset that finds the toggle high. The echo is
        // cleared at once and the toggle only once the node sees the reset,
        // so a request that starts in the first four ring cycles may be
        // dropped. A frame starts on the second rising edge after its byte 0
        // is driven, delay + 2.5 ring cycles into the reset here.
        for (int delay = 0; delay < 8; delay++) begin
            if (req !== 1'b1)
                expect_read(16'h0000, ID_VALUE, 1'b0);
            check(req === 1'b1, "toggle not high before the core reset");
            @(negedge clk_ring);
            rst_core_n = 1'b0;
            repeat (delay) @(negedge clk_ring);
            send_frame(make_frame(8'd0, 8'h00, 16'h0000, 64'd0));
            wait_frame(response, received);
            if (received) begin
                check_response(response, 1'b0, 16'h0000, 64'd0, rdata, error);
                check(error, $sformatf("delay %0d: request in a core reset answered without error", delay));
            end else begin
                check(delay + 2.5 < 4.0, $sformatf("delay %0d: request in a core reset dropped", delay));
            end
            rst_core_n = 1'b1;
            repeat (3) @(posedge clk_core);
        end
        expect_read(16'h0000, ID_VALUE, 1'b0);

        // reset at every offset into an access, then a clean access
        for (int offset = 0; offset < 60; offset += 2) begin
            fork
                access(1'b0, 16'h0000, 64'd0, rdata, error);
                begin
                    repeat (12) @(negedge clk_ring);
                    repeat (offset) @(negedge clk_core);
                    pulse_core_reset();
                end
            join
            check(error || rdata == ID_VALUE, $sformatf("offset %0d: wrong data without error", offset));
            expect_read(16'h0000, ID_VALUE, 1'b0);
        end
    endtask

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------
    initial begin
        for (int q = 0; q < 64; q++) begin
            queue_busy[q] = 1'b0;
            queue_ring[q] = 64'd0;
            queue_fence[q] = 64'd0;
        end
        for (int e = 0; e < 512; e++)
            event_value[e] = 64'd0;

        repeat (3) @(negedge clk_ring);
        rst_core_n = 1'b1;
        rst_ring_n = 1'b1;
        repeat (4) @(negedge clk_ring);

        test_registers();
        test_forwarding();
        test_busy_and_overlap();
        test_ring_reset();
        test_core_reset();

        if (errors != 0)
            $fatal(1, "BENCH FAIL %0d errors", errors);
        $display("BENCH PASS");
        $finish;
    end

    initial begin
        #200000.0;
        $fatal(1, "BENCH FAIL watchdog");
    end

endmodule
