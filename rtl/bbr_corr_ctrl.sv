module bbr_corr_ctrl #(
  parameter int SLOT_LINES = 46
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               cfg_enable,
  input  logic [1:0]         cfg_band,
  input  logic [9:0]         cfg_win_x,
  input  logic [15:0]        cfg_step_u,
  input  logic [15:0]        cfg_step_v,
  input  logic               line_start,
  input  logic [15:0]        line_number,
  input  logic               result_taken,
  input  logic               capture_busy,
  input  logic               seq_idle,
  input  logic               norm_done,
  input  logic               fit_done,
  input  logic [3:0]         fit_cause,
  input  logic signed [15:0] fit_residual_u,
  input  logic signed [15:0] fit_residual_v,
  output logic               capture_start,
  output logic [15:0]        capture_line,
  output logic [1:0]         capture_band,
  output logic [9:0]         capture_column,
  output logic               column_start,
  output logic               norm_start,
  output logic               inverse_start,
  output logic               fit_start,
  output logic               result_ready,
  output logic               upd_valid,
  output logic [1:0]         upd_band,
  output logic signed [15:0] upd_u,
  output logic signed [15:0] upd_v,
  output logic               busy,
  output logic [1:0]         cur_band,
  output logic [15:0]        count_acc,
  output logic [15:0]        count_rej,
  output logic [31:0]        last_residual,
  output logic [3:0]         cause,
  output logic [15:0]        interval,
  output logic [31:0]        target1,
  output logic [31:0]        target2,
  output logic [31:0]        target3
);

  localparam int LINE_WIDTH = $clog2(SLOT_LINES);
  localparam logic [LINE_WIDTH-1:0] LAST_LINE = LINE_WIDTH'(SLOT_LINES - 1);
  localparam logic [9:0] LAST_COLUMN = 10'd992;

  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    COLUMNS,
    NORMALIZE,
    INVERSE,
    FIT,
    TARGET,
    READY
  } state_t;

  function automatic logic signed [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sd32767;
    end
    if (value < -18'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [16:0] limit(input logic signed [15:0] value, input logic [15:0] step);
    logic signed [16:0] high;
    high = signed'({1'b0, step});
    if (17'(value) > high) begin
      return high;
    end
    if (17'(value) < -high) begin
      return -high;
    end
    return 17'(value);
  endfunction

  // slot schedule in line starts from reset; like the line sequencer, a slot
  // also begins where the 16-bit line number wraps to 0
  logic [LINE_WIDTH-1:0] slot_line;
  logic [1:0]            slot_turn;
  logic                  number_wraps;
  logic                  slot_end;
  logic                  slot_begin;
  logic [1:0]            next_turn;
  logic [1:0]            next_band;

  assign slot_end = (slot_line == LAST_LINE) || number_wraps;
  assign slot_begin = line_start && slot_end;
  assign next_turn = (slot_turn == 2'd2) ? 2'd0 : slot_turn + 2'd1;
  assign next_band = (cfg_band != 2'd0) ? cfg_band : next_turn + 2'd1;

  // a slot cut short by the wrap captures nothing, so that it never holds a line start
  logic capture_next;

  assign capture_next = slot_begin && cfg_enable && (line_number <= 16'(65536 - SLOT_LINES));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_line <= LAST_LINE;
      slot_turn <= 2'd2;
      number_wraps <= 1'b0;
    end else if (line_start) begin
      number_wraps <= (line_number == 16'hFFFF);
      if (slot_begin) begin
        slot_line <= '0;
        slot_turn <= next_turn;
      end else begin
        slot_line <= slot_line + 1'b1;
      end
    end
  end

  // slot state
  state_t state;
  state_t state_next;
  logic   take;
  logic   accepted;

  assign take = (state == READY) && result_taken;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (capture_next) begin
          state_next = CAPTURE;
        end
      end
      CAPTURE: begin
        if (!capture_start && !capture_busy && seq_idle) begin
          state_next = COLUMNS;
        end
      end
      COLUMNS: begin
        if (seq_idle) begin
          state_next = NORMALIZE;
        end
      end
      NORMALIZE: begin
        if (norm_done) begin
          state_next = INVERSE;
        end
      end
      INVERSE: begin
        if (seq_idle) begin
          state_next = FIT;
        end
      end
      FIT: begin
        if (fit_done) begin
          state_next = TARGET;
        end
      end
      TARGET: begin
        state_next = READY;
      end
      default: begin
        // a slot that begins while the last result still waits is skipped
        if (result_taken) begin
          state_next = capture_next ? CAPTURE : IDLE;
        end
      end
    endcase
  end

  // result_ready falls only while a result is still due at the next line start
  logic computing_next;
  logic slot_end_next;

  assign computing_next = (state_next != IDLE) && (state_next != READY);

  always_comb begin
    if (!line_start) begin
      slot_end_next = slot_end;
    end else if (slot_begin) begin
      slot_end_next = (line_number == 16'hFFFF);
    end else begin
      slot_end_next = (slot_line + 1'b1 == LAST_LINE) || (line_number == 16'hFFFF);
    end
  end

  // new target from the clamped residual
  logic signed [15:0] target_u [4];
  logic signed [15:0] target_v [4];
  logic signed [16:0] step_u;
  logic signed [16:0] step_v;

  logic [15:0]        last_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      capture_start <= 1'b0;
      capture_line <= '0;
      capture_band <= 2'd0;
      capture_column <= '0;
      column_start <= 1'b0;
      norm_start <= 1'b0;
      inverse_start <= 1'b0;
      fit_start <= 1'b0;
      result_ready <= 1'b1;
      accepted <= 1'b0;
      step_u <= '0;
      step_v <= '0;
      upd_valid <= 1'b0;
      upd_u <= '0;
      upd_v <= '0;
      count_acc <= '0;
      count_rej <= '0;
      last_residual <= '0;
      cause <= '0;
      interval <= '0;
      for (int b = 0; b < 4; b++) begin
        target_u[b] <= '0;
        target_v[b] <= '0;
      end
    end else begin
      state <= state_next;
      capture_start <= 1'b0;
      column_start <= 1'b0;
      norm_start <= 1'b0;
      inverse_start <= 1'b0;
      fit_start <= 1'b0;
      result_ready <= !(computing_next && slot_end_next);

      if (state_next == CAPTURE && state != CAPTURE) begin
        capture_start <= 1'b1;
        capture_line <= line_number;
        capture_band <= next_band;
        capture_column <= (cfg_win_x > LAST_COLUMN) ? LAST_COLUMN : cfg_win_x;
      end
      if (state == CAPTURE && state_next == COLUMNS) begin
        column_start <= 1'b1;
      end
      if (state == COLUMNS && state_next == NORMALIZE) begin
        norm_start <= 1'b1;
      end
      if (state == NORMALIZE && state_next == INVERSE) begin
        inverse_start <= 1'b1;
      end
      if (state == INVERSE && state_next == FIT) begin
        fit_start <= 1'b1;
      end

      // clamp, then add to the band's target
      if (state == FIT && fit_done) begin
        accepted <= fit_cause[0];
        step_u <= limit(fit_residual_u, cfg_step_u);
        step_v <= limit(fit_residual_v, cfg_step_v);
      end
      if (state == TARGET) begin
        upd_valid <= accepted;
        upd_u <= saturate(18'(target_u[capture_band]) + 18'(step_u));
        upd_v <= saturate(18'(target_v[capture_band]) + 18'(step_v));
      end

      // the result lands with the line start that takes it
      if (take) begin
        upd_valid <= 1'b0;
        cause <= fit_cause;
        interval <= line_number - last_line;
        if (accepted) begin
          count_acc <= count_acc + 1'b1;
          last_residual <= {fit_residual_v, fit_residual_u};
          target_u[capture_band] <= upd_u;
          target_v[capture_band] <= upd_v;
        end else begin
          count_rej <= count_rej + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_line <= '0;
    end else if (take) begin
      last_line <= line_number;
    end
  end

  // the band register changes only at a slot start, after the last result was taken
  assign busy = (state != IDLE);
  assign cur_band = capture_band;
  assign upd_band = capture_band;
  assign target1 = {target_v[1], target_u[1]};
  assign target2 = {target_v[2], target_u[2]};
  assign target3 = {target_v[3], target_u[3]};

endmodule
