module bbr_core_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic        write,
  input  logic [11:0] address,
  input  logic [31:0] wdata,
  output logic        respond,
  output logic        error,
  output logic [31:0] rdata,
  output logic        run,
  output logic        corr_enable,
  output logic [1:0]  corr_band_select,
  output logic [9:0]  corr_win_x,
  output logic [31:0] corr_ac_min,
  output logic [15:0] corr_pr_min,
  output logic [23:0] corr_floor,
  output logic [15:0] corr_step_u,
  output logic [15:0] corr_step_v,
  output logic [15:0] sample_line,
  output logic [31:0] sample_u0,
  output logic [31:0] sample_v0,
  output logic [31:0] sample_du,
  output logic [31:0] sample_dv,
  output logic        sample_push,
  output logic [1:0]  sample_band,
  input  logic [15:0] sample_level,
  input  logic        bist_hold,
  input  logic        corr_busy,
  input  logic [1:0]  corr_band,
  input  logic [15:0] line_count,
  input  logic [15:0] corr_count_acc,
  input  logic [15:0] corr_count_rej,
  input  logic [31:0] corr_last_residual,
  input  logic [3:0]  corr_cause,
  input  logic [15:0] corr_interval,
  input  logic [31:0] corr_target1,
  input  logic [31:0] corr_target2,
  input  logic [31:0] corr_target3
);

  localparam logic [11:0] CTRL          = 12'h004;
  localparam logic [11:0] STATUS        = 12'h008;
  localparam logic [11:0] SMP_LINE      = 12'h010;
  localparam logic [11:0] SMP_U0        = 12'h014;
  localparam logic [11:0] SMP_V0        = 12'h018;
  localparam logic [11:0] SMP_DU        = 12'h01C;
  localparam logic [11:0] SMP_DV        = 12'h020;
  localparam logic [11:0] SMP_PUSH      = 12'h024;
  localparam logic [11:0] SMP_LEVEL     = 12'h028;
  localparam logic [11:0] CORR_WIN_X    = 12'h040;
  localparam logic [11:0] CORR_AC_MIN   = 12'h044;
  localparam logic [11:0] CORR_PR_MIN   = 12'h048;
  localparam logic [11:0] CORR_FLOOR    = 12'h04C;
  localparam logic [11:0] CORR_STEP     = 12'h050;
  localparam logic [11:0] CORR_COUNT    = 12'h054;
  localparam logic [11:0] CORR_LAST     = 12'h058;
  localparam logic [11:0] CORR_CAUSE    = 12'h05C;
  localparam logic [11:0] CORR_INTERVAL = 12'h060;
  localparam logic [11:0] TARGET1       = 12'h064;
  localparam logic [11:0] TARGET2       = 12'h068;
  localparam logic [11:0] TARGET3       = 12'h06C;

  localparam logic [9:0] WIN_X_LAST = 10'd992;

  logic        writable;
  logic        readable;
  logic        level_full;
  logic [31:0] read_value;
  logic        store;

  assign level_full = sample_level[4*wdata[1:0] +: 3] == 3'd4;

  // decode
  always_comb begin
    writable   = 1'b0;
    readable   = 1'b1;
    read_value = '0;
    case (address)
      CTRL: begin
        writable   = 1'b1;
        read_value = {28'd0, corr_band_select, corr_enable, run};
      end
      STATUS: begin
        read_value = {line_count, 12'd0, corr_band, corr_busy, bist_hold};
      end
      SMP_LINE: begin
        writable   = 1'b1;
        read_value = {16'd0, sample_line};
      end
      SMP_U0: begin
        writable   = 1'b1;
        read_value = sample_u0;
      end
      SMP_V0: begin
        writable   = 1'b1;
        read_value = sample_v0;
      end
      SMP_DU: begin
        writable   = 1'b1;
        read_value = sample_du;
      end
      SMP_DV: begin
        writable   = 1'b1;
        read_value = sample_dv;
      end
      SMP_PUSH: begin
        writable = 1'b1;
        readable = 1'b0;
      end
      SMP_LEVEL: begin
        read_value = {16'd0, sample_level};
      end
      CORR_WIN_X: begin
        writable   = 1'b1;
        read_value = {22'd0, corr_win_x};
      end
      CORR_AC_MIN: begin
        writable   = 1'b1;
        read_value = corr_ac_min;
      end
      CORR_PR_MIN: begin
        writable   = 1'b1;
        read_value = {16'd0, corr_pr_min};
      end
      CORR_FLOOR: begin
        writable   = 1'b1;
        read_value = {8'd0, corr_floor};
      end
      CORR_STEP: begin
        writable   = 1'b1;
        read_value = {corr_step_v, corr_step_u};
      end
      CORR_COUNT: begin
        read_value = {corr_count_rej, corr_count_acc};
      end
      CORR_LAST: begin
        read_value = corr_last_residual;
      end
      CORR_CAUSE: begin
        read_value = {28'd0, corr_cause};
      end
      CORR_INTERVAL: begin
        read_value = {16'd0, corr_interval};
      end
      TARGET1: begin
        read_value = corr_target1;
      end
      TARGET2: begin
        read_value = corr_target2;
      end
      TARGET3: begin
        read_value = corr_target3;
      end
      default: begin
        readable = 1'b0;
      end
    endcase
  end

  // the response leaves in the cycle of the request and is held by the crossing
  assign store       = valid && write && writable;
  assign sample_push = store && address == SMP_PUSH && !level_full;
  assign sample_band = wdata[1:0];
  assign respond     = valid;
  assign error       = write ? (!writable || (address == SMP_PUSH && level_full)) : !readable;
  assign rdata       = (write || !readable) ? '0 : read_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run              <= 1'b0;
      corr_enable      <= 1'b0;
      corr_band_select <= 2'd0;
      sample_line      <= '0;
      sample_u0        <= '0;
      sample_v0        <= '0;
      sample_du        <= '0;
      sample_dv        <= '0;
      corr_win_x       <= 10'd496;
      corr_ac_min      <= 32'h0000_0100;
      corr_pr_min      <= 16'h0800;
      corr_floor       <= 24'h00_0040;
      corr_step_u      <= 16'h0200;
      corr_step_v      <= 16'h0200;
    end else if (store) begin
      case (address)
        CTRL: begin
          run              <= wdata[0];
          corr_enable      <= wdata[1];
          corr_band_select <= wdata[3:2];
        end
        SMP_LINE: begin
          sample_line <= wdata[15:0];
        end
        SMP_U0: begin
          sample_u0 <= wdata;
        end
        SMP_V0: begin
          sample_v0 <= wdata;
        end
        SMP_DU: begin
          sample_du <= wdata;
        end
        SMP_DV: begin
          sample_dv <= wdata;
        end
        CORR_WIN_X: begin
          corr_win_x <= (wdata[9:0] > WIN_X_LAST) ? WIN_X_LAST : wdata[9:0];
        end
        CORR_AC_MIN: begin
          corr_ac_min <= wdata;
        end
        CORR_PR_MIN: begin
          corr_pr_min <= wdata[15:0];
        end
        CORR_FLOOR: begin
          corr_floor <= wdata[23:0];
        end
        CORR_STEP: begin
          corr_step_u <= wdata[15:0];
          corr_step_v <= wdata[31:16];
        end
        default: begin
        end
      endcase
    end
  end

endmodule
