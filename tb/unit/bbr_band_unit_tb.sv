`timescale 1ns / 1ps

module bbr_band_unit_tb;

  // issue cycle to pix_out register, with pix_out_ready held high
  localparam int ISSUE_TO_OUTPUT = 9;
  localparam int WIDTH = 1024;
  localparam int MAX_LINES = 64;
  localparam int TIMEOUT = 4000;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic        rst_n;
  logic [1:0]  band_id;
  logic [15:0] pix_in_data;
  logic        pix_in_valid;
  logic        pix_in_ready;
  logic [15:0] pix_out_data;
  logic        pix_out_valid;
  logic        pix_out_ready;
  logic        mdl_valid;
  logic [1:0]  mdl_band;
  logic [3:0]  mdl_index;
  logic [31:0] mdl_data;
  logic        line_go;
  logic        line_ready;
  logic        ofs_valid;
  logic [1:0]  ofs_band;
  logic [15:0] ofs_u;
  logic [15:0] ofs_v;
  logic        bist_start;
  logic        bist_done;
  logic [3:0]  bist_fail;
  logic [35:0] bist_fail_addr;
  logic [19:0] scan_out;

  bbr_band dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out),
    .band_id        (band_id),
    .pix_in_data    (pix_in_data),
    .pix_in_valid   (pix_in_valid),
    .pix_in_ready   (pix_in_ready),
    .pix_out_data   (pix_out_data),
    .pix_out_valid  (pix_out_valid),
    .pix_out_ready  (pix_out_ready),
    .mdl_valid      (mdl_valid),
    .mdl_band       (mdl_band),
    .mdl_index      (mdl_index),
    .mdl_data       (mdl_data),
    .line_go        (line_go),
    .line_ready     (line_ready),
    .ofs_valid      (ofs_valid),
    .ofs_band       (ofs_band),
    .ofs_u          (ofs_u),
    .ofs_v          (ofs_v),
    .bist_start     (bist_start),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr)
  );

  // case: band, lines, image kind and displacement, stream modes, seed,
  // bist line, reset line, segments, offset updates
  logic [31:0] words [0:1023];
  logic [15:0] expected [0:MAX_LINES*WIDTH-1];
  int          lines;
  int          kind;
  int          shift_x;
  int          shift_y;
  int          out_mode;
  logic [3:0]  in_mode;
  int          bist_line;
  int          reset_line;
  int          segment_count;
  int          update_count;
  int          segment_base;
  int          update_base;

  function automatic logic [15:0] texture(input int x, input int y);
    logic [31:0] h;
    h = (32'(x) * 32'h9E37_79B1) ^ (32'(y) * 32'h85EB_CA77);
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    return h[15:0];
  endfunction

  function automatic logic [15:0] source(input int x, input int y);
    case (kind)
      0:       return texture(x + shift_x, y + shift_y);
      1:       return 16'd20000;
      2:       return 16'hffff;
      default: return texture(x + 7919, y + 104729 + int'(band_id));
    endcase
  endfunction

  function automatic int segment_word(input int segment, input int index);
    return int'(words[segment_base + 9*segment + index]);
  endfunction

  // run control
  logic    running;
  longint  cycle;
  int      errors;
  int      stream_errors;
  int      data_errors;
  int      hold_errors;
  int      seed;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic chance(input int percent);
    return ($urandom % 100) < percent;
  endfunction

  // source stream, the sender side of the boundary rule
  logic ready_seen;
  int   in_x;
  int   in_y;

  always @(posedge clk) begin
    if (!running) begin
      ready_seen   <= 1'b0;
      pix_in_valid <= 1'b0;
      pix_in_data  <= 16'd0;
      in_x         <= 0;
      in_y         <= 0;
    end else begin
      ready_seen <= pix_in_ready;
      if (ready_seen && (!in_mode[0] || chance(70))) begin
        pix_in_valid <= 1'b1;
        pix_in_data  <= source(in_x, in_y);
        if (in_x == WIDTH - 1) begin
          in_x <= 0;
          in_y <= in_y + 1;
        end else begin
          in_x <= in_x + 1;
        end
      end else begin
        pix_in_valid <= 1'b0;
      end
    end
  end

  // boundary rule seen from the partition: a beat only after a cycle with ready high
  logic [1:0] in_ready_history;
  logic [1:0] out_ready_history;

  always @(posedge clk) begin
    in_ready_history  <= {in_ready_history[0], pix_in_ready};
    out_ready_history <= {out_ready_history[0], pix_out_ready};
    if (running && pix_out_valid && !out_ready_history[1]) begin
      $display("ERROR cycle %0d: pix_out_valid without pix_out_ready two cycles before", cycle);
      stream_errors <= stream_errors + 1;
    end
  end

  // segment loads: segment i goes out after the line_go of segment i-1's first line
  int lines_issued;
  int segment_next;
  int segment_slot;
  int segment_gap;

  always @(posedge clk) begin
    if (!running) begin
      mdl_valid    <= 1'b0;
      mdl_band     <= 2'd0;
      mdl_index    <= 4'd0;
      mdl_data     <= 32'd0;
      segment_next <= 0;
      segment_slot <= 0;
      segment_gap  <= 0;
    end else begin
      mdl_valid <= 1'b0;
      if (segment_gap != 0) begin
        segment_gap <= segment_gap - 1;
      end else if (segment_next < segment_count && segment_slot == 0 && in_mode[2] && chance(1)) begin
        segment_gap <= $urandom % 5000;
      end else if (segment_next < segment_count &&
                   (segment_next == 0 || lines_issued > (segment_word(segment_next - 1, 8) & 16'hffff))) begin
        // a word for another band first, which the partition must ignore
        mdl_valid <= 1'b1;
        if (segment_slot == 0) begin
          mdl_band  <= band_id + 2'd1;
          mdl_index <= 4'd8;
          mdl_data  <= 32'hffff_0000;
        end else begin
          mdl_band  <= band_id;
          mdl_index <= 4'(segment_slot - 1);
          mdl_data  <= 32'(segment_word(segment_next, segment_slot - 1));
        end
        if (segment_slot == 9) begin
          segment_slot <= 0;
          segment_next <= segment_next + 1;
        end else begin
          segment_slot <= segment_slot + 1;
        end
        segment_gap <= chance(30) ? 2 : 0;
      end
    end
  end

  // line sequencer, as the top: line_go only on line_ready, then four cycles deaf.
  // in_mode[3] holds each line_go until 1 to 10 pixels before the end of the
  // line being generated, so that line starts meet the last reads of a line
  logic near_end;

  assign near_end = !dut.u_warp.gen_active || dut.u_warp.pixel_count >= 10'(1014 + lines_issued % 10);

  int holdoff;
  int bist_issue;

  always @(posedge clk) begin
    if (!running) begin
      line_go      <= 1'b0;
      ofs_valid    <= 1'b0;
      ofs_band     <= 2'd0;
      ofs_u        <= 16'd0;
      ofs_v        <= 16'd0;
      holdoff      <= 0;
      lines_issued <= 0;
    end else begin
      line_go   <= 1'b0;
      ofs_valid <= 1'b0;
      if (holdoff != 0) begin
        holdoff <= holdoff - 1;
      end else if (line_ready && lines_issued < lines && in_mode[1] && chance(2)) begin
        holdoff <= $urandom % 1500;
      end else if (line_ready && lines_issued < lines && !(in_mode[3] && lines_issued >= 2 && !near_end)) begin
        line_go      <= 1'b1;
        lines_issued <= lines_issued + 1;
        holdoff      <= 4;
        for (int i = 0; i < update_count; i++) begin
          if (int'(words[update_base + 4*i]) == lines_issued) begin
            ofs_valid <= 1'b1;
            ofs_band  <= words[update_base + 4*i + 1][1:0];
            ofs_u     <= words[update_base + 4*i + 2][15:0];
            ofs_v     <= words[update_base + 4*i + 3][15:0];
          end
        end
      end
    end
  end

  // output stream, the receiver side: every beat shown is taken
  int     out_line;
  int     out_pixel;
  longint line_first [MAX_LINES];
  longint issued [$];
  int     latency_errors;
  int     latency_checked;

  always @(posedge clk) begin
    if (!running) begin
      pix_out_ready <= 1'b0;
      out_line      <= 0;
      out_pixel     <= 0;
      issued.delete();
    end else begin
      pix_out_ready <= out_mode == 0 || chance(out_mode == 1 ? 80 : 50);
      if (dut.u_window.issue) begin
        issued.push_back(cycle);
      end
      if (pix_out_valid) begin
        if (out_line >= lines) begin
          $display("ERROR cycle %0d: pixel after the last line", cycle);
          data_errors <= data_errors + 1;
        end else if (pix_out_data !== expected[out_line*WIDTH + out_pixel]) begin
          if (data_errors < 20) begin
            $display("ERROR line %0d pixel %0d: got %04x expected %04x", out_line, out_pixel, pix_out_data,
                     expected[out_line*WIDTH + out_pixel]);
          end
          data_errors <= data_errors + 1;
        end
        if (out_pixel == 0) begin
          line_first[out_line] <= cycle;
        end
        if (out_mode == 0) begin
          if (issued.size() == 0 || cycle - issued[0] != longint'(ISSUE_TO_OUTPUT)) begin
            latency_errors <= latency_errors + 1;
          end
          latency_checked <= latency_checked + 1;
        end
        if (issued.size() != 0) begin
          void'(issued.pop_front());
        end
        if (out_pixel == WIDTH - 1) begin
          out_pixel <= 0;
          out_line  <= out_line + 1;
        end else begin
          out_pixel <= out_pixel + 1;
        end
      end
    end
  end

  // schedule statistics
  int changes;
  int prefetch_slots;
  int fills;

  always @(posedge clk) begin
    if (running && dut.u_window.issue && dut.u_window.head.change) begin
      changes <= changes + 1;
    end
    if (running && dut.u_window.slot_prefetch) begin
      prefetch_slots <= prefetch_slots + 1;
    end
    if (running && dut.u_window.slot_fill) begin
      fills <= fills + 1;
    end
  end

  // bist: hold checks from the fourth edge after the pulse
  longint bist_pulse;

  always @(posedge clk) begin
    if (running && bist_pulse != 0 && cycle >= bist_pulse + 4) begin
      if (pix_in_ready || pix_out_valid || line_ready) begin
        $display("ERROR cycle %0d: stream or line_ready active during bist hold", cycle);
        hold_errors <= hold_errors + 1;
      end
    end
  end

  task automatic reset_and_start();
    running = 1'b0;
    rst_n   = 1'b0;
    repeat (16) @(posedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    running = 1'b1;
  endtask

  string folder;
  int    min_line;
  int    max_line;
  int    rate;
  int    min_rate;
  int    line_limit;
  int    prefetch_limit;

  initial begin
    rst_n          = 1'b0;
    running        = 1'b0;
    bist_start     = 1'b0;
    cycle          = 0;
    errors         = 0;
    stream_errors  = 0;
    data_errors    = 0;
    hold_errors    = 0;
    latency_errors = 0;
    latency_checked = 0;
    bist_pulse     = 0;
    changes        = 0;
    prefetch_slots = 0;
    fills          = 0;
    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case=<folder>");
    end
    $readmemh({folder, "/case.hex"}, words);
    $readmemh({folder, "/expect.hex"}, expected);
    band_id       = words[0][1:0];
    lines         = int'(words[1]);
    kind          = int'(words[2]);
    shift_x       = int'(words[3]);
    shift_y       = int'(words[4]);
    out_mode      = int'(words[5]);
    in_mode       = words[6][3:0];
    seed          = int'(words[7]);
    bist_line     = int'(words[8]);
    reset_line    = int'(words[9]);
    segment_count = int'(words[10]);
    segment_base  = 11;
    update_count  = int'(words[segment_base + 9*segment_count]);
    update_base   = segment_base + 9*segment_count + 1;
    void'($urandom(seed));

    // a first run cut short by a reset in mid-line
    if (reset_line >= 0) begin
      reset_and_start();
      wait (out_line == reset_line && out_pixel >= 300);
      $display("reset in line %0d pixel %0d", out_line, out_pixel);
    end

    reset_and_start();
    if (bist_line >= 0) begin
      wait (lines_issued == bist_line);
      repeat (100) @(posedge clk);
      bist_start <= 1'b1;
      bist_pulse = cycle;
      @(posedge clk);
      bist_start <= 1'b0;
      fork
        wait (bist_done);
        repeat (20000) @(posedge clk);
      join_any
      repeat (50) @(posedge clk);
      if (!bist_done || bist_fail != 4'd0) begin
        $display("ERROR bist done %0d fail %b", bist_done, bist_fail);
        errors++;
      end
      $display("bist done %0d fail %b after %0d cycles", bist_done, bist_fail, cycle - bist_pulse);
    end else begin
      fork
        wait (out_line == lines);
        begin
          repeat (lines * TIMEOUT + 20000) @(posedge clk);
          $display("ERROR timeout: %0d lines out, %0d issued", out_line, lines_issued);
          errors++;
        end
      join_any
      repeat (20) @(posedge clk);
      min_line = 1 << 30;
      max_line = 0;
      for (int y = 3; y < lines; y++) begin
        int length;
        length = int'(line_first[y] - line_first[y - 1]);
        min_line = length < min_line ? length : min_line;
        max_line = length > max_line ? length : max_line;
      end
      if (lines > 4) begin
        rate = int'(longint'(lines - 3) * WIDTH * 1000 / (line_first[lines - 1] - line_first[2]));
        $display("cycles per line %0d to %0d, rate %0d pixels per 1000 cycles over lines 2 to %0d",
                 min_line, max_line, rate, lines - 1);
        if ($value$plusargs("min_rate=%d", min_rate) && rate < min_rate) begin
          $display("ERROR rate below %0d", min_rate);
          errors++;
        end
        if ($value$plusargs("max_line=%d", line_limit) && max_line > line_limit) begin
          $display("ERROR a line took %0d cycles, more than %0d", max_line, line_limit);
          errors++;
        end
        if ($value$plusargs("max_prefetch=%d", prefetch_limit) && prefetch_slots > prefetch_limit) begin
          $display("ERROR %0d prefetch-only slots, more than %0d", prefetch_slots, prefetch_limit);
          errors++;
        end
      end
      if (out_mode == 0) begin
        $display("latency %0d cycles from issue checked on %0d pixels, %0d differ", ISSUE_TO_OUTPUT,
                 latency_checked, latency_errors);
        errors += latency_errors;
      end
      $display("%0d lines, %0d pixels checked, %0d line changes inside lines, %0d fills, %0d prefetch-only slots",
               out_line, out_line * WIDTH, changes, fills, prefetch_slots);
    end
    errors += stream_errors + data_errors + hold_errors;
    if (errors == 0) begin
      $display("PASS %s", folder);
    end else begin
      $display("FAIL %s: %0d errors", folder, errors);
    end
    $finish;
  end

endmodule
