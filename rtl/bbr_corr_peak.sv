module bbr_corr_peak (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               valid,
  input  logic [9:0]         address_a,
  input  logic [9:0]         address_b,
  input  logic signed [15:0] value_a,
  input  logic signed [15:0] value_b,
  output logic signed [15:0] peak_value,
  output logic [9:0]         peak_index,
  output logic [25:0]        abs_sum
);

  function automatic logic [4:0] reverse5(input logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  // ordering key: value in offset binary, then the inverted index, so that
  // the lowest index wins a tie
  function automatic logic [25:0] rank(input logic signed [15:0] value, input logic [9:0] address);
    logic [9:0] index;
    index = {reverse5(address[9:5]), reverse5(address[4:0])};
    return {value[15] ^ 1'b1, value[14:0], ~index};
  endfunction

  function automatic logic [15:0] magnitude(input logic signed [15:0] value);
    return value[15] ? 16'(-value) : value;
  endfunction

  logic [25:0] rank_a;
  logic [25:0] rank_b;

  assign rank_a = rank(value_a, address_a);
  assign rank_b = rank(value_b, address_b);

  // best of the pair
  logic        pair_valid;
  logic [25:0] pair_rank;
  logic [16:0] pair_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_rank <= '0;
      pair_sum <= '0;
    end else begin
      pair_valid <= valid;
      pair_rank <= (rank_a > rank_b) ? rank_a : rank_b;
      pair_sum <= 17'(magnitude(value_a)) + 17'(magnitude(value_b));
    end
  end

  // running best and sum of magnitudes
  logic [25:0] best_rank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_rank <= '0;
      abs_sum <= '0;
    end else if (clear) begin
      best_rank <= '0;
      abs_sum <= '0;
    end else if (pair_valid) begin
      if (pair_rank > best_rank) begin
        best_rank <= pair_rank;
      end
      abs_sum <= abs_sum + 26'(pair_sum);
    end
  end

  assign peak_value = {best_rank[25] ^ 1'b1, best_rank[24:10]};
  assign peak_index = ~best_rank[9:0];

endmodule
