// ------------------------------------------------------------------
// hws_edge_reset.v  Port-edge copy of the core reset
// ------------------------------------------------------------------

module hws_edge_reset (
    input  wire clk,
    input  wire rst_in_n,
    input  wire rst_sync_n,
    input  wire test_mode,
    output wire rst_edge_n
);

    reg edge_stage;

    // Loaded from the synchronizer's output, so the edge opens one cycle
    // after the logic behind it has left reset and closes at once.
    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            edge_stage <= 1'b0;
        end else begin
            edge_stage <= rst_sync_n;
        end
    end

    assign rst_edge_n = edge_stage | test_mode;

endmodule
