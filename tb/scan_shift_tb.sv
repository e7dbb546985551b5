// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 1;
  parameter int CYCLES = 2;
  parameter real HALF_PERIOD = 10.0;

  logic              clk = 1'b0;
  logic              scan_enable = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  scan_shift_dut dut (
    .clk        (clk),
    .scan_enable(scan_enable),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int unsigned       length [CHAINS];
  bit                inverted [CHAINS];
  logic [31:0]       pattern [CHAINS];
  logic [CYCLES-1:0] sent [CHAINS];
  int unsigned       compared [CHAINS];
  int unsigned       mismatches [CHAINS];
  int unsigned       unknowns [CHAINS];

  // Step a 32-bit xorshift generator
  function automatic logic [31:0] next_pattern(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  task automatic read_chains();
    string path;
    int    file;
    int    index;
    int    flops;
    int    parity;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan_shift: FAIL, no +chains= table");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan_shift: FAIL, cannot open %s", path);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d %d %d\n", index, flops, parity) != 3 || index != chain) begin
        $display("scan_shift: FAIL, unparsed chain table %s at chain %0d", path, chain);
        $finish;
      end
      length[chain] = flops;
      inverted[chain] = parity[0];
    end
    $fclose(file);
  endtask

  // Check one scan output against the bit loaded length cycles earlier
  task automatic check(input int chain, input int cycle);
    logic expected;
    if (cycle + 1 < length[chain])
      return;
    expected = sent[chain][cycle + 1 - length[chain]] ^ inverted[chain];
    compared[chain]++;
    if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
      if (unknowns[chain] + mismatches[chain] == 0)
        $display("scan_shift: chain %0d FAIL at cycle %0d, scan_out is %b", chain, cycle, scan_out[chain]);
      unknowns[chain]++;
    end
    else if (scan_out[chain] !== expected) begin
      if (unknowns[chain] + mismatches[chain] == 0)
        $display("scan_shift: chain %0d FAIL at cycle %0d, scan_out is %b, expected %b",
                 chain, cycle, scan_out[chain], expected);
      mismatches[chain]++;
    end
  endtask

  initial begin
    int failed;
    read_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      // Seed with an odd multiple, which is never zero
      pattern[chain] = 32'h9e3779b9 * (chain + 1);
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
    end
    $display("scan_shift: shifting %0d cycles through %0d chains", CYCLES, CHAINS);
    $fflush();

    // Load one bit per chain, clock, then sample before the falling edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain] = next_pattern(pattern[chain]);
        sent[chain][cycle] = pattern[chain][0];
        scan_in[chain] = pattern[chain][0];
      end
      #(HALF_PERIOD);
      clk = 1'b1;
      #(HALF_PERIOD);
      for (int chain = 0; chain < CHAINS; chain++)
        check(chain, cycle);
      clk = 1'b0;
      if ((cycle + 1) % 100 == 0) begin
        $display("scan_shift: cycle %0d of %0d", cycle + 1, CYCLES);
        $fflush();
      end
    end

    // Report every chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (compared[chain] == 0 || mismatches[chain] != 0 || unknowns[chain] != 0)
        failed++;
      $display("scan_shift: chain %0d %0d flops %0d bits %0d mismatches %0d unknown %s", chain, length[chain],
               compared[chain], mismatches[chain], unknowns[chain],
               (compared[chain] != 0 && mismatches[chain] == 0 && unknowns[chain] == 0) ? "PASS" : "FAIL");
    end
    if (failed == 0)
      $display("scan_shift: PASS, %0d chains", CHAINS);
    else
      $display("scan_shift: FAIL, %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
