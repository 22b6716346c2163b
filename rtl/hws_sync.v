// ------------------------------------------------------------------
// hws_sync.v  Two-flop synchronizer
// ------------------------------------------------------------------

module hws_sync #(
    parameter             WIDTH       = 1,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] data_in,
    output wire [WIDTH-1:0] data_out
);

    reg [WIDTH-1:0] first_stage;
    reg [WIDTH-1:0] second_stage;

    // The first stage has no reset, so that nothing but the foreign signal
    // reaches its input and it feeds the second stage alone.
    always @(posedge clk) begin
        first_stage <= data_in;
    end

    always @(posedge clk) begin
        if (!rst_n)
            second_stage <= RESET_VALUE;
        else
            second_stage <= first_stage;
    end

    assign data_out = second_stage;

endmodule
