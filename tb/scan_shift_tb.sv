// Scan shift test of the stitched netlist: a pattern through every chain
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 512;
  localparam real PERIOD_NS = 40.0;

  logic clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;
  wire  [63:0] bist_dout;

  // Test mode: one clock on both clock pins, resets held inactive, every
  // functional input low.
`ifdef IMPULSE_DETECTOR_H16
  impulse_detector_h16 dut (
`else
  impulse_detector dut (
`endif
    .clk(clk), .rst_n(1'b1), .aclk(clk), .aresetn(1'b1),
    .sample_valid(2'b0), .sample_ready(), .sample_data(32'b0), .sample_line(4'b0),
    .sample_first(2'b0), .sample_window(4'b0),
    .replica_valid(2'b0), .replica_ready(), .replica_data(32'b0), .replica_line(4'b0),
    .replica_first(2'b0), .replica_window(4'b0),
    .mark_erase_valid(), .mark_erase_line(), .mark_erase_start(), .mark_erase_length(),
    .mark_erase_last(), .mark_erase_checked(),
    .mark_tone_valid(), .mark_tone_line(), .mark_tone_group(), .mark_tone_flags(),
    .axi_awvalid(1'b0), .axi_awready(), .axi_awaddr(14'b0), .axi_wvalid(1'b0), .axi_wready(),
    .axi_wdata(32'b0), .axi_wstrb(4'b0), .axi_bvalid(), .axi_bready(1'b0), .axi_bresp(),
    .axi_arvalid(1'b0), .axi_arready(), .axi_araddr(14'b0), .axi_rvalid(), .axi_rready(1'b0),
    .axi_rdata(), .axi_rresp(),
    .bist_en(1'b0), .bist_sel(3'b0), .bist_addr(11'b0), .bist_din(64'b0), .bist_bm(64'b0),
    .bist_men(1'b0), .bist_wen(1'b0), .bist_ren(1'b0), .bist_dout(bist_dout),
    .scan_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  int length [CHAINS];
  bit pattern [CHAINS][];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  initial begin
    int chains;
    int cycles;
    int errors;
    int unsigned state;

    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $error("the chain count is not given as +chains=%0d", CHAINS);
      $finish;
    end
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $error("no length for chain %0d", chain);
        $finish;
      end
      if (length[chain] + PATTERN_BITS > cycles)
        cycles = length[chain] + PATTERN_BITS;
    end

    // one pseudo-random sequence a chain, from a 32-bit xorshift
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      state = 32'h9E3779B9 * (chain + 1);
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][bit_index] = state[7];
      end
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    // At each falling edge the output shows the state after 'cycle' shifts,
    // so bit 'cycle - length' of the pattern is due there. The next bit is
    // then driven.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int due;
        due = cycle - length[chain];
        if (due >= 0 && due < PATTERN_BITS && scan_out[chain] !== pattern[chain][due]) begin
          if (mismatches[chain] == 0)
            first_mismatch[chain] = due;
          mismatches[chain]++;
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("chain %0d: %0d bits out after %0d shifts, all correct", chain, PATTERN_BITS, length[chain]);
      end else begin
        $display("chain %0d: %0d of %0d bits wrong after %0d shifts, first at bit %0d", chain,
                 mismatches[chain], PATTERN_BITS, length[chain], first_mismatch[chain]);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end else begin
      $error("SCAN FAIL: %0d of %0d chains", errors, CHAINS);
    end
    $finish;
  end

endmodule
