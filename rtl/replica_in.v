// Replica input: window tracking and pairing with the delayed samples.
// Each line follows the replica of one stored window at a time and pairs every
// replica sample with the word at the head of the line's prefetch buffer. The
// ready is a plain register that falls ahead of any beat whose words might not
// be readable when it pairs. The one beat that can still come in behind a
// waiting first is held in a skid register, and its lanes of other lines go past.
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
    input  wire [11:0]  soon_words,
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
    output wire [3:0]   wait_retire,
    output wire [15:0]  wait_first,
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

    // lanes already paired: of the head beat, and of a later beat in the
    // port that went past a held head
    reg  [1:0]  head_done;
    reg  [1:0]  port_done;
    reg         head_waited;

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
    wire        second_occupied = skid_full && port_occupied;
    wire [1:0]  head_lanes  = skid_full ? skid_lanes  : port_lanes;
    wire [31:0] head_data   = skid_full ? skid_data   : port_data;
    wire [3:0]  head_line   = skid_full ? skid_line   : port_line;
    wire [1:0]  head_first  = skid_full ? skid_first  : port_first;
    wire [3:0]  head_window = skid_full ? skid_window : port_window;
    wire [1:0]  head_open   = head_lanes & ~head_done & {2{head_occupied}};
    wire [1:0]  second_open = port_lanes & ~port_done & {2{second_occupied}};

    // A lane of the later beat may go past a head that waits when no open
    // lane of the head carries its line, which keeps each line in order.
    reg  [3:0]  head_busy;
    reg  [1:0]  eligible;

    always @(*) begin : bypass_view
        integer line;
        for (line = 0; line < 4; line = line + 1)
            head_busy[line] = (head_open[0] && head_line[1:0] == line[1:0])
                || (head_open[1] && head_line[3:2] == line[1:0]);
        eligible[0] = second_open[0] && !head_busy[port_line[1:0]];
        eligible[1] = second_open[1] && !head_busy[port_line[3:2]];
    end

    wire        bypass = head_waited && second_occupied && eligible != 2'b00;
    wire [1:0]  view_lanes  = bypass ? eligible    : head_open;
    wire [31:0] view_data   = bypass ? port_data   : head_data;
    wire [3:0]  view_line   = bypass ? port_line   : head_line;
    wire [1:0]  view_first  = bypass ? port_first  : head_first;
    wire [3:0]  view_window = bypass ? port_window : head_window;

    reg  [1:0]  go;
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
    // line. A lane that must wait holds only itself and a following lane of
    // its line, so another line's sample in the beat goes on.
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
        reg        split;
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
        reg        hold0;
        reg        hold1;

        line0 = view_line[1:0];
        line1 = view_line[3:2];
        window0 = view_window[1:0];
        window1 = view_window[3:2];
        first0 = view_first[0];
        first1 = view_first[1];

        split = view_lanes == 2'b11 && line0 == line1 && first1;
        active0 = view_lanes[0] && !functional_stop;
        active1 = view_lanes[1] && !split && !functional_stop;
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
        blocked0 = mismatch0 || retire_pending[line0] || retire_now[4*line0 +: 4] != 4'd0;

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
        blocked1 = mismatch1 || retire_pending[line1] || retire_now[4*line1 +: 4] != 4'd0;

        // Every first waits while its line's input may change the start
        // table at this edge, also one whose window that input is creating.
        hold0 = (compare0 && !head_ready[line0])
            || (active0 && first0 && start_hazard[line0])
            || (start0 && blocked0);
        hold1 = (follows && hold0)
            || (compare1 && (uses_next1 ? !next_ready[line1] : !head_ready[line1]))
            || (active1 && first1 && start_hazard[line1])
            || (start1 && blocked1);
        go = {active1 && !hold1, active0 && !hold0};

        // a waiting lane changes nothing but the fetch requests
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
            start_valid[line] = (go[0] && start0 && line0 == line[1:0]) || (go[1] && start1 && line1 == line[1:0]);
            cut_valid[line] = (go[0] && cut0 && line0 == line[1:0]) || (go[1] && cut1 && line1 == line[1:0]);
            done_valid[line] = (go[0] && done0 && line0 == line[1:0]) || (go[1] && done1 && line1 == line[1:0]);
            pop[line] = (go[0] && pop0 && line0 == line[1:0]) || (go[1] && pop1 && line1 == line[1:0]);
            advance[line] = (go[0] && compare0 && line0 == line[1:0]) || (go[1] && compare1 && line1 == line[1:0]);
            start_window[2*line +: 2] = (start1 && line1 == line[1:0]) ? window1 : window0;

            // running state after the lanes that go
            if (go[1] && line1 == line[1:0])
                run_next[line] = run1;
            else if (go[0] && line0 == line[1:0])
                run_next[line] = run0;
            else
                run_next[line] = live[line];

            new_index[line] = (go[1] && compare1 && line1 == line[1:0]) ? advance_index1 : advance_index0;
            if (go[1] && start1 && line1 == line[1:0])
                new_window[line] = window1;
            else if (go[0] && start0 && line0 == line[1:0])
                new_window[line] = window0;
            else
                new_window[line] = running_window[2*line +: 2];
        end
        pair_valid = {go[1] && compare1, go[0] && compare0};
        consume = head_occupied && !bypass && !functional_stop && (head_open & ~go) == 2'b00;
    end

    // Pair data, selected by registered positions only: the error lanes
    // load it only with a valid pair, so it needs none of the hold logic.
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
            line0 = view_line[1:0];
            line1 = view_line[3:2];
            word0 = head_word_of[line0];
            index0 = view_first[0] ? 13'd0 : sample_index[line0];
            delayed0 = view_first[0] ? word0[15:0] : current[line0];
            position1 = index0[1:0] + 2'd1;

            pair_line = view_line;
            pair_replica = view_data;
            pair_index[12:0] = index0;
            pair_delayed[15:0] = delayed0;
            if (view_lanes[0] && line1 == line0) begin
                pair_index[25:13] = index0 + 13'd1;
                if (index0[1:0] == 2'd3)
                    pair_delayed[31:16] = next_word_of[line0][15:0];
                else
                    pair_delayed[31:16] = word0[16*position1 +: 16];
            end else begin
                pair_index[25:13] = view_first[1] ? 13'd0 : sample_index[line1];
                pair_delayed[31:16] = view_first[1] ? head_word_of[line1][15:0] : current[line1];
            end
        end
    end

    // Supply of each line's replica. The ready falls ahead of a beat whose
    // words might not be readable when it pairs, one cycle after its
    // acceptance: every lane still in the unit, a beat that the present
    // ready may take, and two more samples of the line. A first in the later
    // beat counts as short, since its window's words are not yet known.
    reg  [3:0]  short;
    reg  [3:0]  first_waits;
    reg  [15:0] first_entries;
    wire [3:0]  wait_counting;
    wire       wait_any = wait_counting != 4'd0;

    always @(*) begin : supply
        integer    line;
        integer    lane;
        integer    entry;
        reg [13:0] position;
        reg [10:0] word_base;
        reg        tracked;
        reg        unknown;
        reg [13:0] last;
        reg [11:0] span;
        first_waits = 4'd0;
        first_entries = 16'd0;
        for (line = 0; line < 4; line = line + 1) begin
            position = {1'b0, sample_index[line]};
            word_base = sample_index[line][12:2];
            tracked = live[line];
            unknown = 1'b0;
            for (lane = 0; lane < 2; lane = lane + 1)
                if (head_open[lane] && head_line[2*lane +: 2] == line[1:0]) begin
                    if (head_first[lane]) begin
                        tracked = startable_entry[{line[1:0], head_window[2*lane +: 2]}];
                        position = 14'd1;
                        word_base = 11'd0;
                        first_waits[line] = first_waits[line] || tracked;
                        for (entry = 0; entry < 4; entry = entry + 1)
                            if (tracked && head_window[2*lane +: 2] == entry[1:0])
                                first_entries[4*line + entry] = 1'b1;
                    end else begin
                        position = position + 14'd1;
                    end
                end
            for (lane = 0; lane < 2; lane = lane + 1)
                if (second_open[lane] && port_line[2*lane +: 2] == line[1:0]) begin
                    if (port_first[lane])
                        unknown = 1'b1;
                    else
                        position = position + 14'd1;
                end
            last = position + (replica_ready ? 14'd3 : 14'd1);
            if (last > {1'b0, LAST_INDEX})
                last = {1'b0, LAST_INDEX};
            span = last[13:2] - {1'b0, word_base};
            short[line] = (tracked && position <= {1'b0, LAST_INDEX} && span >= {9'd0, soon_words[3*line +: 3]})
                || unknown;
        end
    end

    // Activity that may change a register of the unit at the next edge: a
    // beat at the port or in the head, a stop, a running window that was
    // retired, or a line that waits for its words.
    always @(*) begin
        active = replica_valid[0] || head_occupied || functional_stop || functional_stop_next
            || (running & ~live) != 4'd0 || short != 4'd0 || wait_retire != 4'd0 || wait_first != 16'd0;
    end

    // The ready stays on the free clock, because the stop that lowers it
    // is known only a cycle ahead, too late for the busy bit. It falls while
    // a lane waits, while the head and skid could fill, and while a line
    // could run short of words.
    wire [1:0] ready_level = {1'b0, skid_full} + {1'b0, port_occupied} - {1'b0, consume} + {1'b0, replica_ready};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            replica_ready <= 1'b0;
        else
            replica_ready <= !functional_stop_next && !functional_stop && !(head_occupied && !consume)
                && ready_level <= 2'd1 && short == 4'd0;
    end

    // Supply time-out. A line that has held the ready low for 256 cycles in
    // a row, with its running replica short of words or with a first that
    // waits for its window's first words, has that replica and the first's
    // window retired, so that a line whose input has stopped does not hold
    // the other lines' replicas.
    wire wait_clock;

    clock_gate wait_gate (
        .clk(unit_clock),
        .enable(short != 4'd0 || wait_retire != 4'd0 || wait_first != 16'd0 || wait_any),
        .test_enable(scan_en),
        .gated_clk(wait_clock)
    );

    genvar wait_index;
    generate
        for (wait_index = 0; wait_index < 4; wait_index = wait_index + 1) begin : supply_wait
            reg [7:0] count;
            reg       timeout;
            reg [3:0] first_timeout;
            wire      counting = short[wait_index] && (live[wait_index] || first_waits[wait_index])
                && !functional_stop;

            always @(posedge wait_clock or negedge rst_n) begin
                if (!rst_n) begin
                    count <= 8'd0;
                    timeout <= 1'b0;
                    first_timeout <= 4'd0;
                end else begin
                    timeout <= counting && count == 8'd255;
                    first_timeout <= (counting && count == 8'd255) ? first_entries[4*wait_index +: 4] : 4'd0;
                    if (counting)
                        count <= count + 8'd1;
                    else
                        count <= 8'd0;
                end
            end

            assign wait_counting[wait_index] = count != 8'd0;
            assign wait_retire[wait_index] = timeout;
            assign wait_first[4*wait_index +: 4] = first_timeout;
        end
    endgenerate

    // The skid bits and the running bits change only on a stop, a beat that
    // waits or leaves the skid, and a window that starts, ends or is retired,
    // so they are clocked only then.
    wire [3:0] running_next = functional_stop ? 4'd0 : run_next;
    wire       state_clock;

    clock_gate state_gate (
        .clk(unit_clock),
        .enable(functional_stop || skid_full || head_done != 2'b00 || port_done != 2'b00 || head_waited
            || (head_occupied && !consume) || running_next != running),
        .test_enable(scan_en),
        .gated_clk(state_clock)
    );

    always @(posedge state_clock or negedge rst_n) begin
        if (!rst_n) begin
            port_held <= 1'b0;
            skid_full <= 1'b0;
            head_done <= 2'b00;
            port_done <= 2'b00;
            head_waited <= 1'b0;
            running <= 4'd0;
        end else begin
            head_waited <= !functional_stop && head_occupied && !consume;
            if (functional_stop) begin
                port_held <= 1'b0;
                skid_full <= 1'b0;
                head_done <= 2'b00;
                port_done <= 2'b00;
            end else if (skid_full) begin
                if (consume) begin
                    skid_full <= port_occupied;
                    port_held <= 1'b0;
                    head_done <= port_done;
                    port_done <= 2'b00;
                end else begin
                    port_held <= port_occupied;
                    if (bypass)
                        port_done <= port_done | go;
                    else
                        head_done <= head_done | go;
                end
            end else begin
                port_held <= 1'b0;
                port_done <= 2'b00;
                if (port_occupied && !consume) begin
                    skid_full <= 1'b1;
                    head_done <= head_done | go;
                end else begin
                    head_done <= 2'b00;
                end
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
