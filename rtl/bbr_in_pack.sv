module bbr_in_pack (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stop,
  input  logic [15:0] pix_data,
  input  logic        pix_valid,
  output logic        pix_ready,
  output logic        word_valid,
  output logic [63:0] word_data,
  input  logic        word_taken
);

  // three gathered pixels and two queued words, in pixels
  localparam logic [4:0] CAPACITY = 5'd11;

  logic [47:0] gather;
  logic [1:0]  gather_count;
  logic [63:0] queue [2];
  logic [1:0]  queue_count;
  logic [1:0]  ready_history;

  logic       word_done;
  logic [1:0] kept;
  logic [1:0] queue_count_next;
  logic [1:0] gather_count_next;
  logic [4:0] held;
  logic [4:0] in_flight;
  logic       ready_next;

  assign word_done         = pix_valid && gather_count == 2'd3;
  assign kept              = queue_count - {1'b0, word_taken};
  assign queue_count_next  = kept + {1'b0, word_done};
  assign gather_count_next = gather_count + {1'b0, pix_valid};

  // every ready cycle grants one beat, which reaches the port register three
  // cycles later, so ready stays high only while the granted beats still fit
  assign held       = {1'b0, queue_count_next, 2'b00} + {3'b000, gather_count_next};
  assign in_flight  = {4'd0, pix_ready} + {4'd0, ready_history[0]} + {4'd0, ready_history[1]};
  assign ready_next = !stop && (held + in_flight < CAPACITY);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_count  <= 2'd0;
      queue_count   <= 2'd0;
      pix_ready     <= 1'b0;
      ready_history <= 2'b00;
    end else if (stop) begin
      gather_count  <= 2'd0;
      queue_count   <= 2'd0;
      pix_ready     <= 1'b0;
      ready_history <= 2'b00;
    end else begin
      gather_count  <= gather_count_next;
      queue_count   <= queue_count_next;
      pix_ready     <= ready_next;
      ready_history <= {ready_history[0], pix_ready};
    end
  end

  // gather four pixels, column 4w + i in bits [16i+15:16i]
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather <= 48'd0;
    end else if (pix_valid) begin
      case (gather_count)
        2'd0:    gather[15:0]  <= pix_data;
        2'd1:    gather[31:16] <= pix_data;
        2'd2:    gather[47:32] <= pix_data;
        default: gather        <= gather;
      endcase
    end
  end

  // write queue, entry 0 is the head
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue[0] <= 64'd0;
      queue[1] <= 64'd0;
    end else begin
      if (word_taken) begin
        queue[0] <= queue[1];
      end
      if (word_done && kept == 2'd0) begin
        queue[0] <= {pix_data, gather};
      end
      if (word_done && kept == 2'd1) begin
        queue[1] <= {pix_data, gather};
      end
    end
  end

  assign word_valid = queue_count != 2'd0;
  assign word_data  = queue[0];

  no_overflow: assert property (@(posedge clk) disable iff (stop) !(word_done && kept == 2'd2));

endmodule
