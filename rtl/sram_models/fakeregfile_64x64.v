// ------------------------------------------------------------------
// fakeregfile_64x64.v  Simulation model of the 64x64 1R1W macro
// ------------------------------------------------------------------

// Simulation only: synthesis and the router take the kit's Liberty and LEF
// views of this master as a black box. Plusarg +sram_fault=NAME holds bit 0
// of row 5 stuck at 1 in every instance whose hierarchical name contains NAME.

module fakeregfile_64x64 (
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [5:0]  raddr_in,
    output reg  [63:0] rdata_out,
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [5:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

    localparam DEPTH       = 64;
    localparam WIDTH       = 64;
    localparam FAULT_ROW   = 5;
    localparam NAME_BYTES  = 64;
    localparam PATH_BYTES  = 256;

    reg [WIDTH-1:0]        memory [0:DEPTH-1];
    reg                    fault_stuck;
    reg [8*NAME_BYTES-1:0] fault_name;
    reg [8*PATH_BYTES-1:0] instance_path;
    integer                row;
    integer                bit_index;

    // ------------------------------------------------------------------
    // Fault injection
    // ------------------------------------------------------------------
    function name_contains;
        input [8*PATH_BYTES-1:0] text;
        input [8*NAME_BYTES-1:0] pattern;
        integer text_length;
        integer pattern_length;
        integer start;
        integer k;
        reg     same;
        begin
            text_length = 0;
            while (text_length < PATH_BYTES && text[8*text_length +: 8] != 8'd0)
                text_length = text_length + 1;
            pattern_length = 0;
            while (pattern_length < NAME_BYTES && pattern[8*pattern_length +: 8] != 8'd0)
                pattern_length = pattern_length + 1;
            name_contains = 1'b0;
            for (start = 0; start + pattern_length <= text_length; start = start + 1) begin
                same = (pattern_length > 0);
                for (k = 0; k < pattern_length; k = k + 1)
                    if (text[8*(start+k) +: 8] != pattern[8*k +: 8])
                        same = 1'b0;
                if (same)
                    name_contains = 1'b1;
            end
        end
    endfunction

    initial begin
        fault_stuck = 1'b0;
        fault_name = {8*NAME_BYTES{1'b0}};
        instance_path = {8*PATH_BYTES{1'b0}};
        if ($value$plusargs("sram_fault=%s", fault_name)) begin
            $sformat(instance_path, "%m");
            fault_stuck = name_contains(instance_path, fault_name);
        end
    end

    // ------------------------------------------------------------------
    // Write port
    // ------------------------------------------------------------------
    always @(posedge wclk) begin
        if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
            for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin
                if (wmask_in[bit_index] === 1'b1)
                    memory[waddr_in][bit_index] <= wdata_in[bit_index];
                else if (wmask_in[bit_index] !== 1'b0)
                    memory[waddr_in][bit_index] <= 1'bx;
            end
        end else if (wen_in !== 1'b0 && ^waddr_in !== 1'bx) begin
            memory[waddr_in] <= {WIDTH{1'bx}};
        end else if (wen_in !== 1'b0) begin
            for (row = 0; row < DEPTH; row = row + 1)
                memory[row] <= {WIDTH{1'bx}};
        end
    end

    // ------------------------------------------------------------------
    // Read port
    // ------------------------------------------------------------------
    // The output is unknown after every edge without a read, so a user must
    // take the data in the cycle after its read. Both clocks are tied
    // together in this design, so a read and a write of one row are judged
    // to collide at the read edge.
    always @(posedge rclk) begin
        if (ren_in !== 1'b1 || ^raddr_in === 1'bx)
            rdata_out <= {WIDTH{1'bx}};
        else if (wen_in !== 1'b0 && (waddr_in == raddr_in) !== 1'b0)
            rdata_out <= {WIDTH{1'bx}};
        else if (fault_stuck && raddr_in == FAULT_ROW)
            rdata_out <= memory[raddr_in] | {{(WIDTH-1){1'b0}}, 1'b1};
        else
            rdata_out <= memory[raddr_in];
    end

endmodule
