module bbr_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        trst_n,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] pix_in0_data,
  input  logic        pix_in0_valid,
  output logic        pix_in0_ready,
  input  logic [15:0] pix_in1_data,
  input  logic        pix_in1_valid,
  output logic        pix_in1_ready,
  input  logic [15:0] pix_in2_data,
  input  logic        pix_in2_valid,
  output logic        pix_in2_ready,
  input  logic [15:0] pix_in3_data,
  input  logic        pix_in3_valid,
  output logic        pix_in3_ready,
  output logic [15:0] pix_out0_data,
  output logic        pix_out0_valid,
  input  logic        pix_out0_ready,
  output logic [15:0] pix_out1_data,
  output logic        pix_out1_valid,
  input  logic        pix_out1_ready,
  output logic [15:0] pix_out2_data,
  output logic        pix_out2_valid,
  input  logic        pix_out2_ready,
  output logic [15:0] pix_out3_data,
  output logic        pix_out3_valid,
  input  logic        pix_out3_ready
);

  logic         core_rst_n;
  logic         apb_clk;

  logic         reg_valid;
  logic         reg_write;
  logic [11:0]  reg_address;
  logic [31:0]  reg_wdata;
  logic         reg_respond;
  logic         reg_error;
  logic [31:0]  reg_rdata;

  logic         run;
  logic         corr_enable;
  logic [1:0]   corr_band_select;
  logic [9:0]   corr_win_x;
  logic [31:0]  corr_ac_min;
  logic [15:0]  corr_pr_min;
  logic [23:0]  corr_floor;
  logic [15:0]  corr_step_u;
  logic [15:0]  corr_step_v;
  logic [15:0]  sample_line;
  logic [31:0]  sample_u0;
  logic [31:0]  sample_v0;
  logic [31:0]  sample_du;
  logic [31:0]  sample_dv;
  logic         sample_push;
  logic [1:0]   sample_band;
  logic [15:0]  sample_level;

  logic             mdl_valid;
  logic [1:0]       mdl_band;
  logic [3:0]       mdl_index;
  logic [31:0]      mdl_data;
  logic             line_go;
  logic [15:0]      line_number;
  logic [3:0]       band_line_go;
  logic [3:0]       band_ofs_valid;
  logic [3:0][1:0]  band_ofs_band;
  logic [3:0][15:0] band_ofs_u;
  logic [3:0][15:0] band_ofs_v;
  logic [3:0]       line_ready;

  logic         result_ready;
  logic         result_taken;
  logic         upd_valid;
  logic [1:0]   upd_band;
  logic [15:0]  upd_u;
  logic [15:0]  upd_v;
  logic         corr_busy;
  logic [1:0]   corr_band;
  logic [15:0]  corr_count_acc;
  logic [15:0]  corr_count_rej;
  logic [31:0]  corr_last_residual;
  logic [3:0]   corr_cause;
  logic [15:0]  corr_interval;
  logic [31:0]  corr_target1;
  logic [31:0]  corr_target2;
  logic [31:0]  corr_target3;

  logic         bist_request;
  logic         bist_acknowledge;
  logic         bist_start;
  logic         bist_hold;
  logic [241:0] bist_status;
  logic [3:0]   band_bist_done;
  logic [15:0]  band_bist_fail;
  logic [143:0] band_bist_fail_addr;
  logic         engine_done;
  logic [7:0]   engine_fail;
  logic [71:0]  engine_fail_addr;
  logic         engine_bist_en;
  logic         engine_port_b;
  logic         engine_men;
  logic         engine_wen;
  logic         engine_ren;
  logic [8:0]   engine_addr;
  logic [31:0]  engine_din;
  logic [127:0] engine_dout;

  logic [3:0]   obs_valid;
  logic [63:0]  obs_data;
  logic [19:0]  band_scan [5];

  // clocks and resets
  bbr_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // in test mode the apb domain runs on clk, while tck keeps its own pin
  bbr_clock_mux u_apb_clock_mux (
    .clk_func    (pclk),
    .clk_test    (clk),
    .select_test (test_mode),
    .clk_out     (apb_clk)
  );

  // registers
  bbr_apb_regs u_apb_regs (
    .pclk         (apb_clk),
    .presetn      (presetn),
    .test_mode    (test_mode),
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

  bbr_core_regs u_core_regs (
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
    .bist_hold          (bist_hold),
    .corr_busy          (corr_busy),
    .corr_band          (corr_band),
    .line_count         (line_number),
    .corr_count_acc     (corr_count_acc),
    .corr_count_rej     (corr_count_rej),
    .corr_last_residual (corr_last_residual),
    .corr_cause         (corr_cause),
    .corr_interval      (corr_interval),
    .corr_target1       (corr_target1),
    .corr_target2       (corr_target2),
    .corr_target3       (corr_target3)
  );

  // segments and line sequencer
  bbr_model u_model (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .hold           (bist_hold),
    .run            (run),
    .push           (sample_push),
    .push_band      (sample_band),
    .push_line      (sample_line),
    .push_u0        (sample_u0),
    .push_v0        (sample_v0),
    .push_du        (sample_du),
    .push_dv        (sample_dv),
    .level          (sample_level),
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

  // phase correlator with the four two-port macros
  bbr_corr #(
    .N_BFLY (1)
  ) u_corr (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .hold          (bist_hold),
    .cfg_enable    (corr_enable),
    .cfg_band      (corr_band_select),
    .cfg_win_x     (corr_win_x),
    .cfg_ac_min    (corr_ac_min),
    .cfg_pr_min    (corr_pr_min),
    .cfg_floor     (corr_floor),
    .cfg_step_u    (corr_step_u),
    .cfg_step_v    (corr_step_v),
    .line_start    (line_go),
    .line_number   (line_number),
    .obs_valid     (obs_valid),
    .obs_data      (obs_data),
    .result_ready  (result_ready),
    .upd_valid     (upd_valid),
    .upd_band      (upd_band),
    .upd_u         (upd_u),
    .upd_v         (upd_v),
    .result_taken  (result_taken),
    .busy          (corr_busy),
    .cur_band      (corr_band),
    .count_acc     (corr_count_acc),
    .count_rej     (corr_count_rej),
    .last_residual (corr_last_residual),
    .cause         (corr_cause),
    .interval      (corr_interval),
    .target1       (corr_target1),
    .target2       (corr_target2),
    .target3       (corr_target3),
    .bist_en       (engine_bist_en),
    .bist_port_b   (engine_port_b),
    .bist_men      (engine_men),
    .bist_wen      (engine_wen),
    .bist_ren      (engine_ren),
    .bist_addr     (engine_addr),
    .bist_din      (engine_din),
    .bist_dout     (engine_dout)
  );

  // memory test
  bbr_tap u_tap (
    .tck              (tck),
    .trst_n           (trst_n),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .bist_request     (bist_request),
    .bist_acknowledge (bist_acknowledge),
    .bist_status      (bist_status)
  );

  bbr_bist_sched u_bist_sched (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .request        (bist_request),
    .acknowledge    (bist_acknowledge),
    .start          (bist_start),
    .hold           (bist_hold),
    .band_done      (band_bist_done),
    .band_fail      (band_bist_fail),
    .band_fail_addr (band_bist_fail_addr),
    .top_done       (engine_done),
    .top_fail       (engine_fail),
    .top_fail_addr  (engine_fail_addr),
    .status         (bist_status)
  );

  bbr_mbist #(
    .WIDTH    (32),
    .MEMS     (4),
    .TWO_PORT (1'b1)
  ) u_mbist (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .start     (bist_start),
    .busy      (),
    .done      (engine_done),
    .bist_en   (engine_bist_en),
    .port_b    (engine_port_b),
    .mem_men   (engine_men),
    .mem_wen   (engine_wen),
    .mem_ren   (engine_ren),
    .mem_addr  (engine_addr),
    .mem_din   (engine_din),
    .mem_dout  (engine_dout),
    .fail      (engine_fail),
    .fail_addr (engine_fail_addr)
  );

  // scan chains run through the four bands, then the top's own segment, which the flow inserts
  assign band_scan[0] = scan_in;
  assign scan_out     = '0;

  // band 0
  logic [15:0] band0_in_data;
  logic        band0_in_valid;
  logic        band0_in_ready;
  logic [15:0] band0_out_data;
  logic        band0_out_valid;
  logic        band0_out_ready;
  logic [15:0] east0_data;
  logic        east0_valid;
  logic        east0_ready;

  bbr_slice #(
    .WIDTH        (16),
    .BOUNDARY_IN  (1'b0),
    .BOUNDARY_OUT (1'b1)
  ) u_in_slice0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .flush     (bist_hold),
    .in_data   (pix_in0_data),
    .in_valid  (pix_in0_valid),
    .in_ready  (pix_in0_ready),
    .out_data  (band0_in_data),
    .out_valid (band0_in_valid),
    .out_ready (band0_in_ready)
  );

  bbr_band u_band0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (band_scan[0]),
    .scan_out       (band_scan[1]),
    .band_id        (2'd0),
    .pix_in_data    (band0_in_data),
    .pix_in_valid   (band0_in_valid),
    .pix_in_ready   (band0_in_ready),
    .pix_out_data   (band0_out_data),
    .pix_out_valid  (band0_out_valid),
    .pix_out_ready  (band0_out_ready),
    .mdl_valid      (mdl_valid),
    .mdl_band       (mdl_band),
    .mdl_index      (mdl_index),
    .mdl_data       (mdl_data),
    .line_go        (band_line_go[0]),
    .line_ready     (line_ready[0]),
    .ofs_valid      (band_ofs_valid[0]),
    .ofs_band       (band_ofs_band[0]),
    .ofs_u          (band_ofs_u[0]),
    .ofs_v          (band_ofs_v[0]),
    .bist_start     (bist_start),
    .bist_done      (band_bist_done[0]),
    .bist_fail      (band_bist_fail[3:0]),
    .bist_fail_addr (band_bist_fail_addr[35:0])
  );

  assign obs_valid[0]            = band0_out_valid;
  assign obs_data[15:0] = band0_out_data;

  bbr_slice #(
    .WIDTH        (16),
    .BOUNDARY_IN  (1'b1),
    .BOUNDARY_OUT (1'b0)
  ) u_out_slice0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .flush     (bist_hold),
    .in_data   (band0_out_data),
    .in_valid  (band0_out_valid),
    .in_ready  (band0_out_ready),
    .out_data  (east0_data),
    .out_valid (east0_valid),
    .out_ready (east0_ready)
  );

  bbr_slice #(
    .WIDTH        (16),
    .BOUNDARY_IN  (1'b0),
    .BOUNDARY_OUT (1'b0)
  ) u_port_slice0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .flush     (bist_hold),
    .in_data   (east0_data),
    .in_valid  (east0_valid),
    .in_ready  (east0_ready),
    .out_data  (pix_out0_data),
    .out_valid (pix_out0_valid),
    .out_ready (pix_out0_ready)
  );

  // band 1
  logic [15:0] band1_in_data;
  logic        band1_in_valid;
  logic        band1_in_ready;
  logic [15:0] band1_out_data;
  logic        band1_out_valid;
  logic        band1_out_ready;
  logic [15:0] east1_data;
  logic        east1_valid;
  logic        east1_ready;

  bbr_slice #(
    .WIDTH        (16),
    .BOUNDARY_IN  (1'b0),
    .BOUNDARY_OUT (1'b1)
  ) u_in_slice1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .flush     (bist_hold),
    .in_data   (pix_in1_data),
    .in_valid  (pix_in1_valid),
    .in_ready  (pix_in1_ready),
    .out_data  (band1_in_data),
    .out_valid (band1_in_valid),
    .out_ready (band1_in_ready)
  );

  bbr_band u_band1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (band_scan[1]),
    .scan_out       (band_scan[2]),
    .band_id        (2'd1),
    .pix_in_data    (band1_in_data),
    .pix_in_valid   (band1_in_valid),
    .pix_in_ready   (band1_in_ready),
    .pix_out_data   (band1_out_data),
    .pix_out_valid  (band1_out_valid),
    .pix_out_ready  (band1_out_ready),
    .mdl_valid      (mdl_valid),
    .mdl_band       (mdl_band),
    .mdl_index      (mdl_index),
    .mdl_data       (mdl_data),
    .line_go        (band_line_go[1]),
    .line_ready     (line_ready[1]),
    .ofs_valid      (band_ofs_valid[1]),
    .ofs_band       (band_ofs_band[1]),
    .ofs_u          (band_ofs_u[1]),
    .ofs_v          (band_ofs_v[1]),
    .bist_start     (bist_start),
    .bist_done      (band_bist_done[1]),
    .bist_fail      (band_bist_fail[7:4]),
    .bist_fail_addr (band_bist_fail_addr[71:36])
  );

  assign obs_valid[1]            = band1_out_valid;
  assign obs_data[31:16] = band1_out_data;

  bbr_slice #(
    .WIDTH        (16),
    .BOUNDARY_IN  (1'b1),
    .BOUNDARY_OUT (1'b0)
  ) u_out_slice1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .flush     (bist_hold),
    .in_data   (band1_out_data),
    .in_valid  (band1_out_valid),
    .in_ready  (band1_out_ready),
    .out_data  (east1_data),
    .out_valid (east1_valid),
    .out_ready (east1_ready)
  );

  bbr_slice #(
    .WIDTH        (16),
    .BOUNDARY_IN  (1'b0),
    .BOUNDARY_OUT (1'b0)
  ) u_port_slice1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .flush     (bist_hold),
    .in_data   (east1_data),
    .in_valid  (east1_valid),
    .in_ready  (east1_ready),
    .out_data  (pix_out1_data),
    .out_valid (pix_out1_valid),
    .out_ready (pix_out1_ready)
  );

  // band 2
  logic [15:0] band2_in_data;
  logic        band2_in_valid;
  logic        band2_in_ready;
  logic [15:0] band2_out_data;
  logic        band2_out_valid;
  logic        band2_out_ready;
  logic [15:0] east2_data;
  logic        east2_valid;
  logic        east2_ready;

  bbr_slice #(
    .WIDTH        (16),
    .BOUNDARY_IN  (1'b0),
    .BOUNDARY_OUT (1'b1)
  ) u_in_slice2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .flush     (bist_hold),
    .in_data   (pix_in2_data),
    .in_valid  (pix_in2_valid),
    .in_ready  (pix_in2_ready),
    .out_data  (band2_in_data),
    .out_valid (band2_in_valid),
    .out_ready (band2_in_ready)
  );

  bbr_band u_band2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (band_scan[2]),
    .scan_out       (band_scan[3]),
    .band_id        (2'd2),
    .pix_in_data    (band2_in_data),
    .pix_in_valid   (band2_in_valid),
    .pix_in_ready   (band2_in_ready),
    .pix_out_data   (band2_out_data),
    .pix_out_valid  (band2_out_valid),
    .pix_out_ready  (band2_out_ready),
    .mdl_valid      (mdl_valid),
    .mdl_band       (mdl_band),
    .mdl_index      (mdl_index),
    .mdl_data       (mdl_data),
    .line_go        (band_line_go[2]),
    .line_ready     (line_ready[2]),
    .ofs_valid      (band_ofs_valid[2]),
    .ofs_band       (band_ofs_band[2]),
    .ofs_u          (band_ofs_u[2]),
    .ofs_v          (band_ofs_v[2]),
    .bist_start     (bist_start),
    .bist_done      (band_bist_done[2]),
    .bist_fail      (band_bist_fail[11:8]),
    .bist_fail_addr (band_bist_fail_addr[107:72])
  );

  assign obs_valid[2]            = band2_out_valid;
  assign obs_data[47:32] = band2_out_data;

  bbr_slice #(
    .WIDTH        (16),
    .BOUNDARY_IN  (1'b1),
    .BOUNDARY_OUT (1'b0)
  ) u_out_slice2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .flush     (bist_hold),
    .in_data   (band2_out_data),
    .in_valid  (band2_out_valid),
    .in_ready  (band2_out_ready),
    .out_data  (east2_data),
    .out_valid (east2_valid),
    .out_ready (east2_ready)
  );

  bbr_slice #(
    .WIDTH        (16),
    .BOUNDARY_IN  (1'b0),
    .BOUNDARY_OUT (1'b0)
  ) u_port_slice2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .flush     (bist_hold),
    .in_data   (east2_data),
    .in_valid  (east2_valid),
    .in_ready  (east2_ready),
    .out_data  (pix_out2_data),
    .out_valid (pix_out2_valid),
    .out_ready (pix_out2_ready)
  );

  // band 3
  logic [15:0] band3_in_data;
  logic        band3_in_valid;
  logic        band3_in_ready;
  logic [15:0] band3_out_data;
  logic        band3_out_valid;
  logic        band3_out_ready;
  logic [15:0] east3_data;
  logic        east3_valid;
  logic        east3_ready;

  bbr_slice #(
    .WIDTH        (16),
    .BOUNDARY_IN  (1'b0),
    .BOUNDARY_OUT (1'b1)
  ) u_in_slice3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .flush     (bist_hold),
    .in_data   (pix_in3_data),
    .in_valid  (pix_in3_valid),
    .in_ready  (pix_in3_ready),
    .out_data  (band3_in_data),
    .out_valid (band3_in_valid),
    .out_ready (band3_in_ready)
  );

  bbr_band u_band3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (band_scan[3]),
    .scan_out       (band_scan[4]),
    .band_id        (2'd3),
    .pix_in_data    (band3_in_data),
    .pix_in_valid   (band3_in_valid),
    .pix_in_ready   (band3_in_ready),
    .pix_out_data   (band3_out_data),
    .pix_out_valid  (band3_out_valid),
    .pix_out_ready  (band3_out_ready),
    .mdl_valid      (mdl_valid),
    .mdl_band       (mdl_band),
    .mdl_index      (mdl_index),
    .mdl_data       (mdl_data),
    .line_go        (band_line_go[3]),
    .line_ready     (line_ready[3]),
    .ofs_valid      (band_ofs_valid[3]),
    .ofs_band       (band_ofs_band[3]),
    .ofs_u          (band_ofs_u[3]),
    .ofs_v          (band_ofs_v[3]),
    .bist_start     (bist_start),
    .bist_done      (band_bist_done[3]),
    .bist_fail      (band_bist_fail[15:12]),
    .bist_fail_addr (band_bist_fail_addr[143:108])
  );

  assign obs_valid[3]            = band3_out_valid;
  assign obs_data[63:48] = band3_out_data;

  bbr_slice #(
    .WIDTH        (16),
    .BOUNDARY_IN  (1'b1),
    .BOUNDARY_OUT (1'b0)
  ) u_out_slice3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .flush     (bist_hold),
    .in_data   (band3_out_data),
    .in_valid  (band3_out_valid),
    .in_ready  (band3_out_ready),
    .out_data  (east3_data),
    .out_valid (east3_valid),
    .out_ready (east3_ready)
  );

  bbr_slice #(
    .WIDTH        (16),
    .BOUNDARY_IN  (1'b0),
    .BOUNDARY_OUT (1'b0)
  ) u_port_slice3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .flush     (bist_hold),
    .in_data   (east3_data),
    .in_valid  (east3_valid),
    .in_ready  (east3_ready),
    .out_data  (pix_out3_data),
    .out_valid (pix_out3_valid),
    .out_ready (pix_out3_ready)
  );

endmodule
