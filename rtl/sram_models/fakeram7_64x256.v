// ------------------------------------------------------------------
// fakeram7_64x256.v  Simulation model of the 64x256 1RW macro
// ------------------------------------------------------------------

// Simulation only: synthesis and the router take the kit's Liberty and LEF
// views of this master as a black box. Plusarg +sram_fault=NAME holds bit 0
// of row 5 stuck at 1 in every instance whose hierarchical name contains NAME.

module fakeram7_64x256 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [5:0]   addr_in,
    input  wire [255:0] wd_in,
    output reg  [255:0] rd_out
);

    localparam DEPTH       = 64;
    localparam WIDTH       = 256;
    localparam FAULT_ROW   = 5;
    localparam NAME_BYTES  = 64;
    localparam PATH_BYTES  = 256;

    reg [WIDTH-1:0]        memory [0:DEPTH-1];
    reg                    fault_stuck;
    reg [8*NAME_BYTES-1:0] fault_name;
    reg [8*PATH_BYTES-1:0] instance_path;
    integer                row;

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
    // Access
    // ------------------------------------------------------------------
    // The output is unknown after every edge without a read and after a
    // write edge, so a user must take the data in the cycle after its read.
    always @(posedge clk) begin
        if (ce_in === 1'b0) begin
            rd_out <= {WIDTH{1'bx}};
        end else if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
            if (fault_stuck && addr_in == FAULT_ROW)
                rd_out <= memory[addr_in] | {{(WIDTH-1){1'b0}}, 1'b1};
            else
                rd_out <= memory[addr_in];
        end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
            memory[addr_in] <= wd_in;
            rd_out <= {WIDTH{1'bx}};
        end else begin
            rd_out <= {WIDTH{1'bx}};
            if (we_in !== 1'b0 && ^addr_in !== 1'bx)
                memory[addr_in] <= {WIDTH{1'bx}};
            else if (we_in !== 1'b0)
                for (row = 0; row < DEPTH; row = row + 1)
                    memory[row] <= {WIDTH{1'bx}};
        end
    end

endmodule
