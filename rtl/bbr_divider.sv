module bbr_divider #(
  parameter int DIVIDEND_WIDTH = 34,
  parameter int DIVISOR_WIDTH = 27
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             start,
  input  logic signed [DIVIDEND_WIDTH-1:0] dividend,
  input  logic signed [DIVISOR_WIDTH-1:0]  divisor,
  output logic                             done,
  output logic signed [DIVIDEND_WIDTH-1:0] quotient
);

  localparam int COUNT_WIDTH = $clog2(DIVIDEND_WIDTH + 1);

  typedef enum logic [1:0] {
    IDLE,
    ABSOLUTE,
    SHIFT,
    SIGN
  } state_t;

  state_t                    state;
  logic [COUNT_WIDTH-1:0]    count;
  logic [DIVIDEND_WIDTH-1:0] bits;
  logic [DIVISOR_WIDTH-1:0]  denominator;
  logic [DIVISOR_WIDTH+1:0]  partial;
  logic                      negative_dividend;
  logic                      negative_quotient;

  // non-restoring step on magnitudes: the sign of the partial remainder picks add or
  // subtract, and the quotient bits come out as in restoring division
  logic [DIVISOR_WIDTH+1:0] trial;
  logic [DIVISOR_WIDTH+1:0] step_operand;
  logic                     step_add;
  logic [DIVISOR_WIDTH+1:0] next_partial;

  assign trial = {partial[DIVISOR_WIDTH:0], bits[DIVIDEND_WIDTH-1]};
  assign step_add = partial[DIVISOR_WIDTH+1];
  assign step_operand = {2'b00, denominator} ^ {(DIVISOR_WIDTH + 2){!step_add}};
  assign next_partial = trial + step_operand + (DIVISOR_WIDTH + 2)'(!step_add);

  // one negation serves the dividend before and the quotient after the steps
  logic [DIVIDEND_WIDTH-1:0] bits_negated;

  assign bits_negated = -bits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      bits <= '0;
      denominator <= '0;
      partial <= '0;
      negative_dividend <= 1'b0;
      negative_quotient <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= ABSOLUTE;
            bits <= dividend;
            denominator <= divisor[DIVISOR_WIDTH-1] ? -divisor : divisor;
            negative_dividend <= dividend[DIVIDEND_WIDTH-1];
            negative_quotient <= dividend[DIVIDEND_WIDTH-1] ^ divisor[DIVISOR_WIDTH-1];
          end
        end

        ABSOLUTE: begin
          if (negative_dividend) begin
            bits <= bits_negated;
          end
          partial <= '0;
          count <= COUNT_WIDTH'(DIVIDEND_WIDTH);
          state <= SHIFT;
        end

        SHIFT: begin
          partial <= next_partial;
          bits <= {bits[DIVIDEND_WIDTH-2:0], !next_partial[DIVISOR_WIDTH+1]};
          count <= count - 1'b1;
          if (count == COUNT_WIDTH'(1)) begin
            state <= SIGN;
          end
        end

        default: begin
          // truncation toward zero; the most negative dividend over -1 wraps
          if (negative_quotient) begin
            bits <= bits_negated;
          end
          done <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

  assign quotient = bits;

endmodule
