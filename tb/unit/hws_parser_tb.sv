// ------------------------------------------------------------------
// hws_parser_tb.sv  Parser decode, errors, slots and hold test
// ------------------------------------------------------------------

// Integer widths mix freely in the bench code, and its tasks drive the
// device's inputs with non-blocking assignments on purpose.
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off INITIALDLY */

module hws_parser_tb;

`include "hws_front_bench.svh"

    localparam longint RING_A = 64'h0000_1000_0000;
    localparam longint RING_B = 64'h0000_2000_0000;

    // rows written at the last commit
    logic [127:0] last_kdesc;
    logic [63:0]  last_rec;

    always @(posedge clk) begin
        if (kdesc_wr_en) begin
            last_kdesc = kdesc_wr_data;
        end
        if (rec_wr_en) begin
            last_rec = rec_wr_data;
        end
    end

    function automatic int queue_error(int queue);
        return u_qsched.error_code[3*queue +: 3];
    endfunction

    // ==================================================================
    // Row formats
    // ==================================================================
    task automatic test_formats();
        int mark = errors;
        longint kernel = 64'h3_ffff_ffff_c1;
        logic [127:0] row0;
        logic [127:0] expected_desc;
        logic [63:0]  expected_rec;
        reset_bench();
        setup_queue(9, RING_A, 3);
        row0 = dispatch_row0(3, 5, 7, 9, 300, 1000, 'h1ab);
        row0[31:25]   = 7'h7f;
        row0[127:110] = '1;
        put_packet(9, 0, row0, kernel_row1(kernel) | {64'hffff, 64'h3f});
        put_signal(9, 1, 'h0c5);
        put_dispatch(9, 2, 'h0c6, 'h9002, 4, 0, 9);
        doorbell(9, 1);
        run_until_quiet();
        expected_desc = {8'd0, kernel[41:0], 12'd1000, 12'd300, 6'd9, 16'd7, 16'd5, 16'd3};
        expected_rec  = {9'h1ab, 6'd9, 12'd1000, 12'd300, 6'd9, 19'd105};
        if (last_kdesc !== expected_desc) begin
            fail($sformatf("descriptor row %032h, expected %032h", last_kdesc, expected_desc));
        end
        if (last_rec !== expected_rec) begin
            fail($sformatf("record row %016h, expected %016h", last_rec, expected_rec));
        end
        if (entry_log[9].size() != 1 || entry_log[9][0].done || !entry_log[9][0].kernel
            || entry_log[9][0].ev != 'h1ab) begin
            fail("dispatch entry");
        end

        doorbell(9, 2);
        run_until_quiet();
        if (last_rec !== {9'h0c5, 6'd9, 49'd0} || entry_log[9].size() != 2 || !entry_log[9][1].done
            || entry_log[9][1].kernel) begin
            fail($sformatf("signal record %016h", last_rec));
        end

        // no workgroups: done at once, not launched, needs recorded as given
        doorbell(9, 3);
        run_until_quiet();
        if (last_rec !== {9'h0c6, 6'd9, 12'd128, 12'd64, 6'd4, 19'd0} || entry_log[9].size() != 3
            || !entry_log[9][2].done || entry_log[9][2].kernel) begin
            fail($sformatf("zero-workgroup record %016h", last_rec));
        end
        expect_launches(9, '{kernel});
        if (events['h1ab] != 1 || events['h0c5] != 1 || events['h0c6] != 1) begin
            fail("events of the three entries");
        end
        finish_test("descriptor, record and entry rows", mark);
    endtask

    // ==================================================================
    // Workgroup total and error codes
    // ==================================================================
    typedef struct {
        int          x;
        int          y;
        int          z;
        int          waves;
        int          regs;
        int          lds;
        logic [7:0]  kind;
        bit          read_error;
        int          code;
        int          total;
    } case_t;

    task automatic test_totals_and_errors();
        int mark = errors;
        case_t cases [$];
        cases.push_back('{7, 8, 8192, 4, 64, 64, 8'h01, 0, 0, 458752});
        cases.push_back('{8, 8, 8192, 4, 64, 64, 8'h01, 0, 3, 0});
        cases.push_back('{511, 1026, 1, 4, 64, 64, 8'h01, 0, 0, 524286});
        cases.push_back('{512, 1024, 1, 4, 64, 64, 8'h01, 0, 3, 0});
        cases.push_back('{65535, 65535, 65535, 4, 64, 64, 8'h01, 0, 3, 0});
        cases.push_back('{65535, 65535, 0, 4, 64, 64, 8'h01, 0, 0, 0});
        cases.push_back('{0, 65535, 65535, 0, 4095, 4095, 8'h01, 0, 0, 0});
        cases.push_back('{65535, 8, 1, 32, 2048, 2048, 8'h01, 0, 0, 524280});
        cases.push_back('{2, 2, 2, 0, 64, 64, 8'h01, 0, 4, 0});
        cases.push_back('{2, 2, 2, 33, 64, 64, 8'h01, 0, 4, 0});
        cases.push_back('{2, 2, 2, 4, 2049, 64, 8'h01, 0, 4, 0});
        cases.push_back('{2, 2, 2, 4, 64, 2049, 8'h01, 0, 4, 0});
        cases.push_back('{512, 1024, 1, 0, 64, 64, 8'h01, 0, 3, 0});
        cases.push_back('{1, 1, 1, 4, 64, 64, 8'h00, 0, 1, 0});
        cases.push_back('{1, 1, 1, 4, 64, 64, 8'h04, 0, 1, 0});
        cases.push_back('{1, 1, 1, 4, 64, 64, 8'hff, 0, 1, 0});
        cases.push_back('{1, 1, 1, 4, 64, 64, 8'h01, 1, 2, 0});
        cases.push_back('{1, 1, 1, 4, 64, 64, 8'h03, 1, 2, 0});
        reset_bench();
        fetch_latency = 8;

        // each case is packet 1 of its own queue, behind a good dispatch and
        // ahead of another one
        foreach (cases[c]) begin
            logic [127:0] row0 = dispatch_row0(cases[c].x, cases[c].y, cases[c].z, cases[c].waves,
                                               cases[c].regs, cases[c].lds, 60);
            row0[7:0] = cases[c].kind;
            setup_queue(10 + c, RING_A + 64'h1_0000 * c, 2);
            put_dispatch(10 + c, 0, 61, 'ha000 + c);
            put_packet(10 + c, 1, row0, kernel_row1('hb000 + c));
            put_dispatch(10 + c, 2, 62, 'hc000 + c);
            if (cases[c].read_error) begin
                host_bad[packet_line(10 + c, 1)] = 1'b1;
            end
        end
        foreach (cases[c]) begin
            doorbell(10 + c, 3);
        end
        run_until_quiet();

        foreach (cases[c]) begin
            int q = 10 + c;
            logic [63:0] status;
            status_read(q, status);
            if (queue_error(q) != cases[c].code || status[38:36] != cases[c].code[2:0]) begin
                fail($sformatf("case %0d: error %0d, expected %0d", c, queue_error(q), cases[c].code));
            end
            if (cases[c].code != 0) begin
                expect_entries(q, '{'ha000 + c});
                if (status[12:0] != 13'd1 || status[34]) begin
                    fail($sformatf("case %0d: status %016h after the error", c, status));
                end
            end else begin
                if (entry_log[q].size() != 3 || entry_log[q][1].total != cases[c].total) begin
                    fail($sformatf("case %0d: total %0d, expected %0d", c,
                                   entry_log[q].size() > 1 ? entry_log[q][1].total : -1, cases[c].total));
                end
                if (entry_log[q].size() > 1 && entry_log[q][1].done != (cases[c].total == 0)) begin
                    fail($sformatf("case %0d: done flag", c));
                end
            end
        end

        // a repaired packet runs once the error is cleared
        put_dispatch(11, 1, 60, 'hb001);
        ctrl_write(11, 1'b0, 1'b0);
        ctrl_write(11, 1'b1, 1'b0);
        run_until_quiet();
        expect_entries(11, '{'ha001, 'hb001, 'hc001});
        if (queue_error(11) != 0 || free_slots() != 128) begin
            fail("recovery of queue 11");
        end
        finish_test("workgroup totals and error codes 1 to 4", mark);
    endtask

    // ==================================================================
    // Kernel slots run out
    // ==================================================================
    task automatic test_slots();
        int mark = errors;
        int entries;
        reset_bench();
        fetch_latency = 4;
        retire_open = 1'b0;
        for (int q = 0; q < 4; q++) begin
            setup_queue(q, RING_A + 64'h10_0000 * q, 6);
            for (int i = 0; i < 33; i++) begin
                put_dispatch(q, i, 70, 'h1000 * (q + 1) + i);
            end
            doorbell(q, 33);
        end
        repeat (1500) @(posedge clk);
        entries = 0;
        for (int q = 0; q < 4; q++) begin
            entries += entry_log[q].size();
        end
        if (entries != 128 || free_slots() != 0) begin
            fail($sformatf("%0d entries and %0d free slots with nothing retired", entries, free_slots()));
        end
        retire_open = 1'b1;
        run_until_quiet(4000);
        entries = 0;
        for (int q = 0; q < 4; q++) begin
            entries += entry_log[q].size();
            if (launch_log[q].size() != 33) begin
                fail($sformatf("queue %0d launched %0d kernels", q, launch_log[q].size()));
            end
        end
        if (entries != 132 || free_slots() != 128 || events[70] != 64'd132) begin
            fail($sformatf("%0d entries, %0d free slots at the end", entries, free_slots()));
        end
        finish_test("parser stalls with no free slot and resumes", mark);
    endtask

    // ==================================================================
    // Sustained rate
    // ==================================================================
    int commit_cycles [$];

    always @(posedge clk) begin
        if (parse_done) begin
            commit_cycles.push_back(cycle);
        end
    end

    task automatic test_rate();
        int mark = errors;
        int span;
        reset_bench();
        fetch_latency = 48;
        for (int q = 0; q < 64; q++) begin
            setup_queue(q, RING_B + 64'h1_0000 * q, 4);
            for (int i = 0; i < 4; i++) begin
                put_dispatch(q, i, 80, 'h10000 * (q + 1) + i, 4, 1, 1);
            end
        end
        @(posedge clk);
        for (int q = 0; q < 64; q++) begin
            db_write_index[13*q +: 13] <= 13'd4;
        end
        commit_cycles.delete();
        run_until_quiet(6000);
        if (commit_cycles.size() != 256) begin
            fail($sformatf("%0d packets parsed", commit_cycles.size()));
        end else begin
            // the middle 192 packets, past the first fetch latency
            span = commit_cycles[224] - commit_cycles[32];
            $display("  192 packets parsed in %0d cycles (%0.2f cycles a packet)", span, span / 192.0);
            if (span > 192 * 4 + 8) begin
                fail("parser slower than one packet in four cycles");
            end
        end
        for (int q = 0; q < 64; q++) begin
            if (launch_log[q].size() != 4) begin
                fail($sformatf("queue %0d launched %0d kernels", q, launch_log[q].size()));
            end
        end
        finish_test("one packet every four cycles across 64 queues", mark);
    endtask

    // ==================================================================
    // R2: signal during each parse row of the held dispatch
    // ==================================================================
    // Queue 1: fence on event 10 for value 1, dispatch 0x121 behind it.
    task automatic hold_scene();
        reset_bench();
        setup_queue(1, RING_A, 4);
        put_fence(1, 0, 10, 64'd1);
        put_dispatch(1, 1, 11, 'h121, 2, 2, 1);
        put_dispatch(1, 2, 11, 'h122);
        doorbell(1, 3);
    endtask

    task automatic test_hold_rows();
        int mark = errors;
        int row0_at;
        hold_scene();
        run_until_quiet();
        row0_at = row0_read_cycle(1, 1);
        if (row0_at < 0 || !u_qsched.held[1]) begin
            fail("calibration run did not hold the dispatch");
            return;
        end
        for (int row = -2; row <= 7; row++) begin
            int sub = errors;
            hold_scene();
            event_increment(10, reset_release_cycle + row0_at + row);
            run_until_quiet();
            if (row0_read_cycle(1, 1) != row0_at) begin
                fail("row reads moved between runs");
            end
            expect_launches(1, '{'h121, 'h122});
            expect_entries(1, '{'h121, 'h122});
            if (free_slots() != 128) begin
                fail($sformatf("%0d free slots", free_slots()));
            end
            if (u_qsched.held[1] || queue_blocked[1]) begin
                fail("queue left blocked or holding");
            end
            $display("  signal at row-0 read %0d: %s", row, verdict(sub));
        end
        finish_test("R2 signal at each parse row of the held dispatch", mark);
    endtask

    // ==================================================================
    // R3: unblock at each cycle of a drop
    // ==================================================================
    // Queue 2: fence on event 12, signal of event 13, dispatch K3 0x323.
    task automatic drop_scene();
        reset_bench();
        setup_queue(2, RING_B, 4);
        put_fence(2, 0, 12, 64'd1);
        put_signal(2, 1, 13);
        put_dispatch(2, 2, 14, 'h323);
        doorbell(2, 3);
    endtask

    task automatic test_drop_race();
        int mark = errors;
        int row0_at;
        drop_scene();
        run_until_quiet();
        row0_at = row0_read_cycle(2, 1);
        if (row0_at < 0 || entry_log[2].size() != 0) begin
            fail("calibration run did not drop the signal");
            return;
        end
        for (int step = -1; step <= 9; step++) begin
            int sub = errors;
            drop_scene();
            event_increment(12, reset_release_cycle + row0_at + step);
            run_until_quiet();
            expect_entries(2, '{13, 'h323});
            expect_launches(2, '{'h323});
            if (events[13] != 64'd1 || event_write_count[13] != 1) begin
                fail("signal did not fire exactly once");
            end
            // the signal is dropped and fetched again only when the wake
            // comes after its row-0 sample, and K3 is fetched once
            if ($sformatf("%p", fetch_log[2]) != (step >= 0 ? "'{'h0, 'h1, 'h1, 'h2}" : "'{'h0, 'h1, 'h2}")) begin
                fail($sformatf("fetch order %p", fetch_log[2]));
            end
            if (entry_log[2].size() == 2 && entry_log[2][0].cycle > entry_log[2][1].cycle) begin
                fail("signal entered after the dispatch");
            end
            $display("  unblock %0d cycles after the drop's row-0 read: %s", step + 1,
                     verdict(sub));
        end
        finish_test("R3 unblock at each cycle of the drop", mark);
    endtask

    // ==================================================================
    // Fence met at once, and checks held off by the event banks
    // ==================================================================
    task automatic test_met_fence();
        int mark = errors;
        reset_bench();
        chk_latency = 2;
        setup_queue(3, RING_A, 4);
        setup_queue(4, RING_B, 4);
        put_dispatch(4, 0, 15, 'h401);
        put_fence(3, 0, 15, 64'd1);
        put_dispatch(3, 1, 16, 'h301);
        put_dispatch(4, 1, 16, 'h402);
        put_fence(4, 2, 15, 64'd0);
        put_dispatch(4, 3, 16, 'h403);
        chk_open = 1'b0;
        doorbell(4, 4);
        repeat (30) @(posedge clk);
        doorbell(3, 2);
        repeat (80) @(posedge clk);
        if (entry_log[3].size() != 0) begin
            fail("dispatch passed a fence whose check could not be read");
        end
        chk_open = 1'b1;
        run_until_quiet();
        expect_launches(3, '{'h301});
        expect_launches(4, '{'h401, 'h402, 'h403});
        if (u_qsched.blocked != 64'd0 || free_slots() != 128) begin
            fail("blocked queue or slots left");
        end
        finish_test("fences met at once, with check reads held off", mark);
    endtask

    // ==================================================================
    // Size check, fence compare and slot search against plain operators
    // ==================================================================
    // The product registers, the compare operands and the free map are
    // forced while the front end is idle, so that operands that no packet
    // reaches are covered too.
    logic [69:0]  forced_xy;
    logic [69:0]  forced_xyz;
    logic [63:0]  forced_value;
    logic [63:0]  forced_bound;
    logic [127:0] forced_map;

    function automatic logic [34:0] pair_operand(int unsigned pick);
        logic [34:0] value = {$urandom, $urandom};
        case (pick % 6)
            0: return '1;
            1: return 35'h7_ffff;
            2: return value & ~35'h7_ffff;
            3: return value | 35'h7_ffff;
            4: return 35'd1 << ($urandom % 35);
            default: return value;
        endcase
    endfunction

    task automatic check_pair(logic [34:0] first, logic [34:0] second);
        logic [34:0] total = first + second;
        forced_xy  = {second, first};
        forced_xyz = {first, second};
        force u_parser.saved_xy  = forced_xy;
        force u_parser.saved_xyz = forced_xyz;
        #1;
        if (u_parser.sum_xy !== total[18:0] || u_parser.big_xy !== |total[34:19]
            || u_parser.sum_xyz !== total[18:0] || u_parser.big_xyz !== |total[34:19]) begin
            fail($sformatf("pair %09h + %09h: sums %05h %05h, flags %b %b, expected %05h %b",
                           first, second, u_parser.sum_xy, u_parser.sum_xyz, u_parser.big_xy,
                           u_parser.big_xyz, total[18:0], |total[34:19]));
        end
    endtask

    task automatic test_size_check();
        int mark = errors;
        logic [34:0] first;
        logic [34:0] total;
        reset_bench();
        check_pair('1, '1);
        check_pair('1, 35'd1);
        check_pair(35'h7_ffff, 35'd1);
        check_pair(35'h7_ffff, 35'd0);
        check_pair(35'h7_fff8_0000, 35'h8_0000);
        check_pair(35'h4_0000_0000, 35'h4_0000_0000);
        for (int bit_index = 0; bit_index < 35; bit_index++) begin
            check_pair(35'd1 << bit_index, '1);
            check_pair(35'd1 << bit_index, 35'd1 << bit_index);
            check_pair((35'd1 << bit_index) - 35'd1, 35'd1);
        end
        for (int n = 0; n < 6000; n++) begin
            first = pair_operand($urandom);
            if (n % 2 == 0) begin
                check_pair(first, pair_operand($urandom));
            end else begin
                // sums at and around the boundary at bit 19
                case (n % 8)
                    1: total = $urandom % (1 << 19);
                    3: total = (35'd1 << 19) + $urandom % 4;
                    5: total = 35'd0;
                    default: total = {$urandom, $urandom};
                endcase
                check_pair(first, total - first);
            end
        end
        release u_parser.saved_xy;
        release u_parser.saved_xyz;
        finish_test("size check and low sum against a plain add", mark);
    endtask

    task automatic check_compare(logic [63:0] value, logic [63:0] bound);
        forced_value = value;
        forced_bound = bound;
        force u_parser.check_value = forced_value;
        force u_parser.back_row1   = forced_bound;
        #1;
        if (u_parser.value_at_least !== (value >= bound)) begin
            fail($sformatf("compare %016h >= %016h gave %b", value, bound, u_parser.value_at_least));
        end
    endtask

    task automatic test_fence_compare();
        int mark = errors;
        logic [63:0] ends [2] = '{64'd0, '1};
        logic [63:0] value;
        logic [63:0] mask;
        reset_bench();
        foreach (ends[i]) begin
            foreach (ends[j]) begin
                check_compare(ends[i], ends[j]);
            end
        end
        for (int bit_index = 0; bit_index < 64; bit_index++) begin
            value = {$urandom, $urandom};
            check_compare(value, value ^ (64'd1 << bit_index));
            check_compare(value ^ (64'd1 << bit_index), value);
            check_compare(value, value);
        end
        for (int n = 0; n < 6000; n++) begin
            // a shared top of random length, then random low bits
            value = {$urandom, $urandom};
            mask  = '1 << ($urandom % 65);
            check_compare(value, (value & mask) | ({$urandom, $urandom} & ~mask));
        end
        release u_parser.check_value;
        release u_parser.back_row1;
        finish_test("fence compare against a plain compare", mark);
    endtask

    task automatic check_search(logic [127:0] map);
        int first = 0;
        for (int slot = 127; slot >= 0; slot--) begin
            if (map[slot]) begin
                first = slot;
            end
        end
        forced_map = map;
        force u_parser.free_map = forced_map;
        #1;
        if (u_parser.first_free !== first[6:0] || u_parser.quarter_free !== {
                |map[127:96], |map[95:64], |map[63:32], |map[31:0]}) begin
            fail($sformatf("free map %032h: slot %0d, expected %0d", map, u_parser.first_free, first));
        end
    endtask

    task automatic test_slot_search();
        int mark = errors;
        logic [127:0] map;
        reset_bench();
        check_search('0);
        check_search('1);
        for (int slot = 0; slot < 128; slot++) begin
            check_search(128'd1 << slot);
            check_search('1 << slot);
            check_search((128'd1 << slot) | (128'd1 << 127));
        end
        for (int n = 0; n < 4000; n++) begin
            map = {$urandom, $urandom, $urandom, $urandom};
            repeat (n % 5) begin
                map &= {$urandom, $urandom, $urandom, $urandom};
            end
            check_search(map & ('1 << ($urandom % 128)));
        end
        release u_parser.free_map;
        finish_test("slot search against a plain search", mark);
    endtask

    // ==================================================================
    // Run
    // ==================================================================
    initial begin
        test_formats();
        test_totals_and_errors();
        test_slots();
        test_rate();
        test_hold_rows();
        test_drop_race();
        test_met_fence();
        test_size_check();
        test_fence_compare();
        test_slot_search();
        $display("hws_parser_tb: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "hws_parser_tb failed");
        end
        $finish;
    end

    initial begin
        #600000;
        $fatal(1, "hws_parser_tb watchdog");
    end

endmodule
