module bbr_window (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stop,
  input  logic         pixel_valid,
  output logic         pixel_ready,
  input  logic [7:0]   pixel_word,
  input  logic [11:0]  pixel_column,
  input  logic [3:0]   pixel_half,
  input  logic [3:0]   pixel_used,
  input  logic [7:0]   pixel_bank,
  input  logic [4:0]   pixel_phase_u,
  input  logic [4:0]   pixel_phase_v,
  input  logic         pixel_advance,
  input  logic         pixel_change,
  input  logic [1:0]   pixel_change_bank,
  input  logic         pixel_refill,
  input  logic         pixel_first,
  input  logic         pixel_last,
  input  logic         pixel_lead,
  input  logic         lead_request,
  input  logic [7:0]   lead_word,
  input  logic         lead_half,
  input  logic [1:0]   lead_bank,
  output logic         lead_taken,
  input  logic         credit,
  output logic         issue,
  output logic         issue_start,
  output logic         issue_end,
  output logic [3:0]   read_enable,
  output logic [35:0]  read_addr,
  input  logic [255:0] capture,
  output logic         out_valid,
  output logic [255:0] out_pixels,
  output logic [47:0]  out_coef,
  output logic [4:0]   out_phase_u
);

  typedef struct packed {
    logic [7:0]  word;
    logic [11:0] column;
    logic [3:0]  half;
    logic [3:0]  used;
    logic [7:0]  bank;
    logic [4:0]  phase_u;
    logic [4:0]  phase_v;
    logic        advance;
    logic        change;
    logic [1:0]  change_bank;
    logic        refill;
    logic        first;
    logic        last;
    logic        lead;
  } pixel_t;

  typedef struct packed {
    logic        pixel;
    logic        fill;
    logic        spare;
    logic [1:0]  spare_bank;
    logic        shift;
    logic        lead;
    logic [1:0]  lead_bank;
    logic        change;
    logic        from_lead;
    logic [1:0]  change_bank;
    logic [11:0] column;
    logic [7:0]  bank;
    logic [4:0]  phase_u;
    logic [4:0]  phase_v;
  } stage_t;

  typedef struct packed {
    logic        pixel;
    logic        fill;
    logic        shift;
    logic        entering;
    logic        from_lead;
    logic [11:0] column;
  } select_t;

  // pixel queue, entry 0 issues next and entries 1 and 2 are the look-ahead
  pixel_t     entry [4];
  logic [2:0] count;
  pixel_t     incoming;
  logic       push;
  logic [2:0] count_kept;

  assign incoming = '{
    word:        pixel_word,
    column:      pixel_column,
    half:        pixel_half,
    used:        pixel_used,
    bank:        pixel_bank,
    phase_u:     pixel_phase_u,
    phase_v:     pixel_phase_v,
    advance:     pixel_advance,
    change:      pixel_change,
    change_bank: pixel_change_bank,
    refill:      pixel_refill,
    first:       pixel_first,
    last:        pixel_last,
    lead:        pixel_lead
  };

  assign pixel_ready = count != 3'd4;
  assign push        = pixel_valid && pixel_ready;
  assign count_kept  = count - {2'b00, issue};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 3'd0;
    end else if (stop) begin
      count <= 3'd0;
    end else begin
      count <= count_kept + {2'b00, push};
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_entry
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry[i] <= '0;
      end else if (push && count_kept == 3'(i)) begin
        entry[i] <= incoming;
      end else if (issue && i < 3) begin
        entry[i] <= entry[(i + 1) % 4];
      end
    end
  end

  // issue slots: a fill loads the first word of every bank before a refill
  // pixel, a prefetch-only slot loads an entering line when no pixel slot had
  // its bank free, and a pixel slot reads what the pixel itself needs
  pixel_t     head;
  pixel_t     near;
  pixel_t     far;
  logic       head_valid;
  logic       near_valid;
  logic       far_valid;
  logic       fill_done;
  logic       spare_pending;
  logic       slot_fill;
  logic       slot_prefetch;
  logic       wait_ahead;
  logic       head_shift;
  logic [3:0] pixel_read;
  logic       head_spare;
  logic       near_spare;
  logic       far_spare;
  logic       spare_free;
  logic       early_near;
  logic       early_far;
  logic       prefetch;
  logic [7:0] prefetch_word;
  logic [3:0] prefetch_half;
  logic [1:0] prefetch_bank;
  logic [7:0] read_word;

  assign head       = entry[0];
  assign near       = entry[1];
  assign far        = entry[2];
  assign head_valid = count > 3'd0;
  assign near_valid = count > 3'd1;
  assign far_valid  = count > 3'd2;

  // a refill pixel waits until the look-ahead is full again, so that the
  // entering line of a change two pixels later can still be fetched early
  assign slot_fill     = !stop && head_valid && head.refill && !fill_done;
  assign slot_prefetch = !stop && head_valid && head_spare && !spare_pending;
  assign wait_ahead    = head.refill && !far_valid && pixel_valid;
  assign issue         = !stop && head_valid && !slot_fill && !slot_prefetch && !wait_ahead && credit;
  assign issue_start   = slot_fill && head.first;
  assign issue_end     = issue && head.last;

  assign head_shift = head.advance || head.refill;
  assign read_word  = head.word == 8'd255 ? 8'd255 : head.word + 8'd1;

  for (genvar b = 0; b < 4; b++) begin : g_pixel_read
    assign pixel_read[b] = issue && head.used[b] && (head_shift || (head.change && head.change_bank == 2'(b)));
  end

  // an entering line is fetched early into the spare word whenever its bank is
  // free, unless its first word was read ahead of the line start
  assign head_spare = head.change && !head.lead;
  assign near_spare = near.change && !near.lead;
  assign far_spare  = far.change && !far.lead;
  assign spare_free = !spare_pending || head_spare;
  assign early_near = issue && near_valid && near_spare && spare_free && !pixel_read[near.change_bank];
  assign early_far  = issue && !early_near && far_valid && far_spare && !(near_valid && near_spare) && spare_free && !pixel_read[far.change_bank];
  assign prefetch   = slot_prefetch || early_near || early_far;

  always_comb begin
    if (slot_prefetch) begin
      prefetch_word = head.word;
      prefetch_half = head.half;
      prefetch_bank = head.change_bank;
    end else if (early_near) begin
      prefetch_word = near.word;
      prefetch_half = near.half;
      prefetch_bank = near.change_bank;
    end else begin
      prefetch_word = far.word;
      prefetch_half = far.half;
      prefetch_bank = far.change_bank;
    end
  end

  // the next line's lead word takes any cycle in which its bank is idle
  logic       lead_owned;
  logic [3:0] lead_read;

  for (genvar b = 0; b < 4; b++) begin : g_read
    logic prefetch_read;
    logic fill_read;

    assign prefetch_read  = prefetch && prefetch_bank == 2'(b);
    assign fill_read      = slot_fill && head.used[b];
    assign lead_read[b]   = lead_request && !lead_owned && !stop && lead_bank == 2'(b) && !pixel_read[b] && !fill_read && !prefetch_read;
    assign read_enable[b] = pixel_read[b] || fill_read || prefetch_read || lead_read[b];

    always_comb begin
      if (prefetch_read) begin
        read_addr[9*b +: 9] = {prefetch_half[b], prefetch_word};
      end else if (lead_read[b]) begin
        read_addr[9*b +: 9] = {lead_half, lead_word};
      end else if (slot_fill) begin
        read_addr[9*b +: 9] = {head.half[b], head.word};
      end else begin
        read_addr[9*b +: 9] = {head.half[b], read_word};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_done     <= 1'b0;
      spare_pending <= 1'b0;
    end else if (stop) begin
      fill_done     <= 1'b0;
      spare_pending <= 1'b0;
    end else begin
      if (slot_fill) begin
        fill_done <= 1'b1;
      end else if (issue) begin
        fill_done <= 1'b0;
      end
      if (prefetch) begin
        spare_pending <= 1'b1;
      end else if (issue && head_spare) begin
        spare_pending <= 1'b0;
      end
    end
  end

  assign lead_taken = |lead_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_owned <= 1'b0;
    end else if (stop) begin
      lead_owned <= 1'b0;
    end else if (lead_taken) begin
      lead_owned <= 1'b1;
    end else if (issue && head.lead) begin
      lead_owned <= 1'b0;
    end
  end

  // control follows the reads through address, macro read and capture
  stage_t stage [3];
  stage_t launched;

  assign launched = '{
    pixel:       issue,
    fill:        slot_fill,
    spare:       prefetch,
    spare_bank:  prefetch_bank,
    shift:       head_shift,
    lead:        lead_taken,
    lead_bank:   lead_bank,
    change:      head.change,
    from_lead:   head.lead,
    change_bank: head.change_bank,
    column:      head.column,
    bank:        head.bank,
    phase_u:     head.phase_u,
    phase_v:     head.phase_v
  };

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage[0] <= '0;
      stage[1] <= '0;
      stage[2] <= '0;
    end else if (stop) begin
      stage[0] <= '0;
      stage[1] <= '0;
      stage[2] <= '0;
    end else begin
      stage[0] <= launched;
      stage[1] <= stage[0];
      stage[2] <= stage[1];
    end
  end

  // window words: two per bank and the spare word of an entering line
  stage_t      current;
  logic [63:0] window_low [4];
  logic [63:0] window_high [4];
  logic [63:0] spare;
  logic [63:0] lead_spare;
  logic [63:0] low_word [4];
  logic [63:0] high_word [4];
  logic [63:0] picked [4];

  assign current = stage[2];

  for (genvar b = 0; b < 4; b++) begin : g_select
    select_t     control;
    logic [63:0] fetched;

    // the select fields of stage[2], one copy per bank so that each drives a quarter of the word multiplexers, and
    // keep stops synthesis from merging the copies
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        control <= '0;
      end else if (stop) begin
        control <= '0;
      end else begin
        control <= '{
          pixel:     stage[1].pixel,
          fill:      stage[1].fill,
          shift:     stage[1].shift,
          entering:  stage[1].change && stage[1].change_bank == 2'(b),
          from_lead: stage[1].from_lead,
          column:    stage[1].column
        };
      end
    end

    assign fetched = capture[64*b +: 64];

    always_comb begin
      if (control.entering) begin
        low_word[b] = control.from_lead ? lead_spare : spare;
      end else if (control.shift) begin
        low_word[b] = window_high[b];
      end else begin
        low_word[b] = window_low[b];
      end
      high_word[b] = (control.entering || control.shift) ? fetched : window_high[b];
    end

    // four columns out of the eight held for this bank
    for (genvar j = 0; j < 4; j++) begin : g_column
      logic [2:0]  position;
      logic [63:0] half_word;

      assign position                = control.column[3*j +: 3];
      assign half_word               = position[2] ? high_word[b] : low_word[b];
      assign picked[b][16*j +: 16]   = half_word[16*position[1:0] +: 16];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        window_low[b]  <= 64'd0;
        window_high[b] <= 64'd0;
      end else if (control.pixel) begin
        window_low[b]  <= low_word[b];
        window_high[b] <= high_word[b];
      end else if (control.fill) begin
        window_high[b] <= fetched;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare <= 64'd0;
    end else if (current.spare) begin
      spare <= capture[64*current.spare_bank +: 64];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_spare <= 64'd0;
    end else if (current.lead) begin
      lead_spare <= capture[64*current.lead_bank +: 64];
    end
  end

  // tap line t comes from its bank
  logic signed [11:0] coef [4];

  bbr_coef_rom u_coef_vertical (
    .phase (current.phase_v),
    .tap0  (coef[0]),
    .tap1  (coef[1]),
    .tap2  (coef[2]),
    .tap3  (coef[3])
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      out_pixels  <= 256'd0;
      out_coef    <= 48'd0;
      out_phase_u <= 5'd0;
    end else begin
      out_valid   <= current.pixel && !stop;
      out_phase_u <= current.phase_u;
      out_coef    <= {coef[3], coef[2], coef[1], coef[0]};
      for (int t = 0; t < 4; t++) begin
        out_pixels[64*t +: 64] <= picked[current.bank[2*t +: 2]];
      end
    end
  end

endmodule
