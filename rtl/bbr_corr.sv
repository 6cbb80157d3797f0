module bbr_corr #(
  parameter int N_BFLY = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               hold,
  input  logic               cfg_enable,
  input  logic [1:0]         cfg_band,
  input  logic [9:0]         cfg_win_x,
  input  logic [31:0]        cfg_ac_min,
  input  logic [15:0]        cfg_pr_min,
  input  logic [23:0]        cfg_floor,
  input  logic [15:0]        cfg_step_u,
  input  logic [15:0]        cfg_step_v,
  input  logic               line_start,
  input  logic [15:0]        line_number,
  input  logic [3:0]         obs_valid,
  input  logic [63:0]        obs_data,
  output logic               result_ready,
  output logic               upd_valid,
  output logic [1:0]         upd_band,
  output logic signed [15:0] upd_u,
  output logic signed [15:0] upd_v,
  input  logic               result_taken,
  output logic               busy,
  output logic [1:0]         cur_band,
  output logic [15:0]        count_acc,
  output logic [15:0]        count_rej,
  output logic [31:0]        last_residual,
  output logic [3:0]         cause,
  output logic [15:0]        interval,
  output logic [31:0]        target1,
  output logic [31:0]        target2,
  output logic [31:0]        target3,
  input  logic               bist_en,
  input  logic               bist_port_b,
  input  logic               bist_men,
  input  logic               bist_wen,
  input  logic               bist_ren,
  input  logic [8:0]         bist_addr,
  input  logic [31:0]        bist_din,
  output logic [127:0]       bist_dout
);

  // two butterflies shorten the column passes by two and a half line times
  localparam int SLOT_LINES = (N_BFLY == 2) ? 44 : 46;

  // slot control and results
  logic               capture_start;
  logic [15:0]        capture_line;
  logic [1:0]         capture_band;
  logic [9:0]         capture_column;
  logic               capture_busy;
  logic               column_start;
  logic               norm_start;
  logic               inverse_start;
  logic               fit_start;
  logic               seq_idle;
  logic               norm_done;
  logic               fit_done;
  logic [3:0]         fit_cause;
  logic signed [15:0] fit_residual_u;
  logic signed [15:0] fit_residual_v;

  bbr_corr_ctrl #(
    .SLOT_LINES (SLOT_LINES)
  ) u_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_enable     (cfg_enable),
    .cfg_band       (cfg_band),
    .cfg_win_x      (cfg_win_x),
    .cfg_step_u     (cfg_step_u),
    .cfg_step_v     (cfg_step_v),
    .line_start     (line_start),
    .line_number    (line_number),
    .result_taken   (result_taken),
    .capture_busy   (capture_busy),
    .seq_idle       (seq_idle),
    .norm_done      (norm_done),
    .fit_done       (fit_done),
    .fit_cause      (fit_cause),
    .fit_residual_u (fit_residual_u),
    .fit_residual_v (fit_residual_v),
    .capture_start  (capture_start),
    .capture_line   (capture_line),
    .capture_band   (capture_band),
    .capture_column (capture_column),
    .column_start   (column_start),
    .norm_start     (norm_start),
    .inverse_start  (inverse_start),
    .fit_start      (fit_start),
    .result_ready   (result_ready),
    .upd_valid      (upd_valid),
    .upd_band       (upd_band),
    .upd_u          (upd_u),
    .upd_v          (upd_v),
    .busy           (busy),
    .cur_band       (cur_band),
    .count_acc      (count_acc),
    .count_rej      (count_rej),
    .last_residual  (last_residual),
    .cause          (cause),
    .interval       (interval),
    .target1        (target1),
    .target2        (target2),
    .target3        (target3)
  );

  // patch capture
  logic [1:0]  capture_write_valid;
  logic [19:0] capture_write_address;
  logic [63:0] capture_write_data;
  logic [1:0]  row_done;
  logic [9:0]  row_field;

  bbr_corr_capture u_capture (
    .clk           (clk),
    .rst_n         (rst_n),
    .obs_valid     (obs_valid),
    .obs_data      (obs_data),
    .start         (capture_start),
    .first_line    (capture_line),
    .band          (capture_band),
    .first_column  (capture_column),
    .write_valid   (capture_write_valid),
    .write_address (capture_write_address),
    .write_data    (capture_write_data),
    .row_done      (row_done),
    .row_field     (row_field),
    .busy          (capture_busy)
  );

  // pass sequencer
  logic [3:0]          seq_read_enable;
  logic [35:0]         seq_read_address;
  logic [2*N_BFLY-1:0] operand_a_select;
  logic [2*N_BFLY-1:0] operand_b_select;
  logic [2*N_BFLY-1:0] operand_mode;
  logic [4*N_BFLY-1:0] operand_twiddle;
  logic                cross_valid;
  logic [3:0]          seq_write_enable;
  logic [35:0]         seq_write_address;
  logic [3:0]          seq_write_select_b;
  logic [3:0]          seq_write_lane;
  logic                peak_valid;
  logic [9:0]          peak_address_a;
  logic [9:0]          peak_address_b;

  bbr_corr_seq #(
    .N_BFLY (N_BFLY)
  ) u_seq (
    .clk              (clk),
    .rst_n            (rst_n),
    .row_request      (row_done),
    .row_field        (row_field),
    .column_start     (column_start),
    .norm_start       (norm_start),
    .inverse_start    (inverse_start),
    .idle             (seq_idle),
    .read_enable      (seq_read_enable),
    .read_address     (seq_read_address),
    .operand_a_select (operand_a_select),
    .operand_b_select (operand_b_select),
    .operand_mode     (operand_mode),
    .operand_twiddle  (operand_twiddle),
    .cross_valid      (cross_valid),
    .write_enable     (seq_write_enable),
    .write_address    (seq_write_address),
    .write_select_b   (seq_write_select_b),
    .write_lane       (seq_write_lane),
    .peak_valid       (peak_valid),
    .peak_address_a   (peak_address_a),
    .peak_address_b   (peak_address_b)
  );

  // read data registers at the macros
  logic [31:0] read_data [4];

  // butterflies
  logic [31:0]        result_a [N_BFLY];
  logic [31:0]        result_b [N_BFLY];
  logic signed [22:0] cross_re [N_BFLY];
  logic signed [22:0] cross_im [N_BFLY];

  // the second butterfly only ever runs forward passes of the moving band
  for (genvar u = 0; u < N_BFLY; u++) begin : g_bfly
    bbr_corr_bfly u_bfly (
      .clk       (clk),
      .rst_n     (rst_n),
      .mode      ((u == 0) ? operand_mode[2*u +: 2] : 2'd0),
      .twiddle   (operand_twiddle[4*u +: 4]),
      .operand_a (read_data[operand_a_select[2*u +: 2]]),
      .operand_b (read_data[operand_b_select[2*u +: 2]]),
      .cross_re  (cross_re[u]),
      .cross_im  (cross_im[u]),
      .result_a  (result_a[u]),
      .result_b  (result_b[u])
    );
  end

  // normalization of the cross power
  logic        norm_write_valid;
  logic [9:0]  norm_write_index;
  logic [31:0] norm_write_data;
  logic [39:0] ac_energy;

  bbr_corr_norm u_norm (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (norm_start),
    .magnitude_floor (cfg_floor),
    .cross_valid     (cross_valid),
    .cross_re        (cross_re[0]),
    .cross_im        (cross_im[0]),
    .write_valid     (norm_write_valid),
    .write_index     (norm_write_index),
    .write_data      (norm_write_data),
    .done            (norm_done),
    .ac_energy       (ac_energy)
  );

  // peak search on the last inverse pass
  logic signed [15:0] peak_value;
  logic [9:0]         peak_index;
  logic [25:0]        abs_sum;

  bbr_corr_peak u_peak (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (inverse_start),
    .valid      (peak_valid),
    .address_a  (peak_address_a),
    .address_b  (peak_address_b),
    .value_a    (result_a[0][15:0]),
    .value_b    (result_b[0][15:0]),
    .peak_value (peak_value),
    .peak_index (peak_index),
    .abs_sum    (abs_sum)
  );

  // sub-pixel fit and rejection
  logic       fit_read_valid;
  logic [9:0] fit_read_address;

  bbr_corr_fit u_fit (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (fit_start),
    .peak_value    (peak_value),
    .peak_index    (peak_index),
    .abs_sum       (abs_sum),
    .ac_energy     (ac_energy),
    .ac_min        (cfg_ac_min),
    .pr_min        (cfg_pr_min),
    .read_valid    (fit_read_valid),
    .read_address  (fit_read_address),
    .read_re_bank0 (read_data[0][15:0]),
    .read_re_bank1 (read_data[1][15:0]),
    .done          (fit_done),
    .cause         (fit_cause),
    .residual_u    (fit_residual_u),
    .residual_v    (fit_residual_v)
  );

  // macros: spectrum s in macros 2s and 2s+1, word w in macro 2s + parity(w)
  for (genvar m = 0; m < 4; m++) begin : g_macro
    localparam int SPECTRUM = m / 2;
    localparam int BANK = m % 2;

    logic        a_ren;
    logic [8:0]  a_addr;
    logic        b_wen;
    logic [8:0]  b_addr;
    logic [31:0] b_din;
    logic [31:0] a_dout;
    logic [31:0] b_dout;
    logic        capture_hit;
    logic        fit_hit;
    logic        norm_hit;

    assign fit_hit = (SPECTRUM == 0) && fit_read_valid && (^fit_read_address == 1'(BANK));
    assign a_ren = seq_read_enable[m] || fit_hit;
    assign a_addr = fit_hit ? fit_read_address[9:1] : seq_read_address[9*m +: 9];

    assign capture_hit = capture_write_valid[SPECTRUM] && (^capture_write_address[10*SPECTRUM +: 10] == 1'(BANK));
    assign norm_hit = (SPECTRUM == 0) && norm_write_valid && (^norm_write_index == 1'(BANK));

    always_comb begin
      b_wen = 1'b1;
      b_addr = seq_write_address[9*m +: 9];
      b_din = seq_write_select_b[m] ? result_b[seq_write_lane[m]] : result_a[seq_write_lane[m]];
      if (capture_hit) begin
        b_addr = capture_write_address[10*SPECTRUM + 1 +: 9];
        b_din = capture_write_data[32*SPECTRUM +: 32];
      end else if (norm_hit) begin
        b_addr = norm_write_index[9:1];
        b_din = norm_write_data;
      end else if (!seq_write_enable[m]) begin
        b_wen = 1'b0;
      end
    end

    // functional enables drop with the BIST hold, which rises a cycle before the test ports take over and stays until rst_n
    bbr_sram_2p u_sram (
      .clk         (clk),
      .a_men       (a_ren && !hold),
      .a_wen       (1'b0),
      .a_ren       (a_ren && !hold),
      .a_addr      (a_addr),
      .a_din       (32'h0000_0000),
      .a_dout      (a_dout),
      .a_bist_en   (bist_en),
      .a_bist_men  (bist_men && !bist_port_b),
      .a_bist_wen  (bist_wen),
      .a_bist_ren  (bist_ren),
      .a_bist_addr (bist_addr),
      .a_bist_din  (bist_din),
      .b_men       (b_wen && !hold),
      .b_wen       (b_wen && !hold),
      .b_ren       (1'b0),
      .b_addr      (b_addr),
      .b_din       (b_din),
      .b_dout      (b_dout),
      .b_bist_en   (bist_en),
      .b_bist_men  (bist_men && bist_port_b),
      .b_bist_wen  (bist_wen),
      .b_bist_ren  (bist_ren),
      .b_bist_addr (bist_addr),
      .b_bist_din  (bist_din)
    );

    // port B is read only by the march test through the same register
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_data[m] <= '0;
      end else begin
        read_data[m] <= (bist_en && bist_port_b) ? b_dout : a_dout;
      end
    end

    assign bist_dout[32*m +: 32] = read_data[m];
  end

endmodule
