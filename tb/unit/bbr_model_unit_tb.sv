module bbr_model_unit_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD = 8.474;
  localparam int  COLUMNS = 1024;
  localparam int  SLOT_LINES = 46;
  localparam int  PIPELINE = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    forever begin
      #(CLK_PERIOD / 2.0);
      clk = ~clk;
    end
  end

  logic             hold = 1'b0;
  logic             run = 1'b0;
  logic             push = 1'b0;
  logic [1:0]       push_band = '0;
  logic [15:0]      push_line = '0;
  logic [31:0]      push_u0 = '0;
  logic [31:0]      push_v0 = '0;
  logic [31:0]      push_du = '0;
  logic [31:0]      push_dv = '0;
  logic [15:0]      level;
  logic             mdl_valid;
  logic [1:0]       mdl_band;
  logic [3:0]       mdl_index;
  logic [31:0]      mdl_data;
  logic [3:0]       line_ready = '0;
  logic [3:0]       obs_valid = '0;
  logic             line_go;
  logic [15:0]      line_number;
  logic [3:0]       band_line_go;
  logic [3:0]       band_ofs_valid;
  logic [3:0][1:0]  band_ofs_band;
  logic [3:0][15:0] band_ofs_u;
  logic [3:0][15:0] band_ofs_v;
  logic             result_ready = 1'b1;
  logic             upd_valid = 1'b0;
  logic [1:0]       upd_band = '0;
  logic [15:0]      upd_u = '0;
  logic [15:0]      upd_v = '0;
  logic             result_taken;

  bbr_model u_model (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .hold           (hold),
    .run            (run),
    .push           (push),
    .push_band      (push_band),
    .push_line      (push_line),
    .push_u0        (push_u0),
    .push_v0        (push_v0),
    .push_du        (push_du),
    .push_dv        (push_dv),
    .level          (level),
    .mdl_valid      (mdl_valid),
    .mdl_band       (mdl_band),
    .mdl_index      (mdl_index),
    .mdl_data       (mdl_data),
    .line_ready     (line_ready),
    .obs_valid      (obs_valid),
    .line_go        (line_go),
    .line_number    (line_number),
    .band_line_go   (band_line_go),
    .band_ofs_valid (band_ofs_valid),
    .band_ofs_band  (band_ofs_band),
    .band_ofs_u     (band_ofs_u),
    .band_ofs_v     (band_ofs_v),
    .result_ready   (result_ready),
    .upd_valid      (upd_valid),
    .upd_band       (upd_band),
    .upd_u          (upd_u),
    .upd_v          (upd_v),
    .result_taken   (result_taken)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 40) begin
        $display("FAIL %0t: %s", $realtime, what);
      end
    end
  endtask

  // reference: (x1 - x0) << 8 over n, toward zero, saturated to signed 32 bits
  function automatic logic [31:0] increment(input logic [31:0] x0, input logic [31:0] x1, input logic [15:0] n);
    longint dividend;
    longint quotient;
    dividend = (longint'($signed(x1)) - longint'($signed(x0))) * 256;
    quotient = dividend / longint'({48'd0, n});
    if (quotient > 64'sd2147483647) begin
      quotient = 64'sd2147483647;
    end else if (quotient < -64'sd2147483648) begin
      quotient = -64'sd2147483648;
    end
    return quotient[31:0];
  endfunction

  typedef struct {
    logic [15:0] line;
    logic [31:0] u0;
    logic [31:0] v0;
    logic [31:0] du;
    logic [31:0] dv;
  } sample_t;

  sample_t samples [4][$];
  int      consumed [4];

  function automatic logic [31:0] expected_word(input sample_t first, input sample_t second, input int index);
    case (index)
      0: return first.u0;
      1: return first.v0;
      2: return first.du;
      3: return first.dv;
      4: return increment(first.u0, second.u0, second.line - first.line);
      5: return increment(first.v0, second.v0, second.line - first.line);
      6: return increment(first.du, second.du, second.line - first.line);
      7: return increment(first.dv, second.dv, second.line - first.line);
      default: return {second.line - 16'd1, first.line};
    endcase
  endfunction

  // bands: each takes its words into a shadow slot and checks them when word 8 commits it
  logic [31:0] staging [4][9];
  logic [8:0]  staged [4];
  bit          shadow_present [4];
  logic [15:0] shadow_first [4];
  logic [15:0] shadow_last [4];
  bit          active_valid [4];
  logic [15:0] active_first [4];
  logic [15:0] active_last [4];
  int          segments [4];
  int          overwrites;

  always @(posedge clk) begin
    if (rst_n && mdl_valid) begin
      int b;
      b = mdl_band;
      if (shadow_present[b]) begin
        overwrites++;
        $display("FAIL %0t: band %0d shadow slot written while occupied", $realtime, b);
      end
      staging[b][mdl_index] = mdl_data;
      staged[b][mdl_index]  = 1'b1;
      if (mdl_index == 4'd8) begin
        check(staged[b] == 9'h1FF, $sformatf("band %0d got all nine words", b));
        if (consumed[b] + 1 < samples[b].size()) begin
          for (int k = 0; k < 9; k++) begin
            logic [31:0] expected;
            expected = expected_word(samples[b][consumed[b]], samples[b][consumed[b] + 1], k);
            check(staging[b][k] == expected, $sformatf("band %0d segment %0d word %0d: 0x%08h, expected 0x%08h", b,
                                                       consumed[b], k, staging[b][k], expected));
          end
        end else begin
          check(1'b0, $sformatf("band %0d segment without samples", b));
        end
        consumed[b]++;
        segments[b]++;
        staged[b]         = '0;
        shadow_present[b] = 1'b1;
        shadow_first[b]   = mdl_data[15:0];
        shadow_last[b]    = mdl_data[31:16];
      end
    end
  end

  // band line control: a line starts once the previous one has produced its pixels, takes the shadow segment
  // when it is the segment's first line, and its pixels leave a few cycles later, with random stalls
  int  next_line [4];
  bit  outstanding [4];
  int  remaining [4];
  int  stall_percent = 0;
  bit  emitted [4][PIPELINE];
  int  uncovered;
  int  early_go;
  int  line_ready_history;

  function automatic bit covered(input int b, input int line);
    return (active_valid[b] && line >= active_first[b] && line <= active_last[b])
           || (shadow_present[b] && shadow_first[b] == line[15:0]);
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_ready <= '0;
      obs_valid  <= '0;
      for (int b = 0; b < 4; b++) begin
        next_line[b]   = 0;
        outstanding[b] = 1'b0;
        remaining[b]   = 0;
        for (int k = 0; k < PIPELINE; k++) begin
          emitted[b][k] = 1'b0;
        end
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        bit pixel;
        if (line_go) begin
          if (outstanding[b]) begin
            early_go++;
          end
          outstanding[b] = 1'b1;
        end
        if (outstanding[b] && remaining[b] == 0) begin
          if (shadow_present[b] && shadow_first[b] == next_line[b][15:0]) begin
            active_valid[b]   = 1'b1;
            active_first[b]   = shadow_first[b];
            active_last[b]    = shadow_last[b];
            shadow_present[b] = 1'b0;
          end
          if (!(active_valid[b] && next_line[b] >= active_first[b] && next_line[b] <= active_last[b])) begin
            uncovered++;
            $display("FAIL %0t: band %0d line %0d started without a segment", $realtime, b, next_line[b]);
          end
          outstanding[b] = 1'b0;
          remaining[b]   = COLUMNS;
          next_line[b]++;
        end
        pixel = remaining[b] > 0 && $urandom_range(0, 99) >= stall_percent;
        if (pixel) begin
          remaining[b]--;
        end
        obs_valid[b] <= emitted[b][PIPELINE-1];
        for (int k = PIPELINE - 1; k > 0; k--) begin
          emitted[b][k] = emitted[b][k-1];
        end
        emitted[b][0] = pixel;
        line_ready[b] <= !outstanding[b] && covered(b, next_line[b]);
      end
    end
  end

  // line_go only after all four bands were ready two cycles before (the sequencer samples through a register)
  logic [3:0] ready_q1;
  logic [3:0] ready_q2;
  int         go_spacing;
  int         last_go;
  int         cycle;
  int         lines_started;

  always @(posedge clk) begin
    cycle++;
    ready_q2 <= ready_q1;
    ready_q1 <= line_ready;
    if (rst_n && line_go) begin
      check(ready_q1 == 4'hF, "line_go with every band ready");
      check(line_number == 16'(lines_started), $sformatf("line_number %0d for line %0d", line_number, lines_started));
      if (lines_started > 0) begin
        check(cycle - last_go >= 7, $sformatf("line_go spacing %0d cycles", cycle - last_go));
      end
      last_go = cycle;
      lines_started++;
    end
  end

  // correlator: a result waits at every slot boundary; the sequencer takes it with the boundary's line_go
  bit  result_pending;
  int  results_taken;
  int  updates_sent;

  always @(posedge clk) begin
    if (rst_n) begin
      bit boundary;
      boundary = line_go && (line_number % SLOT_LINES) == 0;
      check(band_line_go == {4{line_go}}, $sformatf("partition copies of line_go %b", band_line_go));
      if (line_go || result_taken || band_ofs_valid != 4'd0) begin
        check(result_taken == boundary, $sformatf("result_taken %0b at line %0d", result_taken, line_number));
        check(line_go || band_ofs_valid == 4'd0, "ofs_valid only with line_go");
      end
      if (line_go) begin
        check(!boundary || result_ready, "boundary line waits for the result");
        check(band_ofs_valid == {4{boundary && upd_valid}}, $sformatf("ofs_valid %b only with an update at a boundary", band_ofs_valid));
        if (boundary && upd_valid) begin
          for (int b = 0; b < 4; b++) begin
            check(band_ofs_band[b] == upd_band && band_ofs_u[b] == upd_u && band_ofs_v[b] == upd_v,
              $sformatf("offset to band %0d carries the update", b));
          end
          updates_sent++;
        end
      end
      if (result_taken) begin
        results_taken++;
        result_ready <= 1'b0;
        upd_valid    <= 1'b0;
        result_pending = 1'b1;
      end else if (result_pending && $urandom_range(0, 2000) == 0) begin
        result_ready <= 1'b1;
        upd_valid    <= $urandom_range(0, 1);
        upd_band     <= 2'($urandom_range(1, 3));
        upd_u        <= 16'($urandom);
        upd_v        <= 16'($urandom);
        result_pending = 1'b0;
      end
    end
  end

  task automatic reset_all();
    rst_n = 1'b0;
    run   = 1'b0;
    hold  = 1'b0;
    push  = 1'b0;
    for (int b = 0; b < 4; b++) begin
      samples[b].delete();
      consumed[b]       = 0;
      segments[b]       = 0;
      staged[b]         = '0;
      shadow_present[b] = 1'b0;
      active_valid[b]   = 1'b0;
    end
    overwrites     = 0;
    uncovered      = 0;
    early_go       = 0;
    lines_started  = 0;
    results_taken  = 0;
    updates_sent   = 0;
    result_pending = 1'b0;
    result_ready   = 1'b1;
    upd_valid      = 1'b0;
    repeat (3) @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    @(posedge clk);
    #1.0;
  endtask

  task automatic push_sample(input int b, input sample_t sample);
    samples[b].push_back(sample);
    push      = 1'b1;
    push_band = 2'(b);
    push_line = sample.line;
    push_u0   = sample.u0;
    push_v0   = sample.v0;
    push_du   = sample.du;
    push_dv   = sample.dv;
    @(posedge clk);
    #1.0;
    push = 1'b0;
  endtask

  function automatic logic [31:0] pick_value();
    case ($urandom_range(0, 9))
      0: return 32'h7FFF_FFFF;
      1: return 32'h8000_0000;
      2: return 32'h0;
      3: return 32'hFFFF_FFFF;
      4: return 32'($urandom_range(0, 255));
      5: return -32'($urandom_range(0, 255));
      default: return $urandom;
    endcase
  endfunction

  function automatic logic [15:0] pick_span();
    case ($urandom_range(0, 7))
      0: return 16'd1;
      1: return 16'd2;
      2: return 16'hFFFF;
      3: return 16'd256;
      4: return 16'($urandom_range(1, 16));
      default: return 16'($urandom_range(1, 65535));
    endcase
  endfunction

  // first segment of every band against exact integer arithmetic, with wrap of the line numbers
  task automatic test_arithmetic(input int rounds);
    for (int r = 0; r < rounds; r++) begin
      reset_all();
      for (int b = 0; b < 4; b++) begin
        sample_t first;
        sample_t second;
        first  = '{16'($urandom), pick_value(), pick_value(), pick_value(), pick_value()};
        second = '{first.line + pick_span(), pick_value(), pick_value(), pick_value(), pick_value()};
        push_sample(b, first);
        push_sample(b, second);
      end
      repeat (4 * 200) @(posedge clk);
      for (int b = 0; b < 4; b++) begin
        check(segments[b] == 1, $sformatf("round %0d band %0d: %0d segments", r, b, segments[b]));
      end
      check(level == 16'h1111, $sformatf("levels after one segment each: %04h", level));
    end
  endtask

  // queue depth and full queues
  task automatic test_queue();
    sample_t sample;
    reset_all();
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 5; k++) begin
        sample = '{16'(10 * k), 32'(k), 32'(k), 32'(k), 32'(k)};
        push_sample(b, sample);
        if (k == 4) begin
          void'(samples[b].pop_back());
        end
      end
    end
    repeat (4 * 200) @(posedge clk);
    check(level == 16'h3333, $sformatf("full queues keep four and give one segment each: %04h", level));
    for (int b = 0; b < 4; b++) begin
      check(segments[b] == 1, "one segment per band while the shadow is full");
    end
  endtask

  // streaming: segments of one to several lines, fed as the queues drain, correlator results at every slot
  task automatic test_streaming(input int lines, input int stall);
    int   last_line [4];
    int   shortest;
    int   idle;
    reset_all();
    stall_percent  = stall;
    result_pending = 1'b1;
    result_ready   = 1'b0;
    for (int b = 0; b < 4; b++) begin
      last_line[b] = 0;
    end
    run = 1'b1;
    idle = 0;
    while (idle < 30000) begin
      bit pushed;
      pushed = 1'b0;
      for (int b = 0; b < 4; b++) begin
        if (!pushed && level[4*b +: 4] < 4'd4 && last_line[b] < lines) begin
          sample_t sample;
          sample = '{16'(last_line[b]), $urandom, $urandom, $urandom, $urandom};
          push_sample(b, sample);
          last_line[b] += (($urandom_range(0, 3) == 0) ? 1 : $urandom_range(1, 9));
          pushed = 1'b1;
        end
      end
      if (!pushed) begin
        @(posedge clk);
        #1.0;
      end
      idle = line_go ? 0 : idle + 1;
    end
    shortest = lines;
    for (int b = 0; b < 4; b++) begin
      int covered_to;
      covered_to = samples[b][samples[b].size() - 1].line;
      if (covered_to < shortest) begin
        shortest = covered_to;
      end
    end
    check(overwrites == 0, $sformatf("%0d shadow overwrites", overwrites));
    check(uncovered == 0, $sformatf("%0d lines without a segment", uncovered));
    check(early_go == 0, $sformatf("%0d line_go while one was outstanding", early_go));
    check(lines_started == shortest, $sformatf("%0d lines started, %0d covered", lines_started, shortest));
    check(results_taken == (lines_started + SLOT_LINES - 1) / SLOT_LINES,
          $sformatf("%0d results taken in %0d lines", results_taken, lines_started));
    $display("streaming %0d lines, stall %0d%%: %0d updates sent", lines_started, stall, updates_sent);
  endtask

  // bist hold stops the segment builder and the line sequencer
  task automatic test_hold();
    int started;
    reset_all();
    hold = 1'b1;
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 2; k++) begin
        sample_t sample;
        sample = '{16'(3 * k), $urandom, $urandom, $urandom, $urandom};
        push_sample(b, sample);
      end
    end
    repeat (1000) @(posedge clk);
    check(level == 16'h2222 && segments[0] == 0, $sformatf("no segment under hold: %04h", level));

    reset_all();
    stall_percent = 0;
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 4; k++) begin
        sample_t sample;
        sample = '{16'(3 * k), $urandom, $urandom, $urandom, $urandom};
        push_sample(b, sample);
      end
    end
    run = 1'b1;
    wait (lines_started == 2);
    hold = 1'b1;
    repeat (5000) @(posedge clk);
    started = lines_started;
    repeat (8000) @(posedge clk);
    check(lines_started == started && lines_started <= 3, $sformatf("no line_go under hold: %0d", lines_started));
  endtask

  initial begin
    test_arithmetic(300);
    test_queue();
    test_streaming(120, 0);
    test_streaming(60, 30);
    test_hold();

    $display("bbr_model_unit_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "bbr_model_unit_tb failed");
    end
    $finish;
  end

endmodule
