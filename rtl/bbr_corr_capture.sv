module bbr_corr_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  obs_valid,
  input  logic [63:0] obs_data,
  input  logic        start,
  input  logic [15:0] first_line,
  input  logic [1:0]  band,
  input  logic [9:0]  first_column,
  output logic [1:0]  write_valid,
  output logic [19:0] write_address,
  output logic [63:0] write_data,
  output logic [1:0]  row_done,
  output logic [9:0]  row_field,
  output logic        busy
);

  function automatic logic [4:0] reverse5(input logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  // band, first line and first column are held by the slot control for the whole slot
  logic [1:0]  capturing;

  // observation registers: every valid, but only the two patch bands' pixels
  logic [3:0]  beat_valid;
  logic [15:0] beat_pixel [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 4'b0000;
      beat_pixel[0] <= '0;
      beat_pixel[1] <= '0;
    end else begin
      beat_valid <= obs_valid;
      beat_pixel[0] <= obs_data[15:0];
      beat_pixel[1] <= obs_data[16*band +: 16];
    end
  end

  // stream position per band, counted from reset
  logic [9:0]  column [4];
  logic [15:0] line [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        column[b] <= '0;
        line[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (beat_valid[b]) begin
          column[b] <= column[b] + 1'b1;
          if (column[b] == 10'd1023) begin
            line[b] <= line[b] + 1'b1;
          end
        end
      end
    end
  end

  // patch window test for the reference (0) and the moving band (1)
  logic [1:0]  hit;
  logic [4:0]  hit_row [2];
  logic [4:0]  hit_column [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic [1:0]  source;
      logic [15:0] row;
      logic [9:0]  offset;
      source = (s == 0) ? 2'd0 : band;
      row = line[source] - first_line;
      offset = column[source] - first_column;
      hit[s] = capturing[s] && beat_valid[source] && (row[15:5] == '0) && (offset[9:5] == '0);
      hit_row[s] = row[4:0];
      hit_column[s] = offset[4:0];
    end
  end

  // bit-reversed store, real part offset to signed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capturing <= 2'b00;
      write_valid <= 2'b00;
      write_address <= '0;
      write_data <= '0;
      row_done <= 2'b00;
      row_field <= '0;
    end else begin
      if (start) begin
        capturing <= 2'b11;
      end

      for (int s = 0; s < 2; s++) begin
        write_valid[s] <= hit[s];
        row_done[s] <= hit[s] && (hit_column[s] == 5'd31);
        if (hit[s]) begin
          write_address[10*s +: 10] <= {reverse5(hit_row[s]), reverse5(hit_column[s])};
          write_data[32*s +: 32] <= {16'h0000, beat_pixel[s] ^ 16'h8000};
          row_field[5*s +: 5] <= reverse5(hit_row[s]);
          if (hit_column[s] == 5'd31 && hit_row[s] == 5'd31) begin
            capturing[s] <= 1'b0;
          end
        end
      end
    end
  end

  assign busy = (capturing != 2'b00);

endmodule
