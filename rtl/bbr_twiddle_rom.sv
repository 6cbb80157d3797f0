module bbr_twiddle_rom (
  input  logic [3:0]         index,
  output logic signed [15:0] twiddle_re,
  output logic signed [15:0] twiddle_im
);

  // exp(-2*pi*i*m/32) scaled by 16384, rounded half away from zero
  always_comb begin
    case (index)
      4'd0: begin
        twiddle_re = 16'sd16384;
        twiddle_im = 16'sd0;
      end
      4'd1: begin
        twiddle_re = 16'sd16069;
        twiddle_im = -16'sd3196;
      end
      4'd2: begin
        twiddle_re = 16'sd15137;
        twiddle_im = -16'sd6270;
      end
      4'd3: begin
        twiddle_re = 16'sd13623;
        twiddle_im = -16'sd9102;
      end
      4'd4: begin
        twiddle_re = 16'sd11585;
        twiddle_im = -16'sd11585;
      end
      4'd5: begin
        twiddle_re = 16'sd9102;
        twiddle_im = -16'sd13623;
      end
      4'd6: begin
        twiddle_re = 16'sd6270;
        twiddle_im = -16'sd15137;
      end
      4'd7: begin
        twiddle_re = 16'sd3196;
        twiddle_im = -16'sd16069;
      end
      4'd8: begin
        twiddle_re = 16'sd0;
        twiddle_im = -16'sd16384;
      end
      4'd9: begin
        twiddle_re = -16'sd3196;
        twiddle_im = -16'sd16069;
      end
      4'd10: begin
        twiddle_re = -16'sd6270;
        twiddle_im = -16'sd15137;
      end
      4'd11: begin
        twiddle_re = -16'sd9102;
        twiddle_im = -16'sd13623;
      end
      4'd12: begin
        twiddle_re = -16'sd11585;
        twiddle_im = -16'sd11585;
      end
      4'd13: begin
        twiddle_re = -16'sd13623;
        twiddle_im = -16'sd9102;
      end
      4'd14: begin
        twiddle_re = -16'sd15137;
        twiddle_im = -16'sd6270;
      end
      default: begin
        twiddle_re = -16'sd16069;
        twiddle_im = -16'sd3196;
      end
    endcase
  end

endmodule
