module bbr_apb_unit_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] ID            = 12'h000;
  localparam logic [11:0] CTRL          = 12'h004;
  localparam logic [11:0] STATUS        = 12'h008;
  localparam logic [11:0] SMP_LINE      = 12'h010;
  localparam logic [11:0] SMP_U0        = 12'h014;
  localparam logic [11:0] SMP_V0        = 12'h018;
  localparam logic [11:0] SMP_DU        = 12'h01C;
  localparam logic [11:0] SMP_DV        = 12'h020;
  localparam logic [11:0] SMP_PUSH      = 12'h024;
  localparam logic [11:0] SMP_LEVEL     = 12'h028;
  localparam logic [11:0] CORR_WIN_X    = 12'h040;
  localparam logic [11:0] CORR_STEP     = 12'h050;
  localparam logic [11:0] TARGET3       = 12'h06C;
  localparam logic [31:0] ID_VALUE      = 32'h4D42_0100;

  localparam real CLK_PERIOD  = 8.474;
  localparam real PCLK_PERIOD = 20.0;
  localparam int  TIMEOUT     = 100;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  real  pclk_phase;

  initial begin
    forever begin
      #(CLK_PERIOD / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    if (!$value$plusargs("pclk_phase=%f", pclk_phase)) begin
      pclk_phase = 3.137;
    end
    $display("pclk phase %.3f ns", pclk_phase);
    #(pclk_phase);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic        core_rst_n;
  logic        reg_valid;
  logic        reg_write;
  logic [11:0] reg_address;
  logic [31:0] reg_wdata;
  logic        reg_respond;
  logic        reg_error;
  logic [31:0] reg_rdata;
  logic        run;
  logic        corr_enable;
  logic [1:0]  corr_band_select;
  logic [9:0]  corr_win_x;
  logic [31:0] corr_ac_min;
  logic [15:0] corr_pr_min;
  logic [23:0] corr_floor;
  logic [15:0] corr_step_u;
  logic [15:0] corr_step_v;
  logic [15:0] sample_line;
  logic [31:0] sample_u0;
  logic [31:0] sample_v0;
  logic [31:0] sample_du;
  logic [31:0] sample_dv;
  logic        sample_push;
  logic [1:0]  sample_band;
  logic [15:0] sample_level;

  // the core reset goes through its own synchronizer, as in the top
  bbr_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  bbr_apb_regs u_apb (
    .pclk         (pclk),
    .presetn      (presetn),
    .test_mode    (1'b0),
    .paddr        (paddr),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .core_valid   (reg_valid),
    .core_write   (reg_write),
    .core_address (reg_address),
    .core_wdata   (reg_wdata),
    .core_respond (reg_respond),
    .core_error   (reg_error),
    .core_rdata   (reg_rdata)
  );

  bbr_core_regs u_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .valid              (reg_valid),
    .write              (reg_write),
    .address            (reg_address),
    .wdata              (reg_wdata),
    .respond            (reg_respond),
    .error              (reg_error),
    .rdata              (reg_rdata),
    .run                (run),
    .corr_enable        (corr_enable),
    .corr_band_select   (corr_band_select),
    .corr_win_x         (corr_win_x),
    .corr_ac_min        (corr_ac_min),
    .corr_pr_min        (corr_pr_min),
    .corr_floor         (corr_floor),
    .corr_step_u        (corr_step_u),
    .corr_step_v        (corr_step_v),
    .sample_line        (sample_line),
    .sample_u0          (sample_u0),
    .sample_v0          (sample_v0),
    .sample_du          (sample_du),
    .sample_dv          (sample_dv),
    .sample_push        (sample_push),
    .sample_band        (sample_band),
    .sample_level       (sample_level),
    .bist_hold          (1'b1),
    .corr_busy          (1'b0),
    .corr_band          (2'd3),
    .line_count         (16'hA5C3),
    .corr_count_acc     (16'h1234),
    .corr_count_rej     (16'h5678),
    .corr_last_residual (32'hDEAD_BEEF),
    .corr_cause         (4'h9),
    .corr_interval      (16'hBEEF),
    .corr_target1       (32'h1111_2222),
    .corr_target2       (32'h3333_4444),
    .corr_target3       (32'h5555_6666)
  );

  // queue levels as the model keeps them
  logic [2:0]   level [4];
  logic [143:0] last_push;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int b = 0; b < 4; b++) begin
        level[b] <= 3'd0;
      end
    end else if (sample_push) begin
      level[sample_band] <= level[sample_band] + 3'd1;
      last_push          <= {sample_line, sample_u0, sample_v0, sample_du, sample_dv};
    end
  end

  assign sample_level = {1'b0, level[3], 1'b0, level[2], 1'b0, level[1], 1'b0, level[0]};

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

  // apb master, called just after a rising pclk edge; gives up if presetn falls
  logic [31:0] last_rdata;
  logic        last_error;
  int          last_waits;
  bit          last_done;

  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data);
    last_done  = 1'b0;
    last_waits = 0;
    psel       = 1'b1;
    penable    = 1'b0;
    pwrite     = write;
    paddr      = address;
    pwdata     = data;
    @(posedge pclk);
    #0.5;
    penable = 1'b1;
    while (!last_done && last_waits < TIMEOUT && presetn) begin
      @(posedge pclk or negedge presetn);
      if (!presetn) begin
        break;
      end
      if (pready) begin
        last_done  = 1'b1;
        last_rdata = prdata;
        last_error = pslverr;
      end else begin
        last_waits++;
      end
    end
    #0.5;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input bit error, input string what);
    apb(1'b1, address, data);
    check(last_done && last_error == error, $sformatf("%s: write 0x%03h done %0b error %0b", what, address, last_done, last_error));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] data, input bit error, input string what);
    apb(1'b0, address, 32'h0);
    check(last_done && last_error == error && last_rdata == data,
          $sformatf("%s: read 0x%03h done %0b error %0b data 0x%08h, expected 0x%08h", what, address, last_done,
                    last_error, last_rdata, data));
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(posedge pclk);
    end
    #0.5;
  endtask

  // minimum reset lengths of the specification
  task automatic core_reset_pulse();
    rst_n = 1'b0;
    #(16.0 * CLK_PERIOD);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse();
    presetn = 1'b0;
    #(4.0 * PCLK_PERIOD);
    presetn = 1'b1;
  endtask

  // register file
  task automatic test_register_file();
    expect_read(ID, ID_VALUE, 1'b0, "id");
    check(last_waits == 0, "id read without wait states");
    expect_write(ID, 32'h1, 1'b1, "id is read only");
    expect_read(CTRL, 32'h0, 1'b0, "ctrl reset");
    expect_read(STATUS, 32'hA5C3_000D, 1'b0, "status");
    expect_read(CORR_WIN_X, 32'd496, 1'b0, "win_x reset");
    expect_read(12'h044, 32'h0000_0100, 1'b0, "ac_min reset");
    expect_read(12'h048, 32'h0000_0800, 1'b0, "pr_min reset");
    expect_read(12'h04C, 32'h0000_0040, 1'b0, "floor reset");
    expect_read(CORR_STEP, 32'h0200_0200, 1'b0, "step reset");
    expect_read(12'h054, 32'h5678_1234, 1'b0, "count");
    expect_read(12'h058, 32'hDEAD_BEEF, 1'b0, "last");
    expect_read(12'h05C, 32'h0000_0009, 1'b0, "cause");
    expect_read(12'h060, 32'h0000_BEEF, 1'b0, "interval");
    expect_read(12'h064, 32'h1111_2222, 1'b0, "target1");
    expect_read(12'h068, 32'h3333_4444, 1'b0, "target2");
    expect_read(TARGET3, 32'h5555_6666, 1'b0, "target3");
    expect_read(SMP_LEVEL, 32'h0, 1'b0, "level reset");

    expect_write(CTRL, 32'hFFFF_FFFF, 1'b0, "ctrl write");
    expect_read(CTRL, 32'h0000_000F, 1'b0, "ctrl keeps four bits");
    check(run && corr_enable && corr_band_select == 2'd3, "ctrl fields");
    expect_write(CTRL, 32'h0000_0006, 1'b0, "ctrl write");
    expect_read(CTRL, 32'h0000_0006, 1'b0, "ctrl readback");
    expect_write(SMP_LINE, 32'hFFFF_1234, 1'b0, "line write");
    expect_read(SMP_LINE, 32'h0000_1234, 1'b0, "line keeps sixteen bits");
    expect_write(12'h048, 32'hFFFF_FFFF, 1'b0, "pr_min write");
    expect_read(12'h048, 32'h0000_FFFF, 1'b0, "pr_min keeps sixteen bits");
    expect_write(12'h04C, 32'hFFFF_FFFF, 1'b0, "floor write");
    expect_read(12'h04C, 32'h00FF_FFFF, 1'b0, "floor keeps 24 bits");
    expect_write(CORR_STEP, 32'h0180_0040, 1'b0, "step write");
    check(corr_step_u == 16'h0040 && corr_step_v == 16'h0180, "step fields");
    expect_write(CORR_WIN_X, 32'd992, 1'b0, "win_x write");
    expect_read(CORR_WIN_X, 32'd992, 1'b0, "win_x last column");
    expect_write(CORR_WIN_X, 32'd993, 1'b0, "win_x write");
    expect_read(CORR_WIN_X, 32'd992, 1'b0, "win_x held to 992");
    expect_write(CORR_WIN_X, 32'h0000_FC05, 1'b0, "win_x write");
    expect_read(CORR_WIN_X, 32'd5, 1'b0, "win_x keeps ten bits");

    // read-only, unlisted and unaligned addresses
    expect_write(STATUS, 32'h1, 1'b1, "status is read only");
    expect_write(12'h054, 32'h1, 1'b1, "count is read only");
    expect_write(SMP_LEVEL, 32'h1, 1'b1, "level is read only");
    expect_read(12'h00C, 32'h0, 1'b1, "unlisted");
    expect_read(12'h030, 32'h0, 1'b1, "unlisted");
    expect_read(12'h070, 32'h0, 1'b1, "unlisted");
    expect_read(12'hFFC, 32'h0, 1'b1, "unlisted");
    expect_read(12'h005, 32'h0, 1'b1, "unaligned");
    expect_write(12'h006, 32'h1, 1'b1, "unaligned");
    expect_read(CTRL, 32'h0000_0006, 1'b0, "ctrl untouched by unaligned write");
    expect_read(SMP_PUSH, 32'h0, 1'b1, "push is write only");

    // sample staging and push
    expect_write(SMP_LINE, 32'h0000_0102, 1'b0, "line");
    expect_write(SMP_U0, 32'h8765_4321, 1'b0, "u0");
    expect_write(SMP_V0, 32'h0FED_CBA9, 1'b0, "v0");
    expect_write(SMP_DU, 32'h0100_0001, 1'b0, "du");
    expect_write(SMP_DV, 32'hFFFF_FFFE, 1'b0, "dv");
    expect_read(SMP_U0, 32'h8765_4321, 1'b0, "u0 readback");
    expect_read(SMP_DV, 32'hFFFF_FFFE, 1'b0, "dv readback");
    expect_write(SMP_PUSH, 32'h0000_0002, 1'b0, "push band 2");
    check(last_push == {16'h0102, 32'h8765_4321, 32'h0FED_CBA9, 32'h0100_0001, 32'hFFFF_FFFE}, "pushed sample");
    expect_read(SMP_LEVEL, 32'h0000_0100, 1'b0, "level band 2");
    for (int k = 0; k < 3; k++) begin
      expect_write(SMP_PUSH, 32'h0000_0002, 1'b0, "push band 2");
    end
    expect_write(SMP_PUSH, 32'h0000_0002, 1'b1, "push onto a full queue");
    expect_write(SMP_PUSH, 32'hFFFF_FFFD, 1'b0, "push band 1, upper bits ignored");
    expect_read(SMP_LEVEL, 32'h0000_0410, 1'b0, "levels");
  endtask

  // back-to-back transfers, the next setup phase in the cycle after pready
  task automatic test_back_to_back();
    for (int k = 0; k < 8; k++) begin
      apb(1'b1, SMP_U0, 32'h1000_0000 + k);
      check(last_done && !last_error, "back-to-back write");
      apb(1'b0, SMP_U0, 32'h0);
      check(last_done && !last_error && last_rdata == 32'h1000_0000 + k, "back-to-back read");
      apb(1'b0, ID, 32'h0);
      check(last_done && !last_error && last_rdata == ID_VALUE, "back-to-back id");
    end
  endtask

  // core held in reset: accesses are refused at once, the identifier still reads
  task automatic test_core_in_reset();
    rst_n = 1'b0;
    idle(4);
    expect_write(CTRL, 32'h1, 1'b1, "write with the core in reset");
    check(last_waits < 8, "refused promptly");
    expect_read(CTRL, 32'h0, 1'b1, "read with the core in reset");
    expect_read(ID, ID_VALUE, 1'b0, "id with the core in reset");
    rst_n = 1'b1;
    idle(4);
    expect_read(CTRL, 32'h0, 1'b0, "ctrl after core reset");
  endtask

  // rst_n alone, asserted at every phase of a write: the transfer ends, with or without an error, and the core
  // comes back at its reset values; an access right after the reset is served or refused without effect
  task automatic test_core_reset_in_transfer();
    int served;
    int refused;
    served  = 0;
    refused = 0;
    for (real offset = 0.0; offset < 160.0; offset += 1.7) begin
      expect_write(CTRL, 32'h0, 1'b0, "ctrl clear");
      fork
        begin
          #(offset);
          core_reset_pulse();
        end
        apb(1'b1, CTRL, 32'h5);
      join_any
      check(last_done, $sformatf("write ends with rst_n at %.1f ns", offset));
      check(!last_error || last_rdata == 32'h0, "refused write reads zero");
      wait fork;
      if (served + refused > 0 && $urandom_range(0, 1) == 1) begin
        idle(8);
        expect_read(CTRL, 32'h0, 1'b0, "no write lands after rst_n");
        continue;
      end
      @(posedge pclk);
      #0.5;
      apb(1'b1, CTRL, 32'h3);
      check(last_done, "first access after rst_n ends");
      if (last_error) begin
        refused++;
        idle(4);
        expect_read(CTRL, 32'h0, 1'b0, "a refused write leaves no effect");
      end else begin
        served++;
        expect_read(CTRL, 32'h3, 1'b0, "a served write takes effect");
      end
      apb(1'b1, CTRL, 32'h2);
      check(last_done && !last_error, "access four cycles after rst_n");
    end
    $display("first access after rst_n: %0d served, %0d refused", served, refused);
  endtask

  // rst_n released, then a read at each delay: from four pclk cycles on it is always served
  task automatic test_access_after_core_reset();
    int last_refused;
    last_refused = -1;
    for (int delay = 0; delay < 8; delay++) begin
      core_reset_pulse();
      @(posedge pclk);
      #0.5;
      idle(delay);
      apb(1'b0, CTRL, 32'h0);
      check(last_done && last_rdata == 32'h0, $sformatf("read %0d cycles after rst_n", delay));
      if (last_error) begin
        last_refused = delay;
      end
    end
    $display("reads refused up to %0d pclk cycles after rst_n", last_refused);
    check(last_refused < 4, $sformatf("refused up to %0d cycles after rst_n", last_refused));
  endtask

  // presetn alone, asserted at every phase of a write; the core keeps its state apart from the interrupted
  // write, which may or may not have been done, and the first access after the reset is served
  task automatic test_apb_reset_in_transfer();
    for (real offset = 0.0; offset < 160.0; offset += 1.3) begin
      expect_write(SMP_U0, 32'h0000_0011, 1'b0, "u0 before");
      expect_write(SMP_V0, 32'h0000_0022, 1'b0, "v0 before");
      fork
        begin
          #(offset);
          apb_reset_pulse();
        end
        apb(1'b1, SMP_U0, 32'h0000_0033);
      join
      check(!pready, "pready low after presetn");
      @(posedge pclk);
      #0.5;
      apb(1'b0, SMP_V0, 32'h0);
      check(last_done && !last_error && last_rdata == 32'h22,
            $sformatf("first access after presetn at %.1f ns: done %0b error %0b data 0x%08h", offset, last_done,
                      last_error, last_rdata));
      apb(1'b0, SMP_U0, 32'h0);
      check(last_done && !last_error && (last_rdata == 32'h11 || last_rdata == 32'h33), "interrupted write done or not");
    end
  endtask

  // presetn holds pready low and lets no transfer through
  task automatic test_apb_in_reset();
    presetn = 1'b0;
    psel    = 1'b1;
    penable = 1'b1;
    paddr   = ID;
    pwrite  = 1'b0;
    repeat (6) begin
      @(posedge pclk);
      check(!pready, "pready low in reset");
    end
    psel    = 1'b0;
    penable = 1'b0;
    #0.5;
    presetn = 1'b1;
    @(posedge pclk);
    #0.5;
  endtask

  // both resets, together or alone, at random times during random transfers
  task automatic test_random_resets();
    logic [31:0] expected;
    expected = 32'h0;
    expect_write(SMP_DU, expected, 1'b0, "du before");
    for (int k = 0; k < 300; k++) begin
      int          kind;
      real         offset;
      logic [31:0] value;
      bit          write;
      kind   = $urandom_range(0, 5);
      offset = real'($urandom_range(0, 3000)) / 10.0;
      value  = $urandom;
      write  = $urandom_range(0, 1) == 1;
      fork
        begin
          #(offset);
          case (kind)
            0: core_reset_pulse();
            1: apb_reset_pulse();
            2: fork
                 core_reset_pulse();
                 apb_reset_pulse();
               join
            default: begin
            end
          endcase
        end
        apb(write, SMP_DU, write ? value : 32'h0);
      join
      if (kind >= 3) begin
        check(last_done && !last_error, "transfer without reset");
        check(write || last_rdata == expected, "read without reset");
      end
      @(posedge pclk);
      #0.5;
      if (kind == 0 || kind == 2) begin
        idle(4);
      end
      apb(1'b0, SMP_DU, 32'h0);
      check(last_done && !last_error, "read after random reset");
      if (kind == 0 || kind == 2) begin
        check(last_rdata == 32'h0, "core reset clears the staging");
      end else if (kind == 1) begin
        check(last_rdata == expected || (write && last_rdata == value), "interrupted write done or not");
      end else begin
        check(last_rdata == (write ? value : expected), "staging after a plain transfer");
      end
      expected = last_rdata;
    end
  endtask

  initial begin
    rst_n   = 1'b0;
    presetn = 1'b0;
    #100.0;
    rst_n   = 1'b1;
    presetn = 1'b1;
    // an access in the first cycle after both resets end
    @(posedge pclk);
    #0.5;
    apb(1'b0, ID, 32'h0);
    check(last_done && !last_error && last_rdata == ID_VALUE, "id in the first cycle after reset");
    idle(4);

    test_register_file();
    test_back_to_back();
    test_core_in_reset();
    test_apb_in_reset();
    test_core_reset_in_transfer();
    test_access_after_core_reset();
    test_apb_reset_in_transfer();
    test_random_resets();

    $display("bbr_apb_unit_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "bbr_apb_unit_tb failed");
    end
    $finish;
  end

endmodule
