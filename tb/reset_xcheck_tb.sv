// Power-up from unknown state: control outputs and macro modes after reset
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real PERIOD_NS = 11.322;
  localparam int MACRO_MODE_CYCLES = 8;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 256;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;

  wire        sample_ready;
  wire        replica_ready;
  wire        mark_erase_valid;
  wire        mark_tone_valid;
  wire        axi_awready;
  wire        axi_wready;
  wire        axi_bvalid;
  wire        axi_arready;
  wire        axi_rvalid;
  wire [7:0]  scan_out;
  wire [63:0] bist_dout;

  // Every input other than the clocks and resets is idle and known.
`ifdef IMPULSE_DETECTOR_H16
  impulse_detector_h16 dut (
`else
  impulse_detector dut (
`endif
    .clk(clk), .rst_n(rst_n), .aclk(aclk), .aresetn(aresetn),
    .sample_valid(2'b0), .sample_ready(sample_ready), .sample_data(32'b0), .sample_line(4'b0),
    .sample_first(2'b0), .sample_window(4'b0),
    .replica_valid(2'b0), .replica_ready(replica_ready), .replica_data(32'b0), .replica_line(4'b0),
    .replica_first(2'b0), .replica_window(4'b0),
    .mark_erase_valid(mark_erase_valid), .mark_erase_line(), .mark_erase_start(), .mark_erase_length(),
    .mark_erase_last(), .mark_erase_checked(),
    .mark_tone_valid(mark_tone_valid), .mark_tone_line(), .mark_tone_group(), .mark_tone_flags(),
    .axi_awvalid(1'b0), .axi_awready(axi_awready), .axi_awaddr(14'b0), .axi_wvalid(1'b0),
    .axi_wready(axi_wready), .axi_wdata(32'b0), .axi_wstrb(4'b0), .axi_bvalid(axi_bvalid),
    .axi_bready(1'b0), .axi_bresp(), .axi_arvalid(1'b0), .axi_arready(axi_arready), .axi_araddr(14'b0),
    .axi_rvalid(axi_rvalid), .axi_rready(1'b0), .axi_rdata(), .axi_rresp(),
    .bist_en(1'b0), .bist_sel(3'b0), .bist_addr(11'b0), .bist_din(64'b0), .bist_bm(64'b0),
    .bist_men(1'b0), .bist_wen(1'b0), .bist_ren(1'b0), .bist_dout(bist_dout),
    .scan_mode(1'b0), .scan_en(1'b0), .scan_in(8'b0), .scan_out(scan_out)
  );

  // aclk is clk divided by two, with rising edges aligned
  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      aclk = ~aclk;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  localparam int CONTROLS = 17;
  localparam string CONTROL_NAMES [CONTROLS] = '{
    "sample_ready", "replica_ready", "mark_erase_valid", "mark_tone_valid", "axi_awready", "axi_wready",
    "axi_bvalid", "axi_arready", "axi_rvalid", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]",
    "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"};
  wire [CONTROLS-1:0] controls = {scan_out, axi_rvalid, axi_arready, axi_bvalid, axi_wready, axi_awready,
                                  mark_tone_valid, mark_erase_valid, replica_ready, sample_ready};

  localparam int MACROS = 6;
  localparam string MACRO_NAMES [MACROS] = '{"bank0", "bank1", "bank2", "bank3", "bank4", "class_table"};
  wire [MACROS-1:0] macro_bist_mode = {dut.class_table.memory.A_BIST_EN, dut.bank4.memory.A_BIST_EN,
                                       dut.bank3.memory.A_BIST_EN, dut.bank2.memory.A_BIST_EN,
                                       dut.bank1.memory.A_BIST_EN, dut.bank0.memory.A_BIST_EN};

  int errors = 0;

  // Cycle n ends with the n-th rising edge of clk, and each check is made at
  // the falling edge that follows.
  initial begin
    int first_unknown [CONTROLS];
    int unknown_cycles [CONTROLS];
    int macro_mode_cycle;

    macro_mode_cycle = -1;
    for (int cycle = 1; cycle <= RESET_CYCLES; cycle++) begin
      @(negedge clk);
      if (macro_bist_mode !== '0)
        macro_mode_cycle = -1;
      else if (macro_mode_cycle < 0)
        macro_mode_cycle = cycle;
      if (cycle == MACRO_MODE_CYCLES)
        for (int macro = 0; macro < MACROS; macro++)
          if (macro_bist_mode[macro] !== 1'b0) begin
            $display("ERROR %s: A_BIST_EN is %b after %0d cycles of clk", MACRO_NAMES[macro],
                     macro_bist_mode[macro], MACRO_MODE_CYCLES);
            errors++;
          end
    end
    if (macro_mode_cycle < 0)
      $display("macros not all in functional mode after %0d cycles", RESET_CYCLES);
    else
      $display("macros in functional mode from cycle %0d, due by cycle %0d", macro_mode_cycle, MACRO_MODE_CYCLES);
    rst_n = 1'b1;
    aresetn = 1'b1;
    $display("reset released after %0d cycles at %0.1f ns", RESET_CYCLES, $realtime);

    for (int control = 0; control < CONTROLS; control++) begin
      first_unknown[control] = -1;
      unknown_cycles[control] = 0;
    end
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      for (int control = 0; control < CONTROLS; control++)
        if ($isunknown(controls[control])) begin
          if (first_unknown[control] < 0)
            first_unknown[control] = cycle;
          unknown_cycles[control]++;
        end
      for (int macro = 0; macro < MACROS; macro++)
        if (macro_bist_mode[macro] !== 1'b0) begin
          $display("ERROR %s: A_BIST_EN is %b %0d cycles after the reset", MACRO_NAMES[macro],
                   macro_bist_mode[macro], cycle);
          errors++;
        end
      @(negedge clk);
    end

    for (int control = 0; control < CONTROLS; control++)
      if (unknown_cycles[control] > 0) begin
        $display("ERROR %s is unknown in %0d of %0d cycles after the reset, first in cycle %0d",
                 CONTROL_NAMES[control], unknown_cycles[control], CHECK_CYCLES, first_unknown[control]);
        errors++;
      end
    if (errors == 0) begin
      $display("%0d control outputs known in all %0d cycles after the reset", CONTROLS, CHECK_CYCLES);
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
