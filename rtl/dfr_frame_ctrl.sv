// Frame controller.
// At each decoded header we classify the code, answer the SOF detector with the frame length or
// a loss, and load the frame info. The symbol stream is held back by 72 cycles, exactly the
// decoder latency, so the class is known when the first symbol after the header reaches the
// tagging stage. There, slot and pilot counters tag every symbol as header, data or pilot.
module dfr_frame_ctrl
  import dfr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             sd_valid,
  input  logic [SYM_W-1:0] sd_i,
  input  logic [SYM_W-1:0] sd_q,
  input  logic             sd_hdr_start,

  input  logic             dec_valid,
  input  logic [4:0]       dec_modcod,
  input  logic             dec_short,
  input  logic             dec_pilots,
  input  logic             dec_weak,

  input  logic [7:0]       cfg_gain,

  output logic             trk_next_valid,
  output logic [15:0]      trk_next,
  output logic             trk_lost,

  output logic             fc_valid,
  output logic [SYM_W-1:0] fc_i,
  output logic [SYM_W-1:0] fc_q,
  output logic [1:0]       fc_tag,
  output logic             fc_first,
  output logic             fc_last,
  output frame_info_t      fc_info,

  output logic             in_frame,
  output logic             ev_dummy,
  output logic             ev_unsupported,
  output logic             ev_weak
);

  localparam int HOLD = 72;

  localparam logic [1:0] TAG_IDLE   = 2'd0;
  localparam logic [1:0] TAG_HEADER = 2'd1;
  localparam logic [1:0] TAG_DATA   = 2'd2;
  localparam logic [1:0] TAG_PILOT  = 2'd3;

  localparam logic [8:0] DUMMY_SLOTS = 9'd36;
  localparam logic [15:0] DUMMY_LENGTH = 16'd3330;

  typedef enum logic [2:0] {
    IDLE   = 3'd0,
    HEADER = 3'd1,
    DATA   = 3'd2,
    PILOT  = 3'd3,
    SKIP   = 3'd4
  } state_t;

  // Classification
  logic        class_weak;
  logic        class_unsupported;
  logic        class_dummy;
  logic        class_supported;
  logic [1:0]  modulation;
  logic [8:0]  slots;
  logic [12:0] words;
  logic [15:0] length;

  always_comb begin
    class_weak        = dec_weak;
    class_unsupported = !dec_weak && (dec_modcod >= 5'd29);
    class_dummy       = !dec_weak && (dec_modcod == 5'd0);
    class_supported   = !dec_weak && !class_unsupported && !class_dummy;

    if (dec_modcod <= 5'd11) begin
      modulation = 2'd0;
    end else if (dec_modcod <= 5'd17) begin
      modulation = 2'd1;
    end else if (dec_modcod <= 5'd23) begin
      modulation = 2'd2;
    end else begin
      modulation = 2'd3;
    end

    case ({modulation, dec_short})
      3'b000:  slots = 9'd360;
      3'b001:  slots = 9'd90;
      3'b010:  slots = 9'd240;
      3'b011:  slots = 9'd60;
      3'b100:  slots = 9'd180;
      3'b101:  slots = 9'd45;
      3'b110:  slots = 9'd144;
      default: slots = 9'd36;
    endcase

    case ({modulation, dec_short})
      3'b000:  words = 13'd6480;
      3'b001:  words = 13'd1620;
      3'b010:  words = 13'd4320;
      3'b011:  words = 13'd1080;
      3'b100:  words = 13'd3240;
      3'b101:  words = 13'd810;
      3'b110:  words = 13'd2592;
      default: words = 13'd648;
    endcase

    // Header, slots and pilot blocks of floor((S-1)/16) x 36 symbols
    case ({modulation, dec_short, dec_pilots})
      4'b0000: length = 16'd32490;
      4'b0001: length = 16'd33282;
      4'b0010: length = 16'd8190;
      4'b0011: length = 16'd8370;
      4'b0100: length = 16'd21690;
      4'b0101: length = 16'd22194;
      4'b0110: length = 16'd5490;
      4'b0111: length = 16'd5598;
      4'b1000: length = 16'd16290;
      4'b1001: length = 16'd16686;
      4'b1010: length = 16'd4140;
      4'b1011: length = 16'd4212;
      4'b1100: length = 16'd13050;
      4'b1101: length = 16'd13338;
      4'b1110: length = 16'd3330;
      default: length = 16'd3402;
    endcase
    if (class_dummy) begin
      slots  = DUMMY_SLOTS;
      length = DUMMY_LENGTH;
    end
  end

  // Header acceptance
  // The decoder takes a header start only when idle, and we mirror that rule so that every
  // dec_valid is matched to its own header. A header that finds a frame still in progress at
  // the input is decoded but ignored.
  logic decode_pending;
  logic ignored;
  logic header_taken;
  logic accept;
  logic busy;
  logic frame_end;
  logic verdict;

  logic [15:0] position;
  logic [15:0] last_position;
  logic [7:0]  gain_pending;

  always_comb begin
    header_taken = sd_valid && sd_hdr_start && (!decode_pending || dec_valid);
    accept       = header_taken && !busy;
    verdict      = dec_valid && !ignored;
    frame_end    = busy && sd_valid && (position == last_position);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_pending <= 1'b0;
      ignored        <= 1'b0;
      busy           <= 1'b0;
    end else begin
      if (dec_valid) begin
        decode_pending <= 1'b0;
        ignored        <= 1'b0;
      end
      if (header_taken) begin
        decode_pending <= 1'b1;
        ignored        <= busy;
      end

      if (accept) begin
        busy <= 1'b1;
      end else if (frame_end || (verdict && !class_supported && !class_dummy)) begin
        busy <= 1'b0;
      end
    end
  end

  // Input position
  logic position_clk;

  dfr_clock_gate u_cg_position (
    .clk     (clk),
    .enable  (accept || (busy && sd_valid)),
    .scan_en (scan_en),
    .gclk    (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (accept) begin
      position <= 16'd1;
    end else begin
      position <= position + 16'd1;
    end
  end

  logic gain_clk;

  dfr_clock_gate u_cg_gain (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (gain_clk)
  );

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_pending <= '0;
    end else begin
      gain_pending <= cfg_gain;
    end
  end

  // Verdict
  logic length_load;
  logic length_clk;

  assign length_load = verdict && (class_supported || class_dummy);

  dfr_clock_gate u_cg_length (
    .clk     (clk),
    .enable  (length_load),
    .scan_en (scan_en),
    .gclk    (length_clk)
  );

  always_ff @(posedge length_clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_next      <= '0;
      last_position <= '0;
    end else begin
      trk_next      <= length;
      last_position <= length - 16'd27;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_next_valid <= 1'b0;
      trk_lost       <= 1'b0;
      ev_dummy       <= 1'b0;
      ev_unsupported <= 1'b0;
      ev_weak        <= 1'b0;
    end else begin
      trk_next_valid <= length_load;
      trk_lost       <= dec_valid && (ignored || class_weak || class_unsupported);
      ev_dummy       <= verdict && class_dummy;
      ev_unsupported <= verdict && class_unsupported;
      ev_weak        <= verdict && class_weak;
    end
  end

  // Frame info
  logic [4:0]  info_modcod;
  logic        info_short;
  logic        info_pilots;
  logic [12:0] info_words;
  logic [7:0]  info_sequence;
  logic [7:0]  info_gain;
  logic [7:0]  sequence_count;
  logic        info_clk;

  dfr_clock_gate u_cg_info (
    .clk     (clk),
    .enable  (verdict && class_supported),
    .scan_en (scan_en),
    .gclk    (info_clk)
  );

  always_ff @(posedge info_clk or negedge rst_n) begin
    if (!rst_n) begin
      info_modcod    <= '0;
      info_short     <= 1'b0;
      info_pilots    <= 1'b0;
      info_words     <= '0;
      info_sequence  <= '0;
      info_gain      <= '0;
      sequence_count <= '0;
    end else begin
      info_modcod    <= dec_modcod;
      info_short     <= dec_short;
      info_pilots    <= dec_pilots;
      info_words     <= words;
      info_sequence  <= sequence_count;
      info_gain      <= gain_pending;
      sequence_count <= sequence_count + 8'd1;
    end
  end

  always_comb begin
    fc_info             = '0;
    fc_info.modcod      = info_modcod;
    fc_info.short_frame = info_short;
    fc_info.pilots      = info_pilots;
    fc_info.words       = info_words;
    fc_info.seq         = info_sequence;
    fc_info.gain        = info_gain;
  end

  // Holdback
  // The one-bit stages are packed vectors, so that bit k is stage k under every reader.
  logic [HOLD-1:0]  hold_valid;
  logic [HOLD-1:0]  hold_header;
  logic [SYM_W-1:0] hold_i      [HOLD];
  logic [SYM_W-1:0] hold_q      [HOLD];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < HOLD; k++) begin
        hold_valid[k]  <= 1'b0;
        hold_header[k] <= 1'b0;
        hold_i[k]      <= '0;
        hold_q[k]      <= '0;
      end
    end else begin
      hold_valid[0]  <= sd_valid;
      hold_header[0] <= accept;
      hold_i[0]      <= sd_i;
      hold_q[0]      <= sd_q;
      for (int k = 1; k < HOLD; k++) begin
        hold_valid[k]  <= hold_valid[k-1];
        hold_header[k] <= hold_header[k-1];
        hold_i[k]      <= hold_i[k-1];
        hold_q[k]      <= hold_q[k-1];
      end
    end
  end

  // Tagging
  logic       tag_valid;
  logic       tag_header;
  state_t     state;
  state_t     state_next;
  logic [6:0] run;
  logic [6:0] run_next;
  logic [8:0] slot;
  logic [8:0] slot_next;
  logic [3:0] group;
  logic [3:0] group_next;
  logic [8:0] frame_slots;
  logic       frame_pilots;
  logic       header_end;
  logic       slot_end;
  logic       last_slot;
  logic [1:0] tag;
  logic       first;
  logic       last;

  always_comb begin
    tag_valid  = hold_valid[HOLD-1];
    tag_header = hold_header[HOLD-1];

    state_next = state;
    run_next   = run;
    slot_next  = slot;
    group_next = group;
    tag        = TAG_IDLE;
    first      = 1'b0;
    last       = 1'b0;
    header_end = 1'b0;
    slot_end   = (run == 7'd89);
    last_slot  = slot_end && (slot + 9'd1 == frame_slots);

    if (tag_valid) begin
      run_next = run + 7'd1;
      if (tag_header) begin
        tag        = TAG_HEADER;
        state_next = HEADER;
        run_next   = 7'd1;
      end else begin
        case (state)
          HEADER: begin
            tag = TAG_HEADER;
            if (run == 7'd63) begin
              header_end = 1'b1;
              run_next   = '0;
              slot_next  = '0;
              group_next = '0;
              if (class_supported) begin
                state_next = DATA;
              end else if (class_dummy) begin
                state_next = SKIP;
              end else begin
                state_next = IDLE;
              end
            end
          end
          DATA, SKIP: begin
            tag   = (state == DATA) ? TAG_DATA : TAG_IDLE;
            first = (state == DATA) && (run == '0) && (slot == '0);
            last  = (state == DATA) && last_slot;
            if (slot_end) begin
              run_next   = '0;
              slot_next  = slot + 9'd1;
              group_next = group + 4'd1;
              if (last_slot) begin
                state_next = IDLE;
              end else if (frame_pilots && group == 4'd15) begin
                state_next = PILOT;
              end
            end
          end
          PILOT: begin
            tag = TAG_PILOT;
            if (run == 7'd35) begin
              run_next   = '0;
              state_next = DATA;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= IDLE;
      run      <= '0;
      slot     <= '0;
      group    <= '0;
      fc_valid <= 1'b0;
      fc_i     <= '0;
      fc_q     <= '0;
      fc_tag   <= TAG_IDLE;
      fc_first <= 1'b0;
      fc_last  <= 1'b0;
    end else begin
      state    <= state_next;
      run      <= run_next;
      slot     <= slot_next;
      group    <= group_next;
      fc_valid <= tag_valid;
      fc_i     <= hold_i[HOLD-1];
      fc_q     <= hold_q[HOLD-1];
      fc_tag   <= tag;
      fc_first <= first;
      fc_last  <= last;
    end
  end

  // Frame shape for the tagging stage, taken from the decoder at the end of the header
  logic shape_clk;

  dfr_clock_gate u_cg_shape (
    .clk     (clk),
    .enable  (header_end),
    .scan_en (scan_en),
    .gclk    (shape_clk)
  );

  always_ff @(posedge shape_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_slots  <= '0;
      frame_pilots <= 1'b0;
    end else begin
      frame_slots  <= slots;
      frame_pilots <= dec_pilots && class_supported;
    end
  end

  // Frame in progress, kept up through the cycle in which the last tagged symbol is on fc_*
  logic frame_tail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_tail <= 1'b0;
    end else begin
      frame_tail <= (state != IDLE) && (state_next == IDLE);
    end
  end

  assign in_frame = busy || (state != IDLE) || frame_tail;

  // The holdback equals the decoder latency, so the last header symbol meets its dec_valid
  header_end_meets_decode : assert property (@(posedge clk)
    header_end |-> dec_valid && !ignored);

endmodule
