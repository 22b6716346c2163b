// ------------------------------------------------------------------
// hws_qsched.v  Queue state, fetch arbiter, fences and wakes
// ------------------------------------------------------------------

module hws_qsched (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,

    // write indices from the doorbells
    input  wire [64*13-1:0] db_write_index,

    // fetch requests
    output wire             fetch_valid,
    input  wire             fetch_ready,
    output wire [5:0]       fetch_queue,
    output wire [12:0]      fetch_index,
    output wire [47:6]      fetch_addr,

    // queue context reads
    output wire             ctx_fetch_req,
    output wire [5:0]       ctx_fetch_queue,
    input  wire             ctx_fetch_gnt,
    input  wire             ctx_fetch_rvalid,
    output reg              ctx_recheck_req,
    output reg  [5:0]       ctx_recheck_queue,
    input  wire             ctx_recheck_gnt,
    input  wire             ctx_recheck_rvalid,
    input  wire [63:0]      ctx_recheck_wait,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [255:0]     qctx_rd_row,
    /* verilator lint_on UNUSEDSIGNAL */

    // queue state to the parser
    output wire [63:0]      queue_blocked,
    output wire [63:0]      queue_stopped,
    output wire [63:0]      queue_skip,

    // packet outcome from the parser
    input  wire             parse_done,
    input  wire [5:0]       parse_queue,
    input  wire [12:0]      parse_index,
    input  wire [1:0]       parse_outcome,
    input  wire [2:0]       parse_error,
    input  wire [6:0]       parse_slot,
    input  wire             hold_pending_valid,
    input  wire [5:0]       hold_pending_queue,

    // parser fence checks
    input  wire             parser_chk_valid,
    input  wire             parser_chk_ready,
    input  wire [8:0]       parser_chk_event,
    input  wire [5:0]       parser_chk_tag,
    input  wire             fence_met,
    input  wire             fence_unmet,
    input  wire [63:0]      fence_wait_value,

    // re-checks
    output reg              sched_chk_valid,
    input  wire             sched_chk_ready,
    output reg  [8:0]       sched_chk_event,
    output wire [5:0]       sched_chk_tag,
    input  wire             sched_chk_rvalid,
    input  wire [5:0]       sched_chk_rtag,
    input  wire [63:0]      sched_chk_rvalue,

    // event increment announced by retire
    input  wire             inc_valid,
    input  wire             inc_ready,
    input  wire [8:0]       inc_event,

    // wake broadcast
    input  wire             wake_valid,
    input  wire [8:0]       wake_event,
    input  wire [63:0]      wake_value,

    // retire
    input  wire [63:0]      queue_unretired,
    input  wire             wr_error_valid,
    input  wire [5:0]       wr_error_queue,
    output wire [63:0]      fence_wb_enable,

    // kernel launch
    input  wire             parse_launch_valid,
    input  wire [6:0]       parse_launch_slot,
    output wire             parse_launch_ready,
    output wire             launch_valid,
    input  wire             launch_ready,
    output wire [6:0]       launch_slot,

    // configuration
    input  wire [5:0]       cfg_queue,
    input  wire             cfg_ctrl_we,
    input  wire [1:0]       cfg_ctrl_wdata,
    output reg  [1:0]       q_ctrl_rdata,
    output reg  [63:0]      q_status_rdata,
    output reg              q_ring_allowed
);

    localparam OUTCOME_HOLD   = 2'd1;
    localparam OUTCOME_REWIND = 2'd2;
    localparam OUTCOME_STALE  = 2'd3;

    localparam ERROR_WRITE = 3'd5;

    localparam WATCH_ENTRIES = 4;

    genvar g;

    // ------------------------------------------------------------------
    // Priority and encoding functions
    // ------------------------------------------------------------------
    // The searches, compares and carries below are built from groups of
    // four or eight, because at this period synthesis maps a flat priority,
    // compare or carry as a chain.
    function [7:0] first_one_8;
        input [7:0] value;
        integer k;
        begin
            for (k = 0; k < 8; k = k + 1) begin
                first_one_8[k] = value[k] & ~|(value & ((8'd1 << k) - 8'd1));
            end
        end
    endfunction

    function [2:0] encode_8;
        input [7:0] onehot;
        begin
            encode_8[0] = |(onehot & 8'b1010_1010);
            encode_8[1] = |(onehot & 8'b1100_1100);
            encode_8[2] = |(onehot & 8'b1111_0000);
        end
    endfunction

    function [7:0] group_any_64;
        input [63:0] value;
        begin
            group_any_64 = {|value[63:56], |value[55:48], |value[47:40], |value[39:32],
                            |value[31:24], |value[23:16], |value[15:8],  |value[7:0]};
        end
    endfunction

    function [5:0] encode_64;
        input [63:0] onehot;
        reg   [2:0]  member;
        integer group;
        begin
            member = 3'd0;
            for (group = 0; group < 8; group = group + 1) begin
                member = member | encode_8(onehot[8*group +: 8]);
            end
            encode_64 = {encode_8(group_any_64(onehot)), member};
        end
    endfunction

    // greater and equal flags of four parts combined, highest part first
    function [1:0] compare_16_flags;
        input [3:0] greater;
        input [3:0] equal;
        begin
            compare_16_flags[1] = greater[3]
                                | (equal[3] & greater[2])
                                | (equal[3] & equal[2] & greater[1])
                                | (equal[3] & equal[2] & equal[1] & greater[0]);
            compare_16_flags[0] = &equal;
        end
    endfunction

    function at_least_parts;
        input [1:0] part_3;
        input [1:0] part_2;
        input [1:0] part_1;
        input [1:0] part_0;
        reg   [1:0] whole;
        begin
            whole          = compare_16_flags({part_3[1], part_2[1], part_1[1], part_0[1]},
                                              {part_3[0], part_2[0], part_1[0], part_0[0]});
            at_least_parts = whole[1] | whole[0];
        end
    endfunction

    function [63:0] above_64;
        input [5:0] position;
        integer bit_index;
        begin
            for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin
                above_64[bit_index] = bit_index > position;
            end
        end
    endfunction

    function [3:0] first_one_4;
        input [3:0] value;
        begin
            first_one_4[0] = value[0];
            first_one_4[1] = value[1] & ~value[0];
            first_one_4[2] = value[2] & ~|value[1:0];
            first_one_4[3] = value[3] & ~|value[2:0];
        end
    endfunction

    // ------------------------------------------------------------------
    // Per-queue state
    // ------------------------------------------------------------------
    wire [63:0]      enabled;
    wire [63:0]      wb_enabled;
    wire [64*3-1:0]  error_code;
    wire [64*13-1:0] read_index;
    wire [64*2-1:0]  in_flight;
    reg  [63:0]      pending;
    wire [63:0]      skip;
    reg  [63:0]      blocked;
    wire [64*9-1:0]  wait_event;
    reg  [63:0]      woken;
    reg  [63:0]      drain;
    reg  [63:0]      after_fence;
    reg  [63:0]      held;
    wire [64*7-1:0]  held_slot;

    wire [63:0]      error_any;
    wire [63:0]      in_flight_zero;
    wire [63:0]      in_flight_one;
    wire [63:0]      in_flight_two;
    wire [63:0]      wait_match;
    wire [63:0]      inc_match;

    generate
        for (g = 0; g < 64; g = g + 1) begin : queue_flags
            assign error_any[g]      = |error_code[3*g +: 3];
            assign in_flight_zero[g] = in_flight[2*g +: 2] == 2'd0;
            assign in_flight_one[g]  = in_flight[2*g +: 2] == 2'd1;
            assign in_flight_two[g]  = in_flight[2*g +: 2] == 2'd2;
            assign wait_match[g]     = wait_event[9*g +: 9] == wake_event;
            assign inc_match[g]      = wait_event[9*g +: 9] == inc_event;
        end
    endgenerate

    assign queue_blocked   = blocked;
    assign queue_stopped   = ~enabled | error_any;
    assign queue_skip      = skip;
    assign fence_wb_enable = wb_enabled;

    // ------------------------------------------------------------------
    // Events decoded per queue
    // ------------------------------------------------------------------
    wire [63:0]  parse_select  = parse_done ? (64'd1 << parse_queue) : 64'd0;
    wire [63:0]  rewind_hit    = (parse_outcome == OUTCOME_REWIND) ? parse_select : 64'd0;
    wire [63:0]  stale_hit     = (parse_outcome == OUTCOME_STALE)  ? parse_select : 64'd0;
    wire [63:0]  hold_hit      = (parse_outcome == OUTCOME_HOLD)   ? parse_select : 64'd0;
    wire         parse_failed  = parse_error != 3'd0;

    wire         check_take    = parser_chk_valid & parser_chk_ready;
    wire [63:0]  check_hit     = check_take ? (64'd1 << parser_chk_tag) : 64'd0;
    wire         recheck_issue = sched_chk_valid & sched_chk_ready;
    wire [63:0]  recheck_hit   = recheck_issue ? (64'd1 << sched_chk_tag) : 64'd0;

    wire [63:0]  ctrl_hit      = cfg_ctrl_we ? (64'd1 << cfg_queue) : 64'd0;
    wire [63:0]  error_clear   = ctrl_hit & {64{~cfg_ctrl_wdata[0]}};
    wire [63:0]  error_free    = ~error_any | error_clear;
    wire [63:0]  write_failed  = wr_error_valid ? (64'd1 << wr_error_queue) : 64'd0;

    // ------------------------------------------------------------------
    // Fetch arbiter
    // ------------------------------------------------------------------
    // The round robin only loads the choice. The queue state changes when the
    // choice moves on to the queue context read. pending trails the read
    // index by a cycle, so a queue also sits out the cycle after its commit.
    reg          choice_valid;
    reg  [63:0]  choice_onehot;
    reg          pick_valid;
    reg          pick_fresh;
    reg  [5:0]   pick_queue;
    reg  [12:0]  pick_index;
    reg  [63:0]  pick_mask;

    wire [63:0]  choice_select = choice_valid ? choice_onehot : 64'd0;
    wire [63:0]  recent_pick   = choice_select | (pick_fresh ? (64'd1 << pick_queue) : 64'd0);
    // A queue with a held kernel fetches nothing more until that kernel is
    // launched, because a second hold would overwrite the held slot.
    wire [63:0]  fetch_allowed = (blocked & after_fence) | (~blocked & ~drain);
    wire [63:0]  eligible      = enabled & ~error_any & pending & ~in_flight_two & fetch_allowed
                               & ~held & ~recent_pick;

    wire [63:0]  eligible_above = eligible & pick_mask;

    // first eligible queue above the last pick, else the first of all, by
    // groups of eight
    (* keep *) wire [7:0]  above_group_any;
    (* keep *) wire [7:0]  all_group_any;
    (* keep *) wire [7:0]  above_group;
    (* keep *) wire [7:0]  all_group;
    (* keep *) wire [63:0] above_member;
    (* keep *) wire [63:0] all_member;
    wire [63:0]  choice_next;

    assign above_group_any = group_any_64(eligible_above);
    assign all_group_any   = group_any_64(eligible);
    assign above_group     = first_one_8(above_group_any);
    assign all_group       = first_one_8(all_group_any);

    generate
        for (g = 0; g < 8; g = g + 1) begin : choice_search
            assign above_member[8*g +: 8] = first_one_8(eligible_above[8*g +: 8]);
            assign all_member[8*g +: 8]   = first_one_8(eligible[8*g +: 8]);
            assign choice_next[8*g +: 8]  = |above_group_any ? above_member[8*g +: 8] & {8{above_group[g]}}
                                                             : all_member[8*g +: 8] & {8{all_group[g]}};
        end
    endgenerate
    wire         commit         = choice_valid & (~pick_valid | ctx_fetch_gnt);
    wire         choose         = |eligible & (~choice_valid | commit);
    wire [63:0]  commit_hit     = commit ? choice_onehot : 64'd0;

    reg  [12:0]  choice_index;
    wire         pick_clk;

    always @(*) begin : choice_mux
        integer q;
        choice_index = 13'd0;
        for (q = 0; q < 64; q = q + 1) begin
            choice_index = choice_index | (read_index[13*q +: 13] & {13{choice_onehot[q]}});
        end
    end

    // next read index, the carries formed from kept groups of four bits
    (* keep *) wire [3:0] index_group_ones;
    wire [15:0]  index_padded = {3'd0, choice_index};
    wire [12:0]  choice_carry;

    generate
        for (g = 0; g < 4; g = g + 1) begin : index_group
            assign index_group_ones[g] = &index_padded[4*g +: 4];
        end
        for (g = 0; g < 13; g = g + 1) begin : index_bit
            assign choice_carry[g] = &(index_group_ones | ~((4'd1 << (g / 4)) - 4'd1))
                                   & &(index_padded[4*(g / 4) +: 4] | ~((4'd1 << (g % 4)) - 4'd1));
        end
    endgenerate

    wire [12:0]  choice_index_next = choice_index ^ choice_carry;

    // ------------------------------------------------------------------
    // Ring address pipeline
    // ------------------------------------------------------------------
    // A queue context read returns its row two edges after the grant. The
    // address is added in two parts on the next two edges. Reads are granted
    // only while the output queue has room for every result. Only the valid
    // bits take a reset, because each data register is read only behind the
    // valid bit of its stage.
    reg          read_first_valid;
    reg  [5:0]   read_first_queue;
    reg  [12:0]  read_first_index;
    reg          read_second_valid;
    reg  [5:0]   read_second_queue;
    reg  [12:0]  read_second_index;
    reg          read_third_valid;
    reg  [5:0]   read_third_queue;
    reg  [12:0]  read_third_index;
    reg  [29:0]  read_third_base;
    reg  [12:0]  read_third_low;

    reg          out_valid;
    reg  [5:0]   out_queue;
    reg  [12:0]  out_index;
    reg  [41:0]  out_addr;
    reg          spare_valid;
    reg  [5:0]   spare_queue;
    reg  [12:0]  spare_index;
    reg  [41:0]  spare_addr;

    wire [2:0]   reads_owed = {2'd0, read_first_valid} + {2'd0, read_second_valid}
                            + {2'd0, read_third_valid} + {2'd0, out_valid} + {2'd0, spare_valid};

    // A request of a queue that has stopped is dropped wherever it waits:
    // in the pick register, at the output or in the spare. One is dropped a
    // cycle, oldest first. The pick's flag is registered and trails the stop
    // by a cycle, so a pick granted in that cycle is dropped at the output.
    reg          pick_dead;

    assign ctx_fetch_req   = pick_valid & ~pick_dead & (reads_owed < 3'd2);
    assign ctx_fetch_queue = pick_queue;

    wire [41:0]  ring_base = qctx_rd_row[41:0];
    wire [3:0]   ring_log2 = qctx_rd_row[45:42];
    reg  [11:0]  ring_mask;

    always @(*) begin : ring_mask_decode
        integer k;
        for (k = 0; k < 12; k = k + 1) begin
            ring_mask[k] = k < ring_log2;
        end
    end

    wire [12:0]  ring_low    = {1'b0, ring_base[11:0]} + {1'b0, read_second_index[11:0] & ring_mask};
    // upper address: the ring base plus the low part's carry, with the
    // carry into each bit formed from kept group terms of five bits
    (* keep *) wire [5:0] base_group_ones;
    (* keep *) wire [5:0] base_group_carry;
    wire [29:0]  base_carry;

    generate
        for (g = 0; g < 6; g = g + 1) begin : base_group
            assign base_group_ones[g]  = &read_third_base[5*g +: 5];
            assign base_group_carry[g] = read_third_low[12]
                                       & &(base_group_ones | ~((6'd1 << g) - 6'd1));
        end
        for (g = 0; g < 30; g = g + 1) begin : base_bit
            assign base_carry[g] = base_group_carry[g / 5]
                                 & &(read_third_base[5*(g / 5) +: 5] | ~((5'd1 << (g % 5)) - 5'd1));
        end
    endgenerate

    wire [29:0]  packet_high = read_third_base ^ base_carry;
    wire [41:0]  packet_addr = {packet_high, read_third_low[11:0]};
    wire         push        = read_third_valid;

    // No drop in a cycle of a parser rewind, so the two share one index.
    wire         drop_allowed = ~(parse_done & (parse_outcome == OUTCOME_REWIND));
    wire         out_dead    = queue_stopped[out_queue];
    wire         spare_dead  = queue_stopped[spare_queue];
    wire         drop_out    = out_valid & out_dead & drop_allowed;
    wire         drop_spare  = spare_valid & spare_dead & drop_allowed & ~drop_out;
    wire         drop_pick   = pick_valid & pick_dead & drop_allowed & ~drop_out & ~drop_spare;
    wire         pop         = (out_valid & ~out_dead & fetch_ready) | drop_out;
    wire         spare_keep  = spare_valid & ~drop_spare;

    assign fetch_valid = out_valid & ~out_dead;
    assign fetch_queue = out_queue;
    assign fetch_index = out_index;
    assign fetch_addr  = out_addr;

    always @(posedge clk) begin
        if (!rst_n) begin
            choice_valid      <= 1'b0;
            choice_onehot     <= 64'd0;
            pick_valid        <= 1'b0;
            pick_dead         <= 1'b0;
            pick_fresh        <= 1'b0;
            pick_mask         <= 64'd0;
            read_first_valid  <= 1'b0;
            read_second_valid <= 1'b0;
            read_third_valid  <= 1'b0;
        end else begin
            if (choose) begin
                choice_valid  <= 1'b1;
                choice_onehot <= choice_next;
            end else if (commit) begin
                choice_valid <= 1'b0;
            end
            pick_fresh <= commit;
            pick_mask  <= above_64(pick_queue);
            if (commit) begin
                pick_valid <= 1'b1;
            end else if (ctx_fetch_gnt || drop_pick) begin
                pick_valid <= 1'b0;
            end
            pick_dead <= commit ? |(choice_onehot & queue_stopped) : queue_stopped[pick_queue];
            read_first_valid  <= ctx_fetch_gnt;
            read_second_valid <= read_first_valid;
            read_third_valid  <= read_second_valid & ctx_fetch_rvalid;
        end
    end

    always @(posedge clk) begin
        read_first_queue  <= pick_queue;
        read_first_index  <= pick_index;
        read_second_queue <= read_first_queue;
        read_second_index <= read_first_index;
        read_third_queue  <= read_second_queue;
        read_third_index  <= read_second_index;
        read_third_base   <= ring_base[41:12];
        read_third_low    <= ring_low;
    end

    // pick_queue keeps its reset because pick_mask loads from it on every
    // edge and the mask is read without a valid bit.
    hws_clock_gate u_pick_gate (
        .clk         (clk),
        .enable      (commit | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (pick_clk)
    );

    always @(posedge pick_clk) begin
        if (!rst_n) begin
            pick_queue <= 6'd0;
        end else begin
            pick_queue <= encode_64(choice_onehot);
        end
    end

    always @(posedge pick_clk) begin
        pick_index <= choice_index;
    end

    // output and spare registers
    wire         out_load       = pop | (push & ~out_valid);
    wire         out_from_spare = pop & spare_keep;
    wire         out_clk;
    wire         spare_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid   <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            if (pop) begin
                if (spare_keep) begin
                    spare_valid <= push;
                end else begin
                    out_valid   <= push;
                    spare_valid <= 1'b0;
                end
            end else if (drop_spare) begin
                spare_valid <= push;
            end else if (push) begin
                if (out_valid) begin
                    spare_valid <= 1'b1;
                end else begin
                    out_valid <= 1'b1;
                end
            end
        end
    end

    hws_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (out_load),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk) begin
        if (out_from_spare) begin
            out_queue <= spare_queue;
            out_index <= spare_index;
            out_addr  <= spare_addr;
        end else begin
            out_queue <= read_third_queue;
            out_index <= read_third_index;
            out_addr  <= packet_addr;
        end
    end

    hws_clock_gate u_spare_gate (
        .clk         (clk),
        .enable      (push),
        .test_enable (scan_en),
        .gated_clk   (spare_clk)
    );

    always @(posedge spare_clk) begin
        spare_queue <= read_third_queue;
        spare_index <= read_third_index;
        spare_addr  <= packet_addr;
    end

    // dropped request
    // A queue has at most two packets in flight. The other one is older
    // than the dropped one unless it waits behind it in this pipeline. A
    // drop rewinds the read index to its packet, except behind an earlier
    // rewind (skip set, nothing older in flight), where it only clears skip.
    // Each source's flags are formed from its own queue number, so that the
    // drop choice meets them only at the last multiplexer.
    wire         drop_valid   = drop_out | drop_spare | drop_pick;
    wire [12:0]  drop_index   = drop_out ? out_index : drop_spare ? spare_index : pick_index;

    wire         pick_has_out = pick_valid & (pick_queue == out_queue);
    wire         pick_has_spare = pick_valid & (pick_queue == spare_queue);
    wire         stage_has_out = (read_first_valid  & (read_first_queue  == out_queue))
                               | (read_second_valid & (read_second_queue == out_queue))
                               | (read_third_valid  & (read_third_queue  == out_queue));
    wire         stage_has_spare = (read_first_valid  & (read_first_queue  == spare_queue))
                                 | (read_second_valid & (read_second_queue == spare_queue))
                                 | (read_third_valid  & (read_third_queue  == spare_queue));
    wire         out_older    = in_flight_two[out_queue]
                              & ~((spare_valid & (spare_queue == out_queue)) | stage_has_out | pick_has_out);
    wire         spare_older  = in_flight_two[spare_queue] & ~(stage_has_spare | pick_has_spare);
    wire         pick_older   = in_flight_two[pick_queue];
    wire         out_stale    = skip[out_queue] & ~out_older;
    wire         spare_stale  = skip[spare_queue] & ~spare_older;
    wire         pick_stale   = skip[pick_queue] & ~pick_older;
    wire         out_younger  = in_flight_two[out_queue] & ~out_older;
    wire         spare_younger = in_flight_two[spare_queue] & ~spare_older;

    wire         drop_older   = drop_out ? out_older   : drop_spare ? spare_older   : pick_older;
    wire         drop_younger = drop_out ? out_younger : drop_spare ? spare_younger : 1'b0;
    wire         drop_stale   = drop_out ? out_stale   : drop_spare ? spare_stale   : pick_stale;
    wire [63:0]  drop_hit     = drop_out   ? (64'd1 << out_queue)
                              : drop_spare ? (64'd1 << spare_queue)
                              : drop_pick  ? (64'd1 << pick_queue)
                              :              64'd0;
    wire [63:0]  drop_rewind  = drop_stale ? 64'd0 : drop_hit;
    wire [12:0]  rewind_index = drop_valid ? drop_index : parse_index;

    // ------------------------------------------------------------------
    // Fence check in flight from the parser
    // ------------------------------------------------------------------
    reg          checking_valid;
    reg  [5:0]   checking_queue;
    reg  [8:0]   checking_event;
    wire         checking_clk;

    wire [63:0]  checking_select = checking_valid ? (64'd1 << checking_queue) : 64'd0;
    wire [63:0]  met_hit         = fence_met ? checking_select : 64'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            checking_valid <= 1'b0;
        end else begin
            if (check_take) begin
                checking_valid <= 1'b1;
            end else if (fence_met | fence_unmet) begin
                checking_valid <= 1'b0;
            end
        end
    end

    hws_clock_gate u_checking_gate (
        .clk         (clk),
        .enable      (check_take),
        .test_enable (scan_en),
        .gated_clk   (checking_clk)
    );

    always @(posedge checking_clk) begin
        checking_queue <= parser_chk_tag;
        checking_event <= parser_chk_event;
    end

    // ------------------------------------------------------------------
    // Watch list
    // ------------------------------------------------------------------
    // The wait values of unmet fences that found a free entry are kept in
    // flops, so a wake is compared on the cycle it arrives and the held
    // kernel is launched on the next edge, without reading the queue context.
    // Every other blocked queue is woken and re-checked through the queue
    // context.
    reg  [WATCH_ENTRIES-1:0]    watch_valid;
    wire [WATCH_ENTRIES*6-1:0]  watch_queue;
    wire [WATCH_ENTRIES*9-1:0]  watch_event;
    wire [WATCH_ENTRIES*64-1:0] watch_value;
    reg  [WATCH_ENTRIES-1:0]    watch_held;
    reg  [WATCH_ENTRIES-1:0]    watch_prior;
    wire [WATCH_ENTRIES*7-1:0]  watch_slot;

    wire [WATCH_ENTRIES-1:0]    watch_hit;
    wire [WATCH_ENTRIES-1:0]    watch_hold_hit;
    wire [63:0]                 watch_select [0:WATCH_ENTRIES-1];

    generate
        for (g = 0; g < WATCH_ENTRIES; g = g + 1) begin : watch_compare
            (* keep *) wire [15:0] greater;
            (* keep *) wire [15:0] equal;
            (* keep *) wire [1:0]  quarter [0:3];
            genvar n;

            for (n = 0; n < 16; n = n + 1) begin : nibble
                assign greater[n] = wake_value[4*n +: 4] > watch_value[64*g + 4*n +: 4];
                assign equal[n]   = wake_value[4*n +: 4] == watch_value[64*g + 4*n +: 4];
            end
            for (n = 0; n < 4; n = n + 1) begin : part
                assign quarter[n] = compare_16_flags(greater[4*n +: 4], equal[4*n +: 4]);
            end

            assign watch_hit[g] = watch_valid[g] & wake_valid
                                & (watch_event[9*g +: 9] == wake_event)
                                & at_least_parts(quarter[3], quarter[2], quarter[1], quarter[0]);
            assign watch_hold_hit[g] = watch_valid[g] & parse_done
                                     & (parse_outcome == OUTCOME_HOLD)
                                     & (watch_queue[6*g +: 6] == parse_queue);
            assign watch_select[g] = watch_valid[g] ? (64'd1 << watch_queue[6*g +: 6]) : 64'd0;
        end
    endgenerate

    wire [WATCH_ENTRIES-1:0] watch_launch = first_one_4(watch_hit & watch_held);
    wire         watch_launch_any = |watch_launch;

    reg  [63:0]  watched;
    reg  [63:0]  watch_unblock;
    reg  [63:0]  watch_release;
    reg  [6:0]   watch_launch_slot;

    always @(*) begin : watch_collect
        integer k;
        watch_unblock     = 64'd0;
        watch_release     = 64'd0;
        watch_launch_slot = 7'd0;
        for (k = 0; k < WATCH_ENTRIES; k = k + 1) begin
            if (watch_hit[k]) begin
                watch_unblock = watch_unblock | watch_select[k];
            end
            if (watch_launch[k]) begin
                watch_release     = watch_release | watch_select[k];
                watch_launch_slot = watch_launch_slot | watch_slot[7*k +: 7];
            end
        end
    end

    // An entry is taken only if no wake has reached the queue since its
    // check was issued, because such a wake must be followed by a re-check.
    wire         checking_woken = |(woken & checking_select)
                                | (wake_valid & (wake_event == checking_event));
    wire         watch_take     = fence_unmet & checking_valid & ~checking_woken & ~&watch_valid;

    // A kernel held before the entry is taken keeps its slot in the queue
    // state, so the entry only notes that the queue holds one.
    wire         checking_holds = |((held | hold_hit) & checking_select);
    wire [WATCH_ENTRIES-1:0] watch_free = first_one_4(~watch_valid);

    // The watched queues are kept as a mask beside the entries rather than
    // decoded from them, set on the take and cleared on the entry's hit.
    always @(posedge clk) begin
        if (!rst_n) begin
            watched <= 64'd0;
        end else begin
            watched <= (watched & ~watch_unblock) | (watch_take ? checking_select : 64'd0);
        end
    end

    always @(posedge clk) begin : watch_update
        integer k;
        if (!rst_n) begin
            watch_valid <= {WATCH_ENTRIES{1'b0}};
            watch_held  <= {WATCH_ENTRIES{1'b0}};
            watch_prior <= {WATCH_ENTRIES{1'b0}};
        end else begin
            for (k = 0; k < WATCH_ENTRIES; k = k + 1) begin
                if (watch_take && watch_free[k]) begin
                    watch_valid[k] <= 1'b1;
                    watch_held[k]  <= 1'b0;
                    watch_prior[k] <= checking_holds;
                end else begin
                    if (watch_hit[k]) begin
                        watch_valid[k] <= 1'b0;
                    end
                    if (watch_hold_hit[k]) begin
                        watch_held[k] <= 1'b1;
                    end
                end
            end
        end
    end

    // The take gate opens on any unmet fence, a superset of watch_take, to
    // keep the wake compare out of the enable. It opens only for a free
    // entry, whose data no reader takes until watch_take sets its valid bit.
    generate
        for (g = 0; g < WATCH_ENTRIES; g = g + 1) begin : watch_entry
            wire         take_clk;
            wire         slot_clk;
            reg  [5:0]   entry_queue;
            reg  [8:0]   entry_event;
            reg  [63:0]  entry_value;
            reg  [6:0]   entry_slot;

            hws_clock_gate u_take_gate (
                .clk         (clk),
                .enable      (fence_unmet & watch_free[g]),
                .test_enable (scan_en),
                .gated_clk   (take_clk)
            );

            hws_clock_gate u_slot_gate (
                .clk         (clk),
                .enable      (watch_hold_hit[g]),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge take_clk) begin
                entry_queue <= checking_queue;
                entry_event <= checking_event;
                entry_value <= fence_wait_value;
            end

            always @(posedge slot_clk) begin
                entry_slot <= parse_slot;
            end

            assign watch_queue[6*g +: 6]   = entry_queue;
            assign watch_event[9*g +: 9]   = entry_event;
            assign watch_value[64*g +: 64] = entry_value;
            assign watch_slot[7*g +: 7]    = entry_slot;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Re-checks
    // ------------------------------------------------------------------
    // One at a time, with the wait value from the queue context. A woken
    // queue takes the event value from its bank. A blocked queue off the
    // watch list whose event retire announces is checked at once against
    // the broadcast of that increment, so its read of the queue context is
    // under way before the broadcast. The compare is registered as each
    // operand arrives, and the apply edge only unblocks the queue and loads
    // the launch register.
    reg          recheck_busy;
    reg          recheck_fast;
    reg          recheck_new;
    reg          recheck_chk_waiting;
    reg          recheck_have_wait;
    reg          recheck_have_value;
    reg          recheck_met;
    reg          recheck_held;
    reg  [6:0]   recheck_slot;
    reg  [63:0]  recheck_wait;
    reg  [63:0]  recheck_value;
    reg  [63:0]  recheck_mask;
    wire         recheck_clk;
    wire         recheck_event_clk;
    wire         recheck_held_clk;
    wire         recheck_wait_clk;
    wire         recheck_value_clk;

    // woken queues, round robin
    wire [63:0]  recheck_candidates = woken & blocked & ~watched & ~checking_select;
    wire [63:0]  recheck_above      = recheck_candidates & recheck_mask;

    // A queue is taken on the announcement only if its wait value is
    // already in the queue context, so a queue whose check is in flight
    // is left to the woken re-check. A woken queue goes there as well.
    wire         inc_take           = inc_valid & inc_ready;
    wire [63:0]  fast_candidates    = inc_match & blocked & ~watched & ~woken & ~checking_select;

    // first of each vector by groups of eight: woken queues above the last
    // re-check, all woken queues, and the announced event's queues
    wire [63:0]  search_value [0:2];
    (* keep *) wire [7:0] search_group_any [0:2];
    (* keep *) wire [7:0] search_group [0:2];
    wire [5:0]   search_index [0:2];

    assign search_value[0] = recheck_above;
    assign search_value[1] = recheck_candidates;
    assign search_value[2] = fast_candidates;

    generate
        for (g = 0; g < 3; g = g + 1) begin : search
            (* keep *) wire [8*3-1:0] member;
            reg  [2:0]   member_index;
            genvar k;

            assign search_group_any[g] = group_any_64(search_value[g]);
            assign search_group[g]     = first_one_8(search_group_any[g]);

            for (k = 0; k < 8; k = k + 1) begin : group
                assign member[3*k +: 3] = encode_8(first_one_8(search_value[g][8*k +: 8]));
            end

            always @(*) begin : member_mux
                integer m;
                member_index = 3'd0;
                for (m = 0; m < 8; m = m + 1) begin
                    member_index = member_index | (member[3*m +: 3] & {3{search_group[g][m]}});
                end
            end

            assign search_index[g] = {encode_8(search_group[g]), member_index};
        end
    endgenerate

    wire [5:0]   recheck_index      = |search_group_any[0] ? search_index[0] : search_index[1];
    wire         recheck_any        = |search_group_any[1];
    wire         recheck_start      = ~recheck_busy & recheck_any;
    wire         fast_start         = inc_take & ~recheck_busy & ~recheck_any & |search_group_any[2];
    wire [5:0]   fast_index         = search_index[2];

    // operands as they arrive
    wire         recheck_response   = recheck_chk_waiting & sched_chk_rvalid
                                    & (sched_chk_rtag == sched_chk_tag);
    wire         broadcast_hit      = recheck_busy & recheck_fast & wake_valid
                                    & (wake_event == sched_chk_event);
    wire         value_arrives      = recheck_response | broadcast_hit;
    wire         wait_arrives       = recheck_busy & ctx_recheck_rvalid;
    wire [63:0]  value_operand      = ({64{recheck_response}} & sched_chk_rvalue)
                                    | ({64{broadcast_hit}} & wake_value)
                                    | ({64{~value_arrives}} & recheck_value);
    wire [63:0]  wait_operand       = wait_arrives ? ctx_recheck_wait : recheck_wait;

    // compare tree: nibble flags, then four nibbles, then four quarters,
    // kept apart so that synthesis does not fold them into a chain
    (* keep *) wire [15:0] met_greater;
    (* keep *) wire [15:0] met_equal;
    (* keep *) wire [1:0]  met_quarter [0:3];

    generate
        for (g = 0; g < 16; g = g + 1) begin : met_nibble
            assign met_greater[g] = value_operand[4*g +: 4] > wait_operand[4*g +: 4];
            assign met_equal[g]   = value_operand[4*g +: 4] == wait_operand[4*g +: 4];
        end
        for (g = 0; g < 4; g = g + 1) begin : met_part
            assign met_quarter[g] = compare_16_flags(met_greater[4*g +: 4], met_equal[4*g +: 4]);
        end
    endgenerate

    wire         recheck_met_next = at_least_parts(met_quarter[3], met_quarter[2], met_quarter[1],
                                                   met_quarter[0]);

    wire         recheck_apply      = recheck_busy & recheck_have_wait & recheck_have_value;
    wire         recheck_release    = recheck_apply & recheck_met;
    wire         recheck_launch     = recheck_release & recheck_held;
    wire [63:0]  recheck_select     = 64'd1 << ctx_recheck_queue;
    wire [63:0]  recheck_unblock    = recheck_release ? recheck_select : 64'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            recheck_busy        <= 1'b0;
            recheck_new         <= 1'b0;
            recheck_chk_waiting <= 1'b0;
            recheck_have_wait   <= 1'b0;
            recheck_have_value  <= 1'b0;
            recheck_mask        <= 64'd0;
            ctx_recheck_req     <= 1'b0;
            sched_chk_valid     <= 1'b0;
        end else begin
            recheck_mask <= above_64(ctx_recheck_queue);
            recheck_new  <= recheck_start;
            if (recheck_start | fast_start) begin
                recheck_busy    <= 1'b1;
                ctx_recheck_req <= 1'b1;
            end else begin
                if (ctx_recheck_gnt) begin
                    ctx_recheck_req <= 1'b0;
                end
                if (recheck_new) begin
                    sched_chk_valid <= 1'b1;
                end else if (recheck_issue) begin
                    sched_chk_valid     <= 1'b0;
                    recheck_chk_waiting <= 1'b1;
                end
                if (wait_arrives) begin
                    recheck_have_wait <= 1'b1;
                end
                if (value_arrives) begin
                    recheck_have_value <= 1'b1;
                end
                if (recheck_response) begin
                    recheck_chk_waiting <= 1'b0;
                end
                if (recheck_apply) begin
                    recheck_busy       <= 1'b0;
                    recheck_have_wait  <= 1'b0;
                    recheck_have_value <= 1'b0;
                end
            end
        end
    end

    // The re-check's queue is also its tag. ctx_recheck_queue keeps its
    // reset because recheck_mask loads from it on every edge.
    hws_clock_gate u_recheck_gate (
        .clk         (clk),
        .enable      (recheck_start | fast_start | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (recheck_clk)
    );

    always @(posedge recheck_clk) begin
        if (!rst_n) begin
            ctx_recheck_queue <= 6'd0;
        end else if (recheck_start) begin
            ctx_recheck_queue <= recheck_index;
        end else begin
            ctx_recheck_queue <= fast_index;
        end
    end

    always @(posedge recheck_clk) begin
        recheck_fast <= ~recheck_start;
    end

    assign sched_chk_tag = ctx_recheck_queue;

    // The bank read of a woken queue is issued on the edge after the start,
    // from its wait event. The fast check keeps the announced event here to
    // match the broadcasts.
    hws_clock_gate u_recheck_event_gate (
        .clk         (clk),
        .enable      (recheck_new | fast_start),
        .test_enable (scan_en),
        .gated_clk   (recheck_event_clk)
    );

    always @(posedge recheck_event_clk) begin
        if (recheck_new) begin
            sched_chk_event <= wait_event[9*ctx_recheck_queue +: 9];
        end else begin
            sched_chk_event <= inc_event;
        end
    end

    // held kernel of the queue, sampled while the re-check runs
    hws_clock_gate u_recheck_held_gate (
        .clk         (clk),
        .enable      (recheck_busy),
        .test_enable (scan_en),
        .gated_clk   (recheck_held_clk)
    );

    always @(posedge recheck_held_clk) begin
        recheck_held <= held[ctx_recheck_queue];
        recheck_slot <= held_slot[7*ctx_recheck_queue +: 7];
    end

    // operands and the registered compare
    hws_clock_gate u_recheck_wait_gate (
        .clk         (clk),
        .enable      (wait_arrives),
        .test_enable (scan_en),
        .gated_clk   (recheck_wait_clk)
    );

    hws_clock_gate u_recheck_value_gate (
        .clk         (clk),
        .enable      (value_arrives | wait_arrives),
        .test_enable (scan_en),
        .gated_clk   (recheck_value_clk)
    );

    always @(posedge recheck_wait_clk) begin
        recheck_wait <= ctx_recheck_wait;
    end

    always @(posedge recheck_value_clk) begin
        recheck_value <= value_operand;
        recheck_met   <= recheck_met_next;
    end

    // ------------------------------------------------------------------
    // Launch port
    // ------------------------------------------------------------------
    // Kernels load in the order of their launch. A held kernel waits for
    // launch space from its queue's release, or from the end of its parse
    // if that comes later. Waiting kernels go in the order in which they
    // began to wait, and those that began on the same edge in queue order.
    // A kernel that begins to wait alone, with none waiting before it, loads
    // at once: the watch list's on the edge of the wake, the re-check's on
    // its apply edge. A parser request that has waited goes ahead of every
    // queue released after it arrived.
    reg          launch_reg_valid;
    reg  [6:0]   launch_reg_slot;
    reg  [6:0]   release_slot;
    reg          parser_waited;

    wire         parser_old          = parse_launch_valid & parser_waited;
    wire [63:0]  release_waiting     = held & ~blocked;
    wire         release_waiting_any = |release_waiting;

    // kernels that begin to wait on this edge, by the path that releases them
    wire [63:0]  holding             = held | hold_hit;
    wire         watch_begins        = |(watch_hit & (watch_held | watch_prior | watch_hold_hit));
    wire         met_begins          = |(met_hit & holding);
    wire         recheck_begins      = |(recheck_unblock & holding);
    wire         parse_begins        = |(hold_hit & ~blocked);
    wire         release_begins      = watch_begins | met_begins | recheck_begins | parse_begins;
    wire         watch_hit_any       = |watch_hit;
    wire         watch_hit_several   = (watch_hit[0] & |watch_hit[3:1]) | (watch_hit[1] & |watch_hit[3:2])
                                     | (watch_hit[2] & watch_hit[3]);

    // Release order. Each edge on which kernels begin to wait takes the
    // next number, and those kernels keep it. Only the kernels of the
    // oldest number still waiting, the head, are launched.
    reg  [5:0]   release_next;
    reg  [5:0]   release_head;
    reg  [5:0]   parser_mark;
    wire [5:0]   release_next_value  = release_next + {5'd0, release_begins};
    wire [63:0]  release_match;

    // A queue's number loads on every edge while it holds a kernel behind
    // its fence, and on its hold, so it has the number of the edge on
    // which it begins to wait. It needs no reset, because it is read only
    // while the queue waits.
    generate
        for (g = 0; g < 64; g = g + 1) begin : release_entry
            wire         number_clk;
            reg  [5:0]   number;

            hws_clock_gate u_number_gate (
                .clk         (clk),
                .enable      ((held[g] & blocked[g]) | hold_hit[g]),
                .test_enable (scan_en),
                .gated_clk   (number_clk)
            );

            always @(posedge number_clk) begin
                number <= release_next;
            end

            assign release_match[g] = number == release_head;
        end
    endgenerate

    // A waiting parser request holds back every number from its mark on.
    wire [63:0]  head_members        = release_waiting & release_match;
    wire         parser_ahead        = parser_old & (release_head == parser_mark);

    // head kernels, first by group of eight and then within the group
    wire [63:0]  release_candidates = parser_ahead ? 64'd0 : head_members;
    wire [7:0]   release_group_any  = group_any_64(release_candidates);
    wire [7:0]   release_group      = first_one_8(release_group_any);
    wire         release_any        = |release_group_any;
    wire [63:0]  release_onehot;
    wire [8*7-1:0] release_group_slot;

    generate
        for (g = 0; g < 8; g = g + 1) begin : release_search
            wire [7:0]   member = first_one_8(release_candidates[8*g +: 8]);
            reg  [6:0]   slot;

            always @(*) begin : slot_mux
                integer m;
                slot = 7'd0;
                for (m = 0; m < 8; m = m + 1) begin
                    slot = slot | (held_slot[7*(8*g+m) +: 7] & {7{member[m]}});
                end
            end

            assign release_onehot[8*g +: 8]   = member & {8{release_group[g]}};
            assign release_group_slot[7*g +: 7] = slot;
        end
    endgenerate

    // A kernel loads at once only if no other begins to wait on the same
    // edge, so that kernels released together keep queue order.
    wire         launch_space       = ~launch_reg_valid | launch_ready;
    wire         direct_allowed     = ~release_waiting_any & ~parser_old & ~met_begins & ~parse_begins;
    wire         load_watch         = launch_space & watch_launch_any & direct_allowed
                                    & ~watch_hit_several & ~recheck_begins;
    wire         load_recheck       = launch_space & ~watch_hit_any & recheck_launch & direct_allowed;
    wire         load_release       = launch_space & release_any;
    wire         load_parser        = launch_space & parse_launch_valid & ~release_any
                                    & (parser_old | (~watch_launch_any & ~recheck_launch));
    wire [63:0]  release_hit        = (load_release ? release_onehot : 64'd0)
                                    | (load_watch ? watch_release : 64'd0)
                                    | (load_recheck ? recheck_select : 64'd0);

    // The head moves on once its last kernel has gone, and stands at the
    // next number while nothing waits.
    wire         head_present       = |head_members;
    wire         head_remains       = |(head_members & ~release_onehot);
    wire         head_left          = load_release ? head_remains : head_present;

    always @(posedge clk) begin
        if (!rst_n) begin
            release_next <= 6'd0;
            release_head <= 6'd0;
        end else begin
            release_next <= release_next_value;
            if (!release_waiting_any) begin
                release_head <= release_next;
            end else if (!head_left) begin
                release_head <= release_head + 6'd1;
            end
        end
    end

    assign parse_launch_ready = load_parser;
    assign launch_valid       = launch_reg_valid;
    assign launch_slot        = launch_reg_slot;

    always @(*) begin : release_slot_mux
        integer k;
        release_slot = 7'd0;
        for (k = 0; k < 8; k = k + 1) begin
            release_slot = release_slot | (release_group_slot[7*k +: 7] & {7{release_group[k]}});
        end
    end

    // The other sources are chosen first, so that the watch list's compare
    // meets only the last multiplexer and the load enable.
    wire         recheck_first       = recheck_launch & ~parser_old;
    (* keep *) wire [6:0] other_slot = release_any   ? release_slot
                                     : recheck_first ? recheck_slot
                                     :                 parse_launch_slot;
    wire         other_load          = release_any | recheck_first | parse_launch_valid;

    // The mark is the number that the first release after the request's
    // arrival takes.
    always @(posedge clk) begin
        if (!rst_n) begin
            parser_waited <= 1'b0;
            parser_mark   <= 6'd0;
        end else begin
            parser_waited <= parse_launch_valid & ~load_parser;
            if (!(parse_launch_valid && !load_parser && parser_waited)) begin
                parser_mark <= release_next_value;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            launch_reg_valid <= 1'b0;
            launch_reg_slot  <= 7'd0;
        end else begin
            launch_reg_valid <= load_watch | load_recheck | load_release | load_parser
                              | (launch_reg_valid & ~launch_ready);
            if (load_watch) begin
                launch_reg_slot <= watch_launch_slot;
            end else if (launch_space && other_load) begin
                launch_reg_slot <= other_slot;
            end
        end
    end

    // ------------------------------------------------------------------
    // Per-queue updates
    // ------------------------------------------------------------------
    wire [63:0]  unblock   = met_hit | watch_unblock | recheck_unblock;
    wire [63:0]  wake_hit  = {64{wake_valid}} & blocked & wait_match & ~watched;

    always @(posedge clk) begin : queue_update
        integer q;
        if (!rst_n) begin
            pending     <= 64'd0;
            blocked     <= 64'd0;
            woken       <= 64'd0;
            drain       <= 64'd0;
            after_fence <= 64'd0;
            held        <= 64'd0;
        end else begin
            for (q = 0; q < 64; q = q + 1) begin
                pending[q] <= db_write_index[13*q +: 13] != read_index[13*q +: 13];

                // fence state
                if (check_hit[q]) begin
                    blocked[q]     <= 1'b1;
                    drain[q]       <= 1'b1;
                    after_fence[q] <= in_flight_one[q] & ~commit_hit[q];
                end else begin
                    if (unblock[q]) begin
                        blocked[q] <= 1'b0;
                    end
                    if (!blocked[q] && in_flight_zero[q]) begin
                        drain[q] <= 1'b0;
                    end
                    if (commit_hit[q] || unblock[q]) begin
                        after_fence[q] <= 1'b0;
                    end
                end
                woken[q] <= ~unblock[q] & ~check_hit[q] & (wake_hit[q] | (woken[q] & ~recheck_hit[q]));

                // held kernel
                if (hold_hit[q]) begin
                    held[q] <= 1'b1;
                end else if (release_hit[q]) begin
                    held[q] <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Gated queue state
    // ------------------------------------------------------------------
    // Each field sits behind a gate per queue that opens only for the events
    // that write it, so a gated edge always loads and no bit needs a hold
    // multiplexer. The packet count and the skip flag change only with a
    // parse outcome or a commit and share a gate. Gates of fields with a
    // synchronous reset also open in reset. The wait event and the held slot
    // take no reset, because they are read only while blocked or held is
    // set, and each is loaded on the edge that sets that flag.
    generate
        for (g = 0; g < 64; g = g + 1) begin : queue_state
            wire         parse_error_hit = rewind_hit[g] & parse_failed & error_free[g];
            wire         write_error_hit = write_failed[g] & error_free[g];
            wire         state_clk;
            wire         control_clk;
            wire         error_clk;
            wire         index_clk;
            wire         wait_clk;
            wire         slot_clk;
            reg          state_enabled;
            reg          state_wb_enabled;
            reg  [2:0]   state_error;
            reg  [12:0]  state_read_index;
            reg  [1:0]   state_in_flight;
            reg          state_skip;
            reg  [8:0]   state_wait_event;
            reg  [6:0]   state_held_slot;

            // packets in flight and skip
            hws_clock_gate u_state_gate (
                .clk         (clk),
                .enable      (parse_select[g] | commit_hit[g] | drop_hit[g] | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (state_clk)
            );

            always @(posedge state_clk) begin
                if (!rst_n) begin
                    state_in_flight <= 2'd0;
                    state_skip      <= 1'b0;
                end else begin
                    state_in_flight <= state_in_flight + {1'b0, commit_hit[g]}
                                                       - {1'b0, parse_select[g]}
                                                       - {1'b0, drop_hit[g]};

                    // A packet of the queue still in flight behind a rewound
                    // one, or committed on the same edge, is stale.
                    if (rewind_hit[g]) begin
                        state_skip <= in_flight_two[g] | commit_hit[g];
                    end else if (stale_hit[g]) begin
                        state_skip <= 1'b0;
                    end else if (drop_hit[g]) begin
                        state_skip <= ~drop_stale & (drop_younger | commit_hit[g]
                                                     | (state_skip & drop_older));
                    end
                end
            end

            // control register
            hws_clock_gate u_control_gate (
                .clk         (clk),
                .enable      (ctrl_hit[g] | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (control_clk)
            );

            always @(posedge control_clk) begin
                if (!rst_n) begin
                    state_enabled    <= 1'b0;
                    state_wb_enabled <= 1'b0;
                end else begin
                    state_enabled    <= cfg_ctrl_wdata[0];
                    state_wb_enabled <= cfg_ctrl_wdata[1];
                end
            end

            // error code, first error kept until cleared
            hws_clock_gate u_error_gate (
                .clk         (clk),
                .enable      (parse_error_hit | write_error_hit | error_clear[g] | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (error_clk)
            );

            always @(posedge error_clk) begin
                if (!rst_n) begin
                    state_error <= 3'd0;
                end else if (parse_error_hit) begin
                    state_error <= parse_error;
                end else if (write_error_hit) begin
                    state_error <= ERROR_WRITE;
                end else begin
                    state_error <= 3'd0;
                end
            end

            // read index
            hws_clock_gate u_index_gate (
                .clk         (clk),
                .enable      (rewind_hit[g] | drop_rewind[g] | commit_hit[g] | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (index_clk)
            );

            always @(posedge index_clk) begin
                if (!rst_n) begin
                    state_read_index <= 13'd0;
                end else if (rewind_hit[g] || drop_rewind[g]) begin
                    state_read_index <= rewind_index;
                end else begin
                    state_read_index <= choice_index_next;
                end
            end

            // fence wait event
            hws_clock_gate u_wait_gate (
                .clk         (clk),
                .enable      (check_hit[g]),
                .test_enable (scan_en),
                .gated_clk   (wait_clk)
            );

            always @(posedge wait_clk) begin
                state_wait_event <= parser_chk_event;
            end

            // held kernel slot
            hws_clock_gate u_slot_gate (
                .clk         (clk),
                .enable      (hold_hit[g]),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                state_held_slot <= parse_slot;
            end

            assign enabled[g]             = state_enabled;
            assign wb_enabled[g]          = state_wb_enabled;
            assign error_code[3*g +: 3]   = state_error;
            assign read_index[13*g +: 13] = state_read_index;
            assign in_flight[2*g +: 2]    = state_in_flight;
            assign skip[g]                = state_skip;
            assign wait_event[9*g +: 9]   = state_wait_event;
            assign held_slot[7*g +: 7]    = state_held_slot;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Configuration reads
    // ------------------------------------------------------------------
    wire [63:0]  hold_pending_select = hold_pending_valid ? (64'd1 << hold_pending_queue) : 64'd0;
    wire [63:0]  dispatch_held       = held | hold_pending_select;
    wire [63:0]  busy                = ~in_flight_zero | queue_unretired;
    wire [63:0]  ring_allowed        = ~enabled & in_flight_zero & ~queue_unretired & ~blocked & ~held;

    always @(posedge clk) begin
        if (!rst_n) begin
            q_ctrl_rdata   <= 2'd0;
            q_status_rdata <= 64'd0;
            q_ring_allowed <= 1'b0;
        end else begin
            q_ctrl_rdata   <= {wb_enabled[cfg_queue], enabled[cfg_queue]};
            q_status_rdata <= {23'd0, enabled[cfg_queue], 1'b0, error_code[3*cfg_queue +: 3],
                               1'b0, busy[cfg_queue], dispatch_held[cfg_queue], blocked[cfg_queue],
                               3'd0, db_write_index[13*cfg_queue +: 13],
                               3'd0, read_index[13*cfg_queue +: 13]};
            q_ring_allowed <= ring_allowed[cfg_queue];
        end
    end

endmodule
