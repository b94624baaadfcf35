// Energy unit of release 2.1, written by make energy-unit-reference from its source; the reference of the energy unit bench
// Block energies and sliding window sums of the four lines.
// Each line accumulates its squares into 16-sample blocks (both lanes may carry
// the line in one cycle, and a block may close between them), keeps the last
// HISTORY_DEPTH block energies and updates running sums over 1, 4 and
// HISTORY_DEPTH blocks. Retirements are folded into the same per-line event
// stream, so every closing message follows the blocks that came before it.
module energy_unit_reference #(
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
    output wire [11:0]  sum_closings
);

    localparam LONG_WIDTH = 32;

    // stage valids, one bit a line
    reg  [3:0] event_valid;
    reg  [3:0] event_closed;

    wire [3:0] line_active;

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

    genvar line;
    generate
        for (line = 0; line < 4; line = line + 1) begin : g_line

            // lanes of this line
            wire hit0 = square_valid[0] & (square_line[1:0] == line);
            wire hit1 = square_valid[1] & (square_line[3:2] == line);
            assign line_active[line] = hit0 | hit1 | retire_valid[line];

            reg  [27:0] accumulator;
            reg         window_open;
            reg  [2:0]  deferred;
            reg  [8:0]  event_block;
            reg  [27:0] event_energy;
            reg  [2:0]  event_closings;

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

            // window bookkeeping and closing order
            reg         open_next;
            reg         start_kept;
            reg         drop_partial;
            reg  [2:0]  deferred_next;
            reg  [2:0]  closings_next;

            always @(*) begin
                open_next = window_open;
                deferred_next = deferred;
                closings_next = 3'd0;
                start_kept = start_now;
                drop_partial = 1'b0;

                if (window_end) begin
                    closings_next = deferred_next;
                    deferred_next = 3'd0;
                    open_next = 1'b0;
                end

                if (retire_valid[line] & retire_started[line]) begin
                    closings_next = closings_next + deferred_next + 3'd1;
                    deferred_next = 3'd0;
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
                        deferred_next = deferred_next + 3'd1;
                    else
                        closings_next = closings_next + 3'd1;
                end
            end

            // accumulator group
            wire accumulate_clk;

            clock_gate u_accumulate_gate (
                .clk         (unit_clk),
                .enable      (line_active[line]),
                .test_enable (scan_en),
                .gated_clk   (accumulate_clk)
            );

            always @(posedge accumulate_clk) begin
                if (drop_partial | (block_close & ~split))
                    accumulator <= 28'd0;
                else if (split)
                    accumulator <= {4'd0, value1};
                else if (hit0 | hit1)
                    accumulator <= block_total;
            end

            wire block_clk;

            clock_gate u_block_gate (
                .clk         (unit_clk),
                .enable      (block_close),
                .test_enable (scan_en),
                .gated_clk   (block_clk)
            );

            always @(posedge block_clk) begin
                event_block <= block_number;
                event_energy <= block_total;
            end

            always @(posedge accumulate_clk)
                event_closings <= closings_next;

            always @(posedge accumulate_clk or negedge rst_n) begin
                if (!rst_n) begin
                    window_open <= 1'b0;
                    deferred <= 3'd0;
                end else begin
                    window_open <= open_next;
                    deferred <= deferred_next;
                end
            end

            always @(posedge unit_clk or negedge rst_n) begin
                if (!rst_n) begin
                    event_valid[line] <= 1'b0;
                    event_closed[line] <= 1'b0;
                    window_start[line] <= 1'b0;
                end else begin
                    event_valid[line] <= block_close | (closings_next != 3'd0);
                    event_closed[line] <= block_close;
                    window_start[line] <= start_now;
                end
            end

            // sliding sums group
            reg  [27:0]           history [0:HISTORY_DEPTH-1];
            reg  [27:0]           sum_one_line;
            reg  [29:0]           sum_four_line;
            reg  [LONG_WIDTH-1:0] sum_long_line;
            reg  [8:0]            sum_block_line;
            reg  [2:0]            sum_closings_line;
            reg                   four_valid;
            reg                   long_valid;

            wire        first_block = (event_block == 9'd0);
            wire [27:0] leave_four = (event_block >= 9'd4) ? history[3] : 28'd0;
            wire [27:0] leave_long = (event_block >= HISTORY_DEPTH) ? history[HISTORY_DEPTH-1] : 28'd0;
            wire [29:0] four_base = first_block ? 30'd0 : sum_four_line;
            wire [LONG_WIDTH-1:0] long_base = first_block ? {LONG_WIDTH{1'b0}} : sum_long_line;
            wire closed_clk;
            wire closings_clk;

            // the history and the sums load on every edge of their own gated clock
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

            integer depth;
            always @(posedge closed_clk) begin
                history[0] <= event_energy;
                for (depth = 1; depth < HISTORY_DEPTH; depth = depth + 1)
                    history[depth] <= history[depth-1];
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

            always @(posedge unit_clk or negedge rst_n) begin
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
            assign sum_closings[3*line +: 3] = sum_closings_line;
            assign sum_four_valid[line] = four_valid;
            assign sum_long_valid[line] = long_valid;
        end
    endgenerate

endmodule
