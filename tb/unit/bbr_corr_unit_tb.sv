`timescale 1ns / 1ps

module bbr_corr_unit_tb;

  parameter int N_BFLY = 1;

  localparam int SLOT_LINES = (N_BFLY == 2) ? 44 : 46;
  localparam int COLUMNS = 1024;
  localparam int LINE_CYCLES = 1028;
  localparam int STREAM_LATENCY = 12;
  localparam int STATE_NORMALIZE = 3;
  localparam int STATE_INVERSE = 4;
  localparam int STATE_FIT = 5;
  localparam int STATE_READY = 7;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.237 clk = ~clk;

  // device under test
  logic               cfg_enable;
  logic [1:0]         cfg_band;
  logic [9:0]         cfg_win_x;
  logic [31:0]        cfg_ac_min;
  logic [15:0]        cfg_pr_min;
  logic [23:0]        cfg_floor;
  logic [15:0]        cfg_step_u;
  logic [15:0]        cfg_step_v;
  logic               line_start;
  logic [15:0]        line_number;
  logic [3:0]         obs_valid;
  logic [63:0]        obs_data;
  logic               result_ready;
  logic               upd_valid;
  logic [1:0]         upd_band;
  logic signed [15:0] upd_u;
  logic signed [15:0] upd_v;
  logic               result_taken;
  logic               busy;
  logic [1:0]         cur_band;
  logic [15:0]        count_acc;
  logic [15:0]        count_rej;
  logic [31:0]        last_residual;
  logic [3:0]         cause;
  logic [15:0]        interval;
  logic [31:0]        target1;
  logic [31:0]        target2;
  logic [31:0]        target3;
  logic               bist_en;
  logic               bist_port_b;
  logic               bist_men;
  logic               bist_wen;
  logic               bist_ren;
  logic [8:0]         bist_addr;
  logic [31:0]        bist_din;
  logic [127:0]       bist_dout;

  bbr_corr #(
    .N_BFLY (N_BFLY)
  ) u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .hold          (1'b0),
    .cfg_enable    (cfg_enable),
    .cfg_band      (cfg_band),
    .cfg_win_x     (cfg_win_x),
    .cfg_ac_min    (cfg_ac_min),
    .cfg_pr_min    (cfg_pr_min),
    .cfg_floor     (cfg_floor),
    .cfg_step_u    (cfg_step_u),
    .cfg_step_v    (cfg_step_v),
    .line_start    (line_start),
    .line_number   (line_number),
    .obs_valid     (obs_valid),
    .obs_data      (obs_data),
    .result_ready  (result_ready),
    .upd_valid     (upd_valid),
    .upd_band      (upd_band),
    .upd_u         (upd_u),
    .upd_v         (upd_v),
    .result_taken  (result_taken),
    .busy          (busy),
    .cur_band      (cur_band),
    .count_acc     (count_acc),
    .count_rej     (count_rej),
    .last_residual (last_residual),
    .cause         (cause),
    .interval      (interval),
    .target1       (target1),
    .target2       (target2),
    .target3       (target3),
    .bist_en       (bist_en),
    .bist_port_b   (bist_port_b),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .bist_dout     (bist_dout)
  );

  // case files
  string       folder;
  int          gap_percent;
  bit          fast_lines;
  logic [31:0] params [22];
  logic [31:0] expect_words [1 + 9 * 16];
  logic [31:0] spectrum0 [COLUMNS];
  logic [31:0] spectrum1 [COLUMNS];
  logic [31:0] normalized [COLUMNS];
  logic [31:0] surface [COLUMNS];
  int          results;
  int          enable_first;
  int          enable_last;
  int          errors = 0;

  function automatic logic [15:0] texture(logic [31:0] x, logic [31:0] y);
    logic [31:0] h;
    h = (x * 32'h9E37_79B1) ^ (y * 32'h85EB_CA77);
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    return h[15:0];
  endfunction

  function automatic logic [15:0] pixel(int band, int x, int y);
    logic [31:0] kind;
    logic [31:0] ex;
    logic [31:0] ey;
    kind = params[7 + 3 * band];
    ex = params[8 + 3 * band];
    ey = params[9 + 3 * band];
    case (kind)
      0: return texture(x + ex, y + ey);
      1: return 16'd20000;
      2: return 16'hFFFF;
      3: return texture(x + 7919, y + 104729 + band);
      4: return texture(x + ex, y + ey)[15] ? 16'hFFFF : 16'h0000;
      default: return ((x + ex + y + ey) & 1) != 0 ? 16'hFFFF : 16'h0000;
    endcase
  endfunction

  // expected result r: taken at line, slot start line, cause, band, target, last residual,
  // counts, interval, current band
  function automatic logic [31:0] expected(int r, int field);
    return expect_words[1 + 9 * r + field];
  endfunction

  // memory contents, word k of spectrum s in macro 2s + parity(k)
  function automatic logic [31:0] memory_word(int spectrum, int index);
    logic [9:0] word;
    word = 10'(index);
    case ({spectrum[0], ^word})
      2'b00: return u_dut.g_macro[0].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word[9:1]];
      2'b01: return u_dut.g_macro[1].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word[9:1]];
      2'b10: return u_dut.g_macro[2].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word[9:1]];
      default: return u_dut.g_macro[3].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word[9:1]];
    endcase
  endfunction

  function automatic int reverse5(int value);
    int result;
    result = 0;
    for (int i = 0; i < 5; i++) begin
      result = result | (((value >> i) & 1) << (4 - i));
    end
    return result;
  endfunction

  task automatic compare_memory(string name, int spectrum, ref logic [31:0] expected [COLUMNS], input bit surface_order);
    int mismatches;
    mismatches = 0;
    for (int k = 0; k < COLUMNS; k++) begin
      int index;
      logic [31:0] actual;
      index = surface_order ? (reverse5(k / 32) * 32 + reverse5(k % 32)) : k;
      actual = memory_word(spectrum, index);
      if (actual !== expected[k]) begin
        if (mismatches < 5) begin
          $display("MISMATCH %s bin %0d: memory %08x model %08x", name, k, actual, expected[k]);
        end
        mismatches++;
      end
    end
    $display("%s: %0d of %0d words differ from the model", name, mismatches, COLUMNS);
    errors += mismatches;
  endtask

  // band streams
  int unsigned cycle = 0;
  int          queue_line [4][$];
  int unsigned queue_start [4][$];
  bit          streaming [4];
  int          stream_line [4];
  int          stream_column [4];
  int unsigned last_beat [64];

  always @(posedge clk) begin
    logic [3:0]  valid_next;
    logic [63:0] data_next;
    cycle <= cycle + 1;
    valid_next = '0;
    data_next = obs_data;
    for (int b = 0; b < 4; b++) begin
      if (!streaming[b] && queue_line[b].size() > 0 && queue_start[b][0] <= cycle) begin
        streaming[b] = 1'b1;
        stream_line[b] = queue_line[b].pop_front();
        void'(queue_start[b].pop_front());
        stream_column[b] = 0;
      end
      if (streaming[b] && (gap_percent == 0 || $urandom_range(99) >= gap_percent)) begin
        valid_next[b] = 1'b1;
        data_next[16*b +: 16] = pixel(b, stream_column[b], stream_line[b]);
        for (int r = 0; r < results; r++) begin
          if (stream_line[b] == int'(expected(r, 1)) + 31 && stream_column[b] == int'(params[0]) + 31 &&
              (b == 0 || b == int'(expected(r, 3)))) begin
            last_beat[r] = cycle;
          end
        end
        stream_column[b]++;
        if (stream_column[b] == COLUMNS) begin
          streaming[b] = 1'b0;
        end
      end
    end
    obs_valid <= valid_next;
    obs_data <= data_next;
  end

  // line sequencer: slot boundaries every SLOT_LINES lines and at the wrap of the line number,
  // result_taken with every boundary line start
  int          next_line = 0;
  int          total_lines;
  int          phase = 0;
  int unsigned last_start = 0;
  int          taken = 0;
  int          check_result = -1;
  int unsigned take_cycle;
  logic        taken_valid;
  logic [1:0]  taken_band;
  logic [31:0] taken_target;
  bit          done = 1'b0;
  int unsigned held_cycles = 0;

  function automatic bit streams_drained();
    for (int b = 0; b < 4; b++) begin
      if (queue_line[b].size() > 0) begin
        return 1'b0;
      end
      if (streaming[b] && stream_column[b] < COLUMNS - STREAM_LATENCY) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // fast lines run the line starts ahead of the streams, so that the boundary waits for the result
  always @(posedge clk) begin
    line_start <= 1'b0;
    result_taken <= 1'b0;
    if (rst_n && !done && next_line < total_lines &&
        (fast_lines ? (cycle - last_start >= 64) : (cycle - last_start >= LINE_CYCLES && streams_drained()))) begin
      bit boundary;
      boundary = (phase == 0);
      if (boundary && !result_ready) begin
        held_cycles++;
      end
      if (!boundary || result_ready) begin
        line_start <= 1'b1;
        line_number <= 16'(next_line);
        result_taken <= boundary;
        cfg_enable <= (next_line >= enable_first) && (next_line < enable_last);
        if (taken < results && next_line == int'(expected(taken, 0))) begin
          check_result = taken;
          take_cycle = cycle;
          taken_valid = upd_valid;
          taken_band = upd_band;
          taken_target = {upd_v, upd_u};
          taken++;
        end
        for (int b = 0; b < 4; b++) begin
          queue_line[b].push_back(next_line);
          queue_start[b].push_back(cycle + STREAM_LATENCY + ((gap_percent != 0) ? $urandom_range(8) : 0));
        end
        phase = (phase == SLOT_LINES - 1 || next_line % 65536 == 65535) ? 0 : phase + 1;
        last_start = cycle;
        next_line++;
        if (next_line == total_lines) begin
          done = 1'b1;
        end
      end
    end
  end

  // result check, a few cycles after the line start that took it
  always @(posedge clk) begin
    if (check_result >= 0 && cycle == take_cycle + 4) begin
      logic [31:0] target;
      int          r;
      r = check_result;
      case (expected(r, 3))
        1: target = target1;
        2: target = target2;
        default: target = target3;
      endcase
      $display("result %0d, slot at line %0d, band %0d: cause %0h target %08x last %08x count %08x interval %0d (model: cause %0h target %08x last %08x count %08x interval %0d)",
               r, expected(r, 1), expected(r, 3), cause, target, last_residual, {count_rej, count_acc}, interval,
               expected(r, 2), expected(r, 4), expected(r, 5), expected(r, 6), expected(r, 7));
      if (cause !== expected(r, 2) || target !== expected(r, 4) || last_residual !== expected(r, 5) ||
          {count_rej, count_acc} !== expected(r, 6) || interval !== expected(r, 7) || cur_band !== expected(r, 8)) begin
        $display("MISMATCH result %0d registers", r);
        errors++;
      end
      if (taken_valid !== expected(r, 2)[0] || (taken_valid && (taken_band !== expected(r, 3) || taken_target !== expected(r, 4)))) begin
        $display("MISMATCH result %0d update: valid %0b band %0d offset %08x", r, taken_valid, taken_band, taken_target);
        errors++;
      end
      check_result = -1;
    end
  end

  // cycle budget from the last captured pixel to the finished result
  int          budget_slot = 0;
  int unsigned worst_budget = 0;

  always @(posedge clk) begin
    if (u_dut.u_ctrl.state == STATE_READY && budget_slot < results &&
        last_beat[budget_slot] != 0 && cycle > last_beat[budget_slot]) begin
      int unsigned used;
      used = cycle - last_beat[budget_slot];
      $display("result %0d: %0d cycles from the last captured pixel to the result (%0.2f line times of %0d cycles)",
               budget_slot, used, real'(used) / LINE_CYCLES, LINE_CYCLES);
      if (used > worst_budget) begin
        worst_budget = used;
      end
      budget_slot++;
    end
  end

  // intermediate arrays of the first slot
  int phase_seen = 0;

  always @(posedge clk) begin
    if (phase_seen == 0 && u_dut.u_ctrl.state == STATE_NORMALIZE) begin
      compare_memory("spectrum of band 0", 0, spectrum0, 1'b0);
      compare_memory("spectrum of band b", 1, spectrum1, 1'b0);
      phase_seen = 1;
    end
    if (phase_seen == 1 && u_dut.u_ctrl.state == STATE_INVERSE) begin
      compare_memory("normalized cross power", 0, normalized, 1'b0);
      phase_seen = 2;
    end
    if (phase_seen == 2 && u_dut.u_ctrl.state == STATE_FIT) begin
      compare_memory("correlation surface", 0, surface, 1'b1);
      phase_seen = 3;
    end
  end

  // port writes must never meet on one macro
  always @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      int writers;
      writers = 0;
      if (u_dut.capture_write_valid[m / 2] && (^u_dut.capture_write_address[10 * (m / 2) +: 10]) == m[0]) begin
        writers++;
      end
      if (u_dut.seq_write_enable[m]) begin
        writers++;
      end
      if (m < 2 && u_dut.norm_write_valid && (^u_dut.norm_write_index) == m[0]) begin
        writers++;
      end
      if (writers > 1) begin
        $display("MISMATCH write collision on macro %0d at cycle %0d", m, cycle);
        errors++;
      end
    end
  end

  // macro test ports, driven on the falling edge: the macro takes a request at the next rising
  // edge, and the read data register holds the word one rising edge later
  task automatic bist_cycle(bit port_b, bit write, logic [8:0] address, logic [31:0] data);
    @(negedge clk);
    bist_port_b = port_b;
    bist_men = 1'b1;
    bist_wen = write;
    bist_ren = !write;
    bist_addr = address;
    bist_din = data;
    @(negedge clk);
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
  endtask

  task automatic bist_check(bit write_port_b, bit read_port_b, logic [8:0] address, logic [31:0] data);
    bist_cycle(write_port_b, 1'b1, address, data);
    bist_cycle(read_port_b, 1'b0, address, 32'h0000_0000);
    for (int m = 0; m < 4; m++) begin
      if (bist_dout[32*m +: 32] === data) begin
        $display("MISMATCH test port: macro %0d read data one cycle early", m);
        errors++;
      end
    end
    @(posedge clk);
    #1;
    for (int m = 0; m < 4; m++) begin
      if (bist_dout[32*m +: 32] !== data) begin
        $display("MISMATCH test port: macro %0d port %s read %08x, wrote %08x through port %s", m,
                 read_port_b ? "B" : "A", bist_dout[32*m +: 32], data, write_port_b ? "B" : "A");
        errors++;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $display("FAIL no case folder given (+case=FOLDER)");
      $finish;
    end
    if (!$value$plusargs("gaps=%d", gap_percent)) begin
      gap_percent = 0;
    end
    fast_lines = $test$plusargs("fast");
    $readmemh({folder, "/params.hex"}, params);
    $readmemh({folder, "/expect.hex"}, expect_words);
    $readmemh({folder, "/spectrum0.hex"}, spectrum0);
    $readmemh({folder, "/spectrum1.hex"}, spectrum1);
    $readmemh({folder, "/normalized.hex"}, normalized);
    $readmemh({folder, "/surface.hex"}, surface);
    total_lines = int'(params[6]);
    enable_first = int'(params[19]);
    enable_last = int'(params[20]);
    results = int'(expect_words[0]);
    if (int'(params[21]) != SLOT_LINES) begin
      $display("FAIL case made for %0d-line slots", params[21]);
      $finish;
    end

    cfg_enable = 1'b0;
    cfg_band = params[5][1:0];
    cfg_win_x = params[0][9:0];
    cfg_ac_min = params[1];
    cfg_pr_min = params[2][15:0];
    cfg_floor = params[3][23:0];
    cfg_step_u = params[4][15:0];
    cfg_step_v = params[4][31:16];
    line_start = 1'b0;
    line_number = '0;
    result_taken = 1'b0;
    obs_valid = '0;
    obs_data = '0;
    bist_en = 1'b0;
    bist_port_b = 1'b0;
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_addr = '0;
    bist_din = '0;

    repeat (16) @(posedge clk);
    rst_n = 1'b1;

    // both ports of every macro through the test ports, before the first line
    @(negedge clk);
    bist_en = 1'b1;
    bist_check(1'b0, 1'b0, 9'd3, 32'hA5C3_0F01);
    bist_check(1'b0, 1'b1, 9'd400, 32'h5A3C_F0FE);
    bist_check(1'b1, 1'b0, 9'd257, 32'h1234_5678);
    bist_check(1'b1, 1'b1, 9'd510, 32'hFEDC_BA98);
    @(negedge clk);
    bist_en = 1'b0;

    wait (done);
    repeat (50) @(posedge clk);
    if (phase_seen != 3 || budget_slot != results || taken != results) begin
      $display("MISMATCH not every result finished (%0d, %0d of %0d)", budget_slot, taken, results);
      errors++;
    end
    $display("worst budget %0d cycles (%0.2f line times), boundary line starts held %0d cycles", worst_budget,
             real'(worst_budget) / LINE_CYCLES, held_cycles);
    if (errors == 0) begin
      $display("PASS %s", folder);
    end else begin
      $display("FAIL %s: %0d errors", folder, errors);
    end
    $finish;
  end

  initial begin
    #1s;
    $display("FAIL timeout");
    $finish;
  end

endmodule
