// Energy unit against its release 2.1 form, cycle for cycle at every output
`timescale 1ns/1ps

module energy_unit_compare_tb;

`ifdef ENERGY_HISTORY_DEPTH
  localparam int DEPTH = `ENERGY_HISTORY_DEPTH;
`else
  localparam int DEPTH = 8;
`endif
  localparam int CYCLES = 800000;
  localparam int RESETS = 5;
  localparam int LAST_INDEX = 8191;
  localparam logic [23:0] FULL_SCALE = 24'hffffff;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [1:0]  square_valid = '0;
  logic [3:0]  square_line = '0;
  logic [25:0] square_index = '0;
  logic [47:0] square_value = '0;
  logic [3:0]  retire_valid = '0;
  logic [3:0]  retire_started = '0;

  // unit outputs
  logic [3:0]   window_start;
  logic [3:0]   sum_valid;
  logic [3:0]   sum_closed;
  logic [35:0]  sum_block;
  logic [111:0] sum_one;
  logic [119:0] sum_four;
  logic [127:0] sum_long;
  logic [3:0]   sum_four_valid;
  logic [3:0]   sum_long_valid;
  logic [15:0]  sum_closings;

  // reference outputs
  logic [3:0]   reference_window_start;
  logic [3:0]   reference_sum_valid;
  logic [3:0]   reference_sum_closed;
  logic [35:0]  reference_sum_block;
  logic [111:0] reference_sum_one;
  logic [119:0] reference_sum_four;
  logic [127:0] reference_sum_long;
  logic [3:0]   reference_sum_four_valid;
  logic [3:0]   reference_sum_long_valid;
  logic [11:0]  reference_sum_closings;
  // The reference counts closings in three bits a line and the unit in four.
  // Each added bit is zero, or unknown while the line's count is.
  logic [15:0]  reference_closings_wide;

  always_comb
    for (int line = 0; line < 4; line++)
      reference_closings_wide[4*line +: 4] = {^reference_sum_closings[3*line +: 3] ^ ^reference_sum_closings[3*line +: 3],
                                              reference_sum_closings[3*line +: 3]};

  energy_unit #(.HISTORY_DEPTH(DEPTH)) dut (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .square_valid(square_valid), .square_line(square_line), .square_index(square_index),
    .square_value(square_value), .retire_valid(retire_valid), .retire_started(retire_started),
    .window_start(window_start), .sum_valid(sum_valid), .sum_closed(sum_closed),
    .sum_block(sum_block), .sum_one(sum_one), .sum_four(sum_four), .sum_long(sum_long),
    .sum_four_valid(sum_four_valid), .sum_long_valid(sum_long_valid), .sum_closings(sum_closings)
  );

  energy_unit_reference #(.HISTORY_DEPTH(DEPTH)) reference (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .square_valid(square_valid), .square_line(square_line), .square_index(square_index),
    .square_value(square_value), .retire_valid(retire_valid), .retire_started(retire_started),
    .window_start(reference_window_start), .sum_valid(reference_sum_valid),
    .sum_closed(reference_sum_closed), .sum_block(reference_sum_block), .sum_one(reference_sum_one),
    .sum_four(reference_sum_four), .sum_long(reference_sum_long),
    .sum_four_valid(reference_sum_four_valid), .sum_long_valid(reference_sum_long_valid),
    .sum_closings(reference_sum_closings)
  );

  always #5 clk = ~clk;

  // output compare
  int      cycle = 0;
  bit      checking = 1'b0;
  longint  compares = 0;
  longint  bit_compares = 0;
  int      mismatches = 0;

  function automatic string hex(logic [127:0] value, int width);
    string digits = $sformatf("%h", value);
    return digits.substr(32 - (width + 3) / 4, 31);
  endfunction

  function automatic void compare(string name, logic [127:0] unit_value, logic [127:0] reference_value, int width);
    int known = 0;
    bit differs = 1'b0;
    for (int position = 0; position < width; position++)
      if (reference_value[position] === 1'b0 || reference_value[position] === 1'b1) begin
        known++;
        if (unit_value[position] !== reference_value[position]) differs = 1'b1;
      end
    if (known == 0) return;
    compares++;
    bit_compares += known;
    if (differs) begin
      if (mismatches < 10)
        $error("cycle %0d: %s is %s, reference %s", cycle, name, hex(unit_value, width),
               hex(reference_value, width));
      mismatches++;
    end
  endfunction

  always @(posedge clk) cycle++;

  always @(negedge clk)
    if (checking) begin
      compare("window_start", window_start, reference_window_start, 4);
      compare("sum_valid", sum_valid, reference_sum_valid, 4);
      compare("sum_closed", sum_closed, reference_sum_closed, 4);
      compare("sum_block", sum_block, reference_sum_block, 36);
      compare("sum_one", sum_one, reference_sum_one, 112);
      compare("sum_four", sum_four, reference_sum_four, 120);
      compare("sum_long", sum_long, reference_sum_long, 128);
      compare("sum_four_valid", sum_four_valid, reference_sum_four_valid, 4);
      compare("sum_long_valid", sum_long_valid, reference_sum_long_valid, 4);
      compare("sum_closings", sum_closings, reference_closings_wide, 16);
    end

  // line streams as the error unit delivers them
  bit      open [4];
  bit      seen [4];
  int      next_index [4];
  int      cut_at [4];
  int      cut_mode [4];
  int      deferred [4];
  bit      active [4];
  int      block_kind [4];
  longint  block_sum [4];
  int      low_run [4];

  // corner counts
  int large_squares = 0;
  int full_scale_squares = 0;
  int same_line_cycles = 0;
  int two_line_cycles = 0;
  int splits = 0;
  int window_starts = 0;
  int window_ends = 0;
  int started_retires_large = 0;
  int lone_started_retires_large = 0;
  int waiting_retires_large = 0;
  int lone_retires = 0;
  int idle_runs = 0;
  int idle_length = 0;
  int resets = 0;
  int busy_resets = 0;
  int large_blocks = 0;
  int quiet_closes = 0;

  function automatic void clear_streams();
    for (int line = 0; line < 4; line++) begin
      open[line] = 1'b0;
      seen[line] = 1'b0;
      cut_at[line] = -1;
      deferred[line] = 0;
      low_run[line] = 0;
    end
  endfunction

  function automatic logic [23:0] small_square();
    case ($urandom_range(0, 9))
      0, 1, 2, 3: return 24'($urandom_range(0, 15));
      4, 5, 6:    return 24'($urandom_range(0, 255));
      default:    return 24'($urandom_range(200, 255));
    endcase
  endfunction

  function automatic logic [23:0] large_square();
    case ($urandom_range(0, 9))
      0, 1:    return FULL_SCALE;
      2:       return 24'd256;
      3, 4, 5: return 24'($urandom_range(256, 4095));
      default: return 24'($urandom_range(256, FULL_SCALE));
    endcase
  endfunction

  // A quiet block stays below 256, so a line that stays quiet for more than
  // DEPTH blocks stops the upper history.
  typedef enum {QUIET, NOISY, LOUD} block_kind_t;

  function automatic int pick_block_kind(bit line_active);
    int choice = $urandom_range(0, 99);
    if (!line_active) return (choice < 95) ? QUIET : NOISY;
    if (choice < 30) return QUIET;
    if (choice < 75) return NOISY;
    return LOUD;
  endfunction

  // A planned retirement cuts the window in the middle of a block, either
  // with no square of the line, with one that it drops or with sample 0 of
  // the next window.
  typedef enum {CUT_ALONE, CUT_DROPPED, CUT_RESTART} cut_mode_t;

  function automatic void open_window(int line);
    open[line] = 1'b1;
    seen[line] = 1'b1;
    deferred[line] = 0;
    cut_at[line] = -1;
    if ($urandom_range(0, 99) < 50) begin
      cut_at[line] = 16 * $urandom_range(0, 511)
                     + ($urandom_range(0, 1) ? $urandom_range(8, 14) : $urandom_range(1, 14));
      cut_mode[line] = $urandom_range(CUT_ALONE, CUT_RESTART);
    end
  endfunction

  function automatic bit due(int line);
    return open[line] && cut_at[line] == next_index[line];
  endfunction

  function automatic longint running_sum(int line);
    return (open[line] && next_index[line] % 16 != 0) ? block_sum[line] : 0;
  endfunction

  function automatic void emit(int lane, int line);
    int index;
    logic [23:0] value;
    if (!open[line]) begin
      open_window(line);
      index = 0;
    end else
      index = next_index[line];
    next_index[line] = index + 1;
    if (index == LAST_INDEX) open[line] = 1'b0;

    if (index % 16 == 0) begin
      if ($urandom_range(0, 99) < 4) active[line] = !active[line];
      block_kind[line] = pick_block_kind(active[line]);
    end
    case (block_kind[line])
      QUIET:   value = 24'($urandom_range(0, 15));
      NOISY:   value = small_square();
      default: value = ($urandom_range(0, 9) < 4) ? large_square() : small_square();
    endcase
    block_sum[line] = (index % 16 == 0) ? longint'(value) : block_sum[line] + value;

    square_valid[lane] = 1'b1;
    square_line[2*lane +: 2] = 2'(line);
    square_index[13*lane +: 13] = 13'(index);
    square_value[24*lane +: 24] = value;

    if (value >= 256) large_squares++;
    if (value == FULL_SCALE) full_scale_squares++;
    if (index == 0) window_starts++;
    if (index == LAST_INDEX) window_ends++;

    // upper history gated once DEPTH small blocks follow the last large one
    if (index % 16 == 15) begin
      if (block_sum[line] >= 256) begin
        large_blocks++;
        low_run[line] = 0;
      end else begin
        if (low_run[line] >= DEPTH) quiet_closes++;
        low_run[line]++;
      end
    end
  endfunction

  function automatic int pick_line(int avoid, int also_avoid, int focus);
    int candidates [$];
    if (focus >= 0 && focus != avoid && focus != also_avoid && !due(focus) && $urandom_range(0, 9) < 6)
      return focus;
    for (int line = 0; line < 4; line++)
      if (line != avoid && line != also_avoid && !due(line)) candidates.push_back(line);
    if (candidates.size() == 0) return -1;
    return candidates[$urandom_range(0, candidates.size() - 1)];
  endfunction

  typedef enum {BUSY, SPARSE, IDLE} phase_t;
  phase_t phase = BUSY;
  int phase_left = 0;
  int focus = 0;

  function automatic void next_phase();
    int choice = $urandom_range(0, 99);
    if (choice < 60) begin
      phase = BUSY;
      phase_left = $urandom_range(50, 2000);
    end else if (choice < 85) begin
      phase = SPARSE;
      phase_left = $urandom_range(20, 300);
    end else begin
      phase = IDLE;
      phase_left = $urandom_range(3, 60);
    end
    if ($urandom_range(0, 9) < 3) focus = $urandom_range(0, 3);
  endfunction

  function automatic void drive_idle();
    square_valid = '0;
    square_line = 4'($urandom);
    square_index = 26'($urandom);
    square_value = 48'({$urandom, $urandom});
    retire_valid = '0;
    retire_started = '0;
  endfunction

  function automatic void drive_cycle();
    int lane0_line = -1;
    int lane1_line = -1;
    int retiring = -1;
    int percent0;
    int percent1;

    drive_idle();
    if (phase_left == 0) next_phase();
    phase_left--;
    percent0 = (phase == BUSY) ? 90 : 15;
    percent1 = (phase == BUSY) ? 80 : 15;

    if (phase != IDLE) begin
      // a planned retirement that is due
      for (int line = 0; line < 4 && retiring < 0; line++)
        if (due(line)) retiring = line;
      if (retiring >= 0) begin
        retire_valid[retiring] = 1'b1;
        retire_started[retiring] = 1'b1;
        if (running_sum(retiring) >= 1024) begin
          started_retires_large++;
          if (cut_mode[retiring] == CUT_ALONE) lone_started_retires_large++;
        end
        case (cut_mode[retiring])
          CUT_ALONE: open[retiring] = 1'b0;
          CUT_DROPPED: begin
            emit(0, retiring);
            open[retiring] = 1'b0;
            lane0_line = retiring;
          end
          default: begin
            open[retiring] = 1'b0;
            emit(0, retiring);
            lane0_line = retiring;
          end
        endcase
      end

      if (lane0_line < 0 && $urandom_range(0, 99) < percent0) begin
        lane0_line = pick_line(retiring, -1, focus);
        if (lane0_line >= 0) emit(0, lane0_line);
      end

      // lane 1 carries the next sample of the same line or another line
      if ($urandom_range(0, 99) < percent1) begin
        if (lane0_line >= 0 && !(lane0_line == retiring && cut_mode[retiring] == CUT_DROPPED) && !due(lane0_line)
            && $urandom_range(0, 9) < 4)
          lane1_line = lane0_line;
        else
          lane1_line = pick_line(retiring, lane0_line, -1);
        if (lane1_line >= 0) begin
          if (lane1_line == lane0_line && square_index[3:0] == 4'd15) splits++;
          emit(1, lane1_line);
        end
      end

      if (lane0_line >= 0 && lane1_line >= 0) begin
        if (lane0_line == lane1_line) same_line_cycles++;
        else two_line_cycles++;
      end

      // retirements of windows still waiting for their replica
      for (int line = 0; line < 4; line++)
        if (line != retiring && seen[line] && (!open[line] || deferred[line] < 2)) begin
          automatic int rate = (running_sum(line) >= 1024) ? 200 : 2000;
          if ($urandom_range(1, rate) == 1) begin
            retire_valid[line] = 1'b1;
            if (running_sum(line) >= 1024) waiting_retires_large++;
            if (open[line]) deferred[line]++;
          end
        end

      if (retire_valid != 4'd0 && square_valid == 2'd0) lone_retires++;
    end

    if (square_valid == 2'd0 && retire_valid == 4'd0) begin
      idle_length++;
      if (idle_length == 8) idle_runs++;
    end else
      idle_length = 0;
  endfunction

  function automatic void fail_if_zero(string name, int count);
    $display("COVER %s: %0d", name, count);
    if (count == 0) begin
      $error("corner never reached: %s", name);
      mismatches++;
    end
  endfunction

  // The reset falls after time zero and later at arbitrary points of a cycle,
  // so that it reaches the registers whose gated clocks are stopped.
  int reset_cycles [RESETS];
  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int number = 0; number < RESETS; number++)
      reset_cycles[number] = $urandom_range(1000, CYCLES - 1000);
    reset_cycles.sort();
    clear_streams();

    #3 rst_n = 1'b0;
    checking = 1'b1;
    resets++;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int step = 0; step < CYCLES; step++) begin
      @(negedge clk);
      drive_cycle();
      if (step inside {reset_cycles}) begin
        automatic bit traffic = open[0] | open[1] | open[2] | open[3];
        #($urandom_range(500, 9500) * 1ps);
        rst_n = 1'b0;
        drive_idle();
        clear_streams();
        resets++;
        if (traffic) busy_resets++;
        repeat ($urandom_range(1, 4)) @(negedge clk);
        rst_n = 1'b1;
      end
    end

    @(negedge clk);
    drive_idle();
    repeat (20) @(negedge clk);

    fail_if_zero("large squares", large_squares);
    fail_if_zero("full-scale squares", full_scale_squares);
    fail_if_zero("lanes on one line", same_line_cycles);
    fail_if_zero("lanes on two lines", two_line_cycles);
    fail_if_zero("split blocks", splits);
    fail_if_zero("window starts", window_starts);
    fail_if_zero("window ends", window_ends);
    fail_if_zero("started retirements at 1024 or more", started_retires_large);
    fail_if_zero("of these with no square of the line", lone_started_retires_large);
    fail_if_zero("waiting retirements at 1024 or more", waiting_retires_large);
    fail_if_zero("retirements with no square", lone_retires);
    fail_if_zero("idle runs of 8 or more", idle_runs);
    fail_if_zero("resets", resets);
    fail_if_zero("resets during traffic", busy_resets);
    fail_if_zero("blocks of 256 or more", large_blocks);
    fail_if_zero("closes with the upper history held", quiet_closes);
    $display("SUMMARY energy unit at depth %0d: %0d cycles, %0d output compares (%0d bits), %0d mismatches",
             DEPTH, cycle, compares, bit_compares, mismatches);
    if (mismatches == 0 && compares > 0)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL");
    $finish;
  end

endmodule
