`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int  CHAINS = 20;
  localparam real SHIFT_PERIOD = 40.0;
  localparam real CAPTURE_PERIOD = 8.474;
  localparam int  MARKER = 8;
  localparam int  MAX_CYCLES = 16384;
  localparam int  MAX_CAPTURES = 64;
  localparam real BALANCE_LIMIT = 3.0;

  logic              clk = 1'b0;
  logic              test_mode = 1'b0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] observed [MAX_CYCLES];
  logic [31:0]       traced [CHAINS];
  int                cycle = 0;

  scan_dut dut (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // 0011 repeating with a run of eight ones. Phase and run move with the chain, so that swapped chains fail.
  function automatic logic stimulus(int chain, int count);
    int start;
    start = MARKER + 2 * chain;
    if (count >= start && count < start + MARKER) begin
      return 1'b1;
    end
    return (count + chain) % 4 >= 2;
  endfunction

  function automatic int first_mismatch(int chain, int length, int cycles);
    for (int count = length; count < cycles; count++) begin
      if (observed[count][chain] !== stimulus(chain, count - length)) begin
        return count;
      end
    end
    return -1;
  endfunction

  // scan_in changes and scan_out is sampled while clk is low
  task automatic shift(input logic [CHAINS-1:0] data);
    scan_in = data;
    sent[cycle] = data;
    #(SHIFT_PERIOD / 4.0);
    observed[cycle] = scan_out;
    #(SHIFT_PERIOD / 4.0);
    clk = 1'b1;
    #(SHIFT_PERIOD / 2.0);
    clk = 1'b0;
    cycle++;
  endtask

  logic [31:0] noise = 32'h2545_f491;

  function automatic logic [CHAINS-1:0] next_noise();
    noise ^= noise << 13;
    noise ^= noise >> 17;
    noise ^= noise << 5;
    return noise[CHAINS-1:0];
  endfunction

  // bit held by flop i of a chain (0 next to scan_in) after a load that ended before cycle load_end
  int load_end;

  function automatic logic loaded(int chain, int flop);
    return sent[load_end - 1 - flop][chain];
  endfunction

  // every bit that leaves a chain after its traced length is the bit that entered that many cycles before
  function automatic int compare_stream(int to, output int compared);
    int wrong;
    wrong = 0;
    compared = 0;
    for (int count = 0; count < to; count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (count >= int'(traced[chain])) begin
          compared++;
          if (observed[count][chain] !== sent[count - traced[chain]][chain]) begin
            if (wrong < 10) begin
              $display("mismatch: chain %0d shift cycle %0d gave %b, expected %b", chain, count,
                       observed[count][chain], sent[count - traced[chain]][chain]);
            end
            wrong++;
          end
        end
      end
    end
    return wrong;
  endfunction

  int capture_fields [MAX_CAPTURES][10];
  int captures = 0;

  // scan_en at 0 from lead before the capture edge until hold after it, as the tester drives it
  real scan_en_lead;
  real scan_en_hold;

  initial begin
    string lengths_file;
    string capture_file;
    int    file;
    int    cycles;
    int    longest_traced;
    int    measured [CHAINS];
    int    failures;
    int    longest;
    int    compared;
    int    wrong;
    int    unload_start;
    int    differ_hold;
    int    differ_shift;
    real   mean;
    real   excess;
    real   capture_edge;

    $display("zero-delay simulation: cells from their Liberty functions, no timing");
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("SCAN FLUSH FAIL: no +lengths file");
      $finish;
    end
    if (!$value$plusargs("scan_en_lead=%f", scan_en_lead) || !$value$plusargs("scan_en_hold=%f", scan_en_hold)) begin
      $display("SCAN FLUSH FAIL: no +scan_en_lead or +scan_en_hold time");
      $finish;
    end else if (scan_en_lead <= 0.0 || scan_en_hold < 0.0) begin
      $display("SCAN FLUSH FAIL: scan_en lead %0.3f ns and hold %0.3f ns out of range", scan_en_lead, scan_en_hold);
      $finish;
    end
    $readmemh(lengths_file, traced);
    longest_traced = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (traced[chain] > longest_traced) begin
        longest_traced = traced[chain];
      end
    end

    if ($value$plusargs("capture=%s", capture_file)) begin
      file = $fopen(capture_file, "r");
      if (file == 0) begin
        $display("SCAN FLUSH FAIL: %s not readable", capture_file);
        $finish;
      end
      while (captures < MAX_CAPTURES && $fscanf(file, "%d %d %d %d %d %d %d %d %d %d",
             capture_fields[captures][0], capture_fields[captures][1], capture_fields[captures][2],
             capture_fields[captures][3], capture_fields[captures][4], capture_fields[captures][5],
             capture_fields[captures][6], capture_fields[captures][7], capture_fields[captures][8],
             capture_fields[captures][9]) == 10) begin
        captures++;
      end
      $fclose(file);
    end

    failures = 0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(SHIFT_PERIOD / 2.0);

    // flush: twice the longest traced chain, so that a chain longer than traced is still measured
    cycles = 2 * longest_traced + 8 * MARKER + 2 * CHAINS;
    if (3 * cycles > MAX_CYCLES) begin
      cycles = MAX_CYCLES / 3;
    end
    $display("shifting %0d cycles at %0.1f ns", cycles, SHIFT_PERIOD);
    for (int count = 0; count < cycles; count++) begin
      logic [CHAINS-1:0] data;
      for (int chain = 0; chain < CHAINS; chain++) begin
        data[chain] = stimulus(chain, count);
      end
      shift(data);
    end

    // the shortest shift length at which the whole output matches the input, marker included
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

    // pseudo-random load; every bit out is the flush or the load delayed by the traced length
    for (int count = 0; count < longest_traced + MARKER; count++) begin
      shift(next_noise());
    end
    load_end = cycle;
    wrong = compare_stream(load_end, compared);
    $display("flush and random load: %0d and %0d shift cycles, %0d bits compared, %0d wrong", cycles,
             load_end - cycles, compared, wrong);
    if (wrong > 0 || compared == 0) begin
      failures++;
    end

    // one capture pulse at the capture period; the shift edges on either side are at least as far from the
    // scan_en changes
    capture_edge = $realtime + (scan_en_lead > SHIFT_PERIOD / 2.0 ? scan_en_lead : SHIFT_PERIOD / 2.0);
    #(capture_edge - scan_en_lead - $realtime);
    scan_en = 1'b0;
    #(scan_en_lead);
    clk = 1'b1;
    fork
      begin
        #(CAPTURE_PERIOD / 2.0);
        clk = 1'b0;
      end
      begin
        #(scan_en_hold);
        scan_en = 1'b1;
      end
    join
    if (scan_en_lead > SHIFT_PERIOD / 2.0) begin
      #(scan_en_lead - SHIFT_PERIOD / 2.0);
    end
    $display("capture: one pulse of %0.3f ns high in a %0.3f ns cycle at %0.1f ns, scan_en at 0 from %0.3f ns before to %0.3f ns after",
             CAPTURE_PERIOD / 2.0, CAPTURE_PERIOD, capture_edge, scan_en_lead, scan_en_hold);

    // unload with a new random load behind it
    unload_start = cycle;
    for (int count = 0; count < longest_traced + 8 * MARKER; count++) begin
      shift(next_noise());
    end
    wrong = 0;
    compared = 0;
    for (int count = unload_start; count < cycle; count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (count - unload_start >= int'(traced[chain])) begin
          compared++;
          if (observed[count][chain] !== sent[count - traced[chain]][chain]) begin
            if (wrong < 10) begin
              $display("mismatch: chain %0d unload cycle %0d gave %b, expected %b", chain, count - unload_start,
                       observed[count][chain], sent[count - traced[chain]][chain]);
            end
            wrong++;
          end
        end
      end
    end
    $display("unload: %0d shift cycles, %0d bits of the next load compared, %0d wrong", cycle - unload_start, compared, wrong);
    if (wrong > 0) begin
      failures++;
    end

    // captured bits predicted from the loaded state
    differ_hold = 0;
    differ_shift = 0;
    for (int i = 0; i < captures; i++) begin
      int   chain;
      int   flop;
      logic first;
      logic second;
      logic predicted;
      logic seen;
      chain = capture_fields[i][0];
      flop = capture_fields[i][1];
      first = loaded(capture_fields[i][3], capture_fields[i][4]) ^ capture_fields[i][5][0];
      second = capture_fields[i][6] < 0 ? 1'b0 : loaded(capture_fields[i][6], capture_fields[i][7]) ^ capture_fields[i][8][0];
      case (capture_fields[i][2])
        0: predicted = first;
        1: predicted = first & second;
        2: predicted = first | second;
        default: predicted = first ^ second;
      endcase
      predicted ^= capture_fields[i][9][0];
      seen = observed[unload_start + traced[chain] - 1 - flop][chain];
      differ_hold += predicted != loaded(chain, flop);
      differ_shift += flop > 0 && predicted != loaded(chain, flop - 1);
      if (seen === predicted) begin
        $display("captured: chain %2d flop %4d loaded %b, predicted %b, unloaded %b", chain, flop,
                 loaded(chain, flop), predicted, seen);
      end else begin
        $display("captured: chain %2d flop %4d loaded %b, predicted %b, unloaded %b: FAIL", chain, flop,
                 loaded(chain, flop), predicted, seen);
        failures++;
      end
    end
    $display("capture: %0d registers predicted, %0d differ from a hold and %0d from a shift", captures, differ_hold,
             differ_shift);
    if (captures == 0 || differ_hold == 0 || differ_shift == 0) begin
      $display("capture not shown: FAIL");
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
