// ------------------------------------------------------------------
// hws_sram_sp256x64.v  256x64 single-port SRAM with BIST multiplexer
// ------------------------------------------------------------------

module hws_sram_sp256x64 (
    input  wire        clk,
    input  wire        bist_sel,

    // functional port
    input  wire        en,
    input  wire        we,
    input  wire [7:0]  addr,
    input  wire [63:0] wr_data,
    output wire [63:0] rd_data,

    // BIST port
    input  wire        bist_en,
    input  wire        bist_we,
    input  wire [7:0]  bist_addr,
    input  wire [63:0] bist_wr_data
);

    wire        ram_en;
    wire        ram_we;
    wire [7:0]  ram_addr;
    wire [63:0] ram_wr_data;

    // BIST multiplexer
    assign ram_en      = bist_sel ? bist_en      : en;
    assign ram_we      = bist_sel ? bist_we      : we;
    assign ram_addr    = bist_sel ? bist_addr    : addr;
    assign ram_wr_data = bist_sel ? bist_wr_data : wr_data;

    fakeram_256x64 u_ram (
        .clk     (clk),
        .ce_in   (ram_en),
        .we_in   (ram_we),
        .addr_in (ram_addr),
        .wd_in   (ram_wr_data),
        .rd_out  (rd_data)
    );

endmodule
