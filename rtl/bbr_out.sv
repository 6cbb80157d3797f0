module bbr_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stop,
  input  logic        in_valid,
  input  logic [15:0] in_pixel,
  input  logic        issue,
  output logic        credit,
  output logic        empty,
  input  logic        pix_ready,
  output logic [15:0] pix_data,
  output logic        pix_valid
);

  // one entry for every pixel that can be in flight between issue and this
  // stage, so the issue stage stalls on credits and never on pix_ready
  localparam int DEPTH = 9;

  logic [15:0] slot [DEPTH];
  logic [3:0]  head;
  logic [3:0]  tail;
  logic [3:0]  count;
  logic [3:0]  credits;
  logic        stored;
  logic        send;
  logic        push;
  logic        pop;

  // a beat is shown only after a cycle in which ready was seen high
  assign stored = count != 4'd0;
  assign send   = pix_ready && (stored || in_valid);
  assign pop    = send && stored;
  assign push   = in_valid && !(send && !stored);
  assign credit = credits != 4'd0;
  assign empty  = !stored;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head      <= 4'd0;
      tail      <= 4'd0;
      count     <= 4'd0;
      credits   <= 4'(DEPTH);
      pix_valid <= 1'b0;
      pix_data  <= 16'd0;
    end else if (stop) begin
      head      <= 4'd0;
      tail      <= 4'd0;
      count     <= 4'd0;
      credits   <= 4'(DEPTH);
      pix_valid <= 1'b0;
    end else begin
      if (push) begin
        tail <= tail == 4'(DEPTH - 1) ? 4'd0 : tail + 4'd1;
      end
      if (pop) begin
        head <= head == 4'(DEPTH - 1) ? 4'd0 : head + 4'd1;
      end
      count     <= count + {3'd0, push} - {3'd0, pop};
      credits   <= credits - {3'd0, issue} + {3'd0, send};
      pix_valid <= send;
      if (send) begin
        pix_data <= stored ? slot[head] : in_pixel;
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot[i] <= 16'd0;
      end else if (push && tail == 4'(i)) begin
        slot[i] <= in_pixel;
      end
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (stop) !(push && count == 4'(DEPTH)));

endmodule
