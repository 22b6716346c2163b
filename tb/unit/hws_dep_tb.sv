// ------------------------------------------------------------------
// hws_dep_tb.sv  Dependency tracker unit test
// ------------------------------------------------------------------

module hws_dep_tb;

    // -- Clock and reset ------------------------------------------------------

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #1 clk = ~clk;

    int cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // -- Device ---------------------------------------------------------------

    logic          inc_valid;
    logic          inc_ready;
    logic [8:0]    inc_event;
    logic          inc_rvalid;
    logic [63:0]   inc_rvalue;

    logic          chk_valid  [2];
    logic          chk_ready  [2];
    logic [8:0]    chk_event  [2];
    logic [5:0]    chk_tag    [2];
    logic          chk_rvalid [2];
    logic [5:0]    chk_rtag   [2];
    logic [63:0]   chk_rvalue [2];

    logic          cfg_event_req = 1'b0;
    logic          cfg_event_we = 1'b0;
    logic [8:0]    cfg_event_num = '0;
    logic [63:0]   cfg_event_wdata = '0;
    logic          cfg_event_ack;
    logic [63:0]   cfg_event_rdata;
    logic          cfg_event_err;
    logic          sweep_busy;

    logic          wake_valid;
    logic [8:0]    wake_event;
    logic [63:0]   wake_value;

    logic          event_even_en;
    logic          event_even_we;
    logic [7:0]    event_even_addr;
    logic [63:0]   event_even_wr_data;
    logic [63:0]   event_even_rd_data;
    logic          event_odd_en;
    logic          event_odd_we;
    logic [7:0]    event_odd_addr;
    logic [63:0]   event_odd_wr_data;
    logic [63:0]   event_odd_rd_data;

    hws_dep dep (
        .clk                (clk),
        .rst_n              (rst_n),
        .inc_valid          (inc_valid),
        .inc_ready          (inc_ready),
        .inc_event          (inc_event),
        .inc_rvalid         (inc_rvalid),
        .inc_rvalue         (inc_rvalue),
        .parser_chk_valid   (chk_valid[0]),
        .parser_chk_ready   (chk_ready[0]),
        .parser_chk_event   (chk_event[0]),
        .parser_chk_tag     (chk_tag[0]),
        .parser_chk_rvalid  (chk_rvalid[0]),
        .parser_chk_rtag    (chk_rtag[0]),
        .parser_chk_rvalue  (chk_rvalue[0]),
        .sched_chk_valid    (chk_valid[1]),
        .sched_chk_ready    (chk_ready[1]),
        .sched_chk_event    (chk_event[1]),
        .sched_chk_tag      (chk_tag[1]),
        .sched_chk_rvalid   (chk_rvalid[1]),
        .sched_chk_rtag     (chk_rtag[1]),
        .sched_chk_rvalue   (chk_rvalue[1]),
        .cfg_event_req      (cfg_event_req),
        .cfg_event_we       (cfg_event_we),
        .cfg_event_num      (cfg_event_num),
        .cfg_event_wdata    (cfg_event_wdata),
        .cfg_event_ack      (cfg_event_ack),
        .cfg_event_rdata    (cfg_event_rdata),
        .cfg_event_err      (cfg_event_err),
        .sweep_busy         (sweep_busy),
        .wake_valid         (wake_valid),
        .wake_event         (wake_event),
        .wake_value         (wake_value),
        .event_even_en      (event_even_en),
        .event_even_we      (event_even_we),
        .event_even_addr    (event_even_addr),
        .event_even_wr_data (event_even_wr_data),
        .event_even_rd_data (event_even_rd_data),
        .event_odd_en       (event_odd_en),
        .event_odd_we       (event_odd_we),
        .event_odd_addr     (event_odd_addr),
        .event_odd_wr_data  (event_odd_wr_data),
        .event_odd_rd_data  (event_odd_rd_data)
    );

    hws_sram_sp256x64 u_event_even (
        .clk          (clk),
        .bist_sel     (1'b0),
        .en           (event_even_en),
        .we           (event_even_we),
        .addr         (event_even_addr),
        .wr_data      (event_even_wr_data),
        .rd_data      (event_even_rd_data),
        .bist_en      (1'b0),
        .bist_we      (1'b0),
        .bist_addr    (8'd0),
        .bist_wr_data (64'd0)
    );

    hws_sram_sp256x64 u_event_odd (
        .clk          (clk),
        .bist_sel     (1'b0),
        .en           (event_odd_en),
        .we           (event_odd_we),
        .addr         (event_odd_addr),
        .wr_data      (event_odd_wr_data),
        .rd_data      (event_odd_rd_data),
        .bist_en      (1'b0),
        .bist_we      (1'b0),
        .bist_addr    (8'd0),
        .bist_wr_data (64'd0)
    );

    // -- Requesters -----------------------------------------------------------

    // Requests are queued on a falling edge and driven from the next rising
    // edge until their handshake.
    typedef struct {
        logic [8:0] number;
        logic [5:0] tag;
    } check_t;

    logic [8:0] inc_queue [$];
    check_t     chk_queue [2][$];
    int         inc_cycle [$];
    int         chk_cycle [2][$];

    always @(posedge clk) begin
        if (!rst_n) begin
            inc_valid <= 1'b0;
            inc_event <= '0;
        end else if (!inc_valid || inc_ready) begin
            if (inc_valid) begin
                inc_cycle.push_back(cycle);
            end
            if (inc_queue.size() > 0) begin
                inc_valid <= 1'b1;
                inc_event <= inc_queue.pop_front();
            end else begin
                inc_valid <= 1'b0;
            end
        end
    end

    for (genvar port = 0; port < 2; port++) begin : check_port
        always @(posedge clk) begin
            if (!rst_n) begin
                chk_valid[port] <= 1'b0;
                chk_event[port] <= '0;
                chk_tag[port]   <= '0;
            end else if (!chk_valid[port] || chk_ready[port]) begin
                if (chk_valid[port]) begin
                    chk_cycle[port].push_back(cycle);
                end
                if (chk_queue[port].size() > 0) begin
                    check_t request;
                    request = chk_queue[port].pop_front();
                    chk_valid[port] <= 1'b1;
                    chk_event[port] <= request.number;
                    chk_tag[port]   <= request.tag;
                end else begin
                    chk_valid[port] <= 1'b0;
                end
            end
        end
    end

    // -- Reference model and monitor ------------------------------------------

    class open_t;
        logic [8:0]  number;
        logic [5:0]  tag;
        int          start;
        logic [63:0] values [$];
    endclass

    logic [63:0] model [512];
    open_t       open_checks [2][$];
    logic [63:0] ring_values [$];
    logic [8:0]  ring_number;
    logic [63:0] ring_data;
    bit          ring_write_pending = 0;
    bit          ring_write_landed = 0;
    bit          ring_read_open = 0;
    bit          monitor_on = 0;

    int          errors = 0;
    int          sweep_edges = 0;
    int          worst_check [2] = '{0, 0};
    int          writes_seen = 0;
    int          wakes_seen = 0;

    bit          inc_write_due = 0;
    logic [8:0]  inc_write_event;
    bit          wake_due = 0;
    bit          wake_due_inc = 0;
    logic [8:0]  wake_due_event;
    logic [63:0] wake_due_value;

    function automatic bit value_in(logic [63:0] value, logic [63:0] values [$]);
        foreach (values[k]) begin
            if (values[k] === value) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    task automatic bank_write(int bank, logic [7:0] row, logic [63:0] data);
        logic [8:0] number;
        number = {row, bank[0]};
        writes_seen++;
        if (inc_write_due && inc_write_event == number) begin
            if (data !== model[number] + 64'd1) begin
                $display("ERROR cycle %0d: increment of event %0d wrote %h, expected %h",
                         cycle, number, data, model[number] + 64'd1);
                errors++;
            end
            inc_write_due = 0;
            wake_due_inc  = 1;
        end else if (ring_write_pending && ring_number == number) begin
            if (data !== ring_data) begin
                $display("ERROR cycle %0d: ring write of event %0d wrote %h, expected %h",
                         cycle, number, data, ring_data);
                errors++;
            end
            ring_write_pending = 0;
            ring_write_landed  = 1;
            wake_due_inc       = 0;
        end else begin
            $display("ERROR cycle %0d: unexpected write of event %0d", cycle, number);
            errors++;
        end
        if (wake_due) begin
            $display("ERROR cycle %0d: two event writes on one edge", cycle);
            errors++;
        end
        model[number]  = data;
        wake_due       = 1;
        wake_due_event = number;
        wake_due_value = data;
    endtask

    always @(posedge clk) begin
        if (rst_n && sweep_busy) begin
            sweep_edges++;
        end
        if (rst_n && $isunknown({inc_ready, inc_rvalid, chk_ready[0], chk_ready[1], chk_rvalid[0],
                                 chk_rvalid[1], cfg_event_ack, sweep_busy, wake_valid,
                                 event_even_en, event_even_we, event_odd_en, event_odd_we})) begin
            $display("ERROR cycle %0d: a control output is unknown", cycle);
            errors++;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || !monitor_on) begin
            wake_due      = 0;
            inc_write_due = 0;
        end else begin
            // responses to reads issued on the previous edges
            for (int port = 0; port < 2; port++) begin
                if (chk_rvalid[port]) begin
                    if (open_checks[port].size() == 0) begin
                        $display("ERROR cycle %0d: port %0d response without a check", cycle, port);
                        errors++;
                    end else begin
                        open_t check;
                        check = open_checks[port].pop_front();
                        if (chk_rtag[port] !== check.tag) begin
                            $display("ERROR cycle %0d: port %0d tag %0d, expected %0d",
                                     cycle, port, chk_rtag[port], check.tag);
                            errors++;
                        end
                        if (!value_in(chk_rvalue[port], check.values)) begin
                            $display("ERROR cycle %0d: port %0d event %0d read %h, expected %h or later",
                                     cycle, port, check.number, chk_rvalue[port], check.values[0]);
                            errors++;
                        end
                        if (cycle - check.start > worst_check[port]) begin
                            worst_check[port] = cycle - check.start;
                        end
                    end
                end
            end

            // broadcast of the write on the previous edge
            if (wake_valid !== wake_due) begin
                $display("ERROR cycle %0d: wake_valid %b, expected %b", cycle, wake_valid, wake_due);
                errors++;
            end else if (wake_due) begin
                wakes_seen++;
                if (wake_event !== wake_due_event || wake_value !== wake_due_value) begin
                    $display("ERROR cycle %0d: wake %0d %h, expected %0d %h",
                             cycle, wake_event, wake_value, wake_due_event, wake_due_value);
                    errors++;
                end
            end
            if (inc_rvalid !== (wake_due && wake_due_inc)) begin
                $display("ERROR cycle %0d: inc_rvalid %b", cycle, inc_rvalid);
                errors++;
            end else if (inc_rvalid && inc_rvalue !== wake_due_value) begin
                $display("ERROR cycle %0d: inc_rvalue %h, expected %h", cycle, inc_rvalue, wake_due_value);
                errors++;
            end
            wake_due     = 0;
            wake_due_inc = 0;

            // writes landing on this edge, the sweep aside
            if (event_even_en && event_even_we && !sweep_busy) begin
                bank_write(0, event_even_addr, event_even_wr_data);
            end
            if (event_odd_en && event_odd_we && !sweep_busy) begin
                bank_write(1, event_odd_addr, event_odd_wr_data);
            end
            if (inc_write_due) begin
                $display("ERROR cycle %0d: increment of event %0d did not write", cycle, inc_write_event);
                errors++;
                inc_write_due = 0;
            end

            // values a read still in flight may return
            for (int port = 0; port < 2; port++) begin
                for (int k = 0; k < open_checks[port].size(); k++) begin
                    open_checks[port][k].values.push_back(model[open_checks[port][k].number]);
                end
            end
            if (ring_read_open && cfg_event_req) begin
                ring_values.push_back(model[ring_number]);
            end

            // handshakes on this edge
            if (inc_valid && inc_ready) begin
                inc_write_due   = 1;
                inc_write_event = inc_event;
            end
            for (int port = 0; port < 2; port++) begin
                if (chk_valid[port] && chk_ready[port]) begin
                    open_t check;
                    check = new();
                    check.number = chk_event[port];
                    check.tag    = chk_tag[port];
                    check.start  = cycle;
                    check.values.push_back(model[chk_event[port]]);
                    open_checks[port].push_back(check);
                end
            end

            // nothing is accepted during the sweep
            if (sweep_busy && (inc_ready || chk_ready[0] || chk_ready[1])) begin
                $display("ERROR cycle %0d: ready during the sweep", cycle);
                errors++;
            end
        end
    end

    // -- Ring access ----------------------------------------------------------

    int ring_worst = 0;

    task automatic ring_access(input bit write, input logic [8:0] number, input logic [63:0] data,
                               output logic [63:0] read_data, output bit error);
        int start;
        @(negedge clk);
        cfg_event_req   = 1'b1;
        cfg_event_we    = write;
        cfg_event_num   = number;
        cfg_event_wdata = data;
        ring_number     = number;
        ring_data       = data;
        ring_values.delete();
        ring_read_open     = !write;
        ring_write_pending = write;
        ring_write_landed  = 0;
        start = cycle;
        do begin
            @(posedge clk);
        end while (!cfg_event_ack);
        read_data = cfg_event_rdata;
        error     = cfg_event_err;
        if (cycle - start > ring_worst) begin
            ring_worst = cycle - start;
        end
        if (!error && !write && !value_in(read_data, ring_values)) begin
            $display("ERROR cycle %0d: ring read of event %0d gave %h", cycle, number, read_data);
            errors++;
        end
        if (!error && write && !ring_write_landed) begin
            $display("ERROR cycle %0d: ring write of event %0d acknowledged before it landed", cycle, number);
            errors++;
        end
        if (error && write && ring_write_landed) begin
            $display("ERROR cycle %0d: refused ring write of event %0d landed", cycle, number);
            errors++;
        end
        ring_read_open     = 0;
        ring_write_pending = 0;
        @(negedge clk);
        cfg_event_req = 1'b0;
    endtask

    task automatic ring_write(logic [8:0] number, logic [63:0] data);
        logic [63:0] unused;
        bit error;
        ring_access(1, number, data, unused, error);
        if (error) begin
            $display("ERROR cycle %0d: ring write of event %0d refused", cycle, number);
            errors++;
        end
    endtask

    // -- Tasks ----------------------------------------------------------------

    task automatic settle();
        while (inc_queue.size() > 0 || chk_queue[0].size() > 0 || chk_queue[1].size() > 0
               || inc_valid || chk_valid[0] || chk_valid[1]
               || open_checks[0].size() > 0 || open_checks[1].size() > 0) begin
            @(negedge clk);
        end
        repeat (4) @(negedge clk);
    endtask

    task automatic expect_value(logic [8:0] number, logic [63:0] value, string what);
        if (model[number] !== value) begin
            $display("ERROR %s: event %0d is %h, expected %h", what, number, model[number], value);
            errors++;
        end
    endtask

    task automatic read_all(string what);
        for (int number = 0; number < 512; number++) begin
            chk_queue[number % 2].push_back('{number[8:0], number[5:0]});
        end
        settle();
        $display("%s: all 512 events read back", what);
    endtask

    task automatic start_after_reset();
        logic [63:0] data;
        bit error;
        monitor_on = 0;
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        sweep_edges = 0;
        rst_n = 1'b1;
        monitor_on = 1;
        // a ring access during the sweep is refused
        ring_access(0, 9'd3, 64'd0, data, error);
        if (!error) begin
            $display("ERROR sweep: ring read during the sweep was not refused");
            errors++;
        end
        ring_access(1, 9'd4, 64'h1234, data, error);
        if (!error) begin
            $display("ERROR sweep: ring write during the sweep was not refused");
            errors++;
        end
        while (sweep_busy) begin
            @(negedge clk);
        end
        for (int number = 0; number < 512; number++) begin
            model[number] = 64'd0;
        end
        $display("sweep: busy for %0d cycles after reset", sweep_edges);
        if (sweep_edges != 256) begin
            $display("ERROR sweep: expected 256 busy cycles");
            errors++;
        end
    endtask

    // -- Tests ----------------------------------------------------------------

    int passed = 0;
    int failed = 0;

    task automatic finish_test(string name, int errors_before);
        if (errors == errors_before) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %s", name);
        end
    endtask

    int mark;

    initial begin
        for (int number = 0; number < 512; number++) begin
            model[number] = 'x;
        end

        // Sweep after reset, then every event reads zero
        mark = errors;
        start_after_reset();
        read_all("sweep");
        finish_test("sweep", mark);

        // An increment and a check in one cycle at offsets -3..+3, on the same
        // event, another event of the same bank and an event of the other bank
        mark = errors;
        for (int kind = 0; kind < 3; kind++) begin
            for (int offset = -3; offset <= 3; offset++) begin
                logic [8:0] target;
                int inc_edge;
                int chk_edge;
                target = (kind == 0) ? 9'd10 : (kind == 1) ? 9'd12 : 9'd11;
                inc_cycle.delete();
                chk_cycle[0].delete();
                @(negedge clk);
                if (offset < 0) begin
                    chk_queue[0].push_back('{target, 6'd1});
                    repeat (-offset) @(negedge clk);
                    inc_queue.push_back(9'd10);
                end else begin
                    inc_queue.push_back(9'd10);
                    repeat (offset) @(negedge clk);
                    chk_queue[0].push_back('{target, 6'd1});
                end
                settle();
                inc_edge = inc_cycle[0];
                chk_edge = chk_cycle[0][0];
                if (chk_edge - inc_edge != offset) begin
                    $display("ERROR same cycle: offset %0d placed as %0d", offset, chk_edge - inc_edge);
                    errors++;
                end
            end
        end
        expect_value(9'd10, 64'd21, "same cycle");
        $display("same cycle: check against increment at offsets -3..+3, worst check latency %0d",
                 worst_check[0]);
        finish_test("same cycle", mark);

        // Both check ports and an increment on one bank in one cycle
        mark = errors;
        worst_check = '{0, 0};
        @(negedge clk);
        inc_queue.push_back(9'd20);
        chk_queue[0].push_back('{9'd20, 6'd2});
        chk_queue[1].push_back('{9'd22, 6'd3});
        settle();
        @(negedge clk);
        inc_queue.push_back(9'd20);
        chk_queue[0].push_back('{9'd21, 6'd4});
        chk_queue[1].push_back('{9'd23, 6'd5});
        settle();
        $display("three on one edge: worst check latency parser %0d, scheduler %0d",
                 worst_check[0], worst_check[1]);
        expect_value(9'd20, 64'd2, "three on one edge");
        finish_test("three on one edge", mark);

        // Uncontended check answers within two edges
        mark = errors;
        worst_check = '{0, 0};
        for (int number = 100; number < 108; number++) begin
            chk_queue[number % 2].push_back('{number[8:0], 6'd9});
            settle();
        end
        if (worst_check[0] > 2 || worst_check[1] > 2) begin
            $display("ERROR uncontended: check latency %0d/%0d", worst_check[0], worst_check[1]);
            errors++;
        end
        $display("uncontended: check latency %0d", worst_check[0]);
        finish_test("uncontended", mark);

        // Increments back to back, one event and alternating banks
        mark = errors;
        inc_cycle.delete();
        for (int k = 0; k < 64; k++) begin
            inc_queue.push_back(9'd30);
        end
        settle();
        expect_value(9'd30, 64'd64, "back to back");
        $display("back to back: 64 increments of one event in %0d cycles",
                 inc_cycle[63] - inc_cycle[0] + 1);
        if (inc_cycle[63] - inc_cycle[0] + 1 > 2 * 64) begin
            $display("ERROR back to back: slower than one increment every two cycles");
            errors++;
        end
        for (int k = 0; k < 64; k++) begin
            inc_queue.push_back(9'd31 + 9'(k % 2));
        end
        settle();
        expect_value(9'd31, 64'd32, "back to back");
        expect_value(9'd32, 64'd32, "back to back");
        finish_test("back to back", mark);

        // Values crossing 2^32 and wrapping at 2^64
        mark = errors;
        ring_write(9'd40, 64'h0000_0000_FFFF_FFFE);
        ring_write(9'd41, 64'hFFFF_FFFF_FFFF_FFFE);
        for (int k = 0; k < 3; k++) begin
            inc_queue.push_back(9'd40);
            inc_queue.push_back(9'd41);
        end
        settle();
        chk_queue[0].push_back('{9'd40, 6'd10});
        chk_queue[1].push_back('{9'd41, 6'd11});
        settle();
        expect_value(9'd40, 64'h0000_0001_0000_0001, "wrap");
        expect_value(9'd41, 64'h0000_0000_0000_0001, "wrap");
        finish_test("wrap", mark);

        // A ring write and an increment of one event meeting in one cycle
        mark = errors;
        for (int offset = -1; offset <= 1; offset++) begin
            ring_write(9'd50, 64'd100);
            fork
                ring_write(9'd50, 64'd500);
                begin
                    repeat (offset + 1) @(negedge clk);
                    inc_queue.push_back(9'd50);
                end
            join
            settle();
            if (model[50] !== 64'd500 && model[50] !== 64'd501) begin
                $display("ERROR ring race: event 50 is %0d", model[50]);
                errors++;
            end
            $display("ring race: offset %0d, event 50 ends at %0d", offset, model[50]);
        end
        finish_test("ring race", mark);

        // Random traffic on all ports, ring waits bounded
        mark = errors;
        ring_worst = 0;
        worst_check = '{0, 0};
        fork
            begin
                for (int k = 0; k < 3000; k++) begin
                    @(negedge clk);
                    if ($urandom_range(0, 99) < 70 && inc_queue.size() < 4) begin
                        inc_queue.push_back(9'($urandom_range(0, 7)) * 2);
                    end
                    if ($urandom_range(0, 99) < 30 && chk_queue[0].size() < 2) begin
                        chk_queue[0].push_back('{9'($urandom_range(0, 15)), 6'($urandom_range(0, 63))});
                    end
                    if ($urandom_range(0, 99) < 30 && chk_queue[1].size() < 2) begin
                        chk_queue[1].push_back('{9'($urandom_range(0, 15)), 6'($urandom_range(0, 63))});
                    end
                end
            end
            begin
                for (int k = 0; k < 60; k++) begin
                    logic [63:0] data;
                    bit error;
                    repeat ($urandom_range(5, 40)) @(negedge clk);
                    ring_access(1'($urandom_range(0, 1)), 9'($urandom_range(0, 15)),
                                {$urandom, $urandom}, data, error);
                    if (error) begin
                        $display("ERROR random: ring access refused");
                        errors++;
                    end
                end
            end
        join
        settle();
        $display("random: %0d event writes, %0d wakes, worst ring wait %0d, worst check latency %0d/%0d",
                 writes_seen, wakes_seen, ring_worst, worst_check[0], worst_check[1]);
        if (ring_worst > 32) begin
            $display("ERROR random: ring access waited %0d cycles", ring_worst);
            errors++;
        end
        read_all("random");
        finish_test("random", mark);

        // Reset in mid-traffic clears every event again
        mark = errors;
        for (int k = 0; k < 8; k++) begin
            inc_queue.push_back(9'(k));
            chk_queue[0].push_back('{9'(k), 6'd0});
        end
        repeat (3) @(negedge clk);
        inc_queue.delete();
        chk_queue[0].delete();
        open_checks[0].delete();
        open_checks[1].delete();
        start_after_reset();
        read_all("reset");
        finish_test("reset", mark);

        $display("hws_dep_tb: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "hws_dep_tb failed");
        end
        $finish;
    end

endmodule
