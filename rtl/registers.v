// Register file on clk. It takes one access at a time from the AXI slave,
// answers register reads and writes in one cycle and passes class-table
// accesses to the marker. Any access is refused while the core reset is
// requested, and the answer is held until the slave drops its request.
module registers #(
    // ID[31:8], set by the top level
    parameter [31:8] IDENTIFIER = 24'h494D_44
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         core_reset_request,
    input  wire         bist_mode,

    // access from the AXI slave
    input  wire         access_request,
    input  wire         access_write,
    input  wire [13:2]  access_address,
    input  wire [31:0]  access_write_data,
    input  wire [3:0]   access_strobe,
    output wire         access_busy,
    output wire         access_done,
    output wire         access_error,
    output wire [31:0]  access_read_data,

    // settings, one field a line
    output wire [3:0]   line_enable,
    output wire [3:0]   tones_off,
    output wire [15:0]  detect_shift,
    output wire [31:0]  detect_factor,
    output wire [15:0]  detect_hangover,
    output wire [15:0]  detect_guard,
    output wire [3:0]   floor_clear,

    // statistics, one pulse a line
    input  wire [3:0]   count_windows,
    input  wire [3:0]   count_bursts,
    input  wire [3:0]   count_flagged,
    input  wire [3:0]   count_late,
    input  wire [7:0]   count_misplaced,
    input  wire [3:0]   warmup_active,

    // class table through the marker
    output wire         table_request,
    output wire         table_write,
    output wire [9:0]   table_row,
    output wire [63:0]  table_write_data,
    output wire [63:0]  table_write_mask,
    input  wire         table_done,
    input  wire         table_error,
    input  wire [63:0]  table_read_data
);

    localparam [7:0]  REVISION     = 8'h32;
    localparam [19:0] DETECT_RESET = 20'h12404;

    // register offsets within a line's block
    localparam [3:0] OFFSET_ENABLE    = 4'd0;
    localparam [3:0] OFFSET_DETECT    = 4'd1;
    localparam [3:0] OFFSET_WINDOWS   = 4'd4;
    localparam [3:0] OFFSET_BURSTS    = 4'd5;
    localparam [3:0] OFFSET_FLAGGED   = 4'd6;
    localparam [3:0] OFFSET_LATE      = 4'd7;
    localparam [3:0] OFFSET_MISPLACED = 4'd8;

    reg         busy_q;
    reg         table_q;
    reg         done_q;
    reg         error_q;
    reg  [31:0] read_data_q;
    reg  [3:0]  floor_clear_q;
    reg         table_request_q;
    reg         table_write_q;
    reg  [9:0]  table_row_q;
    reg  [63:0] table_write_data_q;
    reg  [63:0] table_write_mask_q;
    reg         table_half_q;
    reg  [3:0]  enable_q;
    reg  [3:0]  tones_off_q;
    reg  [19:0] detect_q [0:3];

    wire control_clk;
    wire settings_clk;
    wire statistics_clk;
    wire start;
    wire table_access;
    wire register_read;
    wire register_write;
    wire line_space;
    wire [1:0]  line;
    wire [3:0]  offset;
    wire [31:0] strobe_mask;
    wire [31:0] register_value;
    wire [31:0] line_value;
    wire [15:0] counter_value [0:19];
    wire [19:0] detect_written;
    wire [7:0]  revision;

    // access decode
    assign start          = access_request & ~busy_q & ~core_reset_request;
    assign table_access   = access_address[13];
    assign register_read  = start & ~table_access & ~access_write;
    assign register_write = start & ~table_access & access_write;
    assign line_space     = (access_address[12:8] == 5'd1);
    assign line           = access_address[7:6];
    assign offset         = access_address[5:2];

    assign strobe_mask = {{8{access_strobe[3]}}, {8{access_strobe[2]}},
                          {8{access_strobe[1]}}, {8{access_strobe[0]}}};

    // control
    clock_gate control_gate (
        .clk         (clk),
        .enable      (access_request | busy_q),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_q          <= 1'b0;
            table_q         <= 1'b0;
            done_q          <= 1'b0;
            error_q         <= 1'b0;
            table_request_q <= 1'b0;
            floor_clear_q   <= 4'd0;
        end else begin
            floor_clear_q <= 4'd0;
            if (start) begin
                busy_q <= 1'b1;
                if (table_access) begin
                    table_q         <= 1'b1;
                    table_request_q <= 1'b1;
                end else begin
                    done_q  <= 1'b1;
                    error_q <= 1'b0;
                    if (access_write && line_space && offset == OFFSET_ENABLE && access_strobe[0]) begin
                        floor_clear_q[line] <= access_write_data[0] & ~enable_q[line];
                    end
                end
            end else if (table_q) begin
                if (table_done) begin
                    table_q         <= 1'b0;
                    table_request_q <= 1'b0;
                    done_q          <= 1'b1;
                    error_q         <= table_error | core_reset_request;
                end
            end else if (done_q) begin
                if (!access_request) begin
                    busy_q <= 1'b0;
                    done_q <= 1'b0;
                end
            end
        end
    end

    // read data and the class-table request
    always @(posedge control_clk) begin
        if (register_read) begin
            read_data_q <= register_value;
        end else if (table_q && table_done) begin
            read_data_q <= table_half_q ? table_read_data[63:32] : table_read_data[31:0];
        end
        if (start && table_access) begin
            table_write_q      <= access_write;
            table_row_q        <= access_address[12:3];
            table_half_q       <= access_address[2];
            table_write_data_q <= {access_write_data, access_write_data};
            table_write_mask_q <= access_address[2] ? {strobe_mask, 32'd0} : {32'd0, strobe_mask};
        end
    end

    // settings
    assign detect_written = (detect_q[line] & ~strobe_mask[19:0]) | (access_write_data[19:0] & strobe_mask[19:0]);

    clock_gate settings_gate (
        .clk         (control_clk),
        .enable      (register_write & line_space),
        .test_enable (scan_en),
        .gated_clk   (settings_clk)
    );

    always @(posedge settings_clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_q    <= 4'd0;
            tones_off_q <= 4'd0;
            detect_q[0] <= DETECT_RESET;
            detect_q[1] <= DETECT_RESET;
            detect_q[2] <= DETECT_RESET;
            detect_q[3] <= DETECT_RESET;
        end else begin
            if (offset == OFFSET_ENABLE && access_strobe[0]) begin
                enable_q[line]    <= access_write_data[0];
                tones_off_q[line] <= access_write_data[1];
            end
            if (offset == OFFSET_DETECT) begin
                detect_q[line] <= detect_written;
            end
        end
    end

    // Statistics counters. One gate opens on any count or counter write,
    // and each line's gate below it on the line's own.
    clock_gate statistics_gate (
        .clk         (clk),
        .enable      (|{count_windows, count_bursts, count_flagged, count_late, count_misplaced}
                      | (register_write & line_space)),
        .test_enable (scan_en),
        .gated_clk   (statistics_clk)
    );

    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : line_counters
            wire        counter_clk;
            wire        selected;
            wire [4:0]  increment;
            wire [4:0]  clear;
            reg  [15:0] counter [0:4];
            integer     kind;

            // one misplaced bit a lane, so a beat can count two
            wire [1:0]  misplaced_lanes = count_misplaced[2 * index +: 2];
            wire [1:0]  misplaced_amount = {&misplaced_lanes, ^misplaced_lanes};
            wire [16:0] misplaced_sum = {1'b0, counter[4]} + {15'd0, misplaced_amount};

            assign selected  = register_write & line_space & (line == index);
            assign increment = {|misplaced_lanes, count_late[index], count_flagged[index],
                                count_bursts[index], count_windows[index]};
            assign clear[0]  = selected & (offset == OFFSET_WINDOWS);
            assign clear[1]  = selected & (offset == OFFSET_BURSTS);
            assign clear[2]  = selected & (offset == OFFSET_FLAGGED);
            assign clear[3]  = selected & (offset == OFFSET_LATE);
            assign clear[4]  = selected & (offset == OFFSET_MISPLACED);

            clock_gate counter_gate (
                .clk         (statistics_clk),
                .enable      (|increment | |clear),
                .test_enable (scan_en),
                .gated_clk   (counter_clk)
            );

            always @(posedge counter_clk or negedge rst_n) begin
                if (!rst_n) begin
                    for (kind = 0; kind < 5; kind = kind + 1) begin
                        counter[kind] <= 16'd0;
                    end
                end else begin
                    for (kind = 0; kind < 4; kind = kind + 1) begin
                        if (clear[kind]) begin
                            counter[kind] <= 16'd0;
                        end else if (increment[kind] && counter[kind] != 16'hFFFF) begin
                            counter[kind] <= counter[kind] + 16'd1;
                        end
                    end
                    if (clear[4]) begin
                        counter[4] <= 16'd0;
                    end else if (increment[4]) begin
                        counter[4] <= misplaced_sum[16] ? 16'hFFFF : misplaced_sum[15:0];
                    end
                end
            end

            assign counter_value[5 * index + 0] = counter[0];
            assign counter_value[5 * index + 1] = counter[1];
            assign counter_value[5 * index + 2] = counter[2];
            assign counter_value[5 * index + 3] = counter[3];
            assign counter_value[5 * index + 4] = counter[4];

            assign detect_shift[4 * index +: 4]    = detect_q[index][3:0];
            assign detect_factor[8 * index +: 8]   = detect_q[index][11:4];
            assign detect_hangover[4 * index +: 4] = detect_q[index][15:12];
            assign detect_guard[4 * index +: 4]    = detect_q[index][19:16];
        end
    endgenerate

    // revision field of ID
    // Each bit has its own tie pair with both cells kept, so a metal-only fix
    // can set the field by moving the bit's wire to the other cell.
    generate
        for (index = 0; index < 8; index = index + 1) begin : revision_bits
            revision_tie #(
                .VALUE (REVISION[index])
            ) tie_pair (
                .value (revision[index])
            );
        end
    endgenerate

    // read multiplexer
    assign line_value = (offset == OFFSET_ENABLE)    ? {30'd0, tones_off_q[line], enable_q[line]} :
                        (offset == OFFSET_DETECT)    ? {12'd0, detect_q[line]} :
                        (offset == OFFSET_WINDOWS)   ? {16'd0, counter_value[5 * line + 0]} :
                        (offset == OFFSET_BURSTS)    ? {16'd0, counter_value[5 * line + 1]} :
                        (offset == OFFSET_FLAGGED)   ? {16'd0, counter_value[5 * line + 2]} :
                        (offset == OFFSET_LATE)      ? {16'd0, counter_value[5 * line + 3]} :
                        (offset == OFFSET_MISPLACED) ? {16'd0, counter_value[5 * line + 4]} :
                                                       32'd0;

    assign register_value = (access_address[12:2] == 11'd0) ? {IDENTIFIER, revision} :
                            (access_address[12:2] == 11'd1) ? {24'd0, warmup_active, 3'd0, bist_mode} :
                            line_space                      ? line_value :
                                                              32'd0;

    assign access_busy      = busy_q;
    assign access_done      = done_q;
    assign access_error     = error_q;
    assign access_read_data = read_data_q;

    assign line_enable      = enable_q;
    assign tones_off        = tones_off_q;
    assign floor_clear      = floor_clear_q;
    assign table_request    = table_request_q;
    assign table_write      = table_write_q;
    assign table_row        = table_row_q;
    assign table_write_data = table_write_data_q;
    assign table_write_mask = table_write_mask_q;

endmodule
