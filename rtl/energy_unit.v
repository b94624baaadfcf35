// Block energies and sliding window sums of the four lines.
// Each line accumulates its squares into 16-sample blocks (both lanes may carry
// the line in one cycle, and a block may close between them), keeps the last
// HISTORY_DEPTH block energies and updates running sums over 1, 4 and
// HISTORY_DEPTH blocks. Retirements are folded into the same per-line event
// stream, so every closing message follows the blocks that came before it.
module energy_unit #(
    parameter HISTORY_DEPTH = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // squares from the error lanes
    input  wire [1:0]   square_valid,
    input  wire [3:0]   square_line,
    input  wire [25:0]  square_index,
    input  wire [47:0]  square_value,

    // retirements, aligned with the squares
    input  wire [3:0]   retire_valid,
    input  wire [3:0]   retire_started,

    // to the detector
    output reg  [3:0]   window_start,
    output reg  [3:0]   sum_valid,
    output reg  [3:0]   sum_closed,
    output wire [35:0]  sum_block,
    output wire [111:0] sum_one,
    output wire [119:0] sum_four,
    output wire [127:0] sum_long,
    output wire [3:0]   sum_four_valid,
    output wire [3:0]   sum_long_valid,
    output wire [15:0]  sum_closings
);

    localparam LONG_WIDTH = 32;

    // stage valids, one bit a line
    reg  [3:0] event_valid;
    reg  [3:0] event_closed;

    wire [3:0] line_active;
    wire [3:0] line_event;

    // unit clock
    wire unit_enable = (|square_valid) | (|retire_valid) | (|event_valid) | (|sum_valid) | (|window_start);
    wire unit_clk;

    clock_gate u_unit_gate (
        .clk         (clk),
        .enable      (unit_enable),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    wire [12:0] index0 = square_index[12:0];
    wire [12:0] index1 = square_index[25:13];
    wire [23:0] value0 = square_value[23:0];
    wire [23:0] value1 = square_value[47:24];

    // The stage valids and window starts are mostly low. Their gate opens
    // while one of them is set, or when a line may raise one.
    wire flag_enable = (|event_valid) | (|sum_valid) | (|window_start) | (|line_event);
    wire flag_clk;

    clock_gate u_flag_gate (
        .clk         (unit_clk),
        .enable      (flag_enable),
        .test_enable (scan_en),
        .gated_clk   (flag_clk)
    );

    genvar line;
    generate
        for (line = 0; line < 4; line = line + 1) begin : g_line

            // lanes of this line
            wire hit0 = square_valid[0] & (square_line[1:0] == line);
            wire hit1 = square_valid[1] & (square_line[3:2] == line);
            assign line_active[line] = hit0 | hit1 | retire_valid[line];

            reg  [9:0]  accumulator_low;
            reg  [27:10] accumulator_high;
            wire [27:0] accumulator = {accumulator_high, accumulator_low};
            reg         window_open;
            reg  [3:0]  deferred;
            reg  [8:0]  event_block;
            reg  [27:0] event_energy;
            reg  [3:0]  event_closings;

            // block accumulate
            wire [3:0]  lead_offset = hit0 ? index0[3:0] : index1[3:0];
            wire        close0 = hit0 & (index0[3:0] == 4'd15);
            wire        close1 = hit1 & (index1[3:0] == 4'd15);
            wire        split = close0 & hit1;
            wire        block_close = close0 | close1;
            wire [8:0]  block_number = close0 ? index0[12:4] : index1[12:4];
            wire [27:0] base = (lead_offset == 4'd0) ? 28'd0 : accumulator;
            wire [27:0] addend0 = hit0 ? {4'd0, value0} : 28'd0;
            wire [27:0] addend1 = (hit1 & ~split) ? {4'd0, value1} : 28'd0;
            wire [27:0] block_total = base + addend0 + addend1;
            wire        window_end = block_close & (block_number == 9'd511);
            wire        start_now = (hit0 & (index0 == 13'd0)) | (hit1 & (index1 == 13'd0));

            // a block closes, a window starts or the line retires one
            assign line_event[line] = block_close | start_now | retire_valid[line];

            // window bookkeeping and closing order
            reg         open_next;
            reg         start_kept;
            reg         drop_partial;
            reg  [3:0]  deferred_next;
            reg  [3:0]  closings_next;

            always @(*) begin
                open_next = window_open;
                deferred_next = deferred;
                closings_next = 4'd0;
                start_kept = start_now;
                drop_partial = 1'b0;

                if (window_end) begin
                    closings_next = deferred_next;
                    deferred_next = 4'd0;
                    open_next = 1'b0;
                end

                if (retire_valid[line] & retire_started[line]) begin
                    closings_next = closings_next + deferred_next + 4'd1;
                    deferred_next = 4'd0;
                    if (open_next) begin
                        open_next = 1'b0;
                        drop_partial = ~start_now;
                    end else begin
                        start_kept = 1'b0;
                        drop_partial = 1'b1;
                    end
                end

                open_next = open_next | start_kept;

                if (retire_valid[line] & ~retire_started[line]) begin
                    if (open_next)
                        deferred_next = deferred_next + 4'd1;
                    else
                        closings_next = closings_next + 4'd1;
                end
            end

            // accumulator group
            reg  [27:0] accumulator_next;

            always @(*) begin
                accumulator_next = accumulator;
                if (drop_partial | (block_close & ~split))
                    accumulator_next = 28'd0;
                else if (split)
                    accumulator_next = {4'd0, value1};
                else if (hit0 | hit1)
                    accumulator_next = block_total;
            end

            wire accumulate_clk;

            clock_gate u_accumulate_gate (
                .clk         (unit_clk),
                .enable      (line_active[line]),
                .test_enable (scan_en),
                .gated_clk   (accumulate_clk)
            );

            // Bits 27:10 stay zero while the sum and both squares are below
            // 256, since three such terms stay below 1024. Their gate opens
            // otherwise, and once more to clear them. Both parts are reset
            // because the enable reads them.
            wire high_enable = line_active[line] & ((accumulator[27:8] != 20'd0) |
                               (hit0 & (value0[23:8] != 16'd0)) | (hit1 & (value1[23:8] != 16'd0)));
            wire accumulate_high_clk;

            clock_gate u_accumulate_high_gate (
                .clk         (unit_clk),
                .enable      (high_enable),
                .test_enable (scan_en),
                .gated_clk   (accumulate_high_clk)
            );

            always @(posedge accumulate_clk or negedge rst_n) begin
                if (!rst_n)
                    accumulator_low <= 10'd0;
                else
                    accumulator_low <= accumulator_next[9:0];
            end

            always @(posedge accumulate_high_clk or negedge rst_n) begin
                if (!rst_n)
                    accumulator_high <= 18'd0;
                else
                    accumulator_high <= accumulator_next[27:10];
            end

            // Event fields and window state change only on a line event. The
            // event fields are read only after a block has closed, so loading
            // them at a start or retirement as well is harmless.
            wire block_clk;

            clock_gate u_block_gate (
                .clk         (unit_clk),
                .enable      (line_event[line]),
                .test_enable (scan_en),
                .gated_clk   (block_clk)
            );

            always @(posedge block_clk) begin
                event_block <= block_number;
                event_energy <= block_total;
                event_closings <= closings_next;
            end

            always @(posedge block_clk or negedge rst_n) begin
                if (!rst_n) begin
                    window_open <= 1'b0;
                    deferred <= 4'd0;
                end else begin
                    window_open <= open_next;
                    deferred <= deferred_next;
                end
            end

            always @(posedge flag_clk or negedge rst_n) begin
                if (!rst_n) begin
                    event_valid[line] <= 1'b0;
                    event_closed[line] <= 1'b0;
                    window_start[line] <= 1'b0;
                end else begin
                    event_valid[line] <= block_close | (closings_next != 4'd0);
                    event_closed[line] <= block_close;
                    window_start[line] <= start_now;
                end
            end

            // sliding sums group
            reg  [7:0]            history_low [0:HISTORY_DEPTH-1];
            reg  [27:8]           history_high [0:HISTORY_DEPTH-1];
            wire [27:0]           history [0:HISTORY_DEPTH-1];
            reg  [27:0]           sum_one_line;
            reg  [29:0]           sum_four_line;
            reg  [LONG_WIDTH-1:0] sum_long_line;
            reg  [8:0]            sum_block_line;
            reg  [3:0]            sum_closings_line;
            reg                   four_valid;
            reg                   long_valid;

            wire        first_block = (event_block == 9'd0);
            wire [27:0] leave_four = (event_block >= 9'd4) ? history[3] : 28'd0;
            wire [27:0] leave_long = (event_block >= HISTORY_DEPTH) ? history[HISTORY_DEPTH-1] : 28'd0;
            wire [29:0] four_base = first_block ? 30'd0 : sum_four_line;
            wire [LONG_WIDTH-1:0] long_base = first_block ? {LONG_WIDTH{1'b0}} : sum_long_line;
            wire closed_clk;
            wire closings_clk;

            // the low history bits and the sums load on every edge of their own gated clock
            clock_gate u_closed_gate (
                .clk         (unit_clk),
                .enable      (event_closed[line]),
                .test_enable (scan_en),
                .gated_clk   (closed_clk)
            );

            clock_gate u_closings_gate (
                .clk         (unit_clk),
                .enable      (event_valid[line]),
                .test_enable (scan_en),
                .gated_clk   (closings_clk)
            );

            // Block energies rarely reach 256, so the upper bits of the history
            // shift only while a nonzero one is on its way through. The count
            // starts at the depth, which flushes the unknown entries after a
            // reset as the full shift did.
            localparam LIVE_WIDTH = $clog2(HISTORY_DEPTH + 1);

            reg  [LIVE_WIDTH-1:0] high_live;
            wire                  energy_high = event_energy[27:8] != 20'd0;
            wire                  history_high_clk;

            clock_gate u_history_high_gate (
                .clk         (unit_clk),
                .enable      (event_closed[line] & (energy_high | (high_live != 0))),
                .test_enable (scan_en),
                .gated_clk   (history_high_clk)
            );

            always @(posedge closed_clk or negedge rst_n) begin
                if (!rst_n)
                    high_live <= HISTORY_DEPTH;
                else if (energy_high)
                    high_live <= HISTORY_DEPTH;
                else if (high_live != 0)
                    high_live <= high_live - 1'b1;
            end

            integer high_depth;
            always @(posedge history_high_clk) begin
                history_high[0] <= event_energy[27:8];
                for (high_depth = 1; high_depth < HISTORY_DEPTH; high_depth = high_depth + 1)
                    history_high[high_depth] <= history_high[high_depth-1];
            end

            genvar entry;
            for (entry = 0; entry < HISTORY_DEPTH; entry = entry + 1) begin : g_entry
                assign history[entry] = {history_high[entry], history_low[entry]};
            end

            integer depth;
            always @(posedge closed_clk) begin
                history_low[0] <= event_energy[7:0];
                for (depth = 1; depth < HISTORY_DEPTH; depth = depth + 1)
                    history_low[depth] <= history_low[depth-1];
                sum_one_line <= event_energy;
                sum_four_line <= four_base + {2'd0, event_energy} - {2'd0, leave_four};
                sum_long_line <= long_base + {{(LONG_WIDTH-28){1'b0}}, event_energy} - {{(LONG_WIDTH-28){1'b0}}, leave_long};
                sum_block_line <= event_block;
            end

            always @(posedge closed_clk or negedge rst_n) begin
                if (!rst_n) begin
                    four_valid <= 1'b0;
                    long_valid <= 1'b0;
                end else begin
                    four_valid <= (event_block >= 9'd3);
                    long_valid <= (event_block >= HISTORY_DEPTH - 1);
                end
            end

            always @(posedge closings_clk)
                sum_closings_line <= event_closings;

            always @(posedge flag_clk or negedge rst_n) begin
                if (!rst_n) begin
                    sum_valid[line] <= 1'b0;
                    sum_closed[line] <= 1'b0;
                end else begin
                    sum_valid[line] <= event_valid[line];
                    sum_closed[line] <= event_closed[line];
                end
            end

            assign sum_block[9*line +: 9] = sum_block_line;
            assign sum_one[28*line +: 28] = sum_one_line;
            assign sum_four[30*line +: 30] = sum_four_line;
            assign sum_long[32*line +: 32] = sum_long_line;
            assign sum_closings[4*line +: 4] = sum_closings_line;
            assign sum_four_valid[line] = four_valid;
            assign sum_long_valid[line] = long_valid;
        end
    endgenerate

endmodule
