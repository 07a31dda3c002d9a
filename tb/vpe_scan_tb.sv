`timescale 1ns / 1ps

module vpe_scan_tb;

  `include "scan_chains.svh"

  localparam int PATTERN_BITS = 48;
  localparam int CYCLES = LONGEST + PATTERN_BITS;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // functional inputs are left open, since shift selects the scan input of every flop
`ifdef SCAN_TOP
  vpe_top dut (
    .clk_core   (clk),
    .rst_core_n (1'b1),
    .clk_reg    (clk),
    .rst_reg_n  (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  vpe_lane dut (
    .clk_core   (clk),
    .rst_core_n (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // walking one, alternating bits, then the chain number
  function automatic logic pattern(int chain, int bit_index);
    if (bit_index == 9)
      return 1'b1;
    if (bit_index >= 18 && bit_index < 34)
      return bit_index[0];
    if (bit_index >= 34 && bit_index < 42)
      return chain[41 - bit_index];
    return 1'b0;
  endfunction

  int mismatches [CHAINS];
  int early [CHAINS];
  int first_cycle [CHAINS];

  initial begin
    int failed;
    int shortest;
    logic expected;

    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      early[chain] = 0;
      first_cycle[chain] = 0;
    end

    // shift
    // Inputs change with the clock low. Outputs are read 4 ns after the rising edge, once the flops have
    // switched after their 1 ns delay in the simulation copy.
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern(chain, cycle);
      #5 clk = 1'b1;
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        int bit_index;
        length = LENGTHS[16 * chain +: 16];
        bit_index = cycle - length + 1;
        if (bit_index < 1) begin
          if (scan_out[chain] !== 1'bx) begin
            early[chain]++;
            if (first_cycle[chain] == 0)
              first_cycle[chain] = cycle;
          end
        end else begin
          expected = pattern(chain, bit_index) ^ INVERTS[chain];
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_cycle[chain] == 0)
              first_cycle[chain] = cycle;
          end
        end
      end
      #1 clk = 1'b0;
    end

    // results
    failed = 0;
    shortest = LONGEST;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      length = LENGTHS[16 * chain +: 16];
      if (length < shortest)
        shortest = length;
      if (mismatches[chain] != 0 || early[chain] != 0) begin
        failed++;
        $display("chain %0d: %0d flops, inverting %0d, %0d wrong bits and %0d known before the flush, first at cycle %0d",
                 chain, length, INVERTS[chain], mismatches[chain], early[chain], first_cycle[chain]);
      end else begin
        $display("chain %0d: %0d flops, inverting %0d, pass", chain, length, INVERTS[chain]);
      end
    end
    if (failed == 0)
      $display("SCAN PASS %s: %0d chains of %0d to %0d flops, %0d flops, %0d shift cycles",
               LEVEL, CHAINS, shortest, LONGEST, FLOPS, CYCLES);
    else
      $display("SCAN FAIL %s: %0d of %0d chains wrong, chains of %0d to %0d flops, %0d shift cycles",
               LEVEL, failed, CHAINS, shortest, LONGEST, CYCLES);
    $finish;
  end

endmodule
