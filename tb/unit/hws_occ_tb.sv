// ------------------------------------------------------------------
// hws_occ_tb.sv  Occupancy array and pick unit test
// ------------------------------------------------------------------

module hws_occ_tb #(
    parameter NUM_CORES = 64
);

    localparam int CORE_WAVES = 32;
    localparam int CORE_REGS  = 2048;
    localparam int CORE_LDS   = 2048;

    // -- Clock and reset --------------------------------------------------

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #1 clk = ~clk;

    int cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // -- Device -----------------------------------------------------------

    logic [5:0]   fit_waves;
    logic [11:0]  fit_regs;
    logic [11:0]  fit_lds;
    logic         workgroup_valid;
    logic [5:0]   workgroup_waves;
    logic [11:0]  workgroup_regs;
    logic [11:0]  workgroup_lds;
    logic         credit_available;
    logic         rel_valid;
    logic [6:0]   rel_core;
    logic [5:0]   rel_waves;
    logic [11:0]  rel_regs;
    logic [11:0]  rel_lds;
    logic         dispatch;
    logic [6:0]   dispatch_core;

    // The clock gates' test enable is held low, as the top holds it
    // outside shift. Left open it would read as X and clock every bank.
    logic scan_en = 1'b0;

    hws_occ #(
        .NUM_CORES (NUM_CORES)
    ) occ (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .fit_waves        (fit_waves),
        .fit_regs         (fit_regs),
        .fit_lds          (fit_lds),
        .workgroup_valid  (workgroup_valid),
        .workgroup_waves  (workgroup_waves),
        .workgroup_regs   (workgroup_regs),
        .workgroup_lds    (workgroup_lds),
        .credit_available (credit_available),
        .rel_valid        (rel_valid),
        .rel_core         (rel_core),
        .rel_waves        (rel_waves),
        .rel_regs         (rel_regs),
        .rel_lds          (rel_lds),
        .dispatch         (dispatch),
        .dispatch_core    (dispatch_core)
    );

    // -- Workgroup source -------------------------------------------------

    // Needs change per kernel. The bound registered at an edge covers the
    // next three workgroups, as far as two picks can move the head.
    typedef struct {
        int waves;
        int regs;
        int lds;
    } needs_t;

    needs_t stream [$];

    int     errors        = 0;
    int     credit_chance = 100;
    int     min_latency   = 20;
    int     max_latency   = 60;
    int     need_mode     = 0;
    logic   source_on     = 1'b0;

    function automatic needs_t kernel_needs();
        needs_t needs;
        case (need_mode)
            0: begin
                needs.waves = 1;
                needs.regs  = 16;
                needs.lds   = 16;
            end
            1: begin
                needs.waves = $urandom_range(1, 32);
                needs.regs  = $urandom_range(0, 2048);
                needs.lds   = $urandom_range(0, 2048);
            end
            default: begin
                needs.waves = 32;
                needs.regs  = $urandom_range(0, 2048);
                needs.lds   = $urandom_range(0, 2048);
            end
        endcase
        return needs;
    endfunction

    task automatic refill();
        while (stream.size() < 8) begin
            needs_t needs;
            int     count;
            needs = kernel_needs();
            count = $urandom_range(1, 6);
            repeat (count) stream.push_back(needs);
        end
    endtask

    assign workgroup_valid = source_on && rst_n;

    // -- Core model -------------------------------------------------------

    typedef struct {
        int     done;
        int     core;
        needs_t needs;
    } running_t;

    running_t running [$];
    running_t finished [$];
    int       used_waves [NUM_CORES];
    int       used_regs  [NUM_CORES];
    int       used_lds   [NUM_CORES];
    int       dispatched = 0;

    task automatic clear_cores();
        running.delete();
        finished.delete();
        for (int core = 0; core < NUM_CORES; core++) begin
            used_waves[core] = 0;
            used_regs[core]  = 0;
            used_lds[core]   = 0;
        end
    endtask

    always @(posedge clk) begin
        if (!rst_n) begin
            fit_waves        <= '0;
            fit_regs         <= '0;
            fit_lds          <= '0;
            credit_available <= 1'b0;
            workgroup_waves  <= 6'(stream[0].waves);
            workgroup_regs   <= 12'(stream[0].regs);
            workgroup_lds    <= 12'(stream[0].lds);
            rel_valid <= 1'b0;
            rel_core  <= '0;
            rel_waves <= '0;
            rel_regs  <= '0;
            rel_lds   <= '0;
        end else begin
            // Bound and credit for the next edge, from the stream before the pick
            begin
                int waves;
                int regs;
                int lds;
                waves = 0;
                regs  = 0;
                lds   = 0;
                for (int index = 0; index < 3; index++) begin
                    waves = (stream[index].waves > waves) ? stream[index].waves : waves;
                    regs  = (stream[index].regs  > regs)  ? stream[index].regs  : regs;
                    lds   = (stream[index].lds   > lds)   ? stream[index].lds   : lds;
                end
                fit_waves        <= 6'(waves);
                fit_regs         <= 12'(regs);
                fit_lds          <= 12'(lds);
                credit_available <= (credit_chance >= 100) || ($urandom_range(0, 99) < credit_chance);
            end

            // Pick: the core must have had room
            if (dispatch) begin
                running_t item;
                int       core;
                core = int'(dispatch_core);
                if (!credit_available || !workgroup_valid) begin
                    $display("ERROR cycle %0d: pick without credit or workgroup", cycle);
                    errors++;
                end
                if (core >= NUM_CORES) begin
                    $display("ERROR cycle %0d: pick of core %0d", cycle, core);
                    errors++;
                end else begin
                    used_waves[core] += stream[0].waves;
                    used_regs[core]  += stream[0].regs;
                    used_lds[core]   += stream[0].lds;
                    if (used_waves[core] > CORE_WAVES || used_regs[core] > CORE_REGS || used_lds[core] > CORE_LDS) begin
                        $display("ERROR cycle %0d: core %0d overfilled: %0d waves, %0d registers, %0d local memory",
                                 cycle, core, used_waves[core], used_regs[core], used_lds[core]);
                        errors++;
                    end
                    item.done  = cycle + $urandom_range(min_latency, max_latency);
                    item.core  = core;
                    item.needs = stream[0];
                    running.push_back(item);
                end
                dispatched++;
                void'(stream.pop_front());
                refill();
            end

            // Head of the stream, registered so the device samples it cleanly
            workgroup_waves <= 6'(stream[0].waves);
            workgroup_regs  <= 12'(stream[0].regs);
            workgroup_lds   <= 12'(stream[0].lds);

            // Completions in any order, released one a cycle
            for (int index = running.size() - 1; index >= 0; index--) begin
                if (running[index].done <= cycle) begin
                    finished.push_back(running[index]);
                    running.delete(index);
                end
            end
            rel_valid <= 1'b0;
            if (finished.size() > 0) begin
                running_t item;
                item = finished.pop_front();
                used_waves[item.core] -= item.needs.waves;
                used_regs[item.core]  -= item.needs.regs;
                used_lds[item.core]   -= item.needs.lds;
                rel_valid <= 1'b1;
                rel_core  <= 7'(item.core);
                rel_waves <= 6'(item.needs.waves);
                rel_regs  <= 12'(item.needs.regs);
                rel_lds   <= 12'(item.needs.lds);
            end
        end
    end

    // -- Known controls after reset ---------------------------------------

    always @(posedge clk) begin
        if (rst_n && $isunknown({dispatch, dispatch_core})) begin
            $display("ERROR cycle %0d: unknown pick output", cycle);
            errors++;
        end
    end

    // -- Runs -------------------------------------------------------------

    task automatic run(string name, int mode, int credits, int low, int high, int cycles, output real rate);
        int start_count;
        need_mode     = mode;
        credit_chance = credits;
        min_latency   = low;
        max_latency   = high;
        source_on     = 1'b0;
        rst_n         = 1'b0;
        stream.delete();
        refill();
        clear_cores();
        repeat (3) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        source_on = 1'b1;
        repeat (200) @(posedge clk);
        start_count = dispatched;
        repeat (cycles) @(posedge clk);
        rate = real'(dispatched - start_count) / real'(cycles);
        source_on = 1'b0;
        repeat (5) @(posedge clk);
        $display("%s: %0d cores, %.4f workgroups a cycle over %0d cycles", name, NUM_CORES, rate, cycles);
    endtask

    initial begin
        real rate;

        // Small needs and credits every cycle: one pick a cycle
        run("rate", 0, 100, 20, 60, 4000, rate);
        if (rate < 1.0) begin
            $display("ERROR rate: below one workgroup a cycle");
            errors++;
        end

        // Random needs, random credits
        run("random", 1, 80, 10, 200, 6000, rate);

        // Full-core workgroups: one fits a core, so the masked winners matter
        run("full", 2, 100, 40, 140, 6000, rate);

        if (errors == 0) begin
            $display("hws_occ_tb: 3 passed, 0 failed");
        end else begin
            $display("hws_occ_tb: %0d errors", errors);
            $fatal(1, "hws_occ_tb failed");
        end
        $finish;
    end

endmodule
