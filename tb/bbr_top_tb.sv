module bbr_top_tb;

  import bbr_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int STIM_WORDS = 4097;
  localparam int EXPECT_WORDS = 1 + 4 * 1024;
  localparam int CORR_WORDS = 1 + 4 * 64;
  localparam int MAX_LINES = 1024;
  localparam int APB_TIMEOUT = 400;
  localparam int MAX_REPORTS = 40;
  localparam int HELD_CYCLES = 40;

  localparam int RESET_CORE = 1;
  localparam int RESET_APB = 2;
  localparam int RESET_TAP = 4;
  localparam int RESET_ALL = 7;

  // clocks, unrelated phases
  real clk_period = 8.474;
  real pclk_period = 20.0;
  real tck_period = 50.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  bit   tck_held_high = 1'b0;
  bit   tck_held_low = 1'b0;

  initial begin
    #1.0;
    forever begin
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
      #(clk_period / 2.0);
    end
  end

  initial begin
    #3.137;
    forever begin
      pclk = 1'b1;
      #(pclk_period / 2.0);
      pclk = 1'b0;
      #(pclk_period / 2.0);
    end
  end

  // tck stops in either phase while a hold flag is set, and each edge is made by drive_tck
  localparam real TDO_MARGIN = 1.0;

  initial begin
    #(7.291 - TDO_MARGIN);
    forever begin
      drive_tck(1'b1);
      #(tck_period / 2.0 - 2.0 * TDO_MARGIN);
      wait (!tck_held_high);
      drive_tck(1'b0);
      #(tck_period / 2.0 - 2.0 * TDO_MARGIN);
      wait (!tck_held_low);
    end
  end

  // device under test
  logic        rst_n;
  logic        presetn;
  logic        trst_n;
  logic [11:0] paddr;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [31:0] pwdata;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  logic        tms;
  logic        tdi;
  wire         tdo;
  logic [19:0] scan_in;
  wire  [19:0] scan_out;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] pix_in_data [4];
  logic        pix_in_valid [4];
  wire         pix_in_ready [4];
  wire  [15:0] pix_out_data [4];
  wire         pix_out_valid [4];
  logic        pix_out_ready [4];

  bbr_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .paddr          (paddr),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .tck            (tck),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .trst_n         (trst_n),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .pix_in0_data   (pix_in_data[0]),
    .pix_in0_valid  (pix_in_valid[0]),
    .pix_in0_ready  (pix_in_ready[0]),
    .pix_in1_data   (pix_in_data[1]),
    .pix_in1_valid  (pix_in_valid[1]),
    .pix_in1_ready  (pix_in_ready[1]),
    .pix_in2_data   (pix_in_data[2]),
    .pix_in2_valid  (pix_in_valid[2]),
    .pix_in2_ready  (pix_in_ready[2]),
    .pix_in3_data   (pix_in_data[3]),
    .pix_in3_valid  (pix_in_valid[3]),
    .pix_in3_ready  (pix_in_ready[3]),
    .pix_out0_data  (pix_out_data[0]),
    .pix_out0_valid (pix_out_valid[0]),
    .pix_out0_ready (pix_out_ready[0]),
    .pix_out1_data  (pix_out_data[1]),
    .pix_out1_valid (pix_out_valid[1]),
    .pix_out1_ready (pix_out_ready[1]),
    .pix_out2_data  (pix_out_data[2]),
    .pix_out2_valid (pix_out_valid[2]),
    .pix_out2_ready (pix_out_ready[2]),
    .pix_out3_data  (pix_out_data[3]),
    .pix_out3_valid (pix_out_valid[3]),
    .pix_out3_ready (pix_out_ready[3])
  );

  // error reporting, the first 40 shown unless +max_reports says otherwise
  int errors = 0;
  int max_reports = MAX_REPORTS;

  function automatic void report(string what);
    errors++;
    if (errors <= max_reports)
      $display("ERROR at %0.3f ns: %s", $realtime, what);
  endfunction

  // watchdog, set from the case's length
  real watchdog_ns = 2.0e6;

  // case data
  string       test_name;
  logic [31:0] stim [STIM_WORDS];
  logic [31:0] image [12];
  logic [31:0] expect_crc [EXPECT_WORDS];
  logic [31:0] corr [CORR_WORDS];
  logic [31:0] window [2];
  int          lines_expected = 0;
  int          slots_expected = 0;
  logic [31:0] image_kind [4];
  logic [31:0] image_ex [4];
  logic [31:0] image_ey [4];
  logic [31:0] last_ctrl = '0;

  // samples pushed per band, for the convergence checks
  logic [31:0] staged [5];
  logic [31:0] pushed [4][16][5];
  int          pushed_count [4];

  task automatic load_case(string name);
    $readmemh({"tests/cases/", name, "/stim.hex"}, stim);
    $readmemh({"tests/cases/", name, "/image.hex"}, image);
    $readmemh({"tests/cases/", name, "/expect.hex"}, expect_crc);
    $readmemh({"tests/cases/", name, "/corr.hex"}, corr);
    lines_expected = int'(expect_crc[0]);
    slots_expected = int'(corr[0]);
    if (stim[0] > (STIM_WORDS - 1) / 2)
      report($sformatf("case %s: %0d writes exceed the bench's table", name, stim[0]));
    if (lines_expected > (EXPECT_WORDS - 1) / 4 || lines_expected > MAX_LINES)
      report($sformatf("case %s: %0d lines exceed the bench's table", name, lines_expected));
    if (slots_expected > (CORR_WORDS - 1) / 4)
      report($sformatf("case %s: %0d slots exceed the bench's table", name, slots_expected));
    for (int b = 0; b < 4; b++) begin
      image_kind[b] = image[3 * b];
      image_ex[b] = image[3 * b + 1];
      image_ey[b] = image[3 * b + 2];
    end
    $display("case %s: %0d writes, %0d lines, %0d correlator slots", name, stim[0], lines_expected, slots_expected);
    watchdog_ns = $realtime + 3.0e5 +
                  (test_name == "backpressure" || test_name == "vstep" || test_name == "skew" ? 3.0 : 1.5) *
                  1100.0 * clk_period * real'(lines_expected + 16 + (test_name == "reset" ? 120 : 0) +
                                               (test_name == "bist" ? 60 : 0));
  endtask

  // a reset that starts at power-up acts at the first clock edges only, since a random start may give it no edge
  bit     reset_checks = 1'b1;

  // stream control
  bit     source_enable = 1'b0;
  bit     source_random [4];
  bit     sink_random [4];
  int     sink_refusals [4];
  bit     check_alignment [4];
  bit     realign [4];
  bit     check_hold = 1'b0;
  int     source_gap_column = -1;
  int     source_gap_spread = 0;
  bit     input_limited = 1'b0;
  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // the streams are held from a BIST start until rst_n
  logic [3:0] tap_instruction = IR_IDCODE;
  bit         bist_requested = 1'b0;

  always @(negedge rst_n)
    bist_requested = 1'b0;

  // a reset pulse that ends between two clock edges restarts the streams all the same
  bit restart = 1'b0;

  always @(posedge clk or negedge rst_n)
    restart <= !rst_n;

  // the gap before source_gap_column is one cycle, or line modulo source_gap_spread cycles
  function automatic int gap_length(logic [31:0] line);
    return source_gap_spread > 0 ? int'(line % 32'(source_gap_spread)) : 1;
  endfunction

  function automatic bit flow_bit(int mode);
    case (mode)
      0: return 1'b1;
      1: return 1'b0;
      2: return 1'($urandom_range(1));
      default: return $urandom_range(9) < 8;
    endcase
  endfunction

  // per band source and sink state
  logic [31:0] source_column [4];
  logic [31:0] source_line [4];
  int          input_blocked [4];
  int          gap_cycles [4];
  int          source_mode [4];
  int          sink_mode [4];
  int          mode_timer [4];
  int          out_column [4];
  int          out_line [4];
  int          lines_started [4];
  int          lines_matched [4];
  logic [31:0] out_crc [4];
  bit          stalled [4];
  int          refused_beats [4];
  logic [15:0] stalled_data [4];
  longint      line_cycle [4][MAX_LINES];
  real         line_time [4][MAX_LINES];
  int          idle_in_line [4];
  int          line_idle [4][MAX_LINES];

  function automatic void check_line(int band, int line, logic [31:0] crc);
    if (line < lines_expected) begin
      if (crc !== expect_crc[1 + 4 * line + band])
        report($sformatf("band %0d line %0d: crc %08h, expected %08h", band, line, crc,
                         expect_crc[1 + 4 * line + band]));
      else
        lines_matched[band]++;
    end
  endfunction

  for (genvar b = 0; b < 4; b++) begin : g_band

    // flow patterns change every 64 cycles
    always @(posedge clk) begin
      if (mode_timer[b] == 0) begin
        source_mode[b] <= source_random[b] ? int'($urandom_range(3)) : 0;
        sink_mode[b] <= sink_random[b] ? int'($urandom_range(3)) : 0;
      end
      mode_timer[b] <= (mode_timer[b] + 1) % 64;
    end

    // source: raster order from line 0 after every core reset, valid held until taken
    always @(posedge clk) begin
      logic [31:0] column;
      logic [31:0] line;
      column = source_column[b];
      line = source_line[b];
      if (!rst_n || restart) begin
        column = '0;
        line = '0;
        gap_cycles[b] <= 0;
        pix_in_valid[b] <= source_enable;
        pix_in_data[b] <= source_pixel(image_kind[b], image_ex[b], image_ey[b], b, column, line);
      end else begin
        input_blocked[b] <= pix_in_valid[b] && !pix_in_ready[b] ? input_blocked[b] + 1 : 0;
        if (pix_in_valid[b] && pix_in_ready[b]) begin
          if (column == COLUMNS - 1) begin
            if (b == 0)
              note_input_end();
            column = '0;
            line = line + 1;
          end else begin
            column = column + 1;
          end
        end
        if (!pix_in_valid[b] || pix_in_ready[b]) begin
          gap_cycles[b] <= int'(column) == source_gap_column ? gap_cycles[b] + 1 : 0;
          pix_in_valid[b] <= source_enable && flow_bit(source_mode[b]) &&
                             !(int'(column) == source_gap_column && gap_cycles[b] < gap_length(line));
          pix_in_data[b] <= source_pixel(image_kind[b], image_ex[b], image_ey[b], b, column, line);
        end
      end
      source_column[b] <= column;
      source_line[b] <= line;
    end

    // sink: crc of every line against the case
    always @(posedge clk) begin
      logic [31:0] crc;
      if (!rst_n || restart) begin
        if (reset_checks && !rst_n && pix_out_valid[b])
          report($sformatf("pix_out%0d_valid high while rst_n is low", b));
        if (reset_checks && !rst_n && pix_in_ready[b])
          report($sformatf("pix_in%0d_ready high while rst_n is low", b));
        out_column[b] <= 0;
        out_line[b] <= 0;
        lines_started[b] <= 0;
        lines_matched[b] <= 0;
        out_crc[b] <= '1;
        stalled[b] <= 1'b0;
        refused_beats[b] <= 0;
        idle_in_line[b] <= 0;
      end else begin
        if (!pix_out_valid[b] && out_column[b] != 0)
          idle_in_line[b] <= idle_in_line[b] + 1;
        if (stalled[b] && (!pix_out_valid[b] || pix_out_data[b] !== stalled_data[b]))
          report($sformatf("band %0d: a refused beat was withdrawn or changed", b));
        if (check_hold && (pix_out_valid[b] || pix_in_ready[b]))
          report($sformatf("band %0d: stream not held after the BIST start", b));
        stalled[b] <= pix_out_valid[b] && !pix_out_ready[b];
        if (pix_out_valid[b] && !pix_out_ready[b])
          refused_beats[b] <= refused_beats[b] + 1;
        stalled_data[b] <= pix_out_data[b];
        if (pix_out_valid[b] && pix_out_ready[b]) begin
          crc = crc32_pixel(out_crc[b], pix_out_data[b]);
          if (out_column[b] == 0) begin
            if (out_line[b] < MAX_LINES) begin
              line_cycle[b][out_line[b]] <= cycle;
              line_time[b][out_line[b]] <= $realtime;
            end
            lines_started[b] <= out_line[b] + 1;
          end
          if (out_column[b] == COLUMNS - 1) begin
            check_line(b, out_line[b], ~crc);
            if (out_line[b] < MAX_LINES)
              line_idle[b][out_line[b]] <= idle_in_line[b];
            idle_in_line[b] <= 0;
            out_column[b] <= 0;
            out_line[b] <= out_line[b] + 1;
            out_crc[b] <= '1;
          end else begin
            out_column[b] <= out_column[b] + 1;
            out_crc[b] <= crc;
          end
        end
      end
      pix_out_ready[b] <= flow_bit(sink_mode[b]) && sink_refusals[b] == 0;
      if (sink_refusals[b] > 0)
        sink_refusals[b] <= sink_refusals[b] - 1;
    end

    // back into the alignment check from the second line start after the sink's last refusal
    int starts_since_refusal;

    always @(posedge clk) begin
      if (!pix_out_ready[b]) begin
        starts_since_refusal <= 0;
      end else if (rst_n && !restart && pix_out_valid[b] && out_column[b] == 0) begin
        if (realign[b] && starts_since_refusal == 1) begin
          check_alignment[b] = 1'b1;
          realign[b] = 1'b0;
        end
        starts_since_refusal <= starts_since_refusal + 1;
      end
    end

    // A held input leaves whole source lines written, two queued words and three gathered pixels in the partition,
    // and one beat in the input slice, so the count of accepted pixels stands at 12 past a line boundary.
    int held;

    always @(posedge clk) begin
      if (!rst_n || restart || bist_requested) begin
        held <= 0;
      end else if (pix_in_valid[b] && !pix_in_ready[b]) begin
        held <= held + 1;
        if (held == HELD_CYCLES && source_column[b] != 32'd12)
          report($sformatf("band %0d input held after %0d pixels of line %0d, expected 12", b, source_column[b],
                           source_line[b]));
      end else begin
        held <= 0;
      end
    end

  end

  // pixel k of line y leaves every band in the same cycle
  // A run takes a band out of the check while its sink stalls at random. Once the sink is ready for good the run sets
  // realign, and the band is checked again from its second line start after the last refusal, by which time every
  // band must be back in step.
  // Positions are compared in idle cycles too, to catch a band that has sent a pixel more or less while every valid
  // is low.
  always @(posedge clk) begin
    int reference;
    reference = -1;
    if (rst_n) begin
      for (int b = 0; b < 4; b++) begin
        if (!check_alignment[b])
          continue;
        if (reference < 0)
          reference = b;
        else if (pix_out_valid[b] !== pix_out_valid[reference])
          report($sformatf("band %0d valid %0d differs from band %0d valid %0d", b, pix_out_valid[b], reference,
                           pix_out_valid[reference]));
        else if (out_line[b] != out_line[reference] || out_column[b] != out_column[reference])
          report($sformatf("band %0d at line %0d pixel %0d while band %0d is at line %0d pixel %0d",
                           b, out_line[b], out_column[b], reference, out_line[reference], out_column[reference]));
      end
    end
  end

  // apb is not ready while presetn is low, nor at the first two pclk edges after it rises
  int pclk_since_release = 0;

  always @(posedge pclk) begin
    if (reset_checks && !presetn && pready && !test_mode)
      report("pready high while presetn is low");
    if (presetn && pclk_since_release < 2 && pready && !test_mode)
      report($sformatf("pready high at pclk edge %0d after presetn rose", pclk_since_release + 1));
    pclk_since_release <= presetn ? pclk_since_release + 1 : 0;
  end

  // pixel ready rises no earlier than the second clk edge after rst_n rises
  int clk_since_release = 0;
  real core_release_time = 0.0;

  always @(posedge clk) begin
    if (rst_n && clk_since_release < 2 && !test_mode)
      for (int b = 0; b < 4; b++)
        if (pix_in_ready[b])
          report($sformatf("pix_in%0d_ready high at clk edge %0d after rst_n rose", b, clk_since_release + 1));
    clk_since_release <= rst_n ? clk_since_release + 1 : 0;
  end


  function automatic int lines_done();
    int lowest;
    lowest = out_line[0];
    for (int b = 1; b < 4; b++)
      if (out_line[b] < lowest)
        lowest = out_line[b];
    return lowest;
  endfunction

  task automatic wait_lines(int count);
    wait (out_line[0] >= count && out_line[1] >= count && out_line[2] >= count && out_line[3] >= count);
  endtask

  // resets, each held for exactly its minimum length
  bit jtag_abort = 1'b0;

  task automatic pulse_reset(int which);
    // An edge made at the very start of a forked branch can be lost by the simulator, so wait one delta first.
    #0;
    fork
      if ((which & RESET_CORE) != 0) begin
        rst_n = 1'b0;
        #(16.0 * clk_period);
        rst_n = 1'b1;
        core_release_time = $realtime;
      end
      if ((which & RESET_APB) != 0) begin
        presetn = 1'b0;
        psel = 1'b0;
        penable = 1'b0;
        #(4.0 * pclk_period);
        presetn = 1'b1;
      end
      if ((which & RESET_TAP) != 0) begin
        trst_n = 1'b0;
        tap_instruction = IR_IDCODE;
        jtag_abort = 1'b1;
        #(2.0 * tck_period);
        tms = 1'b1;
        trst_n = 1'b1;
        jtag_abort = 1'b0;
      end
    join
  endtask

  // apb master, driving on the falling edge and sampling on the rising edge of the apb clock, which test mode
  // takes from clk
  wire apb_clk = test_mode ? clk : pclk;
  int apb_waits = 0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input bit immediate, output logic [31:0] read_data, output bit error,
                            output bit aborted);
    read_data = '0;
    error = 1'b0;
    aborted = 1'b0;
    apb_waits = 0;
    if (!immediate)
      @(negedge apb_clk);
    if (!presetn) begin
      aborted = 1'b1;
      return;
    end
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge apb_clk or negedge presetn);
    if (presetn)
      @(negedge apb_clk or negedge presetn);
    if (!presetn) begin
      psel = 1'b0;
      penable = 1'b0;
      aborted = 1'b1;
      return;
    end
    penable = 1'b1;
    forever begin
      @(posedge apb_clk or negedge presetn);
      if (!presetn) begin
        psel = 1'b0;
        penable = 1'b0;
        aborted = 1'b1;
        return;
      end
      if (pready)
        break;
      apb_waits++;
      if (apb_waits > APB_TIMEOUT) begin
        report($sformatf("apb %s at %03h: no pready after %0d cycles", write ? "write" : "read", address, apb_waits));
        psel = 1'b0;
        penable = 1'b0;
        aborted = 1'b1;
        return;
      end
    end
    read_data = prdata;
    error = pslverr;
    @(negedge apb_clk or negedge presetn);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    bit aborted;
    apb_access(1'b1, address, data, 1'b0, unused, error, aborted);
    if (aborted)
      error = 1'b1;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    bit aborted;
    apb_access(1'b0, address, '0, 1'b0, data, error, aborted);
    if (aborted)
      error = 1'b1;
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    bit error;
    apb_write(address, data, error);
    if (error)
      report($sformatf("apb write %08h to %03h: pslverr", data, address));
  endtask

  task automatic read_ok(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_read(address, data, error);
    if (error)
      report($sformatf("apb read of %03h: pslverr", address));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_ok(address, data);
    if (data !== expected)
      report($sformatf("%s (%03h): read %08h, expected %08h", what, address, data, expected));
  endtask

  // an access that begins more than five pclk cycles after rst_n rises completes normally
  task automatic wait_core();
    logic [31:0] data;
    bit error;
    wait (rst_n);
    while ($realtime < core_release_time + 5.0 * pclk_period)
      @(posedge apb_clk);
    apb_read(REG_CTRL, data, error);
    if (error)
      report($sformatf("CTRL read %0.1f ns after rst_n rose: pslverr", $realtime - core_release_time));
  endtask

  // RUN waits for full strip buffers. The source and the output both move one pixel per cycle, so the input's lead
  // at the first line start is all that later downward offset steps can draw on.
  task automatic wait_buffers_full();
    for (int i = 0; i < 12 * COLUMNS; i++) begin
      if (input_blocked[0] > 32 && input_blocked[1] > 32 && input_blocked[2] > 32 && input_blocked[3] > 32)
        return;
      @(posedge clk);
    end
  endtask

  task automatic replay_stim();
    logic [31:0] address;
    logic [31:0] data;
    bit error;
    int tries;
    wait_core();
    for (int b = 0; b < 4; b++)
      pushed_count[b] = 0;
    for (int i = 0; i < int'(stim[0]); i++) begin
      address = stim[1 + 2 * i];
      data = stim[2 + 2 * i];
      if (address[11:0] == REG_CTRL && data[0] && !input_limited)
        wait_buffers_full();
      apb_write(address[11:0], data, error);
      tries = 0;
      // a push that a full sample queue refused is repeated once the model has taken a sample
      while (error && address[11:0] == REG_SMP_PUSH && tries < 200) begin
        #2000.0;
        apb_write(address[11:0], data, error);
        tries++;
      end
      if (error)
        report($sformatf("stimulus write %0d (%08h to %03h): pslverr", i, data, address));
      if (address[11:0] >= REG_SMP_LINE && address[11:0] <= REG_SMP_DV)
        staged[(address[11:0] - REG_SMP_LINE) / 4] = data;
      if (address[11:0] == REG_SMP_PUSH && pushed_count[data[1:0]] < 16) begin
        for (int j = 0; j < 5; j++)
          pushed[data[1:0]][pushed_count[data[1:0]]][j] = staged[j];
        pushed_count[data[1:0]]++;
      end
      if (address[11:0] == REG_CTRL)
        last_ctrl = data;
    end
  endtask

  task automatic read_line_count(output int line);
    logic [31:0] status;
    read_ok(REG_STATUS, status);
    line = int'(status[31:16]);
  endtask

  task automatic wait_status_line(int line);
    int seen;
    forever begin
      read_line_count(seen);
      if (seen >= line)
        return;
      #2000.0;
    end
  endtask

  // tdo is sampled TDO_MARGIN before and after every tck edge and may move only at a falling edge, or when trst_n
  // clears the TAP
  logic tdo_after_edge;
  bit   tdo_unsettled = 1'b1;

  always @(negedge trst_n)
    tdo_unsettled = 1'b1;

  task automatic drive_tck(input logic level);
    logic sampled;
    sampled = tdo;
    if (!tdo_unsettled && sampled !== tdo_after_edge)
      report($sformatf("tdo moved from %0d to %0d between tck edges", tdo_after_edge, sampled));
    #(TDO_MARGIN);
    tck = level;
    #(TDO_MARGIN);
    if (level && !tdo_unsettled && tdo !== sampled)
      report($sformatf("tdo moved from %0d to %0d at a rising tck edge", sampled, tdo));
    tdo_after_edge = tdo;
    tdo_unsettled = !trst_n;
  endtask

  // jtag master: drives on the falling edge of tck, samples tdo on the rising edge
  task automatic jtag_clock(input bit tms_value, input bit tdi_value, output bit tdo_value);
    tdo_value = 1'b0;
    if (jtag_abort)
      return;
    @(negedge tck);
    if (jtag_abort)
      return;
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic jtag_idle(int count);
    bit unused;
    repeat (count) jtag_clock(1'b0, 1'b0, unused);
  endtask

  task automatic jtag_reset();
    bit unused;
    tap_instruction = IR_IDCODE;
    repeat (6) jtag_clock(1'b1, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
  endtask

  // from run-test/idle back to run-test/idle
  task automatic jtag_ir(input logic [3:0] code, output logic [3:0] captured);
    bit unused;
    bit out;
    tap_instruction = code;
    jtag_clock(1'b1, 1'b0, unused);
    jtag_clock(1'b1, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      jtag_clock(i == 3, code[i], out);
      captured[i] = out;
    end
    jtag_clock(1'b1, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
  endtask

  task automatic jtag_dr(input int length, input logic [255:0] data_in, output logic [255:0] data_out);
    bit unused;
    bit out;
    data_out = '0;
    if (tap_instruction == IR_BIST_CTRL && data_in[0])
      bist_requested = 1'b1;
    jtag_clock(1'b1, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      jtag_clock(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end
    jtag_clock(1'b1, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
  endtask

  // IDCODE loaded and read through every pause and exit state
  task automatic read_idcode_paused();
    bit unused;
    bit out;
    logic [3:0] captured;
    logic [31:0] code;
    jtag_clock(1'b1, 1'b0, unused);
    jtag_clock(1'b1, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
    jtag_clock(1'b1, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
    jtag_clock(1'b1, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      jtag_clock(i == 3, IR_IDCODE[i], out);
      captured[i] = out;
    end
    jtag_clock(1'b0, 1'b0, unused);
    jtag_clock(1'b1, 1'b0, unused);
    jtag_clock(1'b1, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
    tap_instruction = IR_IDCODE;
    if (captured !== 4'b0001)
      report($sformatf("instruction register captured %04b through pause-ir, expected 0001", captured));

    // capture-dr straight to exit1-dr and update-dr
    jtag_clock(1'b1, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
    jtag_clock(1'b1, 1'b0, unused);
    jtag_clock(1'b1, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);

    // two halves with a pause between them and after them
    jtag_clock(1'b1, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
    for (int half = 0; half < 2; half++) begin
      for (int i = 0; i < 16; i++) begin
        jtag_clock(i == 15, 1'b0, out);
        code[16 * half + i] = out;
      end
      jtag_clock(1'b0, 1'b0, unused);
      jtag_clock(1'b0, 1'b0, unused);
      jtag_clock(1'b1, 1'b0, unused);
      jtag_clock(half == 1, 1'b0, unused);
    end
    jtag_clock(1'b0, 1'b0, unused);
    if (code !== IDCODE_VALUE)
      report($sformatf("IDCODE read through pause-dr: %08h, expected %08h", code, IDCODE_VALUE));
  endtask

  task automatic read_idcode(string when);
    logic [255:0] data;
    jtag_dr(32, '0, data);
    if (data[31:0] !== IDCODE_VALUE)
      report($sformatf("IDCODE %s: %08h, expected %08h", when, data[31:0], IDCODE_VALUE));
  endtask

  task automatic read_bist_status(output logic [255:0] status);
    logic [3:0] captured;
    jtag_ir(IR_BIST_STAT, captured);
    jtag_dr(BIST_STAT_BITS, '0, status);
  endtask

  task automatic start_bist(output real update_time);
    logic [3:0] captured;
    logic [255:0] unused;
    jtag_ir(IR_BIST_CTRL, captured);
    jtag_dr(1, 256'd1, unused);
    update_time = $realtime - tck_period / 2.0;
  endtask

  // The same start with tck stopped twice in Update-DR: high after the edge that enters it, where the BIST must not
  // start yet, and low after its falling edge, where the update has to start it before tck rises again.
  localparam real TCK_STOP_NS = 1000.0;

  task automatic start_bist_stopped_tck(output real update_time);
    logic [3:0] captured;
    logic [31:0] word;
    bit unused;
    jtag_ir(IR_BIST_CTRL, captured);
    bist_requested = 1'b1;
    jtag_clock(1'b1, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
    jtag_clock(1'b1, 1'b1, unused);
    jtag_clock(1'b1, 1'b0, unused);

    // stopped high
    tck_held_high = 1'b1;
    #(TCK_STOP_NS);
    read_ok(REG_STATUS, word);
    if (word[0] !== 1'b0)
      report("STATUS.BIST_HOLD set with tck stopped high in Update-DR, before its falling edge");
    tck_held_high = 1'b0;

    // stopped low
    @(negedge tck);
    tck_held_low = 1'b1;
    tms = 1'b0;
    update_time = $realtime;
    #(TCK_STOP_NS);
    read_ok(REG_STATUS, word);
    if (word[0] !== 1'b1)
      report("STATUS.BIST_HOLD clear with tck stopped low after the falling edge in Update-DR");
    for (int b = 0; b < 4; b++)
      if (pix_in_ready[b] || pix_out_valid[b])
        report($sformatf("band %0d: stream not held with tck stopped low after the falling edge in Update-DR", b));
    tck_held_low = 1'b0;
    @(posedge tck);
  endtask

  // read fault planted in one bank's model, as port 4b + k of BIST_STAT
  int fault_port = -1;
  int fault_address = 0;
  int fault_march = 1;

  // a passing run: done and pass, and every macro port without a fail and with address 0
  function automatic void check_bist_pass(logic [255:0] status, string when);
    if (status[1:0] !== 2'b11)
      report($sformatf("BIST status%s: done %0d pass %0d", when, status[0], status[1]));
    for (int p = 0; p < 24; p++)
      if (status[2 + 10 * p] !== 1'b0 || status[3 + 10 * p +: 9] !== 9'd0)
        report($sformatf("BIST macro port %0d%s: fail %0d, address %0d", p, when, status[2 + 10 * p],
                         status[3 + 10 * p +: 9]));
  endfunction

  task automatic wait_bist_done(output logic [255:0] status);
    real started;
    started = $realtime;
    do begin
      #10000.0;
      read_bist_status(status);
    end while (!status[0] && $realtime - started < 400000.0);
  endtask

  // power-on: all resets from time zero, released one after another
  task automatic power_on();
    reset_checks = 1'b0;
    #0.5;
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    #120.0;
    reset_checks = 1'b1;
    #83.3;
    presetn = 1'b1;
    #11.7;
    trst_n = 1'b1;
    #17.9;
    rst_n = 1'b1;
    core_release_time = $realtime;
    jtag_idle(2);
  endtask

  // correlator results, one slot after another, read once the slot's result line has started
  int accepted_seen [4];
  int converged_line [4];
  int checks_after_load = 0;

  function automatic bit load_in(int band, int first, int last);
    for (int i = 1; i < pushed_count[band] && i < 16; i++)
      if (int'(pushed[band][i][0][15:0]) > first && int'(pushed[band][i][0][15:0]) <= last)
        return 1'b1;
    return 1'b0;
  endfunction

  // a segment load of the band or of the reference between two lines
  function automatic bit segment_load_between(int band, int first, int last);
    return load_in(0, first, last) || load_in(band, first, last);
  endfunction

  task automatic check_slots();
    logic [31:0] cause;
    logic [31:0] last;
    logic [31:0] target;
    logic [31:0] count;
    logic [31:0] status;
    logic [31:0] interval;
    int band;
    int next_band;
    int ru;
    int rv;
    for (int b = 0; b < 4; b++) begin
      accepted_seen[b] = 0;
      converged_line[b] = -1;
    end
    for (int k = 0; k < slots_expected; k++) begin
      wait (lines_started[0] > SLOT_LINES * (k + 1));
      wait_status_line(SLOT_LINES * (k + 1) + 1);
      band = int'(corr[1 + 4 * k + 1]);
      read_ok(REG_CORR_CAUSE, cause);
      read_ok(REG_CORR_LAST, last);
      if (band >= 1 && band <= 3)
        read_ok(REG_TARGET1 + 12'(4 * (band - 1)), target);
      else
        target = corr[1 + 4 * k + 2];
      read_ok(REG_CORR_COUNT, count);
      read_ok(REG_STATUS, status);
      read_ok(REG_CORR_INTERVAL, interval);
      $display("slot %0d band %0d: cause %h last %08h target %08h count %08h interval %0d", k, band, cause, last,
               target, count, interval);
      if (k > 0 && interval !== SLOT_LINES)
        report($sformatf("slot %0d: CORR_INTERVAL %0d, expected %0d", k, interval, SLOT_LINES));
      next_band = last_ctrl[3:2] != 2'd0 ? int'(last_ctrl[3:2]) : 1 + (k + 1) % 3;
      if (int'(status[3:2]) != next_band)
        report($sformatf("slot %0d: STATUS.CORR_BAND %0d while slot %0d runs for band %0d", k + 1, status[3:2], k + 1,
                         next_band));
      if (cause !== corr[1 + 4 * k])
        report($sformatf("slot %0d: CORR_CAUSE %08h, expected %08h", k, cause, corr[1 + 4 * k]));
      if (target !== corr[1 + 4 * k + 2])
        report($sformatf("slot %0d: TARGET%0d %08h, expected %08h", k, band, target, corr[1 + 4 * k + 2]));
      if (last !== corr[1 + 4 * k + 3])
        report($sformatf("slot %0d: CORR_LAST %08h, expected %08h", k, last, corr[1 + 4 * k + 3]));

      // a rejected patch never moves a target and is counted
      if (test_name == "reject") begin
        if (cause[0] || cause[3:1] == 3'b000)
          report($sformatf("slot %0d: CORR_CAUSE %08h on a flat, saturated or noise patch", k, cause));
        if (target !== 32'd0)
          report($sformatf("slot %0d: target of band %0d moved to %08h", k, band, target));
        if (count !== {16'(k + 1), 16'd0})
          report($sformatf("slot %0d: CORR_COUNT %08h, expected %0d rejected and none accepted", k, count, k + 1));
      end

      // after two accepted corrections of a band its residual stays below a quarter pixel
      if (test_name == "converge" && band >= 1 && band <= 3) begin
        ru = int'(signed'(last[15:0]));
        rv = int'(signed'(last[31:16]));
        if (accepted_seen[band] >= 2) begin
          if (ru > 64 || ru < -64 || rv > 64 || rv < -64)
            report($sformatf("slot %0d: band %0d residual (%0d, %0d)/256 after two corrections", k, band, ru, rv));
          check_converged_target(k, band, target);
          if (segment_load_between(band, converged_line[band], SLOT_LINES * k + 31))
            checks_after_load++;
        end
        if (cause[0]) begin
          accepted_seen[band]++;
          if (accepted_seen[band] == 2)
            converged_line[band] = SLOT_LINES * (k + 1);
        end
      end
    end
  endtask

  // with equal models the converged target is band 0's displacement less band b's
  task automatic check_converged_target(int slot, int band, logic [31:0] target);
    bit same;
    int tu;
    int tv;
    int want_u;
    int want_v;
    same = pushed_count[band] == pushed_count[0];
    for (int i = 0; i < pushed_count[0] && i < 16; i++)
      for (int j = 0; j < 5; j++)
        if (pushed[band][i][j] !== pushed[0][i][j])
          same = 1'b0;
    if (!same || image_kind[band] != 0 || image_kind[0] != 0)
      return;
    tu = int'(signed'(target[15:0]));
    tv = int'(signed'(target[31:16]));
    want_u = 256 * (int'(image_ex[0]) - int'(image_ex[band]));
    want_v = 256 * (int'(image_ey[0]) - int'(image_ey[band]));
    if (tu - want_u > 64 || want_u - tu > 64 || tv - want_v > 64 || want_v - tv > 64)
      report($sformatf("slot %0d: band %0d target (%0d, %0d)/256, displacement says (%0d, %0d)/256",
                       slot, band, tu, tv, want_u, want_v));
  endtask

  // lowest output rate over whole lines, pixels per 1,000 cycles
  function automatic real line_rate(int first, int last);
    real lowest;
    real rate;
    lowest = 1.0e9;
    for (int b = 0; b < 4; b++) begin
      rate = 1000.0 * real'((last - first) * COLUMNS) / real'(line_cycle[b][last] - line_cycle[b][first]);
      if (rate < lowest)
        lowest = rate;
    end
    return lowest;
  endfunction

  // with the compressor always ready and the source lines written, a line takes its fill cycle and 1,024 pixels
  function automatic void check_line_periods(int first, int last, int limit = COLUMNS + 1);
    longint period;
    longint shortest;
    longint longest;
    int longest_line;
    if (last <= first)
      report($sformatf("line periods over lines %0d to %0d: no line to measure", first, last));
    for (int b = 0; b < 4; b++) begin
      shortest = 1 << 30;
      longest = 0;
      longest_line = first;
      for (int line = first; line < last; line++) begin
        period = line_cycle[b][line + 1] - line_cycle[b][line];
        if (period < shortest)
          shortest = period;
        if (period < COLUMNS + 1 || period > limit)
          report($sformatf("band %0d line %0d starts %0d cycles after line %0d", b, line + 1, period, line));
        if (period > longest) begin
          longest = period;
          longest_line = line;
        end
      end
      $display("band %0d line periods over lines %0d to %0d: %0d to %0d cycles, the longest before line %0d", b,
               first, last, shortest, longest, longest_line + 1);
    end
  endfunction

  task automatic set_flow(bit source_gaps, bit sink_stalls);
    for (int b = 0; b < 4; b++) begin
      source_random[b] = source_gaps;
      sink_random[b] = sink_stalls;
    end
  endtask

  // a band that a run took out of the alignment check must be back in it
  function automatic void check_realigned(string when);
    for (int b = 0; b < 4; b++)
      if (realign[b])
        report($sformatf("band %0d not back in the alignment check %s", b, when));
  endfunction

  // runs

  task automatic stream_case(string name);
    load_case(name);
    source_enable = 1'b1;
    power_on();
    replay_stim();
    check_slots();
    wait_lines(lines_expected);
  endtask

  task automatic run_workload();
    logic [31:0] interval;
    real rate;
    int first;
    load_case("workload");
    $readmemh("tests/cases/workload/window.hex", window);
    set_flow(1'b0, 1'b0);
    source_enable = 1'b1;
    power_on();
    replay_stim();
    check_slots();
    wait_lines(lines_expected);
    if (int'(window[1]) < MAX_LINES)
      wait (lines_started[0] > int'(window[1]));
    read_ok(REG_CORR_INTERVAL, interval);
    first = lines_expected > 12 ? 4 : 2;
    rate = line_rate(first, lines_expected - 1);
    check_line_periods(first, lines_expected - 1);
    $display("FIGURE pixels_per_kcycle %0.1f", rate);
    $display("FIGURE correction_line_times %0d", interval);
    if (int'(window[1]) < MAX_LINES) begin
      $display("FIGURE load_from_ns %0.1f", line_time[0][window[0]]);
      $display("FIGURE load_to_ns %0.1f", line_time[0][window[1]]);
    end else begin
      report($sformatf("load window ends at line %0d, beyond the bench's table", window[1]));
    end
    if (rate < 996.0)
      report($sformatf("output rate %0.1f pixels per 1,000 cycles, below 996", rate));
    if (interval > 48 || interval == 0)
      report($sformatf("correction interval %0d line times, limit 48", interval));
  endtask

  // RUN cleared in mid-line: no line_go follows once the write has completed, and the lines go on when it is set
  task automatic pause_run();
    int held;
    int seen;
    int line;
    line = out_line[0];
    wait (out_line[0] == line && out_column[0] >= 500);
    write_ok(REG_CTRL, last_ctrl & ~32'h1);
    read_line_count(held);
    for (int i = 0; i < 8 && lines_done() < held; i++)
      #(1100.0 * clk_period);
    #(3.0 * 1100.0 * clk_period);
    read_line_count(seen);
    if (seen != held)
      report($sformatf("lines %0d to %0d started after RUN was cleared", held, seen - 1));
    if (lines_done() != held || out_column[0] != 0)
      report($sformatf("RUN cleared at line %0d: output stopped at line %0d pixel %0d, expected the end of line %0d",
                       line, out_line[0], out_column[0], held - 1));
    write_ok(REG_CTRL, last_ctrl);
    $display("RUN cleared in line %0d held the output after line %0d", line, held - 1);
  endtask

  // all bands wait at the end of a band's last segment until its next sample is pushed
  task automatic extend_segments();
    int last_line;
    int seen;
    last_line = int'(pushed[0][pushed_count[0] - 1][0][15:0]);
    for (int b = 1; b < 4; b++)
      if (int'(pushed[b][pushed_count[b] - 1][0][15:0]) < last_line)
        last_line = int'(pushed[b][pushed_count[b] - 1][0][15:0]);
    wait_status_line(last_line);

    // every band waits at the hold, so the lines after it start together
    wait_lines(last_line);
    for (int b = 0; b < 4; b++)
      check_alignment[b] = 1'b1;

    for (int b = 0; b < 4; b++) begin
      #(3.0 * 1100.0 * clk_period);
      read_line_count(seen);
      if (seen != last_line)
        report($sformatf("%0d lines started with the segments ending at line %0d", seen, last_line - 1));
      write_ok(REG_SMP_LINE, 32'(last_line + 10));
      write_ok(REG_SMP_U0, pushed[b][pushed_count[b] - 1][1]);
      write_ok(REG_SMP_V0, pushed[b][pushed_count[b] - 1][2]);
      write_ok(REG_SMP_DU, pushed[b][pushed_count[b] - 1][3]);
      write_ok(REG_SMP_DV, pushed[b][pushed_count[b] - 1][4]);
      write_ok(REG_SMP_PUSH, 32'(b));
    end
    wait_status_line(last_line + 10);
    #(3.0 * 1100.0 * clk_period);
    read_line_count(seen);
    if (seen != last_line + 10)
      report($sformatf("%0d lines started with the segments ending at line %0d", seen, last_line + 9));
    $display("lines held at %0d and %0d, the ends of the segments", last_line, last_line + 10);
  endtask

  task automatic run_backpressure();
    int split;
    real rate;
    load_case("plain");
    set_flow(1'b1, 1'b1);
    for (int b = 0; b < 4; b++)
      check_alignment[b] = 1'b0;
    source_enable = 1'b1;
    power_on();
    replay_stim();
    split = lines_expected / 2;
    wait_lines(3);
    pause_run();
    wait_lines(split);
    $display("random flow over lines 0 to %0d, full rate from there", split - 1);
    set_flow(1'b0, 1'b0);
    for (int b = 0; b < 4; b++)
      realign[b] = 1'b1;
    wait_lines(lines_expected);
    check_realigned("after the random flow");
    if (lines_expected - 1 - (split + 3) >= 2) begin
      rate = line_rate(split + 3, lines_expected - 1);
      $display("full-rate output over lines %0d to %0d: %0.1f pixels per 1,000 cycles", split + 3,
               lines_expected - 1, rate);
      if (rate < 996.0)
        report($sformatf("full-rate output %0.1f pixels per 1,000 cycles, below 996", rate));
    end else begin
      report("the case is too short for the full-rate check");
    end
    extend_segments();
    single_stall();
  endtask

  // The stall_realign case follows in the backpressure run. Band 3's sink refuses beats for 9 cycles once in the
  // middle of line 3, and every ready is 1 before and after. The stall ends long before the last 32 pixels of line 3,
  // so band 3 must be back in step from the start of line 4, and the lines from there on take 1,025 cycles.
  localparam int STALL_LINE = 3;
  localparam int STALL_CYCLES = 9;

  task automatic single_stall();
    set_flow(1'b0, 1'b0);
    load_case("stall_realign");
    source_enable = 1'b1;
    power_on();
    fork
      replay_stim();
      begin
        wait (out_line[3] == STALL_LINE && out_column[3] == COLUMNS / 2);
        check_alignment[3] = 1'b0;
        realign[3] = 1'b1;
        sink_refusals[3] = STALL_CYCLES;
      end
    join
    wait_lines(lines_expected);
    for (int b = 0; b < 4; b++)
      if (refused_beats[b] != (b == 3 ? STALL_CYCLES : 0))
        report($sformatf("band %0d: %0d beats refused, expected %0d", b, refused_beats[b], b == 3 ? STALL_CYCLES : 0));
    for (int line = STALL_LINE + 1; line < lines_expected; line++)
      if (line_cycle[3][line] != line_cycle[0][line])
        report($sformatf("band 3 line %0d starts %0d cycles after band 0, after a stall of %0d cycles in line %0d", line,
                         line_cycle[3][line] - line_cycle[0][line], STALL_CYCLES, STALL_LINE));
    check_realigned("after a single stall");
    check_line_periods(STALL_LINE + 1, lines_expected - 1);
  endtask

  task automatic run_converge();
    set_flow(1'b0, 1'b0);
    stream_case("converge");
    check_line_periods(4, lines_expected - 1);
    $display("%0d slots measured a converged band after a segment load", checks_after_load);
    if (checks_after_load == 0)
      report("no slot measured a converged band after a segment load");
    replan_update();
  endtask

  // The replan_update case follows in the converge run. Band 1's segment from line 60 commits late in line 45 and
  // restarts the plan of line 46, whose line_go carries slot 0's update for band 1. The bench pushes band 1's last
  // sample PUSH_CYCLES after the first pixel of line 45, so that the partition's port takes the segment's last word
  // in the cycle before line 46's line_go, and line 46 must still use the old target. The figure was found with a
  // probe on band 1's ports over pushes from 776 to 790 cycles: 782 to 784 give that cycle, 780 and 781 take the last
  // word three cycles before the line_go, 785 and later take it after the line_go, and 776 to 779 restart the plan
  // early enough to hold the line_go back by five to seven cycles. It fits the latencies of the APB crossing, the model unit
  // and the line control of this RTL, which the specification gives only roughly.
  localparam int PUSH_CYCLES = 783;

  task automatic replan_update();
    logic [31:0] late [7];
    int first;
    load_case("replan_update");
    $readmemh("tests/cases/replan_update/push.hex", late);
    first = int'(late[0]);
    source_enable = 1'b1;
    power_on();
    replay_stim();
    for (int i = 0; i < 5; i++)
      write_ok(REG_SMP_LINE + 12'(4 * i), late[2 + i]);
    fork
      check_slots();
      begin
        wait (lines_started[0] > first);
        while (cycle < line_cycle[0][first] + PUSH_CYCLES)
          @(posedge clk);
        write_ok(REG_SMP_PUSH, late[1]);
      end
    join
    wait_lines(lines_expected);
    check_line_periods(4, lines_expected - 1);
  endtask

  // Band 1 steps down three lines under backpressure, band 2 steps up three lines at full rate. The detector skips
  // one cycle in front of column 10 of every line, so that a held input loses one of the beats still in flight and
  // takes its last pixel on a second request. Band 1's sink is ready again from line 70, and band 1 must then fall
  // back in step with the others.
  task automatic run_vstep();
    set_flow(1'b0, 1'b0);
    sink_random[1] = 1'b1;
    check_alignment[1] = 1'b0;
    source_gap_column = 10;
    load_case("vstep");
    source_enable = 1'b1;
    power_on();
    replay_stim();
    fork
      check_slots();
      begin
        wait_lines(SLOT_LINES + 24);
        sink_random[1] = 1'b0;
        realign[1] = 1'b1;
      end
    join
    wait_lines(lines_expected);
    check_realigned("after the random sink");
    check_line_periods(SLOT_LINES + 28, lines_expected - 1);
  endtask

  // Band 0 changes source line inside the pixels clamped at its left border, on a steep skew that leaves the strip
  // buffer one line of room. From its third sample on its sink stalls at random, so that the per-pixel steps are held
  // in every cycle of a stall while its flat lines cross a line boundary.
  task automatic run_skew();
    int flat;
    set_flow(1'b0, 1'b0);
    load_case("skew");
    source_enable = 1'b1;
    power_on();
    replay_stim();
    flat = int'(pushed[0][2][0][15:0]);
    wait_lines(flat);
    check_alignment[0] = 1'b0;
    sink_random[0] = 1'b1;
    wait_lines(lines_expected);
    check_line_periods(1, flat - 1);
  endtask

  // Band 2 changes source line on pixel 2 of every line, one pixel after its first column word step, and band 3 on
  // pixel 1 at the top border. With the compressor always ready every band stays aligned over the whole case.
  // The slope_turn and upward_hold cases follow in the same run. In both a band stands still while the lowest source
  // line that it needs falls two lines below that of earlier lines, through a turning slope or through an upward
  // offset step, so the writer must still hold those lines.
  // The kept_line and steep_descent cases follow at dv0 between 1/3 and 0.5 with a steep slope, where the writer
  // keeps one line below the next line. In kept_line an upward step of band 1 needs that line, and in steep_descent
  // lines of six source lines must still start 1,025 cycles apart.
  task automatic run_skew_borders();
    set_flow(1'b0, 1'b0);
    stream_case("skew_borders");
    check_line_periods(1, lines_expected - 1);
    stream_case("slope_turn");
    check_line_periods(1, lines_expected - 1);
    stream_case("upward_hold");
    check_line_periods(1, lines_expected - 1);
    stream_case("kept_line");
    check_line_periods(1, lines_expected - 1);
    stream_case("steep_descent");
    check_line_periods(1, lines_expected - 1);
  endtask

  // RUN is set without waiting for full strip buffers, and the source holds back 0 to 3 cycles in the middle of each
  // line, so the source falls behind the output and holds line starts back by a few cycles at a time. A band starts
  // each line a fixed time after its line_go, however late the source lets it come, so band 3's pixel-1 lead always
  // has free cycles to be read and no line has an idle cycle.
  int input_end_first = COLUMNS;
  int input_end_last = -1;

  function automatic void note_input_end();
    if (!input_limited || lines_started[0] == 0)
      return;
    if (out_column[0] < input_end_first)
      input_end_first = out_column[0];
    if (out_column[0] > input_end_last)
      input_end_last = out_column[0];
  endfunction

  // Over whole rounds of the source's gap pattern from line first, every band's lines take exactly the source's time,
  // and some take longer than 1,025 cycles.
  function automatic void check_source_paced(int first, int last);
    int lines;
    longint source_cycles;
    longint output_cycles;
    int held;
    lines = (last - first) / source_gap_spread * source_gap_spread;
    if (lines == 0)
      report($sformatf("lines %0d to %0d: no whole round of the source's gaps", first, last));
    source_cycles = 0;
    for (int line = first; line < first + lines; line++)
      source_cycles += COLUMNS + gap_length(line);
    for (int b = 0; b < 4; b++) begin
      output_cycles = line_cycle[b][first + lines] - line_cycle[b][first];
      held = 0;
      for (int line = first; line < first + lines; line++)
        if (line_cycle[b][line + 1] - line_cycle[b][line] > COLUMNS + 1)
          held++;
      if (output_cycles != source_cycles || held == 0)
        report($sformatf("band %0d lines %0d to %0d: %0d cycles, %0d lines held back, the source's lines take %0d",
                         b, first, first + lines, output_cycles, held, source_cycles));
    end
    $display("lines %0d to %0d follow the source's %0d cycles", first, first + lines, source_cycles);
  endfunction

  function automatic void check_no_idle(int last);
    for (int line = 0; line <= last; line++)
      for (int b = 0; b < 4; b++)
        if (line_idle[b][line] != 0)
          report($sformatf("band %0d line %0d: %0d idle cycles inside the line", b, line, line_idle[b][line]));
  endfunction

  task automatic run_late_lead();
    set_flow(1'b0, 1'b0);
    input_limited = 1'b1;
    source_gap_column = COLUMNS / 2;
    source_gap_spread = 4;
    stream_case("skew_borders");
    check_line_periods(1, lines_expected - 1, COLUMNS + 1 + 2 * (source_gap_spread - 1));
    check_source_paced(4, lines_expected - 1);
    check_no_idle(lines_expected - 1);
    $display("source lines ended at output pixels %0d to %0d of band 0", input_end_first, input_end_last);
    if (input_end_last - input_end_first < source_gap_spread - 1)
      report("the source's gaps did not move the line ends");
    lost_leads();
  endtask

  // The lost_lead case follows under the same source. Each line steps a column word on pixel 1021 and enters on pixel
  // 1022 the source line that the next line enters on pixel 1, so the last pixels of a line read the bank of the next
  // line's lead in two cycles running. The lead is read in the cycles between line_go and pixel 1021, so every line
  // runs without an idle cycle. The segment ends at line 24, and the lines after the hold run at full rate.
  task automatic lost_leads();
    int last;
    stream_case("lost_lead");
    last = lines_expected - 1;
    check_line_periods(1, last, COLUMNS + 1 + 2 * (source_gap_spread - 1));
    check_source_paced(4, last);
    check_no_idle(last);
    extend_segments();
    check_line_periods(last + 1, last + 10);
  endtask

  // every band steps a column word on pixel 1 and changes line on pixel 2
  // The border_lead case follows in the same run, because the bench has no run to spare. Its lines enter a source
  // line on pixel 1 past the right border, where the window keeps the lead word for the whole line.
  task automatic run_second_change();
    set_flow(1'b0, 1'b0);
    stream_case("second_change");
    check_line_periods(1, lines_expected - 1);
    stream_case("border_lead");
    check_line_periods(1, lines_expected - 1);
  endtask

  task automatic run_reject();
    set_flow(1'b0, 1'b0);
    stream_case("reject");
    check_line_periods(4, lines_expected - 1);
  endtask

  // From the random state that the run's plusargs give every register, presetn and then trst_n alone at their minimum
  // lengths while rst_n holds the core, each with an access in its first cycle after, and then all three together at
  // their minimum lengths. The core is held because its random state would stream and write at random. The first
  // clock edges are not judged, since a synchronized reset may start low and make no edge.
  task automatic resets_from_random_start();
    logic [31:0] data;
    bit error;
    bit done_apb;
    reset_checks = 1'b0;
    #0.5;
    rst_n = 1'b0;
    fork
      pulse_reset(RESET_APB);
      begin
        #30.0;
        reset_checks = 1'b1;
      end
    join
    first_apb_access(REG_ID, "presetn alone from a random start", data, error);
    if (error || data !== ID_VALUE)
      report($sformatf("ID in the first cycle after presetn alone from a random start: %08h, pslverr %0d", data,
                       error));
    apb_read(REG_CTRL, data, error);
    if (!error || data !== 32'h0)
      report($sformatf("CTRL read with the core held in reset: %08h, pslverr %0d", data, error));
    pulse_reset(RESET_TAP);
    first_tap_access("in the first cycle after trst_n alone from a random start");
    rst_n = 1'b1;
    core_release_time = $realtime;
    wait_core();

    done_apb = 1'b0;
    fork
      pulse_reset(RESET_ALL);
      begin
        @(posedge presetn);
        first_apb_access(REG_ID, "presetn with the others", data, error);
        if (error || data !== ID_VALUE)
          report($sformatf("ID in the first cycle after presetn with the others: %08h, pslverr %0d", data, error));
        done_apb = 1'b1;
      end
      begin
        @(posedge trst_n);
        first_tap_access("in the first cycle after trst_n with the others");
      end
      begin
        @(posedge rst_n);
        wait (done_apb);
        wait_core();
      end
    join
    $display("resets alone and together from a random start: done at %0.1f ns", $realtime);
  endtask

  task automatic run_apb();
    register_t entry;
    logic [31:0] data;
    logic [31:0] level;
    logic [31:0] pattern;
    bit error;
    int pushes;
    logic [11:0] unmapped [16] = '{12'h00C, 12'h02C, 12'h030, 12'h03C, 12'h070, 12'h074, 12'h080, 12'h100,
                                  12'h800, 12'hFFC, 12'h001, 12'h002, 12'h007, 12'h041, 12'h06E, 12'h024};

    // reset values
    for (int i = 0; i < REGISTER_COUNT; i++) begin
      entry = register_entry(i);
      read_expect(entry.address, entry.reset_value, "reset value");
    end

    // read and write, reserved bits read as zero
    for (int i = 0; i < REGISTER_COUNT; i++) begin
      entry = register_entry(i);
      if (!entry.writable)
        continue;
      for (int p = 0; p < 3; p++) begin
        pattern = p == 0 ? 32'hFFFF_FFFF : (p == 1 ? 32'h5A5A_A5A5 : 32'h0000_0000);
        if (entry.address == REG_CORR_WIN_X)
          pattern = p == 0 ? 32'hFFFF_FC00 | 32'd992 : (p == 1 ? 32'h0000_0155 : 32'h0);
        write_ok(entry.address, pattern);
        read_expect(entry.address, pattern & entry.mask, "read back");
      end
      write_ok(entry.address, entry.reset_value);
    end

    // a window column above 992 is stored as 992
    write_ok(REG_CORR_WIN_X, 32'd993);
    read_expect(REG_CORR_WIN_X, 32'd992, "CORR_WIN_X after a write of 993");
    write_ok(REG_CORR_WIN_X, 32'hFFFF_FFFF);
    read_expect(REG_CORR_WIN_X, 32'd992, "CORR_WIN_X after a write of all ones");
    write_ok(REG_CORR_WIN_X, 32'd496);

    // read-only registers refuse writes and keep their value
    for (int i = 0; i < REGISTER_COUNT; i++) begin
      entry = register_entry(i);
      if (entry.writable)
        continue;
      apb_write(entry.address, 32'hFFFF_FFFF, error);
      if (!error)
        report($sformatf("write to read-only %03h completed without pslverr", entry.address));
      read_expect(entry.address, entry.reset_value, "read-only after a write");
    end

    // unmapped and unaligned addresses, and reads of SMP_PUSH
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], data, error);
      if (!error || data !== 32'h0)
        report($sformatf("read of %03h: pslverr %0d, data %08h", unmapped[i], error, data));
      if (unmapped[i] == REG_SMP_PUSH)
        continue;
      apb_write(unmapped[i], 32'hFFFF_FFFF, error);
      if (!error)
        report($sformatf("write to unmapped %03h completed without pslverr", unmapped[i]));
    end
    read_expect(REG_SMP_LEVEL, 32'h0, "SMP_LEVEL after writes to unaligned addresses");
    read_expect(REG_CTRL, 32'h0, "CTRL after writes elsewhere");

    // sample queues fill to four, then refuse
    for (int band = 0; band < 4; band += 3) begin
      pushes = 0;
      level = '0;
      while (pushes < 8) begin
        write_ok(REG_SMP_LINE, 32'(100 * pushes));
        write_ok(REG_SMP_U0, 32'h0001_0000 * 32'(pushes));
        write_ok(REG_SMP_V0, 32'h0001_0000 * 32'(pushes));
        write_ok(REG_SMP_DU, 32'h0100_0000);
        write_ok(REG_SMP_DV, 32'h0);
        write_ok(REG_SMP_PUSH, 32'(band));
        pushes++;
        #3000.0;
        read_ok(REG_SMP_LEVEL, level);
        if (level[4 * band +: 4] == 4'd4)
          break;
      end
      if (level[4 * band +: 4] != 4'd4) begin
        report($sformatf("band %0d queue level %0d after %0d pushes", band, level[4 * band +: 4], pushes));
      end else begin
        apb_write(REG_SMP_PUSH, 32'(band), error);
        if (!error)
          report($sformatf("push onto the full queue of band %0d completed without pslverr", band));
        #3000.0;
        read_expect(REG_SMP_LEVEL, level, "SMP_LEVEL after a refused push");
      end
      $display("band %0d queue full after %0d pushes, SMP_LEVEL %08h", band, pushes, level);
    end
  endtask

  task automatic run_bist();
    logic [255:0] data;
    logic [255:0] status;
    logic [3:0] captured;
    logic [31:0] word;
    real update_time;

    load_case("plain");
    source_enable = 1'b1;
    power_on();

    // identification and bypass
    jtag_reset();
    read_idcode("after test-logic-reset");
    jtag_ir(IR_IDCODE, captured);
    if (captured !== 4'b0001)
      report($sformatf("instruction register captured %04b, expected 0001", captured));
    read_idcode("with IDCODE loaded");
    read_idcode_paused();
    for (int i = 0; i < 3; i++) begin
      logic [3:0] code;
      code = i == 0 ? IR_BYPASS : (i == 1 ? 4'b0101 : 4'b0011);
      jtag_ir(code, captured);
      jtag_dr(9, 256'h0B5, data);
      if (data[0] !== 1'b0 || data[8:1] !== 8'hB5)
        report($sformatf("bypass with instruction %04b shifted out %03h, expected %03h", code, data[8:0], 9'h16A));
    end

    // nothing has run yet
    read_bist_status(status);
    if (status[1:0] !== 2'b00)
      report($sformatf("BIST status before any start: done %0d pass %0d", status[0], status[1]));
    jtag_ir(IR_BIST_CTRL, captured);
    jtag_dr(1, 256'd0, data);
    #3000.0;
    read_ok(REG_STATUS, word);
    if (word[0] !== 1'b0)
      report("STATUS.BIST_HOLD high after writing 0 to BIST_CTRL");

    // streams running, then a BIST from the tap
    replay_stim();
    wait_lines(3);
    start_bist_stopped_tck(update_time);
    $display("BIST started at %0.1f ns with line %0d streaming", update_time, lines_done());
    #(64.0 * clk_period);
    check_hold = 1'b1;
    wait_bist_done(status);
    $display("BIST done after %0.1f us", ($realtime - update_time) / 1000.0);
    check_bist_pass(status, "");
    read_ok(REG_STATUS, word);
    if (word[0] !== 1'b1)
      report("STATUS.BIST_HOLD low after the BIST");

    // a second start has no effect, the result stays
    start_bist(update_time);
    #3000.0;
    read_bist_status(status);
    if (status[1:0] !== 2'b11)
      report($sformatf("BIST status after a second start: done %0d pass %0d", status[0], status[1]));
    #20000.0;

    // rst_n ends the hold and clears the result
    #(0.3 * clk_period);
    check_hold = 1'b0;
    pulse_reset(RESET_CORE);
    replay_stim();
    read_ok(REG_STATUS, word);
    if (word[0] !== 1'b0)
      report("STATUS.BIST_HOLD still high after rst_n");
    read_bist_status(status);
    if (status[1:0] !== 2'b00)
      report($sformatf("BIST status after rst_n: done %0d pass %0d", status[0], status[1]));
    wait_lines(3);

    // rst_n in the middle of a march clears the run, the streams go on, and the next BIST passes
    start_bist(update_time);
    #(64.0 * clk_period);
    check_hold = 1'b1;
    #30000.0;
    read_bist_status(status);
    if (status[1:0] !== 2'b00)
      report($sformatf("BIST status while the march runs: done %0d pass %0d", status[0], status[1]));
    check_hold = 1'b0;
    pulse_reset(RESET_CORE);
    replay_stim();
    read_ok(REG_STATUS, word);
    if (word[0] !== 1'b0)
      report("STATUS.BIST_HOLD high after rst_n stopped a BIST");
    read_bist_status(status);
    if (status[1:0] !== 2'b00)
      report($sformatf("BIST status after rst_n stopped a BIST: done %0d pass %0d", status[0], status[1]));
    wait_lines(lines_expected);
    start_bist(update_time);
    #(64.0 * clk_period);
    check_hold = 1'b1;
    wait_bist_done(status);
    check_bist_pass(status, " after a stopped BIST");
    status_across_reset();

    // the fourth march meets the planted read fault
    if (fault_port >= 0 && fault_march != 4)
      report($sformatf("the planted fault starts in march %0d, the run's fourth march is the faulty one", fault_march));
    check_hold = 1'b0;
    #(0.37 * clk_period);
    pulse_reset(RESET_CORE);
    wait_core();
    start_bist(update_time);
    wait_bist_done(status);
    check_bist_fault(status);
  endtask

  // A BIST_STAT scan from Run-Test/Idle enters Select-DR-Scan at one rising tck edge and captures two rising edges
  // later. rst_n falls STATUS_RESET_LEAD ns before the capture edge, after a scan that read done and pass, and is held
  // over the whole scan, so the scan must shift out all zeros.
  localparam real STATUS_RESET_LEAD = 15.0;

  task automatic status_across_reset();
    logic [255:0] status;
    int fails;
    fork
      jtag_dr(BIST_STAT_BITS, '0, status);
      begin
        @(posedge tck);
        #(2.0 * tck_period - STATUS_RESET_LEAD);
        check_hold = 1'b0;
        rst_n = 1'b0;
      end
    join
    fails = 0;
    for (int p = 0; p < 24; p++)
      if (status[2 + 10 * p] !== 1'b0 || status[3 + 10 * p +: 9] !== 9'd0)
        fails++;
    if (status[BIST_STAT_BITS - 1:0] !== '0)
      report($sformatf("BIST_STAT with rst_n falling %0.1f ns before capture: done %0d pass %0d, %0d ports not clear",
                       STATUS_RESET_LEAD, status[0], status[1], fails));
    rst_n = 1'b1;
    core_release_time = $realtime;
  endtask

  // done without pass, and a fail with the planted address on the faulty bank's port alone
  function automatic void check_bist_fault(logic [255:0] status);
    logic       fail;
    logic [8:0] address;
    if (fault_port < 0) begin
      report("no read fault planted (+sram_fault_band and +sram_fault_bank)");
      return;
    end
    if (status[1:0] !== 2'b01)
      report($sformatf("BIST status with a read fault in port %0d: done %0d pass %0d", fault_port, status[0],
                       status[1]));
    for (int p = 0; p < 24; p++) begin
      fail = p == fault_port;
      address = p == fault_port ? 9'(fault_address) : 9'd0;
      if (status[2 + 10 * p] !== fail || status[3 + 10 * p +: 9] !== address)
        report($sformatf("BIST macro port %0d with a read fault at port %0d address %0d: fail %0d, address %0d", p,
                         fault_port, fault_address, status[2 + 10 * p], status[3 + 10 * p +: 9]));
    end
    $display("BIST with a read fault at port %0d address %0d: done %0d pass %0d", fault_port, fault_address,
             status[0], status[1]);
  endfunction

  // an access presented while presetn is low is not accepted
  task automatic access_during_presetn();
    #(0.31 * pclk_period);
    presetn = 1'b0;
    @(negedge apb_clk);
    psel = 1'b1;
    paddr = REG_ID;
    pwrite = 1'b0;
    @(negedge apb_clk);
    penable = 1'b1;
    repeat (8) begin
      @(posedge apb_clk);
      if (pready)
        report("pready high for an access presented while presetn is low");
    end
    @(negedge apb_clk);
    psel = 1'b0;
    penable = 1'b0;
    #(0.23 * pclk_period);
    presetn = 1'b1;
  endtask

  task automatic first_apb_access(input logic [11:0] address, input string when, output logic [31:0] data,
                                  output bit error);
    bit aborted;
    apb_access(1'b0, address, '0, 1'b1, data, error, aborted);
    if (aborted)
      report($sformatf("apb read in the first cycle after %s was aborted", when));
  endtask

  // tap access from the first tck cycle after trst_n, with tms held at 1 until the synchronizer has released
  task automatic first_tap_access(string when);
    bit unused;
    repeat (3) jtag_clock(1'b1, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
    read_idcode(when);
  endtask

  task automatic run_reset();
    logic [255:0] status;
    logic [31:0] data;
    bit error;
    bit done_apb;
    real when;

    load_case("plain");

    // Every reset together at its minimum length, from the random state that the run's plusargs give every
    // register. The first clock edges are not judged, since a synchronized reset may start low and make no edge.
    source_enable = 1'b1;
    reset_checks = 1'b0;
    done_apb = 1'b0;
    #0.5;
    fork
      pulse_reset(RESET_ALL);
      begin
        #30.0;
        reset_checks = 1'b1;
      end
      begin
        @(posedge presetn);
        first_apb_access(REG_ID, "presetn", data, error);
        if (error || data !== ID_VALUE)
          report($sformatf("ID in the first cycle after presetn: %08h, pslverr %0d", data, error));
        done_apb = 1'b1;
      end
      begin
        @(posedge trst_n);
        first_tap_access("in the first cycle after trst_n");
      end
      begin
        @(posedge rst_n);
        wait (done_apb);
        replay_stim();
      end
    join
    $display("all resets from a random start: done at %0.1f ns", $realtime);
    wait_lines(2);

    // presetn alone during an apb read, streams run on
    fork
      apb_read(REG_STATUS, data, error);
      begin
        @(posedge pclk);
        @(posedge pclk);
        #(7.3);
        pulse_reset(RESET_APB);
      end
    join
    first_apb_access(REG_CTRL, "presetn", data, error);
    if (error || data !== last_ctrl)
      report($sformatf("CTRL in the first cycle after presetn: %08h, pslverr %0d, expected %08h", data, error,
                       last_ctrl));
    access_during_presetn();
    read_expect(REG_ID, ID_VALUE, "ID after presetn");

    // trst_n alone during an IDCODE scan
    fork
      read_idcode_quiet();
      begin
        repeat (12) @(posedge tck);
        #(13.1);
        pulse_reset(RESET_TAP);
      end
    join
    first_tap_access("in the first cycle after trst_n alone");
    wait_lines(3);
    if (lines_matched[0] < 3)
      report("streams did not run on through presetn and trst_n");
    $display("presetn and trst_n alone: done at %0.1f ns, line %0d", $realtime, lines_done());

    // rst_n alone in mid-line, with an apb read while the core is in reset
    wait (out_column[0] == 300);
    #(0.41 * clk_period);
    when = $realtime;
    fork
      pulse_reset(RESET_CORE);
      begin
        repeat (3) @(posedge pclk);
        apb_read(REG_CORR_WIN_X, data, error);
        if ($realtime < when + 16.0 * clk_period ? (!error || data !== 32'h0)
                                                  : (error ? data !== 32'h0 : data !== 32'd496))
          report($sformatf("CORR_WIN_X read begun with the core in reset: %08h, pslverr %0d", data, error));
      end
    join
    first_apb_access(REG_CORR_WIN_X, "rst_n", data, error);
    if (error ? data !== 32'h0 : data !== 32'd496)
      report($sformatf("CORR_WIN_X in the first cycle after rst_n: %08h, pslverr %0d", data, error));
    replay_stim();
    wait_lines(3);
    $display("rst_n alone: done at %0.1f ns", $realtime);

    // a long core reset: core registers refuse, the ID register answers
    #(0.37 * clk_period);
    rst_n = 1'b0;
    repeat (4) @(posedge pclk);
    apb_read(REG_CTRL, data, error);
    if (!error || data !== 32'h0)
      report($sformatf("CTRL read with the core in reset: %08h, pslverr %0d", data, error));
    apb_write(REG_CTRL, 32'h1, error);
    if (!error)
      report("CTRL write with the core in reset completed without pslverr");
    apb_read(REG_ID, data, error);
    if (error || data !== ID_VALUE)
      report($sformatf("ID read with the core in reset: %08h, pslverr %0d", data, error));
    apb_read(REG_TARGET1, data, error);
    if (!error || data !== 32'h0)
      report($sformatf("TARGET1 read with the core in reset: %08h, pslverr %0d", data, error));
    read_idcode("with the core in reset");
    read_bist_status(status);
    if (status[0] !== 1'b0)
      report("BIST_STAT done with the core in reset");
    #(0.19 * clk_period);
    rst_n = 1'b1;
    core_release_time = $realtime;
    wait_core();
    read_expect(REG_CTRL, 32'h0, "CTRL after a write refused in reset");
    replay_stim();
    wait_lines(2);

    // every reset together in mid-traffic, then the whole case
    wait (out_column[0] == 700);
    #(0.63 * clk_period);
    done_apb = 1'b0;
    fork
      pulse_reset(RESET_ALL);
      begin
        @(posedge presetn);
        first_apb_access(REG_ID, "presetn with the others", data, error);
        if (error || data !== ID_VALUE)
          report($sformatf("ID in the first cycle after presetn: %08h, pslverr %0d", data, error));
        done_apb = 1'b1;
      end
      begin
        @(posedge trst_n);
        first_tap_access("in the first cycle after trst_n with the others");
      end
      begin
        @(posedge rst_n);
        wait (done_apb);
        replay_stim();
      end
    join
    wait_lines(lines_expected);
  endtask

  task automatic read_idcode_quiet();
    logic [255:0] data;
    jtag_dr(32, '0, data);
  endtask

  // test mode: the apb domain on clk and every reset synchronizer bypassed, with scan_en low
  task automatic run_test_mode();
    logic [31:0] data;
    logic [255:0] status;
    real update_time;
    bit error;
    logic [3:0] captured;
    int reset_columns [2] = '{500, 1020};
    load_case("plain");

    // the mode changes while every reset is asserted
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    #(clk_period);
    test_mode = 1'b1;
    source_enable = 1'b1;
    power_on();
    read_expect(REG_ID, ID_VALUE, "ID in test mode");
    read_expect(REG_CORR_WIN_X, 32'd496, "CORR_WIN_X in test mode");
    read_idcode("in test mode");
    replay_stim();
    wait_lines(4);

    // presetn acts at once on the apb domain, now clocked by clk
    fork
      apb_read(REG_STATUS, data, error);
      begin
        repeat (2) @(posedge clk);
        #(0.37 * clk_period);
        pulse_reset(RESET_APB);
      end
      begin
        repeat (2) @(posedge clk);
        #(0.37 * clk_period);
        #0.1;
        while (!presetn) begin
          if (pready)
            report("pready high while presetn is low in test mode");
          @(posedge clk);
        end
      end
    join
    first_apb_access(REG_CTRL, "presetn in test mode", data, error);
    if (error || data !== last_ctrl)
      report($sformatf("CTRL in the first cycle after presetn in test mode: %08h, pslverr %0d", data, error));
    access_during_presetn();
    read_expect(REG_ID, ID_VALUE, "ID after presetn in test mode");

    // trst_n in a bypass scan acts at once too and leaves the TAP in Test-Logic-Reset with IDCODE selected
    jtag_ir(IR_BYPASS, captured);
    fork
      read_idcode_quiet();
      begin
        repeat (8) @(posedge tck);
        #(13.1);
        pulse_reset(RESET_TAP);
      end
    join
    first_tap_access("in the first cycle after trst_n in test mode");

    // rst_n acts at once and ends at once
    wait (out_column[0] == 500);
    #(0.43 * clk_period);
    rst_n = 1'b0;
    #(0.5 * clk_period);
    for (int b = 0; b < 4; b++)
      if (pix_in_ready[b] || pix_out_valid[b])
        report($sformatf("band %0d: stream ports active half a cycle into rst_n in test mode", b));
    apb_read(REG_CTRL, data, error);
    if (!error || data !== 32'h0)
      report($sformatf("CTRL read with the core in reset in test mode: %08h, pslverr %0d", data, error));
    #(0.21 * clk_period);
    rst_n = 1'b1;
    core_release_time = $realtime;
    replay_stim();
    wait_lines(6);
    check_matched("after rst_n in test mode");

    // rst_n between two clock edges, with the pipeline full and with the last pixels of a line in flight
    foreach (reset_columns[i]) begin
      wait (out_column[0] == reset_columns[i]);
      reset_between_edges();
      replay_stim();
      wait_lines(2);
      check_matched($sformatf("after rst_n between two edges at pixel %0d", reset_columns[i]));
    end

    // the same in each of the first cycles of a BIST started in mid-line, after which the streams run normally
    for (int delay = 0; delay < 4; delay++) begin
      wait (out_column[0] == 100);
      start_bist(update_time);
      @(posedge clk iff !pix_out_valid[0]);
      repeat (delay) @(posedge clk);
      reset_between_edges();
      replay_stim();
      wait_lines(2);
      check_matched($sformatf("after rst_n %0d cycles into a BIST in test mode", delay));
    end

    // and a BIST after them runs to the end and passes
    start_bist(update_time);
    wait_bist_done(status);
    check_bist_pass(status, " in test mode after the resets");
  endtask

  // Test mode only. With the synchronizers bypassed, a pulse between two rising edges resets every register without
  // clocking it, so a register that is cleared only by being clocked in reset keeps its value.
  task automatic reset_between_edges();
    @(posedge clk);
    #(0.2 * clk_period);
    rst_n = 1'b0;
    #(0.6 * clk_period);
    rst_n = 1'b1;
    core_release_time = $realtime;
  endtask

  function automatic void check_matched(string when);
    for (int b = 0; b < 4; b++)
      if (lines_matched[b] != out_line[b])
        report($sformatf("band %0d: %0d of %0d lines matched %s", b, lines_matched[b], out_line[b], when));
  endfunction

  // resets swept over every cycle of a crossing
  task automatic run_crossing();
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    bit aborted;
    bit completed;
    int steps;
    int apb_kinds [3] = '{RESET_CORE, RESET_APB, RESET_ALL};
    int tap_kinds [3] = '{RESET_CORE, RESET_TAP, RESET_ALL};
    int outcomes [4];
    logic [255:0] unused;
    logic [3:0] captured;

    source_enable = 1'b1;
    power_on();
    wait_core();

    // an apb write's handshake
    write_ok(REG_CORR_STEP, 32'h0101_0101);
    steps = int'(real'(apb_waits + 5) * pclk_period / clk_period) + 1;
    $display("a core register write takes %0d wait states; sweeping %0d clk cycles", apb_waits, steps);
    foreach (apb_kinds[n]) begin
      outcomes = '{0, 0, 0, 0};
      for (int d = 0; d <= steps; d++) begin
        write_ok(REG_CORR_STEP, 32'h0101_0101);
        @(posedge pclk);
        fork
          apb_access(1'b1, REG_CORR_STEP, 32'h0303_0303, 1'b0, data, error, aborted);
          begin
            #(real'(d) * clk_period + 0.213);
            pulse_reset(apb_kinds[n]);
          end
        join
        completed = !aborted && !error;
        first_apb_access(REG_CORR_STEP, "a reset in a write", data, error);
        if (error && (apb_kinds[n] & RESET_CORE) != 0) begin
          if (data !== 32'h0)
            report($sformatf("pslverr read with data %08h", data));
          wait_core();
          read_ok(REG_CORR_STEP, data);
        end else if (error) begin
          report("CORR_STEP read in the first cycle after presetn alone: pslverr");
        end

        // rst_n leaves the reset value, presetn alone lets the write land whole or not at all
        if ((apb_kinds[n] & RESET_CORE) != 0 ? data !== 32'h0200_0200
                                             : (data !== 32'h0101_0101 && data !== 32'h0303_0303))
          report($sformatf("reset %0d at %0d cycles into a write: CORR_STEP %08h", apb_kinds[n], d, data));
        if (apb_kinds[n] == RESET_APB && completed && data !== 32'h0303_0303)
          report($sformatf("presetn at %0d cycles after a completed write: CORR_STEP %08h", d, data));
        outcomes[{completed, data === 32'h0303_0303}]++;

        write_ok(REG_CORR_STEP, 32'h0505_0505);
        read_expect(REG_CORR_STEP, 32'h0505_0505, "CORR_STEP after a reset in a write");
      end
      $display("reset %0d in a write: %0d cut and lost, %0d cut and landed, %0d done and lost, %0d done and landed",
               apb_kinds[n], outcomes[0], outcomes[1], outcomes[2], outcomes[3]);
    end

    // an apb read's handshake, whose data returns from clk to pclk
    foreach (apb_kinds[n]) begin
      outcomes = '{0, 0, 0, 0};
      for (int d = 0; d <= steps; d++) begin
        write_ok(REG_CORR_STEP, 32'h0707_0707);
        @(posedge pclk);
        fork
          apb_access(1'b0, REG_CORR_STEP, '0, 1'b0, data, error, aborted);
          begin
            #(real'(d) * clk_period + 0.213);
            pulse_reset(apb_kinds[n]);
          end
        join

        // a read completes with the register's value, ends in pslverr with data 0, or is abandoned by presetn
        if (!aborted && !error && data !== 32'h0707_0707)
          report($sformatf("reset %0d at %0d cycles into a read: CORR_STEP read as %08h", apb_kinds[n], d, data));
        if (!aborted && error && data !== 32'h0)
          report($sformatf("reset %0d at %0d cycles into a read: pslverr with data %08h", apb_kinds[n], d, data));
        if ((apb_kinds[n] & RESET_APB) == 0 && aborted)
          report($sformatf("rst_n at %0d cycles into a read abandoned it", d));
        outcomes[aborted ? 0 : (error ? 1 : 2)]++;

        // the read changed nothing, and rst_n left the reset value
        first_apb_access(REG_CORR_STEP, "a reset in a read", data, error);
        if (error && (apb_kinds[n] & RESET_CORE) != 0) begin
          if (data !== 32'h0)
            report($sformatf("pslverr read with data %08h", data));
          wait_core();
          read_ok(REG_CORR_STEP, data);
        end else if (error) begin
          report("CORR_STEP read in the first cycle after presetn alone: pslverr");
        end
        if (data !== ((apb_kinds[n] & RESET_CORE) != 0 ? 32'h0200_0200 : 32'h0707_0707))
          report($sformatf("reset %0d at %0d cycles into a read: CORR_STEP %08h after it", apb_kinds[n], d, data));
      end
      $display("reset %0d in a read: %0d abandoned, %0d refused, %0d completed", apb_kinds[n], outcomes[0],
               outcomes[1], outcomes[2]);
    end

    // the tap's bist-start crossing, from capture-dr to past the end of its handshake
    foreach (tap_kinds[n]) begin
      outcomes = '{0, 0, 0, 0};
      for (int d = 0; d <= int'(12.0 * tck_period / clk_period); d++) begin
        if (tap_kinds[n] == RESET_ALL && d % 4 != 0)
          continue;
        jtag_ir(IR_BIST_CTRL, captured);
        @(negedge tck);
        fork
          jtag_dr(1, 256'd1, unused);
          begin
            #(2.0 * tck_period + real'(d) * clk_period + 0.317);
            pulse_reset(tap_kinds[n]);
          end
        join
        if ((tap_kinds[n] & RESET_TAP) != 0)
          first_tap_access("a reset in the BIST start");
        else
          jtag_idle(2);
        #2000.0;
        wait_core();
        read_ok(REG_STATUS, status);
        outcomes[status[0]]++;

        // one update-dr starts at most one run that outlives a later rst_n
        if (status[0]) begin
          #(0.29 * clk_period);
          pulse_reset(RESET_CORE);
          wait_core();
          #3000.0;
          read_ok(REG_STATUS, status);
          if (status[0])
            report($sformatf("reset %0d at %0d cycles into a BIST start: a BIST ran again after rst_n", tap_kinds[n], d));
        end
      end
      $display("reset %0d in a BIST start: %0d without a BIST, %0d with one", tap_kinds[n], outcomes[0], outcomes[1]);
    end

    // a clean start still works
    jtag_ir(IR_BIST_CTRL, captured);
    jtag_dr(1, 256'd1, unused);
    #2000.0;
    read_ok(REG_STATUS, status);
    if (!status[0])
      report("no BIST after the sweep");
    #(0.29 * clk_period);
    pulse_reset(RESET_CORE);
    wait_core();
    read_expect(REG_STATUS, 32'h0, "STATUS after the final rst_n");
    $display("tap sweep done at %0.1f ns", $realtime);
  endtask

  // main

  // resets start high, so that the first assertion is an edge even on a netlist
  initial begin
    real period;
    int fault_band;
    int fault_bank;
    rst_n = 1'b1;
    presetn = 1'b1;
    trst_n = 1'b1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    tms = 1'b0;
    tdi = 1'b0;
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    for (int b = 0; b < 4; b++) begin
      source_random[b] = 1'b0;
      sink_random[b] = 1'b0;
      sink_refusals[b] = 0;
      check_alignment[b] = 1'b1;
      realign[b] = 1'b0;
      source_column[b] = '0;
      source_line[b] = '0;
      input_blocked[b] = 0;
      source_mode[b] = 0;
      sink_mode[b] = 0;
      mode_timer[b] = 0;
      out_column[b] = 0;
      out_line[b] = 0;
      lines_started[b] = 0;
      lines_matched[b] = 0;
      out_crc[b] = '1;
      stalled[b] = 1'b0;
      refused_beats[b] = 0;
      pix_in_valid[b] = 1'b0;
      pix_in_data[b] = '0;
      pix_out_ready[b] = 1'b1;
      image_kind[b] = '0;
      image_ex[b] = '0;
      image_ey[b] = '0;
      pushed_count[b] = 0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("period_ns=%f", period))
      clk_period = period;
    void'($value$plusargs("max_reports=%d", max_reports));
    if ($value$plusargs("sram_fault_band=%d", fault_band) && $value$plusargs("sram_fault_bank=%d", fault_bank)) begin
      if (fault_band >= 0 && fault_band < 4 && fault_bank >= 0 && fault_bank < 4)
        fault_port = 4 * fault_band + fault_bank;
      else
        report($sformatf("no partition bank %0d in band %0d for the read fault", fault_bank, fault_band));
      void'($value$plusargs("sram_fault_address=%d", fault_address));
      void'($value$plusargs("sram_fault_march=%d", fault_march));
    end
    $display("test %s, clk period %0.3f ns", test_name, clk_period);
    case (test_name)
      "workload":      run_workload();
      "backpressure":  run_backpressure();
      "converge":      run_converge();
      "vstep":         run_vstep();
      "reject":        run_reject();
      "skew":          run_skew();
      "skew_borders":  run_skew_borders();
      "second_change": run_second_change();
      "late_lead":     run_late_lead();
      "bist":          run_bist();
      "reset": begin
        run_reset();
        run_test_mode();
      end
      "crossing": begin
        resets_from_random_start();
        run_apb();
        run_crossing();
      end
      default:         report($sformatf("unknown test %s", test_name));
    endcase
    for (int b = 0; b < 4; b++)
      if (lines_expected > 0 && test_name != "crossing")
        $display("band %0d: %0d lines out, %0d matched since the last rst_n", b, out_line[b], lines_matched[b]);
    finish();
  end

  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        report($sformatf("watchdog: the run did not end within %0.1f us", watchdog_ns / 1000.0));
        finish();
      end
    end
  end

  function automatic void finish();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

endmodule
