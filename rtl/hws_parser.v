// ------------------------------------------------------------------
// hws_parser.v  Packet decode, kernel slots and fence checks
// ------------------------------------------------------------------

module hws_parser (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    // completed packets
    input  wire          pkt_valid,
    input  wire [3:0]    pkt_slot,
    input  wire [5:0]    pkt_queue,
    input  wire [12:0]   pkt_index,
    input  wire          pkt_error,
    output reg           pkt_pop,

    // packet buffer read port
    output wire          pktbuf_rd_en,
    output wire [5:0]    pktbuf_rd_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [127:0]  pktbuf_rd_data,
    /* verilator lint_on UNUSEDSIGNAL */

    // queue state from the scheduler
    input  wire [63:0]   queue_blocked,
    input  wire [63:0]   queue_stopped,
    input  wire [63:0]   queue_skip,

    // packet outcome to the scheduler
    output reg           parse_done,
    output reg  [5:0]    parse_queue,
    output reg  [12:0]   parse_index,
    output reg  [1:0]    parse_outcome,
    output reg  [2:0]    parse_error,
    output reg  [6:0]    parse_slot,
    output wire          hold_pending_valid,
    output wire [5:0]    hold_pending_queue,

    // fence checks
    output reg           parser_chk_valid,
    input  wire          parser_chk_ready,
    output wire [8:0]    parser_chk_event,
    output wire [5:0]    parser_chk_tag,
    input  wire          parser_chk_rvalid,
    input  wire [5:0]    parser_chk_rtag,
    input  wire [63:0]   parser_chk_rvalue,
    output wire          fence_met,
    output wire          fence_unmet,
    output wire [63:0]   fence_wait_value,

    // wait value write through the queue context unit
    output reg           ctx_wait_req,
    output wire [5:0]    ctx_wait_queue,
    output wire [63:0]   ctx_wait_value,
    input  wire          ctx_wait_gnt,

    // kernel descriptor row
    output reg           kdesc_wr_en,
    output reg  [6:0]    kdesc_wr_addr,
    output wire [127:0]  kdesc_wr_data,

    // retire record row and retire-order entry
    output reg           rec_wr_en,
    output reg  [6:0]    rec_wr_addr,
    output reg  [63:0]   rec_wr_data,
    output reg           entry_valid,
    output reg  [6:0]    entry_slot,
    output reg  [5:0]    entry_queue,
    output reg  [8:0]    entry_event,
    output reg           entry_done,

    // freed kernel slots
    input  wire          free_valid,
    input  wire [6:0]    free_slot,

    // kernel launch request
    output reg           parse_launch_valid,
    output reg  [6:0]    parse_launch_slot,
    input  wire          parse_launch_ready
);

    localparam OUTCOME_EXEC   = 2'd0;
    localparam OUTCOME_HOLD   = 2'd1;
    localparam OUTCOME_REWIND = 2'd2;
    localparam OUTCOME_STALE  = 2'd3;

    localparam KIND_STALE    = 3'd0;
    localparam KIND_DROP     = 3'd1;
    localparam KIND_ERROR    = 3'd2;
    localparam KIND_FENCE    = 3'd3;
    localparam KIND_SIGNAL   = 3'd4;
    localparam KIND_DISPATCH = 3'd5;
    localparam KIND_HOLD     = 3'd6;

    localparam ERROR_TYPE  = 3'd1;
    localparam ERROR_READ  = 3'd2;
    localparam ERROR_GRID  = 3'd3;
    localparam ERROR_NEEDS = 3'd4;

    genvar part;
    genvar bit_index;
    genvar section;

    // ------------------------------------------------------------------
    // Partial product reduction
    // ------------------------------------------------------------------
    // Sixteen rows of partial products reduced to a sum and a carry row by
    // six levels of 3:2 adders. Rows are 35 bits wide. The reduced pair adds
    // up, modulo 2^35, to the exact product, which is always below 2^35.
    function [69:0] carry_save_16;
        input [16*35-1:0] rows;
        reg   [16*35-1:0] work;
        reg   [16*35-1:0] reduced;
        reg   [34:0]      first;
        reg   [34:0]      second;
        reg   [34:0]      third;
        integer count;
        integer groups;
        integer level;
        integer group;
        integer rest;
        begin
            work  = rows;
            count = 16;
            for (level = 0; level < 6; level = level + 1) begin
                reduced = {16*35{1'b0}};
                groups  = count / 3;
                for (group = 0; group < 5; group = group + 1) begin
                    if (group < groups) begin
                        first  = work[35*(3*group) +: 35];
                        second = work[35*(3*group+1) +: 35];
                        third  = work[35*(3*group+2) +: 35];
                        reduced[35*(2*group) +: 35]   = first ^ second ^ third;
                        reduced[35*(2*group+1) +: 35] = ((first & second) | (first & third) | (second & third)) << 1;
                    end
                end
                for (rest = 0; rest < 2; rest = rest + 1) begin
                    if (3*groups + rest < count) begin
                        reduced[35*(2*groups+rest) +: 35] = work[35*(3*groups+rest) +: 35];
                    end
                end
                count = 2*groups + (count - 3*groups);
                work  = reduced;
            end
            carry_save_16 = work[69:0];
        end
    endfunction

    // ------------------------------------------------------------------
    // Front stage: four row reads per packet
    // ------------------------------------------------------------------
    reg          front_busy;
    reg          front_rows_done;
    reg  [1:0]   front_row;
    reg  [3:0]   front_slot;
    reg  [5:0]   front_queue;
    reg  [12:0]  front_index;
    reg          front_pkt_error;

    reg          back_valid;
    reg  [5:0]   back_queue;
    wire         back_free;

    // A packet of the queue that the back stage still holds waits, so that
    // its queue state is sampled after the earlier packet's outcome.
    wire         same_queue_wait = back_valid & (back_queue == pkt_queue);
    wire         front_start     = ~front_busy & pkt_valid & ~same_queue_wait;
    wire         front_reading   = front_busy & ~front_rows_done;
    wire         front_complete  = front_busy & (front_rows_done | (front_row == 2'd3));
    wire         handoff         = front_complete & back_free;

    assign pktbuf_rd_en   = front_start | front_reading;
    assign pktbuf_rd_addr = front_busy ? {front_slot, front_row} : {pkt_slot, 2'd0};

    always @(posedge clk) begin
        if (!rst_n) begin
            front_busy      <= 1'b0;
            front_rows_done <= 1'b0;
            front_row       <= 2'd0;
            front_slot      <= 4'd0;
            front_queue     <= 6'd0;
            front_index     <= 13'd0;
            front_pkt_error <= 1'b0;
            pkt_pop         <= 1'b0;
        end else begin
            pkt_pop <= front_reading & (front_row == 2'd2);
            if (front_start) begin
                front_busy      <= 1'b1;
                front_rows_done <= 1'b0;
                front_row       <= 2'd1;
                front_slot      <= pkt_slot;
                front_queue     <= pkt_queue;
                front_index     <= pkt_index;
                front_pkt_error <= pkt_error;
            end else begin
                if (front_reading) begin
                    front_row <= front_row + 2'd1;
                    if (front_row == 2'd3) begin
                        front_rows_done <= 1'b1;
                    end
                end
                if (handoff) begin
                    front_busy <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Row capture and queue state sample
    // ------------------------------------------------------------------
    // Rows 2 and 3 are read to keep the four-cycle slot, but carry nothing.
    reg          row_arrives;
    reg  [1:0]   row_arriving;
    reg  [7:0]   row0_type;
    reg  [8:0]   row0_event;
    reg  [77:0]  row0_work;
    reg  [63:0]  row1;
    reg          sample_blocked;
    reg          sample_stopped;
    reg          sample_skip;

    // The banks behind a gate load on every edge that the gate passes, since
    // the gate enable is their only load condition. With scan_en set they
    // load on every edge. A wide bank is split over several gates with one
    // enable, so that no gate drives more than about 70 registers and the
    // gated branches of the clock tree stay shallow.
    wire         row0_load = row_arrives & (row_arriving == 2'd0);
    wire         row1_load = row_arrives & (row_arriving == 2'd1);
    wire [1:0]   row0_clk;
    wire         row1_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            row_arrives  <= 1'b0;
            row_arriving <= 2'd0;
        end else begin
            row_arrives  <= pktbuf_rd_en;
            row_arriving <= front_busy ? front_row : 2'd0;
        end
    end

    generate
        for (part = 0; part < 2; part = part + 1) begin : row0_gate
            hws_clock_gate u_gate (
                .clk         (clk),
                .enable      (row0_load | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (row0_clk[part])
            );
        end
    endgenerate

    hws_clock_gate u_row1_gate (
        .clk         (clk),
        .enable      (row1_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (row1_clk)
    );

    always @(posedge row0_clk[0]) begin
        if (!rst_n) begin
            row0_work <= 78'd0;
        end else begin
            row0_work <= pktbuf_rd_data[109:32];
        end
    end

    always @(posedge row0_clk[1]) begin
        if (!rst_n) begin
            row0_type      <= 8'd0;
            row0_event     <= 9'd0;
            sample_blocked <= 1'b0;
            sample_stopped <= 1'b0;
            sample_skip    <= 1'b0;
        end else begin
            row0_type      <= pktbuf_rd_data[7:0];
            row0_event     <= pktbuf_rd_data[24:16];
            sample_blocked <= queue_blocked[front_queue];
            sample_stopped <= queue_stopped[front_queue];
            sample_skip    <= queue_skip[front_queue];
        end
    end

    always @(posedge row1_clk) begin
        if (!rst_n) begin
            row1 <= 64'd0;
        end else begin
            row1 <= pktbuf_rd_data[63:0];
        end
    end

    // ------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------
    wire [15:0]  grid_x      = row0_work[15:0];
    wire [15:0]  grid_y      = row0_work[31:16];
    wire [15:0]  grid_z      = row0_work[47:32];
    wire [5:0]   need_waves  = row0_work[53:48];
    wire [11:0]  need_regs   = row0_work[65:54];
    wire [11:0]  need_lds    = row0_work[77:66];

    wire         is_dispatch = row0_type == 8'h01;
    wire         is_fence    = row0_type == 8'h02;
    wire         is_signal   = row0_type == 8'h03;
    wire         grid_zero   = (grid_x == 16'd0) | (grid_y == 16'd0) | (grid_z == 16'd0);
    wire         needs_bad   = (need_waves == 6'd0) | (need_waves > 6'd32)
                             | (need_regs > 12'd2048) | (need_lds > 12'd2048);
    wire         holdable    = is_dispatch & ~front_pkt_error & ~grid_zero & ~needs_bad;

    reg  [2:0]   front_kind;
    reg  [2:0]   front_error_code;

    always @(*) begin
        front_error_code = 3'd0;
        if (sample_skip) begin
            front_kind = KIND_STALE;
        end else if (sample_stopped) begin
            front_kind = KIND_DROP;
        end else if (sample_blocked) begin
            front_kind = holdable ? KIND_HOLD : KIND_DROP;
        end else if (front_pkt_error) begin
            front_kind       = KIND_ERROR;
            front_error_code = ERROR_READ;
        end else if (is_dispatch) begin
            front_kind = KIND_DISPATCH;
        end else if (is_fence) begin
            front_kind = KIND_FENCE;
        end else if (is_signal) begin
            front_kind = KIND_SIGNAL;
        end else begin
            front_kind       = KIND_ERROR;
            front_error_code = ERROR_TYPE;
        end
    end

    // ------------------------------------------------------------------
    // Workgroup total, x * y * z in four stages
    // ------------------------------------------------------------------
    // Each product is reduced to carry-save form in one stage and added up in
    // the next, so no stage holds a full multiplier.
    reg  [16*35-1:0] rows_xy;
    reg  [69:0]      saved_xy;

    always @(*) begin : rows_xy_form
        integer k;
        for (k = 0; k < 16; k = k + 1) begin
            rows_xy[35*k +: 35] = {19'd0, grid_x & {16{grid_y[k]}}} << k;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            saved_xy <= 70'd0;
        end else begin
            saved_xy <= carry_save_16(rows_xy);
        end
    end

    // ------------------------------------------------------------------
    // Back stage: outcome, slot, rows and launch
    // ------------------------------------------------------------------
    reg  [1:0]   back_age;
    reg  [12:0]  back_index;
    reg  [2:0]   back_kind;
    reg  [2:0]   back_error_code;
    reg  [8:0]   back_event;
    reg  [15:0]  back_x;
    reg  [15:0]  back_y;
    reg  [15:0]  back_z;
    reg  [5:0]   back_waves;
    reg  [11:0]  back_regs;
    reg  [11:0]  back_lds;
    reg  [63:0]  back_row1;
    reg          back_zero;
    reg          back_needs_bad;
    reg  [18:0]  back_xy;
    reg          back_xy_big;

    reg  [16*35-1:0] rows_xyz;
    reg  [69:0]      saved_xyz;
    reg  [18:0]      back_total;
    reg              back_total_big;

    always @(*) begin : rows_xyz_form
        integer k;
        for (k = 0; k < 16; k = k + 1) begin
            rows_xyz[35*k +: 35] = {16'd0, back_xy & {19{back_z[k]}}} << k;
        end
    end

    // ------------------------------------------------------------------
    // Product sums and size checks
    // ------------------------------------------------------------------
    // Only bits 18 to 0 of a product are added. While those are zero, the
    // carry into bit i is a[i-1] | b[i-1], so bits 34 to 19 are all zero
    // exactly when a[i] ^ b[i] matches it at every bit, with the low sum's
    // carry at bit 19. The carry out of bit 34 is dropped, as in the sum.
    wire [139:0] product_pairs = {saved_xyz, saved_xy};
    wire [37:0]  product_sums;
    wire [1:0]   product_big;

    generate
        for (part = 0; part < 2; part = part + 1) begin : product
            wire [34:0]  first  = product_pairs[70*part +: 35];
            wire [34:0]  second = product_pairs[70*part + 35 +: 35];
            wire [34:0]  half   = first ^ second;
            wire [18:0]  both   = first[18:0] & second[18:0];
            wire [33:0]  either = first[33:0] | second[33:0];

            // carries within groups of four
            wire [18:0]  run_generate;
            /* verilator lint_off UNUSEDSIGNAL */
            wire [18:0]  run_propagate;
            /* verilator lint_on UNUSEDSIGNAL */
            for (bit_index = 0; bit_index < 19; bit_index = bit_index + 1) begin : run
                if (bit_index % 4 == 0) begin : head
                    assign run_generate[bit_index]  = both[bit_index];
                    assign run_propagate[bit_index] = either[bit_index];
                end else begin : tail
                    assign run_generate[bit_index]  = both[bit_index]
                                                    | (either[bit_index] & run_generate[bit_index-1]);
                    assign run_propagate[bit_index] = either[bit_index] & run_propagate[bit_index-1];
                end
            end

            // carries into the groups
            (* keep *) wire [4:0] group_generate = {run_generate[18], run_generate[15], run_generate[11],
                                            run_generate[7], run_generate[3]};
            (* keep *) wire [4:1] group_propagate = {run_propagate[18], run_propagate[15], run_propagate[11],
                                            run_propagate[7]};
            wire [5:0]   group_carry;

            assign group_carry[0] = 1'b0;
            assign group_carry[1] = group_generate[0];
            assign group_carry[2] = group_generate[1]
                                  | (group_propagate[1] & group_generate[0]);
            assign group_carry[3] = group_generate[2]
                                  | (group_propagate[2] & group_generate[1])
                                  | (group_propagate[2] & group_propagate[1] & group_generate[0]);
            assign group_carry[4] = group_generate[3]
                                  | (group_propagate[3] & group_generate[2])
                                  | (group_propagate[3] & group_propagate[2] & group_generate[1])
                                  | (group_propagate[3] & group_propagate[2] & group_propagate[1]
                                     & group_generate[0]);
            // The carry into bit 19 is an OR of kept terms, so that synthesis
            // does not chain it through the carries of the low sum.
            (* keep *) wire [4:0] carry_term;

            assign carry_term[4]  = group_generate[4];
            assign carry_term[3]  = group_propagate[4] & group_generate[3];
            assign carry_term[2]  = group_propagate[4] & group_propagate[3] & group_generate[2];
            assign carry_term[1]  = group_propagate[4] & group_propagate[3] & group_propagate[2]
                                  & group_generate[1];
            assign carry_term[0]  = group_propagate[4] & group_propagate[3] & group_propagate[2]
                                  & group_propagate[1] & group_generate[0];
            assign group_carry[5] = |carry_term;

            // low sum
            wire [18:0]  carry;

            for (bit_index = 0; bit_index < 19; bit_index = bit_index + 1) begin : sum
                if (bit_index % 4 == 0) begin : head
                    assign carry[bit_index] = group_carry[bit_index/4];
                end else begin : tail
                    assign carry[bit_index] = run_generate[bit_index-1]
                                            | (run_propagate[bit_index-1] & group_carry[bit_index/4]);
                end
            end

            assign product_sums[19*part +: 19] = half[18:0] ^ carry;

            // upper bits zero
            wire [34:20] upper_match = ~(half[34:20] ^ either[33:19]);
            wire [3:0]   upper_quad  = {&upper_match[34:32], &upper_match[31:28],
                                        &upper_match[27:24], &upper_match[23:20]};
            wire         carry_match = ~(half[19] ^ group_carry[5]);

            assign product_big[part] = ~(&upper_quad & carry_match);
        end
    endgenerate

    wire [18:0]  sum_xy  = product_sums[18:0];
    wire [18:0]  sum_xyz = product_sums[37:19];
    wire         big_xy  = product_big[0];
    wire         big_xyz = product_big[1];

    always @(posedge clk) begin
        if (!rst_n) begin
            saved_xyz      <= 70'd0;
            back_total     <= 19'd0;
            back_total_big <= 1'b0;
        end else begin
            saved_xyz      <= carry_save_16(rows_xyz);
            back_total     <= sum_xyz;
            back_total_big <= big_xyz;
        end
    end

    // slot free list
    reg  [127:0] free_map;
    reg  [6:0]   alloc_slot;
    reg          slot_available;

    // fence check progress
    reg          check_waiting;
    reg          check_returned;
    reg  [63:0]  check_value;
    reg          check_answered;
    reg          check_met;

    wire         too_large = ~back_zero & (back_xy_big | back_total_big);
    wire         kind_dispatch = back_kind == KIND_DISPATCH;
    wire         kind_hold     = back_kind == KIND_HOLD;
    wire         kind_signal   = back_kind == KIND_SIGNAL;
    wire         kind_fence    = back_kind == KIND_FENCE;

    wire         dispatch_ok = kind_dispatch & ~too_large & (back_zero | ~back_needs_bad);
    wire         hold_ok     = kind_hold & ~too_large;
    wire         launches    = dispatch_ok & ~back_zero;
    wire         takes_slot  = dispatch_ok | hold_ok | kind_signal;
    wire         writes_desc = launches | hold_ok;

    reg  [1:0]   outcome;
    reg  [2:0]   outcome_error;

    always @(*) begin
        outcome_error = 3'd0;
        case (back_kind)
            KIND_STALE: begin
                outcome = OUTCOME_STALE;
            end
            KIND_DROP: begin
                outcome = OUTCOME_REWIND;
            end
            KIND_ERROR: begin
                outcome       = OUTCOME_REWIND;
                outcome_error = back_error_code;
            end
            KIND_HOLD: begin
                outcome = too_large ? OUTCOME_REWIND : OUTCOME_HOLD;
            end
            KIND_DISPATCH: begin
                if (too_large) begin
                    outcome       = OUTCOME_REWIND;
                    outcome_error = ERROR_GRID;
                end else if (!back_zero && back_needs_bad) begin
                    outcome       = OUTCOME_REWIND;
                    outcome_error = ERROR_NEEDS;
                end else begin
                    outcome = OUTCOME_EXEC;
                end
            end
            default: begin
                outcome = OUTCOME_EXEC;
            end
        endcase
    end

    // The event value comes straight from the bank output, so it is
    // registered, and the compare registered again, before either is used.
    wire         fence_done = (check_answered & check_met) | (ctx_wait_req & ctx_wait_gnt);
    wire         other_done = (back_age == 2'd2)
                            & (~takes_slot | slot_available)
                            & (~launches | ~parse_launch_valid);
    wire         back_commit = back_valid & (kind_fence ? fence_done : other_done);

    assign back_free = ~back_valid | back_commit;

    assign fence_met        = back_valid & kind_fence & check_answered & check_met;
    assign fence_unmet      = ctx_wait_req & ctx_wait_gnt;
    assign fence_wait_value = back_row1;

    assign parser_chk_event = back_event;
    assign parser_chk_tag   = back_queue;
    assign ctx_wait_queue   = back_queue;
    assign ctx_wait_value   = back_row1;

    assign hold_pending_valid = back_valid & kind_hold;
    assign hold_pending_queue = back_queue;

    always @(posedge clk) begin
        if (!rst_n) begin
            back_valid <= 1'b0;
            back_age   <= 2'd0;
        end else begin
            if (handoff) begin
                back_valid <= 1'b1;
                back_age   <= 2'd0;
            end else begin
                if (back_commit) begin
                    back_valid <= 1'b0;
                end
                if (back_age != 2'd2) begin
                    back_age <= back_age + 2'd1;
                end
            end
        end
    end

    wire [2:0]   back_clk;

    generate
        for (part = 0; part < 3; part = part + 1) begin : back_gate
            hws_clock_gate u_gate (
                .clk         (clk),
                .enable      (handoff | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (back_clk[part])
            );
        end
    endgenerate

    always @(posedge back_clk[0]) begin
        if (!rst_n) begin
            back_row1 <= 64'd0;
        end else begin
            back_row1 <= row1;
        end
    end

    always @(posedge back_clk[1]) begin
        if (!rst_n) begin
            back_x  <= 16'd0;
            back_y  <= 16'd0;
            back_z  <= 16'd0;
            back_xy <= 19'd0;
        end else begin
            back_x  <= grid_x;
            back_y  <= grid_y;
            back_z  <= grid_z;
            back_xy <= sum_xy;
        end
    end

    always @(posedge back_clk[2]) begin
        if (!rst_n) begin
            back_queue      <= 6'd0;
            back_index      <= 13'd0;
            back_kind       <= KIND_STALE;
            back_error_code <= 3'd0;
            back_event      <= 9'd0;
            back_waves      <= 6'd0;
            back_regs       <= 12'd0;
            back_lds        <= 12'd0;
            back_zero       <= 1'b0;
            back_needs_bad  <= 1'b0;
            back_xy_big     <= 1'b0;
        end else begin
            back_queue      <= front_queue;
            back_index      <= front_index;
            back_kind       <= front_kind;
            back_error_code <= front_error_code;
            back_event      <= row0_event;
            back_waves      <= need_waves;
            back_regs       <= need_regs;
            back_lds        <= need_lds;
            back_zero       <= grid_zero;
            back_needs_bad  <= needs_bad;
            back_xy_big     <= big_xy;
        end
    end

    // ------------------------------------------------------------------
    // Fence check
    // ------------------------------------------------------------------
    // check_value >= back_row1 as a tree of 4-bit groups. The group flags
    // are kept as nets so that synthesis does not fold the tree into the
    // bit-serial compare again.
    function [1:0] compare_four;
        input [3:0] above;
        input [3:0] same;
        begin
            compare_four[1] = above[3]
                            | (same[3] & above[2])
                            | (same[3] & same[2] & above[1])
                            | (same[3] & same[2] & same[1] & above[0]);
            compare_four[0] = &same;
        end
    endfunction

    (* keep *) wire [15:0] nibble_greater;
    (* keep *) wire [15:0] nibble_equal;
    (* keep *) wire [3:0]  quarter_greater;
    (* keep *) wire [3:0]  quarter_equal;

    generate
        for (section = 0; section < 16; section = section + 1) begin : nibble
            wire [3:0] value = check_value[4*section +: 4];
            wire [3:0] bound = back_row1[4*section +: 4];

            assign {nibble_greater[section], nibble_equal[section]} = compare_four(value & ~bound,
                                                                                   ~(value ^ bound));
        end

        for (section = 0; section < 4; section = section + 1) begin : quarter
            assign {quarter_greater[section], quarter_equal[section]}
                = compare_four(nibble_greater[4*section +: 4], nibble_equal[4*section +: 4]);
        end
    endgenerate

    wire [1:0]   value_compare  = compare_four(quarter_greater, quarter_equal);
    wire         value_at_least = |value_compare;

    // The queue is marked blocked by the scheduler on the handshake edge.
    wire         check_response = check_waiting & parser_chk_rvalid & (parser_chk_rtag == back_queue);

    always @(posedge clk) begin
        if (!rst_n) begin
            parser_chk_valid <= 1'b0;
            check_waiting    <= 1'b0;
            check_returned   <= 1'b0;
            check_answered   <= 1'b0;
            check_met        <= 1'b0;
            ctx_wait_req     <= 1'b0;
        end else begin
            if (handoff && front_kind == KIND_FENCE) begin
                parser_chk_valid <= 1'b1;
            end else if (parser_chk_ready) begin
                parser_chk_valid <= 1'b0;
            end
            if (parser_chk_valid && parser_chk_ready) begin
                check_waiting <= 1'b1;
            end else if (check_response) begin
                check_waiting <= 1'b0;
            end
            check_returned <= check_response;
            check_answered <= check_returned;
            check_met      <= value_at_least;
            if (check_answered && !check_met) begin
                ctx_wait_req <= 1'b1;
            end else if (ctx_wait_gnt) begin
                ctx_wait_req <= 1'b0;
            end
        end
    end

    wire         check_clk;

    hws_clock_gate u_check_gate (
        .clk         (clk),
        .enable      (check_response | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (check_clk)
    );

    always @(posedge check_clk) begin
        if (!rst_n) begin
            check_value <= 64'd0;
        end else begin
            check_value <= parser_chk_rvalue;
        end
    end

    // ------------------------------------------------------------------
    // Kernel slot free list
    // ------------------------------------------------------------------
    // alloc_slot trails the map by a cycle. Two allocations are always at
    // least three cycles apart, so it never names a slot already taken.
    // The first free slot is found in 16 groups of eight, then over the
    // groups in four quarters, all within the one cycle. The group flags
    // are kept as nets for the same reason as in the fence compare.
    (* keep *) wire [15:0] group_free;
    (* keep *) wire [47:0] group_first;
    (* keep *) wire [3:0]  quarter_free;
    wire [15:0]  group_chosen;

    generate
        for (section = 0; section < 16; section = section + 1) begin : slot_group
            wire [7:0] free = free_map[8*section +: 8];

            assign group_free[section]          = |free;
            assign group_first[3*section +: 3]  = free[0] ? 3'd0
                                              : free[1] ? 3'd1
                                              : free[2] ? 3'd2
                                              : free[3] ? 3'd3
                                              : free[4] ? 3'd4
                                              : free[5] ? 3'd5
                                              : free[6] ? 3'd6
                                              :           3'd7;
        end

        for (section = 0; section < 4; section = section + 1) begin : slot_quarter
            assign quarter_free[section] = |group_free[4*section +: 4];
        end
    endgenerate

    wire [3:0]   quarter_clear = {~|quarter_free[2:0], ~|quarter_free[1:0], ~quarter_free[0], 1'b1};

    generate
        for (section = 0; section < 16; section = section + 1) begin : slot_choice
            if (section % 4 == 0) begin : head
                assign group_chosen[section] = group_free[section] & quarter_clear[section/4];
            end else begin : tail
                assign group_chosen[section] = group_free[section] & quarter_clear[section/4]
                                           & ~|group_free[section-1 : section - section%4];
            end
        end
    endgenerate

    reg  [6:0]   first_free;

    always @(*) begin : first_free_encode
        integer chosen;
        first_free = 7'd0;
        for (chosen = 0; chosen < 16; chosen = chosen + 1) begin
            if (group_chosen[chosen]) begin
                first_free = first_free | {chosen[3:0], group_first[3*chosen +: 3]};
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            free_map       <= {128{1'b1}};
            alloc_slot     <= 7'd0;
            slot_available <= 1'b0;
        end else begin
            if (back_commit && takes_slot) begin
                free_map[alloc_slot] <= 1'b0;
            end
            if (free_valid) begin
                free_map[free_slot] <= 1'b1;
            end
            alloc_slot     <= first_free;
            slot_available <= |quarter_free;
        end
    end

    // ------------------------------------------------------------------
    // Outcome, rows, entry and launch request
    // ------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            parse_done         <= 1'b0;
            kdesc_wr_en        <= 1'b0;
            rec_wr_en          <= 1'b0;
            entry_valid        <= 1'b0;
            parse_launch_valid <= 1'b0;
        end else begin
            parse_done  <= back_commit;
            kdesc_wr_en <= back_commit & writes_desc;
            rec_wr_en   <= back_commit & takes_slot;
            entry_valid <= back_commit & takes_slot;
            if (back_commit && launches) begin
                parse_launch_valid <= 1'b1;
            end else if (parse_launch_ready) begin
                parse_launch_valid <= 1'b0;
            end
        end
    end

    wire [127:0] kdesc_row = {8'd0, back_row1[47:6], back_lds, back_regs, back_waves,
                              back_z, back_y, back_x};
    wire [63:0]  rec_row   = kind_signal ? {back_event, back_queue, 49'd0}
                                         : {back_event, back_queue, back_lds, back_regs, back_waves,
                                            back_total};
    wire [3:0]   commit_clk;
    reg  [63:0]  kdesc_low;
    reg  [63:0]  kdesc_high;

    assign kdesc_wr_data = {kdesc_high, kdesc_low};

    generate
        for (part = 0; part < 4; part = part + 1) begin : commit_gate
            hws_clock_gate u_gate (
                .clk         (clk),
                .enable      (back_commit | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (commit_clk[part])
            );
        end
    endgenerate

    always @(posedge commit_clk[0]) begin
        if (!rst_n) begin
            kdesc_low <= 64'd0;
        end else begin
            kdesc_low <= kdesc_row[63:0];
        end
    end

    always @(posedge commit_clk[1]) begin
        if (!rst_n) begin
            kdesc_high <= 64'd0;
        end else begin
            kdesc_high <= kdesc_row[127:64];
        end
    end

    always @(posedge commit_clk[2]) begin
        if (!rst_n) begin
            rec_wr_data <= 64'd0;
        end else begin
            rec_wr_data <= rec_row;
        end
    end

    always @(posedge commit_clk[3]) begin
        if (!rst_n) begin
            parse_queue       <= 6'd0;
            parse_index       <= 13'd0;
            parse_outcome     <= OUTCOME_EXEC;
            parse_error       <= 3'd0;
            parse_slot        <= 7'd0;
            kdesc_wr_addr     <= 7'd0;
            rec_wr_addr       <= 7'd0;
            entry_slot        <= 7'd0;
            entry_queue       <= 6'd0;
            entry_event       <= 9'd0;
            entry_done        <= 1'b0;
            parse_launch_slot <= 7'd0;
        end else begin
            parse_queue   <= back_queue;
            parse_index   <= back_index;
            parse_outcome <= outcome;
            parse_error   <= outcome_error;
            parse_slot    <= alloc_slot;
            kdesc_wr_addr <= alloc_slot;
            rec_wr_addr   <= alloc_slot;
            entry_slot    <= alloc_slot;
            entry_queue   <= back_queue;
            entry_event   <= back_event;
            entry_done    <= kind_signal | back_zero;
            if (launches) begin
                parse_launch_slot <= alloc_slot;
            end
        end
    end

endmodule
