module bbr_model (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             hold,
  input  logic             run,
  input  logic             push,
  input  logic [1:0]       push_band,
  input  logic [15:0]      push_line,
  input  logic [31:0]      push_u0,
  input  logic [31:0]      push_v0,
  input  logic [31:0]      push_du,
  input  logic [31:0]      push_dv,
  output logic [15:0]      level,
  output logic             mdl_valid,
  output logic [1:0]       mdl_band,
  output logic [3:0]       mdl_index,
  output logic [31:0]      mdl_data,
  input  logic [3:0]       line_ready,
  input  logic [3:0]       obs_valid,
  output logic             line_go,
  output logic [15:0]      line_number,
  output logic [3:0]       band_line_go,
  output logic [3:0]       band_ofs_valid,
  output logic [3:0][1:0]  band_ofs_band,
  output logic [3:0][15:0] band_ofs_u,
  output logic [3:0][15:0] band_ofs_v,
  input  logic             result_ready,
  input  logic             upd_valid,
  input  logic [1:0]       upd_band,
  input  logic [15:0]      upd_u,
  input  logic [15:0]      upd_v,
  output logic             result_taken
);

  localparam int SLOT_LINES = 46;
  localparam logic [2:0] HOLDOFF = 3'd6;

  typedef struct packed {
    logic [15:0] line;
    logic [31:0] u0;
    logic [31:0] v0;
    logic [31:0] du;
    logic [31:0] dv;
  } sample_t;

  typedef enum logic [1:0] {
    IDLE,
    SEND,
    START,
    WAIT
  } step_t;

  sample_t     push_sample;
  sample_t     head [4];
  sample_t     next [4];
  logic [2:0]  count [4];
  logic [3:0]  pop_band;
  logic [3:0]  shadow_full;
  logic [15:0] shadow_first [4];
  logic [3:0]  promoted;

  step_t       step;
  logic [1:0]  band;
  logic [3:0]  word;
  logic [3:0]  candidate;
  logic        found;
  logic [1:0]  pick;

  assign push_sample = '{line: push_line, u0: push_u0, v0: push_v0, du: push_du, dv: push_dv};

  // sample queues, entry 0 the oldest, a pop shifts the rest down
  for (genvar b = 0; b < 4; b++) begin : g_queue
    sample_t    entry [4];
    logic       push_here;
    logic       pop_here;
    logic [2:0] count_after_pop;

    assign push_here       = push && push_band == 2'(b) && count[b] != 3'd4;
    assign pop_here        = pop_band[b];
    assign count_after_pop = count[b] - {2'd0, pop_here};

    for (genvar i = 0; i < 4; i++) begin : g_entry
      logic    load_new;
      logic    load_clock;
      sample_t load_value;
      sample_t stored;

      assign load_new = push_here && count_after_pop == 3'(i);

      // per-entry clock gate in place of a hold multiplexer on 144 flops
      bbr_clock_gate u_gate (
        .clk         (clk),
        .enable      (load_new || pop_here),
        .test_enable (scan_en),
        .gclk        (load_clock)
      );

      if (i < 3) begin : g_shift
        assign load_value = load_new ? push_sample : entry[i+1];
      end else begin : g_tail
        assign load_value = push_sample;
      end

      always_ff @(posedge load_clock) begin
        stored <= load_value;
      end

      assign entry[i] = stored;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count[b] <= 3'd0;
      end else begin
        count[b] <= count_after_pop + {2'd0, push_here};
      end
    end

    assign head[b]         = entry[0];
    assign next[b]         = entry[1];
    assign level[4*b +: 4] = {1'b0, count[b]};
    assign candidate[b]    = count[b] >= 3'd2 && !shadow_full[b];
  end

  // segment builder, lowest ready band first
  // a band takes at most one segment per line, and four segments take well under a line time
  always_comb begin
    found = 1'b0;
    pick  = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (candidate[k]) begin
        found = 1'b1;
        pick  = 2'(k);
      end
    end
  end

  sample_t            first;
  sample_t            second;
  logic [31:0]        first_field;
  logic [31:0]        second_field;
  logic signed [32:0] difference;
  logic [15:0]        span;
  logic               divide_start;
  logic               divide_done;
  logic signed [40:0] quotient;
  logic [31:0]        increment;
  logic [31:0]        word_value;

  assign first  = head[band];
  assign second = next[band];

  always_comb begin
    case (word[1:0])
      2'd0:    first_field = first.u0;
      2'd1:    first_field = first.v0;
      2'd2:    first_field = first.du;
      default: first_field = first.dv;
    endcase
    case (word[1:0])
      2'd0:    second_field = second.u0;
      2'd1:    second_field = second.v0;
      2'd2:    second_field = second.du;
      default: second_field = second.dv;
    endcase
  end

  // words 4 to 7 are (next - first) << 8 over the line span, toward zero, saturated to 32 bits
  assign difference   = {second_field[31], second_field} - {first_field[31], first_field};
  assign span         = second.line - first.line;
  assign divide_start = step == START;

  bbr_divider #(
    .DIVIDEND_WIDTH (41),
    .DIVISOR_WIDTH  (17)
  ) u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (divide_start),
    .dividend ({difference, 8'd0}),
    .divisor  ({1'b0, span}),
    .done     (divide_done),
    .quotient (quotient)
  );

  always_comb begin
    if (quotient[40:31] == '0 || quotient[40:31] == '1) begin
      increment = quotient[31:0];
    end else if (quotient[40]) begin
      increment = 32'h8000_0000;
    end else begin
      increment = 32'h7FFF_FFFF;
    end
  end

  always_comb begin
    if (word == 4'd8) begin
      word_value = {second.line - 16'd1, first.line};
    end else if (word[2]) begin
      word_value = increment;
    end else begin
      word_value = first_field;
    end
  end

  // the last word commits the segment, so the head sample leaves and the shadow slot is taken
  assign pop_band = (step == SEND && word == 4'd8) ? (4'd1 << band) : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step      <= IDLE;
      band      <= 2'd0;
      word      <= 4'd0;
      mdl_valid <= 1'b0;
      mdl_band  <= 2'd0;
      mdl_index <= 4'd0;
      mdl_data  <= '0;
    end else begin
      mdl_valid <= 1'b0;
      case (step)
        IDLE: begin
          if (found && !hold) begin
            step <= SEND;
            band <= pick;
            word <= 4'd0;
          end
        end
        SEND: begin
          mdl_valid <= 1'b1;
          mdl_band  <= band;
          mdl_index <= word;
          mdl_data  <= word_value;
          word      <= word + 4'd1;
          if (word == 4'd8) begin
            step <= IDLE;
          end else if (word >= 4'd3 && word <= 4'd6) begin
            step <= START;
          end
        end
        START: begin
          step <= WAIT;
        end
        default: begin
          if (divide_done) begin
            step <= SEND;
          end
        end
      endcase
    end
  end

  // line sequencer
  logic [3:0]  ready_seen;
  logic [2:0]  holdoff;
  logic [5:0]  phase;
  logic        boundary;
  logic        issue;

  assign boundary = phase == 6'd0;
  assign issue    = run && !hold && (&ready_seen) && holdoff == 3'd0 && !line_go && (!boundary || result_ready);

  // line_ready is sampled through a register, so the hold-off also covers that cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen   <= 4'd0;
      holdoff      <= 3'd0;
      line_number  <= 16'd0;
      phase        <= 6'd0;
      result_taken <= 1'b0;
    end else begin
      ready_seen   <= line_ready;
      result_taken <= issue && boundary;
      if (issue) begin
        holdoff <= HOLDOFF;
      end else if (holdoff != 3'd0) begin
        holdoff <= holdoff - 3'd1;
      end
      if (line_go) begin
        line_number <= line_number + 16'd1;
        phase       <= (phase == 6'(SLOT_LINES - 1) || line_number == 16'hFFFF) ? 6'd0 : phase + 6'd1;
      end
    end
  end

  // the top's own line_go, which synthesis would otherwise merge into one partition's copy
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_go <= 1'b0;
    end else begin
      line_go <= issue;
    end
  end

  // partition port registers
  // each partition gets its own copy of line_go and the offset, so that each can sit by that partition's pins, and
  // keep stops synthesis from merging the copies. the offset follows the correlator's result in every cycle and is
  // read only with offset_valid, so only the valid bit waits for issue.
  for (genvar b = 0; b < 4; b++) begin : g_port
    logic        go;
    logic        offset_valid;
    logic [1:0]  offset_band;
    logic [15:0] offset_u;
    logic [15:0] offset_v;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        go           <= 1'b0;
        offset_valid <= 1'b0;
        offset_band  <= 2'd0;
        offset_u     <= '0;
        offset_v     <= '0;
      end else begin
        go           <= issue;
        offset_valid <= issue && boundary && upd_valid;
        offset_band  <= upd_band;
        offset_u     <= upd_u;
        offset_v     <= upd_v;
      end
    end

    assign band_line_go[b]   = go;
    assign band_ofs_valid[b] = offset_valid;
    assign band_ofs_band[b]  = offset_band;
    assign band_ofs_u[b]     = offset_u;
    assign band_ofs_v[b]     = offset_v;
  end

  // a band takes its shadow segment at the start of the segment's first line, which is certain once that
  // line's first pixel has left the band, so the slot is freed by the first pixel and not by line_go
  for (genvar b = 0; b < 4; b++) begin : g_shadow
    logic [9:0] column;
    logic [1:0] owed;
    logic [1:0] ahead;
    logic       first_pixel;
    logic       promote_issued;

    assign first_pixel    = obs_valid[b] && column == 10'd0;
    assign promote_issued = line_go && shadow_full[b] && line_number == shadow_first[b];
    assign promoted[b]    = first_pixel && ahead == 2'd1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        column          <= 10'd0;
        owed            <= 2'd0;
        ahead           <= 2'd0;
        shadow_full[b]  <= 1'b0;
        shadow_first[b] <= 16'd0;
      end else begin
        if (obs_valid[b]) begin
          column <= column + 10'd1;
        end
        owed <= owed + {1'b0, line_go} - {1'b0, first_pixel};
        if (promote_issued) begin
          ahead <= owed + 2'd1 - {1'b0, first_pixel};
        end else if (first_pixel && ahead != 2'd0) begin
          ahead <= ahead - 2'd1;
        end
        if (pop_band[b]) begin
          shadow_full[b]  <= 1'b1;
          shadow_first[b] <= head[b].line;
        end else if (promoted[b]) begin
          shadow_full[b] <= 1'b0;
        end
      end
    end
  end

endmodule
