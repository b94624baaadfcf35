// Burst decision, floors, thresholds and erasure intervals of the four lines.
// Each closed block is compared with the line's thresholds in one stage, and
// the next stage turns the decision into an interval with the look-back guard.
// Floor updates, threshold products and severities run afterwards in a shared
// job pipeline (one datapath per window length, one line a cycle, round robin),
// which has a line's new thresholds ready before its next block is decided.
module detector (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // from the energy unit
    input  wire [3:0]   window_start,
    input  wire [3:0]   sum_valid,
    input  wire [3:0]   sum_closed,
    input  wire [35:0]  sum_block,
    input  wire [111:0] sum_one,
    input  wire [119:0] sum_four,
    input  wire [127:0] sum_long,
    input  wire [3:0]   sum_four_valid,
    input  wire [3:0]   sum_long_valid,
    input  wire [15:0]  sum_closings,

    // settings
    input  wire [15:0]  detect_shift,
    input  wire [31:0]  detect_factor,
    input  wire [15:0]  detect_hangover,
    input  wire [15:0]  detect_guard,
    input  wire [3:0]   floor_clear,

    // to the marker
    output reg  [3:0]   interval_valid,
    output reg  [3:0]   interval_send,
    output wire [35:0]  interval_start_block,
    output wire [19:0]  interval_blocks,
    output wire [3:0]   interval_last,
    output wire [3:0]   interval_burst,
    output wire [15:0]  interval_closings,
    output reg  [3:0]   severity_valid,
    output wire [15:0]  severity_value,

    // to the registers
    output reg  [3:0]   count_flagged,
    output wire [3:0]   warmup_active
);

    localparam WARMUP_BLOCKS = 6'd32;

    // decision stage strobes
    reg  [3:0] decision_valid;
    reg  [3:0] decision_closed;

    // job pipeline
    reg  [3:0] pending_update;
    reg  [3:0] pending_stale;
    reg  [3:0] pending_recompute;
    reg  [1:0] round_robin;
    reg        issue_valid;
    reg  [1:0] issue_line;
    reg        issue_update;
    reg        issue_block;
    reg        stage1_valid;
    reg        stage2_valid;
    reg        stage3_valid;
    reg  [1:0] stage1_line;
    reg  [1:0] stage2_line;
    reg  [1:0] stage3_line;
    reg        stage1_update;
    reg        stage1_block;
    reg        stage1_final;
    reg        stage2_block;
    reg        stage2_first;
    reg        stage2_final;
    reg  [2:0] stage2_hits;

    // per-line values seen by the shared pipeline
    wire [31:0] floor_one  [0:3];
    wire [31:0] floor_four [0:3];
    wire [31:0] floor_long [0:3];
    wire [32:0] threshold_one  [0:3];
    wire [32:0] threshold_four [0:3];
    wire [32:0] threshold_long [0:3];
    wire [3:0]  seeded_one;
    wire [3:0]  seeded_four;
    wire [3:0]  seeded_long;
    wire [3:0]  window_shift [0:3];
    wire [7:0]  copy_factor [0:3];
    wire [3:0]  decision_flag;
    wire [3:0]  decision_hangover;
    wire [3:0]  decision_follow;
    wire [3:0]  decision_burst;
    wire [2:0]  decision_hits [0:3];

    // unit clock
    wire jobs_busy = issue_valid | stage1_valid | stage2_valid | stage3_valid | (|pending_update) | (|pending_recompute)
                   | (|pending_stale);
    wire unit_enable = (|sum_valid) | (|window_start) | (|floor_clear) | (|decision_valid)
                     | (|interval_valid) | (|severity_valid) | (|count_flagged) | jobs_busy;
    wire unit_clk;

    clock_gate u_unit_gate (
        .clk         (clk),
        .enable      (unit_enable),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    // job requests and round-robin issue
    // The pick is registered, so the arbiter stays out of the floor subtract
    // path. A block job then waits at most three cycles, and its thresholds are
    // written by edge 13, in time for the decision at edge 14 of a line that
    // takes both lanes.
    wire [3:0] request_update = pending_update | sum_closed;
    wire [3:0] request_any = request_update | pending_recompute | window_start;

    reg  [3:0] grant;
    reg  [1:0] grant_line;
    reg        grant_valid;
    reg  [1:0] candidate;
    integer    step;

    always @(*) begin
        grant = 4'd0;
        grant_line = 2'd0;
        grant_valid = 1'b0;
        for (step = 3; step >= 0; step = step - 1) begin
            candidate = round_robin + step[1:0];
            if (request_any[candidate]) begin
                grant_line = candidate;
                grant_valid = 1'b1;
            end
        end
        if (grant_valid)
            grant[grant_line] = 1'b1;
    end

    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_update <= 4'd0;
            pending_stale <= 4'd0;
            pending_recompute <= 4'd0;
            round_robin <= 2'd0;
            issue_valid <= 1'b0;
            issue_line <= 2'd0;
            issue_update <= 1'b0;
            issue_block <= 1'b0;
        end else begin
            // A floor clear stops only the floor write of a block decided
            // before it. The job still runs, so the window severity is never
            // lost. Its threshold may be stale, which is harmless because the
            // warm-up masks hits until the thresholds have been recomputed.
            pending_update <= request_update & ~grant;
            pending_stale <= (pending_stale | (floor_clear & request_update)) & ~grant;
            pending_recompute <= (pending_recompute | window_start) & ~grant;
            issue_valid <= grant_valid;
            if (grant_valid) begin
                round_robin <= grant_line + 2'd1;
                issue_line <= grant_line;
                issue_update <= request_update[grant_line] & ~pending_stale[grant_line] & ~floor_clear[grant_line];
                issue_block <= request_update[grant_line];
            end
        end
    end

    // stage 1: floor differences
    wire [31:0] energy_one  = {4'd0, sum_one[28*issue_line +: 28]};
    wire [31:0] energy_four = {2'd0, sum_four[30*issue_line +: 30]};
    wire [31:0] energy_long = sum_long[32*issue_line +: 32];

    reg  [32:0] stage1_diff_one;
    reg  [32:0] stage1_diff_four;
    reg  [32:0] stage1_diff_long;
    reg         stage1_four_valid;
    reg         stage1_long_valid;
    wire        stage1_clk;

    clock_gate u_stage1_gate (
        .clk         (unit_clk),
        .enable      (issue_valid),
        .test_enable (scan_en),
        .gated_clk   (stage1_clk)
    );

    always @(posedge stage1_clk) begin
        stage1_diff_one  <= {1'b0, energy_one}  - {1'b0, floor_one[issue_line]};
        stage1_diff_four <= {1'b0, energy_four} - {1'b0, floor_four[issue_line]};
        stage1_diff_long <= {1'b0, energy_long} - {1'b0, floor_long[issue_line]};
        stage1_four_valid <= sum_four_valid[issue_line];
        stage1_long_valid <= sum_long_valid[issue_line];
        stage1_line <= issue_line;
        stage1_update <= issue_update & ~floor_clear[issue_line];
        stage1_block <= issue_block;
        stage1_final <= (sum_block[9*issue_line +: 9] == 9'd511);
    end

    // stage 2: floor write and severity spans
    wire [31:0] stage1_energy_one  = {4'd0, sum_one[28*stage1_line +: 28]};
    wire [31:0] stage1_energy_four = {2'd0, sum_four[30*stage1_line +: 30]};
    wire [31:0] stage1_energy_long = sum_long[32*stage1_line +: 32];
    wire [3:0]  stage1_shift = window_shift[stage1_line];
    wire        stage1_follow = (~decision_flag[stage1_line] & ~decision_hangover[stage1_line])
                              | decision_follow[stage1_line];

    // the leaked floor lies between the old floor and the sum, so 32 bits hold it
    function [31:0] leak;
        input [32:0] difference;
        input [3:0]  shift;
        reg   [46:0] spread;
        begin
            spread = {{14{difference[32]}}, difference};
            leak = spread[{2'd0, shift} +: 32];
        end
    endfunction

    wire [31:0] floor_next_one  = seeded_one[stage1_line]  ? floor_one[stage1_line]  + leak(stage1_diff_one, stage1_shift)  : stage1_energy_one;
    wire [31:0] floor_next_four = seeded_four[stage1_line] ? floor_four[stage1_line] + leak(stage1_diff_four, stage1_shift) : stage1_energy_four;
    wire [31:0] floor_next_long = seeded_long[stage1_line] ? floor_long[stage1_line] + leak(stage1_diff_long, stage1_shift) : stage1_energy_long;
    wire        write_one  = stage1_valid & stage1_update & (stage1_follow | ~seeded_one[stage1_line]);
    wire        write_four = stage1_valid & stage1_update & stage1_four_valid & (stage1_follow | ~seeded_four[stage1_line]);
    wire        write_long = stage1_valid & stage1_update & stage1_long_valid & (stage1_follow | ~seeded_long[stage1_line]);

    // severity: the largest power whose scaled threshold the sum still exceeds
    // lies at or one below the distance between the leading ones of sum and threshold
    function [4:0] leading_one;
        input [31:0] value;
        integer bit_index;
        begin
            leading_one = 5'd0;
            for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1)
                if (value[bit_index])
                    leading_one = bit_index[4:0];
        end
    endfunction

    function [5:0] power_span;
        input [31:0] energy;
        input [31:0] threshold;
        reg   [4:0]  distance;
        begin
            distance = leading_one(energy) - leading_one(threshold);
            if ((threshold == 32'd0) | (distance > 5'd15))
                power_span = {1'b1, 5'd15};
            else
                power_span = {1'b0, distance};
        end
    endfunction

    reg  [5:0]  stage2_span_one;
    reg  [5:0]  stage2_span_four;
    reg  [5:0]  stage2_span_long;
    reg  [31:0] stage2_floor_one;
    reg  [31:0] stage2_floor_four;
    reg  [31:0] stage2_floor_long;
    reg  [7:0]  stage2_factor;
    wire        stage2_clk;

    clock_gate u_stage2_gate (
        .clk         (unit_clk),
        .enable      (stage1_valid),
        .test_enable (scan_en),
        .gated_clk   (stage2_clk)
    );

    always @(posedge stage2_clk) begin
        stage2_floor_one <= write_one ? floor_next_one : floor_one[stage1_line];
        stage2_floor_four <= write_four ? floor_next_four : floor_four[stage1_line];
        stage2_floor_long <= write_long ? floor_next_long : floor_long[stage1_line];
        stage2_factor <= copy_factor[stage1_line];
        stage2_span_one <= power_span(stage1_energy_one, threshold_one[stage1_line][31:0]);
        stage2_span_four <= power_span(stage1_energy_four, threshold_four[stage1_line][31:0]);
        stage2_span_long <= power_span(stage1_energy_long, threshold_long[stage1_line][31:0]);
        stage2_line <= stage1_line;
        stage2_block <= stage1_block;
        stage2_first <= (sum_block[9*stage1_line +: 9] == 9'd0);
        stage2_final <= stage1_final & decision_burst[stage1_line];
        stage2_hits <= decision_hits[stage1_line];
    end

    // stage 3: threshold products and severity powers
    wire [31:0] product_floor  [0:2];
    wire [7:0]  product_factor = stage2_valid ? stage2_factor : 8'd0;

    assign product_floor[0] = stage2_valid ? stage2_floor_one  : 32'd0;
    assign product_floor[1] = stage2_valid ? stage2_floor_four : 32'd0;
    assign product_floor[2] = stage2_valid ? stage2_floor_long : 32'd0;

    reg  [35:0] product_low  [0:2];
    reg  [35:0] product_high [0:2];
    wire        stage3_clk;

    clock_gate u_stage3_gate (
        .clk         (unit_clk),
        .enable      (stage2_valid),
        .test_enable (scan_en),
        .gated_clk   (stage3_clk)
    );

    integer length;
    always @(posedge stage3_clk) begin
        for (length = 0; length < 3; length = length + 1) begin
            product_low[length]  <= product_floor[length] * product_factor[3:0];
            product_high[length] <= product_floor[length] * product_factor[7:4];
        end
        stage3_line <= stage2_line;
    end

    function [3:0] top_power;
        input [31:0] energy;
        input [31:0] threshold;
        input [5:0]  span;
        reg   [31:0] aligned;
        begin
            aligned = threshold << span[4:0];
            if (span[5] | (energy > aligned))
                top_power = span[3:0];
            else
                top_power = span[3:0] - 4'd1;
        end
    endfunction

    wire [31:0] stage2_energy_one  = {4'd0, sum_one[28*stage2_line +: 28]};
    wire [31:0] stage2_energy_four = {2'd0, sum_four[30*stage2_line +: 30]};
    wire [31:0] stage2_energy_long = sum_long[32*stage2_line +: 32];
    wire [3:0]  power_one  = stage2_hits[0] ? top_power(stage2_energy_one,  threshold_one[stage2_line][31:0],  stage2_span_one)  : 4'd0;
    wire [3:0]  power_four = stage2_hits[1] ? top_power(stage2_energy_four, threshold_four[stage2_line][31:0], stage2_span_four) : 4'd0;
    wire [3:0]  power_long = stage2_hits[2] ? top_power(stage2_energy_long, threshold_long[stage2_line][31:0], stage2_span_long) : 4'd0;

    // stage 4: thresholds and the window severity
    reg  [3:0] stage3_power_one;
    reg  [3:0] stage3_power_four;
    reg  [3:0] stage3_power_long;
    reg        stage3_block;
    reg        stage3_first;
    reg        stage3_final;

    always @(posedge stage3_clk) begin
        stage3_power_one <= power_one;
        stage3_power_four <= power_four;
        stage3_power_long <= power_long;
        stage3_block <= stage2_block;
        stage3_first <= stage2_first;
        stage3_final <= stage2_final;
    end

    wire [3:0] power_short = (stage3_power_one > stage3_power_four) ? stage3_power_one : stage3_power_four;
    wire [3:0] block_severity = (power_short > stage3_power_long) ? power_short : stage3_power_long;

    wire [35:0] threshold_full [0:2];
    wire [32:0] threshold_next [0:2];

    genvar product_index;
    generate
        for (product_index = 0; product_index < 3; product_index = product_index + 1) begin : g_threshold
            assign threshold_full[product_index] = product_high[product_index] + {4'd0, product_low[product_index][35:4]};
            assign threshold_next[product_index] = (|threshold_full[product_index][35:32])
                                                 ? {1'b1, 32'd0}
                                                 : {1'b0, threshold_full[product_index][31:0]};
        end
    endgenerate

    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
        end else begin
            stage1_valid <= issue_valid;
            stage2_valid <= stage1_valid;
            stage3_valid <= stage2_valid;
        end
    end

    // per-line state
    genvar line;
    generate
        for (line = 0; line < 4; line = line + 1) begin : g_line

            // settings copied at the window start, and those of the window in progress
            reg  [3:0]  copy_shift;
            reg  [7:0]  copy_factor_line;
            reg  [3:0]  copy_hangover;
            reg  [3:0]  copy_guard;
            reg  [3:0]  window_shift_line;
            reg  [3:0]  window_hangover;
            reg  [3:0]  window_guard;

            // decision state
            reg  [5:0]  warmup_count;
            reg  [3:0]  hangover_count;
            reg  [6:0]  run_count;
            reg         previous_active;
            reg         window_flagged;
            reg  [8:0]  decision_block;
            reg         decision_flag_line;
            reg         decision_hangover_line;
            reg         decision_follow_line;
            reg         decision_onset;
            reg  [2:0]  decision_hits_line;
            reg         decision_burst_line;
            reg  [3:0]  decision_closings;

            // interval state
            reg  [8:0]  last_end;
            reg  [8:0]  interval_start_line;
            reg  [4:0]  interval_blocks_line;
            reg         interval_last_line;
            reg         interval_burst_line;
            reg  [3:0]  interval_closings_line;

            // floors and thresholds
            reg  [31:0] floor_one_line;
            reg  [31:0] floor_four_line;
            reg  [31:0] floor_long_line;
            reg         seeded_one_line;
            reg         seeded_four_line;
            reg         seeded_long_line;
            reg  [32:0] threshold_one_line;
            reg  [32:0] threshold_four_line;
            reg  [32:0] threshold_long_line;
            reg  [3:0]  window_severity;
            reg  [3:0]  severity_value_line;

            wire decision_enable = sum_valid[line] | decision_valid[line] | window_start[line] | floor_clear[line];
            wire decision_clk;

            clock_gate u_decision_gate (
                .clk         (unit_clk),
                .enable      (decision_enable),
                .test_enable (scan_en),
                .gated_clk   (decision_clk)
            );

            // comparison
            wire [8:0]  block = sum_block[9*line +: 9];
            wire        first_block = (block == 9'd0);
            wire        warmup = (warmup_count < WARMUP_BLOCKS);
            wire        hit_one  = {5'd0, sum_one[28*line +: 28]} > threshold_one_line;
            wire        hit_four = sum_four_valid[line] & ({3'd0, sum_four[30*line +: 30]} > threshold_four_line);
            wire        hit_long = sum_long_valid[line] & ({1'b0, sum_long[32*line +: 32]} > threshold_long_line);
            wire [2:0]  hits = warmup ? 3'd0 : {hit_long, hit_four, hit_one};
            wire        flag = |hits;
            wire [3:0]  hangover_setting = first_block ? copy_hangover : window_hangover;
            wire [3:0]  hangover_left = first_block ? 4'd0 : hangover_count;
            wire        hangover_block = ~flag & (hangover_left != 4'd0);
            wire        onset = flag & (first_block | ~previous_active);

            // flagged and hangover blocks in a row before this one, held at 127,
            // so the 128th and later blocks of a run update the floors
            wire        run_block = flag | hangover_block;
            wire        run_full = (run_count == 7'd127);

            always @(posedge decision_clk or negedge rst_n) begin
                if (!rst_n) begin
                    copy_shift <= 4'd4;
                    copy_factor_line <= 8'h40;
                    copy_hangover <= 4'd2;
                    copy_guard <= 4'd1;
                    window_shift_line <= 4'd4;
                    window_hangover <= 4'd2;
                    window_guard <= 4'd1;
                    warmup_count <= 6'd0;
                    hangover_count <= 4'd0;
                    run_count <= 7'd0;
                    previous_active <= 1'b0;
                    window_flagged <= 1'b0;
                    decision_block <= 9'd0;
                    decision_flag_line <= 1'b0;
                    decision_hangover_line <= 1'b0;
                    decision_follow_line <= 1'b0;
                    decision_onset <= 1'b0;
                    decision_hits_line <= 3'd0;
                    decision_burst_line <= 1'b0;
                    decision_closings <= 4'd0;
                end else begin
                    if (window_start[line]) begin
                        copy_shift <= detect_shift[4*line +: 4];
                        copy_factor_line <= detect_factor[8*line +: 8];
                        copy_hangover <= detect_hangover[4*line +: 4];
                        copy_guard <= detect_guard[4*line +: 4];
                    end
                    if (sum_closed[line] & first_block) begin
                        window_shift_line <= copy_shift;
                        window_hangover <= copy_hangover;
                        window_guard <= copy_guard;
                    end

                    if (floor_clear[line])
                        warmup_count <= 6'd0;
                    else if (sum_closed[line] & warmup)
                        warmup_count <= warmup_count + 6'd1;

                    if (floor_clear[line])
                        run_count <= 7'd0;
                    else if (sum_closed[line])
                        run_count <= run_block ? run_count + {6'd0, ~run_full} : 7'd0;

                    if (sum_closed[line]) begin
                        if (flag)
                            hangover_count <= hangover_setting;
                        else if (hangover_block)
                            hangover_count <= hangover_left - 4'd1;
                        else
                            hangover_count <= 4'd0;
                        previous_active <= flag | hangover_block;
                        window_flagged <= (window_flagged & ~first_block) | flag;
                        decision_block <= block;
                        decision_flag_line <= flag;
                        decision_hangover_line <= hangover_block;
                        decision_follow_line <= run_block & run_full;
                        decision_onset <= onset;
                        decision_hits_line <= hits;
                        decision_burst_line <= (window_flagged & ~first_block) | flag;
                    end
                    if (sum_valid[line])
                        decision_closings <= sum_closings[4*line +: 4];
                end
            end

            always @(posedge unit_clk or negedge rst_n) begin
                if (!rst_n) begin
                    decision_valid[line] <= 1'b0;
                    decision_closed[line] <= 1'b0;
                    count_flagged[line] <= 1'b0;
                end else begin
                    decision_valid[line] <= sum_valid[line];
                    decision_closed[line] <= sum_closed[line];
                    count_flagged[line] <= sum_closed[line] & flag;
                end
            end

            // interval with the look-back guard
            wire        active = decision_flag_line | decision_hangover_line;
            wire [8:0]  window_end = (decision_block == 9'd0) ? 9'd0 : last_end;
            wire [9:0]  guard_reach = {1'b0, decision_block} - {6'd0, window_guard};
            wire [8:0]  onset_start = (guard_reach[9] | (guard_reach[8:0] < window_end)) ? window_end : guard_reach[8:0];
            wire [8:0]  start_block = decision_onset ? onset_start : decision_block;
            wire [4:0]  block_span = decision_block[4:0] + 5'd1 - start_block[4:0];
            wire        last_block = (decision_block == 9'd511);

            always @(posedge decision_clk or negedge rst_n) begin
                if (!rst_n) begin
                    last_end <= 9'd0;
                    interval_start_line <= 9'd0;
                    interval_blocks_line <= 5'd0;
                    interval_last_line <= 1'b0;
                    interval_burst_line <= 1'b0;
                    interval_closings_line <= 4'd0;
                end else if (decision_valid[line]) begin
                    if (decision_closed[line]) begin
                        last_end <= active ? decision_block + 9'd1 : window_end;
                        interval_start_line <= active ? start_block : 9'd0;
                        interval_blocks_line <= active ? block_span : 5'd0;
                        interval_last_line <= last_block;
                        interval_burst_line <= decision_burst_line;
                    end
                    interval_closings_line <= decision_closings;
                end
            end

            always @(posedge unit_clk or negedge rst_n) begin
                if (!rst_n) begin
                    interval_valid[line] <= 1'b0;
                    interval_send[line] <= 1'b0;
                end else begin
                    interval_valid[line] <= decision_valid[line];
                    interval_send[line] <= decision_closed[line] & (active | last_block);
                end
            end

            // floors, thresholds and severity
            // Each group loads on every edge of its own gated clock, so the
            // gate enables below are exactly the write conditions.
            wire owns_stage1 = stage1_valid & (stage1_line == line);
            wire owns_stage3 = stage3_valid & (stage3_line == line);
            wire owns_severity = owns_stage3 & stage3_block;
            wire clear = floor_clear[line];
            wire floor_one_clk;
            wire floor_four_clk;
            wire floor_long_clk;
            wire threshold_clk;

            clock_gate u_floor_one_gate (
                .clk         (unit_clk),
                .enable      ((owns_stage1 & write_one) | clear),
                .test_enable (scan_en),
                .gated_clk   (floor_one_clk)
            );

            clock_gate u_floor_four_gate (
                .clk         (unit_clk),
                .enable      ((owns_stage1 & write_four) | clear),
                .test_enable (scan_en),
                .gated_clk   (floor_four_clk)
            );

            clock_gate u_floor_long_gate (
                .clk         (unit_clk),
                .enable      ((owns_stage1 & write_long) | clear),
                .test_enable (scan_en),
                .gated_clk   (floor_long_clk)
            );

            clock_gate u_threshold_gate (
                .clk         (unit_clk),
                .enable      (owns_stage3 | clear),
                .test_enable (scan_en),
                .gated_clk   (threshold_clk)
            );

            always @(posedge floor_one_clk or negedge rst_n) begin
                if (!rst_n) begin
                    floor_one_line <= 32'd0;
                    seeded_one_line <= 1'b0;
                end else begin
                    floor_one_line <= clear ? 32'd0 : floor_next_one;
                    seeded_one_line <= ~clear;
                end
            end

            always @(posedge floor_four_clk or negedge rst_n) begin
                if (!rst_n) begin
                    floor_four_line <= 32'd0;
                    seeded_four_line <= 1'b0;
                end else begin
                    floor_four_line <= clear ? 32'd0 : floor_next_four;
                    seeded_four_line <= ~clear;
                end
            end

            always @(posedge floor_long_clk or negedge rst_n) begin
                if (!rst_n) begin
                    floor_long_line <= 32'd0;
                    seeded_long_line <= 1'b0;
                end else begin
                    floor_long_line <= clear ? 32'd0 : floor_next_long;
                    seeded_long_line <= ~clear;
                end
            end

            always @(posedge threshold_clk or negedge rst_n) begin
                if (!rst_n) begin
                    threshold_one_line <= 33'd0;
                    threshold_four_line <= 33'd0;
                    threshold_long_line <= 33'd0;
                    window_severity <= 4'd0;
                    severity_value_line <= 4'd0;
                end else begin
                    threshold_one_line <= clear ? 33'd0 : threshold_next[0];
                    threshold_four_line <= clear ? 33'd0 : threshold_next[1];
                    threshold_long_line <= clear ? 33'd0 : threshold_next[2];
                    if (owns_severity) begin
                        if (stage3_first)
                            window_severity <= block_severity;
                        else if (block_severity > window_severity)
                            window_severity <= block_severity;
                        if (stage3_final)
                            severity_value_line <= (stage3_first | (block_severity > window_severity))
                                                 ? block_severity : window_severity;
                    end
                end
            end

            always @(posedge unit_clk or negedge rst_n) begin
                if (!rst_n)
                    severity_valid[line] <= 1'b0;
                else
                    severity_valid[line] <= owns_severity & stage3_final;
            end

            assign floor_one[line] = floor_one_line;
            assign floor_four[line] = floor_four_line;
            assign floor_long[line] = floor_long_line;
            assign threshold_one[line] = threshold_one_line;
            assign threshold_four[line] = threshold_four_line;
            assign threshold_long[line] = threshold_long_line;
            assign seeded_one[line] = seeded_one_line;
            assign seeded_four[line] = seeded_four_line;
            assign seeded_long[line] = seeded_long_line;
            assign window_shift[line] = window_shift_line;
            assign copy_factor[line] = copy_factor_line;
            assign decision_flag[line] = decision_flag_line;
            assign decision_hangover[line] = decision_hangover_line;
            assign decision_follow[line] = decision_follow_line;
            assign decision_burst[line] = decision_burst_line;
            assign decision_hits[line] = decision_hits_line;

            assign interval_start_block[9*line +: 9] = interval_start_line;
            assign interval_blocks[5*line +: 5] = interval_blocks_line;
            assign interval_last[line] = interval_last_line;
            assign interval_burst[line] = interval_burst_line;
            assign interval_closings[4*line +: 4] = interval_closings_line;
            assign severity_value[4*line +: 4] = severity_value_line;
            assign warmup_active[line] = (warmup_count < WARMUP_BLOCKS);
        end
    endgenerate

endmodule
