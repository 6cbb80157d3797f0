module bbr_bist_sched (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         request,
  output logic         acknowledge,
  output logic         start,
  output logic         hold,
  input  logic [3:0]   band_done,
  input  logic [15:0]  band_fail,
  input  logic [143:0] band_fail_addr,
  input  logic         top_done,
  input  logic [7:0]   top_fail,
  input  logic [71:0]  top_fail_addr,
  output logic [241:0] status
);

  logic request_seen;
  logic request_new;
  logic all_done;
  logic done;
  logic pass;

  // request and acknowledge read high out of reset, so a request standing at reset is answered and dropped
  bbr_sync2 #(.RESET_VALUE(1'b1)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign request_new = request_seen && !acknowledge;
  assign all_done    = hold && (&band_done) && top_done;

  // one run per core reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b1;
      start       <= 1'b0;
      hold        <= 1'b0;
      done        <= 1'b0;
      pass        <= 1'b0;
    end else begin
      acknowledge <= request_seen;
      start       <= request_new && !hold;
      hold        <= hold || request_new;
      done        <= all_done;
      pass        <= all_done && !(|band_fail) && !(|top_fail);
    end
  end

  // status word
  assign status[0] = done;
  assign status[1] = pass;

  for (genvar p = 0; p < 16; p++) begin : g_band_port
    assign status[2+10*p]         = band_fail[p];
    assign status[3+10*p +: 9]    = band_fail_addr[9*p +: 9];
  end

  for (genvar p = 0; p < 8; p++) begin : g_top_port
    assign status[162+10*p]       = top_fail[p];
    assign status[163+10*p +: 9]  = top_fail_addr[9*p +: 9];
  end

endmodule
