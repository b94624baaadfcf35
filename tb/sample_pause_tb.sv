// Top-level testbench under a sample source that withdraws a waiting beat.
// The case folder's pause.hex holds a period N. While a sample beat waits
// with sample_ready low, the source lowers sample_valid in every N-th cycle
// of the wait and offers the same beat again in the next cycle, as the
// interface allows. The bench below keeps its own account of the beat: a
// cycle with sample_ready low transfers nothing, whatever the valid.
`timescale 1ns/1ps

module sample_pause_tb;

  impulse_detector_tb bench ();

  int pause_every = 0;
  int waited = 0;
  int withdrawn = 0;

  // The bench reads its plusargs at time zero; the streams start after
  // reset, many cycles later.
  initial begin
    string path;
    int file;
    int period;
    #1;
    path = {bench.case_root, "/", bench.test_name, "/pause.hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      $error("pause file %s is missing", path);
    end else begin
      if ($fscanf(file, "%h", period) != 1 || period < 2)
        $error("pause file %s holds no period of 2 or more", path);
      else
        pause_every = period;
      $fclose(file);
    end
    $display("NOTE  sample source withdraws a waiting beat in every %0d-th cycle of its wait", pause_every);
  end

  // Inputs change at the falling edge of clk, where the bench drives them;
  // the withdrawal comes just after, so the bench drives the beat again at
  // the next falling edge.
  always @(negedge bench.clk) begin
    #0.001;
    if (pause_every > 0 && bench.sample_valid != 2'b00 && !bench.sample_ready) begin
      if (waited % pause_every == pause_every - 1) begin
        bench.sample_valid = 2'b00;
        withdrawn++;
        $display("NOTE  at %0.1f ns: sample source withdraws its beat after %0d cycles of waiting", $realtime,
                 waited + 1);
      end
      waited++;
    end else begin
      waited = 0;
    end
  end

  // A case run here must have met at least one withdrawal. Nothing is
  // printed after the bench's verdict unless the run fails.
  final begin
    if (withdrawn == 0)
      $error("the sample source never withdrew a waiting beat");
  end

endmodule
