// Error unit against its arithmetic, with bubbles and the edge values of the
// gated upper products
`timescale 1ns/1ps

module error_unit_tb;

  localparam int PAIRS = 200000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [1:0]  pair_valid = '0;
  logic [3:0]  pair_line = '0;
  logic [25:0] pair_index = '0;
  logic [31:0] pair_replica = '0;
  logic [31:0] pair_delayed = '0;
  logic [1:0]  square_valid;
  logic [3:0]  square_line;
  logic [25:0] square_index;
  logic [47:0] square_value;
  logic        active;

  error_unit dut (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .pair_valid(pair_valid), .pair_line(pair_line), .pair_index(pair_index),
    .pair_replica(pair_replica), .pair_delayed(pair_delayed),
    .square_valid(square_valid), .square_line(square_line), .square_index(square_index),
    .square_value(square_value), .frontend_active(4'hf), .active(active)
  );

  always #5 clk = ~clk;

  // Edge values around the 64 where the upper products start, and the ends
  // of the range, mixed with small and random errors
  localparam int EDGES = 14;
  int edge_values [EDGES] = '{0, 1, -1, 63, -63, 64, -64, -65, 65, 255, 256, -32768, 32767, 181};

  function automatic logic signed [15:0] pick();
    int choice = $urandom_range(0, 9);
    if (choice < 4) return 16'(edge_values[$urandom_range(0, EDGES - 1)]);
    if (choice < 7) return 16'($signed($urandom_range(0, 127)) - 64);
    return 16'($urandom);
  endfunction

  function automatic logic [23:0] expected(input logic signed [15:0] delayed, input logic signed [15:0] replica);
    longint difference = longint'(delayed) - longint'(replica);
    if (difference > 32767) difference = 32767;
    if (difference < -32768) difference = -32768;
    return 24'((difference * difference) >> 7);
  endfunction

  typedef struct { logic [1:0] line; logic [12:0] index; logic [23:0] square; } entry_t;
  entry_t queue [2][$];
  int checked = 0;
  int errors = 0;

  // The reset falls after time zero, so that it reaches the registers whose
  // gated clocks do not run during the reset.
  initial begin
    #1 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    for (int pair = 0; pair < PAIRS; pair++) begin
      @(negedge clk);
      for (int lane = 0; lane < 2; lane++) begin
        automatic logic signed [15:0] delayed = pick();
        automatic logic signed [15:0] replica = ($urandom_range(0, 3) == 0) ? pick() : 16'sd0;
        automatic logic valid = ($urandom_range(0, 9) < 6);
        pair_valid[lane] = valid;
        pair_line[2*lane +: 2] = 2'($urandom);
        pair_index[13*lane +: 13] = 13'($urandom);
        pair_delayed[16*lane +: 16] = valid ? delayed : 16'($urandom);
        pair_replica[16*lane +: 16] = valid ? replica : 16'($urandom);
        if (valid)
          queue[lane].push_back('{pair_line[2*lane +: 2], pair_index[13*lane +: 13], expected(delayed, replica)});
      end
    end
    @(negedge clk);
    pair_valid = '0;
    repeat (6) @(posedge clk);
    if (queue[0].size() + queue[1].size() != 0) begin
      $display("ERROR %0d squares never came out", queue[0].size() + queue[1].size());
      errors++;
    end
    $display("SUMMARY error unit: %0d squares checked, %0d errors", checked, errors);
    if (errors == 0 && checked > PAIRS / 2)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  always @(posedge clk)
    if (rst_n)
      for (int lane = 0; lane < 2; lane++)
        if (square_valid[lane] === 1'b1) begin
          entry_t want;
          if (queue[lane].size() == 0) begin
            if (errors < 10) $display("ERROR at %0t: lane %0d square with no pair", $time, lane);
            errors++;
          end else begin
            want = queue[lane].pop_front();
            checked++;
            if (square_value[24*lane +: 24] !== want.square || square_line[2*lane +: 2] !== want.line
                || square_index[13*lane +: 13] !== want.index) begin
              if (errors < 10)
                $display("ERROR at %0t: lane %0d square %h line %0d index %0d, expected %h line %0d index %0d",
                         $time, lane, square_value[24*lane +: 24], square_line[2*lane +: 2],
                         square_index[13*lane +: 13], want.square, want.line, want.index);
              errors++;
            end
          end
        end

endmodule
