// Gated clocks stay quiet while their enable and scan_en are low, and pulse
// while their enable is high
`timescale 1ns/1ps

package clock_gate_watch;

  // scan_en as the bench drives it at the block's port. The gates' own test
  // pins are not trusted, since a wrong one is what the check looks for.
  logic scan_en;

  int cells = 0;
  int wrappers = 0;
  int failures = 0;
  int lost = 0;

  // Rising edges of the two root clocks, for gates behind other gates
  event core_edge;
  event axi_edge;
  realtime core_edge_ns = -1.0;
  realtime axi_edge_ns = -1.0;

endpackage

module clock_gate_check #(
  parameter bit WRAPPER = 1'b0
) (
  input logic clock,
  input logic enable,
  input logic gated_clock
);

  initial
    if (WRAPPER)
      clock_gate_watch::wrappers++;
    else
      clock_gate_watch::cells++;

  // The latch powers up in any state and follows the enable once its clock
  // is known low, so a gate is checked only after its clock has fallen from
  // a known high. A gate behind an unknown parent gate waits for that too.
  bit clock_was_high = 1'b0;
  bit armed = 1'b0;

  always @(clock)
    if (clock === 1'b1)
      clock_was_high = 1'b1;
    else if (clock === 1'b0 && clock_was_high)
      armed = 1'b1;

  // enable at the end of the low phase
  // Flops on the same edge may change the enable in the edge's own time
  // step, so the check takes the value that stood before that step.
  logic enable_latest;
  logic enable_before;
  realtime enable_changed_ns = -1.0;

  always @(enable) begin
    if ($realtime != enable_changed_ns)
      enable_before = enable_latest;
    enable_changed_ns = $realtime;
    enable_latest = enable;
  end

  logic enable_held;
  bit reported = 1'b0;

  always @(posedge gated_clock) begin
    enable_held = ($realtime == enable_changed_ns) ? enable_before : enable;
    if (armed && enable_held === 1'b0 && clock_gate_watch::scan_en === 1'b0) begin
      clock_gate_watch::failures++;
      if (!reported)
        $error("%m: gated clock rose at %0.3f ns with its enable and scan_en low", $realtime);
      reported = 1'b1;
    end
  end

  // A gate behind a closed gate loses the edge that its enable asked for.
  // aclk rises with every other clk edge, so a gate whose edges have all
  // come with aclk's so far is checked on aclk's edges, and any other on
  // clk's. The check needs the gate's own clock known low.
  realtime rise_ns = -1.0;
  bit off_axi = 1'b0;
  bit lost_reported = 1'b0;

  // The root edge's time is read half a picosecond later, once every block
  // of the time step has run.
  always @(posedge clock) begin
    rise_ns = $realtime;
    #0.0005;
    if (rise_ns != clock_gate_watch::axi_edge_ns) off_axi = 1'b1;
  end

  task automatic check_edge(input realtime edge_ns);
    logic wanted;
    wanted = (edge_ns == enable_changed_ns) ? enable_before : enable_latest;
    #0.001;
    if (clock === 1'b0 && wanted === 1'b1 && clock_gate_watch::scan_en === 1'b0 && rise_ns != edge_ns) begin
      clock_gate_watch::lost++;
      if (!lost_reported)
        $error("%m: enable high at the clock edge of %0.3f ns, but the gate's own clock did not rise", edge_ns);
      lost_reported = 1'b1;
    end
  endtask

  always @(clock_gate_watch::core_edge)
    if (off_axi) check_edge($realtime);

  always @(clock_gate_watch::axi_edge)
    if (!off_axi) check_edge($realtime);

endmodule

// scan_en from the bench, and the number of gates watched
module clock_gate_report (
  input logic clk,
  input logic aclk,
  input logic scan_en
);

  always_comb clock_gate_watch::scan_en = scan_en;

  always @(posedge clk) begin
    clock_gate_watch::core_edge_ns = $realtime;
    -> clock_gate_watch::core_edge;
  end

  always @(posedge aclk) begin
    clock_gate_watch::axi_edge_ns = $realtime;
    -> clock_gate_watch::axi_edge;
  end

  initial begin
    @(posedge clk);
    $display("NOTE  clock gate check on %0d gate cells and %0d wrappers",
             clock_gate_watch::cells, clock_gate_watch::wrappers);
    if (clock_gate_watch::cells == 0)
      $error("clock gate check: no gate cell is watched");
  end

  final begin
    if (clock_gate_watch::lost != 0)
      $display("NOTE  clock gate check: %0d edges lost behind a closed gate with the enable high",
               clock_gate_watch::lost);
    if (clock_gate_watch::failures != 0)
      $display("NOTE  clock gate check: %0d rising edges of gated clocks with their enable and scan_en low",
               clock_gate_watch::failures);
  end

endmodule

bind impulse_detector_tb clock_gate_report clock_gate_report (
  .clk(clk), .aclk(aclk), .scan_en(scan_en)
);

// The cell carries the check into netlists, where the wrapper is flattened
// away. The wrapper's own check also sees a cell whose GATE lost its enable.
bind sg13g2_slgcp_1 clock_gate_check #(.WRAPPER(1'b0)) quiet_check (
  .clock(CLK), .enable(GATE), .gated_clock(GCLK)
);

bind clock_gate clock_gate_check #(.WRAPPER(1'b1)) quiet_check (
  .clock(clk), .enable(enable), .gated_clock(gated_clk)
);
