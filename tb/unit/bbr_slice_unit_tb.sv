module bbr_slice_unit_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD = 8.474;
  localparam int  BAND_DEPTH = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic flush = 1'b0;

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
      if (failed < 40) begin
        $display("FAIL %0t: %s", $realtime, what);
      end
    end
  endtask

  // west: detector pins, input slice, band input port
  logic [15:0] pin_in_data;
  logic        pin_in_valid;
  logic        pin_in_ready;
  logic [15:0] band_in_data;
  logic        band_in_valid;
  logic        band_in_ready;

  bbr_slice #(
    .WIDTH        (16),
    .BOUNDARY_IN  (1'b0),
    .BOUNDARY_OUT (1'b1)
  ) u_in_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (flush),
    .in_data   (pin_in_data),
    .in_valid  (pin_in_valid),
    .in_ready  (pin_in_ready),
    .out_data  (band_in_data),
    .out_valid (band_in_valid),
    .out_ready (band_in_ready)
  );

  // east: band output port, output slice, port slice, compressor pins
  logic [15:0] band_out_data;
  logic        band_out_valid;
  logic        band_out_ready;
  logic [15:0] east_data;
  logic        east_valid;
  logic        east_ready;
  logic [15:0] pin_out_data;
  logic        pin_out_valid;
  logic        pin_out_ready;

  bbr_slice #(
    .WIDTH        (16),
    .BOUNDARY_IN  (1'b1),
    .BOUNDARY_OUT (1'b0)
  ) u_out_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (flush),
    .in_data   (band_out_data),
    .in_valid  (band_out_valid),
    .in_ready  (band_out_ready),
    .out_data  (east_data),
    .out_valid (east_valid),
    .out_ready (east_ready)
  );

  bbr_slice #(
    .WIDTH        (16),
    .BOUNDARY_IN  (1'b0),
    .BOUNDARY_OUT (1'b0)
  ) u_port_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (flush),
    .in_data   (east_data),
    .in_valid  (east_valid),
    .in_ready  (east_ready),
    .out_data  (pin_out_data),
    .out_valid (pin_out_valid),
    .out_ready (pin_out_ready)
  );

  int source_percent = 100;
  int band_accept_percent = 100;
  int band_send_percent = 100;
  int sink_percent = 100;

  // detector: plain valid/ready, data holds until taken
  logic [15:0] source_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_in_valid <= 1'b0;
      pin_in_data  <= '0;
      source_count <= '0;
    end else begin
      if (pin_in_valid && pin_in_ready) begin
        source_count <= source_count + 16'd1;
      end
      if (!pin_in_valid || pin_in_ready) begin
        pin_in_valid <= $urandom_range(0, 99) < source_percent;
        pin_in_data  <= source_count + {15'd0, pin_in_valid && pin_in_ready};
      end
    end
  end

  // band input port: registers every beat shown, keeps a buffer, and lowers ready while three places are left
  logic [15:0] band_queue [$];
  logic        port_valid;
  logic [15:0] port_data;
  logic [15:0] band_expect;
  logic [2:0]  ready_history;
  int          band_received;
  int          overflows;
  int          early_beats;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid    <= 1'b0;
      band_in_ready <= 1'b0;
      ready_history <= '0;
    end else begin
      port_valid    <= band_in_valid;
      port_data     <= band_in_data;
      ready_history <= {ready_history[1:0], band_in_ready};
      // a beat shown in this cycle needs ready two cycles back
      if (band_in_valid && !ready_history[1]) begin
        early_beats++;
      end
      if (port_valid) begin
        if (band_queue.size() >= BAND_DEPTH) begin
          overflows++;
        end
        band_queue.push_back(port_data);
      end
      if (band_queue.size() > 0 && $urandom_range(0, 99) < band_accept_percent) begin
        logic [15:0] value;
        value = band_queue.pop_front();
        check(value == band_expect, $sformatf("band input beat %0d, expected %0d", value, band_expect));
        band_expect <= value + 16'd1;
        band_received++;
      end
      band_in_ready <= band_queue.size() <= BAND_DEPTH - 4;
    end
  end

  // band output port: registers ready and shows a beat only after a cycle with ready seen high
  logic        band_ready_q;
  logic [15:0] band_count;
  int          band_sent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_ready_q   <= 1'b0;
      band_out_valid <= 1'b0;
      band_out_data  <= '0;
      band_count     <= '0;
    end else begin
      band_ready_q   <= band_out_ready;
      band_out_valid <= 1'b0;
      if (band_ready_q && $urandom_range(0, 99) < band_send_percent) begin
        band_out_valid <= 1'b1;
        band_out_data  <= band_count;
        band_count     <= band_count + 16'd1;
        band_sent++;
      end
    end
  end

  // compressor: plain valid/ready, checks order and the two-cycle latency
  logic [15:0] sink_expect;
  int          sink_received;
  logic [15:0] sent_history [3];
  logic        sent_valid_history [3];
  bit          check_latency;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_out_ready <= 1'b0;
      sink_expect   <= '0;
    end else begin
      pin_out_ready <= $urandom_range(0, 99) < sink_percent;
      if (pin_out_valid && pin_out_ready) begin
        check(pin_out_data == sink_expect, $sformatf("output beat %0d, expected %0d", pin_out_data, sink_expect));
        sink_expect <= pin_out_data + 16'd1;
        sink_received++;
      end
      sent_history[0]       <= band_out_data;
      sent_valid_history[0] <= band_out_valid;
      for (int k = 1; k < 3; k++) begin
        sent_history[k]       <= sent_history[k-1];
        sent_valid_history[k] <= sent_valid_history[k-1];
      end
      if (check_latency) begin
        check(pin_out_valid == sent_valid_history[1] && (!pin_out_valid || pin_out_data == sent_history[1]),
              "band output reaches the pins two cycles later");
      end
    end
  end

  task automatic restart();
    rst_n = 1'b0;
    band_queue.delete();
    band_expect   = '0;
    band_received = 0;
    band_sent     = 0;
    sink_received = 0;
    overflows     = 0;
    early_beats   = 0;
    check_latency = 1'b0;
    repeat (3) @(posedge clk);
    check(!pin_in_ready && !pin_out_valid && !band_in_valid && !band_out_ready, "ports closed in reset");
    #1.0;
    rst_n = 1'b1;
  endtask

  task automatic run(input int cycles, input string what);
    repeat (cycles) @(posedge clk);
    source_percent = 0;
    band_send_percent = 0;
    band_accept_percent = 100;
    sink_percent = 100;
    repeat (40) @(posedge clk);
    check(overflows == 0, $sformatf("%s: %0d band buffer overflows", what, overflows));
    check(early_beats == 0, $sformatf("%s: %0d beats shown without ready", what, early_beats));
    check(band_received == int'(source_count), $sformatf("%s: %0d of %0d input beats", what, band_received, source_count));
    check(sink_received == band_sent, $sformatf("%s: %0d of %0d output beats", what, sink_received, band_sent));
  endtask

  initial begin
    // full rate both ways, fixed latency
    restart();
    repeat (10) @(posedge clk);
    check_latency = 1'b1;
    repeat (2000) @(posedge clk);
    check(band_received >= 1990 && sink_received >= 1990,
          $sformatf("full rate: %0d in, %0d out in 2000 cycles", band_received, sink_received));
    check_latency = 1'b0;
    run(100, "full rate");

    // random stalls on every side
    for (int k = 0; k < 6; k++) begin
      restart();
      source_percent      = $urandom_range(30, 100);
      band_accept_percent = $urandom_range(10, 100);
      band_send_percent   = $urandom_range(30, 100);
      sink_percent        = $urandom_range(10, 100);
      run(20000, $sformatf("stalls %0d %0d %0d %0d", source_percent, band_accept_percent, band_send_percent,
                           sink_percent));
    end

    // flush closes both pins and drops what is buffered
    restart();
    source_percent = 100;
    sink_percent   = 0;
    band_send_percent = 100;
    repeat (50) @(posedge clk);
    #1.0;
    flush = 1'b1;
    repeat (3) @(posedge clk);
    check(!pin_in_ready && !pin_out_valid && !band_in_valid && !band_out_ready, "flush closes the ports");
    flush = 1'b0;

    $display("bbr_slice_unit_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "bbr_slice_unit_tb failed");
    end
    $finish;
  end

endmodule
