module bbr_slice #(
  parameter int WIDTH = 16,
  parameter bit BOUNDARY_IN = 1'b0,
  parameter bit BOUNDARY_OUT = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready
);

  // a boundary receiver must hold the two beats still in flight after it lowers ready
  localparam int DEPTH = BOUNDARY_IN ? 4 : (BOUNDARY_OUT ? 1 : 2);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [WIDTH-1:0] head;
  logic [DEPTH-1:0] filled;
  logic [DEPTH-1:0] filled_next;
  logic             push;
  logic             pop;
  logic             ready_next;

  assign push = BOUNDARY_IN ? in_valid : (in_valid && in_ready);

  // occupancy as a thermometer code, filled from entry 0
  logic [DEPTH-1:0] shifted;
  logic [DEPTH-1:0] slot;

  assign shifted     = pop ? (filled >> 1) : filled;
  assign slot        = ~shifted & ((shifted << 1) | DEPTH'(1));
  assign filled_next = shifted | (push ? slot : '0);

  // shift queue toward entry 0, so the head is a register
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    if (i < DEPTH - 1) begin : g_inner
      always_ff @(posedge clk) begin
        if (push && slot[i]) begin
          entry[i] <= in_data;
        end else if (pop) begin
          entry[i] <= entry[i+1];
        end
      end
    end else begin : g_last
      always_ff @(posedge clk) begin
        if (push && slot[i]) begin
          entry[i] <= in_data;
        end
      end
    end
  end

  assign head = entry[0];

  // ready is a register in every configuration
  if (BOUNDARY_IN) begin : g_early_ready
    assign ready_next = !filled_next[1];
  end else if (BOUNDARY_OUT) begin : g_credit_ready
    assign ready_next = !filled_next[DEPTH-1] || out_ready;
  end else begin : g_plain_ready
    assign ready_next = !filled_next[DEPTH-1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled   <= '0;
      in_ready <= 1'b0;
    end else if (flush) begin
      filled   <= '0;
      in_ready <= 1'b0;
    end else begin
      filled   <= filled_next;
      in_ready <= ready_next;
    end
  end

  if (BOUNDARY_OUT) begin : g_credit_out
    logic             ready_q;
    logic             valid_q;
    logic [WIDTH-1:0] data_q;

    // the receiver takes every beat shown, so a beat is shown only after a cycle with ready seen high
    assign pop = ready_q && filled[0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ready_q <= 1'b0;
        valid_q <= 1'b0;
      end else if (flush) begin
        ready_q <= 1'b0;
        valid_q <= 1'b0;
      end else begin
        ready_q <= out_ready;
        valid_q <= pop;
      end
    end

    always_ff @(posedge clk) begin
      if (pop) begin
        data_q <= head;
      end
    end

    assign out_valid = valid_q;
    assign out_data  = data_q;
  end else begin : g_plain_out
    assign pop       = filled[0] && out_ready;
    assign out_valid = filled[0];
    assign out_data  = head;
  end

endmodule
