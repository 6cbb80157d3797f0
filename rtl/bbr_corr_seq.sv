module bbr_corr_seq #(
  parameter int N_BFLY = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            row_request,
  input  logic [9:0]            row_field,
  input  logic                  column_start,
  input  logic                  norm_start,
  input  logic                  inverse_start,
  output logic                  idle,
  output logic [3:0]            read_enable,
  output logic [35:0]           read_address,
  output logic [2*N_BFLY-1:0]   operand_a_select,
  output logic [2*N_BFLY-1:0]   operand_b_select,
  output logic [2*N_BFLY-1:0]   operand_mode,
  output logic [4*N_BFLY-1:0]   operand_twiddle,
  output logic                  cross_valid,
  output logic [3:0]            write_enable,
  output logic [35:0]           write_address,
  output logic [3:0]            write_select_b,
  output logic [3:0]            write_lane,
  output logic                  peak_valid,
  output logic [9:0]            peak_address_a,
  output logic [9:0]            peak_address_b
);

  localparam logic [1:0] MODE_DIT = 2'd0;
  localparam logic [1:0] MODE_DIF = 2'd1;
  localparam logic [1:0] MODE_CROSS = 2'd2;

  localparam logic [1:0] JOB_ROW = 2'd0;
  localparam logic [1:0] JOB_COLUMN = 2'd1;
  localparam logic [1:0] JOB_INVERSE = 2'd2;
  localparam logic [1:0] JOB_NORM = 2'd3;

  // issue to operand stage and to write register, in cycles
  localparam int OPERAND_STAGE = 2;
  localparam int CROSS_STAGE = 8;
  localparam int WRITE_STAGE = 9;

  typedef struct packed {
    logic       valid;
    logic       norm;
    logic       spectrum;
    logic       dif;
    logic       peak;
    logic [3:0] twiddle;
    logic [9:0] address_a;
    logic [9:0] address_b;
    logic       parity_a;
    logic       parity_b;
  } op_t;

  // pending passes per spectrum
  logic [1:0] job_active;
  logic [1:0] job_kind [2];
  logic [3:0] job_stage [2];
  logic [4:0] job_row [2];

  // lanes
  logic       lane_active [N_BFLY];
  logic       lane_spectrum [N_BFLY];
  logic [1:0] lane_kind [N_BFLY];
  logic       lane_column [N_BFLY];
  logic       lane_dif [N_BFLY];
  logic       lane_peak [N_BFLY];
  logic [2:0] lane_bit [N_BFLY];
  logic [4:0] lane_row [N_BFLY];
  logic [9:0] lane_count [N_BFLY];
  logic [9:0] lane_last [N_BFLY];
  logic       last_spectrum;

  op_t pipe [N_BFLY][WRITE_STAGE+1];

  // a spectrum may start a pass only when none of its writes is still in flight
  logic [1:0] hazard;

  always_comb begin
    hazard = 2'b00;
    for (int u = 0; u < N_BFLY; u++) begin
      if (lane_active[u]) begin
        hazard[lane_spectrum[u]] = 1'b1;
      end
      for (int d = 0; d <= WRITE_STAGE; d++) begin
        if (pipe[u][d].valid) begin
          hazard[pipe[u][d].spectrum] = 1'b1;
        end
      end
    end
  end

  // pass selection
  logic [N_BFLY-1:0] pick;
  logic              pick_spectrum [N_BFLY];
  logic [1:0]        pick_kind [N_BFLY];
  logic [3:0]        pick_stage [N_BFLY];

  always_comb begin
    for (int u = 0; u < N_BFLY; u++) begin
      logic ready0;
      logic ready1;
      ready0 = job_active[0] && !hazard[0];
      ready1 = job_active[1] && !hazard[1];
      pick[u] = 1'b0;
      pick_spectrum[u] = 1'b0;
      if (!lane_active[u]) begin
        if (N_BFLY == 1) begin
          if (ready0 && ready1) begin
            pick[u] = 1'b1;
            pick_spectrum[u] = !last_spectrum;
          end else if (ready0 || ready1) begin
            pick[u] = 1'b1;
            pick_spectrum[u] = ready1;
          end
        end else if (u == 0) begin
          pick[u] = ready0;
          pick_spectrum[u] = 1'b0;
        end else begin
          pick[u] = ready1;
          pick_spectrum[u] = 1'b1;
        end
      end
      pick_kind[u] = job_kind[pick_spectrum[u]];
      pick_stage[u] = job_stage[pick_spectrum[u]];
    end
  end

  // job bookkeeping
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_active <= 2'b00;
      for (int s = 0; s < 2; s++) begin
        job_kind[s] <= JOB_ROW;
        job_stage[s] <= '0;
        job_row[s] <= '0;
      end
    end else begin
      for (int u = 0; u < N_BFLY; u++) begin
        if (pick[u]) begin
          job_stage[pick_spectrum[u]] <= job_stage[pick_spectrum[u]] + 1'b1;
          case (job_kind[pick_spectrum[u]])
            JOB_ROW,
            JOB_COLUMN: begin
              if (job_stage[pick_spectrum[u]] == 4'd4) begin
                job_active[pick_spectrum[u]] <= 1'b0;
              end
            end
            JOB_INVERSE: begin
              if (job_stage[pick_spectrum[u]] == 4'd9) begin
                job_active[pick_spectrum[u]] <= 1'b0;
              end
            end
            default: begin
              job_active[pick_spectrum[u]] <= 1'b0;
            end
          endcase
        end
      end

      for (int s = 0; s < 2; s++) begin
        if (row_request[s]) begin
          job_active[s] <= 1'b1;
          job_kind[s] <= JOB_ROW;
          job_stage[s] <= '0;
          job_row[s] <= row_field[5*s +: 5];
        end
      end

      if (column_start) begin
        job_active <= 2'b11;
        job_kind[0] <= JOB_COLUMN;
        job_kind[1] <= JOB_COLUMN;
        job_stage[0] <= '0;
        job_stage[1] <= '0;
      end

      if (norm_start) begin
        job_active[0] <= 1'b1;
        job_kind[0] <= JOB_NORM;
        job_stage[0] <= '0;
      end

      if (inverse_start) begin
        job_active[0] <= 1'b1;
        job_kind[0] <= JOB_INVERSE;
        job_stage[0] <= '0;
      end
    end
  end

  // lane state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_spectrum <= 1'b1;
      for (int u = 0; u < N_BFLY; u++) begin
        lane_active[u] <= 1'b0;
        lane_spectrum[u] <= 1'b0;
        lane_kind[u] <= JOB_ROW;
        lane_column[u] <= 1'b0;
        lane_dif[u] <= 1'b0;
        lane_peak[u] <= 1'b0;
        lane_bit[u] <= '0;
        lane_row[u] <= '0;
        lane_count[u] <= '0;
        lane_last[u] <= '0;
      end
    end else begin
      for (int u = 0; u < N_BFLY; u++) begin
        if (pick[u]) begin
          last_spectrum <= pick_spectrum[u];
          lane_active[u] <= 1'b1;
          lane_spectrum[u] <= pick_spectrum[u];
          lane_kind[u] <= pick_kind[u];
          lane_row[u] <= job_row[pick_spectrum[u]];
          lane_count[u] <= '0;
          lane_dif[u] <= 1'b0;
          lane_peak[u] <= 1'b0;
          lane_column[u] <= 1'b0;
          lane_bit[u] <= pick_stage[u][2:0];
          case (pick_kind[u])
            JOB_ROW: begin
              lane_last[u] <= 10'd15;
            end
            JOB_COLUMN: begin
              lane_last[u] <= 10'd511;
              lane_column[u] <= 1'b1;
            end
            JOB_INVERSE: begin
              lane_last[u] <= 10'd511;
              lane_dif[u] <= 1'b1;
              if (pick_stage[u] >= 4'd5) begin
                lane_column[u] <= 1'b1;
                lane_bit[u] <= 3'(4'd9 - pick_stage[u]);
              end else begin
                lane_bit[u] <= 3'(4'd4 - pick_stage[u]);
              end
              lane_peak[u] <= (pick_stage[u] == 4'd9);
            end
            default: begin
              lane_last[u] <= 10'd1023;
            end
          endcase
        end else if (lane_active[u]) begin
          lane_count[u] <= lane_count[u] + 1'b1;
          if (lane_count[u] == lane_last[u]) begin
            lane_active[u] <= 1'b0;
          end
        end
      end
    end
  end

  // butterfly addresses: insert the partner bit into the pair counter
  op_t issue [N_BFLY];

  always_comb begin
    for (int u = 0; u < N_BFLY; u++) begin
      logic [4:0] pair;
      logic [4:0] low_mask;
      logic [4:0] spread;
      logic [4:0] other;
      logic [4:0] partner;
      pair = {1'b0, lane_count[u][3:0]};
      low_mask = (5'd1 << lane_bit[u]) - 5'd1;
      spread = ((pair & ~low_mask) << 1) | (pair & low_mask);
      partner = 5'd1 << lane_bit[u];
      other = (lane_kind[u] == JOB_ROW) ? lane_row[u] : lane_count[u][8:4];

      issue[u].valid = lane_active[u];
      issue[u].norm = (lane_kind[u] == JOB_NORM);
      issue[u].spectrum = lane_spectrum[u];
      issue[u].dif = lane_dif[u];
      issue[u].peak = lane_peak[u];
      issue[u].twiddle = 4'((pair & low_mask) << (3'd4 - lane_bit[u]));
      if (lane_kind[u] == JOB_NORM) begin
        issue[u].address_a = lane_count[u];
        issue[u].address_b = lane_count[u];
      end else if (lane_column[u]) begin
        issue[u].address_a = {spread, other};
        issue[u].address_b = {spread | partner, other};
      end else begin
        issue[u].address_a = {other, spread};
        issue[u].address_b = {other, spread | partner};
      end
      issue[u].parity_a = ^issue[u].address_a;
      issue[u].parity_b = ^issue[u].address_b;
    end
  end

  // operation pipeline, aligned with the datapath
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int u = 0; u < N_BFLY; u++) begin
        for (int d = 0; d <= WRITE_STAGE; d++) begin
          pipe[u][d] <= '0;
        end
      end
    end else begin
      for (int u = 0; u < N_BFLY; u++) begin
        pipe[u][0] <= issue[u];
        for (int d = 1; d <= WRITE_STAGE; d++) begin
          pipe[u][d] <= pipe[u][d-1];
        end
      end
    end
  end

  // port A reads, parity banked
  always_comb begin
    read_enable = 4'b0000;
    read_address = '0;
    for (int u = 0; u < N_BFLY; u++) begin
      for (int m = 0; m < 4; m++) begin
        logic bank;
        bank = m[0];
        if (pipe[u][0].valid) begin
          if (pipe[u][0].norm) begin
            if (pipe[u][0].parity_a == bank) begin
              read_enable[m] = 1'b1;
              read_address[9*m +: 9] = pipe[u][0].address_a[9:1];
            end
          end else if (pipe[u][0].spectrum == m[1]) begin
            read_enable[m] = 1'b1;
            if (pipe[u][0].parity_a == bank) begin
              read_address[9*m +: 9] = pipe[u][0].address_a[9:1];
            end else begin
              read_address[9*m +: 9] = pipe[u][0].address_b[9:1];
            end
          end
        end
      end
    end
  end

  // operand selection; cross power takes the reference from bank pair 0
  always_comb begin
    for (int u = 0; u < N_BFLY; u++) begin
      operand_twiddle[4*u +: 4] = pipe[u][OPERAND_STAGE].twiddle;
      if (pipe[u][OPERAND_STAGE].norm) begin
        operand_a_select[2*u +: 2] = {1'b0, pipe[u][OPERAND_STAGE].parity_a};
        operand_b_select[2*u +: 2] = {1'b1, pipe[u][OPERAND_STAGE].parity_a};
        operand_mode[2*u +: 2] = MODE_CROSS;
      end else begin
        operand_a_select[2*u +: 2] = {pipe[u][OPERAND_STAGE].spectrum, pipe[u][OPERAND_STAGE].parity_a};
        operand_b_select[2*u +: 2] = {pipe[u][OPERAND_STAGE].spectrum, pipe[u][OPERAND_STAGE].parity_b};
        operand_mode[2*u +: 2] = pipe[u][OPERAND_STAGE].dif ? MODE_DIF : MODE_DIT;
      end
    end
  end

  assign cross_valid = pipe[0][CROSS_STAGE].valid && pipe[0][CROSS_STAGE].norm;

  // port B write back in place
  always_comb begin
    write_enable = 4'b0000;
    write_address = '0;
    write_select_b = 4'b0000;
    write_lane = 4'b0000;
    for (int u = 0; u < N_BFLY; u++) begin
      for (int m = 0; m < 4; m++) begin
        if (pipe[u][WRITE_STAGE].valid && !pipe[u][WRITE_STAGE].norm && pipe[u][WRITE_STAGE].spectrum == m[1]) begin
          write_enable[m] = 1'b1;
          write_lane[m] = (u != 0);
          if (pipe[u][WRITE_STAGE].parity_a == m[0]) begin
            write_address[9*m +: 9] = pipe[u][WRITE_STAGE].address_a[9:1];
          end else begin
            write_address[9*m +: 9] = pipe[u][WRITE_STAGE].address_b[9:1];
            write_select_b[m] = 1'b1;
          end
        end
      end
    end
  end

  assign peak_valid = pipe[0][WRITE_STAGE].valid && pipe[0][WRITE_STAGE].peak;
  assign peak_address_a = pipe[0][WRITE_STAGE].address_a;
  assign peak_address_b = pipe[0][WRITE_STAGE].address_b;

  // idle once every pass has been written back
  always_comb begin
    idle = (job_active == 2'b00) && (row_request == 2'b00) && !column_start && !norm_start && !inverse_start;
    for (int u = 0; u < N_BFLY; u++) begin
      if (lane_active[u]) begin
        idle = 1'b0;
      end
      for (int d = 0; d <= WRITE_STAGE; d++) begin
        if (pipe[u][d].valid) begin
          idle = 1'b0;
        end
      end
    end
  end

endmodule
