// Delay line scheduler and read side.
// Each cycle the scheduler gives every bank at most one access: refills of a
// running replica first, then the first words of each line's next due window,
// then writes. It sees only registered requests, which are worked out a cycle
// ahead from the line state, this cycle's grants and the replica's pops. A
// replica's request for another window is acted on a cycle after it is made.
// Read data lands in a four-word buffer per line four edges after the grant.
// A write into a word that the running replica has not read yet waits, and a
// line whose write waits 256 cycles without replica samples has its running
// replica retired.
module delay_line (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         functional_stop,
    input  wire [3:0]   write_valid,
    input  wire [47:0]  write_word,
    input  wire [11:0]  write_bank,
    input  wire [255:0] write_data,
    output reg  [3:0]   write_grant,
    input  wire [15:0]  table_stored,
    input  wire [15:0]  table_started,
    input  wire [15:0]  table_opened,
    input  wire [15:0]  table_closed,
    input  wire [191:0] table_start_word,
    input  wire [7:0]   writer_window,
    input  wire [15:0]  start_pending,
    input  wire [3:0]   running,
    input  wire [7:0]   running_window,
    input  wire [3:0]   pop,
    input  wire [3:0]   fetch_request,
    input  wire [7:0]   fetch_window,
    input  wire [3:0]   replica_accepted,
    output reg  [3:0]   stream_valid,
    output reg  [7:0]   stream_window,
    output reg  [3:0]   head_ready,
    output reg  [3:0]   next_ready,
    output reg  [255:0] head_word,
    output reg  [255:0] next_word,
    output reg  [11:0]  soon_words,
    output wire [3:0]   timeout_retire,
    output reg  [4:0]   bank_request,
    output reg  [4:0]   bank_write,
    output reg  [54:0]  bank_address,
    output reg  [319:0] bank_write_data,
    input  wire [319:0] bank_read_data,
    input  wire [3:0]   frontend_active,
    output reg          active
);

    // word addresses are {p div 5, p mod 5}
    function [11:0] next_address;
        input [11:0] address;
        begin
            if (address[2:0] == 3'd4)
                next_address = {address[11:3] + 9'd1, 3'd0};
            else
                next_address = {address[11:3], address[2:0] + 3'd1};
        end
    endfunction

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

    // per-line fetch and buffer state
    wire       fetch_active  [0:3];
    wire [1:0] fetch_target  [0:3];
    wire [11:0] fetch_address [0:3];
    wire [11:0] fetch_offset  [0:3];
    wire [2:0] fetch_bank    [0:3];
    reg [3:0]  read_request;
    wire [1:0] buffer_head   [0:3];
    wire [7:0] head_copy     [0:3];
    wire [2:0] reserved      [0:3];
    wire [3:0] slot_ready    [0:3];
    wire [7:0] slot_window   [0:3];
    reg [3:0]  write_blocked;
    wire [7:0] wait_count    [0:3];
    reg [3:0]  fetch_wanted;
    reg [7:0]  fetch_wanted_window;
    reg [1:0]  turn;

    // Read return tags, three stages a bank. The third stage keeps the slot
    // decoded, one bit per line and slot.
    reg [4:0]  tag_valid     [0:2];
    reg [9:0]  tag_line      [0:2];
    reg [9:0]  tag_slot      [0:1];
    reg [15:0] arrival_slots;

    wire [63:0] slot_data [0:15];

    // bus views
    wire [11:0] start_of      [0:15];
    wire [11:0] write_word_of [0:3];
    wire [63:0] write_data_of [0:3];

    genvar view_index;
    generate
        for (view_index = 0; view_index < 16; view_index = view_index + 1) begin : start_view
            assign start_of[view_index] = table_start_word[12*view_index +: 12];
        end
        for (view_index = 0; view_index < 4; view_index = view_index + 1) begin : write_view
            assign write_word_of[view_index] = write_word[12*view_index +: 12];
            assign write_data_of[view_index] = write_data[64*view_index +: 64];
        end
    endgenerate

    // buffer counts one word either way
    wire [2:0]  reserved_up   [0:3];
    wire [2:0]  reserved_down [0:3];

    generate
        for (view_index = 0; view_index < 4; view_index = view_index + 1) begin : count_view
            assign reserved_up[view_index] = reserved[view_index] + 3'd1;
            assign reserved_down[view_index] = reserved[view_index] - 3'd1;
        end
    endgenerate

    // line decisions
    reg        due_valid     [0:3];
    reg [1:0]  due_window    [0:3];
    reg        run_now       [0:3];
    reg [1:0]  run_window    [0:3];
    reg        flush         [0:3];
    reg        retarget      [0:3];
    reg [1:0]  new_target    [0:3];
    reg        fetch_stop    [0:3];
    reg [3:0]  request_next;
    reg        request_none  [0:3];
    reg [3:0]  blocked_next;
    reg [11:0] fetch_next    [0:3];
    reg        read_refill   [0:3];
    reg [2:0]  read_bank     [0:3];
    reg [2:0]  retarget_bank [0:3];
    reg        write_wanted  [0:3];
    reg [2:0]  write_bank_of [0:3];
    reg [3:0]  read_grant;
    reg        arrival       [0:3];
    reg [63:0] arrival_data  [0:3];

    // window at the head of each line's buffer, from registers only
    always @(*) begin : stream_view
        integer line;
        for (line = 0; line < 4; line = line + 1) begin
            stream_valid[line] = (reserved[line] != 3'd0) || fetch_active[line];
            stream_window[2*line +: 2] = (reserved[line] != 3'd0) ? slot_window[line][2*buffer_head[line] +: 2] : fetch_target[line];
        end
    end

    // due window, fetch retargeting, next requests and write protection
    always @(*) begin : line_control
        integer    line;
        integer    step;
        reg [1:0]  order;
        reg [11:0] fetch_plus;
        reg [11:0] write_plus;
        reg [11:0] due_start;
        reg        closed;
        reg        opened;
        reg        available_stay;
        reg        available_step;
        reg        request_base;
        reg        run_protects;
        reg        due_protects;
        for (line = 0; line < 4; line = line + 1) begin
            due_valid[line] = 1'b0;
            due_window[line] = 2'd0;
            for (step = 3; step >= 0; step = step - 1) begin
                order = writer_window[2*line +: 2] + step[1:0] + 2'd1;
                if (table_stored[{line[1:0], order}] && !table_started[{line[1:0], order}]) begin
                    due_valid[line] = 1'b1;
                    due_window[line] = order;
                end
            end

            run_now[line] = running[line];
            run_window[line] = running_window[2*line +: 2];

            flush[line] = 1'b0;
            retarget[line] = 1'b0;
            new_target[line] = fetch_target[line];
            fetch_stop[line] = 1'b0;
            if (functional_stop) begin
                flush[line] = 1'b1;
                fetch_stop[line] = 1'b1;
            end else if (fetch_wanted[line]) begin
                if (!stream_valid[line] || stream_window[2*line +: 2] != fetch_wanted_window[2*line +: 2]) begin
                    flush[line] = 1'b1;
                    retarget[line] = 1'b1;
                    new_target[line] = fetch_wanted_window[2*line +: 2];
                end
            end else if (!run_now[line]) begin
                if (due_valid[line]) begin
                    if (!stream_valid[line] || stream_window[2*line +: 2] != due_window[line]) begin
                        flush[line] = 1'b1;
                        retarget[line] = 1'b1;
                        new_target[line] = due_window[line];
                    end
                end else if (stream_valid[line]) begin
                    flush[line] = 1'b1;
                    fetch_stop[line] = 1'b1;
                end
            end else if (fetch_active[line]) begin
                if (fetch_target[line] == run_window[line]) begin
                    if (fetch_offset[line][11]) begin
                        if (due_valid[line] && due_window[line] != run_window[line]) begin
                            retarget[line] = 1'b1;
                            new_target[line] = due_window[line];
                        end else begin
                            fetch_stop[line] = 1'b1;
                        end
                    end
                end else if (!table_stored[{line[1:0], fetch_target[line]}]) begin
                    fetch_stop[line] = 1'b1;
                end
            end else if (due_valid[line] && due_window[line] != run_window[line]) begin
                retarget[line] = 1'b1;
                new_target[line] = due_window[line];
            end

            // The request for the next cycle takes this cycle's grant and pop
            // into account. A write grant seen a cycle late only delays a read.
            // A window that is still being written has its words up to the
            // writer's position, once the writer has reached the window.
            fetch_plus = next_address(fetch_address[line]);
            fetch_next[line] = fetch_plus;
            closed = table_closed[{line[1:0], fetch_target[line]}];
            opened = table_opened[{line[1:0], fetch_target[line]}];
            available_stay = !fetch_offset[line][11]
                && (closed || (opened && fetch_address[line] != write_word_of[line]));
            available_step = fetch_offset[line] < 12'd2047
                && (closed || (opened && fetch_plus != write_word_of[line]));
            // The grant and the pop come late, so each of their four cases is
            // worked out apart and they only pick one at the end.
            request_base = fetch_active[line] && !flush[line] && !retarget[line] && !fetch_stop[line]
                && table_stored[{line[1:0], fetch_target[line]}];
            request_none[line] = request_base && reserved[line] != 3'd4 && available_stay;
            case ({read_grant[line], pop[line]})
                2'b11:   request_next[line] = request_base && reserved[line] != 3'd4 && available_step;
                2'b10:   request_next[line] = request_base && reserved[line] != 3'd3 && available_step;
                2'b01:   request_next[line] = request_base && available_stay;
                default: request_next[line] = request_none[line];
            endcase

            read_refill[line] = running[line] && fetch_target[line] == running_window[2*line +: 2];
            read_bank[line] = fetch_bank[line];
            retarget_bank[line] = bank_of(start_of[{line[1:0], new_target[line]}][2:0], line[1:0]);

            // A write waits where the writer has caught up with the first word
            // that the running replica has not fetched yet, or with that of a
            // window whose replica first is waiting at the port. The writer
            // may step once before the registered decision is used, so one
            // word ahead counts.
            write_plus = next_address(write_word_of[line]);
            if (fetch_active[line] && fetch_target[line] == due_window[line])
                due_start = fetch_address[line];
            else
                due_start = start_of[{line[1:0], due_window[line]}];
            run_protects = running[line] && fetch_active[line]
                && fetch_target[line] == running_window[2*line +: 2]
                && table_stored[{line[1:0], running_window[2*line +: 2]}]
                && table_closed[{line[1:0], running_window[2*line +: 2]}]
                && (write_word_of[line] == fetch_address[line] || write_plus == fetch_address[line]);
            due_protects = due_valid[line] && start_pending[{line[1:0], due_window[line]}]
                && table_closed[{line[1:0], due_window[line]}]
                && (write_word_of[line] == due_start || write_plus == due_start);
            blocked_next[line] = run_protects || due_protects;

            write_wanted[line] = write_valid[line] && !write_blocked[line] && !functional_stop;
            write_bank_of[line] = write_bank[3*line +: 3];
        end
    end

    // Bank scheduler. The write choice of a bank is made apart from the
    // reads, so that the write data and address multiplexers wait only for it.
    always @(*) begin : scheduler
        integer    bank;
        integer    candidate;
        reg [1:0]  order;
        reg        read_found;
        reg [1:0]  read_chosen;
        reg        write_found;
        reg [1:0]  write_chosen;
        read_grant = 4'd0;
        write_grant = 4'd0;
        bank_request = 5'd0;
        bank_write = 5'd0;
        bank_address = 55'd0;
        bank_write_data = 320'd0;
        for (bank = 0; bank < 5; bank = bank + 1) begin
            read_found = 1'b0;
            read_chosen = 2'd0;
            for (candidate = 0; candidate < 4; candidate = candidate + 1) begin
                order = turn + candidate[1:0];
                if (!read_found && read_request[order] && read_refill[order] && read_bank[order] == bank[2:0]) begin
                    read_found = 1'b1;
                    read_chosen = order;
                end
            end
            for (candidate = 0; candidate < 4; candidate = candidate + 1) begin
                order = turn + candidate[1:0];
                if (!read_found && read_request[order] && read_bank[order] == bank[2:0]) begin
                    read_found = 1'b1;
                    read_chosen = order;
                end
            end

            write_found = 1'b0;
            write_chosen = 2'd0;
            for (candidate = 0; candidate < 4; candidate = candidate + 1) begin
                order = turn + candidate[1:0];
                if (!write_found && write_wanted[order] && write_bank_of[order] == bank[2:0]) begin
                    write_found = 1'b1;
                    write_chosen = order;
                end
            end

            bank_request[bank] = read_found || write_found;
            bank_write[bank] = !read_found && write_found;
            bank_write_data[64*bank +: 64] = write_data_of[write_chosen];
            for (candidate = 0; candidate < 4; candidate = candidate + 1) begin
                if (read_found && read_chosen == candidate[1:0])
                    read_grant[candidate] = 1'b1;
                if (!read_found && write_found && write_chosen == candidate[1:0])
                    write_grant[candidate] = 1'b1;
            end
            if (read_found)
                bank_address[11*bank +: 11] = {read_chosen, fetch_address[read_chosen][11:3]};
            else
                bank_address[11*bank +: 11] = {write_chosen, write_word_of[write_chosen][11:3]};
        end
    end

    // read returns; a flushed line drops the word by leaving its slot not ready
    always @(*) begin : returns
        integer line;
        integer bank;
        for (line = 0; line < 4; line = line + 1) begin
            arrival[line] = arrival_slots[4*line +: 4] != 4'd0;
            arrival_data[line] = 64'd0;
            for (bank = 0; bank < 5; bank = bank + 1)
                if (tag_valid[2][bank] && tag_line[2][2*bank +: 2] == line[1:0])
                    arrival_data[line] = bank_read_data[64*bank +: 64];
        end
    end

    // Unit clock, stopped while the front end is quiet. The busy bit is
    // worked out a cycle ahead from every front-end unit's activity.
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

    // per-line activity
    reg [3:0] line_active;
    reg [3:0] request_any;
    reg [3:0] blocked_change;
    reg [3:0] quiet_request;

    always @(*) begin : activity
        integer line;
        for (line = 0; line < 4; line = line + 1) begin
            request_any[line] = read_request[line];
            blocked_change[line] = write_blocked[line] != blocked_next[line];
            quiet_request[line] = request_none[line];
            line_active[line] = read_request[line] || retarget[line] || (fetch_stop[line] && fetch_active[line])
                || pop[line] || arrival[line] || (flush[line] && (reserved[line] != 3'd0 || slot_ready[line] != 4'd0));
        end
    end

    wire tags_active = request_any != 4'd0 || tag_valid[0] != 5'd0 || tag_valid[1] != 5'd0 || tag_valid[2] != 5'd0;

    // Activity that may change a register of the unit at the next edge. Pops
    // come with the replica side's own activity.
    always @(*) begin : unit_activity
        integer line;
        active = functional_stop || tags_active || blocked_change != 4'd0 || quiet_request != 4'd0;
        for (line = 0; line < 4; line = line + 1)
            if (fetch_wanted[line] || retarget[line] || (fetch_stop[line] && fetch_active[line])
                || arrival[line] || (flush[line] && (reserved[line] != 3'd0 || slot_ready[line] != 4'd0))
                || write_valid[line] || wait_count[line] != 8'd0 || timeout_retire[line])
                active = 1'b1;
    end

    // read return tags, clocked while reads are requested or on their way
    wire tag_clock;

    clock_gate tag_gate (
        .clk(unit_clock),
        .enable(tags_active),
        .test_enable(scan_en),
        .gated_clk(tag_clock)
    );

    // a tag follows each granted read, and a flush of its line drops it
    reg [4:0] issue_valid;
    reg [9:0] issue_line;
    reg [9:0] issue_slot;
    reg [4:0] keep_first;
    reg [4:0] keep_second;
    reg [15:0] arrival_next;

    always @(*) begin : tag_issue
        integer   bank;
        integer   entry;
        reg [1:0] line;
        line = 2'd0;
        issue_valid = 5'd0;
        issue_line = 10'd0;
        issue_slot = 10'd0;
        keep_first = 5'd0;
        keep_second = 5'd0;
        arrival_next = 16'd0;
        for (bank = 0; bank < 5; bank = bank + 1) begin
            line = bank_address[11*bank + 9 +: 2];
            issue_valid[bank] = bank_request[bank] && !bank_write[bank] && !flush[line];
            issue_line[2*bank +: 2] = line;
            issue_slot[2*bank +: 2] = buffer_head[line] + reserved[line][1:0];
            keep_first[bank] = tag_valid[0][bank] && !flush[tag_line[0][2*bank +: 2]];
            keep_second[bank] = tag_valid[1][bank] && !flush[tag_line[1][2*bank +: 2]];
            for (entry = 0; entry < 16; entry = entry + 1)
                if (keep_second[bank] && {tag_line[1][2*bank +: 2], tag_slot[1][2*bank +: 2]} == entry[3:0])
                    arrival_next[entry] = 1'b1;
        end
    end

    always @(posedge tag_clock or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid[0] <= 5'd0;
            tag_valid[1] <= 5'd0;
            tag_valid[2] <= 5'd0;
            arrival_slots <= 16'd0;
        end else begin
            tag_valid[0] <= issue_valid;
            tag_valid[1] <= keep_first;
            tag_valid[2] <= keep_second;
            arrival_slots <= arrival_next;
        end
    end

    // Line and slot fields are read only beside a valid tag, so a stage's
    // fields load only when a read can enter it: the first on a request,
    // the others behind a valid tag.
    wire issue_clock;
    wire first_clock;
    wire second_clock;

    clock_gate issue_gate (
        .clk(unit_clock),
        .enable(request_any != 4'd0),
        .test_enable(scan_en),
        .gated_clk(issue_clock)
    );

    clock_gate first_gate (
        .clk(unit_clock),
        .enable(tag_valid[0] != 5'd0),
        .test_enable(scan_en),
        .gated_clk(first_clock)
    );

    clock_gate second_gate (
        .clk(unit_clock),
        .enable(tag_valid[1] != 5'd0),
        .test_enable(scan_en),
        .gated_clk(second_clock)
    );

    always @(posedge issue_clock or negedge rst_n) begin
        if (!rst_n) begin
            tag_line[0] <= 10'd0;
            tag_slot[0] <= 10'd0;
        end else begin
            tag_line[0] <= issue_line;
            tag_slot[0] <= issue_slot;
        end
    end

    always @(posedge first_clock or negedge rst_n) begin
        if (!rst_n) begin
            tag_line[1] <= 10'd0;
            tag_slot[1] <= 10'd0;
        end else begin
            tag_line[1] <= tag_line[0];
            tag_slot[1] <= tag_slot[0];
        end
    end

    always @(posedge second_clock or negedge rst_n) begin
        if (!rst_n)
            tag_line[2] <= 10'd0;
        else
            tag_line[2] <= tag_line[1];
    end

    // read requests, on the unit clock
    always @(posedge unit_clock or negedge rst_n) begin
        if (!rst_n) begin
            turn <= 2'd0;
            read_request <= 4'd0;
        end else begin
            if (request_any != 4'd0 || write_valid != 4'd0)
                turn <= turn + 2'd1;
            read_request <= request_next;
        end
    end

    // the replica's fetch requests and the write protection, clocked only
    // in cycles where one of them changes
    wire want_clock;

    clock_gate want_gate (
        .clk(unit_clock),
        .enable(fetch_request != 4'd0 || fetch_wanted != 4'd0 || blocked_change != 4'd0),
        .test_enable(scan_en),
        .gated_clk(want_clock)
    );

    always @(posedge want_clock or negedge rst_n) begin
        if (!rst_n) begin
            fetch_wanted <= 4'd0;
            fetch_wanted_window <= 8'd0;
            write_blocked <= 4'd0;
        end else begin
            fetch_wanted <= fetch_request;
            fetch_wanted_window <= fetch_window;
            write_blocked <= blocked_next;
        end
    end

    // wait counters, clocked while a write waits or a count is left to clear
    wire wait_clock;

    clock_gate wait_gate (
        .clk(unit_clock),
        .enable((write_valid & write_blocked) != 4'd0 || timeout_retire != 4'd0
            || wait_count[0] != 8'd0 || wait_count[1] != 8'd0 || wait_count[2] != 8'd0 || wait_count[3] != 8'd0),
        .test_enable(scan_en),
        .gated_clk(wait_clock)
    );

    // Fetch pointers and buffer bookkeeping, clocked a line at a time while
    // the line fetches, pops or receives. The pointers and slot tags change
    // only on a retarget or a grant, so they have a gate of their own, opened
    // by a retarget or a request. The line gate sits on the root clock and
    // carries the line's fetch and slot gates, so an idle line's whole branch
    // stops.
    wire [3:0] line_clocks;

    genvar line_index;
    genvar slot_index;
    generate
        for (line_index = 0; line_index < 4; line_index = line_index + 1) begin : line_state
            wire        line_clock;
            wire        fetch_clock;
            reg         line_fetching;
            reg  [1:0]  line_target;
            reg  [11:0] line_address;
            reg  [11:0] line_offset;
            reg  [2:0]  line_bank;
            localparam [2:0] FIRST_BANK = line_index;
            reg  [1:0]  line_head;
            reg  [7:0]  line_head_copy;
            reg  [2:0]  line_reserved;
            reg  [3:0]  line_ready;
            reg  [7:0]  line_windows;
            reg  [7:0]  line_wait;
            reg         line_timeout;
            wire [1:0]  tail_slot = line_head + line_reserved[1:0];
            reg  [7:0]  windows_next;
            reg  [3:0]  ready_next;

            // Slot tags and ready bits after this cycle's grant, pop and
            // arrival. Slots are decoded with constant indices, because a
            // variable part-select on the left is read differently by
            // synthesis front ends and simulators.
            always @(*) begin : slot_update
                integer slot;
                windows_next = line_windows;
                ready_next = line_ready;
                for (slot = 0; slot < 4; slot = slot + 1) begin
                    if (read_grant[line_index] && tail_slot == slot[1:0])
                        windows_next[2*slot +: 2] = line_target;
                    if (pop[line_index] && line_head == slot[1:0])
                        ready_next[slot] = 1'b0;
                    if (arrival_slots[4*line_index + slot])
                        ready_next[slot] = 1'b1;
                end
            end

            clock_gate line_gate (
                .clk(clk),
                .enable(busy && line_active[line_index]),
                .test_enable(scan_en),
                .gated_clk(line_clock)
            );

            assign line_clocks[line_index] = line_clock;

            clock_gate fetch_gate (
                .clk(line_clock),
                .enable(retarget[line_index] || read_request[line_index]),
                .test_enable(scan_en),
                .gated_clk(fetch_clock)
            );

            always @(posedge line_clock or negedge rst_n) begin
                if (!rst_n) begin
                    line_fetching <= 1'b0;
                    line_head <= 2'd0;
                    line_head_copy <= 8'd0;
                    line_reserved <= 3'd0;
                    line_ready <= 4'd0;
                end else begin
                    if (flush[line_index]) begin
                        line_reserved <= 3'd0;
                        line_ready <= 4'd0;
                    end else begin
                        case ({read_grant[line_index], pop[line_index]})
                            2'b10:   line_reserved <= reserved_up[line_index];
                            2'b01:   line_reserved <= reserved_down[line_index];
                            default: line_reserved <= line_reserved;
                        endcase
                        if (pop[line_index]) begin
                            line_head <= line_head + 2'd1;
                            line_head_copy <= {4{line_head + 2'd1}};
                        end
                        line_ready <= ready_next;
                    end

                    if (fetch_stop[line_index])
                        line_fetching <= 1'b0;
                    else if (retarget[line_index])
                        line_fetching <= 1'b1;
                end
            end

            always @(posedge fetch_clock or negedge rst_n) begin
                if (!rst_n) begin
                    line_target <= 2'd0;
                    line_address <= 12'd0;
                    line_offset <= 12'd0;
                    line_bank <= FIRST_BANK;
                    line_windows <= 8'd0;
                end else begin
                    if (!flush[line_index])
                        line_windows <= windows_next;

                    if (!fetch_stop[line_index]) begin
                        if (retarget[line_index]) begin
                            line_target <= new_target[line_index];
                            line_address <= start_of[{line_index[1:0], new_target[line_index]}];
                            line_offset <= 12'd0;
                            line_bank <= retarget_bank[line_index];
                        end else if (read_grant[line_index]) begin
                            line_address <= fetch_next[line_index];
                            line_offset <= line_offset + 12'd1;
                            line_bank <= (line_bank == 3'd4) ? 3'd0 : line_bank + 3'd1;
                        end
                    end
                end
            end

            always @(posedge wait_clock or negedge rst_n) begin
                if (!rst_n) begin
                    line_wait <= 8'd0;
                    line_timeout <= 1'b0;
                end else begin
                    line_timeout <= write_valid[line_index] && write_blocked[line_index] && !replica_accepted[line_index]
                        && !functional_stop && line_wait == 8'd255;
                    if (write_valid[line_index] && write_blocked[line_index] && !replica_accepted[line_index] && !functional_stop)
                        line_wait <= line_wait + 8'd1;
                    else
                        line_wait <= 8'd0;
                end
            end

            assign fetch_active[line_index] = line_fetching;
            assign fetch_target[line_index] = line_target;
            assign fetch_address[line_index] = line_address;
            assign fetch_offset[line_index] = line_offset;
            assign fetch_bank[line_index] = line_bank;
            assign buffer_head[line_index] = line_head;
            assign head_copy[line_index] = line_head_copy;
            assign reserved[line_index] = line_reserved;
            assign slot_ready[line_index] = line_ready;
            assign slot_window[line_index] = line_windows;
            assign wait_count[line_index] = line_wait;
            assign timeout_retire[line_index] = line_timeout;
        end
    endgenerate

    // Buffer words, one gate a slot. Each slot sees the returning word only
    // in the cycle that it loads, so the other slots' data pins stay still.
    generate
        for (line_index = 0; line_index < 4; line_index = line_index + 1) begin : line_buffer
            for (slot_index = 0; slot_index < 4; slot_index = slot_index + 1) begin : slot
                wire       slot_clock;
                wire       slot_load = arrival_slots[4*line_index + slot_index];
                reg [63:0] word;

                clock_gate slot_gate (
                    .clk(line_clocks[line_index]),
                    .enable(slot_load),
                    .test_enable(scan_en),
                    .gated_clk(slot_clock)
                );

                always @(posedge slot_clock)
                    word <= arrival_data[line_index] & {64{slot_load}};

                assign slot_data[4*line_index + slot_index] = word;
            end
        end
    endgenerate

    // Head and next words for pairing. Each sample of the word is selected
    // by its own copy of the head pointer, which splits the pointer's load.
    always @(*) begin : pairing_view
        integer   line;
        integer   sample;
        reg [1:0] head;
        head = 2'd0;
        for (line = 0; line < 4; line = line + 1) begin
            for (sample = 0; sample < 4; sample = sample + 1) begin
                head = head_copy[line][2*sample +: 2];
                head_word[64*line + 16*sample +: 16] = slot_data[{line[1:0], head}][16*sample +: 16];
                next_word[64*line + 16*sample +: 16] = slot_data[{line[1:0], head + 2'd1}][16*sample +: 16];
            end
            head_ready[line] = reserved[line] != 3'd0 && slot_ready[line][buffer_head[line]];
            next_ready[line] = reserved[line] > 3'd1 && slot_ready[line][(buffer_head[line] + 2'd1) & 2'd3];
        end
    end

    // Words at the head of each buffer that can be read two edges from now:
    // ready, or landing at the next edge or the one after it
    always @(*) begin : supply_view
        integer   line;
        integer   step;
        reg [3:0] soon;
        reg       unbroken;
        reg [2:0] count;
        for (line = 0; line < 4; line = line + 1) begin
            soon = (slot_ready[line] | arrival_slots[4*line +: 4] | arrival_next[4*line +: 4])
                & {4{!flush[line]}};
            unbroken = 1'b1;
            count = 3'd0;
            for (step = 0; step < 4; step = step + 1) begin
                unbroken = unbroken && step[2:0] < reserved[line] && soon[(buffer_head[line] + step[1:0]) & 2'd3];
                if (unbroken)
                    count = count + 3'd1;
            end
            soon_words[3*line +: 3] = count;
        end
    end

endmodule
