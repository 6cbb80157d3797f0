module bbr_warp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stop,
  input  logic [1:0]  band_id,
  input  logic        mdl_valid,
  input  logic [1:0]  mdl_band,
  input  logic [3:0]  mdl_index,
  input  logic [31:0] mdl_data,
  input  logic        line_go,
  input  logic        ofs_valid,
  input  logic [1:0]  ofs_band,
  input  logic [15:0] ofs_u,
  input  logic [15:0] ofs_v,
  output logic        go_pending,
  output logic        line_ending,
  output logic        next_valid,
  output logic        slow_descent,
  output logic [15:0] next_low,
  output logic [16:0] next_high,
  output logic        gen_start,
  output logic [15:0] gen_low,
  output logic        pixel_valid,
  input  logic        pixel_ready,
  output logic [7:0]  pixel_word,
  output logic [11:0] pixel_column,
  output logic [3:0]  pixel_half,
  output logic [3:0]  pixel_used,
  output logic [7:0]  pixel_bank,
  output logic [4:0]  pixel_phase_u,
  output logic [4:0]  pixel_phase_v,
  output logic        pixel_advance,
  output logic        pixel_change,
  output logic [1:0]  pixel_change_bank,
  output logic        pixel_refill,
  output logic        pixel_first,
  output logic        pixel_last,
  output logic        pixel_lead,
  output logic        lead_request,
  output logic [7:0]  lead_word,
  output logic        lead_half,
  output logic [1:0]  lead_bank,
  input  logic        lead_taken
);

  // shadow segment, one gated word register per segment word
  logic        segment_take;
  logic        shadow_commit;
  logic [31:0] shadow_word [9];
  logic [8:0]  shadow_clock;
  logic        shadow_present;

  assign segment_take  = mdl_valid && mdl_band == band_id;
  assign shadow_commit = segment_take && mdl_index == 4'd8;

  for (genvar w = 0; w < 9; w++) begin : g_shadow
    bbr_clock_gate u_gate (
      .clk         (clk),
      .enable      (segment_take && mdl_index == 4'(w)),
      .test_enable (scan_en),
      .gclk        (shadow_clock[w])
    );

    logic [31:0] word;

    always_ff @(posedge shadow_clock[w] or negedge rst_n) begin
      if (!rst_n) begin
        word <= 32'd0;
      end else begin
        word <= mdl_data;
      end
    end

    assign shadow_word[w] = word;
  end

  // active segment increments
  logic        activate;
  logic        active_clock;
  logic        active_present;
  logic [31:0] active_du0;
  logic [31:0] active_dv0;
  logic [31:0] active_ddu;
  logic [31:0] active_ddv;
  logic [15:0] active_last;

  bbr_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (activate),
    .test_enable (scan_en),
    .gclk        (active_clock)
  );

  always_ff @(posedge active_clock or negedge rst_n) begin
    if (!rst_n) begin
      active_du0  <= 32'd0;
      active_dv0  <= 32'd0;
      active_ddu  <= 32'd0;
      active_ddv  <= 32'd0;
      active_last <= 16'd0;
    end else begin
      active_du0  <= shadow_word[4];
      active_dv0  <= shadow_word[5];
      active_ddu  <= shadow_word[6];
      active_ddv  <= shadow_word[7];
      active_last <= shadow_word[8][31:16];
    end
  end

  // below 1/3 line per line an offset step up can move the lowest line needed
  // two lines below that of the last line planned before it, so the writer
  // keeps two lines below the next line rather than one (0x0055_5556: dv0 at
  // most 0x0055_5555, the largest value below 1/3)
  assign slow_descent = (active_present && $signed(active_dv0) < 32'sh0055_5556) ||
                        (shadow_present && $signed(shadow_word[5]) < 32'sh0055_5556);

  // line state
  logic [15:0]        line_number;
  logic signed [47:0] u0;
  logic signed [47:0] v0;
  logic signed [39:0] du;
  logic signed [39:0] dv;
  logic signed [15:0] target_u;
  logic signed [15:0] target_v;
  logic signed [15:0] applied_v;
  logic               gen_active;
  logic [9:0]         pixel_count;
  logic               commit;
  logic               switch_taken;

  // next line plan; every add is split so that none is wider than 25 bits
  logic [3:0]         plan_stage;
  logic               plan_request;
  logic               plan_switch;
  logic signed [47:0] next_u0;
  logic signed [47:0] next_v0;
  logic signed [39:0] next_du;
  logic signed [39:0] next_dv;
  logic               carry_u0;
  logic               carry_v0;
  logic               carry_du;
  logic               carry_dv;
  logic signed [15:0] next_au;
  logic signed [15:0] next_av;
  logic signed [8:0]  step_v;
  logic signed [47:0] next_us;
  logic signed [47:0] next_vs;
  logic [49:0]        span;
  logic               carry_span;
  logic               carry_ve;
  logic signed [17:0] ve_floor;
  logic [13:0]        first_u_low;
  logic               first_u_carry_low;
  logic               first_u_carry_low_next;
  logic [12:0]        first_u_mid;
  logic               first_u_carry_mid;
  logic [13:0]        first_v_low;
  logic               first_v_carry_low;
  logic               first_v_carry_low_next;
  logic [12:0]        first_v_mid;
  logic               first_v_carry_mid;
  logic signed [20:0] lead_u;
  logic signed [20:0] lead_v;
  logic signed [15:0] lead_last_row;
  logic               second_u_carry;
  logic               second_v_carry;
  logic               lead_change;
  logic               lead_second;

  logic [15:0]        next_line;
  logic               shadow_starts;
  logic               covered;
  logic [47:0]        step_u0;
  logic [47:0]        step_v0;
  logic [39:0]        step_du;
  logic [39:0]        step_dv;
  logic signed [16:0] offset_gap;
  logic [49:0]        dv_wide;
  logic [49:0]        dv_scaled;
  logic [49:0]        vs_wide;
  logic [25:0]        ve_low_sum;
  logic [24:0]        ve_high_sum;
  logic signed [17:0] vs_floor;
  logic               ve_lower;
  logic signed [17:0] low_line;
  logic signed [17:0] high_line;

  assign next_line     = line_number + 16'd1;
  assign shadow_starts = shadow_present && shadow_word[8][15:0] == next_line;
  assign covered       = shadow_starts || (active_present && line_number != active_last);

  // per-line increments in units of 2^-32
  assign step_u0 = {{8{active_du0[31]}}, active_du0, 8'd0};
  assign step_v0 = {{8{active_dv0[31]}}, active_dv0, 8'd0};
  assign step_du = {{8{active_ddu[31]}}, active_ddu};
  assign step_dv = {{8{active_ddv[31]}}, active_ddv};

  // the vertical offset moves by at most half a line per line
  assign offset_gap = {target_v[15], target_v} - {applied_v[15], applied_v};

  // ve = vs + 1023 * dv
  assign dv_wide   = {{10{next_dv[39]}}, next_dv};
  assign dv_scaled = {dv_wide[39:0], 10'd0};
  assign vs_wide   = {{2{next_vs[47]}}, next_vs};

  // source lines needed, from the integer parts of vs and ve
  assign ve_low_sum  = {1'b0, vs_wide[24:0]} + {1'b0, span[24:0]};
  assign ve_high_sum = vs_wide[49:25] + span[49:25] + {24'd0, carry_ve};
  assign vs_floor    = {{2{next_vs[47]}}, next_vs[47:32]};
  assign ve_lower  = ve_floor < vs_floor;
  assign low_line  = (ve_lower ? ve_floor : vs_floor) - 18'sd1;
  assign high_line = (ve_lower ? vs_floor : ve_floor) + 18'sd2;

  // pixel 1, then pixel 2, of the planned line against the pixel before it, as
  // in the pixel decode below; a lead taken for a pixel that turns out to
  // refill is left unused
  logic signed [17:0] lead_column;
  logic [7:0]         lead_column_word;
  logic signed [15:0] lead_row;
  logic signed [16:0] lead_row_start;
  logic               lead_up;
  logic               lead_down;
  logic               lead_enters;
  logic signed [16:0] lead_line;

  assign lead_column      = {{2{lead_u[20]}}, lead_u[20:5]} - 18'sd1;
  assign lead_column_word = lead_column < 18'sd0 ? 8'd0 : (lead_column > 18'sd1023 ? 8'd255 : lead_column[9:2]);
  assign lead_row         = lead_v[20:5];
  assign lead_row_start   = {lead_row[15], lead_row} - 17'sd1;
  assign lead_up          = lead_row == lead_last_row + 16'sd1;
  assign lead_down        = lead_row == lead_last_row - 16'sd1;
  assign lead_enters      = (lead_up && lead_row >= -16'sd1) || (lead_down && !lead_row_start[16]);
  assign lead_line        = lead_up ? lead_row_start + 17'sd3 : lead_row_start;

  // carries from the middle parts of pixel 2
  logic [13:0] second_u_mid;
  logic [13:0] second_v_mid;

  assign second_u_mid = {1'b0, first_u_mid} + {1'b0, next_du[26:14]} + {13'd0, first_u_carry_low_next};
  assign second_v_mid = {1'b0, first_v_mid} + {1'b0, next_dv[26:14]} + {13'd0, first_v_carry_low_next};

  // the plan of an approved line is frozen from its line_go to its start
  assign plan_request = commit || (shadow_commit && !go_pending && !line_go);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_stage  <= 4'd0;
      next_valid  <= 1'b0;
      plan_switch <= 1'b0;
      next_u0     <= 48'sd0;
      next_v0     <= 48'sd0;
      next_du     <= 40'sd0;
      next_dv     <= 40'sd0;
      carry_u0    <= 1'b0;
      carry_v0    <= 1'b0;
      carry_du    <= 1'b0;
      carry_dv    <= 1'b0;
      next_au     <= 16'sd0;
      next_av     <= 16'sd0;
      step_v      <= 9'sd0;
      next_us     <= 48'sd0;
      next_vs     <= 48'sd0;
      span        <= 50'd0;
      carry_span  <= 1'b0;
      carry_ve    <= 1'b0;
      ve_floor    <= 18'sd0;
      first_u_low            <= 14'd0;
      first_u_carry_low      <= 1'b0;
      first_u_carry_low_next <= 1'b0;
      first_u_mid            <= 13'd0;
      first_u_carry_mid      <= 1'b0;
      first_v_low            <= 14'd0;
      first_v_carry_low      <= 1'b0;
      first_v_carry_low_next <= 1'b0;
      first_v_mid            <= 13'd0;
      first_v_carry_mid      <= 1'b0;
      next_low    <= 16'd0;
      next_high   <= 17'd0;
      lead_u      <= 21'sd0;
      lead_v      <= 21'sd0;
      lead_change <= 1'b0;
      lead_second <= 1'b0;
      lead_word   <= 8'd0;
      lead_half   <= 1'b0;
      lead_bank   <= 2'd0;
      lead_last_row  <= 16'sd0;
      second_u_carry <= 1'b0;
      second_v_carry <= 1'b0;
    end else if (stop) begin
      plan_stage <= 4'd0;
      next_valid <= 1'b0;
    end else if (plan_request) begin
      plan_stage <= 4'd1;
      next_valid <= 1'b0;
    end else begin
      case (plan_stage)
        // segment start values, or the low halves of one line step
        4'd1: begin
          if (covered) begin
            plan_stage  <= 4'd2;
            plan_switch <= shadow_starts;
            next_au     <= target_u;
            step_v      <= offset_gap > 17'sd128 ? 9'sd128 : (offset_gap < -17'sd128 ? -9'sd128 : offset_gap[8:0]);
            if (shadow_starts) begin
              next_u0 <= {shadow_word[0], 16'd0};
              next_v0 <= {shadow_word[1], 16'd0};
              next_du <= {shadow_word[2], 8'd0};
              next_dv <= {shadow_word[3], 8'd0};
            end else begin
              {carry_u0, next_u0[23:0]} <= {1'b0, u0[23:0]} + {1'b0, step_u0[23:0]};
              {carry_v0, next_v0[23:0]} <= {1'b0, v0[23:0]} + {1'b0, step_v0[23:0]};
              {carry_du, next_du[19:0]} <= {1'b0, du[19:0]} + {1'b0, step_du[19:0]};
              {carry_dv, next_dv[19:0]} <= {1'b0, dv[19:0]} + {1'b0, step_dv[19:0]};
            end
          end else begin
            plan_stage <= 4'd0;
          end
        end

        // high halves and the applied vertical offset
        4'd2: begin
          plan_stage <= 4'd3;
          next_av    <= applied_v + {{7{step_v[8]}}, step_v};
          if (!plan_switch) begin
            next_u0[47:24] <= u0[47:24] + step_u0[47:24] + {23'd0, carry_u0};
            next_v0[47:24] <= v0[47:24] + step_v0[47:24] + {23'd0, carry_v0};
            next_du[39:20] <= du[39:20] + step_du[39:20] + {19'd0, carry_du};
            next_dv[39:20] <= dv[39:20] + step_dv[39:20] + {19'd0, carry_dv};
          end
        end

        // start coordinates; the offsets have no bits below 2^24
        4'd3: begin
          plan_stage                 <= 4'd4;
          next_us                    <= {next_u0[47:24] + {{8{next_au[15]}}, next_au}, next_u0[23:0]};
          next_vs                    <= {next_v0[47:24] + {{8{next_av[15]}}, next_av}, next_v0[23:0]};
          {carry_span, span[24:0]}   <= {1'b0, dv_scaled[24:0]} + {1'b0, ~dv_wide[24:0]} + 26'd1;
        end

        4'd4: begin
          plan_stage               <= 4'd5;
          span[49:25]              <= dv_scaled[49:25] + ~dv_wide[49:25] + {24'd0, carry_span};
          carry_ve                 <= ve_low_sum[25];

          // low part of pixel 1
          {first_u_carry_low, first_u_low} <= {1'b0, next_us[13:0]} + {1'b0, next_du[13:0]};
          {first_v_carry_low, first_v_low} <= {1'b0, next_vs[13:0]} + {1'b0, next_dv[13:0]};
        end

        4'd5: begin
          plan_stage <= 4'd6;
          ve_floor   <= ve_high_sum[24:7];

          // middle part of pixel 1 and low part of pixel 2
          {first_u_carry_mid, first_u_mid}      <= {1'b0, next_us[26:14]} + {1'b0, next_du[26:14]} + {13'd0, first_u_carry_low};
          {first_u_carry_low_next, first_u_low} <= {1'b0, first_u_low} + {1'b0, next_du[13:0]};
          {first_v_carry_mid, first_v_mid}      <= {1'b0, next_vs[26:14]} + {1'b0, next_dv[26:14]} + {13'd0, first_v_carry_low};
          {first_v_carry_low_next, first_v_low} <= {1'b0, first_v_low} + {1'b0, next_dv[13:0]};
        end

        4'd6: begin
          plan_stage <= 4'd7;
          next_low   <= low_line < 18'sd0 ? 16'd0 : low_line[15:0];
          next_high  <= high_line < 18'sd0 ? 17'd0 : high_line[16:0];

          // coordinates of pixel 1
          lead_u         <= next_us[47:27] + {{8{next_du[39]}}, next_du[39:27]} + {20'd0, first_u_carry_mid};
          lead_v         <= next_vs[47:27] + {{8{next_dv[39]}}, next_dv[39:27]} + {20'd0, first_v_carry_mid};
          lead_last_row  <= next_vs[47:32];
          second_u_carry <= second_u_mid[13];
          second_v_carry <= second_v_mid[13];
        end

        // line change on pixel 1, decoded as the generator will
        4'd7: begin
          plan_stage  <= 4'd8;
          lead_change <= lead_enters;
          lead_second <= 1'b0;
          lead_word   <= lead_column_word;
          lead_half   <= !lead_line[16] && lead_line[2];
          lead_bank   <= lead_line[1:0];

          // coordinates of pixel 2
          lead_u        <= lead_u + {{8{next_du[39]}}, next_du[39:27]} + {20'd0, second_u_carry};
          lead_v        <= lead_v + {{8{next_dv[39]}}, next_dv[39:27]} + {20'd0, second_v_carry};
          lead_last_row <= lead_row;
        end

        // a change on pixel 2 is read ahead too, because after a word step on
        // pixel 1 its bank has no free cycle from the fill to pixel 2
        4'd8: begin
          plan_stage <= 4'd0;
          next_valid <= 1'b1;
          if (!lead_change) begin
            lead_change <= lead_enters;
            lead_second <= 1'b1;
            lead_word   <= lead_column_word;
            lead_half   <= !lead_line[16] && lead_line[2];
            lead_bank   <= lead_line[1:0];
          end
        end

        default: begin
          plan_stage <= 4'd0;
        end
      endcase
    end
  end

  // line_go, segment switch and offset target
  //
  // Every band starts a line START_WAIT cycles after its line_go is taken,
  // or after its own last pixel if that is later, so that all four start
  // together once each has raised line_ready from pixel READY_PIXEL on. The
  // last band to raise it reaches that pixel five cycles before go_pending
  // (line_ready, the top's ready and line_go registers, the partition's
  // input register, go_pending) and emits its last pixel in the cycle before
  // the start, which keeps the line period at 1,025 cycles at full rate.
  localparam int READY_AHEAD = 32;
  localparam int START_WAIT  = READY_AHEAD - 5;
  localparam logic [9:0] READY_PIXEL = 10'(1024 - READY_AHEAD);

  logic [4:0] go_wait;

  assign activate    = !stop && next_valid && plan_switch && !switch_taken && (line_go || go_pending);
  assign commit      = !stop && go_pending && next_valid && !gen_active && go_wait == 5'd0;
  assign line_ending = !gen_active || pixel_count >= READY_PIXEL;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      go_wait <= 5'd0;
    end else if (stop) begin
      go_wait <= 5'd0;
    end else if (line_go) begin
      go_wait <= 5'(START_WAIT);
    end else if (go_wait != 5'd0) begin
      go_wait <= go_wait - 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      go_pending     <= 1'b0;
      switch_taken   <= 1'b0;
      shadow_present <= 1'b0;
      active_present <= 1'b0;
      target_u       <= 16'sd0;
      target_v       <= 16'sd0;
    end else begin
      if (line_go) begin
        go_pending <= 1'b1;
      end else if (commit) begin
        go_pending <= 1'b0;
      end
      if (activate) begin
        switch_taken <= 1'b1;
      end else if (commit) begin
        switch_taken <= 1'b0;
      end
      if (shadow_commit) begin
        shadow_present <= 1'b1;
      end else if (activate) begin
        shadow_present <= 1'b0;
      end
      if (activate) begin
        active_present <= 1'b1;
      end
      if (line_go && ofs_valid && ofs_band == band_id) begin
        target_u <= ofs_u;
        target_v <= ofs_v;
      end
    end
  end

  // the fill and pixel 0 read every bank, so the first word of a line entered
  // on pixel 1 or 2 is read between line_go and the line start
  logic       lead_fetched;
  logic       lead_late;
  logic       lead_ahead;
  logic [1:0] lead_target;
  logic [1:0] lead_pixel;

  // a line_go in the last cycles of a line leaves the lead only the start
  // cycle, in which the previous line's last reads can hold its bank, so an
  // unread lead stays requested until its pixel is decoded, and only until
  // stage 7 of the next plan overwrites its address
  assign lead_target  = lead_second ? 2'd2 : 2'd1;
  assign lead_ahead   = !gen_active || pixel_count < {8'd0, lead_target};
  assign lead_request = !stop && lead_change && ((go_pending && next_valid) || (lead_late && lead_ahead));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_fetched <= 1'b0;
      lead_late    <= 1'b0;
      lead_pixel   <= 2'd0;
    end else if (stop) begin
      lead_fetched <= 1'b0;
      lead_late    <= 1'b0;
      lead_pixel   <= 2'd0;
    end else begin
      if (commit) begin
        lead_fetched <= 1'b0;
        lead_late    <= lead_change && !(lead_fetched || lead_taken);
        lead_pixel   <= (lead_fetched || lead_taken) ? lead_target : 2'd0;
      end else if (lead_late) begin
        if (lead_taken) begin
          lead_late  <= 1'b0;
          lead_pixel <= lead_target;
        end else if (!lead_ahead || plan_stage == 4'd7) begin
          lead_late <= 1'b0;
        end
      end else if (lead_taken) begin
        lead_fetched <= 1'b1;
      end
    end
  end

  // line start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_number <= 16'hffff;
      u0          <= 48'sd0;
      v0          <= 48'sd0;
      du          <= 40'sd0;
      dv          <= 40'sd0;
      applied_v   <= 16'sd0;
    end else if (commit) begin
      line_number <= next_line;
      u0          <= next_u0;
      v0          <= next_v0;
      du          <= next_du;
      dv          <= next_dv;
      applied_v   <= next_av;
    end
  end

  assign gen_start = commit;
  assign gen_low   = next_low;

  // pixel stepping in three parts: bits [13:0] run two pixels ahead, bits
  // [26:14] one pixel ahead, and bits [47:27] belong to the pixel being
  // decoded, each part taking the carry of the part below one cycle late
  logic signed [20:0] u_high;
  logic [12:0]        u_mid;
  logic [13:0]        u_low;
  logic               u_carry_mid;
  logic               u_carry_low;
  logic signed [20:0] v_high;
  logic [12:0]        v_mid;
  logic [13:0]        v_low;
  logic               v_carry_mid;
  logic               v_carry_low;
  logic               emit;
  logic [7:0]         last_word;
  logic signed [15:0] last_row;
  logic signed [15:0] row;

  assign pixel_valid = gen_active;
  assign emit        = gen_active && pixel_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gen_active  <= 1'b0;
      u_high      <= 21'sd0;
      u_mid       <= 13'd0;
      u_low       <= 14'd0;
      u_carry_mid <= 1'b0;
      u_carry_low <= 1'b0;
      v_high      <= 21'sd0;
      v_mid       <= 13'd0;
      v_low       <= 14'd0;
      v_carry_mid <= 1'b0;
      v_carry_low <= 1'b0;
      pixel_count <= 10'd0;
      last_word   <= 8'd0;
      last_row    <= 16'sd0;
    end else if (stop) begin
      gen_active <= 1'b0;
    end else if (commit) begin
      gen_active  <= 1'b1;
      u_high      <= next_us[47:27];
      u_mid       <= first_u_mid;
      u_low       <= first_u_low;
      u_carry_mid <= first_u_carry_mid;
      u_carry_low <= first_u_carry_low_next;
      v_high      <= next_vs[47:27];
      v_mid       <= first_v_mid;
      v_low       <= first_v_low;
      v_carry_mid <= first_v_carry_mid;
      v_carry_low <= first_v_carry_low_next;
      pixel_count <= 10'd0;
    end else if (emit) begin
      gen_active                 <= pixel_count != 10'd1023;
      u_high                     <= u_high + {{8{du[39]}}, du[39:27]} + {20'd0, u_carry_mid};
      {u_carry_mid, u_mid}       <= {1'b0, u_mid} + {1'b0, du[26:14]} + {13'd0, u_carry_low};
      {u_carry_low, u_low}       <= {1'b0, u_low} + {1'b0, du[13:0]};
      v_high                     <= v_high + {{8{dv[39]}}, dv[39:27]} + {20'd0, v_carry_mid};
      {v_carry_mid, v_mid}       <= {1'b0, v_mid} + {1'b0, dv[26:14]} + {13'd0, v_carry_low};
      {v_carry_low, v_low}       <= {1'b0, v_low} + {1'b0, dv[13:0]};
      pixel_count                <= pixel_count + 10'd1;
      last_word                  <= pixel_word;
      last_row                   <= row;
    end
  end

  // pixel decode: columns
  logic signed [15:0] column_int;
  logic signed [17:0] column_start;
  logic [9:0]         column_tap [4];

  assign column_int    = u_high[20:5];
  assign column_start  = {{2{column_int[15]}}, column_int} - 18'sd1;
  assign pixel_phase_u = u_high[4:0];

  for (genvar t = 0; t < 4; t++) begin : g_column
    logic signed [17:0] column;

    assign column        = column_start + 18'(t);
    assign column_tap[t] = column < 18'sd0 ? 10'd0 : (column > 18'sd1023 ? 10'd1023 : column[9:0]);

    // offset of the tap within the two window words
    assign pixel_column[3*t +: 3] = column_tap[t][2:0] - {pixel_word[0], 2'b00};
  end

  assign pixel_word = column_tap[0][9:2];

  // pixel decode: lines
  logic signed [16:0] row_start;

  assign row           = v_high[20:5];
  assign row_start     = {row[15], row} - 17'sd1;
  assign pixel_phase_v = v_high[4:0];

  for (genvar b = 0; b < 4; b++) begin : g_bank_line
    logic signed [16:0] bank_line;

    // the one tap line that falls in bank b
    assign bank_line     = row_start + {15'd0, 2'(b) - row_start[1:0]};
    assign pixel_used[b] = !bank_line[16] || b == 0;
    assign pixel_half[b] = !bank_line[16] && bank_line[2];
  end

  for (genvar t = 0; t < 4; t++) begin : g_tap_bank
    logic signed [16:0] tap_line;

    assign tap_line               = row_start + 17'(t);
    assign pixel_bank[2*t +: 2]   = tap_line[16] ? 2'd0 : tap_line[1:0];
  end

  // pixel decode: window moves against the previous pixel
  logic same_word;
  logic next_word;
  logic same_row;
  logic row_up;
  logic row_down;
  logic enters_up;
  logic enters_down;

  assign same_word   = pixel_word == last_word;
  assign next_word   = {1'b0, pixel_word} == {1'b0, last_word} + 9'd1;
  assign same_row    = row == last_row;
  assign row_up      = row == last_row + 16'sd1;
  assign row_down    = row == last_row - 16'sd1;
  assign enters_up   = row_up && row >= -16'sd1;
  assign enters_down = row_down && !row_start[16];

  assign pixel_first       = pixel_count == 10'd0;
  assign pixel_last        = pixel_count == 10'd1023;
  assign pixel_lead        = lead_pixel != 2'd0 && pixel_count == {8'd0, lead_pixel};
  assign pixel_refill      = pixel_first || !(same_word || next_word) || !(same_row || row_up || row_down);
  assign pixel_advance     = !pixel_refill && next_word;
  assign pixel_change      = !pixel_refill && (enters_up || enters_down);
  assign pixel_change_bank = row_up ? row_start[1:0] + 2'd3 : row_start[1:0];

endmodule
