// ------------------------------------------------------------------
// hws_grid_tb.sv  Grid walk, pick and dispatch unit test
// ------------------------------------------------------------------

module hws_grid_tb;

    localparam int NUM_CORES  = 64;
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

    logic          kdesc_wr_en;
    logic [6:0]    kdesc_wr_addr;
    logic [127:0]  kdesc_wr_data;
    logic          kdesc_rd_en;
    logic [6:0]    kdesc_rd_addr;
    logic [127:0]  kdesc_rd_data;

    logic          kdesc_lo_wr_en;
    logic [6:0]    kdesc_lo_wr_addr;
    logic [63:0]   kdesc_lo_wr_data;
    logic [63:0]   kdesc_lo_wr_mask;
    logic          kdesc_lo_rd_en;
    logic [6:0]    kdesc_lo_rd_addr;
    logic [63:0]   kdesc_lo_rd_data;
    logic          kdesc_hi_wr_en;
    logic [6:0]    kdesc_hi_wr_addr;
    logic [63:0]   kdesc_hi_wr_data;
    logic [63:0]   kdesc_hi_wr_mask;
    logic          kdesc_hi_rd_en;
    logic [6:0]    kdesc_hi_rd_addr;
    logic [63:0]   kdesc_hi_rd_data;

    logic          launch_valid;
    logic          launch_ready;
    logic [6:0]    launch_slot;

    logic [5:0]    fit_waves;
    logic [11:0]   fit_regs;
    logic [11:0]   fit_lds;
    logic          workgroup_valid;
    logic [15:0]   workgroup_x;
    logic [15:0]   workgroup_y;
    logic [15:0]   workgroup_z;
    logic [6:0]    workgroup_slot;
    logic [5:0]    workgroup_waves;
    logic [11:0]   workgroup_regs;
    logic [11:0]   workgroup_lds;
    logic [41:0]   workgroup_address;
    logic          dispatch;
    logic [6:0]    dispatch_core;
    logic          credit_available;

    logic          rel_valid;
    logic [6:0]    rel_core;
    logic [5:0]    rel_waves;
    logic [11:0]   rel_regs;
    logic [11:0]   rel_lds;

    logic          disp_valid;
    logic [6:0]    disp_core;
    logic [127:0]  disp_desc;
    logic          disp_credit;

    hws_kdesc kdesc (
        .clk              (clk),
        .rst_n            (rst_n),
        .kdesc_wr_en      (kdesc_wr_en),
        .kdesc_wr_addr    (kdesc_wr_addr),
        .kdesc_wr_data    (kdesc_wr_data),
        .kdesc_rd_en      (kdesc_rd_en),
        .kdesc_rd_addr    (kdesc_rd_addr),
        .kdesc_rd_data    (kdesc_rd_data),
        .kdesc_lo_wr_en   (kdesc_lo_wr_en),
        .kdesc_lo_wr_addr (kdesc_lo_wr_addr),
        .kdesc_lo_wr_data (kdesc_lo_wr_data),
        .kdesc_lo_wr_mask (kdesc_lo_wr_mask),
        .kdesc_lo_rd_en   (kdesc_lo_rd_en),
        .kdesc_lo_rd_addr (kdesc_lo_rd_addr),
        .kdesc_lo_rd_data (kdesc_lo_rd_data),
        .kdesc_hi_wr_en   (kdesc_hi_wr_en),
        .kdesc_hi_wr_addr (kdesc_hi_wr_addr),
        .kdesc_hi_wr_data (kdesc_hi_wr_data),
        .kdesc_hi_wr_mask (kdesc_hi_wr_mask),
        .kdesc_hi_rd_en   (kdesc_hi_rd_en),
        .kdesc_hi_rd_addr (kdesc_hi_rd_addr),
        .kdesc_hi_rd_data (kdesc_hi_rd_data)
    );

    hws_grid grid (
        .clk               (clk),
        .rst_n             (rst_n),
        .launch_valid      (launch_valid),
        .launch_ready      (launch_ready),
        .launch_slot       (launch_slot),
        .kdesc_rd_en       (kdesc_rd_en),
        .kdesc_rd_addr     (kdesc_rd_addr),
        .kdesc_rd_data     (kdesc_rd_data),
        .fit_waves         (fit_waves),
        .fit_regs          (fit_regs),
        .fit_lds           (fit_lds),
        .workgroup_valid   (workgroup_valid),
        .workgroup_x       (workgroup_x),
        .workgroup_y       (workgroup_y),
        .workgroup_z       (workgroup_z),
        .workgroup_slot    (workgroup_slot),
        .workgroup_waves   (workgroup_waves),
        .workgroup_regs    (workgroup_regs),
        .workgroup_lds     (workgroup_lds),
        .workgroup_address (workgroup_address),
        .dispatch          (dispatch)
    );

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

    hws_disp disp (
        .clk               (clk),
        .rst_n             (rst_n),
        .edge_rst_n        (rst_n),
        .dispatch          (dispatch),
        .dispatch_core     (dispatch_core),
        .credit_available  (credit_available),
        .workgroup_x       (workgroup_x),
        .workgroup_y       (workgroup_y),
        .workgroup_z       (workgroup_z),
        .workgroup_slot    (workgroup_slot),
        .workgroup_waves   (workgroup_waves),
        .workgroup_regs    (workgroup_regs),
        .workgroup_lds     (workgroup_lds),
        .workgroup_address (workgroup_address),
        .disp_valid        (disp_valid),
        .disp_core         (disp_core),
        .disp_desc         (disp_desc),
        .disp_credit       (disp_credit)
    );

    // -- Descriptor pair ---------------------------------------------------------

    hws_sram_rf128x64 u_kdesc_lo (
        .clk          (clk),
        .bist_sel     (1'b0),
        .rd_en        (kdesc_lo_rd_en),
        .rd_addr      (kdesc_lo_rd_addr),
        .rd_data      (kdesc_lo_rd_data),
        .wr_en        (kdesc_lo_wr_en),
        .wr_addr      (kdesc_lo_wr_addr),
        .wr_data      (kdesc_lo_wr_data),
        .wr_mask      (kdesc_lo_wr_mask),
        .bist_rd_en   (1'b0),
        .bist_rd_addr (7'd0),
        .bist_wr_en   (1'b0),
        .bist_wr_addr (7'd0),
        .bist_wr_data (64'd0)
    );

    hws_sram_rf128x64 u_kdesc_hi (
        .clk          (clk),
        .bist_sel     (1'b0),
        .rd_en        (kdesc_hi_rd_en),
        .rd_addr      (kdesc_hi_rd_addr),
        .rd_data      (kdesc_hi_rd_data),
        .wr_en        (kdesc_hi_wr_en),
        .wr_addr      (kdesc_hi_wr_addr),
        .wr_data      (kdesc_hi_wr_data),
        .wr_mask      (kdesc_hi_wr_mask),
        .bist_rd_en   (1'b0),
        .bist_rd_addr (7'd0),
        .bist_wr_en   (1'b0),
        .bist_wr_addr (7'd0),
        .bist_wr_data (64'd0)
    );

    // -- Kernels ----------------------------------------------------------

    typedef struct {
        int          size_x;
        int          size_y;
        int          size_z;
        int          waves;
        int          regs;
        int          lds;
        logic [41:0] address;
        int          slot;
        int          number;
    } kernel_t;

    typedef struct {
        int          x;
        int          y;
        int          z;
        int          slot;
        int          waves;
        int          regs;
        int          lds;
        logic [41:0] address;
        int          number;
    } workgroup_t;

    kernel_t    plan [$];
    kernel_t    written [$];
    workgroup_t expected [$];
    int         launch_edge [int];
    int         first_edge [int];
    int         errors = 0;
    int         kernel_count = 0;
    int         next_slot = 0;
    logic       launcher_on = 1'b0;

    function automatic logic [127:0] descriptor_row(kernel_t kernel);
        return {8'd0, kernel.address, 12'(kernel.lds), 12'(kernel.regs), 6'(kernel.waves),
                16'(kernel.size_z), 16'(kernel.size_y), 16'(kernel.size_x)};
    endfunction

    task automatic add_kernel(int size_x, int size_y, int size_z, int waves, int regs, int lds);
        kernel_t kernel;
        kernel.size_x  = size_x;
        kernel.size_y  = size_y;
        kernel.size_z  = size_z;
        kernel.waves   = waves;
        kernel.regs    = regs;
        kernel.lds     = lds;
        kernel.address = {$urandom(), 10'($urandom())};
        kernel.slot    = next_slot;
        kernel.number  = kernel_count;
        next_slot      = (next_slot + 1) % 128;
        kernel_count++;
        plan.push_back(kernel);
    endtask

    // The descriptor is written first, and the launch is raised from the
    // cycle after that write edge.
    always @(posedge clk) begin
        if (!rst_n) begin
            kdesc_wr_en   <= 1'b0;
            kdesc_wr_addr <= '0;
            kdesc_wr_data <= '0;
            launch_valid  <= 1'b0;
            launch_slot   <= '0;
            written.delete();
        end else begin
            if (launch_valid && launch_ready) begin
                kernel_t kernel;
                kernel = written.pop_front();
                launch_edge[kernel.number] = cycle;
                for (int z = 0; z < kernel.size_z; z++) begin
                    for (int y = 0; y < kernel.size_y; y++) begin
                        for (int x = 0; x < kernel.size_x; x++) begin
                            workgroup_t item;
                            item.x       = x;
                            item.y       = y;
                            item.z       = z;
                            item.slot    = kernel.slot;
                            item.waves   = kernel.waves;
                            item.regs    = kernel.regs;
                            item.lds     = kernel.lds;
                            item.address = kernel.address;
                            item.number  = kernel.number;
                            expected.push_back(item);
                        end
                    end
                end
            end
            if (kdesc_wr_en) begin
                written.push_back(plan.pop_front());
            end
            launch_valid <= (written.size() > 0);
            launch_slot  <= (written.size() > 0) ? 7'(written[0].slot) : 7'd0;
            kdesc_wr_en  <= 1'b0;
            if (launcher_on && plan.size() > 0 && written.size() < 2 && !kdesc_wr_en) begin
                kdesc_wr_en   <= 1'b1;
                kdesc_wr_addr <= 7'(plan[0].slot);
                kdesc_wr_data <= descriptor_row(plan[0]);
            end
        end
    end

    // -- Dispatch check and core model ------------------------------------

    typedef struct {
        int done;
        int core;
        int waves;
        int regs;
        int lds;
    } running_t;

    running_t running [$];
    running_t finished [$];
    int       credit_due [$];
    int       used_waves [NUM_CORES];
    int       used_regs  [NUM_CORES];
    int       used_lds   [NUM_CORES];
    int       dispatched = 0;
    int       in_flight = 0;
    int       credit_delay = 12;
    int       min_latency = 64;
    int       max_latency = 64;
    int       last_dispatch_edge = 0;
    int       first_dispatch_edge = -1;

    always @(posedge clk) begin
        if (!rst_n) begin
            rel_valid   <= 1'b0;
            rel_core    <= '0;
            rel_waves   <= '0;
            rel_regs    <= '0;
            rel_lds     <= '0;
            disp_credit <= 1'b0;
        end else begin
            if (disp_valid) begin
                workgroup_t want;
                running_t   item;
                int         core;
                core = int'(disp_core);
                if (expected.size() == 0) begin
                    $display("ERROR cycle %0d: workgroup with none expected", cycle);
                    errors++;
                end else begin
                    want = expected.pop_front();
                    if (disp_desc !== {want.address, 12'(want.lds), 12'(want.regs), 6'(want.waves), 1'b0,
                                       7'(want.slot), 16'(want.z), 16'(want.y), 16'(want.x)}) begin
                        $display("ERROR cycle %0d: descriptor %h, expected kernel %0d (%0d,%0d,%0d)",
                                 cycle, disp_desc, want.number, want.x, want.y, want.z);
                        errors++;
                    end
                    if (!first_edge.exists(want.number)) begin
                        first_edge[want.number] = cycle - 1;
                    end
                end
                if (core >= NUM_CORES) begin
                    $display("ERROR cycle %0d: core %0d", cycle, core);
                    errors++;
                end else begin
                    used_waves[core] += int'(disp_desc[61:56]);
                    used_regs[core]  += int'(disp_desc[73:62]);
                    used_lds[core]   += int'(disp_desc[85:74]);
                    if (used_waves[core] > CORE_WAVES || used_regs[core] > CORE_REGS || used_lds[core] > CORE_LDS) begin
                        $display("ERROR cycle %0d: core %0d overfilled", cycle, core);
                        errors++;
                    end
                    item.done  = cycle + $urandom_range(min_latency, max_latency);
                    item.core  = core;
                    item.waves = int'(disp_desc[61:56]);
                    item.regs  = int'(disp_desc[73:62]);
                    item.lds   = int'(disp_desc[85:74]);
                    running.push_back(item);
                end
                in_flight++;
                if (in_flight > 16) begin
                    $display("ERROR cycle %0d: %0d workgroups sent without credit back", cycle, in_flight);
                    errors++;
                end
                // Credit sampled by the block at the edge credit_delay after the send
                credit_due.push_back(cycle - 1 + credit_delay);
                dispatched++;
                if (first_dispatch_edge < 0) begin
                    first_dispatch_edge = cycle - 1;
                end
                last_dispatch_edge = cycle - 1;
            end

            disp_credit <= 1'b0;
            if (disp_credit) begin
                in_flight--;
            end
            if (credit_due.size() > 0 && credit_due[0] <= cycle + 1) begin
                void'(credit_due.pop_front());
                disp_credit <= 1'b1;
            end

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
                used_waves[item.core] -= item.waves;
                used_regs[item.core]  -= item.regs;
                used_lds[item.core]   -= item.lds;
                rel_valid <= 1'b1;
                rel_core  <= 7'(item.core);
                rel_waves <= 6'(item.waves);
                rel_regs  <= 12'(item.regs);
                rel_lds   <= 12'(item.lds);
            end
        end
    end

    // -- Known controls after reset ---------------------------------------

    always @(posedge clk) begin
        if (rst_n && $isunknown({disp_valid, disp_core, launch_ready, kdesc_rd_en, dispatch, credit_available})) begin
            $display("ERROR cycle %0d: unknown control output", cycle);
            errors++;
        end
    end

    // -- Runs -------------------------------------------------------------

    task automatic restart();
        launcher_on = 1'b0;
        rst_n       = 1'b0;
        plan.delete();
        expected.delete();
        running.delete();
        finished.delete();
        credit_due.delete();
        launch_edge.delete();
        first_edge.delete();
        kernel_count        = 0;
        dispatched          = 0;
        in_flight           = 0;
        first_dispatch_edge = -1;
        for (int core = 0; core < NUM_CORES; core++) begin
            used_waves[core] = 0;
            used_regs[core]  = 0;
            used_lds[core]   = 0;
        end
        repeat (3) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(posedge clk);
    endtask

    task automatic drain(string name, int limit);
        int start;
        start = cycle;
        while ((plan.size() > 0 || written.size() > 0 || expected.size() > 0) && cycle - start < limit) begin
            @(posedge clk);
        end
        if (plan.size() > 0 || written.size() > 0 || expected.size() > 0) begin
            $display("ERROR %s: %0d workgroups still expected after %0d cycles", name, expected.size(), limit);
            errors++;
        end
    endtask

    int shapes [6][3] = '{'{4, 1, 1}, '{1, 4, 1}, '{1, 1, 4}, '{2, 2, 1}, '{2, 1, 2}, '{1, 2, 2}};

    initial begin
        int total;
        int span;

        // Launch into an idle grid: disp_* loaded four edges after the handshake
        restart();
        launcher_on = 1'b1;
        for (int index = 0; index < 6; index++) begin
            add_kernel(index + 1, 1, 2, 3, 100, 200);
            drain("latency", 200);
            repeat (20) @(posedge clk);
        end
        for (int number = 0; number < 6; number++) begin
            if (!first_edge.exists(number) || first_edge[number] - launch_edge[number] != 4) begin
                $display("ERROR latency: kernel %0d took %0d edges from launch to disp_valid", number,
                         first_edge.exists(number) ? first_edge[number] - launch_edge[number] : -1);
                errors++;
            end
        end
        $display("latency: launch handshake to disp_* loaded in %0d edges", first_edge[0] - launch_edge[0]);

        // Four-workgroup kernels back to back: one workgroup every cycle
        restart();
        credit_delay = 12;
        min_latency  = 64;
        max_latency  = 64;
        for (int index = 0; index < 200; index++) begin
            int shape;
            shape = $urandom_range(0, 5);
            add_kernel(shapes[shape][0], shapes[shape][1], shapes[shape][2],
                       $urandom_range(1, 4), $urandom_range(1, 64), $urandom_range(0, 64));
        end
        launcher_on = 1'b1;
        drain("stream", 3000);
        span = last_dispatch_edge - first_dispatch_edge + 1;
        $display("stream: %0d workgroups of 200 four-workgroup kernels in %0d cycles", dispatched, span);
        if (dispatched != 800 || span != 800) begin
            $display("ERROR stream: not one workgroup a cycle");
            errors++;
        end

        // Random grids and needs, cores often full, credits late
        restart();
        credit_delay = 12;
        min_latency  = 20;
        max_latency  = 300;
        total        = 0;
        for (int index = 0; index < 150; index++) begin
            int size_x;
            int size_y;
            int size_z;
            size_x = ($urandom_range(0, 9) == 0) ? $urandom_range(10, 40) : $urandom_range(1, 4);
            size_y = $urandom_range(1, 3);
            size_z = $urandom_range(1, 3);
            total += size_x * size_y * size_z;
            add_kernel(size_x, size_y, size_z,
                       $urandom_range(1, 32), $urandom_range(0, 2048), $urandom_range(0, 2048));
        end
        launcher_on = 1'b1;
        drain("random", 60000);
        $display("random: %0d of %0d workgroups sent", dispatched, total);
        if (dispatched != total) begin
            errors++;
        end

        if (errors == 0) begin
            $display("hws_grid_tb: 3 passed, 0 failed");
        end else begin
            $display("hws_grid_tb: %0d errors", errors);
            $fatal(1, "hws_grid_tb failed");
        end
        $finish;
    end

endmodule
