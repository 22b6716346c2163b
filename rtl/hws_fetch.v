// ------------------------------------------------------------------
// hws_fetch.v  AXI4 packet reads and beat checks
// ------------------------------------------------------------------

module hws_fetch (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          edge_rst_n,

    // fetch requests
    input  wire          fetch_valid,
    output wire          fetch_ready,
    input  wire [5:0]    fetch_queue,
    input  wire [12:0]   fetch_index,
    input  wire [47:6]   fetch_addr,

    // AXI4 read address
    output wire          m_axi_arvalid,
    input  wire          m_axi_arready,
    output wire [47:0]   m_axi_araddr,
    output wire [7:0]    m_axi_arlen,
    output wire [2:0]    m_axi_arsize,
    output wire [1:0]    m_axi_arburst,
    output wire [3:0]    m_axi_arid,

    // AXI4 read data
    input  wire          m_axi_rvalid,
    output wire          m_axi_rready,
    input  wire [127:0]  m_axi_rdata,
    input  wire [1:0]    m_axi_rresp,
    input  wire          m_axi_rlast,
    input  wire [3:0]    m_axi_rid,

    // packet buffer
    input  wire          slot_available,
    output wire          request_valid,
    output wire [5:0]    request_queue,
    output wire [12:0]   request_index,
    output wire          beat_valid,
    output wire [1:0]    beat_row,
    output wire [127:0]  beat_data,
    output wire          beat_error
);

    // -- Request ----------------------------------------------------------

    reg          address_room;

    wire         request_take = fetch_valid & fetch_ready;

    assign fetch_ready   = slot_available & address_room;
    assign request_valid = request_take;
    assign request_queue = fetch_queue;
    assign request_index = fetch_index;

    // -- Read address slice -----------------------------------------------

    // The output register drives the pins, and the spare register takes a
    // request that arrives while the output is stalled.
    reg          address_valid;
    reg [47:6]   address_value;
    reg          spare_valid;
    reg [47:6]   spare_value;

    wire         address_taken = address_valid & m_axi_arready;
    wire         address_free  = ~address_valid | address_taken;
    wire         spare_next    = address_free ? (spare_valid & request_take) : (spare_valid | request_take);

    always @(posedge clk) begin
        if (!rst_n) begin
            address_valid <= 1'b0;
            address_value <= 42'd0;
            spare_valid   <= 1'b0;
            spare_value   <= 42'd0;
            address_room  <= 1'b0;
        end else begin
            address_room <= ~spare_next;
            spare_valid  <= spare_next;
            if (address_free) begin
                address_valid <= spare_valid | request_take;
                if (spare_valid) begin
                    address_value <= spare_value;
                end else if (request_take) begin
                    address_value <= fetch_addr;
                end
            end
            if (request_take && spare_next) begin
                spare_value <= fetch_addr;
            end
        end
    end

    assign m_axi_arvalid = address_valid & edge_rst_n;
    assign m_axi_araddr  = {address_value, 6'd0};
    assign m_axi_arlen   = 8'd3;
    assign m_axi_arsize  = 3'd4;
    assign m_axi_arburst = 2'd1;
    assign m_axi_arid    = 4'd0;

    // -- Read data slice --------------------------------------------------

    reg          ready_reg;
    reg          data_valid;
    reg [127:0]  data_value;
    reg [1:0]    data_resp;
    reg          data_last;
    reg [3:0]    data_id;

    wire         data_take = m_axi_rvalid & m_axi_rready;

    assign m_axi_rready = ready_reg & edge_rst_n;

    always @(posedge clk) begin
        if (!rst_n) begin
            ready_reg  <= 1'b0;
            data_valid <= 1'b0;
            data_value <= 128'd0;
            data_resp  <= 2'd0;
            data_last  <= 1'b0;
            data_id    <= 4'd0;
        end else begin
            ready_reg  <= 1'b1;
            data_valid <= data_take;
            if (data_take) begin
                data_value <= m_axi_rdata;
                data_resp  <= m_axi_rresp;
                data_last  <= m_axi_rlast;
                data_id    <= m_axi_rid;
            end
        end
    end

    // -- Beat count and check ---------------------------------------------

    // Beats are counted four to a burst whatever rlast says, so a wrong
    // rlast marks its packet bad without shifting the later packets.
    // A beat with no burst open is dropped.
    reg [1:0]    beat_count;
    reg [4:0]    bursts_open;

    wire         beat_accept = data_valid & (bursts_open != 5'd0);
    wire         beat_final  = (beat_count == 2'd3);
    wire         burst_done  = beat_accept & beat_final;

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_count  <= 2'd0;
            bursts_open <= 5'd0;
        end else begin
            if (beat_accept) begin
                beat_count <= beat_count + 2'd1;
            end
            if (address_taken && !burst_done) begin
                bursts_open <= bursts_open + 5'd1;
            end else if (!address_taken && burst_done) begin
                bursts_open <= bursts_open - 5'd1;
            end
        end
    end

    assign beat_valid = beat_accept;
    assign beat_row   = beat_count;
    assign beat_data  = data_value;
    assign beat_error = (data_resp != 2'd0) | (data_id != 4'd0) | (data_last != beat_final);

endmodule
