module scan_dut (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  bbr_band u_band (
    .clk            (clk),
    .rst_n          (1'b1),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .band_id        (2'd0),
    .pix_in_data    (16'd0),
    .pix_in_valid   (1'b0),
    .pix_in_ready   (),
    .pix_out_data   (),
    .pix_out_valid  (),
    .pix_out_ready  (1'b0),
    .mdl_valid      (1'b0),
    .mdl_band       (2'd0),
    .mdl_index      (4'd0),
    .mdl_data       (32'd0),
    .line_go        (1'b0),
    .line_ready     (),
    .ofs_valid      (1'b0),
    .ofs_band       (2'd0),
    .ofs_u          (16'd0),
    .ofs_v          (16'd0),
    .bist_start     (1'b0),
    .bist_done      (),
    .bist_fail      (),
    .bist_fail_addr ()
  );

endmodule
