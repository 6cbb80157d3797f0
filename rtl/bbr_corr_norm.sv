module bbr_corr_norm (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic [23:0]        magnitude_floor,
  input  logic               cross_valid,
  input  logic signed [22:0] cross_re,
  input  logic signed [22:0] cross_im,
  output logic               write_valid,
  output logic [9:0]         write_index,
  output logic [31:0]        write_data,
  output logic               done,
  output logic [39:0]        ac_energy
);

  logic active;
  logic first;
  logic [10:0] written;

  // the cordic pipelines only clock while a normalization runs
  logic cordic_clk;

  bbr_clock_gate u_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gclk        (cordic_clk)
  );

  logic        vector_valid;
  logic        vector_dc;
  logic [23:0] vector_magnitude;
  logic [15:0] vector_angle;

  bbr_cordic_vec u_vector (
    .clk       (cordic_clk),
    .rst_n     (rst_n),
    .in_valid  (cross_valid),
    .in_dc     (first),
    .in_re     (cross_re),
    .in_im     (cross_im),
    .out_valid (vector_valid),
    .out_dc    (vector_dc),
    .magnitude (vector_magnitude),
    .angle     (vector_angle)
  );

  // bins below the floor and the dc bin get no unit vector
  logic zero_bin;

  assign zero_bin = vector_dc || (vector_magnitude < magnitude_floor);

  logic               rotate_valid;
  logic signed [15:0] rotate_re;
  logic signed [15:0] rotate_im;

  bbr_cordic_rot u_rotate (
    .clk       (cordic_clk),
    .rst_n     (rst_n),
    .in_valid  (vector_valid),
    .in_zero   (zero_bin),
    .in_angle  (vector_angle),
    .out_valid (rotate_valid),
    .out_re    (rotate_re),
    .out_im    (rotate_im)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      first <= 1'b0;
      written <= '0;
      write_valid <= 1'b0;
      write_index <= '0;
      write_data <= '0;
      done <= 1'b0;
      ac_energy <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        active <= 1'b1;
        first <= 1'b1;
        written <= '0;
        ac_energy <= '0;
      end

      if (cross_valid) begin
        first <= 1'b0;
      end

      // ac energy over every bin but dc
      if (vector_valid && !vector_dc) begin
        ac_energy <= ac_energy + 40'(vector_magnitude);
      end

      write_valid <= rotate_valid;
      if (rotate_valid) begin
        write_index <= written[9:0];
        write_data <= {rotate_im, rotate_re};
        written <= written + 1'b1;
      end

      // report one cycle after the last write
      if (active && written == 11'd1024) begin
        active <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
