// ------------------------------------------------------------------
// hws_retire.v  Completion counting, in-order retire, fence write-back
// ------------------------------------------------------------------

module hws_retire (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          cmpl_rst_n,
    input  wire          axi_rst_n,
    input  wire          scan_en,

    // completions from the cores
    input  wire          cmpl_valid,
    output wire          cmpl_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]   cmpl_data,
    /* verilator lint_on UNUSEDSIGNAL */

    // retire record read port
    output wire          rec_rd_en,
    output wire [6:0]    rec_rd_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0]   rec_rd_data,
    /* verilator lint_on UNUSEDSIGNAL */

    // completion counter ports
    output wire          cnt_rd_en,
    output wire [6:0]    cnt_rd_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0]   cnt_rd_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire          cnt_wr_en,
    output wire [6:0]    cnt_wr_addr,
    output wire [63:0]   cnt_wr_data,
    output wire [63:0]   cnt_wr_mask,

    // resource release to the occupancy array
    output reg           rel_valid,
    output reg  [6:0]    rel_core,
    output reg  [5:0]    rel_waves,
    output reg  [11:0]   rel_regs,
    output reg  [11:0]   rel_lds,

    // retire-order entries from the parser
    input  wire          entry_valid,
    input  wire [6:0]    entry_slot,
    input  wire [5:0]    entry_queue,
    input  wire [8:0]    entry_event,
    input  wire          entry_done,

    // freed kernel slots to the parser
    output reg           free_valid,
    output reg  [6:0]    free_slot,

    // event increment
    output wire          inc_valid,
    input  wire          inc_ready,
    output wire [8:0]    inc_event,
    input  wire          inc_rvalid,
    input  wire [63:0]   inc_rvalue,

    // fence write-back address from the queue context
    input  wire [63:0]   fence_wb_enable,
    output reg           retire_qctx_req,
    output reg  [5:0]    retire_qctx_queue,
    input  wire          retire_qctx_gnt,
    input  wire          retire_qctx_rvalid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [255:0]  qctx_rd_row,
    /* verilator lint_on UNUSEDSIGNAL */

    // queue state to the scheduler
    output reg  [63:0]   queue_unretired,
    output reg           wr_error_valid,
    output reg  [5:0]    wr_error_queue,

    // AXI4 manager, write address
    output wire          m_axi_awvalid,
    input  wire          m_axi_awready,
    output reg  [47:0]   m_axi_awaddr,
    output wire [7:0]    m_axi_awlen,
    output wire [2:0]    m_axi_awsize,
    output wire [1:0]    m_axi_awburst,
    output wire [3:0]    m_axi_awid,

    // AXI4 manager, write data
    output wire          m_axi_wvalid,
    input  wire          m_axi_wready,
    output wire [127:0]  m_axi_wdata,
    output reg  [15:0]   m_axi_wstrb,
    output wire          m_axi_wlast,

    // AXI4 manager, write response
    input  wire          m_axi_bvalid,
    output wire          m_axi_bready,
    input  wire [1:0]    m_axi_bresp,
    input  wire [3:0]    m_axi_bid
);

    localparam WRITEBACK_DEPTH = 4;
    localparam RESPONSE_DEPTH  = 16;

    genvar part;

    // -- Completion slice (E0) --------------------------------------------

    reg          cmpl_open;
    reg          e0_valid;
    reg  [6:0]   e0_slot;
    reg  [6:0]   e0_core;

    assign cmpl_ready = cmpl_open & cmpl_rst_n;

    always @(posedge clk) begin
        if (!rst_n) begin
            cmpl_open <= 1'b0;
            e0_valid  <= 1'b0;
        end else begin
            cmpl_open <= 1'b1;
            e0_valid  <= cmpl_valid & cmpl_open;
        end
    end

    always @(posedge clk) begin
        e0_slot <= cmpl_data[6:0];
        e0_core <= cmpl_data[13:7];
    end

    // -- Record and counter read (E1) -------------------------------------

    assign rec_rd_en   = e0_valid;
    assign rec_rd_addr = e0_slot;
    assign cnt_rd_en   = e0_valid;
    assign cnt_rd_addr = e0_slot;

    reg  [127:0] slot_fresh;

    reg          e1_valid;
    reg  [6:0]   e1_slot;
    reg  [6:0]   e1_core;
    reg          e1_forward;
    reg          e1_fresh;

    // The previous completion writes its count on the edge that issues this
    // read, which returns an unknown row when both name one slot, so its
    // count is taken from e2_count instead.
    always @(posedge clk) begin
        if (!rst_n) begin
            e1_valid   <= 1'b0;
            e1_forward <= 1'b0;
        end else begin
            e1_valid   <= e0_valid;
            e1_forward <= e0_valid & e1_valid & (e0_slot == e1_slot);
        end
    end

    always @(posedge clk) begin
        e1_slot  <= e0_slot;
        e1_core  <= e0_core;
        e1_fresh <= slot_fresh[e0_slot];
    end

    // -- Count, release and done (E2) -------------------------------------

    reg  [18:0]  e2_count;

    wire [18:0]  count_before = e1_forward ? e2_count
                              : e1_fresh   ? 19'd0
                              :              cnt_rd_data[18:0];

    // count increment, carries from kept 4-bit flags
    (* keep *) wire [3:0]   count_nibbles;
    (* keep *) wire [18:0]  count_carry;
    wire       [19:0]  count_padded = {1'b0, count_before};
    wire       [18:0]  count_after;

    assign count_nibbles = {&count_before[15:12], &count_before[11:8], &count_before[7:4], &count_before[3:0]};

    genvar place;
    generate
        for (place = 0; place < 19; place = place + 1) begin : count_bit
            localparam       NIBBLE      = place / 4;
            localparam [3:0] BIT_MASK    = (1 << (place % 4)) - 1;
            localparam [3:0] NIBBLE_MASK = (1 << NIBBLE) - 1;

            assign count_carry[place] = &(count_padded[4*NIBBLE +: 4] | ~BIT_MASK)
                                      & &(count_nibbles | ~NIBBLE_MASK);
            assign count_after[place] = count_before[place] ^ count_carry[place];
        end
    endgenerate

    // Done is tested as count + 1 == total for each count source without a
    // carry, and the source is picked last, to keep adders off the path
    // into the pop. The sum matches exactly when count ^ total is a run of
    // ones from bit 0 and count is set below the run's top bit and clear at
    // it, the top bit of the word aside for the wrap.
    function automatic [36:0] plus_one_terms (input [18:0] count, input [18:0] total);
        integer index;
        reg [18:0] flips;
        begin
            flips             = count ^ total;
            plus_one_terms[0] = flips[0];
            for (index = 1; index < 19; index = index + 1) begin
                plus_one_terms[index] = ~flips[index] | flips[index-1];
            end
            for (index = 0; index < 18; index = index + 1) begin
                plus_one_terms[19+index] = ~flips[index] | (count[index] ~^ flips[index+1]);
            end
        end
    endfunction

    wire [18:0]  total          = rec_rd_data[18:0];
    wire [36:0]  forward_terms  = plus_one_terms(e2_count, total);
    wire [36:0]  memory_terms   = plus_one_terms(cnt_rd_data[18:0], total);

    (* keep *) wire [9:0]   forward_quads;
    (* keep *) wire [9:0]   memory_quads;

    generate
        for (place = 0; place < 10; place = place + 1) begin : done_quad
            localparam WIDTH = (place == 9) ? 1 : 4;

            assign forward_quads[place] = &forward_terms[4*place +: WIDTH];
            assign memory_quads[place]  = &memory_terms[4*place +: WIDTH];
        end
    endgenerate

    wire         done_forward = &forward_quads;
    wire         done_fresh   = (total == 19'd1);
    wire         done_memory  = &memory_quads;
    wire         kernel_done  = e1_valid & (e1_forward ? done_forward
                                          : e1_fresh   ? done_fresh
                                          :              done_memory);

    assign cnt_wr_en   = e1_valid;
    assign cnt_wr_addr = e1_slot;
    assign cnt_wr_data = {45'd0, count_after};
    assign cnt_wr_mask = {64{1'b1}};

    always @(posedge clk) begin
        if (!rst_n) begin
            rel_valid <= 1'b0;
        end else begin
            rel_valid <= e1_valid;
        end
    end

    always @(posedge clk) begin
        if (e1_valid) begin
            e2_count  <= count_after;
            rel_core  <= e1_core;
            rel_waves <= rec_rd_data[24:19];
            rel_regs  <= rec_rd_data[36:25];
            rel_lds   <= rec_rd_data[48:37];
        end
    end

    // -- Entry input register ---------------------------------------------

    reg          append_valid;
    reg  [6:0]   append_slot;
    reg  [5:0]   append_queue;
    reg  [8:0]   append_event;
    reg          append_done;

    always @(posedge clk) begin
        if (!rst_n) begin
            append_valid <= 1'b0;
        end else begin
            append_valid <= entry_valid;
        end
    end

    always @(posedge clk) begin
        append_slot  <= entry_slot;
        append_queue <= entry_queue;
        append_event <= entry_event;
        append_done  <= entry_done;
    end

    // -- Retire order lists -----------------------------------------------

    // Each queue's unretired entries form a list of kernel slots. The head of
    // a list is marked per slot, so a head that is done is found without
    // reading any pointer.
    reg  [127:0]     slot_done;
    reg  [127:0]     slot_head;
    reg  [127:0]     slot_tail;
    wire [128*7-1:0] slot_next;
    wire [128*6-1:0] slot_queue;
    wire [128*9-1:0] slot_event;
    wire [64*7-1:0]  tail_slot;
    reg  [63:0]      tail_valid;

    // pick stage
    reg          pick_valid;
    reg  [6:0]   pick_slot;

    // increment stage
    reg          inc_stage_valid;
    reg  [6:0]   inc_stage_slot;
    reg  [5:0]   inc_stage_queue;
    reg  [8:0]   inc_stage_event;

    wire         inc_take   = inc_valid & inc_ready;
    wire         stage_free = ~inc_stage_valid | inc_take;

    // One slot leaves its list per cycle: the picked one, or a kernel that its
    // completion has just made done at the head of its queue (fence path).
    wire [6:0]   pop_slot  = pick_valid ? pick_slot : e1_slot;
    wire         pop_tail  = slot_tail[pop_slot];
    wire [6:0]   pop_next  = slot_next[7*pop_slot +: 7];
    wire [5:0]   pop_queue = slot_queue[6*pop_slot +: 6];
    wire [8:0]   pop_event = slot_event[9*pop_slot +: 9];

    wire         pick_move = pick_valid & stage_free;
    wire         fast_move = ~pick_valid & stage_free & kernel_done & slot_head[e1_slot];
    wire         pop       = pick_move | fast_move;

    // The tail that an append links behind is looked up a cycle ahead, with
    // the append in progress forwarded, so that the gates of the slot table
    // take their enable from registers. Whether the queue has a tail is
    // looked up the same way, and a pop in that cycle that emptied the queue
    // is applied after the edge from inc_stage_queue, which the pop loaded.
    reg  [6:0]   append_after;
    reg          append_same;
    reg          append_seen;
    reg          pop_emptied;

    always @(posedge clk) begin
        if (append_valid && append_queue == entry_queue) begin
            append_after <= append_slot;
        end else begin
            append_after <= tail_slot[7*entry_queue +: 7];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            append_same <= 1'b0;
            pop_emptied <= 1'b0;
        end else begin
            append_same <= append_valid & (append_queue == entry_queue);
            pop_emptied <= pop & pop_tail;
        end
    end

    always @(posedge clk) begin
        append_seen <= tail_valid[entry_queue];
    end

    wire         append_has_tail = append_same
                                 | (append_seen & ~(pop_emptied & (inc_stage_queue == append_queue)));
    wire         append_linked   = append_has_tail
                                 & ~(pop & pop_tail & (pop_queue == append_queue));

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_fresh <= 128'd0;
            slot_done  <= 128'd0;
            slot_head  <= 128'd0;
            slot_tail  <= 128'd0;
            tail_valid <= 64'd0;
        end else begin
            // counting
            if (e1_valid) begin
                slot_fresh[e1_slot] <= 1'b0;
            end
            if (kernel_done) begin
                slot_done[e1_slot] <= 1'b1;
            end

            // removal
            if (pop) begin
                slot_head[pop_slot] <= 1'b0;
                if (pop_tail) begin
                    tail_valid[pop_queue] <= 1'b0;
                end else begin
                    slot_head[pop_next] <= 1'b1;
                end
            end

            // append, after removal so that it wins on the tail flags
            if (append_valid) begin
                slot_fresh[append_slot]  <= 1'b1;
                slot_done[append_slot]   <= append_done;
                slot_tail[append_slot]   <= 1'b1;
                tail_valid[append_queue] <= 1'b1;
                if (append_has_tail) begin
                    slot_tail[append_after] <= 1'b0;
                end
                if (!append_linked) begin
                    slot_head[append_slot] <= 1'b1;
                end
            end
        end
    end

    // -- Gated slot and tail tables ---------------------------------------

    // A slot's queue and event are written by the append of that slot, and
    // its next pointer by the append that links behind it, each behind a
    // gate of its own, so that every gated edge loads and no bit needs a
    // hold multiplexer. Entries are read only for slots in a list, so they
    // take no reset.
    genvar slot;
    generate
        for (slot = 0; slot < 128; slot = slot + 1) begin : slot_entry
            localparam [6:0] NUMBER = slot;

            wire         fill_enable = append_valid & (append_slot == NUMBER);
            wire         link_enable = append_valid & append_has_tail & (append_after == NUMBER);
            wire         fill_clk;
            wire         link_clk;
            reg  [6:0]   table_next;
            reg  [5:0]   table_queue;
            reg  [8:0]   table_event;

            hws_clock_gate u_fill_gate (
                .clk         (clk),
                .enable      (fill_enable),
                .test_enable (scan_en),
                .gated_clk   (fill_clk)
            );

            hws_clock_gate u_link_gate (
                .clk         (clk),
                .enable      (link_enable),
                .test_enable (scan_en),
                .gated_clk   (link_clk)
            );

            always @(posedge fill_clk) begin
                table_queue <= append_queue;
                table_event <= append_event;
            end

            always @(posedge link_clk) begin
                table_next <= append_slot;
            end

            assign slot_next[7*slot +: 7]  = table_next;
            assign slot_queue[6*slot +: 6] = table_queue;
            assign slot_event[9*slot +: 9] = table_event;
        end
    endgenerate

    // One gate per queue's tail pointer, read only while the queue's
    // tail_valid is set.
    genvar queue;
    generate
        for (queue = 0; queue < 64; queue = queue + 1) begin : tail_entry
            localparam [5:0] NUMBER = queue;

            wire         tail_clk;
            reg  [6:0]   tail;

            hws_clock_gate u_tail_gate (
                .clk         (clk),
                .enable      (append_valid & (append_queue == NUMBER)),
                .test_enable (scan_en),
                .gated_clk   (tail_clk)
            );

            always @(posedge tail_clk) begin
                tail <= append_slot;
            end

            assign tail_slot[7*queue +: 7] = tail;
        end
    endgenerate

    // -- Round-robin pick of a done head ----------------------------------

    // The search runs over 16 groups of eight slots: the first done head of
    // each group, then the first group, above the last pick before all. The
    // last pick is held as the groups above it, its own group and the slots
    // above it there. Every OR below takes at most four inputs a level and
    // the level nets are kept, because synthesis otherwise shares the
    // prefixes as one chain over all 128 slots.
    wire [127:0] ready = slot_done & slot_head;

    reg  [15:0]  pick_group_above;
    reg  [15:0]  pick_group;
    reg  [7:1]   pick_member_above;

    (* keep *) wire [15:0]  group_ready;
    (* keep *) wire [15:0]  group_above;
    wire [111:0] below_ready;
    wire [111:0] below_above;
    wire [47:0]  member_ready;
    wire [47:0]  member_above;

    function automatic or_16 (input [15:0] terms);
        or_16 = (|terms[3:0] | |terms[7:4]) | (|terms[11:8] | |terms[15:12]);
    endfunction

    function automatic [2:0] member_number (input [7:1] first);
        member_number = {first[4] | first[5] | first[6] | first[7],
                         first[2] | first[3] | first[6] | first[7],
                         first[1] | first[3] | first[5] | first[7]};
    endfunction

    genvar group;
    genvar member;
    generate
        for (group = 0; group < 16; group = group + 1) begin : group_search
            wire [7:0]   ready_bits = ready[8*group +: 8];
            wire [7:0]   above_bits = ready_bits & ({8{pick_group_above[group]}}
                                                   | ({8{pick_group[group]}} & {pick_member_above, 1'b0}));
            (* keep *) wire [1:0] ready_half;
            (* keep *) wire [1:0] above_half;
            (* keep *) wire [7:1] pick_ready;
            (* keep *) wire [7:1] pick_above;

            assign ready_half = {|ready_bits[7:4], |ready_bits[3:0]};
            assign above_half = {|above_bits[7:4], |above_bits[3:0]};

            assign group_ready[group] = |ready_half;
            assign group_above[group] = |above_half;

            for (member = 1; member < 8; member = member + 1) begin : member_below
                if (member < 4) begin : low_half
                    assign below_ready[7*group+member-1] = |ready_bits[0 +: member];
                    assign below_above[7*group+member-1] = |above_bits[0 +: member];
                end else if (member == 4) begin : half
                    assign below_ready[7*group+member-1] = ready_half[0];
                    assign below_above[7*group+member-1] = above_half[0];
                end else begin : high_half
                    assign below_ready[7*group+member-1] = ready_half[0] | |ready_bits[4 +: member-4];
                    assign below_above[7*group+member-1] = above_half[0] | |above_bits[4 +: member-4];
                end
            end

            assign pick_ready = ready_bits[7:1] & ~below_ready[7*group +: 7];
            assign pick_above = above_bits[7:1] & ~below_above[7*group +: 7];

            assign member_ready[3*group +: 3] = member_number(pick_ready);
            assign member_above[3*group +: 3] = member_number(pick_above);
        end
    endgenerate

    // first group, slots above the last pick before all
    (* keep *) wire [3:0]   quad_ready;
    (* keep *) wire [3:0]   quad_above;
    (* keep *) wire [15:0]  chosen_ready;
    (* keep *) wire [15:0]  chosen_above;
    wire [15:0]  groups_ready_below;
    wire [15:0]  groups_above_below;
    wire [15:0]  chosen;
    wire [15:0]  next_group_above;
    wire [223:0] ready_fields;
    wire [223:0] above_fields;

    generate
        for (group = 0; group < 4; group = group + 1) begin : quad_flag
            assign quad_ready[group] = |group_ready[4*group +: 4];
            assign quad_above[group] = |group_above[4*group +: 4];
        end
    endgenerate

    wire         any_ready = |quad_ready;
    wire         any_above = |quad_above;

    generate
        for (group = 0; group < 16; group = group + 1) begin : group_pick
            localparam       QUAD   = group / 4;
            localparam       WITHIN = group % 4;
            localparam [3:0] NUMBER = group;

            wire quads_ready;
            wire quads_above;
            wire within_ready;
            wire within_above;

            if (QUAD == 0) begin : first_quad
                assign quads_ready = 1'b0;
                assign quads_above = 1'b0;
            end else begin : later_quad
                assign quads_ready = |quad_ready[0 +: QUAD];
                assign quads_above = |quad_above[0 +: QUAD];
            end

            if (WITHIN == 0) begin : first_group
                assign within_ready = 1'b0;
                assign within_above = 1'b0;
            end else begin : later_group
                assign within_ready = |group_ready[4*QUAD +: WITHIN];
                assign within_above = |group_above[4*QUAD +: WITHIN];
            end

            assign groups_ready_below[group] = quads_ready | within_ready;
            assign groups_above_below[group] = quads_above | within_above;

            assign chosen_above[group]     = group_above[group] & ~groups_above_below[group];
            assign chosen_ready[group]     = group_ready[group] & ~groups_ready_below[group];
            assign next_group_above[group] = any_above ? groups_above_below[group] : groups_ready_below[group];

            assign ready_fields[14*group +: 14] = {14{chosen_ready[group]}}
                                                & {below_ready[7*group +: 7], NUMBER, member_ready[3*group +: 3]};
            assign above_fields[14*group +: 14] = {14{chosen_above[group]}}
                                                & {below_above[7*group +: 7], NUMBER, member_above[3*group +: 3]};
        end
    endgenerate

    assign chosen = any_above ? chosen_above : chosen_ready;

    // slot number from the group and member indices, from both searches
    // apart and chosen last, so that any_above only drives the selects
    wire [13:0]  ready_pick;
    wire [13:0]  above_pick;
    wire [6:0]   first_slot;
    wire [7:1]   next_member_above;

    genvar index;
    generate
        for (index = 0; index < 14; index = index + 1) begin : pick_field
            wire [15:0] ready_column;
            wire [15:0] above_column;

            for (group = 0; group < 16; group = group + 1) begin : field_group
                assign ready_column[group] = ready_fields[14*group+index];
                assign above_column[group] = above_fields[14*group+index];
            end

            assign ready_pick[index] = or_16(ready_column);
            assign above_pick[index] = or_16(above_column);
        end
    endgenerate

    assign {next_member_above, first_slot} = any_above ? above_pick : ready_pick;

    // The pick, write-back and write registers load on every edge that
    // their gate passes, since the gate enable is their only load condition.
    // A wide bank is split over several gates with one enable, so that no
    // gate drives more than about 70 registers and the gated branches of the
    // clock tree stay shallow. The pick's 46 registers take one gate.
    wire         pick_load = ~pick_valid & any_ready;
    wire         pick_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            pick_valid <= 1'b0;
        end else if (pick_valid) begin
            if (stage_free) begin
                pick_valid <= 1'b0;
            end
        end else if (any_ready) begin
            pick_valid <= 1'b1;
        end
    end

    hws_clock_gate u_pick_gate (
        .clk         (clk),
        .enable      (pick_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (pick_clk)
    );

    always @(posedge pick_clk) begin
        if (!rst_n) begin
            pick_group_above  <= 16'd0;
            pick_group        <= 16'd0;
            pick_member_above <= 7'd0;
        end else begin
            pick_group_above  <= next_group_above;
            pick_group        <= chosen;
            pick_member_above <= next_member_above;
        end
    end

    always @(posedge pick_clk) begin
        pick_slot <= first_slot;
    end

    // -- Increment stage (E2 to E3) ---------------------------------------

    reg  [2:0]   writeback_count;

    // Room for this entry and the one ahead of it in the value stage. The
    // value stage holds one entry, so a new increment waits for its result.
    wire         writeback_room = (writeback_count <= WRITEBACK_DEPTH - 2);
    wire         value_ready;

    assign inc_valid = inc_stage_valid & writeback_room & value_ready;
    assign inc_event = inc_stage_event;

    always @(posedge clk) begin
        if (!rst_n) begin
            inc_stage_valid <= 1'b0;
        end else if (pop) begin
            inc_stage_valid <= 1'b1;
        end else if (inc_take) begin
            inc_stage_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (pop) begin
            inc_stage_slot  <= pop_slot;
            inc_stage_queue <= pop_queue;
            inc_stage_event <= pop_event;
        end
    end

    // -- Value stage, slot free -------------------------------------------

    reg          value_stage_valid;
    reg  [6:0]   value_stage_slot;
    reg  [5:0]   value_stage_queue;

    wire         value_done     = value_stage_valid & inc_rvalid;
    wire         writeback_push = value_done & fence_wb_enable[value_stage_queue];

    assign value_ready = ~value_stage_valid | inc_rvalid;

    always @(posedge clk) begin
        if (!rst_n) begin
            value_stage_valid <= 1'b0;
            free_valid        <= 1'b0;
        end else begin
            if (inc_take) begin
                value_stage_valid <= 1'b1;
            end else if (value_done) begin
                value_stage_valid <= 1'b0;
            end
            free_valid <= value_done;
        end
    end

    always @(posedge clk) begin
        if (inc_take) begin
            value_stage_slot  <= inc_stage_slot;
            value_stage_queue <= inc_stage_queue;
        end
        if (value_done) begin
            free_slot <= value_stage_slot;
        end
    end

    // -- Write-back queue -------------------------------------------------

    // Entries wait here for their fence address from the queue context and
    // for the write channels. Addresses return in the order they were granted.
    wire [WRITEBACK_DEPTH*6-1:0]  writeback_queue;
    wire [WRITEBACK_DEPTH*64-1:0] writeback_value;
    wire [WRITEBACK_DEPTH*45-1:0] writeback_addr;
    reg  [WRITEBACK_DEPTH-1:0]    writeback_used;
    reg  [2:0]                    writeback_head;
    reg  [2:0]                    writeback_tail;
    reg  [2:0]                    writeback_asked;
    reg  [2:0]                    writeback_filled;

    reg          aw_pending;
    reg          w_pending;
    reg  [5:0]   write_queue;
    reg  [4:0]   response_count;

    wire         write_idle     = ~aw_pending & ~w_pending;
    wire         head_addressed = (writeback_head != writeback_filled);
    wire         issue          = write_idle & head_addressed & (response_count < RESPONSE_DEPTH);
    wire [1:0]   head_index     = writeback_head[1:0];
    wire [44:0]  head_addr      = writeback_addr[45*head_index +: 45];
    wire [63:0]  head_value     = writeback_value[64*head_index +: 64];
    wire [5:0]   head_queue     = writeback_queue[6*head_index +: 6];

    always @(posedge clk) begin
        if (!rst_n) begin
            writeback_used    <= {WRITEBACK_DEPTH{1'b0}};
            writeback_head    <= 3'd0;
            writeback_tail    <= 3'd0;
            writeback_asked   <= 3'd0;
            writeback_filled  <= 3'd0;
            writeback_count   <= 3'd0;
            retire_qctx_req   <= 1'b0;
        end else begin
            if (writeback_push) begin
                writeback_used[writeback_tail[1:0]] <= 1'b1;
                writeback_tail <= writeback_tail + 3'd1;
            end
            if (issue) begin
                writeback_used[head_index] <= 1'b0;
                writeback_head <= writeback_head + 3'd1;
            end
            writeback_count <= writeback_count + {2'd0, writeback_push} - {2'd0, issue};

            // The request drops for one cycle after each grant so that the
            // grant of one entry is never taken for the next.
            if (retire_qctx_req) begin
                if (retire_qctx_gnt) begin
                    retire_qctx_req <= 1'b0;
                    writeback_asked <= writeback_asked + 3'd1;
                end
            end else if (writeback_asked != writeback_tail) begin
                retire_qctx_req <= 1'b1;
            end

            if (retire_qctx_rvalid) begin
                writeback_filled <= writeback_filled + 3'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (!retire_qctx_req && writeback_asked != writeback_tail) begin
            retire_qctx_queue <= writeback_queue[6*writeback_asked[1:0] +: 6];
        end
    end

    // An entry is loaded by its push and later by its address, each behind
    // a gate of its own. Entries are read only between push and issue, so
    // they take no reset.
    genvar item;
    generate
        for (item = 0; item < WRITEBACK_DEPTH; item = item + 1) begin : writeback_entry
            localparam [1:0] NUMBER = item;

            wire         entry_push = writeback_push & (writeback_tail[1:0] == NUMBER);
            wire         entry_fill = retire_qctx_rvalid & (writeback_filled[1:0] == NUMBER);
            wire         push_clk;
            wire         fill_clk;
            reg  [5:0]   saved_queue;
            reg  [63:0]  saved_value;
            reg  [44:0]  saved_addr;

            hws_clock_gate u_push_gate (
                .clk         (clk),
                .enable      (entry_push),
                .test_enable (scan_en),
                .gated_clk   (push_clk)
            );

            hws_clock_gate u_fill_gate (
                .clk         (clk),
                .enable      (entry_fill),
                .test_enable (scan_en),
                .gated_clk   (fill_clk)
            );

            always @(posedge push_clk) begin
                saved_queue <= value_stage_queue;
                saved_value <= inc_rvalue;
            end

            always @(posedge fill_clk) begin
                saved_addr <= qctx_rd_row[108:64];
            end

            assign writeback_queue[6*item +: 6]   = saved_queue;
            assign writeback_value[64*item +: 64] = saved_value;
            assign writeback_addr[45*item +: 45]  = saved_addr;
        end
    endgenerate

    // -- Write channels ---------------------------------------------------

    reg          b_open;

    assign m_axi_awvalid = aw_pending & axi_rst_n;
    assign m_axi_awlen   = 8'd0;
    assign m_axi_awsize  = 3'd3;
    assign m_axi_awburst = 2'd1;
    assign m_axi_awid    = 4'd0;
    assign m_axi_wvalid  = w_pending & axi_rst_n;
    assign m_axi_wlast   = 1'b1;
    assign m_axi_bready  = b_open & axi_rst_n;

    always @(posedge clk) begin
        if (!rst_n) begin
            aw_pending <= 1'b0;
            w_pending  <= 1'b0;
        end else begin
            if (issue) begin
                aw_pending <= 1'b1;
                w_pending  <= 1'b1;
            end else begin
                if (m_axi_awready) begin
                    aw_pending <= 1'b0;
                end
                if (m_axi_wready) begin
                    w_pending <= 1'b0;
                end
            end
        end
    end

    // The write registers and the response ring load only on an issue, and
    // are read only while a write or its response is outstanding, so they
    // take no reset.
    wire [2:0]   issue_clk;
    reg  [63:0]  write_data_low;
    reg  [63:0]  write_data_high;

    assign m_axi_wdata = {write_data_high, write_data_low};

    generate
        for (part = 0; part < 3; part = part + 1) begin : issue_gate
            hws_clock_gate u_gate (
                .clk         (clk),
                .enable      (issue),
                .test_enable (scan_en),
                .gated_clk   (issue_clk[part])
            );
        end
    endgenerate

    always @(posedge issue_clk[0]) begin
        write_data_low <= head_value;
    end

    always @(posedge issue_clk[1]) begin
        write_data_high <= head_value;
    end

    always @(posedge issue_clk[2]) begin
        write_queue  <= head_queue;
        m_axi_awaddr <= {head_addr, 3'd0};
        m_axi_wstrb  <= head_addr[0] ? 16'hFF00 : 16'h00FF;
    end

    // -- Write responses --------------------------------------------------

    // Writes leave with one ID, so responses return in issue order and the
    // queue of each outstanding write is kept in a small ring.
    wire [RESPONSE_DEPTH*6-1:0] response_queue;
    reg  [3:0]                  response_head;
    reg  [3:0]                  response_tail;
    reg                         b_valid;
    reg                         b_error;

    wire         response_pop = b_valid & (response_count != 5'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            b_open         <= 1'b0;
            b_valid        <= 1'b0;
            response_head  <= 4'd0;
            response_tail  <= 4'd0;
            response_count <= 5'd0;
            wr_error_valid <= 1'b0;
        end else begin
            b_open  <= 1'b1;
            b_valid <= m_axi_bvalid & b_open;
            if (issue) begin
                response_tail <= response_tail + 4'd1;
            end
            if (response_pop) begin
                response_head <= response_head + 4'd1;
            end
            response_count <= response_count + {4'd0, issue} - {4'd0, response_pop};
            wr_error_valid <= response_pop & b_error;
        end
    end

    always @(posedge clk) begin
        b_error <= (m_axi_bresp != 2'd0) | (m_axi_bid != 4'd0);
        if (response_pop) begin
            wr_error_queue <= response_queue[6*response_head +: 6];
        end
    end

    // One gate per ring entry, opened by the issue into it.
    genvar position;
    generate
        for (position = 0; position < RESPONSE_DEPTH; position = position + 1) begin : response_entry
            localparam [3:0] NUMBER = position;

            wire         response_clk;
            reg  [5:0]   queue;

            hws_clock_gate u_response_gate (
                .clk         (clk),
                .enable      (issue & (response_tail == NUMBER)),
                .test_enable (scan_en),
                .gated_clk   (response_clk)
            );

            always @(posedge response_clk) begin
                queue <= head_queue;
            end

            assign response_queue[6*position +: 6] = queue;
        end
    endgenerate

    // -- Unretired queues -------------------------------------------------

    // A queue stays unretired until its last entry has had its increment and
    // its fence write has been accepted on both write channels.
    reg  [63:0]  unretired;

    always @(*) begin : unretired_merge
        integer entry;
        unretired = tail_valid;
        if (inc_stage_valid) begin
            unretired[inc_stage_queue] = 1'b1;
        end
        if (value_stage_valid) begin
            unretired[value_stage_queue] = 1'b1;
        end
        for (entry = 0; entry < WRITEBACK_DEPTH; entry = entry + 1) begin
            if (writeback_used[entry]) begin
                unretired[writeback_queue[6*entry +: 6]] = 1'b1;
            end
        end
        if (aw_pending | w_pending) begin
            unretired[write_queue] = 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_unretired <= 64'd0;
        end else begin
            queue_unretired <= unretired;
        end
    end

endmodule
