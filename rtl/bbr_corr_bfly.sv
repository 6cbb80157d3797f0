module bbr_corr_bfly (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [1:0]         mode,
  input  logic [3:0]         twiddle,
  input  logic [31:0]        operand_a,
  input  logic [31:0]        operand_b,
  output logic signed [22:0] cross_re,
  output logic signed [22:0] cross_im,
  output logic [31:0]        result_a,
  output logic [31:0]        result_b
);

  localparam logic [1:0] MODE_DIT = 2'd0;
  localparam logic [1:0] MODE_DIF = 2'd1;
  localparam logic [1:0] MODE_CROSS = 2'd2;

  function automatic logic signed [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'sd32767;
    end
    if (value < -20'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  // operands registered first, because the read data registers sit at macros on both sides of the strip
  logic [1:0]         mode_0;
  logic [3:0]         twiddle_0;
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_0 <= MODE_DIT;
      twiddle_0 <= '0;
      a_re <= '0;
      a_im <= '0;
      b_re <= '0;
      b_im <= '0;
    end else begin
      mode_0 <= mode;
      twiddle_0 <= twiddle;
      a_re <= operand_a[15:0];
      a_im <= operand_a[31:16];
      b_re <= operand_b[15:0];
      b_im <= operand_b[31:16];
    end
  end

  logic signed [15:0] rom_re;
  logic signed [15:0] rom_im;

  bbr_twiddle_rom u_twiddle (
    .index      (twiddle_0),
    .twiddle_re (rom_re),
    .twiddle_im (rom_im)
  );

  // every mode is one complex product v * w:
  // forward v = b, w = twiddle; inverse v = a - b, w = conj(twiddle);
  // cross power v = conj(b), w = a
  logic signed [16:0] v_re;
  logic signed [16:0] v_im;
  logic signed [16:0] w_re;
  logic signed [16:0] w_im;
  logic signed [16:0] hold_re_next;
  logic signed [16:0] hold_im_next;

  always_comb begin
    v_re = 17'(b_re);
    v_im = 17'(b_im);
    w_re = 17'(rom_re);
    w_im = 17'(rom_im);
    hold_re_next = 17'(a_re);
    hold_im_next = 17'(a_im);
    case (mode_0)
      MODE_DIF: begin
        v_re = 17'(a_re) - 17'(b_re);
        v_im = 17'(a_im) - 17'(b_im);
        w_im = -17'(rom_im);
        hold_re_next = 17'(a_re) + 17'(b_re);
        hold_im_next = 17'(a_im) + 17'(b_im);
      end
      MODE_CROSS: begin
        v_im = -17'(b_im);
        w_re = 17'(a_re);
        w_im = 17'(a_im);
      end
      default: begin
      end
    endcase
  end

  logic [1:0]         mode_1;
  logic signed [16:0] v_re_1;
  logic signed [16:0] v_im_1;
  logic signed [16:0] w_re_1;
  logic signed [16:0] w_im_1;
  logic signed [16:0] hold_re_1;
  logic signed [16:0] hold_im_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_1 <= MODE_DIT;
      v_re_1 <= '0;
      v_im_1 <= '0;
      w_re_1 <= '0;
      w_im_1 <= '0;
      hold_re_1 <= '0;
      hold_im_1 <= '0;
    end else begin
      mode_1 <= mode_0;
      v_re_1 <= v_re;
      v_im_1 <= v_im;
      w_re_1 <= w_re;
      w_im_1 <= w_im;
      hold_re_1 <= hold_re_next;
      hold_im_1 <= hold_im_next;
    end
  end

  // three-multiplier form: re = w_re*(v_re + v_im) - v_im*(w_re + w_im),
  // im = w_re*(v_re + v_im) + v_re*(w_im - w_re)
  logic [1:0]         mode_2;
  logic signed [17:0] v_sum_2;
  logic signed [16:0] v_re_2;
  logic signed [16:0] v_im_2;
  logic signed [15:0] w_re_2;
  logic signed [16:0] w_sum_2;
  logic signed [16:0] w_diff_2;
  logic signed [16:0] hold_re_2;
  logic signed [16:0] hold_im_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_2 <= MODE_DIT;
      v_sum_2 <= '0;
      v_re_2 <= '0;
      v_im_2 <= '0;
      w_re_2 <= '0;
      w_sum_2 <= '0;
      w_diff_2 <= '0;
      hold_re_2 <= '0;
      hold_im_2 <= '0;
    end else begin
      mode_2 <= mode_1;
      v_sum_2 <= 18'(v_re_1) + 18'(v_im_1);
      v_re_2 <= v_re_1;
      v_im_2 <= v_im_1;
      w_re_2 <= w_re_1[15:0];
      w_sum_2 <= w_re_1 + w_im_1;
      w_diff_2 <= w_im_1 - w_re_1;
      hold_re_2 <= hold_re_1;
      hold_im_2 <= hold_im_1;
    end
  end

  // partial products: each product's second factor splits at bit 9 into a signed high and an unsigned low part, and
  // the two partial products are registered before they are summed, since the whole 16 x 18 product in one cycle
  // missed setup at the slow corner by 0.161 ns after routing (v_sum_2 to product_sum_3)
  logic [1:0]         mode_p;
  logic signed [24:0] sum_high_p;
  logic signed [25:0] sum_low_p;
  logic signed [24:0] im_high_p;
  logic signed [25:0] im_low_p;
  logic signed [24:0] re_high_p;
  logic signed [25:0] re_low_p;
  logic signed [16:0] hold_re_p;
  logic signed [16:0] hold_im_p;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_p <= MODE_DIT;
      sum_high_p <= '0;
      sum_low_p <= '0;
      im_high_p <= '0;
      im_low_p <= '0;
      re_high_p <= '0;
      re_low_p <= '0;
      hold_re_p <= '0;
      hold_im_p <= '0;
    end else begin
      mode_p <= mode_2;
      sum_high_p <= 25'(w_re_2 * $signed(v_sum_2[17:9]));
      sum_low_p <= 26'(w_re_2 * $signed({1'b0, v_sum_2[8:0]}));
      im_high_p <= 25'(v_re_2 * $signed(w_diff_2[16:9]));
      im_low_p <= 26'(v_re_2 * $signed({1'b0, w_diff_2[8:0]}));
      re_high_p <= 25'(v_im_2 * $signed(w_sum_2[16:9]));
      re_low_p <= 26'(v_im_2 * $signed({1'b0, w_sum_2[8:0]}));
      hold_re_p <= hold_re_2;
      hold_im_p <= hold_im_2;
    end
  end

  // products, kept modulo 2^33 because both sums fit in 33 bits
  logic [1:0]         mode_3;
  logic signed [32:0] product_sum_3;
  logic signed [32:0] product_im_3;
  logic signed [32:0] product_re_3;
  logic signed [16:0] hold_re_3;
  logic signed [16:0] hold_im_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_3 <= MODE_DIT;
      product_sum_3 <= '0;
      product_im_3 <= '0;
      product_re_3 <= '0;
      hold_re_3 <= '0;
      hold_im_3 <= '0;
    end else begin
      mode_3 <= mode_p;
      product_sum_3 <= (33'(sum_high_p) <<< 9) + 33'(sum_low_p);
      product_im_3 <= (33'(im_high_p) <<< 9) + 33'(im_low_p);
      product_re_3 <= (33'(re_high_p) <<< 9) + 33'(re_low_p);
      hold_re_3 <= hold_re_p;
      hold_im_3 <= hold_im_p;
    end
  end

  // product sums, rounded and scaled
  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;
  logic signed [32:0] rounding;
  logic signed [22:0] scaled_re_next;
  logic signed [22:0] scaled_im_next;

  always_comb begin
    case (mode_3)
      MODE_DIF: begin
        rounding = 33'sd16384;
      end
      MODE_CROSS: begin
        rounding = 33'sd0;
      end
      default: begin
        rounding = 33'sd8192;
      end
    endcase
    sum_re = product_sum_3 - product_re_3 + rounding;
    sum_im = product_sum_3 + product_im_3 + rounding;
    case (mode_3)
      MODE_DIF: begin
        scaled_re_next = 23'(sum_re >>> 15);
        scaled_im_next = 23'(sum_im >>> 15);
      end
      MODE_CROSS: begin
        scaled_re_next = 23'(sum_re >>> 10);
        scaled_im_next = 23'(sum_im >>> 10);
      end
      default: begin
        scaled_re_next = 23'(sum_re >>> 14);
        scaled_im_next = 23'(sum_im >>> 14);
      end
    endcase
  end

  logic [1:0]         mode_4;
  logic signed [22:0] scaled_re_4;
  logic signed [22:0] scaled_im_4;
  logic signed [16:0] hold_re_4;
  logic signed [16:0] hold_im_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_4 <= MODE_DIT;
      scaled_re_4 <= '0;
      scaled_im_4 <= '0;
      hold_re_4 <= '0;
      hold_im_4 <= '0;
    end else begin
      mode_4 <= mode_3;
      scaled_re_4 <= scaled_re_next;
      scaled_im_4 <= scaled_im_next;
      hold_re_4 <= hold_re_3;
      hold_im_4 <= hold_im_3;
    end
  end

  assign cross_re = scaled_re_4;
  assign cross_im = scaled_im_4;

  // outputs, halved and saturated; butterfly terms stay below 2^18
  logic signed [19:0] term_re;
  logic signed [19:0] term_im;
  logic signed [19:0] top_re;
  logic signed [19:0] top_im;
  logic signed [19:0] bottom_re;
  logic signed [19:0] bottom_im;

  assign term_re = scaled_re_4[19:0];
  assign term_im = scaled_im_4[19:0];

  always_comb begin
    if (mode_4 == MODE_DIF) begin
      top_re = 20'(hold_re_4) >>> 1;
      top_im = 20'(hold_im_4) >>> 1;
      bottom_re = term_re;
      bottom_im = term_im;
    end else begin
      top_re = (20'(hold_re_4) + term_re) >>> 1;
      top_im = (20'(hold_im_4) + term_im) >>> 1;
      bottom_re = (20'(hold_re_4) - term_re) >>> 1;
      bottom_im = (20'(hold_im_4) - term_im) >>> 1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_a <= '0;
      result_b <= '0;
    end else begin
      result_a <= {saturate(top_im), saturate(top_re)};
      result_b <= {saturate(bottom_im), saturate(bottom_re)};
    end
  end

endmodule
