// Sample input: window counting, packing and the window start table.
// Each line counts its samples from the first window start, packs stored
// samples four to a word and queues the words for the delay line, which
// writes them to consecutive ring words. The start table keeps four windows a
// line, indexed by window number, and collects the retirements of every
// source so that each line presents at most one a cycle, in window order.
// Each line's open windows are counted until their closing messages leave,
// and the ready falls while a line has six. If that holds the input for 256
// cycles in which a beat is offered, in a row or not, with no replica sample
// of the line, the line's oldest window that is not yet retired is retired,
// since it may close only with more input.
module sample_in (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         functional_stop,
    input  wire         functional_stop_next,
    input  wire [3:0]   line_enable,
    input  wire [1:0]   sample_valid,
    output reg          sample_ready,
    input  wire [31:0]  sample_data,
    input  wire [3:0]   sample_line,
    input  wire [1:0]   sample_first,
    input  wire [3:0]   sample_window,
    output reg  [3:0]   write_valid,
    output wire [47:0]  write_word,
    output wire [11:0]  write_bank,
    output reg  [255:0] write_data,
    input  wire [3:0]   write_grant,
    output wire [15:0]  table_stored,
    output wire [15:0]  table_started,
    output wire [15:0]  table_opened,
    output wire [15:0]  table_closed,
    output wire [191:0] table_start_word,
    output wire [7:0]   writer_window,
    input  wire [15:0]  start_pending,
    input  wire [3:0]   start_valid,
    input  wire [7:0]   start_window,
    input  wire [3:0]   cut_valid,
    input  wire [3:0]   done_valid,
    input  wire [3:0]   running,
    input  wire [7:0]   running_window,
    input  wire [3:0]   timeout_retire,
    input  wire [15:0]  first_retire,
    input  wire [3:0]   replica_accepted,
    input  wire [3:0]   window_closed,
    output wire [15:0]  retire_now,
    output reg  [3:0]   retire_pending,
    output reg  [3:0]   start_hazard,
    output wire [3:0]   retire_valid,
    output wire [3:0]   retire_started,
    output wire [7:0]   count_misplaced,
    input  wire [3:0]   frontend_active,
    output reg          active
);

    localparam [12:0] LAST_INDEX = 13'd8191;

    function [2:0] bank_of;
        input [2:0] remainder;
        input [1:0] line;
        reg   [3:0] sum;
        begin
            sum = {1'b0, remainder} + {2'b00, line};
            if (sum >= 4'd5)
                sum = sum - 4'd5;
            bank_of = sum[2:0];
        end
    endfunction

    function [11:0] next_address;
        input [11:0] address;
        begin
            if (address[2:0] == 3'd4)
                next_address = {address[11:3] + 9'd1, 3'd0};
            else
                next_address = {address[11:3], address[2:0] + 3'd1};
        end
    endfunction

    // the valid and ready of the port register follow the port while a beat is near
    reg  [1:0]  input_valid;
    wire        input_clock;
    wire        watch_clock;

    clock_gate input_gate (
        .clk(clk),
        .enable(sample_valid[0]),
        .test_enable(scan_en),
        .gated_clk(input_clock)
    );

    clock_gate watch_gate (
        .clk(clk),
        .enable(sample_valid != 2'b00 || input_valid != 2'b00),
        .test_enable(scan_en),
        .gated_clk(watch_clock)
    );

    always @(posedge watch_clock or negedge rst_n) begin
        if (!rst_n)
            input_valid <= 2'b00;
        else
            input_valid <= sample_valid;
    end

    // The busy bit is worked out a cycle ahead from every front-end unit's
    // activity, and comes out of reset high so that the reset state settles.
    // Each line's gates hang below a branch gate of their own (line_branch),
    // opened while the front end is busy and the line has work.
    reg  busy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            busy <= 1'b1;
        else
            busy <= frontend_active != 4'd0;
    end

    // Port isolation. Every field is masked by its lane's valid, and the
    // window number also by first, so that an idle bus toggles nothing past
    // the masks. The masked fields are kept as nets of their own, so that
    // each input pin drives one gate, which layout places at the pin.
    (* keep *) wire [31:0] open_data = sample_data & {{16{sample_valid[1]}}, {16{sample_valid[0]}}};
    (* keep *) wire [3:0]  open_line = sample_line & {{2{sample_valid[1]}}, {2{sample_valid[0]}}};
    (* keep *) wire [1:0]  open_first = sample_first & sample_valid;
    (* keep *) wire [3:0]  open_window = sample_window & {{2{open_first[1]}}, {2{open_first[0]}}};

    // Port registers, one copy a line, so that each line's packing can sit
    // beside its own copy instead of at the pins. The control fields follow
    // every beat, the data only the beats that carry the line. A copy's
    // fields are zero for a lane that does not carry its line.
    wire [1:0]  lane_hit    [0:3];
    wire [1:0]  beat_first  [0:3];
    wire [3:0]  beat_window [0:3];
    wire [31:0] beat_data   [0:3];

    // The first flags and window numbers of the copies are zero but around a
    // beat with a first, so they are clocked only by such a beat or the next.
    wire        first_clock;

    clock_gate first_gate (
        .clk(clk),
        .enable(sample_valid[0] && (open_first != 2'b00
            || {beat_first[3], beat_first[2], beat_first[1], beat_first[0]} != 8'd0)),
        .test_enable(scan_en),
        .gated_clk(first_clock)
    );

    genvar port_index;
    generate
        for (port_index = 0; port_index < 4; port_index = port_index + 1) begin : line_port
            localparam [1:0] LINE = port_index;

            reg  [1:0]  port_valid;
            reg         port_ready;
            reg  [3:0]  port_line;
            reg  [1:0]  port_first;
            reg  [3:0]  port_window;
            reg  [31:0] port_data;
            wire        data_clock;
            wire [1:0]  carries = sample_valid & {open_line[3:2] == LINE, open_line[1:0] == LINE};

            clock_gate data_gate (
                .clk(clk),
                .enable(carries[0] || (sample_valid[0] && carries[1])),
                .test_enable(scan_en),
                .gated_clk(data_clock)
            );

            always @(posedge data_clock)
                port_data <= open_data & {{16{carries[1]}}, {16{carries[0]}}};

            always @(posedge input_clock or negedge rst_n) begin
                if (!rst_n)
                    port_line <= 4'd0;
                else
                    port_line <= open_line;
            end

            always @(posedge first_clock or negedge rst_n) begin
                if (!rst_n) begin
                    port_first <= 2'b00;
                    port_window <= 4'd0;
                end else begin
                    port_first <= open_first & carries;
                    port_window <= open_window & {{2{carries[1]}}, {2{carries[0]}}};
                end
            end

            always @(posedge watch_clock or negedge rst_n) begin
                if (!rst_n) begin
                    port_valid <= 2'b00;
                    port_ready <= 1'b0;
                end else begin
                    port_valid <= sample_valid;
                    port_ready <= sample_ready;
                end
            end

            assign lane_hit[port_index] = port_valid & {2{port_ready}} & {port_line[3:2] == LINE, port_line[1:0] == LINE};
            assign beat_first[port_index] = port_first;
            assign beat_window[port_index] = port_window;
            assign beat_data[port_index] = port_data;
        end
    endgenerate

    // line state
    wire        synced        [0:3];
    wire [12:0] sample_index  [0:3];
    wire [1:0]  window_number [0:3];
    wire        window_stored [0:3];
    wire [11:0] word_address  [0:3];
    wire [11:0] write_address [0:3];
    wire [2:0]  write_bank_of [0:3];
    wire [47:0] pack          [0:3];
    wire [11:0] start_word    [0:15];
    wire [15:0] pending;
    wire [15:0] pending_started;
    wire [15:0] started_seen;
    wire [15:0] started_late;
    wire [15:0] retire_now_started;
    wire [11:0] older         [0:3];

    // staged words and the write queue, four words a line
    wire [3:0]  sample_clock;
    wire [3:0]  stage_clock;
    wire [3:0]  staged;
    wire [63:0] staged_data   [0:3];
    wire [1:0]  staged_window [0:3];
    wire        staged_last   [0:3];
    wire [1:0]  queue_head    [0:3];
    wire [2:0]  queue_count   [0:3];
    wire [3:0]  queue_waiting;
    wire [63:0] queue_data    [0:15];
    wire [1:0]  queue_window  [0:15];
    wire        queue_last    [0:15];

    // writer results
    reg         next_synced   [0:3];
    reg  [12:0] next_index    [0:3];
    reg  [1:0]  next_window   [0:3];
    reg         next_stored   [0:3];
    reg  [11:0] next_word     [0:3];
    reg  [47:0] next_pack     [0:3];
    reg         push          [0:3];
    reg  [63:0] push_data     [0:3];
    reg  [1:0]  push_window   [0:3];
    reg         push_last     [0:3];
    reg  [7:0]  misplaced;
    reg  [3:0]  line_busy;
    reg  [15:0] create;
    reg  [15:0] create_stored;
    reg  [11:0] create_start  [0:15];
    reg  [3:0]  create_early;
    reg  [1:0]  early_entry   [0:3];
    reg  [3:0]  create_later;
    reg  [1:0]  later_entry   [0:3];
    reg  [15:0] retire_decision;
    reg  [15:0] decision_started;
    reg  [15:0] retire_set;
    reg  [15:0] retire_set_started;
    reg  [15:0] retire_clear;
    reg  [3:0]  retire_choice;
    reg  [3:0]  retire_choice_started;
    reg  [3:0]  ready_line;
    wire [3:0]  head_slot     [0:3];
    reg  [1:0]  tail_slot     [0:3];
    reg  [3:0]  hold_timeout;
    reg  [3:0]  oldest        [0:3];

    genvar entry_index;
    generate
        for (entry_index = 0; entry_index < 16; entry_index = entry_index + 1) begin : start_words
            assign table_start_word[12*entry_index +: 12] = start_word[entry_index];
        end
        for (entry_index = 0; entry_index < 4; entry_index = entry_index + 1) begin : write_words
            assign write_word[12*entry_index +: 12] = write_address[entry_index];
            assign write_bank[3*entry_index +: 3] = write_bank_of[entry_index];
        end
    endgenerate

    assign writer_window = {window_number[3], window_number[2], window_number[1], window_number[0]};

    // Lateness compares, from registers only: a lane opens either the line's
    // next word or, after the other lane of the beat has moved on, the one
    // after it. Every call of next_address stays in this block, because the
    // function's variables are shared by all its calls in some readers.
    reg [3:0]  opens_here [0:3];
    reg [3:0]  opens_after [0:3];
    reg [11:0] word_after [0:3];
    reg [11:0] write_next [0:3];

    always @(*) begin : late_compare
        integer line;
        integer entry;
        for (line = 0; line < 4; line = line + 1) begin
            word_after[line] = next_address(word_address[line]);
            write_next[line] = next_address(write_address[line]);
            for (entry = 0; entry < 4; entry = entry + 1) begin
                opens_here[line][entry] = start_word[4*line + entry] == word_address[line];
                opens_after[line][entry] = start_word[4*line + entry] == word_after[line];
            end
        end
    end

    // A beat that opens a word or carries a first may retire a window of its
    // line, and a waiting replica first retires the older windows that it
    // skips. The replica input holds back a window start of that line for the
    // cycle, so that no start overtakes a retirement decided in it.
    reg [3:0] skipped [0:3];

    always @(*) begin : hazard
        integer    line;
        integer    entry;
        integer    other;
        reg        lane0;
        reg        lane1;
        reg [3:0]  waiting;
        reg [3:0]  starting;
        for (line = 0; line < 4; line = line + 1) begin
            lane0 = lane_hit[line][0];
            lane1 = lane_hit[line][1];
            waiting = table_stored[4*line +: 4] & ~table_started[4*line +: 4] & ~retire_now[4*line +: 4];
            starting = waiting & start_pending[4*line +: 4];
            for (entry = 0; entry < 4; entry = entry + 1) begin
                skipped[line][entry] = 1'b0;
                for (other = 0; other < 4; other = other + 1)
                    if (other != entry && starting[other] && waiting[entry]
                        && older[line][3*other + (entry < other ? entry : entry - 1)])
                        skipped[line][entry] = 1'b1;
            end
            start_hazard[line] = (lane0 && (beat_first[line][0] || sample_index[line][1:0] == 2'd0))
                || (lane1 && (beat_first[line][1] || sample_index[line][1:0] == (lane0 ? 2'd3 : 2'd0)))
                || skipped[line] != 4'd0;
        end
    end

    // oldest window of each line that is stored and not being retired
    always @(*) begin : oldest_window
        integer line;
        integer entry;
        integer other;
        for (line = 0; line < 4; line = line + 1)
            for (entry = 0; entry < 4; entry = entry + 1) begin
                oldest[line][entry] = table_stored[4*line + entry] && !retire_now[4*line + entry];
                for (other = 0; other < 4; other = other + 1)
                    if (other != entry && table_stored[4*line + other] && !retire_now[4*line + other]
                        && older[line][3*entry + (other < entry ? other : other - 1)])
                        oldest[line][entry] = 1'b0;
            end
    end

    // window counting and packing, lane 0 before lane 1
    always @(*) begin : writer
        integer    line;
        integer    lane;
        integer    entry;
        reg [3:0]  stored_copy;
        reg [3:0]  started_copy;
        reg [1:0]  opening;
        reg [15:0] lane_sample;
        reg        moved;
        reg        created;
        reg        at_zero;
        reg        at_last;
        reg        before_last;
        reg [1:0]  position;

        opening = 2'd0;
        create = 16'd0;
        create_stored = 16'd0;
        create_early = 4'd0;
        create_later = 4'd0;
        retire_decision = 16'd0;
        decision_started = 16'd0;
        misplaced = 8'd0;
        line_busy = 4'd0;
        for (entry = 0; entry < 16; entry = entry + 1)
            create_start[entry] = 12'd0;

        for (line = 0; line < 4; line = line + 1) begin
            next_synced[line] = synced[line];
            next_index[line] = sample_index[line];
            next_window[line] = window_number[line];
            next_stored[line] = window_stored[line];
            next_word[line] = word_address[line];
            next_pack[line] = pack[line];
            push[line] = 1'b0;
            push_data[line] = 64'd0;
            push_window[line] = window_number[line];
            push_last[line] = 1'b0;
            early_entry[line] = 2'd0;
            later_entry[line] = 2'd0;
            stored_copy = table_stored[4*line +: 4] & ~retire_now[4*line +: 4];
            started_copy = table_started[4*line +: 4];
            moved = 1'b0;
            created = 1'b0;
            at_zero = sample_index[line] == 13'd0;
            at_last = sample_index[line] == LAST_INDEX;
            before_last = sample_index[line] == LAST_INDEX - 13'd1;
            position = sample_index[line][1:0];

            for (lane = 0; lane < 2; lane = lane + 1) begin
                lane_sample = beat_data[line][16*lane +: 16];
                if (lane_hit[line][lane] && !functional_stop && (beat_first[line][lane] || next_synced[line])) begin
                    line_busy[line] = 1'b1;

                    // Misplaced first closes the shortened window. Entries are
                    // written through constant indices, as everywhere in the front end.
                    if (beat_first[line][lane] && next_synced[line] && !at_zero) begin
                        misplaced[2*line + lane] = 1'b1;
                        if (next_stored[line]) begin
                            for (entry = 0; entry < 4; entry = entry + 1) begin
                                if (entry[1:0] == next_window[line] && stored_copy[entry]) begin
                                    retire_decision[4*line + entry] = 1'b1;
                                    decision_started[4*line + entry] = started_copy[entry];
                                    stored_copy[entry] = 1'b0;
                                end
                            end
                            if (position != 2'd0) begin
                                push[line] = 1'b1;
                                push_window[line] = next_window[line];
                                push_last[line] = 1'b1;
                                case (position)
                                    2'd1:    push_data[line] = {48'd0, next_pack[line][15:0]};
                                    2'd2:    push_data[line] = {32'd0, next_pack[line][31:0]};
                                    default: push_data[line] = {16'd0, next_pack[line]};
                                endcase
                                next_word[line] = word_after[line];
                                moved = 1'b1;
                            end
                        end
                    end

                    // window start
                    if (beat_first[line][lane] || at_zero) begin
                        if (beat_first[line][lane])
                            opening = beat_window[line][2*lane +: 2];
                        else
                            opening = next_window[line] + 2'd1;
                        for (entry = 0; entry < 4; entry = entry + 1) begin
                            if (entry[1:0] == opening) begin
                                if (stored_copy[entry]) begin
                                    retire_decision[4*line + entry] = 1'b1;
                                    decision_started[4*line + entry] = started_copy[entry];
                                end
                                create[4*line + entry] = 1'b1;
                                create_stored[4*line + entry] = line_enable[line];
                                create_start[4*line + entry] = next_word[line];
                                stored_copy[entry] = line_enable[line];
                                started_copy[entry] = 1'b0;
                            end
                        end
                        next_window[line] = opening;
                        next_stored[line] = line_enable[line];
                        next_index[line] = 13'd0;
                        at_zero = 1'b1;
                        at_last = 1'b0;
                        before_last = 1'b0;
                        position = 2'd0;
                        next_synced[line] = 1'b1;
                        if (created) begin
                            create_later[line] = 1'b1;
                            later_entry[line] = opening;
                        end else begin
                            create_early[line] = 1'b1;
                            early_entry[line] = opening;
                        end
                        created = 1'b1;
                    end

                    // store the sample; opening a word makes older windows there late
                    if (next_stored[line]) begin
                        if (position == 2'd0) begin
                            for (entry = 0; entry < 4; entry = entry + 1) begin
                                if (entry[1:0] != next_window[line] && stored_copy[entry] && !started_copy[entry]
                                    && !start_pending[4*line + entry]
                                    && (moved ? opens_after[line][entry] : opens_here[line][entry])) begin
                                    retire_decision[4*line + entry] = 1'b1;
                                    decision_started[4*line + entry] = 1'b0;
                                    stored_copy[entry] = 1'b0;
                                end
                            end
                        end
                        case (position)
                            2'd0: next_pack[line][15:0] = lane_sample;
                            2'd1: next_pack[line][31:16] = lane_sample;
                            2'd2: next_pack[line][47:32] = lane_sample;
                            default: begin
                                push[line] = 1'b1;
                                push_window[line] = next_window[line];
                                push_last[line] = at_last;
                                push_data[line] = {lane_sample, next_pack[line]};
                                next_word[line] = word_after[line];
                                moved = 1'b1;
                            end
                        endcase
                    end
                    next_index[line] = next_index[line] + 13'd1;
                    at_zero = at_last;
                    at_last = before_last;
                    before_last = 1'b0;
                    position = position + 2'd1;
                end
            end

            // running replica of a stalled line
            for (entry = 0; entry < 4; entry = entry + 1) begin
                if (timeout_retire[line] && running[line] && running_window[2*line +: 2] == entry[1:0] && stored_copy[entry]) begin
                    retire_decision[4*line + entry] = 1'b1;
                    decision_started[4*line + entry] = 1'b1;
                end
            end

            // window of a replica first that waited too long
            for (entry = 0; entry < 4; entry = entry + 1) begin
                if (first_retire[4*line + entry] && stored_copy[entry] && !started_copy[entry]) begin
                    retire_decision[4*line + entry] = 1'b1;
                    decision_started[4*line + entry] = 1'b0;
                end
            end

            // oldest window of a line that held the input too long
            for (entry = 0; entry < 4; entry = entry + 1) begin
                if (hold_timeout[line] && oldest[line][entry]) begin
                    retire_decision[4*line + entry] = 1'b1;
                    decision_started[4*line + entry] = table_started[4*line + entry];
                end
            end
        end

        // A replica first waiting at the port skips every older window of its
        // line that is still waiting, and those are retired ahead of its start.
        for (line = 0; line < 4; line = line + 1)
            for (entry = 0; entry < 4; entry = entry + 1)
                if (skipped[line][entry]) begin
                    retire_decision[4*line + entry] = 1'b1;
                    decision_started[4*line + entry] = 1'b0;
                end

        if (functional_stop) begin
            retire_decision = table_stored & ~retire_now;
            decision_started = table_started;
        end
    end

    // Retirement collection, one a line a cycle. A retirement of a window
    // whose replica never started waits while an older window of the line is
    // still waiting for its replica or has a retirement of its own to present,
    // so that its closing message follows theirs. A start releases it only
    // two cycles later, once the started window's first square is out.
    // A window number may be used again while the retirement of its last
    // window still waits. A further retirement of that entry is then counted
    // in repeat_count, and each count is presented by keeping the next chosen
    // entry pending for one more cycle, because all of them wait for the same
    // older window.
    reg  [3:0] repeat_count [0:3];
    reg  [3:0] repeat_next  [0:3];
    reg  [3:0] repeat_used;

    always @(*) begin : retirement
        integer    line;
        integer    entry;
        integer    other;
        reg [3:0]  waiting;
        reg [3:0]  ahead;
        reg        found;

        retire_set = retire_now;
        retire_set_started = retire_now_started;
        retire_clear = 16'd0;
        retire_choice = 4'd0;
        retire_choice_started = 4'd0;
        repeat_used = 4'd0;
        for (line = 0; line < 4; line = line + 1) begin
            for (entry = 0; entry < 4; entry = entry + 1) begin
                if (cut_valid[line] && running_window[2*line +: 2] == entry[1:0]) begin
                    retire_set[4*line + entry] = 1'b1;
                    retire_set_started[4*line + entry] = 1'b1;
                end
            end

            waiting = (table_stored[4*line +: 4] & ~started_late[4*line +: 4]) | pending[4*line +: 4];
            for (entry = 0; entry < 4; entry = entry + 1) begin
                ahead[entry] = 1'b0;
                for (other = 0; other < 4; other = other + 1)
                    if (other != entry && older[line][3*entry + (other < entry ? other : other - 1)] && waiting[other])
                        ahead[entry] = 1'b1;
            end

            found = 1'b0;
            for (entry = 0; entry < 4; entry = entry + 1) begin
                if (!found && pending[4*line + entry] && pending_started[4*line + entry]) begin
                    found = 1'b1;
                    retire_clear[4*line + entry] = 1'b1;
                    retire_choice[line] = 1'b1;
                    retire_choice_started[line] = 1'b1;
                end
            end
            for (entry = 0; entry < 4; entry = entry + 1) begin
                if (!found && pending[4*line + entry] && !ahead[entry]) begin
                    found = 1'b1;
                    repeat_used[line] = repeat_count[line] != 4'd0;
                    retire_clear[4*line + entry] = !repeat_used[line];
                    retire_choice[line] = 1'b1;
                end
            end
            retire_pending[line] = found;
        end
    end

    always @(*) begin : repeats
        integer line;
        integer entry;
        for (line = 0; line < 4; line = line + 1) begin
            repeat_next[line] = repeat_count[line] - {3'd0, repeat_used[line]};
            for (entry = 0; entry < 4; entry = entry + 1)
                if (retire_set[4*line + entry] && pending[4*line + entry] && !retire_clear[4*line + entry])
                    repeat_next[line] = repeat_next[line] + 4'd1;
        end
    end

    // Open windows of each line, stored and not yet closed at the mark port.
    // The input is held from six, and a beat can start two windows a line,
    // so a count stays at nine or below.
    localparam [3:0] OPEN_LIMIT = 4'd6;

    reg  [3:0] open_count [0:3];
    reg  [3:0] open_next  [0:3];
    reg        open_room;
    wire       count_clock;

    always @(*) begin : open_windows
        integer line;
        open_room = 1'b1;
        for (line = 0; line < 4; line = line + 1) begin
            open_next[line] = open_count[line]
                + {3'd0, create_early[line] && line_enable[line]}
                + {3'd0, create_later[line] && line_enable[line]}
                - {3'd0, window_closed[line]};
            if (open_next[line] >= OPEN_LIMIT)
                open_room = 1'b0;
        end
    end

    clock_gate count_gate (
        .clk(clk),
        .enable(create_early != 4'd0 || window_closed != 4'd0 || repeat_used != 4'd0
            || retire_set != 16'd0),
        .test_enable(scan_en),
        .gated_clk(count_clock)
    );

    always @(posedge count_clock or negedge rst_n) begin : count_registers
        integer line;
        if (!rst_n) begin
            for (line = 0; line < 4; line = line + 1) begin
                open_count[line] <= 4'd0;
                repeat_count[line] <= 4'd0;
            end
        end else begin
            for (line = 0; line < 4; line = line + 1) begin
                open_count[line] <= open_next[line];
                repeat_count[line] <= repeat_next[line];
            end
        end
    end

    // Hold time-out, counted while a beat is offered and a line has six
    // open windows. A cycle without a beat keeps the count; a replica
    // sample of the line, fewer than six open windows or a stop clears it.
    reg  [7:0] hold_count [0:3];
    reg  [3:0] hold_counting;
    reg  [3:0] hold_clear;
    reg        hold_busy;
    wire       hold_clock;

    always @(*) begin : hold_view
        integer line;
        hold_busy = hold_timeout != 4'd0;
        for (line = 0; line < 4; line = line + 1) begin
            hold_clear[line] = open_count[line] < OPEN_LIMIT || replica_accepted[line] || functional_stop;
            hold_counting[line] = !hold_clear[line] && input_valid != 2'b00;
            if (hold_counting[line] || (hold_clear[line] && hold_count[line] != 8'd0))
                hold_busy = 1'b1;
        end
    end

    clock_gate hold_gate (
        .clk(clk),
        .enable(hold_busy),
        .test_enable(scan_en),
        .gated_clk(hold_clock)
    );

    always @(posedge hold_clock or negedge rst_n) begin : hold_registers
        integer line;
        if (!rst_n) begin
            hold_timeout <= 4'd0;
            for (line = 0; line < 4; line = line + 1)
                hold_count[line] <= 8'd0;
        end else begin
            for (line = 0; line < 4; line = line + 1) begin
                hold_timeout[line] <= hold_counting[line] && hold_count[line] == 8'd255;
                if (hold_clear[line])
                    hold_count[line] <= 8'd0;
                else if (hold_counting[line])
                    hold_count[line] <= hold_count[line] + 8'd1;
            end
        end
    end

    // write queue heads and ready
    always @(*) begin : queue_view
        integer   line;
        reg [3:0] level;
        for (line = 0; line < 4; line = line + 1) begin
            write_valid[line] = queue_waiting[line];
            write_data[64*line +: 64] = queue_data[head_slot[line]];
            tail_slot[line] = queue_head[line] + queue_count[line][1:0];

            // The ready counts the staged word, the beat now in the port
            // register, the one that the current ready may let in and the
            // next one, each as a possible word, so it needs neither this
            // cycle's push nor later grants. This cycle's grant frees one
            // word and comes late, so it only picks between two limits.
            level = {1'b0, queue_count[line]} + {3'd0, staged[line]}
                + {3'd0, lane_hit[line] != 2'b00}
                + {3'd0, sample_ready} + 4'd1;
            ready_line[line] = write_grant[line] ? level <= 4'd5 : level <= 4'd4;
        end
    end

    // beats of each line in the port register
    genvar line_index;
    reg [3:0] line_beat;
    reg [3:0] line_active;

    always @(*) begin : line_activity
        integer line;
        for (line = 0; line < 4; line = line + 1) begin
            line_beat[line] = lane_hit[line] != 2'b00;
            line_active[line] = line_beat[line] || staged[line] || queue_count[line] != 3'd0 || functional_stop;
        end
    end

    // Line branches. A branch's enable covers every gate below it. The line's
    // activity covers the line, sample, window, stage and slot gates, and the
    // write gate too, since a write request is up only with a queued word.
    // The window table takes a wider test of registers and of the replica
    // side instead of its own compare, which stays off the branch enable. A
    // replica start or cut comes only with a first at the replica port, which
    // start_pending already shows.
    wire [3:0] branch_clock;
    wire [3:0] table_held;

    generate
        for (line_index = 0; line_index < 4; line_index = line_index + 1) begin : line_branch
            wire table_moves = table_held[line_index] || done_valid[line_index] || timeout_retire[line_index]
                || hold_timeout[line_index] || first_retire[4*line_index +: 4] != 4'd0
                || start_pending[4*line_index +: 4] != 4'd0;

            clock_gate branch_gate (
                .clk(clk),
                .enable(busy && (line_active[line_index] || table_moves)),
                .test_enable(scan_en),
                .gated_clk(branch_clock[line_index])
            );
        end
    endgenerate

    // Activity that may change a register of the unit at the next edge,
    // or a beat that reaches the port register there. The start and retire
    // pulses of the replica side come with its own activity.
    always @(*) begin
        active = sample_valid != 2'b00 || input_valid != 2'b00 || line_active != 4'd0
            || functional_stop_next
            || retire_now != 16'd0 || pending != 16'd0 || retire_valid != 4'd0 || count_misplaced != 8'd0
            || timeout_retire != 4'd0 || first_retire != 16'd0 || hold_busy
            || (table_started ^ started_seen) != 16'd0 || ((started_seen & table_started) ^ started_late) != 16'd0;
    end

    // The ready stays on the free clock, because the stop that lowers it
    // is known only a cycle ahead, too late for the busy bit.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sample_ready <= 1'b0;
        else
            sample_ready <= !functional_stop_next && !functional_stop && (ready_line == 4'hF) && open_room;
    end

    // window table
    reg [15:0] stored_next;
    reg [15:0] started_next;
    reg [15:0] opened_next;
    reg [15:0] closed_next;

    always @(*) begin : table_update
        integer line;
        integer entry;
        stored_next = table_stored;
        started_next = table_started;
        opened_next = table_opened;
        closed_next = table_closed;
        for (line = 0; line < 4; line = line + 1) begin
            for (entry = 0; entry < 4; entry = entry + 1) begin
                if (functional_stop) begin
                    stored_next[4*line + entry] = 1'b0;
                    started_next[4*line + entry] = 1'b0;
                end else if (create[4*line + entry]) begin
                    stored_next[4*line + entry] = create_stored[4*line + entry];
                    started_next[4*line + entry] = 1'b0;
                    opened_next[4*line + entry] = 1'b0;
                    closed_next[4*line + entry] = 1'b0;
                end else begin
                    if (retire_now[4*line + entry]
                        || (cut_valid[line] && running_window[2*line +: 2] == entry[1:0])
                        || (done_valid[line] && running_window[2*line +: 2] == entry[1:0]))
                        stored_next[4*line + entry] = 1'b0;
                    if (start_valid[line] && start_window[2*line +: 2] == entry[1:0])
                        started_next[4*line + entry] = 1'b1;
                    if (write_grant[line] && queue_window[head_slot[line]] == entry[1:0]) begin
                        opened_next[4*line + entry] = 1'b1;
                        if (queue_last[head_slot[line]])
                            closed_next[4*line + entry] = 1'b1;
                    end
                end
            end
        end
    end

    // Window table and retirements, clocked a line at a time. A line's clock
    // runs only in a cycle where one of its 44 bits changes, which a compare
    // of its next state with the present one tells.
    wire [15:0] pending_next = (pending & ~retire_clear) | retire_set;
    wire [15:0] pending_started_next = (pending_started & ~retire_set) | (retire_set & retire_set_started);
    wire [15:0] started_late_next = started_seen & table_started;

    genvar table_index;
    generate
        for (table_index = 0; table_index < 4; table_index = table_index + 1) begin : line_table
            localparam integer BASE = 4 * table_index;

            reg  [3:0] stored;
            reg  [3:0] started;
            reg  [3:0] opened;
            reg  [3:0] closed;
            reg  [3:0] waiting;
            reg  [3:0] waiting_started;
            reg  [3:0] seen;
            reg  [3:0] late;
            reg  [3:0] retiring;
            reg  [3:0] retiring_started;
            reg        choice;
            reg        choice_started;
            reg  [1:0] misplaced_count;
            wire       table_clock;

            wire [43:0] present = {stored, started, opened, closed, waiting, waiting_started, seen, late,
                retiring, retiring_started, choice, choice_started, misplaced_count};
            wire [43:0] following = {stored_next[BASE +: 4], started_next[BASE +: 4], opened_next[BASE +: 4],
                closed_next[BASE +: 4], pending_next[BASE +: 4], pending_started_next[BASE +: 4],
                table_started[BASE +: 4], started_late_next[BASE +: 4], retire_decision[BASE +: 4],
                decision_started[BASE +: 4], retire_choice[table_index], retire_choice_started[table_index],
                misplaced[2*table_index +: 2]};

            assign table_held[table_index] = (retiring | retiring_started | waiting | (started ^ seen)
                | ((seen & started) ^ late)) != 4'd0 || choice || choice_started || misplaced_count != 2'd0;

            clock_gate table_gate (
                .clk(branch_clock[table_index]),
                .enable(following != present),
                .test_enable(scan_en),
                .gated_clk(table_clock)
            );

            always @(posedge table_clock or negedge rst_n) begin
                if (!rst_n) begin
                    stored <= 4'd0;
                    started <= 4'd0;
                    opened <= 4'd0;
                    closed <= 4'd0;
                    waiting <= 4'd0;
                    waiting_started <= 4'd0;
                    seen <= 4'd0;
                    late <= 4'd0;
                    retiring <= 4'd0;
                    retiring_started <= 4'd0;
                    choice <= 1'b0;
                    choice_started <= 1'b0;
                    misplaced_count <= 2'd0;
                end else begin
                    {stored, started, opened, closed, waiting, waiting_started, seen, late,
                        retiring, retiring_started, choice, choice_started, misplaced_count} <= following;
                end
            end

            assign table_stored[BASE +: 4] = stored;
            assign table_started[BASE +: 4] = started;
            assign table_opened[BASE +: 4] = opened;
            assign table_closed[BASE +: 4] = closed;
            assign pending[BASE +: 4] = waiting;
            assign pending_started[BASE +: 4] = waiting_started;
            assign started_seen[BASE +: 4] = seen;
            assign started_late[BASE +: 4] = late;
            assign retire_now[BASE +: 4] = retiring;
            assign retire_now_started[BASE +: 4] = retiring_started;
            assign retire_valid[table_index] = choice;
            assign retire_started[table_index] = choice_started;
            assign count_misplaced[2*table_index +: 2] = misplaced_count;
        end
    endgenerate

    // bank after a stop and age order of each line
    reg [2:0]  stop_bank  [0:3];
    reg [11:0] older_next [0:3];

    always @(*) begin : line_update
        integer line;
        integer entry;
        integer other;
        for (line = 0; line < 4; line = line + 1) begin
            stop_bank[line] = bank_of(word_address[line][2:0], line[1:0]);

            // a new window is younger than every other entry
            older_next[line] = older[line];
            for (entry = 0; entry < 4; entry = entry + 1)
                for (other = 0; other < 4; other = other + 1)
                    if (other != entry) begin
                        if (create_later[line] && later_entry[line] == entry[1:0])
                            older_next[line][3*entry + (other < entry ? other : other - 1)] = 1'b1;
                        else if (create_later[line] && later_entry[line] == other[1:0])
                            older_next[line][3*entry + (other < entry ? other : other - 1)] = 1'b0;
                        else if (create_early[line] && early_entry[line] == entry[1:0])
                            older_next[line][3*entry + (other < entry ? other : other - 1)] = 1'b1;
                        else if (create_early[line] && early_entry[line] == other[1:0])
                            older_next[line][3*entry + (other < entry ? other : other - 1)] = 1'b0;
                    end
        end
    end

    // Line state, clocked a line at a time. The queue state follows every
    // cycle in which the line has a beat in the port register or words on
    // their way to the delay line, the rest only its own loads.
    genvar slot_index;
    genvar entry_slot;
    generate
        for (line_index = 0; line_index < 4; line_index = line_index + 1) begin : line_control
            localparam [1:0] LINE = line_index;

            wire        line_clock;
            reg         line_synced;
            reg  [12:0] line_index_count;
            reg  [1:0]  line_window;
            reg         line_stored;
            reg  [11:0] line_word;
            reg  [11:0] line_write;
            reg  [2:0]  line_bank;
            reg  [1:0]  line_head;
            reg  [2:0]  line_count;
            reg         line_waiting;
            reg         line_staged;
            reg  [11:0] line_older;

            // The write request is a register of its own, so that the bank
            // scheduler starts from it rather than from the queue count.
            wire        any_word = line_count != 3'd0 || line_staged;
            wire        more_words = {1'b0, line_count} + {3'd0, line_staged} >= 4'd2;

            clock_gate line_gate (
                .clk(branch_clock[line_index]),
                .enable(line_active[line_index]),
                .test_enable(scan_en),
                .gated_clk(line_clock)
            );

            always @(posedge line_clock or negedge rst_n) begin
                if (!rst_n) begin
                    line_synced <= 1'b0;
                    line_count <= 3'd0;
                    line_waiting <= 1'b0;
                    line_staged <= 1'b0;
                end else begin
                    if (functional_stop) begin
                        line_synced <= 1'b0;
                        line_staged <= 1'b0;
                        line_count <= 3'd0;
                        line_waiting <= 1'b0;
                    end else begin
                        line_synced <= next_synced[line_index];
                        line_staged <= push[line_index];
                        line_count <= line_count + {2'b00, line_staged} - {2'b00, write_grant[line_index]};
                        line_waiting <= write_grant[line_index] ? more_words : any_word;
                    end
                end
            end

            // sample count, window and packing, moved only by a sample of the line
            clock_gate sample_gate (
                .clk(branch_clock[line_index]),
                .enable(line_busy[line_index]),
                .test_enable(scan_en),
                .gated_clk(sample_clock[line_index])
            );

            always @(posedge sample_clock[line_index] or negedge rst_n) begin
                if (!rst_n) begin
                    line_index_count <= 13'd0;
                    line_window <= 2'd0;
                    line_stored <= 1'b0;
                end else begin
                    line_index_count <= next_index[line_index];
                    line_window <= next_window[line_index];
                    line_stored <= next_stored[line_index];
                end
            end

            // the word address moves exactly when a word is staged
            always @(posedge stage_clock[line_index] or negedge rst_n) begin
                if (!rst_n)
                    line_word <= 12'd0;
                else
                    line_word <= next_word[line_index];
            end

            // Write address, bank and queue head. A grant comes only to a
            // waiting line, so the registered request gates them, not the late grant.
            wire        write_clock;

            clock_gate write_gate (
                .clk(branch_clock[line_index]),
                .enable(line_waiting || functional_stop),
                .test_enable(scan_en),
                .gated_clk(write_clock)
            );

            always @(posedge write_clock or negedge rst_n) begin
                if (!rst_n) begin
                    line_write <= 12'd0;
                    line_bank <= {1'b0, LINE};
                    line_head <= 2'd0;
                end else if (functional_stop) begin
                    line_write <= line_word;
                    line_bank <= stop_bank[line_index];
                end else if (write_grant[line_index]) begin
                    line_head <= line_head + 2'd1;
                    line_write <= write_next[line_index];
                    line_bank <= (line_bank == 3'd4) ? 3'd0 : line_bank + 3'd1;
                end
            end

            assign synced[line_index] = line_synced;
            assign sample_index[line_index] = line_index_count;
            assign window_number[line_index] = line_window;
            assign window_stored[line_index] = line_stored;
            assign word_address[line_index] = line_word;
            assign write_address[line_index] = line_write;
            assign write_bank_of[line_index] = line_bank;
            assign queue_head[line_index] = line_head;
            assign queue_count[line_index] = line_count;
            assign queue_waiting[line_index] = line_waiting;
            assign staged[line_index] = line_staged;
            assign older[line_index] = line_older;

            // The start words and the age order change only when a window of
            // the line opens, and the first opening of a cycle marks create_early.
            wire        window_clock;

            clock_gate window_gate (
                .clk(branch_clock[line_index]),
                .enable(create_early[line_index]),
                .test_enable(scan_en),
                .gated_clk(window_clock)
            );

            always @(posedge window_clock or negedge rst_n) begin
                if (!rst_n)
                    line_older <= 12'd0;
                else
                    line_older <= older_next[line_index];
            end

            // start words
            for (entry_slot = 0; entry_slot < 4; entry_slot = entry_slot + 1) begin : start_entry
                reg [11:0] word;

                always @(posedge window_clock or negedge rst_n) begin
                    if (!rst_n)
                        word <= 12'd0;
                    else if (create[4*line_index + entry_slot])
                        word <= create_start[4*line_index + entry_slot];
                end

                assign start_word[4*line_index + entry_slot] = word;
            end
        end
    endgenerate

    // packing words and queue slots, gated a line and a slot
    generate
        for (line_index = 0; line_index < 4; line_index = line_index + 1) begin : line_data
            localparam [1:0] LINE = line_index;

            assign head_slot[line_index] = {LINE, queue_head[line_index]};

            reg  [47:0] pack_word;

            always @(posedge sample_clock[line_index])
                pack_word <= next_pack[line_index];

            assign pack[line_index] = pack_word;

            // a completed word is staged for a cycle before it enters the queue
            reg  [63:0] stage_data;
            reg  [1:0]  stage_window;
            reg         stage_last;

            clock_gate stage_gate (
                .clk(branch_clock[line_index]),
                .enable(push[line_index]),
                .test_enable(scan_en),
                .gated_clk(stage_clock[line_index])
            );

            always @(posedge stage_clock[line_index])
                stage_data <= push_data[line_index];

            always @(posedge stage_clock[line_index] or negedge rst_n) begin
                if (!rst_n) begin
                    stage_window <= 2'd0;
                    stage_last <= 1'b0;
                end else begin
                    stage_window <= push_window[line_index];
                    stage_last <= push_last[line_index];
                end
            end

            assign staged_data[line_index] = stage_data;
            assign staged_window[line_index] = stage_window;
            assign staged_last[line_index] = stage_last;

            for (slot_index = 0; slot_index < 4; slot_index = slot_index + 1) begin : slot
                wire        slot_clock;
                reg  [63:0] slot_data;
                reg  [1:0]  slot_window;
                reg         slot_last;

                clock_gate slot_gate (
                    .clk(branch_clock[line_index]),
                    .enable(staged[line_index] && tail_slot[line_index] == slot_index),
                    .test_enable(scan_en),
                    .gated_clk(slot_clock)
                );

                always @(posedge slot_clock)
                    slot_data <= staged_data[line_index];

                always @(posedge slot_clock or negedge rst_n) begin
                    if (!rst_n) begin
                        slot_window <= 2'd0;
                        slot_last <= 1'b0;
                    end else begin
                        slot_window <= staged_window[line_index];
                        slot_last <= staged_last[line_index];
                    end
                end

                assign queue_data[4*line_index + slot_index] = slot_data;
                assign queue_window[4*line_index + slot_index] = slot_window;
                assign queue_last[4*line_index + slot_index] = slot_last;
            end
        end
    endgenerate

endmodule
