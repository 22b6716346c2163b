// ------------------------------------------------------------------
// hws_dep.v  Event banks, increments, checks and wake broadcast
// ------------------------------------------------------------------

module hws_dep (
    input  wire          clk,
    input  wire          rst_n,

    // event increment from retire
    input  wire          inc_valid,
    output reg           inc_ready,
    input  wire [8:0]    inc_event,
    output reg           inc_rvalid,
    output wire [63:0]   inc_rvalue,

    // fence checks from the parser
    input  wire          parser_chk_valid,
    output reg           parser_chk_ready,
    input  wire [8:0]    parser_chk_event,
    input  wire [5:0]    parser_chk_tag,
    output reg           parser_chk_rvalid,
    output reg  [5:0]    parser_chk_rtag,
    output wire [63:0]   parser_chk_rvalue,

    // re-checks from the scheduler
    input  wire          sched_chk_valid,
    output reg           sched_chk_ready,
    input  wire [8:0]    sched_chk_event,
    input  wire [5:0]    sched_chk_tag,
    output reg           sched_chk_rvalid,
    output reg  [5:0]    sched_chk_rtag,
    output wire [63:0]   sched_chk_rvalue,

    // ring access from the register file
    input  wire          cfg_event_req,
    input  wire          cfg_event_we,
    input  wire [8:0]    cfg_event_num,
    input  wire [63:0]   cfg_event_wdata,
    output reg           cfg_event_ack,
    output reg  [63:0]   cfg_event_rdata,
    output reg           cfg_event_err,
    output reg           sweep_busy,

    // wake broadcast
    output reg           wake_valid,
    output reg  [8:0]    wake_event,
    output reg  [63:0]   wake_value,

    // even event bank
    output wire          event_even_en,
    output wire          event_even_we,
    output wire [7:0]    event_even_addr,
    output wire [63:0]   event_even_wr_data,
    input  wire [63:0]   event_even_rd_data,

    // odd event bank
    output wire          event_odd_en,
    output wire          event_odd_we,
    output wire [7:0]    event_odd_addr,
    output wire [63:0]   event_odd_wr_data,
    input  wire [63:0]   event_odd_rd_data
);

    // -- Clearing sweep ---------------------------------------------------

    reg  [7:0]   sweep_row;

    wire         sweep_last      = (sweep_row == 8'd255);
    wire         sweep_busy_next = sweep_busy & ~sweep_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            sweep_busy <= 1'b1;
            sweep_row  <= 8'd0;
        end else if (sweep_busy) begin
            sweep_busy <= ~sweep_last;
            sweep_row  <= sweep_row + 8'd1;
        end
    end

    // -- Increment read and write -----------------------------------------

    // The increment reads its bank on the handshake edge and writes the sum
    // on the next one. inc_ready is low for the cycle after a handshake, so
    // the next increment reads only after that write has landed and no
    // forwarding path is needed at any distance.
    reg          write_pending;
    reg  [8:0]   write_event;

    wire         inc_take   = inc_valid & inc_ready;
    wire         inc_even   = inc_take & ~inc_event[0];
    wire         inc_odd    = inc_take &  inc_event[0];
    wire         write_even = write_pending & ~write_event[0];
    wire         write_odd  = write_pending &  write_event[0];

    wire [63:0]  read_value = write_event[0] ? event_odd_rd_data : event_even_rd_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pending <= 1'b0;
            write_event   <= 9'd0;
        end else begin
            write_pending <= inc_take;
            if (inc_take) begin
                write_event <= inc_event;
            end
        end
    end

    // -- Increment carries ------------------------------------------------

    // The carry into bit n is the AND of all bits below it, taken from flags
    // of 4-bit and 16-bit blocks in three levels. The level nets are kept,
    // because synthesis folds an unkept tree back into a 64-bit chain
    // wherever its wireless estimate shows slack.
    (* keep *) wire [14:0]  nibble_ones;
    (* keep *) wire [2:0]   block_ones;
    (* keep *) wire [63:0]  carry;
    wire       [63:0]  incremented;

    genvar nibble;
    genvar block;
    genvar position;
    generate
        for (nibble = 0; nibble < 15; nibble = nibble + 1) begin : nibble_flag
            assign nibble_ones[nibble] = &read_value[4*nibble +: 4];
        end

        for (block = 0; block < 3; block = block + 1) begin : block_flag
            assign block_ones[block] = &nibble_ones[4*block +: 4];
        end

        for (position = 0; position < 64; position = position + 1) begin : carry_bit
            localparam BIT    = position % 4;
            localparam NIBBLE = (position / 4) % 4;
            localparam BLOCK  = position / 16;

            (* keep *) wire bits_below;
            (* keep *) wire nibbles_below;
            (* keep *) wire blocks_below;

            if (BIT == 0) begin : first_bit
                assign bits_below = 1'b1;
            end else begin : later_bit
                assign bits_below = &read_value[position-BIT +: BIT];
            end

            if (NIBBLE == 0) begin : first_nibble
                assign nibbles_below = 1'b1;
            end else begin : later_nibble
                assign nibbles_below = &nibble_ones[4*BLOCK +: NIBBLE];
            end

            if (BLOCK == 0) begin : first_block
                assign blocks_below = 1'b1;
            end else begin : later_block
                assign blocks_below = &block_ones[0 +: BLOCK];
            end

            assign carry[position]       = bits_below & nibbles_below & blocks_below;
            assign incremented[position] = read_value[position] ^ carry[position];
        end
    endgenerate

    // -- Ring access ------------------------------------------------------

    // The request is a level held until the ack. It is served once and then
    // ignored until it has been seen low.
    reg          ring_armed;
    reg          ring_served;
    reg          ring_served_read;
    reg          ring_served_odd;
    reg          ring_refused;

    wire         ring_request  = cfg_event_req & ring_armed;
    wire         ring_bank_odd = cfg_event_num[0];
    wire         ring_blocked  = ring_bank_odd ? (write_odd | inc_odd) : (write_even | inc_even);

    // A ring write also waits out an increment write in the other bank,
    // because the wake broadcast carries one write per cycle.
    wire         ring_go      = ring_request & ~sweep_busy & ~ring_blocked
                              & ~(cfg_event_we & write_pending);
    wire         ring_stop    = ring_request & sweep_busy;
    wire         ring_write   = ring_go & cfg_event_we;
    wire         ring_to_even = ring_go & ~ring_bank_odd;
    wire         ring_to_odd  = ring_go &  ring_bank_odd;
    wire         ring_waiting = ring_request & ~sweep_busy & ~ring_go;

    always @(posedge clk) begin
        if (!rst_n) begin
            ring_armed       <= 1'b1;
            ring_served      <= 1'b0;
            ring_served_read <= 1'b0;
            ring_served_odd  <= 1'b0;
            ring_refused     <= 1'b0;
            cfg_event_ack    <= 1'b0;
            cfg_event_err    <= 1'b0;
            cfg_event_rdata  <= 64'd0;
        end else begin
            if (ring_go | ring_stop) begin
                ring_armed <= 1'b0;
            end else if (!cfg_event_req) begin
                ring_armed <= 1'b1;
            end
            ring_served      <= ring_go | ring_stop;
            ring_served_read <= ring_go & ~cfg_event_we;
            ring_served_odd  <= ring_bank_odd;
            ring_refused     <= ring_stop;
            cfg_event_ack    <= ring_served;
            if (ring_served) begin
                cfg_event_err <= ring_refused;
                if (ring_served_read) begin
                    cfg_event_rdata <= ring_served_odd ? event_odd_rd_data : event_even_rd_data;
                end else begin
                    cfg_event_rdata <= 64'd0;
                end
            end
        end
    end

    // -- Check ports ------------------------------------------------------

    // A check that loses its bank is held here and retried on the next edge.
    // chk_ready stays low while one is held.
    reg          parser_held;
    reg  [8:0]   parser_held_event;
    reg  [5:0]   parser_held_tag;
    reg          sched_held;
    reg  [8:0]   sched_held_event;
    reg  [5:0]   sched_held_tag;

    wire         parser_take  = parser_chk_valid & parser_chk_ready;
    wire         parser_want  = parser_held | parser_take;
    wire [8:0]   parser_event = parser_held ? parser_held_event : parser_chk_event;
    wire [5:0]   parser_tag   = parser_held ? parser_held_tag   : parser_chk_tag;

    wire         sched_take   = sched_chk_valid & sched_chk_ready;
    wire         sched_want   = sched_held | sched_take;
    wire [8:0]   sched_event  = sched_held ? sched_held_event : sched_chk_event;
    wire [5:0]   sched_tag    = sched_held ? sched_held_tag   : sched_chk_tag;

    // bank use, highest priority first
    wire         even_taken   = write_even | inc_even | ring_to_even;
    wire         odd_taken    = write_odd  | inc_odd  | ring_to_odd;

    wire         parser_even  = parser_want & ~parser_event[0] & ~even_taken;
    wire         parser_odd   = parser_want &  parser_event[0] & ~odd_taken;
    wire         parser_grant = parser_even | parser_odd;

    wire         sched_even   = sched_want & ~sched_event[0] & ~even_taken & ~parser_even;
    wire         sched_odd    = sched_want &  sched_event[0] & ~odd_taken  & ~parser_odd;
    wire         sched_grant  = sched_even | sched_odd;

    wire         parser_held_next = parser_want & ~parser_grant;
    wire         sched_held_next  = sched_want  & ~sched_grant;

    reg          parser_read_odd;
    reg          sched_read_odd;

    always @(posedge clk) begin
        if (!rst_n) begin
            parser_held       <= 1'b0;
            parser_held_event <= 9'd0;
            parser_held_tag   <= 6'd0;
            parser_chk_ready  <= 1'b0;
            parser_chk_rvalid <= 1'b0;
            parser_chk_rtag   <= 6'd0;
            parser_read_odd   <= 1'b0;
            sched_held        <= 1'b0;
            sched_held_event  <= 9'd0;
            sched_held_tag    <= 6'd0;
            sched_chk_ready   <= 1'b0;
            sched_chk_rvalid  <= 1'b0;
            sched_chk_rtag    <= 6'd0;
            sched_read_odd    <= 1'b0;
        end else begin
            parser_held       <= parser_held_next;
            parser_held_event <= parser_event;
            parser_held_tag   <= parser_tag;
            parser_chk_ready  <= ~sweep_busy_next & ~parser_held_next;
            parser_chk_rvalid <= parser_grant;
            if (parser_grant) begin
                parser_chk_rtag <= parser_tag;
                parser_read_odd <= parser_event[0];
            end

            sched_held        <= sched_held_next;
            sched_held_event  <= sched_event;
            sched_held_tag    <= sched_tag;
            sched_chk_ready   <= ~sweep_busy_next & ~sched_held_next;
            sched_chk_rvalid  <= sched_grant;
            if (sched_grant) begin
                sched_chk_rtag <= sched_tag;
                sched_read_odd <= sched_event[0];
            end
        end
    end

    // The value comes straight from the bank in the cycle after the read, so
    // the scheduler can compare it before the next edge. It is forced to zero
    // outside rvalid because the bank output is unknown then.
    assign parser_chk_rvalue = {64{parser_chk_rvalid}}
                             & (parser_read_odd ? event_odd_rd_data : event_even_rd_data);
    assign sched_chk_rvalue  = {64{sched_chk_rvalid}}
                             & (sched_read_odd ? event_odd_rd_data : event_even_rd_data);

    // -- Increment acceptance ---------------------------------------------

    // Increments give way for a cycle whenever a ring access or a check is
    // waiting, so neither can be starved by a run of increments to one bank.
    always @(posedge clk) begin
        if (!rst_n) begin
            inc_ready <= 1'b0;
        end else begin
            inc_ready <= ~sweep_busy_next & ~inc_take & ~ring_waiting
                       & ~parser_held_next & ~sched_held_next;
        end
    end

    // -- Wake broadcast ---------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            wake_valid <= 1'b0;
            wake_event <= 9'd0;
            wake_value <= 64'd0;
            inc_rvalid <= 1'b0;
        end else begin
            wake_valid <= write_pending | ring_write;
            inc_rvalid <= write_pending;
            if (write_pending) begin
                wake_event <= write_event;
                wake_value <= incremented;
            end else if (ring_write) begin
                wake_event <= cfg_event_num;
                wake_value <= cfg_event_wdata;
            end
        end
    end

    assign inc_rvalue = wake_value;

    // -- Bank ports -------------------------------------------------------

    assign event_even_en = rst_n & (sweep_busy | write_even | inc_even | ring_to_even
                                    | parser_even | sched_even);
    assign event_even_we = sweep_busy | write_even | (ring_to_even & cfg_event_we);

    assign event_even_addr = sweep_busy   ? sweep_row
                           : write_even   ? write_event[8:1]
                           : inc_even     ? inc_event[8:1]
                           : ring_to_even ? cfg_event_num[8:1]
                           : parser_even  ? parser_event[8:1]
                           :                sched_event[8:1];

    assign event_even_wr_data = sweep_busy ? 64'd0
                              : write_even ? incremented
                              :              cfg_event_wdata;

    assign event_odd_en = rst_n & (sweep_busy | write_odd | inc_odd | ring_to_odd
                                   | parser_odd | sched_odd);
    assign event_odd_we = sweep_busy | write_odd | (ring_to_odd & cfg_event_we);

    assign event_odd_addr = sweep_busy  ? sweep_row
                          : write_odd   ? write_event[8:1]
                          : inc_odd     ? inc_event[8:1]
                          : ring_to_odd ? cfg_event_num[8:1]
                          : parser_odd  ? parser_event[8:1]
                          :               sched_event[8:1];

    assign event_odd_wr_data = sweep_busy ? 64'd0
                             : write_odd  ? incremented
                             :              cfg_event_wdata;

endmodule
