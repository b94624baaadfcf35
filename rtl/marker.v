// Erasure messages, closing messages and tone flag streams.
// Each line queues its intervals in a two-entry queue, and closing messages of
// retired windows ride on the queue's last entry as a count, so they leave
// right after the messages ahead of them. The input is held while a line has
// six open windows, which keeps the count at nine or below. The port takes one
// message a cycle: first from lines with a decision queued, then from lines
// whose replica runs, then from the rest, in turn within each rank, so that
// closing storms never hold back decisions. After a window with a burst closes, the
// marker reads the line's 256 class-table rows and sends one tone message a
// row; class-table requests from the registers are served only between streams.
module marker (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         functional_stop,
    input  wire [3:0]   tones_off,
    input  wire [3:0]   replica_running,

    // from the detector
    input  wire [3:0]   interval_valid,
    input  wire [3:0]   interval_send,
    input  wire [35:0]  interval_start_block,
    input  wire [19:0]  interval_blocks,
    input  wire [3:0]   interval_last,
    input  wire [3:0]   interval_burst,
    input  wire [15:0]  interval_closings,
    input  wire [3:0]   severity_valid,
    input  wire [15:0]  severity_value,

    // class-table access from the registers
    input  wire         table_request,
    input  wire         table_write,
    input  wire [9:0]   table_row,
    input  wire [63:0]  table_write_data,
    input  wire [63:0]  table_write_mask,
    output wire         table_done,
    output wire         table_error,
    output wire [63:0]  table_read_data,

    // class-table memory
    output wire         class_request,
    output wire         class_write,
    output wire [9:0]   class_address,
    output wire [63:0]  class_write_data,
    output wire [63:0]  class_write_mask,
    input  wire [63:0]  class_read_data,

    // erasure port
    output reg          mark_erase_valid,
    output reg  [1:0]   mark_erase_line,
    output reg  [12:0]  mark_erase_start,
    output reg  [8:0]   mark_erase_length,
    output reg          mark_erase_last,
    output reg          mark_erase_checked,

    // tone port
    output reg          mark_tone_valid,
    output reg  [1:0]   mark_tone_line,
    output reg  [7:0]   mark_tone_group,
    output reg  [15:0]  mark_tone_flags,

    // statistics
    output reg  [3:0]   count_windows,
    output reg  [3:0]   count_bursts,
    output reg  [3:0]   count_late
);

    // queue entry: send, start block, blocks, last, burst, closings
    localparam ENTRY_WIDTH = 21;

    wire [3:0] queue_ready;
    wire [3:0] head_send;
    wire [8:0] head_start [0:3];
    wire [4:0] head_blocks [0:3];
    wire [3:0] head_last;
    wire [3:0] head_burst;

    reg  [1:0] output_pointer;
    reg  [3:0] rank_lines;
    reg  [3:0] pick;
    reg  [1:0] pick_line;
    reg        pick_valid;
    reg  [1:0] candidate;
    integer    step;

    // tone stream state
    reg  [3:0] tone_pending;
    reg  [3:0] severity_known;
    reg  [3:0] severity_early;
    reg  [3:0] severity_unwanted;
    reg  [1:0] order_line [0:3];
    reg  [2:0] order_count;
    reg        stream_active;
    reg  [1:0] stream_line;
    reg  [7:0] stream_group;
    reg  [3:0] stream_severity;
    reg  [2:0] read_valid;
    reg  [1:0] read_line [0:2];
    reg  [7:0] read_group [0:2];
    reg  [3:0] read_severity [0:2];
    reg  [2:0] access_valid;
    wire [3:0] severity_line [0:3];

    // unit clock
    wire unit_enable = (|interval_valid) | (|queue_ready) | mark_erase_valid | mark_tone_valid
                     | (|count_windows) | (|count_bursts) | (|count_late)
                     | (|severity_valid) | (|severity_known) | (|tone_pending)
                     | stream_active | (|read_valid) | (|access_valid) | table_request;
    wire unit_clk;

    clock_gate u_unit_gate (
        .clk         (clk),
        .enable      (unit_enable),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    // port arbitration: the highest rank with a line waiting, then turns
    wire [3:0] queue_decision;

    always @(*) begin
        if (queue_decision != 4'd0)
            rank_lines = queue_decision;
        else if ((queue_ready & replica_running) != 4'd0)
            rank_lines = queue_ready & replica_running;
        else
            rank_lines = queue_ready;
    end

    always @(*) begin
        pick = 4'd0;
        pick_line = 2'd0;
        pick_valid = 1'b0;
        for (step = 3; step >= 0; step = step - 1) begin
            candidate = output_pointer + step[1:0];
            if (rank_lines[candidate]) begin
                pick_line = candidate;
                pick_valid = 1'b1;
            end
        end
        if (pick_valid)
            pick[pick_line] = 1'b1;
    end

    wire picked_send = head_send[pick_line];
    wire picked_window_end = pick_valid & picked_send & head_last[pick_line];
    wire picked_burst_end = picked_window_end & head_burst[pick_line];

    // per-line queues
    genvar line;
    generate
        for (line = 0; line < 4; line = line + 1) begin : g_queue
            reg  [ENTRY_WIDTH-1:0] entry0;
            reg  [ENTRY_WIDTH-1:0] entry1;
            reg  [1:0]             count;
            reg  [ENTRY_WIDTH-1:0] entry0_next;
            reg  [ENTRY_WIDTH-1:0] entry1_next;
            reg  [1:0]             count_next;

            wire [3:0]  head_closings = entry0[3:0];
            wire [3:0]  push_closings = interval_closings[4*line +: 4];
            wire [ENTRY_WIDTH-1:0] push_entry = {interval_send[line], interval_start_block[9*line +: 9],
                                                 interval_blocks[5*line +: 5], interval_last[line],
                                                 interval_burst[line], push_closings};

            always @(*) begin
                entry0_next = entry0;
                entry1_next = entry1;
                count_next = count;

                // take the head's next message
                if (pick[line]) begin
                    if (entry0[ENTRY_WIDTH-1]) begin
                        entry0_next[ENTRY_WIDTH-1] = 1'b0;
                        if (head_closings == 4'd0) begin
                            entry0_next = entry1;
                            count_next = count - 2'd1;
                        end
                    end else if (head_closings == 4'd1) begin
                        entry0_next = entry1;
                        count_next = count - 2'd1;
                    end else begin
                        entry0_next[3:0] = head_closings - 4'd1;
                    end
                end

                // append, or add closings to the last entry
                if (interval_valid[line] & (interval_send[line] | (push_closings != 4'd0))) begin
                    if (~interval_send[line] & (count_next == 2'd2))
                        entry1_next[3:0] = entry1_next[3:0] + push_closings;
                    else if (~interval_send[line] & (count_next == 2'd1))
                        entry0_next[3:0] = entry0_next[3:0] + push_closings;
                    else if (count_next == 2'd0) begin
                        entry0_next = push_entry;
                        count_next = 2'd1;
                    end else if (count_next == 2'd1) begin
                        entry1_next = push_entry;
                        count_next = 2'd2;
                    end
                end
            end

            wire queue_clk;

            clock_gate u_queue_gate (
                .clk         (unit_clk),
                .enable      (interval_valid[line] | (count != 2'd0)),
                .test_enable (scan_en),
                .gated_clk   (queue_clk)
            );

            always @(posedge queue_clk) begin
                entry0 <= entry0_next;
                entry1 <= entry1_next;
            end

            always @(posedge queue_clk or negedge rst_n) begin
                if (!rst_n)
                    count <= 2'd0;
                else
                    count <= count_next;
            end

            assign queue_ready[line] = (count != 2'd0);
            // the second entry always holds an interval
            assign queue_decision[line] = (count != 2'd0) & (entry0[ENTRY_WIDTH-1] | count[1]);
            assign head_send[line] = entry0[ENTRY_WIDTH-1];
            assign head_start[line] = entry0[19:11];
            assign head_blocks[line] = entry0[10:6];
            assign head_last[line] = entry0[5];
            assign head_burst[line] = entry0[4];
        end
    endgenerate

    // erasure port registers
    wire erase_clk;

    clock_gate u_erase_gate (
        .clk         (unit_clk),
        .enable      (pick_valid | mark_erase_valid),
        .test_enable (scan_en),
        .gated_clk   (erase_clk)
    );

    always @(posedge erase_clk or negedge rst_n) begin
        if (!rst_n) begin
            mark_erase_valid <= 1'b0;
            mark_erase_line <= 2'd0;
            mark_erase_start <= 13'd0;
            mark_erase_length <= 9'd0;
            mark_erase_last <= 1'b0;
            mark_erase_checked <= 1'b0;
        end else begin
            mark_erase_valid <= pick_valid;
            if (pick_valid) begin
                mark_erase_line <= pick_line;
                mark_erase_start <= picked_send ? {head_start[pick_line], 4'd0} : 13'd0;
                mark_erase_length <= picked_send ? {head_blocks[pick_line], 4'd0} : 9'd0;
                mark_erase_last <= picked_send ? head_last[pick_line] : 1'b1;
                mark_erase_checked <= picked_send;
            end
        end
    end

    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            output_pointer <= 2'd0;
            count_windows <= 4'd0;
            count_bursts <= 4'd0;
            count_late <= 4'd0;
        end else begin
            if (pick_valid)
                output_pointer <= pick_line + 2'd1;
            count_windows <= picked_window_end ? pick : 4'd0;
            count_bursts <= picked_burst_end ? pick : 4'd0;
            count_late <= (pick_valid & ~picked_send) ? pick : 4'd0;
        end
    end

    // tone stream requests, in closing order
    wire [1:0] order_head = order_line[0];
    wire       stream_start = ~stream_active & ~functional_stop & (order_count != 3'd0) & severity_known[order_head];
    // A line with its tone streams off asks for none; a request already
    // taken and a stream already started go on.
    wire       request_tone = picked_burst_end & ~tone_pending[pick_line] & ~tones_off[pick_line];
    wire       stream_done = stream_active & (stream_group == 8'd255);
    wire [1:0] order_last = order_count[1:0] - 2'd1;

    // A window's severity may come before or after its closing message is
    // picked. When the window asks for no stream (tones_off, or a request of
    // its line still waiting), an early severity is withdrawn at the pick and
    // a later one is dropped, so that it never reaches the line's next stream.
    wire [3:0] burst_closing = picked_burst_end ? pick : 4'd0;
    wire [3:0] declined = burst_closing & ~({3'd0, request_tone} << pick_line);
    wire [3:0] severity_take = severity_valid & ~severity_unwanted & ~(tone_pending & severity_known) & ~declined;

    genvar severity_index;
    generate
        for (severity_index = 0; severity_index < 4; severity_index = severity_index + 1) begin : g_severity
            reg [3:0] severity_kept;

            always @(posedge unit_clk or negedge rst_n) begin
                if (!rst_n)
                    severity_kept <= 4'd0;
                else if (severity_take[severity_index])
                    severity_kept <= severity_value[4*severity_index +: 4];
            end

            assign severity_line[severity_index] = severity_kept;
        end
    endgenerate

    integer slot;
    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            tone_pending <= 4'd0;
            severity_known <= 4'd0;
            severity_early <= 4'd0;
            severity_unwanted <= 4'd0;
            order_count <= 3'd0;
            for (slot = 0; slot < 4; slot = slot + 1)
                order_line[slot] <= 2'd0;
        end else if (functional_stop) begin
            tone_pending <= 4'd0;
            severity_known <= 4'd0;
            severity_early <= 4'd0;
            severity_unwanted <= 4'd0;
            order_count <= 3'd0;
        end else begin
            severity_known <= (severity_known | severity_take)
                            & ~(declined & ~tone_pending)
                            & ~({3'd0, stream_start} << order_head);
            severity_early <= (severity_early | (severity_valid & ~severity_unwanted & ~(tone_pending & ~severity_known)))
                            & ~burst_closing;
            severity_unwanted <= (severity_unwanted & ~severity_valid)
                               | (declined & ~severity_early & ~severity_valid);
            tone_pending <= (tone_pending | ({3'd0, request_tone} << pick_line))
                          & ~({3'd0, stream_start} << order_head);

            if (stream_start) begin
                for (slot = 0; slot < 3; slot = slot + 1)
                    order_line[slot] <= order_line[slot + 1];
                if (request_tone)
                    order_line[order_last] <= pick_line;
                if (~request_tone)
                    order_count <= order_count - 3'd1;
            end else if (request_tone) begin
                order_line[order_count[1:0]] <= pick_line;
                order_count <= order_count + 3'd1;
            end
        end
    end

    // stream reads
    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_active <= 1'b0;
            stream_line <= 2'd0;
            stream_group <= 8'd0;
            stream_severity <= 4'd0;
        end else if (functional_stop) begin
            stream_active <= 1'b0;
        end else if (stream_start) begin
            stream_active <= 1'b1;
            stream_line <= order_head;
            stream_group <= 8'd0;
            stream_severity <= severity_line[order_head];
        end else if (stream_active) begin
            stream_group <= stream_group + 8'd1;
            if (stream_done)
                stream_active <= 1'b0;
        end
    end

    wire read_clk;

    clock_gate u_read_gate (
        .clk         (unit_clk),
        .enable      (stream_active | (|read_valid)),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk or negedge rst_n) begin
        if (!rst_n)
            read_valid <= 3'd0;
        else if (functional_stop)
            read_valid <= 3'd0;
        else
            read_valid <= {read_valid[1:0], stream_active};
    end

    always @(posedge read_clk) begin
        read_line[0] <= stream_line;
        read_group[0] <= stream_group;
        read_severity[0] <= stream_severity;
        for (slot = 1; slot < 3; slot = slot + 1) begin
            read_line[slot] <= read_line[slot - 1];
            read_group[slot] <= read_group[slot - 1];
            read_severity[slot] <= read_severity[slot - 1];
        end
    end

    // tone flags
    reg [15:0] flags;
    integer    tone;

    always @(*) begin
        for (tone = 0; tone < 16; tone = tone + 1)
            flags[tone] = (class_read_data[4*tone +: 4] <= read_severity[2]);
    end

    wire tone_clk;

    clock_gate u_tone_gate (
        .clk         (unit_clk),
        .enable      (read_valid[2] | mark_tone_valid),
        .test_enable (scan_en),
        .gated_clk   (tone_clk)
    );

    always @(posedge tone_clk or negedge rst_n) begin
        if (!rst_n) begin
            mark_tone_valid <= 1'b0;
            mark_tone_line <= 2'd0;
            mark_tone_group <= 8'd0;
            mark_tone_flags <= 16'd0;
        end else begin
            mark_tone_valid <= read_valid[2] & ~functional_stop;
            if (read_valid[2]) begin
                mark_tone_line <= read_line[2];
                mark_tone_group <= read_group[2];
                mark_tone_flags <= flags;
            end
        end
    end

    // class-table access, marker first
    // A request is taken again from the cycle after table_done, so the
    // registers must drop it at the edge that sees table_done.
    wire access_busy = |access_valid;
    wire access_grant = table_request & ~access_busy & ~functional_stop & ~stream_active & ~stream_start;
    wire stop_answer = table_request & ~access_busy & functional_stop;

    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n)
            access_valid <= 3'd0;
        else
            access_valid <= {access_valid[1:0], access_grant};
    end

    assign class_request = (stream_active & ~functional_stop) | access_grant;
    assign class_write = access_grant & table_write;
    assign class_address = stream_active ? {stream_line, stream_group} : table_row;
    assign class_write_data = table_write_data;
    assign class_write_mask = table_write_mask;

    assign table_done = access_valid[2] | stop_answer;
    assign table_error = stop_answer;
    assign table_read_data = class_read_data;

endmodule
