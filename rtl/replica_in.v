// Replica input: window tracking and pairing with the delayed samples.
// Each line follows the replica of one stored window at a time and pairs every
// replica sample with the word at the head of the line's prefetch buffer. A beat
// whose words have not arrived waits in a one-beat skid register while the ready
// falls, so the ready can stay a plain register.
module replica_in (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         functional_stop,
    input  wire         functional_stop_next,
    input  wire [1:0]   replica_valid,
    output reg          replica_ready,
    input  wire [31:0]  replica_data,
    input  wire [3:0]   replica_line,
    input  wire [1:0]   replica_first,
    input  wire [3:0]   replica_window,
    input  wire [15:0]  table_stored,
    input  wire [15:0]  table_started,
    input  wire [15:0]  retire_now,
    input  wire [3:0]   retire_pending,
    input  wire [3:0]   start_hazard,
    input  wire [3:0]   stream_valid,
    input  wire [7:0]   stream_window,
    input  wire [3:0]   head_ready,
    input  wire [3:0]   next_ready,
    input  wire [255:0] head_word,
    input  wire [255:0] next_word,
    output reg  [15:0]  start_pending,
    output reg  [3:0]   start_valid,
    output reg  [7:0]   start_window,
    output reg  [3:0]   cut_valid,
    output reg  [3:0]   done_valid,
    output reg  [3:0]   running,
    output wire [7:0]   running_window,
    output reg  [3:0]   pop,
    output reg  [3:0]   fetch_request,
    output reg  [7:0]   fetch_window,
    output reg  [3:0]   replica_accepted,
    output reg  [1:0]   pair_valid,
    output reg  [3:0]   pair_line,
    output reg  [25:0]  pair_index,
    output reg  [31:0]  pair_replica,
    output reg  [31:0]  pair_delayed,
    input  wire [3:0]   frontend_active,
    output reg          active
);

    localparam [12:0] LAST_INDEX = 13'd8191;

    // Port register, loaded only by an accepted beat. Every field is masked
    // by its lane's valid, and the window number also by first, in gates of
    // their own that layout places at the pins.
    reg         fresh;
    reg         fresh_ready;
    reg  [1:0]  port_lanes;
    reg  [31:0] port_data;
    reg  [3:0]  port_line;
    reg  [1:0]  port_first;
    reg  [3:0]  port_window;
    reg         port_held;
    wire        port_clock;
    wire        first_clock;
    (* keep *) wire [31:0] open_data = replica_data & {{16{replica_valid[1]}}, {16{replica_valid[0]}}};
    (* keep *) wire [3:0]  open_line = replica_line & {{2{replica_valid[1]}}, {2{replica_valid[0]}}};
    (* keep *) wire [1:0]  open_first = replica_first & replica_valid;
    (* keep *) wire [3:0]  open_window = replica_window & {{2{open_first[1]}}, {2{open_first[0]}}};

    clock_gate port_gate (
        .clk(clk),
        .enable(replica_valid[0] && replica_ready),
        .test_enable(scan_en),
        .gated_clk(port_clock)
    );

    always @(posedge port_clock)
        port_data <= open_data;

    always @(posedge port_clock or negedge rst_n) begin
        if (!rst_n) begin
            port_lanes <= 2'b00;
            port_line <= 4'd0;
        end else begin
            port_lanes <= replica_valid;
            port_line <= open_line;
        end
    end

    // First flags and window numbers, loaded only by a beat with first and
    // the beat after it, since they are zero otherwise. The port gate's own
    // condition is repeated so that no enable is lost behind it.
    clock_gate first_gate (
        .clk(port_clock),
        .enable(replica_valid[0] && replica_ready && (open_first != 2'b00 || port_first != 2'b00)),
        .test_enable(scan_en),
        .gated_clk(first_clock)
    );

    always @(posedge first_clock or negedge rst_n) begin
        if (!rst_n) begin
            port_first <= 2'b00;
            port_window <= 4'd0;
        end else begin
            port_first <= open_first;
            port_window <= open_window;
        end
    end

    // the port's valid and ready are followed while a beat is near
    wire watch_clock;

    clock_gate watch_gate (
        .clk(clk),
        .enable(replica_valid[0] || fresh),
        .test_enable(scan_en),
        .gated_clk(watch_clock)
    );

    always @(posedge watch_clock or negedge rst_n) begin
        if (!rst_n) begin
            fresh <= 1'b0;
            fresh_ready <= 1'b0;
        end else begin
            fresh <= replica_valid[0];
            fresh_ready <= replica_ready;
        end
    end

    // unit clock, stopped while the front end is quiet
    reg  busy;
    wire unit_clock;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            busy <= 1'b1;
        else
            busy <= frontend_active != 4'd0;
    end

    clock_gate unit_gate (
        .clk(clk),
        .enable(busy),
        .test_enable(scan_en),
        .gated_clk(unit_clock)
    );

    // skid register
    reg         skid_full;
    reg  [1:0]  skid_lanes;
    reg  [31:0] skid_data;
    reg  [3:0]  skid_line;
    reg  [1:0]  skid_first;
    reg  [3:0]  skid_window;
    reg         lane0_done;

    // line state
    wire [12:0] sample_index [0:3];

    wire [63:0] head_word_of [0:3];
    wire [63:0] next_word_of [0:3];

    genvar view_index;
    generate
        for (view_index = 0; view_index < 4; view_index = view_index + 1) begin : word_view
            assign head_word_of[view_index] = head_word[64*view_index +: 64];
            assign next_word_of[view_index] = next_word[64*view_index +: 64];
        end
    endgenerate

    wire        port_occupied = (fresh && fresh_ready) || port_held;
    wire        head_occupied = skid_full || port_occupied;
    wire [1:0]  head_lanes  = skid_full ? skid_lanes  : port_lanes;
    wire [31:0] head_data   = skid_full ? skid_data   : port_data;
    wire [3:0]  head_line   = skid_full ? skid_line   : port_line;
    wire [1:0]  head_first  = skid_full ? skid_first  : port_first;
    wire [3:0]  head_window = skid_full ? skid_window : port_window;

    reg         stall;
    reg         split;
    reg         consume;
    reg  [3:0]  run_next;

    // accepted and waiting window starts
    always @(*) begin : pending_starts
        integer lane;
        integer entry;
        start_pending = 16'd0;
        replica_accepted = 4'd0;
        for (lane = 0; lane < 2; lane = lane + 1) begin
            for (entry = 0; entry < 16; entry = entry + 1) begin
                if (port_occupied && port_lanes[lane] && port_first[lane]
                    && {port_line[2*lane +: 2], port_window[2*lane +: 2]} == entry[3:0])
                    start_pending[entry] = 1'b1;
                if (skid_full && skid_lanes[lane] && skid_first[lane]
                    && {skid_line[2*lane +: 2], skid_window[2*lane +: 2]} == entry[3:0])
                    start_pending[entry] = 1'b1;
            end
            for (entry = 0; entry < 4; entry = entry + 1)
                if (fresh && fresh_ready && port_lanes[lane] && port_line[2*lane +: 2] == entry[1:0])
                    replica_accepted[entry] = 1'b1;
        end
    end

    // line views, from registers only
    wire [15:0] startable_entry = table_stored & ~table_started & ~retire_now;
    reg  [3:0]  live;
    reg  [3:0]  at_last;
    reg  [3:0]  before_last;
    reg  [12:0] index_plus1 [0:3];
    reg  [12:0] index_plus2 [0:3];

    always @(*) begin : line_view
        integer line;
        for (line = 0; line < 4; line = line + 1) begin
            live[line] = running[line] && table_stored[{line[1:0], running_window[2*line +: 2]}]
                && !retire_now[{line[1:0], running_window[2*line +: 2]}];
            at_last[line] = sample_index[line] == LAST_INDEX;
            before_last[line] = sample_index[line] == LAST_INDEX - 13'd1;
            index_plus1[line] = sample_index[line] + 13'd1;
            index_plus2[line] = sample_index[line] + 13'd2;
        end
    end

    // Pairing, lane 0 before lane 1. Each lane looks up its line's state
    // once, and lane 1 takes lane 0's outcome only when both carry the same
    // line, so the stall is a shallow function of registered views.
    reg        active0;
    reg        active1;
    reg        follows;
    reg        start0;
    reg        start1;
    reg        compare0;
    reg        compare1;
    reg        run0;
    reg        run1;
    reg [12:0] advance_index0;
    reg [12:0] advance_index1;
    reg [3:0]  advance;
    reg [12:0] new_index  [0:3];
    reg [1:0]  new_window [0:3];

    always @(*) begin : pairing
        integer    line;
        reg [1:0]  line0;
        reg [1:0]  line1;
        reg [1:0]  window0;
        reg [1:0]  window1;
        reg        first0;
        reg        first1;
        reg        live0;
        reg        live1;
        reg        startable0;
        reg        startable1;
        reg        cut0;
        reg        cut1;
        reg        pop0;
        reg        pop1;
        reg        done0;
        reg        done1;
        reg        last1;
        reg [1:0]  position1;
        reg        uses_next1;
        reg        mismatch0;
        reg        mismatch1;
        reg        blocked0;
        reg        blocked1;

        line0 = head_line[1:0];
        line1 = head_line[3:2];
        window0 = head_window[1:0];
        window1 = head_window[3:2];
        first0 = head_first[0];
        first1 = head_first[1];

        split = head_occupied && head_lanes == 2'b11 && line0 == line1 && first1 && !lane0_done && !functional_stop;
        active0 = head_occupied && head_lanes[0] && !lane0_done && !functional_stop;
        active1 = head_occupied && head_lanes[1] && !split && !functional_stop;
        follows = active0 && active1 && line0 == line1;

        // lane 0
        live0 = live[line0];
        startable0 = startable_entry[{line0, window0}];
        start0 = active0 && first0 && startable0;
        cut0 = active0 && first0 && live0;
        compare0 = active0 && (first0 ? startable0 : live0);
        pop0 = active0 && !first0 && live0 && sample_index[line0][1:0] == 2'd3;
        done0 = active0 && !first0 && live0 && at_last[line0];
        run0 = first0 ? startable0 : live0 && !at_last[line0];
        advance_index0 = first0 ? 13'd1 : index_plus1[line0];
        mismatch0 = !stream_valid[line0] || stream_window[2*line0 +: 2] != window0;
        blocked0 = mismatch0 || retire_pending[line0] || retire_now[4*line0 +: 4] != 4'd0 || start_hazard[line0];

        // lane 1, after lane 0 when both carry the same line
        live1 = follows ? run0 : live[line1];
        startable1 = startable_entry[{line1, window1}];
        if (follows) begin
            position1 = first0 ? 2'd1 : sample_index[line0][1:0] + 2'd1;
            last1 = !first0 && before_last[line0];
            advance_index1 = first0 ? 13'd2 : index_plus2[line0];
        end else begin
            position1 = sample_index[line1][1:0];
            last1 = at_last[line1];
            advance_index1 = first1 ? 13'd1 : index_plus1[line1];
        end
        start1 = active1 && first1 && startable1;
        cut1 = active1 && first1 && live1;
        compare1 = active1 && (first1 ? startable1 : live1);
        pop1 = active1 && !first1 && live1 && position1 == 2'd3;
        done1 = active1 && !first1 && live1 && last1;
        run1 = first1 ? startable1 : live1 && !last1;
        uses_next1 = follows && pop0;
        mismatch1 = !stream_valid[line1] || stream_window[2*line1 +: 2] != window1;
        blocked1 = mismatch1 || retire_pending[line1] || retire_now[4*line1 +: 4] != 4'd0 || start_hazard[line1];

        stall = (compare0 && !head_ready[line0])
            || (compare1 && (uses_next1 ? !next_ready[line1] : !head_ready[line1]))
            || (start0 && blocked0)
            || (start1 && blocked1);
        consume = head_occupied && !stall && !split;

        // a waiting beat changes nothing but the fetch requests
        fetch_request = 4'd0;
        fetch_window = 8'd0;
        start_valid = 4'd0;
        start_window = 8'd0;
        cut_valid = 4'd0;
        done_valid = 4'd0;
        pop = 4'd0;
        advance = 4'd0;
        for (line = 0; line < 4; line = line + 1) begin
            if (start0 && mismatch0 && line0 == line[1:0]) begin
                fetch_request[line] = 1'b1;
                fetch_window[2*line +: 2] = window0;
            end
            if (start1 && mismatch1 && line1 == line[1:0]) begin
                fetch_request[line] = 1'b1;
                fetch_window[2*line +: 2] = window1;
            end
            if (!stall) begin
                start_valid[line] = (start0 && line0 == line[1:0]) || (start1 && line1 == line[1:0]);
                cut_valid[line] = (cut0 && line0 == line[1:0]) || (cut1 && line1 == line[1:0]);
                done_valid[line] = (done0 && line0 == line[1:0]) || (done1 && line1 == line[1:0]);
                pop[line] = (pop0 && line0 == line[1:0]) || (pop1 && line1 == line[1:0]);
                advance[line] = (compare0 && line0 == line[1:0]) || (compare1 && line1 == line[1:0]);
            end
            start_window[2*line +: 2] = (start1 && line1 == line[1:0]) ? window1 : window0;

            // running state after the beat
            if (active1 && line1 == line[1:0])
                run_next[line] = run1;
            else if (active0 && line0 == line[1:0])
                run_next[line] = run0;
            else
                run_next[line] = live[line];

            new_index[line] = (compare1 && line1 == line[1:0]) ? advance_index1 : advance_index0;
            if (start1 && line1 == line[1:0])
                new_window[line] = window1;
            else if (start0 && line0 == line[1:0])
                new_window[line] = window0;
            else
                new_window[line] = running_window[2*line +: 2];
        end
        pair_valid = stall ? 2'b00 : {compare1, compare0};
    end

    // Pair data, selected by registered positions only: the error lanes
    // load it only with a valid pair, so it needs none of the stall logic.
    always @(*) begin : pair_data
        integer    line;
        reg [15:0] current [0:3];
        reg [1:0]  line0;
        reg [1:0]  line1;
        reg [12:0] index0;
        reg [15:0] delayed0;
        reg [63:0] word0;
        reg [1:0]  position1;
        begin
            for (line = 0; line < 4; line = line + 1)
                current[line] = head_word_of[line][16*sample_index[line][1:0] +: 16];
            line0 = head_line[1:0];
            line1 = head_line[3:2];
            word0 = head_word_of[line0];
            index0 = head_first[0] ? 13'd0 : sample_index[line0];
            delayed0 = head_first[0] ? word0[15:0] : current[line0];
            position1 = index0[1:0] + 2'd1;

            pair_line = head_line;
            pair_replica = head_data;
            pair_index[12:0] = index0;
            pair_delayed[15:0] = delayed0;
            if (head_lanes[0] && !lane0_done && line1 == line0) begin
                pair_index[25:13] = index0 + 13'd1;
                if (index0[1:0] == 2'd3)
                    pair_delayed[31:16] = next_word_of[line0][15:0];
                else
                    pair_delayed[31:16] = word0[16*position1 +: 16];
            end else begin
                pair_index[25:13] = head_first[1] ? 13'd0 : sample_index[line1];
                pair_delayed[31:16] = head_first[1] ? head_word_of[line1][15:0] : current[line1];
            end
        end
    end

    // Activity that may change a register of the unit at the next edge: a
    // beat at the port or in the head, a stop, or a running window that was
    // retired.
    always @(*) begin
        active = replica_valid[0] || head_occupied || functional_stop || functional_stop_next
            || (running & ~live) != 4'd0;
    end

    // port, skid and line state
    // The ready stays on the free clock, because the stop that lowers it
    // is known only a cycle ahead, too late for the busy bit.
    wire [1:0] ready_level = {1'b0, skid_full} + {1'b0, port_occupied} - {1'b0, consume} + {1'b0, replica_ready};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            replica_ready <= 1'b0;
        else
            replica_ready <= !functional_stop_next && !functional_stop && ready_level <= 2'd1;
    end

    // The skid bits and the running bits change only on a stop, a beat that
    // waits or leaves the skid, and a window that starts, ends or is retired,
    // so they are clocked only then.
    wire [3:0] running_next = functional_stop ? 4'd0 : stall ? live : run_next;
    wire       state_clock;

    clock_gate state_gate (
        .clk(unit_clock),
        .enable(functional_stop || skid_full || lane0_done || (head_occupied && !consume)
            || running_next != running),
        .test_enable(scan_en),
        .gated_clk(state_clock)
    );

    always @(posedge state_clock or negedge rst_n) begin
        if (!rst_n) begin
            port_held <= 1'b0;
            skid_full <= 1'b0;
            lane0_done <= 1'b0;
            running <= 4'd0;
        end else begin
            if (functional_stop) begin
                port_held <= 1'b0;
                skid_full <= 1'b0;
                lane0_done <= 1'b0;
            end else if (skid_full) begin
                if (consume) begin
                    skid_full <= port_occupied;
                    port_held <= 1'b0;
                    lane0_done <= 1'b0;
                end else begin
                    port_held <= port_occupied;
                    if (split && !stall)
                        lane0_done <= 1'b1;
                end
            end else begin
                port_held <= 1'b0;
                if (port_occupied && !consume)
                    skid_full <= 1'b1;
                if (consume)
                    lane0_done <= 1'b0;
                else if (split && !stall)
                    lane0_done <= 1'b1;
            end

            running <= running_next;
        end
    end

    // Window and sample position of each line, clocked only when the line
    // compares a sample, which keeps the stall off their data inputs. The
    // word part of the position and the window change at most every fourth
    // sample, so they have a gate of their own, below the line's gate. The
    // line's gate is on the root clock so that an idle line's branch stops.
    genvar line_index;
    generate
        for (line_index = 0; line_index < 4; line_index = line_index + 1) begin : line_state
            wire        line_clock;
            wire        word_clock;
            reg  [1:0]  index_position;
            reg  [10:0] index_word;
            reg  [1:0]  window;

            clock_gate advance_gate (
                .clk(clk),
                .enable(busy && advance[line_index]),
                .test_enable(scan_en),
                .gated_clk(line_clock)
            );

            clock_gate word_gate (
                .clk(line_clock),
                .enable(advance[line_index]
                    && (new_index[line_index][12:2] != index_word || new_window[line_index] != window)),
                .test_enable(scan_en),
                .gated_clk(word_clock)
            );

            always @(posedge line_clock or negedge rst_n) begin
                if (!rst_n)
                    index_position <= 2'd0;
                else
                    index_position <= new_index[line_index][1:0];
            end

            always @(posedge word_clock or negedge rst_n) begin
                if (!rst_n) begin
                    index_word <= 11'd0;
                    window <= 2'd0;
                end else begin
                    index_word <= new_index[line_index][12:2];
                    window <= new_window[line_index];
                end
            end

            assign sample_index[line_index] = {index_word, index_position};
            assign running_window[2*line_index +: 2] = window;
        end
    endgenerate

    // skid register, loaded from the port register
    wire skid_load = !functional_stop && port_occupied && (skid_full ? consume : !consume);
    wire skid_clock;

    clock_gate skid_gate (
        .clk(unit_clock),
        .enable(skid_load),
        .test_enable(scan_en),
        .gated_clk(skid_clock)
    );

    always @(posedge skid_clock)
        skid_data <= port_data;

    always @(posedge skid_clock or negedge rst_n) begin
        if (!rst_n) begin
            skid_lanes <= 2'b00;
            skid_line <= 4'd0;
            skid_first <= 2'b00;
            skid_window <= 4'd0;
        end else begin
            skid_lanes <= port_lanes;
            skid_line <= port_line;
            skid_first <= port_first;
            skid_window <= port_window;
        end
    end

endmodule
