module bbr_tap (
  input  logic         tck,
  input  logic         trst_n,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         bist_request,
  input  logic         bist_acknowledge,
  input  logic [241:0] bist_status
);

  localparam logic [3:0]  IR_IDCODE    = 4'b0001;
  localparam logic [3:0]  IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0]  IR_BIST_STAT = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1BB2_D001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'h0,
    RUN_TEST_IDLE    = 4'h1,
    SELECT_DR        = 4'h2,
    CAPTURE_DR       = 4'h3,
    SHIFT_DR         = 4'h4,
    EXIT1_DR         = 4'h5,
    PAUSE_DR         = 4'h6,
    EXIT2_DR         = 4'h7,
    UPDATE_DR        = 4'h8,
    SELECT_IR        = 4'h9,
    CAPTURE_IR       = 4'hA,
    SHIFT_IR         = 4'hB,
    EXIT1_IR         = 4'hC,
    PAUSE_IR         = 4'hD,
    EXIT2_IR         = 4'hE,
    UPDATE_IR        = 4'hF
  } tap_state_t;

  tap_state_t   state;
  tap_state_t   state_next;
  logic         tap_rst_n;
  logic         core_rst_n;
  logic         status_rst_n;
  logic [3:0]   instruction;
  logic [3:0]   ir_shift;
  logic [241:0] dr_shift;
  logic         status_valid;
  logic         acknowledge_seen;
  logic         long_register;
  logic         single_bit;

  bbr_reset_sync u_reset_sync (
    .clk       (tck),
    .rst_n_in  (trst_n),
    .test_mode (test_mode),
    .rst_n_out (tap_rst_n)
  );

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      ir_shift <= IR_IDCODE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // The update registers take their value on the falling edge, as IEEE 1149.1 requires, so the rising-edge logic
  // that reads them has half a tck period.
  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // the status words are held once done is set, so done alone is synchronized and qualifies them. rst_n clears
  // done and the status words in the clk domain at once, so it clears the synchronizer at once too, and its release
  // is taken on tck
  bbr_reset_sync u_status_reset (
    .clk       (tck),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  assign status_rst_n = tap_rst_n && core_rst_n;

  bbr_sync2 #(.RESET_VALUE(1'b0)) u_done_sync (
    .clk   (tck),
    .rst_n (status_rst_n),
    .d     (bist_status[0]),
    .q     (status_valid)
  );

  // data registers share one shift path (242 bits for the status, 32 for the code, 1 otherwise)
  assign long_register = instruction == IR_BIST_STAT;
  assign single_bit    = instruction != IR_BIST_STAT && instruction != IR_IDCODE;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      if (long_register) begin
        dr_shift <= {bist_status[241:1] & {241{status_valid}}, status_valid};
      end else if (instruction == IR_IDCODE) begin
        dr_shift[31:0] <= IDCODE_VALUE;
      end else begin
        dr_shift[0] <= 1'b0;
      end
    end else if (state == SHIFT_DR) begin
      dr_shift[241]     <= tdi;
      dr_shift[240:32]  <= dr_shift[241:33];
      dr_shift[31]      <= long_register ? dr_shift[32] : tdi;
      dr_shift[30:1]    <= dr_shift[31:2];
      dr_shift[0]       <= single_bit ? tdi : dr_shift[1];
    end
  end

  // bist start, four-phase towards clk
  bbr_sync2 #(.RESET_VALUE(1'b1)) u_acknowledge_sync (
    .clk   (tck),
    .rst_n (tap_rst_n),
    .d     (bist_acknowledge),
    .q     (acknowledge_seen)
  );

  // BIST_CTRL's update register is the request itself
  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      bist_request <= 1'b0;
    end else if (bist_request && acknowledge_seen) begin
      bist_request <= 1'b0;
    end else if (state == UPDATE_DR && instruction == IR_BIST_CTRL && dr_shift[0] && !acknowledge_seen) begin
      bist_request <= 1'b1;
    end
  end

  // tdo leaves on the falling edge and is low outside the shift states
  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
