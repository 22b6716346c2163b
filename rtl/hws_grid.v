// ------------------------------------------------------------------
// hws_grid.v  Launch queue and grid walk
// ------------------------------------------------------------------

module hws_grid (
    input  wire          clk,
    input  wire          rst_n,

    // kernel launch
    input  wire          launch_valid,
    output wire          launch_ready,
    input  wire [6:0]    launch_slot,

    // descriptor read
    output wire          kdesc_rd_en,
    output wire [6:0]    kdesc_rd_addr,
    input  wire [127:0]  kdesc_rd_data,

    // needs bound for the fit compare, one cycle ahead
    output wire [5:0]    fit_waves,
    output wire [11:0]   fit_regs,
    output wire [11:0]   fit_lds,

    // workgroup offered to the pick
    output wire          workgroup_valid,
    output wire [15:0]   workgroup_x,
    output wire [15:0]   workgroup_y,
    output wire [15:0]   workgroup_z,
    output wire [6:0]    workgroup_slot,
    output wire [5:0]    workgroup_waves,
    output wire [11:0]   workgroup_regs,
    output wire [11:0]   workgroup_lds,
    output wire [41:0]   workgroup_address,
    input  wire          dispatch
);

    // -- Launch queue -----------------------------------------------------

    reg  [6:0]   queue_slot [0:3];
    reg  [1:0]   queue_write;
    reg  [1:0]   queue_read;
    reg  [2:0]   queue_count;
    reg          ready_reg;

    reg          read_pending;
    reg  [6:0]   read_slot;
    reg          ahead_valid;

    wire         launch_take = launch_valid & ready_reg;
    wire         read_issue  = (queue_count != 3'd0) & ~ahead_valid & ~read_pending;
    wire [2:0]   count_next  = queue_count + {2'd0, launch_take} - {2'd0, read_issue};

    assign launch_ready  = ready_reg;
    assign kdesc_rd_en   = read_issue;
    assign kdesc_rd_addr = queue_slot[queue_read];

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_write <= 2'd0;
            queue_read  <= 2'd0;
            queue_count <= 3'd0;
            ready_reg   <= 1'b0;
        end else begin
            queue_count <= count_next;
            ready_reg   <= (count_next != 3'd4);
            if (launch_take) begin
                queue_write <= queue_write + 2'd1;
            end
            if (read_issue) begin
                queue_read <= queue_read + 2'd1;
            end
        end
    end

    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : queue_entry
            localparam [1:0] NUMBER = entry;

            always @(posedge clk) begin
                if (!rst_n) begin
                    queue_slot[entry] <= 7'd0;
                end else if (launch_take && queue_write == NUMBER) begin
                    queue_slot[entry] <= launch_slot;
                end
            end
        end
    endgenerate

    // -- Descriptor read ahead --------------------------------------------

    reg  [15:0]  ahead_size_x;
    reg  [15:0]  ahead_size_y;
    reg  [15:0]  ahead_size_z;
    reg  [5:0]   ahead_waves;
    reg  [11:0]  ahead_regs;
    reg  [11:0]  ahead_lds;
    reg  [41:0]  ahead_address;
    reg  [6:0]   ahead_slot;

    // The next kernel comes from the read-ahead register, or straight from
    // the read data when that register is empty. Never both are valid.
    wire         source_valid   = ahead_valid | read_pending;
    wire [15:0]  source_size_x  = ahead_valid ? ahead_size_x  : kdesc_rd_data[15:0];
    wire [15:0]  source_size_y  = ahead_valid ? ahead_size_y  : kdesc_rd_data[31:16];
    wire [15:0]  source_size_z  = ahead_valid ? ahead_size_z  : kdesc_rd_data[47:32];
    wire [5:0]   source_waves   = ahead_valid ? ahead_waves   : kdesc_rd_data[53:48];
    wire [11:0]  source_regs    = ahead_valid ? ahead_regs    : kdesc_rd_data[65:54];
    wire [11:0]  source_lds     = ahead_valid ? ahead_lds     : kdesc_rd_data[77:66];
    wire [41:0]  source_address = ahead_valid ? ahead_address : kdesc_rd_data[119:78];
    wire [6:0]   source_slot    = ahead_valid ? ahead_slot    : read_slot;

    wire unused_reserved = &{1'b0, kdesc_rd_data[127:120]};

    // -- Current kernel and walk ------------------------------------------

    reg          current_valid;
    reg          current_ready;
    reg  [15:0]  size_x;
    reg  [15:0]  size_y;
    reg  [15:0]  size_z;
    reg  [5:0]   waves;
    reg  [11:0]  regs;
    reg  [11:0]  lds;
    reg  [41:0]  address;
    reg  [6:0]   slot;
    reg  [15:0]  x;
    reg  [15:0]  y;
    reg  [15:0]  z;
    reg          x_last;
    reg          y_last;
    reg          z_last;

    wire         last_workgroup = x_last & y_last & z_last;
    wire         current_take   = source_valid & (~current_valid | (dispatch & last_workgroup));

    // Next coordinates are formed from the registers alone, so the late
    // dispatch only selects them.
    wire [15:0]  x_step      = x + 16'd1;
    wire [15:0]  y_step      = y + 16'd1;
    wire [15:0]  z_step      = z + 16'd1;
    wire         x_step_last = ({1'b0, x} + 17'd2 == {1'b0, size_x});
    wire         y_step_last = ({1'b0, y} + 17'd2 == {1'b0, size_y});
    wire         z_step_last = ({1'b0, z} + 17'd2 == {1'b0, size_z});
    wire         x_wrap_last = (size_x == 16'd1);
    wire         y_wrap_last = (size_y == 16'd1);

    always @(posedge clk) begin
        if (!rst_n) begin
            read_pending  <= 1'b0;
            read_slot     <= 7'd0;
            ahead_valid   <= 1'b0;
            ahead_size_x  <= 16'd0;
            ahead_size_y  <= 16'd0;
            ahead_size_z  <= 16'd0;
            ahead_waves   <= 6'd0;
            ahead_regs    <= 12'd0;
            ahead_lds     <= 12'd0;
            ahead_address <= 42'd0;
            ahead_slot    <= 7'd0;
        end else begin
            read_pending <= read_issue;
            if (read_issue) begin
                read_slot <= kdesc_rd_addr;
            end
            ahead_valid <= source_valid & ~current_take;
            if (read_pending) begin
                ahead_size_x  <= kdesc_rd_data[15:0];
                ahead_size_y  <= kdesc_rd_data[31:16];
                ahead_size_z  <= kdesc_rd_data[47:32];
                ahead_waves   <= kdesc_rd_data[53:48];
                ahead_regs    <= kdesc_rd_data[65:54];
                ahead_lds     <= kdesc_rd_data[77:66];
                ahead_address <= kdesc_rd_data[119:78];
                ahead_slot    <= read_slot;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            current_valid <= 1'b0;
            current_ready <= 1'b0;
            size_x        <= 16'd0;
            size_y        <= 16'd0;
            size_z        <= 16'd0;
            waves         <= 6'd0;
            regs          <= 12'd0;
            lds           <= 12'd0;
            address       <= 42'd0;
            slot          <= 7'd0;
            x             <= 16'd0;
            y             <= 16'd0;
            z             <= 16'd0;
            x_last        <= 1'b0;
            y_last        <= 1'b0;
            z_last        <= 1'b0;
        end else if (current_take) begin
            // A kernel taken straight from the read data was not in the
            // last needs bound, so it waits one cycle for its fit bits.
            current_valid <= 1'b1;
            current_ready <= ahead_valid;
            size_x        <= source_size_x;
            size_y        <= source_size_y;
            size_z        <= source_size_z;
            waves         <= source_waves;
            regs          <= source_regs;
            lds           <= source_lds;
            address       <= source_address;
            slot          <= source_slot;
            x             <= 16'd0;
            y             <= 16'd0;
            z             <= 16'd0;
            x_last        <= (source_size_x == 16'd1);
            y_last        <= (source_size_y == 16'd1);
            z_last        <= (source_size_z == 16'd1);
        end else begin
            current_ready <= 1'b1;
            if (dispatch && last_workgroup) begin
                current_valid <= 1'b0;
            end else if (dispatch && !x_last) begin
                x      <= x_step;
                x_last <= x_step_last;
            end else if (dispatch && !y_last) begin
                x      <= 16'd0;
                x_last <= x_wrap_last;
                y      <= y_step;
                y_last <= y_step_last;
            end else if (dispatch) begin
                x      <= 16'd0;
                x_last <= x_wrap_last;
                y      <= 16'd0;
                y_last <= y_wrap_last;
                z      <= z_step;
                z_last <= z_step_last;
            end
        end
    end

    // -- Needs bound ------------------------------------------------------

    // Registered from the current kernel and the next one, so it covers
    // whichever of them the pick after next may send.
    reg  [5:0]   bound_waves;
    reg  [11:0]  bound_regs;
    reg  [11:0]  bound_lds;

    wire [5:0]   current_waves_term = current_valid ? waves : 6'd0;
    wire [11:0]  current_regs_term  = current_valid ? regs  : 12'd0;
    wire [11:0]  current_lds_term   = current_valid ? lds   : 12'd0;
    wire [5:0]   source_waves_term  = source_valid ? source_waves : 6'd0;
    wire [11:0]  source_regs_term   = source_valid ? source_regs  : 12'd0;
    wire [11:0]  source_lds_term    = source_valid ? source_lds   : 12'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            bound_waves <= 6'd0;
            bound_regs  <= 12'd0;
            bound_lds   <= 12'd0;
        end else begin
            bound_waves <= (current_waves_term > source_waves_term) ? current_waves_term : source_waves_term;
            bound_regs  <= (current_regs_term  > source_regs_term)  ? current_regs_term  : source_regs_term;
            bound_lds   <= (current_lds_term   > source_lds_term)   ? current_lds_term   : source_lds_term;
        end
    end

    assign fit_waves = bound_waves;
    assign fit_regs  = bound_regs;
    assign fit_lds   = bound_lds;

    // -- Workgroup out ----------------------------------------------------

    assign workgroup_valid   = current_valid & current_ready;
    assign workgroup_x       = x;
    assign workgroup_y       = y;
    assign workgroup_z       = z;
    assign workgroup_slot    = slot;
    assign workgroup_waves   = waves;
    assign workgroup_regs    = regs;
    assign workgroup_lds     = lds;
    assign workgroup_address = address;

endmodule
