// ------------------------------------------------------------------
// hws_mbist_engine.v  March C- sequencer for macros of one depth
// ------------------------------------------------------------------

module hws_mbist_engine #(
    parameter ADDR_WIDTH = 6
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  start,

    // macro operation
    output wire                  mem_read,
    output wire                  mem_write,
    output wire [ADDR_WIDTH-1:0] mem_addr,
    output wire                  mem_data,

    // read check, one cycle after the read register
    output wire                  check_valid,
    output wire                  check_value,
    output wire                  done
);

    localparam [ADDR_WIDTH-1:0] ADDR_FIRST = {ADDR_WIDTH{1'b0}};
    localparam [ADDR_WIDTH-1:0] ADDR_LAST  = {ADDR_WIDTH{1'b1}};

    // March C- elements
    localparam [2:0] UP_W0      = 3'd0;
    localparam [2:0] UP_R0_W1   = 3'd1;
    localparam [2:0] UP_R1_W0   = 3'd2;
    localparam [2:0] DOWN_R0_W1 = 3'd3;
    localparam [2:0] DOWN_R1_W0 = 3'd4;
    localparam [2:0] UP_R0      = 3'd5;

    // ------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------
    reg                  running;
    reg                  finished;
    reg [2:0]            element;
    reg                  second_access;
    reg [ADDR_WIDTH-1:0] address;

    wire descending;
    wire next_descending;
    wire two_accesses;
    wire first_value;
    wire access_read;
    wire access_write;
    wire access_value;
    wire access_last;
    wire address_last;

    assign descending      = (element == DOWN_R0_W1) | (element == DOWN_R1_W0);
    assign next_descending = (element == UP_R1_W0) | (element == DOWN_R0_W1);
    assign two_accesses    = (element >= UP_R0_W1) & (element <= DOWN_R1_W0);
    assign first_value     = (element == UP_R1_W0) | (element == DOWN_R1_W0);
    assign access_read     = two_accesses ? ~second_access : (element == UP_R0);
    assign access_write    = two_accesses ? second_access : (element == UP_W0);
    assign access_value    = first_value ^ second_access;
    assign access_last     = ~two_accesses | second_access;
    assign address_last    = descending ? (address == ADDR_FIRST) : (address == ADDR_LAST);

    always @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            finished <= 1'b0;
            element <= UP_W0;
            second_access <= 1'b0;
            address <= ADDR_FIRST;
        end else if (!running) begin
            if (start && !finished)
                running <= 1'b1;
        end else if (!access_last) begin
            second_access <= 1'b1;
        end else begin
            second_access <= 1'b0;
            if (!address_last) begin
                address <= descending ? address - 1'b1 : address + 1'b1;
            end else if (element == UP_R0) begin
                running <= 1'b0;
                finished <= 1'b1;
            end else begin
                element <= element + 3'd1;
                address <= next_descending ? ADDR_LAST : ADDR_FIRST;
            end
        end
    end

    // ------------------------------------------------------------------
    // Macro operation registers
    // ------------------------------------------------------------------
    reg                  read;
    reg                  write;
    reg [ADDR_WIDTH-1:0] access_address;
    reg                  data_value;

    always @(posedge clk) begin
        if (!rst_n) begin
            read <= 1'b0;
            write <= 1'b0;
            access_address <= ADDR_FIRST;
            data_value <= 1'b0;
        end else begin
            read <= running & access_read;
            write <= running & access_write;
            if (running) begin
                access_address <= address;
                data_value <= access_value;
            end
        end
    end

    assign mem_read  = read;
    assign mem_write = write;
    assign mem_addr  = access_address;
    assign mem_data  = data_value;

    // ------------------------------------------------------------------
    // Read check and end
    // ------------------------------------------------------------------
    // Read data leaves the macro after the edge that takes the read, so it
    // is checked one cycle after the read register.
    reg read_check;
    reg read_value;
    reg done_seen;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_check <= 1'b0;
            read_value <= 1'b0;
            done_seen <= 1'b0;
        end else begin
            read_check <= read;
            read_value <= data_value;
            if (finished && !read && !write && !read_check)
                done_seen <= 1'b1;
        end
    end

    assign check_valid = read_check;
    assign check_value = read_value;
    assign done        = done_seen;

endmodule
