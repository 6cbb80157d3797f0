module bbr_cordic_vec (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_dc,
  input  logic signed [22:0] in_re,
  input  logic signed [22:0] in_im,
  output logic               out_valid,
  output logic               out_dc,
  output logic [23:0]        magnitude,
  output logic [15:0]        angle
);

  localparam int STEPS = 12;
  // |x|, |y| stay below 2^21 * sqrt(2) * 1.647 < 2^23
  localparam int WIDTH = 24;

  // atan(2^-i) with pi = 32768
  localparam logic [15:0] ATAN [STEPS] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326,
    16'd163, 16'd81, 16'd41, 16'd20, 16'd10, 16'd5
  };

  logic                    valid_q [STEPS+1];
  logic                    dc_q [STEPS+1];
  logic signed [WIDTH-1:0] x_q [STEPS+1];
  logic signed [WIDTH-1:0] y_q [STEPS+1];
  logic [15:0]             z_q [STEPS+1];

  logic signed [WIDTH-1:0] x_next [STEPS];
  logic signed [WIDTH-1:0] y_next [STEPS];
  logic [15:0]             z_next [STEPS];

  // one iteration per stage: the next direction needs the full carry of this one
  always_comb begin
    for (int s = 0; s < STEPS; s++) begin
      logic                    toward;
      logic signed [WIDTH-1:0] x_shift;
      logic signed [WIDTH-1:0] y_shift;
      toward = y_q[s][WIDTH-1];
      x_shift = x_q[s] >>> s;
      y_shift = y_q[s] >>> s;
      x_next[s] = x_q[s] + (y_shift ^ {WIDTH{toward}}) + WIDTH'(toward);
      y_next[s] = y_q[s] + (x_shift ^ {WIDTH{!toward}}) + WIDTH'(!toward);
      z_next[s] = toward ? z_q[s] - ATAN[s] : z_q[s] + ATAN[s];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s <= STEPS; s++) begin
        valid_q[s] <= 1'b0;
        dc_q[s] <= 1'b0;
        x_q[s] <= '0;
        y_q[s] <= '0;
        z_q[s] <= '0;
      end
    end else begin
      // left half plane folded over by a half turn
      valid_q[0] <= in_valid;
      dc_q[0] <= in_dc;
      if (in_re < 0) begin
        x_q[0] <= -WIDTH'(in_re);
        y_q[0] <= -WIDTH'(in_im);
        z_q[0] <= 16'h8000;
      end else begin
        x_q[0] <= WIDTH'(in_re);
        y_q[0] <= WIDTH'(in_im);
        z_q[0] <= 16'h0000;
      end

      for (int s = 0; s < STEPS; s++) begin
        valid_q[s+1] <= valid_q[s];
        dc_q[s+1] <= dc_q[s];
        x_q[s+1] <= x_next[s];
        y_q[s+1] <= y_next[s];
        z_q[s+1] <= z_next[s];
      end
    end
  end

  assign out_valid = valid_q[STEPS];
  assign out_dc = dc_q[STEPS];
  assign magnitude = x_q[STEPS];
  assign angle = z_q[STEPS];

endmodule
