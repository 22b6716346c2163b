// ------------------------------------------------------------------
// hws_cfg_ring.v  Configuration ring node and ring side of crossing
// ------------------------------------------------------------------

// Crossing assumptions:
//  - The core side holds ack_rdata and ack_error stable while ack is high,
//    and drops ack only after it has seen req low.
//  - rst_core_n stays low for at least 8 clk_ring cycles. The node needs up
//    to three edges to see the core reset and one more to drop req, and the
//    core side must then see req low before it leaves reset.
//  - rst_ring_n stays low for at least 4 clk_ring cycles, so that req stays
//    low long enough for the core side to see it fall.

module hws_cfg_ring (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_rst_n,

    // ring
    input  wire [7:0]  ring_in,
    input  wire        ring_in_frame,
    output wire [7:0]  ring_out,
    output wire        ring_out_frame,

    // request to the core side, fields held while req is high
    output wire        req,
    output wire        req_write,
    output wire [15:0] req_address,
    output wire [63:0] req_wdata,

    // acknowledge from the core side, fields held while ack is high
    input  wire        ack,
    input  wire [63:0] ack_rdata,
    input  wire        ack_error
);

    localparam [2:0] S_IDLE    = 3'd0;
    localparam [2:0] S_PENDING = 3'd1;
    localparam [2:0] S_REQUEST = 3'd2;
    localparam [2:0] S_SETTLE  = 3'd3;
    localparam [2:0] S_WAIT    = 3'd4;
    localparam [2:0] S_RESPOND = 3'd5;

    localparam [3:0] BYTE_COMMAND   = 4'd1;
    localparam [3:0] BYTE_ADDR_LOW  = 4'd2;
    localparam [3:0] BYTE_ADDR_HIGH = 4'd3;
    localparam [3:0] BYTE_DATA      = 4'd4;
    localparam [3:0] BYTE_LAST      = 4'd11;
    localparam [3:0] RESPONSE_GAP   = 4'd12;

    // ------------------------------------------------------------------
    // Crossing synchronizers
    // ------------------------------------------------------------------
    wire ack_seen;
    wire core_alive;

    // Resets to 1 so that after a ring reset no request is raised before
    // the core side has dropped an acknowledge left from before the reset.
    hws_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_ack_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (ack),
        .data_out (ack_seen)
    );

    hws_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_core_reset_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (core_rst_n),
        .data_out (core_alive)
    );

    // ------------------------------------------------------------------
    // Input stage
    // ------------------------------------------------------------------
    reg [7:0] in_byte;
    reg       in_frame;
    reg       in_frame_last;
    reg [3:0] in_index;

    // The pin registers also sample during reset, so that a frame that
    // starts in the first cycle after reset is told from one already in
    // progress.
    always @(posedge clk) begin
        in_byte <= ring_in;
        in_frame <= ring_in_frame;
    end

    // Resets to 1 so that the rest of a frame cut by the reset is ignored
    always @(posedge clk) begin
        if (!rst_n)
            in_frame_last <= 1'b1;
        else
            in_frame_last <= in_frame;
    end

    wire frame_start;

    assign frame_start = in_frame & ~in_frame_last;

    // Index of the byte in in_byte from byte 1 on
    always @(posedge clk) begin
        if (!rst_n)
            in_index <= 4'd0;
        else if (frame_start)
            in_index <= 4'd1;
        else if (in_frame && in_index != 4'd15)
            in_index <= in_index + 4'd1;
    end

    // ------------------------------------------------------------------
    // Frame classification
    // ------------------------------------------------------------------
    reg  [2:0] state;
    reg        forwarding;
    reg        taking;
    reg  [7:0] out_byte;
    reg        out_frame;

    wire       response_frame;
    wire       for_this_node;
    wire       start_forward;
    wire       start_take;

    // Byte 1 is still on the pins while byte 0 waits in the input stage
    assign response_frame = ring_in[7];
    assign for_this_node  = ~response_frame & (in_byte == 8'd0);
    assign start_forward  = frame_start & ~for_this_node & (state != S_RESPOND);
    assign start_take     = frame_start & for_this_node & (state == S_IDLE);

    always @(posedge clk) begin
        if (!rst_n) begin
            forwarding <= 1'b0;
            taking <= 1'b0;
        end else if (frame_start) begin
            forwarding <= start_forward;
            taking <= start_take;
        end else if (!in_frame) begin
            forwarding <= 1'b0;
            taking <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Access state
    // ------------------------------------------------------------------
    reg        frame_write;
    reg [15:0] frame_address;
    reg [63:0] frame_data;
    reg        request;
    reg        response_error;
    reg [1:0]  settle_count;
    reg [3:0]  response_index;

    wire       take_byte;
    wire       response_start;

    assign take_byte      = taking & in_frame & (state == S_IDLE);
    assign response_start = (state == S_WAIT) & ~in_frame & ~out_frame;

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= S_IDLE;
            frame_write <= 1'b0;
            frame_address <= 16'd0;
            frame_data <= 64'd0;
            request <= 1'b0;
            response_error <= 1'b0;
            settle_count <= 2'd0;
            response_index <= 4'd0;
        end else begin
            case (state)
                S_IDLE: begin
                    if (take_byte && in_index == BYTE_COMMAND)
                        frame_write <= in_byte[0];
                    if (take_byte && in_index == BYTE_ADDR_LOW)
                        frame_address[7:0] <= in_byte;
                    if (take_byte && in_index == BYTE_ADDR_HIGH)
                        frame_address[15:8] <= in_byte;
                    if (take_byte && in_index >= BYTE_DATA && in_index <= BYTE_LAST)
                        frame_data <= {in_byte, frame_data[63:8]};
                    if (take_byte && in_index == BYTE_LAST)
                        state <= S_PENDING;
                end

                S_PENDING: begin
                    if (!core_alive) begin
                        response_error <= 1'b1;
                        frame_data <= 64'd0;
                        state <= S_WAIT;
                    end else if (!ack_seen) begin
                        request <= 1'b1;
                        state <= S_REQUEST;
                    end
                end

                S_REQUEST: begin
                    if (!core_alive) begin
                        request <= 1'b0;
                        response_error <= 1'b1;
                        frame_data <= 64'd0;
                        state <= S_WAIT;
                    end else if (ack_seen) begin
                        request <= 1'b0;
                        response_error <= ack_error;
                        if (ack_error)
                            frame_data <= 64'd0;
                        else if (!frame_write)
                            frame_data <= ack_rdata;
                        settle_count <= 2'd2;
                        state <= S_SETTLE;
                    end
                end

                // The read data was taken on the edge that saw ack. A core
                // reset can clear it just before that edge while its own
                // synchronizer still shows the core alive, so the node
                // watches the core reset for three more edges.
                S_SETTLE: begin
                    if (!core_alive) begin
                        response_error <= 1'b1;
                        frame_data <= 64'd0;
                    end
                    settle_count <= settle_count - 2'd1;
                    if (settle_count == 2'd0)
                        state <= S_WAIT;
                end

                S_WAIT: begin
                    if (response_start) begin
                        response_index <= 4'd0;
                        state <= S_RESPOND;
                    end
                end

                // S_RESPOND
                default: begin
                    response_index <= response_index + 4'd1;
                    if (response_index >= BYTE_DATA && response_index <= BYTE_LAST)
                        frame_data <= {8'd0, frame_data[63:8]};
                    if (response_index == RESPONSE_GAP)
                        state <= S_IDLE;
                end
            endcase
        end
    end

    assign req         = request;
    assign req_write   = frame_write;
    assign req_address = frame_address;
    assign req_wdata   = frame_data;

    // ------------------------------------------------------------------
    // Output stage
    // ------------------------------------------------------------------
    reg  [7:0] response_byte;
    wire       forward_byte;
    wire [7:0] forward_value;
    wire       response_byte_valid;

    assign forward_byte        = in_frame & (frame_start ? start_forward : forwarding);
    assign forward_value       = (frame_start & ~response_frame) ? in_byte - 8'd1 : in_byte;
    assign response_byte_valid = (state == S_RESPOND) & (response_index <= BYTE_LAST);

    always @(*) begin
        case (response_index)
            4'd0:           response_byte = 8'h00;
            BYTE_COMMAND:   response_byte = {1'b1, response_error, 5'd0, frame_write};
            BYTE_ADDR_LOW:  response_byte = frame_address[7:0];
            BYTE_ADDR_HIGH: response_byte = frame_address[15:8];
            default:        response_byte = frame_data[7:0];
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            out_byte <= 8'd0;
            out_frame <= 1'b0;
        end else if (forward_byte) begin
            out_byte <= forward_value;
            out_frame <= 1'b1;
        end else if (response_byte_valid) begin
            out_byte <= response_byte;
            out_frame <= 1'b1;
        end else begin
            out_byte <= 8'd0;
            out_frame <= 1'b0;
        end
    end

    assign ring_out       = out_byte;
    assign ring_out_frame = out_frame & rst_n;

endmodule
