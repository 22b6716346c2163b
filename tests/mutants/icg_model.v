// ------------------------------------------------------------------
// icg_model.v  Clock gate cell model for the mutant proofs
// ------------------------------------------------------------------

// Latch open while CLK is low, so the enable is held through the high phase
module ICGx1_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg open;

    always @(*) begin
        if (!CLK)
            open = ENA | SE;
    end

    assign GCLK = CLK & open;

endmodule
