module bbr_corr_fit (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [15:0] peak_value,
  input  logic [9:0]         peak_index,
  input  logic [25:0]        abs_sum,
  input  logic [39:0]        ac_energy,
  input  logic [31:0]        ac_min,
  input  logic [15:0]        pr_min,
  output logic               read_valid,
  output logic [9:0]         read_address,
  input  logic signed [15:0] read_re_bank0,
  input  logic signed [15:0] read_re_bank1,
  output logic               done,
  output logic [3:0]         cause,
  output logic signed [15:0] residual_u,
  output logic signed [15:0] residual_v
);

  function automatic logic [4:0] reverse5(input logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    READ,
    CHECK,
    DIVIDE_PEAK,
    DIVIDE_X,
    DIVIDE_Y,
    FINISH
  } state_t;

  localparam int LEFT = 0;
  localparam int RIGHT = 1;
  localparam int UP = 2;
  localparam int DOWN = 3;

  state_t             state;
  logic [2:0]         step;
  logic signed [15:0] center;
  logic [4:0]         peak_x;
  logic [4:0]         peak_y;
  logic [25:0]        total;
  logic signed [15:0] neighbour [4];

  // neighbour reads, wrapping around the surface
  logic [4:0] read_x;
  logic [4:0] read_y;

  always_comb begin
    read_x = peak_x;
    read_y = peak_y;
    case (step[1:0])
      2'd0: begin
        read_x = peak_x - 5'd1;
      end
      2'd1: begin
        read_x = peak_x + 5'd1;
      end
      2'd2: begin
        read_y = peak_y - 5'd1;
      end
      default: begin
        read_y = peak_y + 5'd1;
      end
    endcase
  end

  // read data returns from the capture register two cycles after the request
  logic [1:0] return_valid;
  logic       return_bank [2];
  logic [1:0] return_slot [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 2'b00;
      for (int i = 0; i < 2; i++) begin
        return_bank[i] <= 1'b0;
        return_slot[i] <= '0;
      end
    end else begin
      return_valid <= {return_valid[0], read_valid};
      return_bank[0] <= ^read_address;
      return_bank[1] <= return_bank[0];
      return_slot[0] <= step[1:0] - 2'd1;
      return_slot[1] <= return_slot[0];
    end
  end

  // rejection rules and fit terms
  logic signed [17:0] x_denominator;
  logic signed [17:0] y_denominator;
  logic signed [23:0] x_numerator;
  logic signed [23:0] y_numerator;

  assign x_denominator = 18'(center) * 18'sd2 - 18'(neighbour[LEFT]) - 18'(neighbour[RIGHT]);
  assign y_denominator = 18'(center) * 18'sd2 - 18'(neighbour[UP]) - 18'(neighbour[DOWN]);
  assign x_numerator = (24'(neighbour[RIGHT]) - 24'(neighbour[LEFT])) <<< 7;
  assign y_numerator = (24'(neighbour[DOWN]) - 24'(neighbour[UP])) <<< 7;

  logic               divide_start;
  logic signed [33:0] divide_dividend;
  logic signed [26:0] divide_divisor;
  logic               divide_done;
  logic signed [33:0] divide_quotient;

  // operands follow the state, the divider takes them with its start
  always_comb begin
    case (state)
      DIVIDE_X: begin
        divide_dividend = 34'(x_numerator);
        divide_divisor = 27'(x_denominator);
      end
      DIVIDE_Y: begin
        divide_dividend = 34'(y_numerator);
        divide_divisor = 27'(y_denominator);
      end
      default: begin
        divide_dividend = {center, 18'h00000};
        divide_divisor = {1'b0, total};
      end
    endcase
  end

  bbr_divider #(
    .DIVIDEND_WIDTH (34),
    .DIVISOR_WIDTH  (27)
  ) u_divider (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (divide_start),
    .dividend  (divide_dividend),
    .divisor   (divide_divisor),
    .done      (divide_done),
    .quotient  (divide_quotient)
  );

  logic signed [33:0] pr_threshold;

  assign pr_threshold = signed'({18'h00000, pr_min});

  logic               ac_low;
  logic               peak_low;
  logic               fit_bad;
  logic signed [8:0]  fraction_x;
  logic signed [8:0]  fraction_y;

  // whole-pixel shift of the peak, as a signed offset
  logic signed [15:0] shift_u;
  logic signed [15:0] shift_v;

  assign shift_u = 16'(signed'({peak_x[4], peak_x})) <<< 8;
  assign shift_v = 16'(signed'({peak_y[4], peak_y})) <<< 8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      center <= '0;
      peak_x <= '0;
      peak_y <= '0;
      total <= '0;
      for (int i = 0; i < 4; i++) begin
        neighbour[i] <= '0;
      end
      read_valid <= 1'b0;
      read_address <= '0;
      divide_start <= 1'b0;
      ac_low <= 1'b0;
      peak_low <= 1'b0;
      fit_bad <= 1'b0;
      fraction_x <= '0;
      fraction_y <= '0;
      done <= 1'b0;
      cause <= '0;
      residual_u <= '0;
      residual_v <= '0;
    end else begin
      done <= 1'b0;
      divide_start <= 1'b0;
      read_valid <= 1'b0;

      if (return_valid[1]) begin
        neighbour[return_slot[1]] <= return_bank[1] ? read_re_bank1 : read_re_bank0;
      end

      case (state)
        IDLE: begin
          if (start) begin
            state <= READ;
            step <= '0;
            center <= peak_value;
            peak_y <= peak_index[9:5];
            peak_x <= peak_index[4:0];
            total <= abs_sum;
          end
        end

        READ: begin
          step <= step + 1'b1;
          if (!step[2]) begin
            read_valid <= 1'b1;
            read_address <= {reverse5(read_y), reverse5(read_x)};
          end
          if (step == 3'd6) begin
            state <= CHECK;
          end
        end

        // peak/mean test as a quotient: c*2^18 < pr_min*S holds exactly when
        // floor(c*2^18/S) < pr_min, for c >= 0 and S > 0
        CHECK: begin
          ac_low <= ac_energy < {ac_min, 8'h00};
          fit_bad <= (x_denominator <= 0) || (y_denominator <= 0);
          peak_low <= center < 0;
          state <= FINISH;
          if (center >= 0 && total != '0) begin
            divide_start <= 1'b1;
            state <= DIVIDE_PEAK;
          end
        end

        DIVIDE_PEAK: begin
          if (divide_done) begin
            peak_low <= (divide_quotient < pr_threshold);
            state <= FINISH;
            if (!ac_low && !fit_bad && divide_quotient >= pr_threshold) begin
              divide_start <= 1'b1;
              state <= DIVIDE_X;
            end
          end
        end

        DIVIDE_X: begin
          if (divide_done) begin
            fraction_x <= divide_quotient[8:0];
            divide_start <= 1'b1;
            state <= DIVIDE_Y;
          end
        end

        DIVIDE_Y: begin
          if (divide_done) begin
            fraction_y <= divide_quotient[8:0];
            state <= FINISH;
          end
        end

        default: begin
          done <= 1'b1;
          cause <= {fit_bad, peak_low, ac_low, !(fit_bad || peak_low || ac_low)};
          residual_u <= -(shift_u + 16'(fraction_x));
          residual_v <= -(shift_v + 16'(fraction_y));
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
