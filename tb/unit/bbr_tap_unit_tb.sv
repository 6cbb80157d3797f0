module bbr_tap_unit_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [3:0]  IR_IDCODE    = 4'b0001;
  localparam logic [3:0]  IR_BYPASS    = 4'b1111;
  localparam logic [3:0]  IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0]  IR_BIST_STAT = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1BB2_D001;

  localparam real CLK_PERIOD = 8.474;
  localparam real TCK_PERIOD = 50.0;
  localparam int  RUN_CYCLES = 300;

  logic clk = 1'b0;
  logic tck = 1'b0;
  logic tck_running = 1'b0;

  initial begin
    forever begin
      #(CLK_PERIOD / 2.0);
      clk = ~clk;
    end
  end

  logic rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

  logic         core_rst_n;
  logic         bist_request;
  logic         bist_acknowledge;
  logic         start;
  logic         hold;
  logic [241:0] status;
  logic [3:0]   band_done;
  logic [15:0]  band_fail;
  logic [143:0] band_fail_addr;
  logic         top_done;
  logic [7:0]   top_fail;
  logic [71:0]  top_fail_addr;

  bbr_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  bbr_tap u_tap (
    .tck              (tck),
    .trst_n           (trst_n),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .bist_request     (bist_request),
    .bist_acknowledge (bist_acknowledge),
    .bist_status      (status)
  );

  bbr_bist_sched u_sched (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .request        (bist_request),
    .acknowledge    (bist_acknowledge),
    .start          (start),
    .hold           (hold),
    .band_done      (band_done),
    .band_fail      (band_fail),
    .band_fail_addr (band_fail_addr),
    .top_done       (top_done),
    .top_fail       (top_fail),
    .top_fail_addr  (top_fail_addr),
    .status         (status)
  );

  // engines: each finishes a fixed time after start with the fault pattern set by the bench
  logic [23:0]  fault_flag;
  logic [215:0] fault_address;
  int           run_count;
  int           start_count = 0;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      run_count      <= -1;
      band_done      <= '0;
      top_done       <= 1'b0;
      band_fail      <= '0;
      band_fail_addr <= '0;
      top_fail       <= '0;
      top_fail_addr  <= '0;
    end else begin
      if (start) begin
        run_count <= RUN_CYCLES;
      end else if (run_count > 0) begin
        run_count <= run_count - 1;
        // fail flags and addresses move while the run lasts
        band_fail_addr <= band_fail_addr + 144'd1;
      end else if (run_count == 0) begin
        run_count      <= -1;
        band_done      <= 4'hF;
        top_done       <= 1'b1;
        band_fail      <= fault_flag[15:0];
        band_fail_addr <= fault_address[143:0];
        top_fail       <= fault_flag[23:16];
        top_fail_addr  <= fault_address[215:144];
      end
    end
  end

  always @(posedge clk) begin
    if (start) begin
      start_count++;
    end
  end

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $realtime, what);
    end
  endtask

  // tester: drives tms and tdi after the falling edge, reads tdo at the rising edge
  initial begin
    forever begin
      #(TCK_PERIOD / 2.0);
      if (tck_running) begin
        tck = ~tck;
      end else begin
        tck = 1'b0;
      end
    end
  end

  logic tdo_at_rise;

  task automatic step(input logic tms_value, input logic tdi_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_at_rise = tdo;
  endtask

  task automatic go_reset();
    repeat (5) begin
      step(1'b1, 1'b0);
    end
    step(1'b0, 1'b0);
  endtask

  // from run-test/idle, back to run-test/idle
  task automatic shift_ir(input logic [3:0] value, output logic [3:0] captured);
    step(1'b1, 1'b0);
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    step(1'b0, 1'b0);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, value[i]);
      captured[i] = tdo_at_rise;
    end
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
  endtask

  // tdo at the rising edge that shifts bit i carries captured bit i
  task automatic shift_dr(input int length, input logic [255:0] value, output logic [255:0] captured, input bit pause);
    captured = '0;
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    step(1'b0, 1'b0);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1 || (pause && i == length / 2), value[i]);
      captured[i] = tdo_at_rise;
      if (pause && i == length / 2) begin
        step(1'b0, 1'b0);
        step(1'b0, 1'b0);
        step(1'b1, 1'b0);
        step(1'b0, 1'b0);
      end
    end
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
  endtask

  // tdo may only move on a falling edge
  real last_fall = 0.0;
  always @(negedge tck) begin
    last_fall = $realtime;
  end
  always @(tdo) begin
    if (tck_running && trst_n && $realtime != last_fall) begin
      failed++;
      $display("FAIL %0t: tdo moved away from a falling edge", $realtime);
    end
  end

  // the update registers move only at a falling edge: the instruction in Update-IR or Test-Logic-Reset, the BIST
  // request rising in Update-DR, apart from trst_n
  always @(u_tap.instruction) begin
    if (tck_running && trst_n && ($realtime != last_fall || (u_tap.state != 4'hF && u_tap.state != 4'h0))) begin
      failed++;
      $display("FAIL %0t: instruction moved away from a falling edge in Update-IR or Test-Logic-Reset", $realtime);
    end
  end
  always @(posedge bist_request) begin
    if ($realtime != last_fall || u_tap.state != 4'h8) begin
      failed++;
      $display("FAIL %0t: bist_request rose away from a falling edge in Update-DR", $realtime);
    end
  end

  function automatic logic [241:0] expected_status(input bit done);
    logic [241:0] value;
    value = '0;
    if (done) begin
      value[0] = 1'b1;
      value[1] = fault_flag == '0;
      for (int p = 0; p < 24; p++) begin
        value[2+10*p]    = fault_flag[p];
        value[3+10*p +: 9] = fault_address[9*p +: 9];
      end
    end
    return value;
  endfunction

  logic [3:0]   ir_out;
  logic [255:0] dr_out;

  task automatic read_idcode(input string what);
    shift_dr(32, 256'h0, dr_out, 1'b0);
    check(dr_out[31:0] == IDCODE_VALUE, $sformatf("%s: idcode 0x%08h", what, dr_out[31:0]));
  endtask

  task automatic read_status(input bit done, input string what);
    logic [241:0] expected;
    shift_ir(IR_BIST_STAT, ir_out);
    shift_dr(242, 256'h0, dr_out, 1'b1);
    expected = expected_status(done);
    check(dr_out[241:0] == expected, $sformatf("%s: status %h, expected %h", what, dr_out[241:0], expected));
  endtask

  task automatic request_bist(input logic value);
    shift_ir(IR_BIST_CTRL, ir_out);
    shift_dr(1, {255'h0, value}, dr_out, 1'b0);
    check(dr_out[0] == 1'b0, "bist_ctrl captures 0");
  endtask

  task automatic wait_run();
    repeat (RUN_CYCLES + 40) begin
      @(posedge clk);
    end
    repeat (4) begin
      step(1'b0, 1'b0);
    end
  endtask

  task automatic tap_reset_pulse();
    trst_n = 1'b0;
    #(2.0 * TCK_PERIOD);
    trst_n = 1'b1;
  endtask

  task automatic core_reset_pulse();
    rst_n = 1'b0;
    #(16.0 * CLK_PERIOD);
    rst_n = 1'b1;
  endtask

  initial begin
    fault_flag    = '0;
    fault_address = '0;
    #100.0;
    rst_n  = 1'b1;
    trst_n = 1'b1;
    tck_running = 1'b1;

    // the first two rising edges after trst_n are held in test-logic-reset
    step(1'b1, 1'b0);
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    read_idcode("idcode after trst_n");

    // instruction capture and bypass
    shift_ir(IR_BYPASS, ir_out);
    check(ir_out == 4'b0001, $sformatf("instruction capture %b", ir_out));
    shift_dr(40, {216'h0, 40'hA5_1234_5678}, dr_out, 1'b0);
    check(dr_out[0] == 1'b0 && dr_out[39:1] == 39'h25_1234_5678, $sformatf("bypass %h", dr_out[39:0]));
    shift_ir(4'b0101, ir_out);
    shift_dr(8, {248'h0, 8'hC3}, dr_out, 1'b0);
    check(dr_out[7:0] == 8'h86, $sformatf("unused code selects bypass %h", dr_out[7:0]));
    shift_ir(IR_IDCODE, ir_out);
    shift_dr(32, 256'hFFFF_FFFF, dr_out, 1'b1);
    check(dr_out[31:0] == IDCODE_VALUE, "idcode across pause-dr");
    shift_dr(36, {220'h0, 36'h9_8765_4321}, dr_out, 1'b0);
    check(dr_out[35:32] == 4'h1, "idcode shifts tdi through");

    // test-logic-reset by tms selects idcode again
    shift_ir(IR_BYPASS, ir_out);
    go_reset();
    read_idcode("idcode after tms reset");

    // status before any run, and a request with 0
    read_status(1'b0, "status before bist");
    request_bist(1'b0);
    wait_run();
    check(start_count == 0 && !hold, "bist_ctrl 0 starts nothing");

    // a clean run
    request_bist(1'b1);
    wait_run();
    check(start_count == 1 && hold, "bist_ctrl 1 starts once and holds");
    check(!bist_request, "request closed");
    read_status(1'b1, "clean run");

    // a second request in the same core reset period is answered and ignored
    request_bist(1'b1);
    wait_run();
    check(start_count == 1, "one run per core reset");

    // failing ports, fault pattern fixed before the run
    core_reset_pulse();
    fault_flag = 24'h80_0009;
    for (int p = 0; p < 24; p++) begin
      fault_address[9*p +: 9] = fault_flag[p] ? 9'(37 * p + 5) : 9'd0;
    end
    fault_address[9*23 +: 9] = 9'h1F0;
    read_status(1'b0, "status cleared by rst_n");
    request_bist(1'b1);
    // status read while the run lasts shows nothing but done = 0
    read_status(1'b0, "status during the run");
    wait_run();
    check(start_count == 2, "run after rst_n");
    read_status(1'b1, "failing run");

    // a request while the core is in reset is dropped and the tap stays usable
    rst_n = 1'b0;
    request_bist(1'b1);
    wait_run();
    check(!bist_request && start_count == 2, "request during core reset dropped");
    rst_n = 1'b1;
    repeat (4) begin
      step(1'b0, 1'b0);
    end
    fault_flag    = '0;
    fault_address = '0;
    request_bist(1'b1);
    wait_run();
    check(start_count == 3, "request after core reset");
    read_status(1'b1, "run after dropped request");

    // a BIST_STAT scan after a clean run, with rst_n falling between Select-DR-Scan and the capture edge and held
    // over the scan, shifts out all zeros at every offset
    for (real lead = 1.0; lead < 2.0 * TCK_PERIOD; lead += 4.0) begin
      core_reset_pulse();
      request_bist(1'b1);
      wait_run();
      read_status(1'b1, $sformatf("run before rst_n %.1f ns ahead of capture", lead));
      fork
        shift_dr(242, 256'h0, dr_out, 1'b0);
        begin
          @(posedge tck);
          #(2.0 * TCK_PERIOD - lead);
          rst_n = 1'b0;
        end
      join
      check(dr_out[241:0] == '0, $sformatf("rst_n %.1f ns ahead of capture: done %0d pass %0d", lead, dr_out[0],
                                          dr_out[1]));
      rst_n = 1'b1;
      repeat (4) begin
        step(1'b0, 1'b0);
      end
    end

    // rst_n or trst_n at every phase of a request: never more than one start, and the tap recovers
    for (int kind = 0; kind < 2; kind++) begin
      for (real offset = 0.0; offset < 400.0; offset += 9.7) begin
        int starts_before;
        core_reset_pulse();
        starts_before = start_count;
        fork
          request_bist(1'b1);
          begin
            #(offset + 650.0);
            if (kind == 0) begin
              core_reset_pulse();
            end else begin
              tap_reset_pulse();
            end
          end
        join
        wait_run();
        check(start_count - starts_before <= 1, $sformatf("at most one start with reset %0d at %.1f", kind, offset));
        check(!bist_request, "request closed after reset");
        step(1'b1, 1'b0);
        step(1'b1, 1'b0);
        go_reset();
        read_idcode("idcode after reset in request");
      end
    end

    // trst_n with the status register mid-shift, then an access right after it
    shift_ir(IR_BIST_STAT, ir_out);
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    step(1'b0, 1'b0);
    step(1'b0, 1'b1);
    tap_reset_pulse();
    step(1'b1, 1'b0);
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    read_idcode("idcode after trst_n mid-shift");

    tck_running = 1'b0;
    $display("bbr_tap_unit_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "bbr_tap_unit_tb failed");
    end
    $finish;
  end

endmodule
