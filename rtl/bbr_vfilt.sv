module bbr_vfilt (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stop,
  input  logic         in_valid,
  input  logic [255:0] in_pixels,
  input  logic [47:0]  in_coef,
  input  logic [4:0]   in_phase_u,
  output logic         out_valid,
  output logic [75:0]  out_sums,
  output logic [4:0]   coef_phase
);

  // products of line t and column j
  logic               valid_product;
  logic signed [27:0] product [4][4];

  for (genvar t = 0; t < 4; t++) begin : g_line
    logic signed [11:0] coef;

    assign coef = in_coef[12*t +: 12];

    for (genvar j = 0; j < 4; j++) begin : g_column
      logic [15:0] pixel;

      assign pixel = in_pixels[64*t + 16*j +: 16];

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          product[t][j] <= 28'sd0;
        end else begin
          product[t][j] <= $signed({1'b0, pixel}) * coef;
        end
      end
    end
  end

  // vertical sum and rounding, kept as 19 bits
  for (genvar j = 0; j < 4; j++) begin : g_sum
    logic signed [28:0] sum;

    assign sum = 29'(product[0][j]) + 29'(product[1][j]) + 29'(product[2][j]) + 29'(product[3][j]) + 29'sd512;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        out_sums[19*j +: 19] <= 19'd0;
      end else begin
        out_sums[19*j +: 19] <= sum[28:10];
      end
    end
  end

  // the horizontal phase leaves one stage ahead of the sums for the coefficient lookup
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_product <= 1'b0;
      out_valid     <= 1'b0;
      coef_phase    <= 5'd0;
    end else if (stop) begin
      valid_product <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      valid_product <= in_valid;
      out_valid     <= valid_product;
      coef_phase    <= in_phase_u;
    end
  end

endmodule
