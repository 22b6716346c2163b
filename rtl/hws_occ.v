// ------------------------------------------------------------------
// hws_occ.v  Core occupancy array and pick
// ------------------------------------------------------------------

module hws_occ #(
    parameter NUM_CORES = 64
) (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    // needs bound for the fit compare
    input  wire [5:0]    fit_waves,
    input  wire [11:0]   fit_regs,
    input  wire [11:0]   fit_lds,

    // workgroup offered to the pick
    input  wire          workgroup_valid,
    input  wire [5:0]    workgroup_waves,
    input  wire [11:0]   workgroup_regs,
    input  wire [11:0]   workgroup_lds,
    input  wire          credit_available,

    // release from completed workgroups
    input  wire          rel_valid,
    input  wire [6:0]    rel_core,
    input  wire [5:0]    rel_waves,
    input  wire [11:0]   rel_regs,
    input  wire [11:0]   rel_lds,

    // pick
    output wire          dispatch,
    output wire [6:0]    dispatch_core
);

    localparam [5:0]  CORE_WAVES = 6'd32;
    localparam [11:0] CORE_REGS  = 12'd2048;
    localparam [11:0] CORE_LDS   = 12'd2048;

    // -- Pick loop --------------------------------------------------------

    // A winner's counts drop one edge after its pick and its fit bit catches
    // up one edge later, so the last two winners are masked out.
    reg  [NUM_CORES-1:0]  fit;
    reg  [NUM_CORES-1:0]  winner_last;
    reg  [NUM_CORES-1:0]  winner_before;
    reg  [NUM_CORES-1:0]  upper;

    wire                  offer         = workgroup_valid & credit_available;
    wire [NUM_CORES-1:0]  request       = fit & ~winner_last & ~winner_before & {NUM_CORES{offer}};
    wire [NUM_CORES-1:0]  request_upper = request & upper;

    reg  [NUM_CORES-1:0]  spread_all;
    reg  [NUM_CORES-1:0]  spread_upper;
    reg  [NUM_CORES-1:0]  spread_last;
    integer               step;

    // Prefix ORs toward the higher cores, in log depth
    always @(*) begin
        spread_all   = request;
        spread_upper = request_upper;
        spread_last  = winner_last;
        for (step = 1; step < NUM_CORES; step = step * 2) begin
            spread_all   = spread_all   | (spread_all   << step);
            spread_upper = spread_upper | (spread_upper << step);
            spread_last  = spread_last  | (spread_last  << step);
        end
    end

    wire [NUM_CORES-1:0]  first_all   = request       & ~(spread_all   << 1);
    wire [NUM_CORES-1:0]  first_upper = request_upper & ~(spread_upper << 1);
    wire                  any_upper   = |request_upper;
    wire [NUM_CORES-1:0]  winner      = any_upper ? first_upper : first_all;

    assign dispatch = |request;

    genvar position;
    genvar core;
    generate
        for (position = 0; position < 7; position = position + 1) begin : index_bit
            wire [NUM_CORES-1:0] members;

            for (core = 0; core < NUM_CORES; core = core + 1) begin : member
                if ((core >> position) % 2 == 1) begin : set
                    assign members[core] = winner[core];
                end else begin : clear
                    assign members[core] = 1'b0;
                end
            end

            assign dispatch_core[position] = |members;
        end
    endgenerate

    // -- Winners and picked needs -----------------------------------------

    reg  [5:0]   picked_waves;
    reg  [11:0]  picked_regs;
    reg  [11:0]  picked_lds;

    always @(posedge clk) begin
        if (!rst_n) begin
            winner_last   <= {NUM_CORES{1'b0}};
            winner_before <= {NUM_CORES{1'b0}};
            upper         <= {NUM_CORES{1'b0}};
            picked_waves  <= 6'd0;
            picked_regs   <= 12'd0;
            picked_lds    <= 12'd0;
        end else begin
            winner_last   <= winner;
            winner_before <= winner_last;
            picked_waves  <= workgroup_waves;
            picked_regs   <= workgroup_regs;
            picked_lds    <= workgroup_lds;
            // Round-robin start, one pick behind
            if (|winner_last) begin
                upper <= spread_last << 1;
            end
        end
    end

    // -- Release register -------------------------------------------------

    reg  [NUM_CORES-1:0]  release_hit;
    reg  [5:0]            release_waves;
    reg  [11:0]           release_regs;
    reg  [11:0]           release_lds;

    always @(posedge clk) begin
        if (!rst_n) begin
            release_waves <= 6'd0;
            release_regs  <= 12'd0;
            release_lds   <= 12'd0;
        end else begin
            release_waves <= rel_waves;
            release_regs  <= rel_regs;
            release_lds   <= rel_lds;
        end
    end

    // -- Counts and fit bits ----------------------------------------------

    generate
        for (core = 0; core < NUM_CORES; core = core + 1) begin : core_entry
            localparam [6:0] NUMBER = core;

            wire         count_enable = winner_last[core] | release_hit[core] | ~rst_n;
            wire         count_clk;
            reg  [5:0]   free_waves;
            reg  [11:0]  free_regs;
            reg  [11:0]  free_lds;

            wire [5:0]   take_waves = winner_last[core] ? picked_waves : 6'd0;
            wire [11:0]  take_regs  = winner_last[core] ? picked_regs  : 12'd0;
            wire [11:0]  take_lds   = winner_last[core] ? picked_lds   : 12'd0;
            wire [5:0]   give_waves = release_hit[core] ? release_waves : 6'd0;
            wire [11:0]  give_regs  = release_hit[core] ? release_regs  : 12'd0;
            wire [11:0]  give_lds   = release_hit[core] ? release_lds   : 12'd0;

            always @(posedge clk) begin
                if (!rst_n) begin
                    release_hit[core] <= 1'b0;
                    fit[core]         <= 1'b0;
                end else begin
                    release_hit[core] <= rel_valid & (rel_core == NUMBER);
                    fit[core]         <= (free_waves >= fit_waves)
                                       & (free_regs  >= fit_regs)
                                       & (free_lds   >= fit_lds);
                end
            end

            // The counts move only with a pick or a release of this core, and
            // the gate also opens for the synchronous reset.
            hws_clock_gate u_count_gate (
                .clk         (clk),
                .enable      (count_enable),
                .test_enable (scan_en),
                .gated_clk   (count_clk)
            );

            always @(posedge count_clk) begin
                if (!rst_n) begin
                    free_waves <= CORE_WAVES;
                    free_regs  <= CORE_REGS;
                    free_lds   <= CORE_LDS;
                end else begin
                    free_waves <= free_waves - take_waves + give_waves;
                    free_regs  <= free_regs  - take_regs  + give_regs;
                    free_lds   <= free_lds   - take_lds   + give_lds;
                end
            end
        end
    endgenerate

endmodule
