// ------------------------------------------------------------------
// hws_pktbuf.v  Packet buffer write port and slot ring
// ------------------------------------------------------------------

module hws_pktbuf (
    input  wire          clk,
    input  wire          rst_n,

    // from the fetcher
    input  wire          request_valid,
    input  wire [5:0]    request_queue,
    input  wire [12:0]   request_index,
    output wire          slot_available,
    input  wire          beat_valid,
    input  wire [1:0]    beat_row,
    input  wire [127:0]  beat_data,
    input  wire          beat_error,

    // buffer write port
    output wire          pktbuf_wr_en,
    output wire [5:0]    pktbuf_wr_addr,
    output wire [127:0]  pktbuf_wr_data,

    // completed packets to the parser
    output wire          pkt_valid,
    output wire [3:0]    pkt_slot,
    output wire [5:0]    pkt_queue,
    output wire [12:0]   pkt_index,
    output wire          pkt_error,
    input  wire          pkt_pop
);

    // -- Slot ring --------------------------------------------------------

    // Slots are allocated at the request (tail), filled in request order
    // (fill) and freed by the parser (head), all three in ring order.
    reg  [3:0]   head;
    reg  [3:0]   tail;
    reg  [3:0]   fill;
    reg  [4:0]   used;
    reg          available_reg;

    reg  [15:0]  complete;
    reg  [15:0]  failed;
    reg  [5:0]   slot_queue [0:15];
    reg  [12:0]  slot_index [0:15];

    reg          valid_reg;
    reg  [3:0]   slot_reg;
    reg  [5:0]   queue_reg;
    reg  [12:0]  index_reg;
    reg          error_reg;

    wire         pop_accept  = pkt_pop & valid_reg;
    wire         fill_done   = beat_valid & (beat_row == 2'd3);
    wire [3:0]   head_next   = head + {3'd0, pop_accept};
    wire [4:0]   used_next   = used + {4'd0, request_valid} - {4'd0, pop_accept};

    wire [15:0]  head_select = 16'd1 << head;
    wire [15:0]  tail_select = 16'd1 << tail;
    wire [15:0]  fill_select = 16'd1 << fill;

    wire [15:0]  complete_next = (complete & ~(pop_accept ? head_select : 16'd0))
                               | (fill_done ? fill_select : 16'd0);
    wire [15:0]  failed_next   = (failed & ~(request_valid ? tail_select : 16'd0))
                               | (beat_valid & beat_error ? fill_select : 16'd0);

    assign slot_available = available_reg;

    always @(posedge clk) begin
        if (!rst_n) begin
            head          <= 4'd0;
            tail          <= 4'd0;
            fill          <= 4'd0;
            used          <= 5'd0;
            available_reg <= 1'b0;
            complete      <= 16'd0;
            failed        <= 16'd0;
        end else begin
            head          <= head_next;
            used          <= used_next;
            available_reg <= (used_next != 5'd16);
            complete      <= complete_next;
            failed        <= failed_next;
            if (request_valid) begin
                tail <= tail + 4'd1;
            end
            if (fill_done) begin
                fill <= fill + 4'd1;
            end
        end
    end

    // -- Slot tags --------------------------------------------------------

    genvar slot;
    generate
        for (slot = 0; slot < 16; slot = slot + 1) begin : slot_tag
            always @(posedge clk) begin
                if (!rst_n) begin
                    slot_queue[slot] <= 6'd0;
                    slot_index[slot] <= 13'd0;
                end else if (request_valid && tail_select[slot]) begin
                    slot_queue[slot] <= request_queue;
                    slot_index[slot] <= request_index;
                end
            end
        end
    endgenerate

    // -- Write port -------------------------------------------------------

    assign pktbuf_wr_en   = beat_valid;
    assign pktbuf_wr_addr = {fill, beat_row};
    assign pktbuf_wr_data = beat_data;

    // -- Oldest packet ----------------------------------------------------

    // Loaded from the next state, so the packet behind a pop shows in the
    // cycle after the pop, and a packet shows in the cycle after its last
    // row is written.
    always @(posedge clk) begin
        if (!rst_n) begin
            valid_reg <= 1'b0;
            slot_reg  <= 4'd0;
            queue_reg <= 6'd0;
            index_reg <= 13'd0;
            error_reg <= 1'b0;
        end else begin
            valid_reg <= complete_next[head_next];
            slot_reg  <= head_next;
            queue_reg <= slot_queue[head_next];
            index_reg <= slot_index[head_next];
            error_reg <= failed_next[head_next];
        end
    end

    assign pkt_valid = valid_reg;
    assign pkt_slot  = slot_reg;
    assign pkt_queue = queue_reg;
    assign pkt_index = index_reg;
    assign pkt_error = error_reg;

endmodule
