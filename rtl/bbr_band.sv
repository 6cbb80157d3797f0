module bbr_band (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out,
  input  logic [1:0]  band_id,
  input  logic [15:0] pix_in_data,
  input  logic        pix_in_valid,
  output logic        pix_in_ready,
  output logic [15:0] pix_out_data,
  output logic        pix_out_valid,
  input  logic        pix_out_ready,
  input  logic        mdl_valid,
  input  logic [1:0]  mdl_band,
  input  logic [3:0]  mdl_index,
  input  logic [31:0] mdl_data,
  input  logic        line_go,
  output logic        line_ready,
  input  logic        ofs_valid,
  input  logic [1:0]  ofs_band,
  input  logic [15:0] ofs_u,
  input  logic [15:0] ofs_v,
  input  logic        bist_start,
  output logic        bist_done,
  output logic [3:0]  bist_fail,
  output logic [35:0] bist_fail_addr
);

  logic rst_core_n;

  bbr_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_core_n)
  );

  // scan chains are stitched by the flow
  assign scan_out = 20'd0;

  // port registers
  logic [1:0]  band_id_q;
  logic [15:0] pix_in_data_q;
  logic        pix_in_valid_q;
  logic        pix_out_ready_q;
  logic        mdl_valid_q;
  logic [1:0]  mdl_band_q;
  logic [3:0]  mdl_index_q;
  logic [31:0] mdl_data_q;
  logic        line_go_q;
  logic        ofs_valid_q;
  logic [1:0]  ofs_band_q;
  logic [15:0] ofs_u_q;
  logic [15:0] ofs_v_q;
  logic        bist_start_q;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      band_id_q       <= 2'd0;
      pix_in_data_q   <= 16'd0;
      pix_in_valid_q  <= 1'b0;
      pix_out_ready_q <= 1'b0;
      mdl_valid_q     <= 1'b0;
      mdl_band_q      <= 2'd0;
      mdl_index_q     <= 4'd0;
      mdl_data_q      <= 32'd0;
      line_go_q       <= 1'b0;
      ofs_valid_q     <= 1'b0;
      ofs_band_q      <= 2'd0;
      ofs_u_q         <= 16'd0;
      ofs_v_q         <= 16'd0;
      bist_start_q    <= 1'b0;
    end else begin
      band_id_q       <= band_id;
      pix_in_data_q   <= pix_in_data;
      pix_in_valid_q  <= pix_in_valid;
      pix_out_ready_q <= pix_out_ready;
      mdl_valid_q     <= mdl_valid;
      mdl_band_q      <= mdl_band;
      mdl_index_q     <= mdl_index;
      mdl_data_q      <= mdl_data;
      line_go_q       <= line_go;
      ofs_valid_q     <= ofs_valid;
      ofs_band_q      <= ofs_band;
      ofs_u_q         <= ofs_u;
      ofs_v_q         <= ofs_v;
      bist_start_q    <= bist_start;
    end
  end

  // bist hold
  logic bist_hold;
  logic bist_arm;
  logic bist_launch;
  logic stop;

  // the hold register stops the functional side, and the engine starts a
  // cycle later, so the macros see a cycle with both enables low before
  // bist_en rises whatever the engine's own entry sequence
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bist_hold   <= 1'b0;
      bist_arm    <= 1'b0;
      bist_launch <= 1'b0;
    end else begin
      bist_hold   <= bist_hold || bist_start_q;
      bist_arm    <= bist_start_q;
      bist_launch <= bist_arm;
    end
  end

  assign stop = bist_hold;

  // input packer
  logic        word_valid;
  logic [63:0] word_data;
  logic        word_taken;

  bbr_in_pack u_in_pack (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .stop       (stop),
    .pix_data   (pix_in_data_q),
    .pix_valid  (pix_in_valid_q),
    .pix_ready  (pix_in_ready),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_taken (word_taken)
  );

  // warp
  logic        go_pending;
  logic        line_ending;
  logic        next_valid;
  logic        slow_descent;
  logic [15:0] next_low;
  logic [16:0] next_high;
  logic        gen_start;
  logic [15:0] gen_low;
  logic        pixel_valid;
  logic        pixel_ready;
  logic [7:0]  pixel_word;
  logic [11:0] pixel_column;
  logic [3:0]  pixel_half;
  logic [3:0]  pixel_used;
  logic [7:0]  pixel_bank;
  logic [4:0]  pixel_phase_u;
  logic [4:0]  pixel_phase_v;
  logic        pixel_advance;
  logic        pixel_change;
  logic [1:0]  pixel_change_bank;
  logic        pixel_refill;
  logic        pixel_first;
  logic        pixel_last;
  logic        pixel_lead;
  logic        lead_request;
  logic [7:0]  lead_word;
  logic        lead_half;
  logic [1:0]  lead_bank;
  logic        lead_taken;

  bbr_warp u_warp (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .stop              (stop),
    .band_id           (band_id_q),
    .mdl_valid         (mdl_valid_q),
    .mdl_band          (mdl_band_q),
    .mdl_index         (mdl_index_q),
    .mdl_data          (mdl_data_q),
    .line_go           (line_go_q),
    .ofs_valid         (ofs_valid_q),
    .ofs_band          (ofs_band_q),
    .ofs_u             (ofs_u_q),
    .ofs_v             (ofs_v_q),
    .go_pending        (go_pending),
    .line_ending       (line_ending),
    .next_valid        (next_valid),
    .slow_descent      (slow_descent),
    .next_low          (next_low),
    .next_high         (next_high),
    .gen_start         (gen_start),
    .gen_low           (gen_low),
    .pixel_valid       (pixel_valid),
    .pixel_ready       (pixel_ready),
    .pixel_word        (pixel_word),
    .pixel_column      (pixel_column),
    .pixel_half        (pixel_half),
    .pixel_used        (pixel_used),
    .pixel_bank        (pixel_bank),
    .pixel_phase_u     (pixel_phase_u),
    .pixel_phase_v     (pixel_phase_v),
    .pixel_advance     (pixel_advance),
    .pixel_change      (pixel_change),
    .pixel_change_bank (pixel_change_bank),
    .pixel_refill      (pixel_refill),
    .pixel_first       (pixel_first),
    .pixel_last        (pixel_last),
    .pixel_lead        (pixel_lead),
    .lead_request      (lead_request),
    .lead_word         (lead_word),
    .lead_half         (lead_half),
    .lead_bank         (lead_bank),
    .lead_taken        (lead_taken)
  );

  // window
  logic         credit;
  logic         issue;
  logic         issue_start;
  logic         issue_end;
  logic [3:0]   read_enable;
  logic [35:0]  read_addr;
  logic [255:0] capture;
  logic         select_valid;
  logic [255:0] select_pixels;
  logic [47:0]  select_coef;
  logic [4:0]   select_phase_u;

  bbr_window u_window (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .stop              (stop),
    .pixel_valid       (pixel_valid),
    .pixel_ready       (pixel_ready),
    .pixel_word        (pixel_word),
    .pixel_column      (pixel_column),
    .pixel_half        (pixel_half),
    .pixel_used        (pixel_used),
    .pixel_bank        (pixel_bank),
    .pixel_phase_u     (pixel_phase_u),
    .pixel_phase_v     (pixel_phase_v),
    .pixel_advance     (pixel_advance),
    .pixel_change      (pixel_change),
    .pixel_change_bank (pixel_change_bank),
    .pixel_refill      (pixel_refill),
    .pixel_first       (pixel_first),
    .pixel_last        (pixel_last),
    .pixel_lead        (pixel_lead),
    .lead_request      (lead_request),
    .lead_word         (lead_word),
    .lead_half         (lead_half),
    .lead_bank         (lead_bank),
    .lead_taken        (lead_taken),
    .credit            (credit),
    .issue             (issue),
    .issue_start       (issue_start),
    .issue_end         (issue_end),
    .read_enable       (read_enable),
    .read_addr         (read_addr),
    .capture           (capture),
    .out_valid         (select_valid),
    .out_pixels        (select_pixels),
    .out_coef          (select_coef),
    .out_phase_u       (select_phase_u)
  );

  // strip buffer bookkeeping
  logic [3:0]  write_grant;
  logic [8:0]  write_addr;
  logic        out_empty;

  bbr_strip_ctrl u_strip_ctrl (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .stop        (stop),
    .word_valid  (word_valid),
    .word_taken  (word_taken),
    .read_busy   (read_enable),
    .write_grant (write_grant),
    .write_addr  (write_addr),
    .gen_start   (gen_start),
    .gen_low     (gen_low),
    .issue_start (issue_start),
    .issue_end   (issue_end),
    .next_valid  (next_valid),
    .slow_descent (slow_descent),
    .next_low    (next_low),
    .next_high   (next_high),
    .go_pending  (go_pending),
    .line_ending (line_ending),
    .line_go     (line_go_q),
    .out_empty   (out_empty),
    .line_ready  (line_ready)
  );

  // filters
  logic        vertical_valid;
  logic [75:0] vertical_sums;
  logic [4:0]  vertical_phase_u;
  logic        filtered_valid;
  logic [15:0] filtered_pixel;

  bbr_vfilt u_vfilt (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .stop        (stop),
    .in_valid    (select_valid),
    .in_pixels   (select_pixels),
    .in_coef     (select_coef),
    .in_phase_u  (select_phase_u),
    .out_valid   (vertical_valid),
    .out_sums    (vertical_sums),
    .coef_phase  (vertical_phase_u)
  );

  bbr_hfilt u_hfilt (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .stop       (stop),
    .coef_phase (vertical_phase_u),
    .in_valid   (vertical_valid),
    .in_sums    (vertical_sums),
    .out_valid  (filtered_valid),
    .out_pixel  (filtered_pixel)
  );

  // output stage
  bbr_out u_out (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .stop      (stop),
    .in_valid  (filtered_valid),
    .in_pixel  (filtered_pixel),
    .issue     (issue),
    .credit    (credit),
    .empty     (out_empty),
    .pix_ready (pix_out_ready_q),
    .pix_data  (pix_out_data),
    .pix_valid (pix_out_valid)
  );

  // memory bist engine
  logic       mbist_busy;
  logic       mbist_done;
  logic       mbist_en;
  logic       mbist_port_b;
  logic       mbist_men;
  logic       mbist_wen;
  logic       mbist_ren;
  logic [8:0] mbist_addr;
  logic [63:0] mbist_din;
  logic [3:0]  mbist_fail;
  logic [35:0] mbist_fail_addr;

  bbr_mbist #(
    .WIDTH    (64),
    .MEMS     (4),
    .TWO_PORT (1'b0)
  ) u_mbist (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .start     (bist_launch),
    .busy      (mbist_busy),
    .done      (mbist_done),
    .bist_en   (mbist_en),
    .port_b    (mbist_port_b),
    .mem_men   (mbist_men),
    .mem_wen   (mbist_wen),
    .mem_ren   (mbist_ren),
    .mem_addr  (mbist_addr),
    .mem_din   (mbist_din),
    .mem_dout  (capture),
    .fail      (mbist_fail),
    .fail_addr (mbist_fail_addr)
  );

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bist_done      <= 1'b0;
      bist_fail      <= 4'd0;
      bist_fail_addr <= 36'd0;
    end else begin
      bist_done      <= mbist_done;
      bist_fail      <= mbist_fail;
      bist_fail_addr <= mbist_fail_addr;
    end
  end

  // strip buffer banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic        men;
    logic        wen;
    logic        ren;
    logic [8:0]  addr;
    logic [63:0] dout;

    bbr_bank_port u_port (
      .clk          (clk),
      .rst_n        (rst_core_n),
      .read_enable  (read_enable[b]),
      .read_addr    (read_addr[9*b +: 9]),
      .write_enable (write_grant[b]),
      .write_addr   (write_addr),
      .men          (men),
      .wen          (wen),
      .ren          (ren),
      .addr         (addr),
      .dout         (dout),
      .capture      (capture[64*b +: 64])
    );

    bbr_sram_1p u_sram (
      .clk       (clk),
      .men       (men),
      .wen       (wen),
      .ren       (ren),
      .addr      (addr),
      .din       (word_data),
      .dout      (dout),
      .bist_en   (mbist_en),
      .bist_men  (mbist_men),
      .bist_wen  (mbist_wen),
      .bist_ren  (mbist_ren),
      .bist_addr (mbist_addr),
      .bist_din  (mbist_din)
    );
  end

endmodule
