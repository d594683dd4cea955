// Scan shift testbench

`timescale 1ns/10ps

module scan_shift_tb #(
  parameter int CHAINS = 4,
  parameter int CYCLES = 1200
);

  localparam real PERIOD = 40.0;
  localparam int ALTERNATING = 24;
  localparam int WALK = 16;
  localparam int TRAILING = 8;
  localparam int PATTERN = ALTERNATING + WALK + TRAILING;

  logic clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  int length [CHAINS];
  bit invert [CHAINS];
  logic samples [CHAINS][CYCLES];
  int failures;

  scan_shift_dut u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bit m shifted into a chain: alternating bits, then a single one whose
  // place in the walk field is the chain index, so that crossed chains show
  function automatic logic pattern_bit(int chain, int index);
    if (index < 0 || index >= PATTERN) begin
      return 1'b0;
    end
    if (index < ALTERNATING) begin
      return index[0];
    end
    return (index - ALTERNATING) == (chain % WALK);
  endfunction

  function automatic logic expected_bit(int chain, int index);
    return pattern_bit(chain, index) ^ invert[chain];
  endfunction

  // Read the traced lengths
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if ($value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        length[chain] = value;
      end else begin
        $display("scan_shift_tb: no +length%0d given", chain);
        $display("SCAN_SHIFT_TB FAIL");
        $finish;
      end
      invert[chain] = $test$plusargs($sformatf("invert%0d", chain));
      if (length[chain] + PATTERN >= CYCLES) begin
        $display("scan_shift_tb: chain %0d of %0d flops does not fit in %0d cycles", chain, length[chain], CYCLES);
        $display("SCAN_SHIFT_TB FAIL");
        $finish;
      end
    end
  end

  // Shift clock, 25 MHz
  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  // Shift with every gate open and the reset released
  initial begin
    rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    failures = 0;
    $display("scan_shift_tb: %0d chains, %0d shift cycles of %0.1f ns", CHAINS, CYCLES, PERIOD);

    // Drive bit n while the clock is low, and sample the outputs after edge n
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        samples[chain][cycle] = scan_out[chain];
      end
      #(3 * PERIOD / 4);
      if (cycle % 250 == 249) begin
        $display("scan_shift_tb: cycle %0d of %0d", cycle + 1, CYCLES);
      end
    end

    // Compare each output from its traced length on
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      int unknown;
      int latency;
      mismatches = 0;
      unknown = 0;
      // Icarus reads $isunknown of an unpacked array element as 1, so test both values
      for (int cycle = length[chain]; cycle < length[chain] + PATTERN; cycle++) begin
        if (samples[chain][cycle] !== 1'b0 && samples[chain][cycle] !== 1'b1) begin
          unknown++;
        end else if (samples[chain][cycle] !== expected_bit(chain, cycle - length[chain])) begin
          mismatches++;
        end
      end

      // Find where the whole pattern appears
      latency = -1;
      for (int start = 0; start + PATTERN <= CYCLES && latency < 0; start++) begin
        bit found;
        found = 1'b1;
        for (int index = 0; index < PATTERN && found; index++) begin
          if (samples[chain][start + index] !== expected_bit(chain, index)) begin
            found = 1'b0;
          end
        end
        if (found) begin
          latency = start;
        end
      end

      $display("scan_shift_tb: chain %0d length %0d latency %0d mismatches %0d unknown %0d",
               chain, length[chain], latency, mismatches, unknown);
      if (mismatches != 0 || unknown != 0 || latency != length[chain]) begin
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN_SHIFT_TB PASS");
    end else begin
      $display("scan_shift_tb: %0d chains failed", failures);
      $display("SCAN_SHIFT_TB FAIL");
    end
    $finish;
  end

endmodule
