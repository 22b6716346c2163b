// ------------------------------------------------------------------
// hws_disp.v  Dispatch credits and output registers
// ------------------------------------------------------------------

module hws_disp (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          edge_rst_n,

    // pick
    input  wire          dispatch,
    input  wire [6:0]    dispatch_core,
    output wire          credit_available,

    // workgroup at the pick
    input  wire [15:0]   workgroup_x,
    input  wire [15:0]   workgroup_y,
    input  wire [15:0]   workgroup_z,
    input  wire [6:0]    workgroup_slot,
    input  wire [5:0]    workgroup_waves,
    input  wire [11:0]   workgroup_regs,
    input  wire [11:0]   workgroup_lds,
    input  wire [41:0]   workgroup_address,

    // dispatch port
    output wire          disp_valid,
    output wire [6:0]    disp_core,
    output wire [127:0]  disp_desc,
    input  wire          disp_credit
);

    localparam [4:0] DISPATCH_CREDITS = 5'd16;

    // -- Credits ----------------------------------------------------------

    reg          credit_return;
    reg  [4:0]   credits;

    always @(posedge clk) begin
        if (!rst_n) begin
            credit_return <= 1'b0;
            credits       <= DISPATCH_CREDITS;
        end else begin
            credit_return <= disp_credit;
            credits       <= credits + {4'd0, credit_return} - {4'd0, dispatch};
        end
    end

    assign credit_available = (credits != 5'd0);

    // -- Output registers -------------------------------------------------

    // Loaded every cycle so that the late pick drives no enables. The
    // descriptor changes only when the grid moves, and the core reads zero
    // in a cycle without a pick.

    reg          valid_reg;
    reg  [6:0]   core_reg;
    reg  [127:0] desc_reg;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_reg <= 1'b0;
            core_reg  <= 7'd0;
            desc_reg  <= 128'd0;
        end else begin
            valid_reg <= dispatch;
            core_reg  <= dispatch_core;
            desc_reg  <= {workgroup_address,
                          workgroup_lds,
                          workgroup_regs,
                          workgroup_waves,
                          1'b0,
                          workgroup_slot,
                          workgroup_z,
                          workgroup_y,
                          workgroup_x};
        end
    end

    assign disp_valid = valid_reg & edge_rst_n;
    assign disp_core  = core_reg;
    assign disp_desc  = desc_reg;

endmodule
