// ------------------------------------------------------------------
// hws_sram_rf64x64.v  64x64 two-port SRAM with BIST multiplexer
// ------------------------------------------------------------------

module hws_sram_rf64x64 (
    input  wire        clk,
    input  wire        bist_sel,

    // functional ports
    input  wire        rd_en,
    input  wire [5:0]  rd_addr,
    output wire [63:0] rd_data,
    input  wire        wr_en,
    input  wire [5:0]  wr_addr,
    input  wire [63:0] wr_data,
    input  wire [63:0] wr_mask,

    // BIST ports
    input  wire        bist_rd_en,
    input  wire [5:0]  bist_rd_addr,
    input  wire        bist_wr_en,
    input  wire [5:0]  bist_wr_addr,
    input  wire [63:0] bist_wr_data
);

    wire        ram_rd_en;
    wire [5:0]  ram_rd_addr;
    wire        ram_wr_en;
    wire [5:0]  ram_wr_addr;
    wire [63:0] ram_wr_data;
    wire [63:0] ram_wr_mask;

    // BIST multiplexer
    assign ram_rd_en   = bist_sel ? bist_rd_en   : rd_en;
    assign ram_rd_addr = bist_sel ? bist_rd_addr : rd_addr;
    assign ram_wr_en   = bist_sel ? bist_wr_en   : wr_en;
    assign ram_wr_addr = bist_sel ? bist_wr_addr : wr_addr;
    assign ram_wr_data = bist_sel ? bist_wr_data : wr_data;
    assign ram_wr_mask = bist_sel ? {64{1'b1}}   : wr_mask;

    fakeregfile_64x64 u_ram (
        .rclk      (clk),
        .ren_in    (ram_rd_en),
        .raddr_in  (ram_rd_addr),
        .rdata_out (rd_data),
        .wclk      (clk),
        .wen_in    (ram_wr_en),
        .waddr_in  (ram_wr_addr),
        .wdata_in  (ram_wr_data),
        .wmask_in  (ram_wr_mask)
    );

endmodule
