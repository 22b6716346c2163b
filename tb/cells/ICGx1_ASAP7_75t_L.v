// ------------------------------------------------------------------
// ICGx1_ASAP7_75t_L.v  Simulation model of the kit clock gate
// ------------------------------------------------------------------

// Simulation model only, for the project's own RTL runs. Netlist runs and
// sign-off take the kit's own cell model.

module ICGx1_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latch;

    // Latch open while the clock is low
    /* verilator lint_off LATCH */
    always @(CLK or ENA or SE) begin
        if (!CLK)
            enable_latch = ENA | SE;
    end
    /* verilator lint_on LATCH */

    assign GCLK = CLK & enable_latch;

endmodule
