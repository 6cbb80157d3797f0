`timescale 1ns / 1ps

module bist_tb;

  localparam real CLK_PERIOD = 8.474;
  localparam real PCLK_PERIOD = 20.0;
  localparam real TCK_PERIOD = 50.0;
  localparam int  PORTS = 24;
  localparam int  STATUS_BITS = 2 + 10 * PORTS;
  localparam int  POLL_LIMIT = 60;

  localparam logic [3:0]  IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0]  IR_BIST_STAT = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1BB2_D001;

  // clocks, unrelated phases
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;

  initial #1.3 forever #(CLK_PERIOD / 2.0) clk = !clk;
  initial #4.1 forever #(PCLK_PERIOD / 2.0) pclk = !pclk;
  initial #9.7 forever #(TCK_PERIOD / 2.0) tck = !tck;

  // inputs, with apb, streams and scan idle
  logic        rst_n = 1'b1, presetn = 1'b1, trst_n = 1'b1;
  logic        tms = 1'b1, tdi = 1'b0;
  logic        psel = 1'b0, penable = 1'b0, pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic        scan_en = 1'b0, test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [15:0] pix_in0_data = '0, pix_in1_data = '0, pix_in2_data = '0, pix_in3_data = '0;
  logic        pix_in0_valid = 1'b0, pix_in1_valid = 1'b0, pix_in2_valid = 1'b0, pix_in3_valid = 1'b0;
  logic        pix_out0_ready = 1'b1, pix_out1_ready = 1'b1, pix_out2_ready = 1'b1, pix_out3_ready = 1'b1;

  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        tdo;
  logic [19:0] scan_out;
  logic        pix_in0_ready, pix_in1_ready, pix_in2_ready, pix_in3_ready;
  logic        pix_out0_valid, pix_out1_valid, pix_out2_valid, pix_out3_valid;
  logic [15:0] pix_out0_data, pix_out1_data, pix_out2_data, pix_out3_data;

  bbr_top dut (.*);

  int errors = 0;

  function automatic void mismatch(string text);
    errors++;
    $display("mismatch: %s", text);
  endfunction

  function automatic string port_name(int port);
    if (port < 16) begin
      return $sformatf("band %0d bank %0d", port / 4, port % 4);
    end
    return $sformatf("correlator macro %0d port %s", (port - 16) / 2, port % 2 == 0 ? "A" : "B");
  endfunction

  // one tck cycle: drive after the falling edge, sample tdo at the rising edge
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_walk(input logic tms_value);
    logic ignored;
    tap_step(tms_value, 1'b0, ignored);
  endtask

  // run-test/idle to run-test/idle through shift-ir
  task automatic scan_ir(input logic [3:0] code, output logic [3:0] captured);
    tap_walk(1'b1);
    tap_walk(1'b1);
    tap_walk(1'b0);
    tap_walk(1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], captured[i]);
    end
    tap_walk(1'b1);
    tap_walk(1'b0);
  endtask

  // run-test/idle to run-test/idle through shift-dr, lsb first
  task automatic scan_dr(input int length, input logic [STATUS_BITS-1:0] data_in,
                         output logic [STATUS_BITS-1:0] data_out);
    data_out = '0;
    tap_walk(1'b1);
    tap_walk(1'b0);
    tap_walk(1'b0);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], data_out[i]);
    end
    tap_walk(1'b1);
    tap_walk(1'b0);
  endtask

  task automatic load_ir(input logic [3:0] code);
    logic [3:0] captured;
    scan_ir(code, captured);
    if (captured !== 4'b0001) begin
      mismatch($sformatf("capture-ir gave %b, expected 0001", captured));
    end
  endtask

  // expected result, from the faults that the run forces: +expect_fail=PORT:ADDRESS,PORT:ADDRESS
  int expect_address [PORTS];
  int expect_count = 0;

  initial begin
    string text;
    int    port;
    int    address;
    int    start;

    for (int p = 0; p < PORTS; p++) begin
      expect_address[p] = -1;
    end
    if ($value$plusargs("expect_fail=%s", text)) begin
      start = 0;
      for (int i = 0; i <= text.len(); i++) begin
        if (i == text.len() || text[i] == ",") begin
          if ($sscanf(text.substr(start, i - 1), "%d:%d", port, address) != 2 || port < 0 || port >= PORTS) begin
            $display("BIST FAIL: +expect_fail entry '%s' not understood", text.substr(start, i - 1));
            $finish;
          end
          expect_address[port] = address;
          expect_count++;
          $display("expecting %s to fail first at address %0d", port_name(port), address);
          start = i + 1;
        end
      end
    end else begin
      $display("expecting every macro port to pass");
    end
  end

  task automatic check_status(input logic [STATUS_BITS-1:0] status);
    logic       fail;
    logic [8:0] address;

    if (status[0] !== 1'b1) begin
      mismatch($sformatf("done is %b", status[0]));
    end
    if (status[1] !== (expect_count == 0)) begin
      mismatch($sformatf("pass is %b, expected %0d", status[1], expect_count == 0));
    end

    for (int p = 0; p < PORTS; p++) begin
      fail    = status[2 + 10 * p];
      address = status[3 + 10 * p +: 9];
      if (fail === 1'b1) begin
        $display("port %0d (%s): fail, first failing address %0d", p, port_name(p), address);
      end
      if (expect_address[p] >= 0) begin
        if (fail !== 1'b1) begin
          mismatch($sformatf("port %0d (%s) passed, expected a fail", p, port_name(p)));
        end else if (address !== 9'(expect_address[p])) begin
          mismatch($sformatf("port %0d (%s) first failing address %0d, expected %0d",
                             p, port_name(p), address, expect_address[p]));
        end
      end else if (fail !== 1'b0) begin
        mismatch($sformatf("port %0d (%s) fail flag %b, expected 0", p, port_name(p), fail));
      end
    end
  endtask

  // run length at band 0's pins, and the streams held from the cycle after the partition's hold is set. Both are
  // watched only after the resets, because registers start at random and take their reset at the first clk edge.
  logic armed = 1'b0;
  int   clk_cycles = 0;
  int   start_cycle = -1;
  int   done_cycle = -1;
  int   held_cycles = 0;
  logic ready_before = 1'b0;

  always @(posedge clk) begin
    clk_cycles++;
    if (!armed) begin
    end else if (start_cycle < 0 && dut.u_band0.bist_start === 1'b1) begin
      start_cycle = clk_cycles;
    end
    if (start_cycle >= 0 && done_cycle < 0 && dut.u_band0.bist_done === 1'b1) begin
      done_cycle = clk_cycles;
    end
    if (!armed) begin
    end else if (start_cycle < 0) begin
      ready_before |= (pix_in0_ready & pix_in1_ready & pix_in2_ready & pix_in3_ready) === 1'b1;
    end else if (clk_cycles > start_cycle + 2) begin
      held_cycles++;
      if ({pix_in0_ready, pix_in1_ready, pix_in2_ready, pix_in3_ready,
           pix_out0_valid, pix_out1_valid, pix_out2_valid, pix_out3_valid} !== 8'd0) begin
        mismatch($sformatf("stream ready or valid not 0 in cycle %0d after the start", clk_cycles - start_cycle));
      end
    end
  end

  // watchdog
  initial begin
    #3_000_000.0;
    $display("BIST FAIL: time-out at %0.1f ns", $realtime);
    $finish;
  end

  logic [STATUS_BITS-1:0] status;
  logic [STATUS_BITS-1:0] unused;
  real                    start_time;
  int                     polls;

  initial begin
    // resets, each at its minimum length
    #2.0;
    rst_n   = 1'b0;
    presetn = 1'b0;
    trst_n  = 1'b0;
    fork
      #(16.0 * CLK_PERIOD) rst_n = 1'b1;
      #(4.0 * PCLK_PERIOD) presetn = 1'b1;
      #(2.0 * TCK_PERIOD) trst_n = 1'b1;
    join
    armed = 1'b1;

    // tms high until the tap's reset synchronizer has released
    repeat (5) tap_walk(1'b1);
    tap_walk(1'b0);

    // idcode is selected after test-logic-reset
    scan_dr(32, '0, status);
    if (status[31:0] !== IDCODE_VALUE) begin
      mismatch($sformatf("IDCODE %08h, expected %08h", status[31:0], IDCODE_VALUE));
    end

    load_ir(IR_BIST_STAT);
    scan_dr(STATUS_BITS, '0, status);
    if (status[1:0] !== 2'b00) begin
      mismatch($sformatf("before the start: done %b pass %b", status[0], status[1]));
    end

    load_ir(IR_BIST_CTRL);
    scan_dr(1, STATUS_BITS'(1), unused);
    start_time = $realtime;
    $display("BIST started at %0.1f ns", start_time);

    load_ir(IR_BIST_STAT);
    polls = 0;
    do begin
      scan_dr(STATUS_BITS, '0, status);
      polls++;
    end while (status[0] !== 1'b1 && polls < POLL_LIMIT);
    if (status[0] !== 1'b1) begin
      $display("BIST FAIL: done not seen after %0d polls", polls);
      $finish;
    end
    $display("done seen after %0.1f us, %0d polls", ($realtime - start_time) / 1000.0, polls);

    check_status(status);

    if (start_cycle < 0 || done_cycle < 0) begin
      mismatch("bist_start or bist_done never seen at band 0's pins");
    end
    $display("band 0 pins: bist_done %0d clk cycles after bist_start", done_cycle - start_cycle);
    $display("streams: every pix_in ready %0s before the run, ready and valid 0 in the %0d cycles from the third after bist_start",
             ready_before ? "was 1" : "was never 1", held_cycles);
    if (!ready_before) begin
      mismatch("pix_in ready never 1 before the run, so the hold is not shown");
    end

    if (errors == 0) begin
      $display("BIST PASS");
    end else begin
      $display("BIST FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
