// ------------------------------------------------------------------
// hws_kdesc.v  Kernel descriptor pair port mapping
// ------------------------------------------------------------------

module hws_kdesc (
    input  wire          clk,
    input  wire          rst_n,

    // parser write
    input  wire          kdesc_wr_en,
    input  wire [6:0]    kdesc_wr_addr,
    input  wire [127:0]  kdesc_wr_data,

    // grid read
    input  wire          kdesc_rd_en,
    input  wire [6:0]    kdesc_rd_addr,
    output wire [127:0]  kdesc_rd_data,

    // low half, u_kdesc_lo
    output wire          kdesc_lo_wr_en,
    output wire [6:0]    kdesc_lo_wr_addr,
    output wire [63:0]   kdesc_lo_wr_data,
    output wire [63:0]   kdesc_lo_wr_mask,
    output wire          kdesc_lo_rd_en,
    output wire [6:0]    kdesc_lo_rd_addr,
    input  wire [63:0]   kdesc_lo_rd_data,

    // high half, u_kdesc_hi
    output wire          kdesc_hi_wr_en,
    output wire [6:0]    kdesc_hi_wr_addr,
    output wire [63:0]   kdesc_hi_wr_data,
    output wire [63:0]   kdesc_hi_wr_mask,
    output wire          kdesc_hi_rd_en,
    output wire [6:0]    kdesc_hi_rd_addr,
    input  wire [63:0]   kdesc_hi_rd_data
);

    // -- Write ------------------------------------------------------------

    assign kdesc_lo_wr_en   = kdesc_wr_en;
    assign kdesc_lo_wr_addr = kdesc_wr_addr;
    assign kdesc_lo_wr_data = kdesc_wr_data[63:0];
    assign kdesc_lo_wr_mask = {64{1'b1}};

    assign kdesc_hi_wr_en   = kdesc_wr_en;
    assign kdesc_hi_wr_addr = kdesc_wr_addr;
    assign kdesc_hi_wr_data = kdesc_wr_data[127:64];
    assign kdesc_hi_wr_mask = {64{1'b1}};

    // -- Read -------------------------------------------------------------

    assign kdesc_lo_rd_en   = kdesc_rd_en;
    assign kdesc_lo_rd_addr = kdesc_rd_addr;
    assign kdesc_hi_rd_en   = kdesc_rd_en;
    assign kdesc_hi_rd_addr = kdesc_rd_addr;
    assign kdesc_rd_data    = {kdesc_hi_rd_data, kdesc_lo_rd_data};

    // No state here. The clock and reset ports are kept so that every unit
    // connects alike.
    wire unused_clock = &{1'b0, clk, rst_n};

endmodule
