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

    localparam GROUPS = NUM_CORES / 8;

    // -- Pick loop --------------------------------------------------------

    // A winner's counts drop one edge after its pick and its fit bit catches
    // up one edge later, so the last two winners are masked out. The masks
    // are applied where the request is registered, from this cycle's fit
    // compare, winner and last winner, so that the loop holds only the
    // two-level search.
    reg  [NUM_CORES-1:0]  request_all;
    reg  [NUM_CORES-1:0]  request_upper;
    reg  [NUM_CORES-1:0]  winner_last;
    reg  [NUM_CORES-1:0]  upper;
    reg                   last_valid;
    reg  [GROUPS-1:0]     last_group;
    reg  [2:0]            last_member;

    wire                  offer = workgroup_valid & credit_available;
    wire [NUM_CORES-1:0]  fit_next;
    wire [NUM_CORES-1:0]  winner;
    wire [NUM_CORES-1:0]  upper_next;

    // first request of each group of eight
    (* keep *) wire [GROUPS-1:0]     group_all;
    (* keep *) wire [GROUPS-1:0]     group_upper;
    (* keep *) wire [NUM_CORES-1:0]  first_all;
    (* keep *) wire [NUM_CORES-1:0]  first_upper;
    wire [3*GROUPS-1:0]   member_all;
    wire [3*GROUPS-1:0]   member_upper;

    function automatic [2:0] member_number (input [7:1] first);
        integer index;
        member_number = 3'd0;
        for (index = 1; index < 8; index = index + 1) begin
            member_number = member_number | (first[index] ? index[2:0] : 3'd0);
        end
    endfunction

    genvar group;
    genvar member;
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : group_search
            wire [7:0]   all_bits   = request_all[8*group +: 8];
            wire [7:0]   upper_bits = request_upper[8*group +: 8];
            wire [7:1]   pick_all   = first_all[8*group+1 +: 7];
            wire [7:1]   pick_upper = first_upper[8*group+1 +: 7];

            (* keep *) wire [1:0] all_half;
            (* keep *) wire [1:0] upper_half;
            wire [7:0]   all_below;
            wire [7:0]   upper_below;

            assign all_half   = {|all_bits[7:4],   |all_bits[3:0]};
            assign upper_half = {|upper_bits[7:4], |upper_bits[3:0]};

            assign group_all[group]   = |all_half;
            assign group_upper[group] = |upper_half;

            assign all_below[0]   = 1'b0;
            assign upper_below[0] = 1'b0;

            for (member = 1; member < 8; member = member + 1) begin : member_flag
                if (member < 4) begin : low_half
                    assign all_below[member]   = |all_bits[0 +: member];
                    assign upper_below[member] = |upper_bits[0 +: member];
                end else if (member == 4) begin : half
                    assign all_below[member]   = all_half[0];
                    assign upper_below[member] = upper_half[0];
                end else begin : high_half
                    assign all_below[member]   = all_half[0]   | |all_bits[4 +: member-4];
                    assign upper_below[member] = upper_half[0] | |upper_bits[4 +: member-4];
                end
            end

            assign first_all[8*group +: 8]   = all_bits   & ~all_below;
            assign first_upper[8*group +: 8] = upper_bits & ~upper_below;

            assign member_all[3*group +: 3]   = member_number(pick_all);
            assign member_upper[3*group +: 3] = member_number(pick_upper);
        end
    endgenerate

    // first group, upper cores before all
    wire                  take_upper = |group_upper;
    (* keep *) wire [GROUPS-1:0]     chosen_all;
    (* keep *) wire [GROUPS-1:0]     chosen_upper;
    wire [GROUPS-1:0]     last_below;
    wire [3*GROUPS-1:0]   chosen_member;
    wire [7:0]            members_above_last;

    assign members_above_last[0] = 1'b0;

    generate
        for (member = 1; member < 8; member = member + 1) begin : member_above
            assign members_above_last[member] = (last_member < member);
        end

        for (group = 0; group < GROUPS; group = group + 1) begin : group_pick
            wire all_below;
            wire upper_below;

            if (group == 0) begin : lowest
                assign all_below         = 1'b0;
                assign upper_below       = 1'b0;
                assign last_below[group] = 1'b0;
            end else if (group <= 4) begin : low_half
                assign all_below         = |group_all[0 +: group];
                assign upper_below       = |group_upper[0 +: group];
                assign last_below[group] = |last_group[0 +: group];
            end else begin : high_half
                assign all_below         = |group_all[3:0]   | |group_all[4 +: group-4];
                assign upper_below       = |group_upper[3:0] | |group_upper[4 +: group-4];
                assign last_below[group] = |last_group[3:0]  | |last_group[4 +: group-4];
            end

            assign chosen_upper[group] = offer & group_upper[group] & ~upper_below;
            assign chosen_all[group]   = offer & ~take_upper & group_all[group] & ~all_below;

            assign chosen_member[3*group +: 3] = ({3{chosen_upper[group]}} & member_upper[3*group +: 3])
                                               | ({3{chosen_all[group]}}   & member_all[3*group +: 3]);

            for (member = 0; member < 8; member = member + 1) begin : member_pick
                localparam CORE = 8 * group + member;

                assign winner[CORE]     = (chosen_upper[group] & first_upper[CORE])
                                        | (chosen_all[group]   & first_all[CORE]);
                assign upper_next[CORE] = last_valid ? (last_below[group] | (last_group[group] & members_above_last[member]))
                                                     : upper[CORE];
            end
        end
    endgenerate

    assign dispatch = offer & |group_all;

    // core number from the group and member indices
    genvar position;
    generate
        for (position = 0; position < 3; position = position + 1) begin : member_bit
            wire [GROUPS-1:0] members;

            for (group = 0; group < GROUPS; group = group + 1) begin : member_group
                assign members[group] = chosen_member[3*group+position];
            end

            assign dispatch_core[position] = |members;
        end

        for (position = 3; position < 7; position = position + 1) begin : group_bit
            wire [GROUPS-1:0] groups;

            for (group = 0; group < GROUPS; group = group + 1) begin : group_member
                if ((group >> (position - 3)) % 2 == 1) begin : set
                    assign groups[group] = chosen_upper[group] | chosen_all[group];
                end else begin : clear
                    assign groups[group] = 1'b0;
                end
            end

            assign dispatch_core[position] = |groups;
        end
    endgenerate

    // -- Winners and picked needs -----------------------------------------

    reg  [5:0]   picked_waves;
    reg  [11:0]  picked_regs;
    reg  [11:0]  picked_lds;

    always @(posedge clk) begin
        if (!rst_n) begin
            request_all   <= {NUM_CORES{1'b0}};
            request_upper <= {NUM_CORES{1'b0}};
            winner_last   <= {NUM_CORES{1'b0}};
            upper         <= {NUM_CORES{1'b0}};
            last_valid    <= 1'b0;
            picked_waves  <= 6'd0;
            picked_regs   <= 12'd0;
            picked_lds    <= 12'd0;
        end else begin
            request_all   <= fit_next & ~winner & ~winner_last;
            request_upper <= fit_next & ~winner & ~winner_last & upper_next;
            winner_last   <= winner;
            // Round-robin start, one pick behind
            upper         <= upper_next;
            last_valid    <= dispatch;
            picked_waves  <= workgroup_waves;
            picked_regs   <= workgroup_regs;
            picked_lds    <= workgroup_lds;
        end
    end

    // The last winner's group and member set the round-robin start. They
    // are read only while last_valid is set, so they take no reset.
    always @(posedge clk) begin
        last_group  <= chosen_upper | chosen_all;
        last_member <= dispatch_core[2:0];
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

    genvar core;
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

            assign fit_next[core] = (free_waves >= fit_waves)
                                  & (free_regs  >= fit_regs)
                                  & (free_lds   >= fit_lds);

            always @(posedge clk) begin
                if (!rst_n) begin
                    release_hit[core] <= 1'b0;
                end else begin
                    release_hit[core] <= rel_valid & (rel_core == NUMBER);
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
