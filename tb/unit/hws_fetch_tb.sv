// ------------------------------------------------------------------
// hws_fetch_tb.sv  Fetch and packet buffer unit test
// ------------------------------------------------------------------

module hws_fetch_tb;

    // -- Clock and reset --------------------------------------------------

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #1 clk = ~clk;

    int cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // -- Device -----------------------------------------------------------

    logic          fetch_valid;
    logic          fetch_ready;
    logic [5:0]    fetch_queue;
    logic [12:0]   fetch_index;
    logic [47:6]   fetch_addr;

    logic          m_axi_arvalid;
    logic          m_axi_arready;
    logic [47:0]   m_axi_araddr;
    logic [7:0]    m_axi_arlen;
    logic [2:0]    m_axi_arsize;
    logic [1:0]    m_axi_arburst;
    logic [3:0]    m_axi_arid;
    logic          m_axi_rvalid;
    logic          m_axi_rready;
    logic [127:0]  m_axi_rdata;
    logic [1:0]    m_axi_rresp;
    logic          m_axi_rlast;
    logic [3:0]    m_axi_rid;

    logic          slot_available;
    logic          request_valid;
    logic [5:0]    request_queue;
    logic [12:0]   request_index;
    logic          beat_valid;
    logic [1:0]    beat_row;
    logic [127:0]  beat_data;
    logic          beat_error;

    logic          pktbuf_wr_en;
    logic [5:0]    pktbuf_wr_addr;
    logic [127:0]  pktbuf_wr_data;
    logic          pktbuf_rd_en;
    logic [5:0]    pktbuf_rd_addr;
    logic [127:0]  pktbuf_rd_data;

    logic          pkt_valid;
    logic [3:0]    pkt_slot;
    logic [5:0]    pkt_queue;
    logic [12:0]   pkt_index;
    logic          pkt_error;
    logic          pkt_pop;

    hws_fetch fetch (
        .clk            (clk),
        .rst_n          (rst_n),
        .edge_rst_n     (rst_n),
        .fetch_valid    (fetch_valid),
        .fetch_ready    (fetch_ready),
        .fetch_queue    (fetch_queue),
        .fetch_index    (fetch_index),
        .fetch_addr     (fetch_addr),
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
        .slot_available (slot_available),
        .request_valid  (request_valid),
        .request_queue  (request_queue),
        .request_index  (request_index),
        .beat_valid     (beat_valid),
        .beat_row       (beat_row),
        .beat_data      (beat_data),
        .beat_error     (beat_error)
    );

    hws_pktbuf pktbuf (
        .clk            (clk),
        .rst_n          (rst_n),
        .request_valid  (request_valid),
        .request_queue  (request_queue),
        .request_index  (request_index),
        .slot_available (slot_available),
        .beat_valid     (beat_valid),
        .beat_row       (beat_row),
        .beat_data      (beat_data),
        .beat_error     (beat_error),
        .pktbuf_wr_en   (pktbuf_wr_en),
        .pktbuf_wr_addr (pktbuf_wr_addr),
        .pktbuf_wr_data (pktbuf_wr_data),
        .pkt_valid      (pkt_valid),
        .pkt_slot       (pkt_slot),
        .pkt_queue      (pkt_queue),
        .pkt_index      (pkt_index),
        .pkt_error      (pkt_error),
        .pkt_pop        (pkt_pop)
    );

    // -- Packet buffer pair ----------------------------------------------------

    hws_sram_rf64x64 u_pktbuf_lo (
        .clk          (clk),
        .bist_sel     (1'b0),
        .rd_en        (pktbuf_rd_en),
        .rd_addr      (pktbuf_rd_addr),
        .rd_data      (pktbuf_rd_data[63:0]),
        .wr_en        (pktbuf_wr_en),
        .wr_addr      (pktbuf_wr_addr),
        .wr_data      (pktbuf_wr_data[63:0]),
        .wr_mask      ({64{1'b1}}),
        .bist_rd_en   (1'b0),
        .bist_rd_addr (6'd0),
        .bist_wr_en   (1'b0),
        .bist_wr_addr (6'd0),
        .bist_wr_data (64'd0)
    );

    hws_sram_rf64x64 u_pktbuf_hi (
        .clk          (clk),
        .bist_sel     (1'b0),
        .rd_en        (pktbuf_rd_en),
        .rd_addr      (pktbuf_rd_addr),
        .rd_data      (pktbuf_rd_data[127:64]),
        .wr_en        (pktbuf_wr_en),
        .wr_addr      (pktbuf_wr_addr),
        .wr_data      (pktbuf_wr_data[127:64]),
        .wr_mask      ({64{1'b1}}),
        .bist_rd_en   (1'b0),
        .bist_rd_addr (6'd0),
        .bist_wr_en   (1'b0),
        .bist_wr_addr (6'd0),
        .bist_wr_data (64'd0)
    );

    // -- Test settings ----------------------------------------------------

    int errors = 0;

    int latency        = 10;
    int address_stall  = 0;
    int parser_stall   = 0;
    int request_gap    = 0;
    int packets_wanted = 0;

    // Fault kinds: 0 none, 1 rresp, 2 rid, 3 early rlast, 4 missing rlast
    int fault_kind [int];
    int fault_beat [int];

    function automatic logic [127:0] beat_pattern(logic [47:0] address, int beat);
        return {address, 8'(beat), 8'hA5, address ^ 48'h5A5A_1234_9876, 16'(beat * 977)};
    endfunction

    // -- Requester --------------------------------------------------------

    typedef struct {
        logic [5:0]  queue;
        logic [12:0] index;
        logic [47:0] address;
        logic        bad;
    } packet_t;

    packet_t expected [$];
    int      requested = 0;
    int      gap_count = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            fetch_valid <= 1'b0;
            fetch_queue <= '0;
            fetch_index <= '0;
            fetch_addr  <= '0;
        end else begin
            if (fetch_valid && fetch_ready) begin
                packet_t entry;
                entry.queue   = fetch_queue;
                entry.index   = fetch_index;
                entry.address = {fetch_addr, 6'd0};
                entry.bad     = fault_kind.exists(requested) && fault_kind[requested] != 0;
                expected.push_back(entry);
                requested = requested + 1;
                gap_count = request_gap;
            end
            if (!fetch_valid || fetch_ready) begin
                if (requested < packets_wanted && gap_count == 0) begin
                    fetch_valid <= 1'b1;
                    fetch_queue <= 6'($urandom_range(0, 63));
                    fetch_index <= 13'(requested);
                    fetch_addr  <= 42'(64'h1_0000 + requested * 7);
                end else begin
                    fetch_valid <= 1'b0;
                    if (gap_count > 0) begin
                        gap_count = gap_count - 1;
                    end
                end
            end
        end
    end

    // -- AXI subordinate --------------------------------------------------

    typedef struct {
        logic [47:0] address;
        int          start;
        int          number;
    } burst_t;

    burst_t bursts [$];
    int     burst_number = 0;
    int     beat_number  = 0;
    int     open_bursts  = 0;
    int     most_open    = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            m_axi_arready <= 1'b0;
        end else begin
            m_axi_arready <= (address_stall == 0) || ($urandom_range(0, 99) >= address_stall);
            if (m_axi_arvalid && m_axi_arready) begin
                burst_t burst;
                if (m_axi_arlen != 8'd3 || m_axi_arsize != 3'd4 || m_axi_arburst != 2'd1 || m_axi_arid != 4'd0) begin
                    $display("ERROR cycle %0d: AR fields len %0d size %0d burst %0d id %0d",
                             cycle, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arid);
                    errors++;
                end
                burst.address = m_axi_araddr;
                burst.start   = cycle + latency;
                burst.number  = burst_number;
                burst_number++;
                bursts.push_back(burst);
                open_bursts++;
                if (open_bursts > most_open) begin
                    most_open = open_bursts;
                end
                if (open_bursts > 16) begin
                    $display("ERROR cycle %0d: %0d reads outstanding", cycle, open_bursts);
                    errors++;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            m_axi_rvalid <= 1'b0;
            m_axi_rdata  <= '0;
            m_axi_rresp  <= '0;
            m_axi_rlast  <= 1'b0;
            m_axi_rid    <= '0;
            beat_number  = 0;
        end else begin
            if (m_axi_rvalid && m_axi_rready) begin
                beat_number++;
                if (beat_number == 4) begin
                    beat_number = 0;
                    void'(bursts.pop_front());
                    open_bursts--;
                end
            end
            // The first beat is sampled latency edges after the AR handshake.
            if (bursts.size() > 0 && bursts[0].start <= cycle + 1) begin
                int kind;
                int fault;
                kind  = fault_kind.exists(bursts[0].number) ? fault_kind[bursts[0].number] : 0;
                fault = fault_kind.exists(bursts[0].number) ? fault_beat[bursts[0].number] : -1;
                m_axi_rvalid <= 1'b1;
                m_axi_rdata  <= beat_pattern(bursts[0].address, beat_number);
                m_axi_rresp  <= (kind == 1 && fault == beat_number) ? 2'b10 : 2'b00;
                m_axi_rid    <= (kind == 2 && fault == beat_number) ? 4'd1 : 4'd0;
                if (kind == 3 && beat_number == 1) begin
                    m_axi_rlast <= 1'b1;
                end else if (kind == 4 && beat_number == 3) begin
                    m_axi_rlast <= 1'b0;
                end else begin
                    m_axi_rlast <= (beat_number == 3);
                end
            end else begin
                m_axi_rvalid <= 1'b0;
                m_axi_rdata  <= 'x;
                m_axi_rlast  <= 1'bx;
            end
        end
    end

    // -- Parser model -----------------------------------------------------

    logic [1:0]   row = 2'd0;
    logic         parser_go = 1'b1;
    logic         check_valid = 1'b0;
    logic [47:0]  check_address;
    logic [1:0]   check_row;
    int           popped = 0;
    int           first_pop_cycle = 0;
    int           last_pop_cycle = 0;

    assign pktbuf_rd_en   = pkt_valid & parser_go;
    assign pktbuf_rd_addr = {pkt_slot, row};
    assign pkt_pop        = pktbuf_rd_en & (row == 2'd3);

    always @(posedge clk) begin
        if (!rst_n) begin
            row         <= 2'd0;
            check_valid <= 1'b0;
            parser_go   <= 1'b1;
        end else begin
            check_valid <= 1'b0;
            if (check_valid) begin
                logic [127:0] want;
                want = beat_pattern(check_address, int'(check_row));
                if (pktbuf_rd_data !== want) begin
                    $display("ERROR cycle %0d: row %0d of packet at %h read %h, expected %h",
                             cycle, check_row, check_address, pktbuf_rd_data, want);
                    errors++;
                end
            end
            if (pktbuf_rd_en) begin
                if (expected.size() == 0) begin
                    $display("ERROR cycle %0d: packet shown with none requested", cycle);
                    errors++;
                end else begin
                    if (row == 2'd0 && (pkt_queue !== expected[0].queue || pkt_index !== expected[0].index
                                        || pkt_error !== expected[0].bad)) begin
                        $display("ERROR cycle %0d: packet queue %0d index %0d error %0d, expected %0d %0d %0d",
                                 cycle, pkt_queue, pkt_index, pkt_error,
                                 expected[0].queue, expected[0].index, expected[0].bad);
                        errors++;
                    end
                    check_valid   <= 1'b1;
                    check_address <= expected[0].address;
                    check_row     <= row;
                end
                row <= row + 2'd1;
                if (row == 2'd3) begin
                    void'(expected.pop_front());
                    if (popped == 0) begin
                        first_pop_cycle = cycle;
                    end
                    last_pop_cycle = cycle;
                    popped++;
                    parser_go <= (parser_stall == 0) || ($urandom_range(0, 99) >= parser_stall);
                end
            end else if (!parser_go) begin
                parser_go <= (parser_stall == 0) || ($urandom_range(0, 99) >= parser_stall);
            end
        end
    end

    // -- Known controls after reset ---------------------------------------

    always @(posedge clk) begin
        if (rst_n && $isunknown({fetch_ready, m_axi_arvalid, m_axi_rready, pkt_valid, pktbuf_wr_en})) begin
            $display("ERROR cycle %0d: unknown control output", cycle);
            errors++;
        end
    end

    // -- Runs -------------------------------------------------------------

    task automatic reset_device();
        rst_n = 1'b0;
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
    endtask

    task automatic run(string name, int count, int limit);
        int start;
        requested      = 0;
        popped         = 0;
        burst_number   = 0;
        open_bursts    = 0;
        most_open      = 0;
        packets_wanted = count;
        expected.delete();
        bursts.delete();
        reset_device();
        start = cycle;
        while (popped < count && cycle - start < limit) begin
            @(posedge clk);
        end
        if (popped != count) begin
            $display("ERROR %s: %0d of %0d packets parsed in %0d cycles", name, popped, count, limit);
            errors++;
        end
    endtask

    function automatic real measured_rate();
        return real'(popped - 1) / real'(last_pop_cycle - first_pop_cycle);
    endfunction

    initial begin
        // In-order data and tags at a short latency
        latency = 10;
        run("basic", 40, 2000);
        $display("basic: %0d packets, most reads outstanding %0d", popped, most_open);

        // AR back-pressure, parser stalls and request gaps
        latency       = 23;
        address_stall = 40;
        parser_stall  = 30;
        request_gap   = 2;
        run("stalls", 120, 8000);
        $display("stalls: %0d packets, most reads outstanding %0d", popped, most_open);
        address_stall = 0;
        parser_stall  = 0;
        request_gap   = 0;

        // Each fault kind on one beat; the neighbours stay clean
        latency = 15;
        fault_kind[3]  = 1;
        fault_beat[3]  = 0;
        fault_kind[4]  = 1;
        fault_beat[4]  = 3;
        fault_kind[7]  = 2;
        fault_beat[7]  = 2;
        fault_kind[9]  = 3;
        fault_beat[9]  = 1;
        fault_kind[12] = 4;
        fault_beat[12] = 3;
        fault_kind[13] = 2;
        fault_beat[13] = 0;
        run("faults", 20, 2000);
        $display("faults: %0d packets, six with a bad beat", popped);
        fault_kind.delete();
        fault_beat.delete();

        // Rate at the 48-cycle latency bound: one packet every four cycles
        latency = 48;
        run("rate", 400, 4000);
        $display("rate: latency 48, %0d packets, %.4f packets a cycle, most reads outstanding %0d",
                 popped, measured_rate(), most_open);
        if (measured_rate() < 0.25) begin
            $display("ERROR rate: below one packet every four cycles");
            errors++;
        end

        // Beyond the bound the rate follows 16 / (L + 12)
        latency = 72;
        run("slow", 200, 4000);
        $display("slow: latency 72, %.4f packets a cycle against 16/(L+12) = %.4f",
                 measured_rate(), 16.0 / 84.0);
        if (measured_rate() < 16.0 / 84.0) begin
            $display("ERROR slow: rate below 16/(L+12)");
            errors++;
        end

        if (errors == 0) begin
            $display("hws_fetch_tb: 5 passed, 0 failed");
        end else begin
            $display("hws_fetch_tb: %0d errors", errors);
            $fatal(1, "hws_fetch_tb failed");
        end
        $finish;
    end

endmodule
