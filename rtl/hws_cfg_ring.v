// ------------------------------------------------------------------
// hws_cfg_ring.v  Configuration ring node and ring side of crossing
// ------------------------------------------------------------------

// Minimum reset lengths
//  rst_core_n: the larger of 40 ns and two clk_core periods. The node sees
//    the core reset through u_core_reset_sync on the second or third ring
//    edge and clears the toggle and fields on the next, so within 20 ns. The
//    core side takes its first request sample out of reset on the second
//    core edge after release, when the toggle has long been 0, and 40 ns
//    doubles the 20 ns. Two core periods put two core edges inside the
//    pulse, so every core register holds its reset value by the release.
//  rst_ring_n: 4 clk_ring cycles (20 ns). The toggle and fields ignore the
//    ring reset, so the crossing needs nothing from it. The node's registers
//    take the reset on every edge up to the second after release. The pulse
//    length only has to put two ring edges inside it for the same reason as
//    the core reset, and the rest is margin.

module hws_cfg_ring (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_rst_n,

    // ring
    input  wire [7:0]  ring_in,
    input  wire        ring_in_frame,
    output wire [7:0]  ring_out,
    output wire        ring_out_frame,

    // request toggle to the core side, fields held until ack echoes it
    output wire        req,
    output wire        req_write,
    output wire [15:0] req_address,
    output wire [63:0] req_wdata,

    // echo of the toggle from the core side, fields held until the next
    // access ends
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

    // The reset value is never used. No frame can be taken before the second
    // edge after a ring reset, and by then the second stage holds a sample.
    hws_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_ack_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (ack),
        .data_out (ack_seen)
    );

    // Kept out of the ring reset, which must leave the toggle alone
    hws_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_core_reset_sync (
        .clk      (clk),
        .rst_n    (1'b1),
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
    reg        request;
    wire       echo_match;

    assign echo_match = ack_seen == request;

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
    assign start_take     = frame_start & for_this_node & (state == S_IDLE) & echo_match;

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
    reg        response_error;
    reg [1:0]  settle_count;
    reg [3:0]  response_index;

    wire       take_byte;
    wire       raise_request;
    wire       response_start;

    assign take_byte      = taking & in_frame & (state == S_IDLE);
    assign raise_request  = rst_n & core_alive & (state == S_PENDING) & echo_match;
    assign response_start = (state == S_WAIT) & ~in_frame & ~out_frame;

    // Request toggle
    always @(posedge clk) begin
        if (!core_alive)
            request <= 1'b0;
        else if (raise_request)
            request <= ~request;
    end

    // The frame fields carry no ring reset, because an access already
    // raised must complete with the fields it was raised with. They double
    // as the held fields and load only while the echo matches the toggle.
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= S_IDLE;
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
                    end else if (echo_match) begin
                        state <= S_REQUEST;
                    end
                end

                S_REQUEST: begin
                    if (!core_alive) begin
                        response_error <= 1'b1;
                        frame_data <= 64'd0;
                        state <= S_WAIT;
                    end else if (echo_match) begin
                        response_error <= ack_error;
                        if (ack_error)
                            frame_data <= 64'd0;
                        else if (!frame_write)
                            frame_data <= ack_rdata;
                        settle_count <= 2'd2;
                        state <= S_SETTLE;
                    end
                end

                // The read data was taken on the edge that saw the echo. A
                // core reset can clear it just before that edge while its own
                // synchronizer still shows the core alive, and can clear the
                // echo so that it matches the toggle as an acknowledge would.
                // The node therefore watches the core reset for three more
                // edges.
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
