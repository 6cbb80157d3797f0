`timescale 1ns / 1ps

module fourstate_tb;

  localparam real CLK_PERIOD = 8.474;
  localparam real PCLK_PERIOD = 20.0;
  localparam real TCK_PERIOD = 50.0;
  localparam int CONTROLS = 31;
  localparam int IDLE_CYCLES = 400;

  // clocks, unrelated phases
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;

  initial begin
    #1.0;
    forever begin
      clk = 1'b1;
      #(CLK_PERIOD / 2.0);
      clk = 1'b0;
      #(CLK_PERIOD / 2.0);
    end
  end

  initial begin
    #3.137;
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  initial begin
    #7.291;
    forever begin
      tck = 1'b1;
      #(TCK_PERIOD / 2.0);
      tck = 1'b0;
      #(TCK_PERIOD / 2.0);
    end
  end

  // inputs held at known values
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        trst_n = 1'b1;
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic [19:0] scan_in = '0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [3:0][15:0] pix_in_data = '0;
  logic [3:0]  pix_in_valid = '0;
  logic [3:0]  pix_out_ready = '1;

  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        tdo;
  logic [19:0] scan_out;
  logic [3:0]  pix_in_ready;
  logic [3:0]  pix_out_valid;
  logic [3:0][15:0] pix_out_data;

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

  // every one-bit output and each bit of scan_out
  logic [CONTROLS-1:0] control;
  string               control_name [CONTROLS];

  assign control = {scan_out, tdo, pslverr, pready, pix_out_valid, pix_in_ready};

  initial begin
    for (int b = 0; b < 4; b++) begin
      control_name[b]     = $sformatf("pix_in%0d_ready", b);
      control_name[4 + b] = $sformatf("pix_out%0d_valid", b);
    end
    control_name[8]  = "pready";
    control_name[9]  = "pslverr";
    control_name[10] = "tdo";
    for (int i = 0; i < 20; i++) begin
      control_name[11 + i] = $sformatf("scan_out[%0d]", i);
    end
  end

  function automatic int unknown_count(logic [CONTROLS-1:0] value);
    int count = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        count++;
      end
    end
    return count;
  endfunction

  // sampled once per clk cycle, which sees every pclk and tck cycle too
  logic                checking = 1'b0;
  logic [CONTROLS-1:0] unknown = '0;
  realtime             first_unknown [CONTROLS];

  always @(negedge clk) begin
    if (checking) begin
      for (int i = 0; i < CONTROLS; i++) begin
        if (control[i] !== 1'b0 && control[i] !== 1'b1 && !unknown[i]) begin
          unknown[i]       = 1'b1;
          first_unknown[i] = $realtime;
        end
      end
    end
  end

  // resets at their minimum lengths, asserted together between clock edges
  realtime check_start;

  initial begin
    repeat (3) @(posedge clk);
    #1.7;
    $display("before reset: %0d of %0d control outputs unknown", unknown_count(control), CONTROLS);
    rst_n   = 1'b0;
    presetn = 1'b0;
    trst_n  = 1'b0;

    fork
      begin
        #(16 * CLK_PERIOD);
        rst_n = 1'b1;
        repeat (4) @(posedge clk);
      end
      begin
        #(4 * PCLK_PERIOD);
        presetn = 1'b1;
        repeat (4) @(posedge pclk);
      end
      begin
        #(2 * TCK_PERIOD);
        trst_n = 1'b1;
        repeat (4) @(posedge tck);
      end
    join

    @(posedge clk);
    checking    = 1'b1;
    check_start = $realtime;
    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);
    @(posedge clk);
    checking = 1'b0;

    if (unknown == '0) begin
      $display("FOURSTATE PASS: all %0d control outputs known from %0.1f ns to %0.1f ns",
               CONTROLS, check_start, $realtime);
    end else begin
      for (int i = 0; i < CONTROLS; i++) begin
        if (unknown[i]) begin
          $display("unknown: %s, first seen at %0.1f ns", control_name[i], first_unknown[i]);
        end
      end
      $write("FOURSTATE FAIL: %0d of %0d control outputs unknown after reset:", $countones(unknown), CONTROLS);
      for (int i = 0; i < CONTROLS; i++) begin
        if (unknown[i]) begin
          $write(" %s", control_name[i]);
        end
      end
      $write("\n");
    end
    $finish;
  end

endmodule
