// Impulse-noise detector and erasure marker, four lines, top level
module impulse_detector #(
    // block sums kept per line, the longest sliding window (8 to 16)
    parameter HISTORY_DEPTH = 8,
    // ID[31:8]; ID[7:0] is the revision from the tie cells
    parameter [31:8] IDENTIFIER = 24'h494D_44
) (
    // clocks and resets
    input  wire        clk,
    input  wire        rst_n,
    input  wire        aclk,
    input  wire        aresetn,

    // sample stream, west edge
    input  wire [1:0]  sample_valid,
    output wire        sample_ready,
    input  wire [31:0] sample_data,
    input  wire [3:0]  sample_line,
    input  wire [1:0]  sample_first,
    input  wire [3:0]  sample_window,

    // replica stream, notch edges
    input  wire [1:0]  replica_valid,
    output wire        replica_ready,
    input  wire [31:0] replica_data,
    input  wire [3:0]  replica_line,
    input  wire [1:0]  replica_first,
    input  wire [3:0]  replica_window,

    // erasure intervals, east edge
    output wire        mark_erase_valid,
    output wire [1:0]  mark_erase_line,
    output wire [12:0] mark_erase_start,
    output wire [8:0]  mark_erase_length,
    output wire        mark_erase_last,
    output wire        mark_erase_checked,

    // tone flags, east edge
    output wire        mark_tone_valid,
    output wire [1:0]  mark_tone_line,
    output wire [7:0]  mark_tone_group,
    output wire [15:0] mark_tone_flags,

    // AXI4-Lite, south edge
    input  wire        axi_awvalid,
    output wire        axi_awready,
    input  wire [13:0] axi_awaddr,
    input  wire        axi_wvalid,
    output wire        axi_wready,
    input  wire [31:0] axi_wdata,
    input  wire [3:0]  axi_wstrb,
    output wire        axi_bvalid,
    input  wire        axi_bready,
    output wire [1:0]  axi_bresp,
    input  wire        axi_arvalid,
    output wire        axi_arready,
    input  wire [13:0] axi_araddr,
    output wire        axi_rvalid,
    input  wire        axi_rready,
    output wire [31:0] axi_rdata,
    output wire [1:0]  axi_rresp,

    // shared SRAM BIST port, south edge
    input  wire        bist_en,
    input  wire [2:0]  bist_sel,
    input  wire [10:0] bist_addr,
    input  wire [63:0] bist_din,
    input  wire [63:0] bist_bm,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    output wire [63:0] bist_dout,

    // scan, south edge
    input  wire        scan_mode,
    input  wire        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]  scan_out
);

    // resets
    wire core_request_n;
    wire axi_reset_n;
    wire core_reset_request;
    wire reset_release;
    wire core_rst_n;
    reg  [2:0] reset_delay;
    reg        reset_applied;

    reset_sync core_reset_sync (
        .clk         (clk),
        .reset_in_n  (rst_n),
        .scan_mode   (scan_mode),
        .reset_out_n (core_request_n)
    );

    reset_sync axi_reset_sync (
        .clk         (aclk),
        .reset_in_n  (aresetn),
        .scan_mode   (scan_mode),
        .reset_out_n (axi_reset_n)
    );

    assign core_reset_request = ~core_request_n;

    // The core reset is applied four edges after the request, once the AXI
    // side has stopped, and ends together with the request. The delay
    // registers are held clear while no reset is requested, so the release
    // needs no extra edge.
    assign reset_release = core_request_n & ~scan_mode;

    always @(posedge clk or posedge reset_release) begin
        if (reset_release) begin
            reset_delay   <= 3'd0;
            reset_applied <= 1'b0;
        end else begin
            reset_delay   <= {reset_delay[1:0], 1'b1};
            reset_applied <= reset_delay[2];
        end
    end

    // scan bypass of the core reset, a kept kit mux as in the synchronizers
    wire reset_applied_n = ~reset_applied;

    sg13g2_mux2_1 core_reset_bypass (
        .A0 (reset_applied_n),
        .A1 (rst_n),
        .S  (scan_mode),
        .X  (core_rst_n)
    );

    // BIST port
    wire         functional_stop;
    wire         functional_stop_next;
    wire         bist_mode;
    wire [5:0]   memory_bist_enable;
    wire         memory_bist_write;
    wire         memory_bist_read;
    wire [10:0]  memory_bist_address;
    wire [63:0]  memory_bist_data;
    wire [63:0]  memory_bist_mask;
    wire [383:0] memory_read_data;

    bist_port u_bist_port (
        .clk                  (clk),
        .scan_en              (scan_en),
        .bist_en              (bist_en),
        .bist_sel             (bist_sel),
        .bist_addr            (bist_addr),
        .bist_din             (bist_din),
        .bist_bm              (bist_bm),
        .bist_men             (bist_men),
        .bist_wen             (bist_wen),
        .bist_ren             (bist_ren),
        .bist_dout            (bist_dout),
        .functional_stop      (functional_stop),
        .functional_stop_next (functional_stop_next),
        .bist_mode            (bist_mode),
        .memory_enable        (memory_bist_enable),
        .memory_write         (memory_bist_write),
        .memory_read          (memory_bist_read),
        .memory_address       (memory_bist_address),
        .memory_data          (memory_bist_data),
        .memory_mask          (memory_bist_mask),
        .memory_read_data     (memory_read_data)
    );

    // delay-line banks
    wire [4:0]   bank_request;
    wire [4:0]   bank_write;
    wire [54:0]  bank_address;
    wire [319:0] bank_write_data;

    sram_2048x64 bank0 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .request    (bank_request[0]),
        .write      (bank_write[0]),
        .address    (bank_address[10:0]),
        .write_data (bank_write_data[63:0]),
        .read_data  (memory_read_data[63:0]),
        .bist_mode  (bist_mode),
        .bist_men   (memory_bist_enable[0]),
        .bist_wen   (memory_bist_write),
        .bist_ren   (memory_bist_read),
        .bist_addr  (memory_bist_address),
        .bist_din   (memory_bist_data),
        .bist_bm    (memory_bist_mask)
    );

    sram_2048x64 bank1 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .request    (bank_request[1]),
        .write      (bank_write[1]),
        .address    (bank_address[21:11]),
        .write_data (bank_write_data[127:64]),
        .read_data  (memory_read_data[127:64]),
        .bist_mode  (bist_mode),
        .bist_men   (memory_bist_enable[1]),
        .bist_wen   (memory_bist_write),
        .bist_ren   (memory_bist_read),
        .bist_addr  (memory_bist_address),
        .bist_din   (memory_bist_data),
        .bist_bm    (memory_bist_mask)
    );

    sram_2048x64 bank2 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .request    (bank_request[2]),
        .write      (bank_write[2]),
        .address    (bank_address[32:22]),
        .write_data (bank_write_data[191:128]),
        .read_data  (memory_read_data[191:128]),
        .bist_mode  (bist_mode),
        .bist_men   (memory_bist_enable[2]),
        .bist_wen   (memory_bist_write),
        .bist_ren   (memory_bist_read),
        .bist_addr  (memory_bist_address),
        .bist_din   (memory_bist_data),
        .bist_bm    (memory_bist_mask)
    );

    sram_2048x64 bank3 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .request    (bank_request[3]),
        .write      (bank_write[3]),
        .address    (bank_address[43:33]),
        .write_data (bank_write_data[255:192]),
        .read_data  (memory_read_data[255:192]),
        .bist_mode  (bist_mode),
        .bist_men   (memory_bist_enable[3]),
        .bist_wen   (memory_bist_write),
        .bist_ren   (memory_bist_read),
        .bist_addr  (memory_bist_address),
        .bist_din   (memory_bist_data),
        .bist_bm    (memory_bist_mask)
    );

    sram_2048x64 bank4 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .request    (bank_request[4]),
        .write      (bank_write[4]),
        .address    (bank_address[54:44]),
        .write_data (bank_write_data[319:256]),
        .read_data  (memory_read_data[319:256]),
        .bist_mode  (bist_mode),
        .bist_men   (memory_bist_enable[4]),
        .bist_wen   (memory_bist_write),
        .bist_ren   (memory_bist_read),
        .bist_addr  (memory_bist_address),
        .bist_din   (memory_bist_data),
        .bist_bm    (memory_bist_mask)
    );

    // class table
    wire         class_request;
    wire         class_write;
    wire [9:0]   class_address;
    wire [63:0]  class_write_data;
    wire [63:0]  class_write_mask;

    sram_1024x64 class_table (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .request    (class_request),
        .write      (class_write),
        .address    (class_address),
        .write_data (class_write_data),
        .write_mask (class_write_mask),
        .read_data  (memory_read_data[383:320]),
        .bist_mode  (bist_mode),
        .bist_men   (memory_bist_enable[5]),
        .bist_wen   (memory_bist_write),
        .bist_ren   (memory_bist_read),
        .bist_addr  (memory_bist_address[9:0]),
        .bist_din   (memory_bist_data),
        .bist_bm    (memory_bist_mask)
    );

    // register side
    wire         access_request;
    wire         access_write;
    wire [13:2]  access_address;
    wire [31:0]  access_write_data;
    wire [3:0]   access_strobe;
    wire         access_busy;
    wire         access_done;
    wire         access_error;
    wire [31:0]  access_read_data;
    wire [3:0]   line_enable;
    wire [3:0]   tones_off;
    wire [15:0]  detect_shift;
    wire [31:0]  detect_factor;
    wire [15:0]  detect_hangover;
    wire [15:0]  detect_guard;
    wire [3:0]   floor_clear;

    // squares and retirements towards the energy unit
    wire [1:0]   square_valid;
    wire [3:0]   square_line;
    wire [25:0]  square_index;
    wire [47:0]  square_value;
    wire [3:0]   retire_valid;
    wire [3:0]   retire_started;
    wire [7:0]   count_misplaced;

    // sample input, delay line, replica input and error lanes
    wire [3:0]   write_valid;
    wire [47:0]  write_word;
    wire [11:0]  write_bank;
    wire [255:0] write_data;
    wire [15:0]  table_stored;
    wire [15:0]  table_started;
    wire [15:0]  table_opened;
    wire [15:0]  table_closed;
    wire [191:0] table_start_word;
    wire [7:0]   writer_window;
    wire [15:0]  retire_now;
    wire [3:0]   retire_pending;
    wire [3:0]   start_hazard;
    wire [15:0]  start_pending;
    wire [3:0]   start_valid;
    wire [7:0]   start_window;
    wire [3:0]   cut_valid;
    wire [3:0]   done_valid;
    wire [3:0]   running;
    wire [7:0]   running_window;
    wire [3:0]   pop;
    wire [3:0]   fetch_request;
    wire [7:0]   fetch_window;
    wire [3:0]   replica_accepted;
    wire [1:0]   pair_valid;
    wire [3:0]   pair_line;
    wire [25:0]  pair_index;
    wire [31:0]  pair_replica;
    wire [31:0]  pair_delayed;
    wire [3:0]   write_grant;
    wire [3:0]   stream_valid;
    wire [7:0]   stream_window;
    wire [3:0]   head_ready;
    wire [3:0]   next_ready;
    wire [255:0] head_word;
    wire [255:0] next_word;
    wire [11:0]  soon_words;
    wire [3:0]   timeout_retire;
    wire [3:0]   write_timeout;
    wire [3:0]   wait_retire;
    wire [15:0]  wait_first;
    wire [3:0]   window_closed;
    wire         sample_active;
    wire         replica_active;
    wire         delay_active;
    wire         error_active;
    wire [3:0]   frontend_active = {error_active, delay_active, replica_active, sample_active};

    // running replicas retired by either time-out
    assign timeout_retire = write_timeout | wait_retire;

    sample_in u_sample_in (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .scan_en              (scan_en),
        .functional_stop      (functional_stop),
        .functional_stop_next (functional_stop_next),
        .line_enable          (line_enable),
        .sample_valid         (sample_valid),
        .sample_ready         (sample_ready),
        .sample_data          (sample_data),
        .sample_line          (sample_line),
        .sample_first         (sample_first),
        .sample_window        (sample_window),
        .write_valid          (write_valid),
        .write_word           (write_word),
        .write_bank           (write_bank),
        .write_data           (write_data),
        .write_grant          (write_grant),
        .table_stored         (table_stored),
        .table_started        (table_started),
        .table_opened         (table_opened),
        .table_closed         (table_closed),
        .table_start_word     (table_start_word),
        .writer_window        (writer_window),
        .start_pending        (start_pending),
        .start_valid          (start_valid),
        .start_window         (start_window),
        .cut_valid            (cut_valid),
        .done_valid           (done_valid),
        .running              (running),
        .running_window       (running_window),
        .timeout_retire       (timeout_retire),
        .first_retire         (wait_first),
        .replica_accepted     (replica_accepted),
        .window_closed        (window_closed),
        .retire_now           (retire_now),
        .retire_pending       (retire_pending),
        .start_hazard         (start_hazard),
        .retire_valid         (retire_valid),
        .retire_started       (retire_started),
        .count_misplaced      (count_misplaced),
        .frontend_active      (frontend_active),
        .active               (sample_active)
    );

    replica_in u_replica_in (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .scan_en              (scan_en),
        .functional_stop      (functional_stop),
        .functional_stop_next (functional_stop_next),
        .replica_valid        (replica_valid),
        .replica_ready        (replica_ready),
        .replica_data         (replica_data),
        .replica_line         (replica_line),
        .replica_first        (replica_first),
        .replica_window       (replica_window),
        .table_stored         (table_stored),
        .table_started        (table_started),
        .retire_now           (retire_now),
        .retire_pending       (retire_pending),
        .start_hazard         (start_hazard),
        .stream_valid         (stream_valid),
        .stream_window        (stream_window),
        .head_ready           (head_ready),
        .next_ready           (next_ready),
        .head_word            (head_word),
        .next_word            (next_word),
        .soon_words           (soon_words),
        .start_pending        (start_pending),
        .start_valid          (start_valid),
        .start_window         (start_window),
        .cut_valid            (cut_valid),
        .done_valid           (done_valid),
        .running              (running),
        .running_window       (running_window),
        .pop                  (pop),
        .fetch_request        (fetch_request),
        .fetch_window         (fetch_window),
        .replica_accepted     (replica_accepted),
        .pair_valid           (pair_valid),
        .pair_line            (pair_line),
        .pair_index           (pair_index),
        .pair_replica         (pair_replica),
        .pair_delayed         (pair_delayed),
        .wait_retire          (wait_retire),
        .wait_first           (wait_first),
        .frontend_active      (frontend_active),
        .active               (replica_active)
    );

    delay_line u_delay_line (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .functional_stop  (functional_stop),
        .write_valid      (write_valid),
        .write_word       (write_word),
        .write_bank       (write_bank),
        .write_data       (write_data),
        .write_grant      (write_grant),
        .table_stored     (table_stored),
        .table_started    (table_started),
        .table_opened     (table_opened),
        .table_closed     (table_closed),
        .table_start_word (table_start_word),
        .writer_window    (writer_window),
        .start_pending    (start_pending),
        .running          (running),
        .running_window   (running_window),
        .pop              (pop),
        .fetch_request    (fetch_request),
        .fetch_window     (fetch_window),
        .replica_accepted (replica_accepted),
        .stream_valid     (stream_valid),
        .stream_window    (stream_window),
        .head_ready       (head_ready),
        .next_ready       (next_ready),
        .head_word        (head_word),
        .next_word        (next_word),
        .soon_words       (soon_words),
        .timeout_retire   (write_timeout),
        .bank_request     (bank_request),
        .bank_write       (bank_write),
        .bank_address     (bank_address),
        .bank_write_data  (bank_write_data),
        .bank_read_data   (memory_read_data[319:0]),
        .frontend_active  (frontend_active),
        .active           (delay_active)
    );

    error_unit u_error_unit (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .pair_valid   (pair_valid),
        .pair_line    (pair_line),
        .pair_index   (pair_index),
        .pair_replica (pair_replica),
        .pair_delayed (pair_delayed),
        .square_valid (square_valid),
        .square_line  (square_line),
        .square_index (square_index),
        .square_value    (square_value),
        .frontend_active (frontend_active),
        .active          (error_active)
    );

    // energy, detection and marks
    wire [3:0]   window_start;
    wire [3:0]   sum_valid;
    wire [3:0]   sum_closed;
    wire [35:0]  sum_block;
    wire [111:0] sum_one;
    wire [119:0] sum_four;
    wire [127:0] sum_long;
    wire [3:0]   sum_four_valid;
    wire [3:0]   sum_long_valid;
    wire [15:0]  sum_closings;
    wire [3:0]   interval_valid;
    wire [3:0]   interval_send;
    wire [35:0]  interval_start_block;
    wire [19:0]  interval_blocks;
    wire [3:0]   interval_last;
    wire [3:0]   interval_burst;
    wire [15:0]  interval_closings;
    wire [3:0]   severity_valid;
    wire [15:0]  severity_value;
    wire [3:0]   count_windows;
    wire [3:0]   count_bursts;
    wire [3:0]   count_flagged;
    wire [3:0]   count_late;
    wire [3:0]   warmup_active;

    energy_unit #(
        .HISTORY_DEPTH  (HISTORY_DEPTH)
    ) u_energy_unit (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .square_valid   (square_valid),
        .square_line    (square_line),
        .square_index   (square_index),
        .square_value   (square_value),
        .retire_valid   (retire_valid),
        .retire_started (retire_started),
        .window_start   (window_start),
        .sum_valid      (sum_valid),
        .sum_closed     (sum_closed),
        .sum_block      (sum_block),
        .sum_one        (sum_one),
        .sum_four       (sum_four),
        .sum_long       (sum_long),
        .sum_four_valid (sum_four_valid),
        .sum_long_valid (sum_long_valid),
        .sum_closings   (sum_closings)
    );

    detector u_detector (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .scan_en              (scan_en),
        .window_start         (window_start),
        .sum_valid            (sum_valid),
        .sum_closed           (sum_closed),
        .sum_block            (sum_block),
        .sum_one              (sum_one),
        .sum_four             (sum_four),
        .sum_long             (sum_long),
        .sum_four_valid       (sum_four_valid),
        .sum_long_valid       (sum_long_valid),
        .sum_closings         (sum_closings),
        .detect_shift         (detect_shift),
        .detect_factor        (detect_factor),
        .detect_hangover      (detect_hangover),
        .detect_guard         (detect_guard),
        .floor_clear          (floor_clear),
        .interval_valid       (interval_valid),
        .interval_send        (interval_send),
        .interval_start_block (interval_start_block),
        .interval_blocks      (interval_blocks),
        .interval_last        (interval_last),
        .interval_burst       (interval_burst),
        .interval_closings    (interval_closings),
        .severity_valid       (severity_valid),
        .severity_value       (severity_value),
        .count_flagged        (count_flagged),
        .warmup_active        (warmup_active)
    );

    wire         table_request;
    wire         table_write;
    wire [9:0]   table_row;
    wire [63:0]  table_write_data;
    wire [63:0]  table_write_mask;
    wire         table_done;
    wire         table_error;
    wire [63:0]  table_read_data;

    marker u_marker (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .scan_en              (scan_en),
        .functional_stop      (functional_stop),
        .tones_off            (tones_off),
        .replica_running      (running),
        .interval_valid       (interval_valid),
        .interval_send        (interval_send),
        .interval_start_block (interval_start_block),
        .interval_blocks      (interval_blocks),
        .interval_last        (interval_last),
        .interval_burst       (interval_burst),
        .interval_closings    (interval_closings),
        .severity_valid       (severity_valid),
        .severity_value       (severity_value),
        .table_request        (table_request),
        .table_write          (table_write),
        .table_row            (table_row),
        .table_write_data     (table_write_data),
        .table_write_mask     (table_write_mask),
        .table_done           (table_done),
        .table_error          (table_error),
        .table_read_data      (table_read_data),
        .class_request        (class_request),
        .class_write          (class_write),
        .class_address        (class_address),
        .class_write_data     (class_write_data),
        .class_write_mask     (class_write_mask),
        .class_read_data      (memory_read_data[383:320]),
        .mark_erase_valid     (mark_erase_valid),
        .mark_erase_line      (mark_erase_line),
        .mark_erase_start     (mark_erase_start),
        .mark_erase_length    (mark_erase_length),
        .mark_erase_last      (mark_erase_last),
        .mark_erase_checked   (mark_erase_checked),
        .mark_tone_valid      (mark_tone_valid),
        .mark_tone_line       (mark_tone_line),
        .mark_tone_group      (mark_tone_group),
        .mark_tone_flags      (mark_tone_flags),
        .count_windows        (count_windows),
        .count_bursts         (count_bursts),
        .count_late           (count_late)
    );

    // a closing message of each line has left
    assign window_closed = count_windows | count_late;

    // registers and AXI
    registers #(
        .IDENTIFIER         (IDENTIFIER)
    ) u_registers (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .core_reset_request (core_reset_request),
        .bist_mode          (bist_mode),
        .access_request     (access_request),
        .access_write       (access_write),
        .access_address     (access_address),
        .access_write_data  (access_write_data),
        .access_strobe      (access_strobe),
        .access_busy        (access_busy),
        .access_done        (access_done),
        .access_error       (access_error),
        .access_read_data   (access_read_data),
        .line_enable        (line_enable),
        .tones_off          (tones_off),
        .detect_shift       (detect_shift),
        .detect_factor      (detect_factor),
        .detect_hangover    (detect_hangover),
        .detect_guard       (detect_guard),
        .floor_clear        (floor_clear),
        .count_windows      (count_windows),
        .count_bursts       (count_bursts),
        .count_flagged      (count_flagged),
        .count_late         (count_late),
        .count_misplaced    (count_misplaced),
        .warmup_active      (warmup_active),
        .table_request      (table_request),
        .table_write        (table_write),
        .table_row          (table_row),
        .table_write_data   (table_write_data),
        .table_write_mask   (table_write_mask),
        .table_done         (table_done),
        .table_error        (table_error),
        .table_read_data    (table_read_data)
    );

    axi_slave u_axi_slave (
        .aclk               (aclk),
        .reset_n            (axi_reset_n),
        .scan_en            (scan_en),
        .axi_awvalid        (axi_awvalid),
        .axi_awready        (axi_awready),
        .axi_awaddr         (axi_awaddr),
        .axi_wvalid         (axi_wvalid),
        .axi_wready         (axi_wready),
        .axi_wdata          (axi_wdata),
        .axi_wstrb          (axi_wstrb),
        .axi_bvalid         (axi_bvalid),
        .axi_bready         (axi_bready),
        .axi_bresp          (axi_bresp),
        .axi_arvalid        (axi_arvalid),
        .axi_arready        (axi_arready),
        .axi_araddr         (axi_araddr),
        .axi_rvalid         (axi_rvalid),
        .axi_rready         (axi_rready),
        .axi_rdata          (axi_rdata),
        .axi_rresp          (axi_rresp),
        .core_reset_request (core_reset_request),
        .access_request     (access_request),
        .access_write       (access_write),
        .access_address     (access_address),
        .access_write_data  (access_write_data),
        .access_strobe      (access_strobe),
        .access_busy        (access_busy),
        .access_done        (access_done),
        .access_error       (access_error),
        .access_read_data   (access_read_data)
    );

    // Scan chains are stitched after placement, so the RTL ties scan_out low.
    assign scan_out = 8'd0;

endmodule
