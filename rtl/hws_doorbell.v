// ------------------------------------------------------------------
// hws_doorbell.v  Doorbell slice and queue write indices
// ------------------------------------------------------------------

module hws_doorbell (
    input  wire              clk,
    input  wire              rst_n,
    input  wire              edge_rst_n,
    input  wire              scan_en,

    input  wire              db_valid,
    output wire              db_ready,
    input  wire [63:0]       db_data,

    output wire [64*13-1:0]  db_write_index
);

    // -- Input slice ------------------------------------------------------

    reg         ready_reg;
    reg         doorbell_valid;
    reg [5:0]   doorbell_queue;
    reg [12:0]  doorbell_index;

    wire        doorbell_take = db_valid & db_ready;

    assign db_ready = ready_reg & edge_rst_n;

    always @(posedge clk) begin
        if (!rst_n) begin
            ready_reg      <= 1'b0;
            doorbell_valid <= 1'b0;
            doorbell_queue <= 6'd0;
            doorbell_index <= 13'd0;
        end else begin
            ready_reg      <= 1'b1;
            doorbell_valid <= doorbell_take;
            if (doorbell_take) begin
                doorbell_queue <= db_data[5:0];
                doorbell_index <= db_data[28:16];
            end
        end
    end

    wire unused_data = &{1'b0, db_data[63:29], db_data[15:6]};

    // -- Write index per queue --------------------------------------------

    // Each index has its own clock gate, which holds the doorbell decode and
    // also opens in reset, because the index takes a synchronous reset. The
    // index loads on every edge that its gate passes.
    genvar queue;
    generate
        for (queue = 0; queue < 64; queue = queue + 1) begin : queue_index
            localparam [5:0] NUMBER = queue;

            wire       write_hit    = doorbell_valid & (doorbell_queue == NUMBER);
            wire       index_enable = write_hit | ~rst_n;
            wire       index_clk;
            reg [12:0] write_index;

            hws_clock_gate u_index_gate (
                .clk         (clk),
                .enable      (index_enable),
                .test_enable (scan_en),
                .gated_clk   (index_clk)
            );

            always @(posedge index_clk) begin
                if (!rst_n) begin
                    write_index <= 13'd0;
                end else begin
                    write_index <= doorbell_index;
                end
            end

            assign db_write_index[13*queue +: 13] = write_index;
        end
    endgenerate

endmodule
