module bbr_mbist_unit_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD = 8.474;
  localparam int  OPS = 10 * 512;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    forever begin
      #(CLK_PERIOD / 2.0);
      clk = ~clk;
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

  // faults: a cell that cannot store 1 (seen on both ports), and a read fault on one port's output
  typedef struct {
    bit         enable;
    int         memory;
    logic [8:0] address;
    int         bit_index;
  } fault_t;

  fault_t cell_fault [2];
  fault_t read_fault [2];
  bit     read_fault_port_b [2];
  bit     read_fault_any_address [2];

  logic start = 1'b0;

  // single-port level: four 512x64 macros
  logic              one_busy;
  logic              one_done;
  logic              one_bist_en;
  logic              one_port_b;
  logic              one_men;
  logic              one_wen;
  logic              one_ren;
  logic [8:0]        one_addr;
  logic [63:0]       one_din;
  logic [255:0]      one_capture;
  logic [3:0]        one_fail;
  logic [35:0]       one_fail_addr;

  bbr_mbist #(
    .WIDTH    (64),
    .MEMS     (4),
    .TWO_PORT (1'b0)
  ) u_one (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .busy      (one_busy),
    .done      (one_done),
    .bist_en   (one_bist_en),
    .port_b    (one_port_b),
    .mem_men   (one_men),
    .mem_wen   (one_wen),
    .mem_ren   (one_ren),
    .mem_addr  (one_addr),
    .mem_din   (one_din),
    .mem_dout  (one_capture),
    .fail      (one_fail),
    .fail_addr (one_fail_addr)
  );

  logic [8:0] one_read_address;

  always_ff @(posedge clk) begin
    one_read_address <= one_addr;
  end

  for (genvar m = 0; m < 4; m++) begin : g_one
    logic [63:0] din;
    logic [63:0] dout;

    always_comb begin
      din = one_din;
      if (cell_fault[0].enable && cell_fault[0].memory == m && one_addr == cell_fault[0].address) begin
        din[cell_fault[0].bit_index] = 1'b0;
      end
    end

    bbr_sram_1p u_macro (
      .clk       (clk),
      .men       (1'b0),
      .wen       (1'b0),
      .ren       (1'b0),
      .addr      (9'd0),
      .din       (64'd0),
      .dout      (dout),
      .bist_en   (one_bist_en),
      .bist_men  (one_men),
      .bist_wen  (one_wen),
      .bist_ren  (one_ren),
      .bist_addr (one_addr),
      .bist_din  (din)
    );

    // capture register at the macro, with the read fault applied on its input
    always_ff @(posedge clk) begin
      logic [63:0] value;
      value = dout;
      if (read_fault[0].enable && read_fault[0].memory == m
          && (read_fault_any_address[0] || one_read_address == read_fault[0].address)) begin
        value[read_fault[0].bit_index] = ~value[read_fault[0].bit_index];
      end
      one_capture[64*m +: 64] <= value;
    end
  end

  // two-port level: four 512x32 macros, port a then port b
  logic              two_busy;
  logic              two_done;
  logic              two_bist_en;
  logic              two_port_b;
  logic              two_men;
  logic              two_wen;
  logic              two_ren;
  logic [8:0]        two_addr;
  logic [31:0]       two_din;
  logic [127:0]      two_capture;
  logic [7:0]        two_fail;
  logic [71:0]       two_fail_addr;

  bbr_mbist #(
    .WIDTH    (32),
    .MEMS     (4),
    .TWO_PORT (1'b1)
  ) u_two (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .busy      (two_busy),
    .done      (two_done),
    .bist_en   (two_bist_en),
    .port_b    (two_port_b),
    .mem_men   (two_men),
    .mem_wen   (two_wen),
    .mem_ren   (two_ren),
    .mem_addr  (two_addr),
    .mem_din   (two_din),
    .mem_dout  (two_capture),
    .fail      (two_fail),
    .fail_addr (two_fail_addr)
  );

  logic [8:0] two_read_address;
  logic       two_read_port_b;

  always_ff @(posedge clk) begin
    two_read_address <= two_addr;
    two_read_port_b  <= two_port_b;
  end

  logic [3:0] a_men_seen;
  logic [3:0] b_men_seen;

  for (genvar m = 0; m < 4; m++) begin : g_two
    logic [31:0] din;
    logic [31:0] a_dout;
    logic [31:0] b_dout;
    logic        a_men;
    logic        b_men;

    always_comb begin
      din = two_din;
      if (cell_fault[1].enable && cell_fault[1].memory == m && two_addr == cell_fault[1].address) begin
        din[cell_fault[1].bit_index] = 1'b0;
      end
    end

    assign a_men = two_men && !two_port_b;
    assign b_men = two_men && two_port_b;
    assign a_men_seen[m] = a_men;
    assign b_men_seen[m] = b_men;

    bbr_sram_2p u_macro (
      .clk         (clk),
      .a_men       (1'b0),
      .a_wen       (1'b0),
      .a_ren       (1'b0),
      .a_addr      (9'd0),
      .a_din       (32'd0),
      .a_dout      (a_dout),
      .a_bist_en   (two_bist_en),
      .a_bist_men  (a_men),
      .a_bist_wen  (two_wen),
      .a_bist_ren  (two_ren),
      .a_bist_addr (two_addr),
      .a_bist_din  (din),
      .b_men       (1'b0),
      .b_wen       (1'b0),
      .b_ren       (1'b0),
      .b_addr      (9'd0),
      .b_din       (32'd0),
      .b_dout      (b_dout),
      .b_bist_en   (two_bist_en),
      .b_bist_men  (b_men),
      .b_bist_wen  (two_wen),
      .b_bist_ren  (two_ren),
      .b_bist_addr (two_addr),
      .b_bist_din  (din)
    );

    always_ff @(posedge clk) begin
      logic [31:0] value;
      value = two_read_port_b ? b_dout : a_dout;
      if (read_fault[1].enable && read_fault[1].memory == m && read_fault_port_b[1] == two_read_port_b
          && (read_fault_any_address[1] || two_read_address == read_fault[1].address)) begin
        value[read_fault[1].bit_index] = ~value[read_fault[1].bit_index];
      end
      two_capture[32*m +: 32] <= value;
    end
  end

  // enables are low in the cycle before and the cycle after every bist_en change, and busy covers both
  logic one_bist_en_q;
  logic one_men_q;
  logic one_busy_q;
  logic two_bist_en_q;
  logic two_men_q;
  logic two_busy_q;
  int   one_reads;
  int   one_writes;
  int   two_reads [2];
  int   two_writes [2];
  int   one_busy_cycles;
  int   two_busy_cycles;

  int   rule_breaks;

  always @(posedge clk) begin
    if (rst_n) begin
      if (one_bist_en != one_bist_en_q && !(!one_men_q && !one_men && one_busy_q && one_busy)) begin
        rule_breaks++;
        $display("single-port access next to a bist_en change at %0t", $realtime);
      end
      if (two_bist_en != two_bist_en_q && !(!two_men_q && !two_men && two_busy_q && two_busy)) begin
        rule_breaks++;
        $display("two-port access next to a bist_en change at %0t", $realtime);
      end
      if ((one_men && !one_bist_en) || (two_men && !two_bist_en)) begin
        rule_breaks++;
      end
      if (one_men && one_ren) one_reads++;
      if (one_men && one_wen) one_writes++;
      if (two_men && two_ren) two_reads[two_port_b]++;
      if (two_men && two_wen) two_writes[two_port_b]++;
      if (one_busy) one_busy_cycles++;
      if (two_busy) two_busy_cycles++;
    end
    one_bist_en_q <= one_bist_en;
    one_men_q     <= one_men;
    one_busy_q    <= one_busy;
    two_bist_en_q <= two_bist_en;
    two_men_q     <= two_men;
    two_busy_q    <= two_busy;
  end

  task automatic clear_faults();
    for (int level = 0; level < 2; level++) begin
      cell_fault[level]             = '{0, 0, 9'd0, 0};
      read_fault[level]             = '{0, 0, 9'd0, 0};
      read_fault_port_b[level]      = 1'b0;
      read_fault_any_address[level] = 1'b0;
    end
  endtask

  task automatic run(input string what);
    rst_n = 1'b0;
    one_reads       = 0;
    one_writes      = 0;
    two_reads       = '{0, 0};
    two_writes      = '{0, 0};
    one_busy_cycles = 0;
    two_busy_cycles = 0;
    rule_breaks     = 0;
    repeat (3) @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #1.0;
    start = 1'b1;
    @(posedge clk);
    #1.0;
    start = 1'b0;
    repeat (2 * OPS + 40) @(posedge clk);
    check(one_done && !one_busy && two_done && !two_busy, {what, ": both engines done"});
    check(rule_breaks == 0, $sformatf("%s: %0d accesses next to a bist_en change or outside it", what, rule_breaks));
    check(one_busy_cycles == OPS + 5, $sformatf("%s: single-port busy %0d cycles", what, one_busy_cycles));
    check(two_busy_cycles == 2 * OPS + 7, $sformatf("%s: two-port busy %0d cycles", what, two_busy_cycles));
    check(one_reads == OPS / 2 && one_writes == OPS / 2, $sformatf("%s: single-port %0d reads %0d writes", what,
                                                                   one_reads, one_writes));
    check(two_reads[0] == OPS / 2 && two_writes[0] == OPS / 2 && two_reads[1] == OPS / 2 && two_writes[1] == OPS / 2,
          $sformatf("%s: two-port operations per port", what));
    // a start after done is ignored
    start = 1'b1;
    @(posedge clk);
    #1.0;
    start = 1'b0;
    repeat (4) @(posedge clk);
    check(one_done && !one_busy && !one_bist_en && two_done && !two_busy && !two_bist_en, {what, ": one run per reset"});
  endtask

  task automatic expect_result(input logic [3:0] fail_one, input logic [35:0] addr_one, input logic [7:0] fail_two,
                               input logic [71:0] addr_two, input string what);
    check(one_fail == fail_one && one_fail_addr == addr_one,
          $sformatf("%s: single-port fail %b addr %h, expected %b %h", what, one_fail, one_fail_addr, fail_one, addr_one));
    check(two_fail == fail_two && two_fail_addr == addr_two,
          $sformatf("%s: two-port fail %b addr %h, expected %b %h", what, two_fail, two_fail_addr, fail_two, addr_two));
  endtask

  initial begin
    clear_faults();
    run("fault free");
    expect_result(4'b0, 36'h0, 8'b0, 72'h0, "fault free");

    // a cell of bank 2 that cannot hold 1, and a read fault of two-port macro 1 on port b only
    clear_faults();
    cell_fault[0]        = '{1, 2, 9'h0A5, 17};
    read_fault[1]        = '{1, 1, 9'h1F0, 4};
    read_fault_port_b[1] = 1'b1;
    run("bank 2 cell, macro 1 port b read");
    expect_result(4'b0100, {9'h0, 9'h0A5, 9'h0, 9'h0}, 8'b0000_1000, {36'h0, 9'h1F0, 27'h0}, "bank 2 cell, macro 1 port b read");

    // the first failing address is reported when a port fails at several
    clear_faults();
    cell_fault[1]              = '{1, 0, 9'h123, 31};
    read_fault[1]              = '{1, 3, 9'h0, 7};
    read_fault_port_b[1]       = 1'b1;
    read_fault_any_address[1]  = 1'b1;
    read_fault[0]              = '{1, 3, 9'h0, 0};
    read_fault_any_address[0]  = 1'b1;
    run("stuck read bits");
    expect_result(4'b1000, {9'h0, 27'h0}, 8'b1000_0011, {9'h0, 45'h0, 9'h123, 9'h123}, "stuck read bits");

    // a port a read fault leaves port b passing
    clear_faults();
    read_fault[1]        = '{1, 2, 9'h0FF, 0};
    read_fault_port_b[1] = 1'b0;
    run("macro 2 port a read");
    expect_result(4'b0, 36'h0, 8'b0001_0000, {27'h0, 9'h0FF, 36'h0}, "macro 2 port a read");

    $display("bbr_mbist_unit_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "bbr_mbist_unit_tb failed");
    end
    $finish;
  end

endmodule
