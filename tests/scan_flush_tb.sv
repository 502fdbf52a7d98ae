`timescale 1ns / 1ps

module scan_flush_tb;

  import scan_flush_chains::*;

  localparam real SHIFT_PERIOD = 10.0;
  localparam int EXTRA_BITS = 16;
  localparam int REPORTED_MISMATCHES = 5;

  logic             shift_clk;
  logic             scan_en;
  logic [WIDTH-1:0] scan_in;
  logic [WIDTH-1:0] scan_out;

  scan_flush_dut dut (.*);

  initial begin
    shift_clk = 1'b0;
    forever #(SHIFT_PERIOD / 2) shift_clk = ~shift_clk;
  end

  // PATTERNS
  // Each chain gets its own 16-bit LFSR sequence, so a chain that is longer or
  // shorter than traced, or fed from another chain, cannot match by accident.
  bit pattern [WIDTH][];
  int max_length;

  initial begin
    logic [15:0] lfsr;
    max_length = 0;
    for (int chain = 0; chain < WIDTH; chain++) begin
      pattern[chain] = new[LENGTH[chain] + EXTRA_BITS];
      lfsr = 16'hace1 ^ (16'(chain) * 16'h9e37);
      if (lfsr == 16'd0) lfsr = 16'h0001;
      for (int k = 0; k < pattern[chain].size(); k++) begin
        pattern[chain][k] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
      if (LENGTH[chain] > max_length) max_length = LENGTH[chain];
    end
  end

  // SHIFT AND COMPARE
  // Bit k enters before edge k and leaves after edge k + LENGTH - 1, where it is
  // sampled at the falling edge.
  int mismatches [WIDTH];
  int compared [WIDTH];
  int failures;
  int cycles;

  initial begin
    // Shifting flops drive the macros' enables and addresses at random, so
    // the macro models' collision checks are left out of the flush.
    $assertoff(0, dut);
    scan_en = 1'b1;
    scan_in = '0;
    failures = 0;
    #1;
    cycles = 2 * max_length + EXTRA_BITS;
    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      for (int chain = 0; chain < WIDTH; chain++) begin
        scan_in[chain] = (edge_index < pattern[chain].size()) ? pattern[chain][edge_index] : 1'b0;
      end
      @(posedge shift_clk);
      @(negedge shift_clk);
      for (int chain = 0; chain < WIDTH; chain++) begin
        int k;
        logic expected;
        k = edge_index - LENGTH[chain] + 1;
        if (k < 0 || k >= pattern[chain].size()) continue;
        expected = pattern[chain][k] ^ INVERT[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= REPORTED_MISMATCHES) begin
            $error("scan_flush: chain %0d bit %0d: scan_out %b, expected %b", chain, k, scan_out[chain], expected);
          end
        end
      end
    end

    // SUMMARY
    for (int chain = 0; chain < WIDTH; chain++) begin
      $display("scan_flush: chain %0d, %0d flops, %s output, %0d of %0d bits wrong", chain, LENGTH[chain],
        INVERT[chain] ? "inverted" : "true", mismatches[chain], compared[chain]);
      if (mismatches[chain] != 0 || compared[chain] != pattern[chain].size()) failures++;
    end
    if (failures == 0) begin
      $display("scan_flush: PASS, %0d chains flushed with %0d bits each beyond their length", WIDTH, EXTRA_BITS);
      $finish;
    end
    $fatal(1, "scan_flush: FAIL, %0d of %0d chains wrong", failures, WIDTH);
  end

endmodule
