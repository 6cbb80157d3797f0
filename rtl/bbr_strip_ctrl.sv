module bbr_strip_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stop,
  input  logic        word_valid,
  output logic        word_taken,
  input  logic [3:0]  read_busy,
  output logic [3:0]  write_grant,
  output logic [8:0]  write_addr,
  input  logic        gen_start,
  input  logic [15:0] gen_low,
  input  logic        issue_start,
  input  logic        issue_end,
  input  logic        next_valid,
  input  logic        slow_descent,
  input  logic [15:0] next_low,
  input  logic [16:0] next_high,
  input  logic        go_pending,
  input  logic        line_ending,
  input  logic        line_go,
  input  logic        out_empty,
  output logic        line_ready
);

  logic [15:0]        write_line;
  logic [7:0]         write_word;
  logic               writing;
  logic signed [16:0] reused;
  logic               started;
  logic [15:0]        started_low;
  logic               gen_ahead;
  logic               reading;
  logic [15:0]        reading_low;

  logic               write_request;
  logic [15:0]        hold_low;
  logic               below_next;
  logic               below_started;
  logic               below_reading;

  // line w reuses the slot of line w - 8, which must lie below the lowest line
  // of the line being read, of a started line the reads have not reached, and
  // two lines below the lowest line of the next line (one line below from
  // dv0 = 1/3 on), or of the last started line while the next is unknown.
  // Those kept lines serve later output lines that need lower lines than the
  // next: offset steps up and a falling line end. reused holds w - 7
  function automatic logic below(input logic signed [16:0] line, input logic [15:0] low, input logic [1:0] keep);
    logic signed [17:0] floor;
    floor = $signed({2'b00, low}) - $signed({16'd0, keep});
    return floor < 18'sd0 ? line <= 17'sd0 : $signed({line[16], line}) <= floor;
  endfunction

  assign hold_low      = started ? started_low : 16'd0;
  assign below_next    = below(reused, next_valid ? next_low : hold_low, slow_descent ? 2'd2 : 2'd1);
  assign below_started = !gen_ahead || below(reused, started_low, 2'd0);
  assign below_reading = !reading || below(reused, reading_low, 2'd0);

  // the head word of the write queue drives the macro data pins during the
  // write cycle and leaves the queue after it
  assign write_request = word_valid && !writing && !stop && below_next && below_started && below_reading;
  assign write_grant   = (write_request && !read_busy[write_line[1:0]]) ? 4'b0001 << write_line[1:0] : 4'b0000;
  assign word_taken    = writing;
  assign write_addr    = {write_line[2], write_word};

  // the address moves on after the write cycle, which keeps the read
  // arbitration out of the counter paths
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing    <= 1'b0;
      write_line <= 16'd0;
      write_word <= 8'd0;
      reused     <= -17'sd7;
    end else begin
      writing <= |write_grant;
      if (writing) begin
        write_word <= write_word + 8'd1;
        if (write_word == 8'd255) begin
          write_line <= write_line + 16'd1;
          reused     <= reused + 17'sd1;
        end
      end
    end
  end

  // output lines in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started     <= 1'b0;
      started_low <= 16'd0;
      gen_ahead   <= 1'b0;
      reading     <= 1'b0;
      reading_low <= 16'd0;
    end else begin
      if (gen_start) begin
        started     <= 1'b1;
        started_low <= gen_low;
      end
      if (gen_start) begin
        gen_ahead <= 1'b1;
      end else if (issue_start) begin
        gen_ahead <= 1'b0;
      end
      if (issue_start) begin
        reading     <= 1'b1;
        reading_low <= started_low;
      end else if (issue_end) begin
        reading <= 1'b0;
      end
    end
  end

  // the last word of a counted line is in its macro before line_ready can show
  // it, and line_ready waits for the last pixels of the line being generated
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_ready <= 1'b0;
    end else begin
      line_ready <= !stop && next_valid && !go_pending && !line_go && line_ending && out_empty && next_high < {1'b0, write_line};
    end
  end

endmodule
