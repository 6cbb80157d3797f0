module bbr_hfilt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stop,
  input  logic [4:0]  coef_phase,
  input  logic        in_valid,
  input  logic [75:0] in_sums,
  output logic        out_valid,
  output logic [15:0] out_pixel
);

  // coefficients are looked up one stage ahead and registered beside the sums
  logic signed [11:0] coef_lookup [4];
  logic signed [11:0] coef [4];

  bbr_coef_rom u_coef_horizontal (
    .phase (coef_phase),
    .tap0  (coef_lookup[0]),
    .tap1  (coef_lookup[1]),
    .tap2  (coef_lookup[2]),
    .tap3  (coef_lookup[3])
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 4; j++) begin
        coef[j] <= 12'sd0;
      end
    end else begin
      for (int j = 0; j < 4; j++) begin
        coef[j] <= coef_lookup[j];
      end
    end
  end

  // products registered before their sum
  logic               valid_product;
  logic signed [30:0] product [4];

  for (genvar j = 0; j < 4; j++) begin : g_product
    logic signed [18:0] vertical;

    assign vertical = in_sums[19*j +: 19];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        product[j] <= 31'sd0;
      end else begin
        product[j] <= vertical * coef[j];
      end
    end
  end

  // sum, rounding and clamp
  logic signed [32:0] sum;
  logic signed [22:0] rounded;

  assign sum     = 33'(product[0]) + 33'(product[1]) + 33'(product[2]) + 33'(product[3]) + 33'sd512;
  assign rounded = sum[32:10];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_product <= 1'b0;
      out_valid     <= 1'b0;
      out_pixel     <= 16'd0;
    end else begin
      valid_product <= in_valid && !stop;
      out_valid     <= valid_product && !stop;
      if (rounded < 23'sd0) begin
        out_pixel <= 16'd0;
      end else if (rounded > 23'sd65535) begin
        out_pixel <= 16'hffff;
      end else begin
        out_pixel <= rounded[15:0];
      end
    end
  end

endmodule
