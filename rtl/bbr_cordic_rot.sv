module bbr_cordic_rot (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_zero,
  input  logic signed [15:0] in_angle,
  output logic               out_valid,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  localparam int STEPS = 12;

  // radius 4974 ends at 8191 after the cordic gain
  localparam logic signed [15:0] RADIUS = 16'sd4974;

  localparam logic signed [15:0] ATAN [STEPS] = '{
    16'sd8192, 16'sd4836, 16'sd2555, 16'sd1297, 16'sd651, 16'sd326,
    16'sd163, 16'sd81, 16'sd41, 16'sd20, 16'sd10, 16'sd5
  };

  // stage s holds the vector after iterations 0 to s-1
  logic               valid_q [1:STEPS];
  logic signed [15:0] x_q [1:STEPS];
  logic signed [15:0] y_q [1:STEPS];
  logic signed [15:0] z_q [1:STEPS];

  logic signed [15:0] x_next [1:STEPS-1];
  logic signed [15:0] y_next [1:STEPS-1];
  logic signed [15:0] z_next [1:STEPS-1];

  // fold into the right half plane; a zero start vector stays zero through every iteration
  logic               flip;
  logic signed [15:0] folded;
  logic signed [15:0] start_x;

  assign flip = (in_angle >= 16'sd16384) || (in_angle < -16'sd16384);
  assign folded = flip ? in_angle - 16'sh8000 : in_angle;
  assign start_x = in_zero ? 16'sd0 : flip ? -RADIUS : RADIUS;

  // one iteration per stage, like the vectoring pipeline
  always_comb begin
    for (int s = 1; s < STEPS; s++) begin
      logic               back;
      logic signed [15:0] x_shift;
      logic signed [15:0] y_shift;
      back = z_q[s][15];
      x_shift = x_q[s] >>> s;
      y_shift = y_q[s] >>> s;
      x_next[s] = x_q[s] + (y_shift ^ {16{!back}}) + 16'(!back);
      y_next[s] = y_q[s] + (x_shift ^ {16{back}}) + 16'(back);
      z_next[s] = back ? z_q[s] + ATAN[s] : z_q[s] - ATAN[s];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= STEPS; s++) begin
        valid_q[s] <= 1'b0;
        x_q[s] <= '0;
        y_q[s] <= '0;
        z_q[s] <= '0;
      end
    end else begin
      // iteration 0 starts on the real axis, so it only sets y to plus or minus x
      valid_q[1] <= in_valid;
      x_q[1] <= start_x;
      y_q[1] <= folded[15] ? -start_x : start_x;
      z_q[1] <= folded[15] ? folded + ATAN[0] : folded - ATAN[0];

      for (int s = 1; s < STEPS; s++) begin
        valid_q[s+1] <= valid_q[s];
        x_q[s+1] <= x_next[s];
        y_q[s+1] <= y_next[s];
        z_q[s+1] <= z_next[s];
      end
    end
  end

  assign out_valid = valid_q[STEPS];
  assign out_re = x_q[STEPS];
  assign out_im = y_q[STEPS];

endmodule
