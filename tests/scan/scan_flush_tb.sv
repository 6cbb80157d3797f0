`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int  CHAINS = 20;
  localparam real SHIFT_PERIOD = 40.0;
  localparam int  MARKER = 8;
  localparam int  MAX_CYCLES = 16384;
  localparam real BALANCE_LIMIT = 3.0;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] observed [MAX_CYCLES];
  logic [31:0]       traced [CHAINS];

  scan_dut dut (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // 0011 repeating with a run of eight ones. Phase and run move with the chain, so that swapped chains fail.
  function automatic logic stimulus(int chain, int cycle);
    int start;
    start = MARKER + 2 * chain;
    if (cycle >= start && cycle < start + MARKER) begin
      return 1'b1;
    end
    return (cycle + chain) % 4 >= 2;
  endfunction

  function automatic int first_mismatch(int chain, int length, int cycles);
    for (int cycle = length; cycle < cycles; cycle++) begin
      if (observed[cycle][chain] !== stimulus(chain, cycle - length)) begin
        return cycle;
      end
    end
    return -1;
  endfunction

  initial begin
    string lengths_file;
    int    cycles;
    int    longest_traced;
    int    measured [CHAINS];
    int    failures;
    int    longest;
    real   mean;
    real   excess;

    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("SCAN FLUSH FAIL: no +lengths file");
      $finish;
    end
    $readmemh(lengths_file, traced);
    longest_traced = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (traced[chain] > longest_traced) begin
        longest_traced = traced[chain];
      end
    end

    // twice the longest traced chain, so that a chain longer than traced is still measured
    cycles = 2 * longest_traced + 8 * MARKER + 2 * CHAINS;
    if (cycles > MAX_CYCLES) begin
      cycles = MAX_CYCLES;
    end
    $display("shifting %0d cycles at %0.1f ns", cycles, SHIFT_PERIOD);

    // scan_in changes and scan_out is sampled while clk is low
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stimulus(chain, cycle);
      end
      #(SHIFT_PERIOD / 4.0);
      observed[cycle] = scan_out;
      #(SHIFT_PERIOD / 4.0);
      clk = 1'b1;
      #(SHIFT_PERIOD / 2.0);
      clk = 1'b0;
    end

    // the shortest shift length at which the whole output matches the input, marker included
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured[chain] = -1;
      for (int length = 0; length + 2 * MARKER + 2 * chain < cycles; length++) begin
        if (first_mismatch(chain, length, cycles) < 0) begin
          measured[chain] = length;
          break;
        end
      end
      if (measured[chain] == int'(traced[chain])) begin
        $display("chain %2d: %0d flops traced, shift length %0d", chain, traced[chain], measured[chain]);
      end else if (measured[chain] >= 0) begin
        $display("chain %2d: %0d flops traced, shift length %0d: FAIL", chain, traced[chain], measured[chain]);
        failures++;
      end else begin
        $display("chain %2d: %0d flops traced, pattern lost at every length, first mismatch at cycle %0d against the traced length: FAIL",
                 chain, traced[chain], first_mismatch(chain, traced[chain], cycles));
        failures++;
      end
    end

    // balance of the measured lengths, or of the traced ones where nothing passed
    mean = 0.0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (measured[chain] < 0) begin
        measured[chain] = traced[chain];
      end
      mean += real'(measured[chain]) / CHAINS;
      if (measured[chain] > longest) begin
        longest = measured[chain];
      end
    end
    excess = mean > 0.0 ? 100.0 * (real'(longest) / mean - 1.0) : 100.0;
    $display("chain length: mean %0.1f, longest %0d, %0.2f%% over the mean (limit %0.1f%%)", mean, longest, excess, BALANCE_LIMIT);
    if (excess > BALANCE_LIMIT) begin
      $display("longest chain more than %0.1f%% over the mean: FAIL", BALANCE_LIMIT);
      failures++;
    end

    if (failures > 0) begin
      $display("SCAN FLUSH FAIL: %0d failures", failures);
    end else begin
      $display("SCAN FLUSH PASS");
    end
    $finish;
  end

endmodule
