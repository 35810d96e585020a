// Reference model of the deframer: frame construction, carrier partition and top rules
package dfr_model_pkg;

  import dfr_pkg::*;

  // Physical layer constants
  localparam int HDR_SYMBOLS   = 90;
  localparam int SOF_SYMBOLS   = 26;
  localparam int PLSC_SYMBOLS  = 64;
  localparam int SLOT_SYMBOLS  = 90;
  localparam int PILOT_SYMBOLS = 36;
  localparam int PILOT_PERIOD  = 16;
  localparam int DUMMY_SLOTS   = 36;
  localparam int WORDS_PER_SLOT = 18;

  localparam logic [25:0] SOF_BITS      = 26'h18D2E82;
  localparam logic [63:0] PLSC_SCRAMBLE = 64'h719D83C953422DFA;
  localparam logic [17:0] GOLD_X_INIT   = 18'h00001;
  localparam logic [17:0] GOLD_Y_INIT   = 18'h3FFFF;
  localparam int          GOLD_B_OFFSET = 131072;

  // Carrier register reset values
  localparam logic [15:0] SOF_THRESH_RESET  = 16'h10A0;
  localparam logic [7:0]  PLSC_THRESH_RESET = 8'h90;
  localparam logic [7:0]  GAIN_RESET        = 8'h40;
  localparam logic [17:0] SEED_A_RESET      = 18'h00001;
  localparam logic [17:0] SEED_B_RESET      = 18'h01008;

  // Stimulus variants
  typedef struct packed {
    bit          plsc_override;
    bit [6:0]    plsc_code;
    int          sof_flips;
    bit [25:0]   sof_flip_mask;
    bit          sof_ramp;
    int          plsc_flips;
    int unsigned flip_seed;
    int          noise_amp;
    int unsigned noise_seed;
  } dfr_frame_opts_t;

  function automatic dfr_frame_opts_t dfr_default_opts();
    dfr_frame_opts_t opts;
    opts = '0;
    return opts;
  endfunction

  // Integer PRNG
  function automatic int unsigned dfr_xorshift(inout int unsigned state);
    if (state == 0)
      state = 32'h9E3779B9;
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int dfr_rand_range(inout int unsigned state, input int low, input int high);
    int unsigned value;
    value = dfr_xorshift(state);
    return low + int'(value % (high - low + 1));
  endfunction

  function automatic int dfr_round(input real value);
    if (value >= 0.0)
      return int'($floor(value + 0.5));
    return -int'($floor(-value + 0.5));
  endfunction

  function automatic byte dfr_clip8(input int value);
    if (value > 127)
      return 8'sd127;
    if (value < -128)
      return -8'sd128;
    return byte'(value);
  endfunction

  // Frame sizes
  function automatic int dfr_modcod_slots(input int modcod, input bit short_frame);
    int normal_slots;
    if (modcod == 0)
      return DUMMY_SLOTS;
    if (modcod <= 11)
      normal_slots = 360;
    else if (modcod <= 17)
      normal_slots = 240;
    else if (modcod <= 23)
      normal_slots = 180;
    else if (modcod <= 28)
      normal_slots = 144;
    else
      return 0;
    return short_frame ? normal_slots / 4 : normal_slots;
  endfunction

  function automatic int dfr_pilot_blocks(input int modcod, input bit short_frame, input bit pilots);
    int slots;
    slots = dfr_modcod_slots(modcod, short_frame);
    if (!pilots || modcod == 0 || slots == 0)
      return 0;
    return (slots - 1) / PILOT_PERIOD;
  endfunction

  function automatic int dfr_frame_symbols(int modcod, bit short_frame, bit pilots);
    return HDR_SYMBOLS + SLOT_SYMBOLS * dfr_modcod_slots(modcod, short_frame)
           + PILOT_SYMBOLS * dfr_pilot_blocks(modcod, short_frame, pilots);
  endfunction

  // Pilots do not change the word count.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic int dfr_frame_words(int modcod, bit short_frame, bit pilots);
    if (modcod < 1 || modcod > 28)
      return 0;
    return WORDS_PER_SLOT * dfr_modcod_slots(modcod, short_frame);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Bits per symbol of a MODCOD (0 for dummy and reserved)
  function automatic int dfr_modcod_bits(input int modcod);
    if (modcod >= 1 && modcod <= 11)
      return 2;
    if (modcod >= 12 && modcod <= 17)
      return 3;
    if (modcod >= 18 && modcod <= 23)
      return 4;
    if (modcod >= 24 && modcod <= 28)
      return 5;
    return 0;
  endfunction

  // Gold sequence
  function automatic logic [17:0] dfr_gold_x_step(input logic [17:0] x);
    return {x[0] ^ x[7], x[17:1]};
  endfunction

  function automatic logic [17:0] dfr_gold_y_step(input logic [17:0] y);
    return {y[0] ^ y[5] ^ y[7] ^ y[10], y[17:1]};
  endfunction

  function automatic void dfr_gold_seeds(input int unsigned n, output bit [17:0] seed_a,
                                         output bit [17:0] seed_b);
    logic [17:0] x;
    x = GOLD_X_INIT;
    for (int unsigned k = 0; k < n; k++)
      x = dfr_gold_x_step(x);
    seed_a = x;
    for (int k = 0; k < GOLD_B_OFFSET; k++)
      x = dfr_gold_x_step(x);
    seed_b = x;
  endfunction

  function automatic logic [17:0] dfr_gold_y_b_init();
    logic [17:0] y;
    y = GOLD_Y_INIT;
    for (int k = 0; k < GOLD_B_OFFSET; k++)
      y = dfr_gold_y_step(y);
    return y;
  endfunction

  // Rotation by j^r
  function automatic void dfr_rotate(input int r, input int i_in, input int q_in, output int i_out,
                                     output int q_out);
    case (r & 3)
      0: begin i_out = i_in;  q_out = q_in;  end
      1: begin i_out = -q_in; q_out = i_in;  end
      2: begin i_out = -i_in; q_out = -q_in; end
      default: begin i_out = q_in;  q_out = -i_in; end
    endcase
  endfunction

  // Signalling field
  function automatic logic [6:0] dfr_pls_code(input int modcod, input bit short_frame, input bit pilots);
    logic [4:0] field;
    field = 5'(modcod);
    return {field, short_frame, pilots};
  endfunction

  // Bit 63 is sent first.
  function automatic logic [63:0] dfr_plsc_bits(input logic [6:0] code);
    logic [63:0] bits;
    logic        c;
    for (int k = 0; k < 32; k++) begin
      logic [4:0] position;
      position = 5'(k);
      c = (code[6] & position[0]) ^ (code[5] & position[1]) ^ (code[4] & position[2])
          ^ (code[3] & position[3]) ^ (code[2] & position[4]) ^ code[1];
      bits[63 - 2 * k] = c;
      bits[62 - 2 * k] = c ^ code[0];
    end
    return bits ^ PLSC_SCRAMBLE;
  endfunction

  // Header bit y at position k (0..89), before pi/2-BPSK mapping
  function automatic bit dfr_header_bit(input logic [63:0] plsc, input int k);
    if (k < SOF_SYMBOLS)
      return SOF_BITS[SOF_SYMBOLS - 1 - k];
    return plsc[63 - (k - SOF_SYMBOLS)];
  endfunction

  // Constellation of a MODCOD as integer points of outer radius amplitude
  function automatic void dfr_constellation(input int modcod, input int amplitude, output int points_i[$],
                                            output int points_q[$]);
    real pi;
    real ring1;
    real ring2;
    real ring3;
    int  bits;
    pi = 3.14159265358979;
    points_i = {};
    points_q = {};
    bits = dfr_modcod_bits(modcod);
    if (bits == 2) begin
      for (int k = 0; k < 4; k++) begin
        points_i.push_back(dfr_round(amplitude * $cos(pi / 4 + k * pi / 2)));
        points_q.push_back(dfr_round(amplitude * $sin(pi / 4 + k * pi / 2)));
      end
    end else if (bits == 3) begin
      for (int k = 0; k < 8; k++) begin
        points_i.push_back(dfr_round(amplitude * $cos(k * pi / 4)));
        points_q.push_back(dfr_round(amplitude * $sin(k * pi / 4)));
      end
    end else if (bits == 4) begin
      case (modcod)
        18: ring2 = 3.15;
        19: ring2 = 2.85;
        20: ring2 = 2.75;
        21: ring2 = 2.70;
        22: ring2 = 2.60;
        default: ring2 = 2.57;
      endcase
      ring1 = 1.0 / ring2;
      for (int k = 0; k < 4; k++) begin
        points_i.push_back(dfr_round(amplitude * ring1 * $cos(pi / 4 + k * pi / 2)));
        points_q.push_back(dfr_round(amplitude * ring1 * $sin(pi / 4 + k * pi / 2)));
      end
      for (int k = 0; k < 12; k++) begin
        points_i.push_back(dfr_round(amplitude * $cos(pi / 12 + k * pi / 6)));
        points_q.push_back(dfr_round(amplitude * $sin(pi / 12 + k * pi / 6)));
      end
    end else if (bits == 5) begin
      case (modcod)
        24: begin ring2 = 2.84; ring3 = 5.27; end
        25: begin ring2 = 2.72; ring3 = 4.87; end
        26: begin ring2 = 2.64; ring3 = 4.64; end
        27: begin ring2 = 2.54; ring3 = 4.33; end
        default: begin ring2 = 2.53; ring3 = 4.30; end
      endcase
      ring1 = 1.0 / ring3;
      ring2 = ring2 / ring3;
      for (int k = 0; k < 4; k++) begin
        points_i.push_back(dfr_round(amplitude * ring1 * $cos(pi / 4 + k * pi / 2)));
        points_q.push_back(dfr_round(amplitude * ring1 * $sin(pi / 4 + k * pi / 2)));
      end
      for (int k = 0; k < 12; k++) begin
        points_i.push_back(dfr_round(amplitude * ring2 * $cos(pi / 12 + k * pi / 6)));
        points_q.push_back(dfr_round(amplitude * ring2 * $sin(pi / 12 + k * pi / 6)));
      end
      for (int k = 0; k < 16; k++) begin
        points_i.push_back(dfr_round(amplitude * $cos(k * pi / 8)));
        points_q.push_back(dfr_round(amplitude * $sin(k * pi / 8)));
      end
    end
  endfunction

  // Frame construction
  function automatic void dfr_build_frame_opts(input int modcod, input bit short_frame, input bit pilots,
                                               input int amplitude, input bit [17:0] seed_a,
                                               input bit [17:0] seed_b, input int unsigned data_seed,
                                               input dfr_frame_opts_t opts, output byte sym_i[$],
                                               output byte sym_q[$]);
    int          level;
    int          values_i[$];
    int          values_q[$];
    int          points_i[$];
    int          points_q[$];
    logic [6:0]  code;
    logic [63:0] plsc;
    int          blocks;
    int          total;
    int unsigned data_state;
    int unsigned flip_state;
    int unsigned noise_state;
    logic [17:0] x_a;
    logic [17:0] x_b;
    logic [17:0] y_a;
    logic [17:0] y_b;
    int          sign;
    int          pick;
    int          rot;
    int          i_out;
    int          q_out;
    int          half;
    int          noise;

    level = dfr_round(amplitude / $sqrt(2.0));
    blocks = dfr_pilot_blocks(modcod, short_frame, pilots);
    total = dfr_frame_symbols(modcod, short_frame, pilots);
    code = opts.plsc_override ? opts.plsc_code : dfr_pls_code(modcod, short_frame, pilots);
    plsc = dfr_plsc_bits(code);

    // Header
    for (int k = 0; k < HDR_SYMBOLS; k++) begin
      sign = dfr_header_bit(plsc, k) ? -1 : 1;
      values_i.push_back((k % 2 == 0) ? sign * level : -sign * level);
      values_q.push_back(sign * level);
    end

    // Corrupted header symbols
    flip_state = opts.flip_seed;
    for (int n = 0; n < opts.sof_flips; n++) begin
      pick = dfr_rand_range(flip_state, 0, SOF_SYMBOLS - 1);
      values_i[pick] = -values_i[pick];
      values_q[pick] = -values_q[pick];
    end
    for (int k = 0; k < SOF_SYMBOLS; k++) begin
      if (opts.sof_flip_mask[k]) begin
        values_i[k] = -values_i[k];
        values_q[k] = -values_q[k];
      end
    end

    // SOF symbol k turned a further k quarter turns
    if (opts.sof_ramp) begin
      for (int k = 0; k < SOF_SYMBOLS; k++) begin
        for (int turn = 0; turn < k % 4; turn++) begin
          int turned;
          turned = values_i[k];
          values_i[k] = -values_q[k];
          values_q[k] = turned;
        end
      end
    end
    for (int n = 0; n < opts.plsc_flips; n++) begin
      pick = SOF_SYMBOLS + dfr_rand_range(flip_state, 0, PLSC_SYMBOLS - 1);
      values_i[pick] = -values_i[pick];
      values_q[pick] = -values_q[pick];
    end

    // Body, scrambled from the first symbol after the header
    dfr_constellation(modcod, amplitude, points_i, points_q);
    data_state = data_seed;
    x_a = seed_a;
    x_b = seed_b;
    y_a = GOLD_Y_INIT;
    y_b = dfr_gold_y_b_init();
    for (int k = HDR_SYMBOLS; k < total; k++) begin
      int body;
      int in_period;
      int i_point;
      int q_point;
      body = k - HDR_SYMBOLS;
      in_period = (blocks > 0) ? body % (PILOT_PERIOD * SLOT_SYMBOLS + PILOT_SYMBOLS) : body;
      if (blocks > 0 && in_period >= PILOT_PERIOD * SLOT_SYMBOLS
          && body < (PILOT_PERIOD * SLOT_SYMBOLS + PILOT_SYMBOLS) * blocks) begin
        i_point = level;
        q_point = level;
      end else if (points_i.size() == 0) begin
        i_point = level;
        q_point = level;
      end else begin
        pick = int'(dfr_xorshift(data_state) % points_i.size());
        i_point = points_i[pick];
        q_point = points_q[pick];
      end
      rot = int'({x_b[0] ^ y_b[0], x_a[0] ^ y_a[0]});
      dfr_rotate(rot, i_point, q_point, i_out, q_out);
      values_i.push_back(i_out);
      values_q.push_back(q_out);
      x_a = dfr_gold_x_step(x_a);
      x_b = dfr_gold_x_step(x_b);
      y_a = dfr_gold_y_step(y_a);
      y_b = dfr_gold_y_step(y_b);
    end

    // Noise and clipping
    sym_i = {};
    sym_q = {};
    noise_state = opts.noise_seed;
    half = opts.noise_amp / 2;
    foreach (values_i[k]) begin
      i_out = values_i[k];
      q_out = values_q[k];
      if (opts.noise_amp > 0) begin
        noise = 0;
        for (int n = 0; n < 4; n++)
          noise += dfr_rand_range(noise_state, -half, half);
        i_out += noise;
        noise = 0;
        for (int n = 0; n < 4; n++)
          noise += dfr_rand_range(noise_state, -half, half);
        q_out += noise;
      end
      sym_i.push_back(dfr_clip8(i_out));
      sym_q.push_back(dfr_clip8(q_out));
    end
  endfunction

  function automatic void dfr_build_frame(input int modcod, input bit short_frame, input bit pilots,
                                          input int amplitude, input bit [17:0] seed_a,
                                          input bit [17:0] seed_b, input int unsigned data_seed,
                                          output byte sym_i[$], output byte sym_q[$]);
    dfr_build_frame_opts(modcod, short_frame, pilots, amplitude, seed_a, seed_b, data_seed,
                         dfr_default_opts(), sym_i, sym_q);
  endfunction


  // Register map
  localparam logic [11:0] DFR_REG_ID           = 12'h000;
  localparam logic [11:0] DFR_REG_TOP_CTRL     = 12'h004;
  localparam logic [11:0] DFR_REG_QUEUE_STATUS = 12'h008;
  localparam logic [11:0] DFR_REG_PORT0_FRAMES = 12'h00C;
  localparam logic [11:0] DFR_REG_PORT1_FRAMES = 12'h010;
  localparam logic [11:0] DFR_REG_PORT2_FRAMES = 12'h014;
  localparam logic [11:0] DFR_REG_BIST_STATUS  = 12'h018;
  localparam logic [31:0] DFR_ID_VALUE         = 32'h1DF40001;

  localparam int DFR_CAR_CTRL         = 'h00;
  localparam int DFR_CAR_SOF_THRESH   = 'h01;
  localparam int DFR_CAR_PLSC_THRESH  = 'h02;
  localparam int DFR_CAR_GAIN         = 'h03;
  localparam int DFR_CAR_GOLD_SEED_A  = 'h04;
  localparam int DFR_CAR_GOLD_SEED_B  = 'h05;
  localparam int DFR_CAR_STATUS       = 'h08;
  localparam int DFR_CAR_LAST_FRAME   = 'h09;
  localparam int DFR_CAR_FRAMES_OK    = 'h0A;
  localparam int DFR_CAR_DUMMY_FRAMES = 'h0B;
  localparam int DFR_CAR_UNSUPPORTED  = 'h0C;
  localparam int DFR_CAR_WEAK_HEADER  = 'h0D;
  localparam int DFR_CAR_DROP_NOSLOT  = 'h0E;
  localparam int DFR_CAR_DROP_QUEUE   = 'h0F;
  localparam int DFR_CAR_DROP_BIST    = 'h10;
  localparam int DFR_CAR_LOCK_LOST    = 'h11;
  localparam int DFR_CAR_LAST_SIZE    = 'h12;

  function automatic logic [11:0] dfr_carrier_address(input int carrier, input int index);
    return 12'(32'h100 + 32'h100 * carrier + 4 * index);
  endfunction

  // LAST_FRAME and LAST_SIZE as read over the bus
  function automatic logic [31:0] dfr_last_frame_value(input frame_info_t info);
    return {info.snr, info.seq, 1'b0, info.pilots, info.short_frame, info.modcod};
  endfunction

  function automatic logic [31:0] dfr_last_size_value(input frame_info_t info);
    return {8'b0, info.gain, 3'b0, info.words};
  endfunction

  // TAP
  localparam logic [3:0]  DFR_IR_IDCODE       = 4'h1;
  localparam logic [3:0]  DFR_IR_SCAN_CFG     = 4'h2;
  localparam logic [3:0]  DFR_IR_MBIST_RUN    = 4'h3;
  localparam logic [3:0]  DFR_IR_MBIST_STATUS = 4'h4;
  localparam logic [3:0]  DFR_IR_BYPASS       = 4'hF;
  localparam logic [3:0]  DFR_IR_CAPTURE      = 4'b0001;
  localparam logic [31:0] DFR_IDCODE          = 32'h1DF40001;
  localparam int          DFR_MBIST_STATUS_BITS = 24;

  // Memory BIST
  localparam int DFR_BIST_WORDS          = 2048;
  localparam int DFR_BIST_OPERATIONS     = 22 * DFR_BIST_WORDS;
  localparam int DFR_BIST_QUIESCE_IDLE   = 16;
  localparam int DFR_BIST_RESULT_LATENCY = 5;

  // Cycles with running = 1, quiesce cycles Q (16 with an idle core) and result latency L
  function automatic int dfr_mbist_cycles(input int quiesce = DFR_BIST_QUIESCE_IDLE,
                                          input int latency = DFR_BIST_RESULT_LATENCY);
    return quiesce + DFR_BIST_OPERATIONS + 7 + latency;
  endfunction

  // Operation number k (0 to 45055) of the test phase, issued in cycle Q + 2 + k
  function automatic void dfr_mbist_op(input int k, output bit write, output logic [1:0] pattern,
                                       output bit invert, output int address);
    int n;
    int element_op;
    n = DFR_BIST_WORDS;
    if (k >= 20 * n) begin
      pattern = PAT_ADDRESS;
      invert = 1'b0;
      write = k < 21 * n;
      address = (k - 20 * n) % n;
      return;
    end
    pattern = (k >= 10 * n) ? PAT_CHECKER : PAT_SOLID;
    element_op = k % (10 * n);
    if (element_op < n) begin
      write = 1'b1;
      invert = 1'b0;
      address = element_op;
    end else if (element_op < 9 * n) begin
      int element;
      int offset;
      int position;
      element = (element_op - n) / (2 * n);
      offset = (element_op - n) % (2 * n);
      position = offset / 2;
      write = offset % 2 == 1;
      // r0,w1 ; r1,w0 ; r0,w1 down ; r1,w0 down
      invert = (element % 2 == 0) ? write : !write;
      address = (element < 2) ? position : n - 1 - position;
    end else begin
      write = 1'b0;
      invert = 1'b0;
      address = element_op - 9 * n;
    end
  endfunction

  // BIST_STATUS [23:0]; MBIST_STATUS captures the same bits
  function automatic logic [31:0] dfr_bist_status(input bit done, input bit pass, input bit running,
                                                  input int macro, input int address, input int bit_index);
    logic [31:0] value;
    value = '0;
    value[0] = done;
    value[2] = running;
    if (done) begin
      value[1] = pass;
      value[6:3] = 4'(macro);
      value[17:7] = 11'(address);
      value[23:18] = 6'(bit_index);
    end
    return value;
  endfunction

  // Descriptor queue accept rule
  function automatic bit dfr_queue_accepts(input int held[4], input int depth, input int carrier);
    int total;
    int empty_others;
    total = 0;
    empty_others = 0;
    for (int c = 0; c < 4; c++) begin
      total += held[c];
      if (c != carrier && held[c] == 0)
        empty_others++;
    end
    return (depth - total) >= 1 && held[carrier] < depth - 3 && (depth - total - 1) >= empty_others;
  endfunction

  // Port sideband: carrier number in bits [1:0], the descriptor above
  function automatic logic [DESC_W-1:0] dfr_desc(input int carrier, input frame_info_t info);
    logic [1:0] number;
    number = 2'(carrier);
    return {info, number};
  endfunction

  function automatic frame_info_t dfr_info(input int modcod, input bit short_frame, input bit pilots,
                                           input int words, input int gain, input int snr, input int seq);
    frame_info_t info;
    info.modcod = 5'(modcod);
    info.short_frame = short_frame;
    info.pilots = pilots;
    info.words = WCOUNT_W'(words);
    info.gain = 8'(gain);
    info.snr = 16'(snr);
    info.seq = 8'(seq);
    return info;
  endfunction

  // BIST data patterns
  function automatic bit dfr_bist_bit(input logic [1:0] pattern, input bit invert, input int address,
                                      input int bit_index);
    logic [10:0] a;
    bit          value;
    a = 11'(address);
    case (pattern)
      PAT_CHECKER: value = bit'(bit_index % 2) ^ a[0];
      PAT_ADDRESS: value = a[bit_index % 11] ^ bit'((bit_index / 11) % 2);
      default: value = 1'b0;
    endcase
    return value ^ invert;
  endfunction

  function automatic logic [63:0] dfr_bist_word(input logic [1:0] pattern, input bit invert,
                                                input int address);
    logic [63:0] word;
    for (int j = 0; j < 64; j++)
      word[j] = dfr_bist_bit(pattern, invert, address, j);
    return word;
  endfunction


  // SNR estimate from the frame's accumulators (count, sum of e, sum of u, sum of f)
  function automatic longint dfr_isqrt(input longint value);
    longint root;
    longint bit_value;
    root = 0;
    bit_value = longint'(1) << 62;
    while (bit_value > value)
      bit_value = bit_value >> 2;
    while (bit_value != 0) begin
      if (value >= root + bit_value) begin
        value -= root + bit_value;
        root = (root >> 1) + bit_value;
      end else begin
        root = root >> 1;
      end
      bit_value = bit_value >> 2;
    end
    return root;
  endfunction

  function automatic logic [15:0] dfr_snr_ratio(input longint signal, input longint noise);
    if (signal == 0)
      return 16'h0000;
    if (noise <= 0 || signal / 256 >= noise)
      return 16'hFFFF;
    return 16'((256 * signal) / noise);
  endfunction

  function automatic logic [15:0] dfr_snr_value(input bit pilots, input longint count, input longint power,
                                                input longint sum, input longint fourth);
    longint magnitude;
    longint a;
    longint s4;
    longint p4;
    longint m2;
    longint m4;
    longint x;
    longint s;
    if (count == 0)
      return 16'h0000;
    if (pilots) begin
      magnitude = (sum < 0) ? -sum : sum;
      a = (128 * magnitude) / count;
      s4 = (a * a) >> 11;
      p4 = (16 * power) / count;
      return dfr_snr_ratio(s4, p4 - s4);
    end
    m2 = power / count;
    m4 = fourth / count;
    x = 2 * m2 * m2 - m4 * 16384;
    s = (x > 0) ? dfr_isqrt(x) : 0;
    return dfr_snr_ratio(s, m2 - s);
  endfunction

  // Six-bit output of the packer for one component
  function automatic logic [5:0] dfr_scale(input byte value, input logic [7:0] gain);
    int product;
    int rounded;
    product = int'(value) * int'(gain);
    rounded = (product >= 0) ? (product + 128) >>> 8 : (product + 127) >>> 8;
    if (rounded > 31)
      rounded = 31;
    if (rounded < -32)
      rounded = -32;
    return 6'(rounded);
  endfunction

  // Finished frame as the partition must deliver it

  // Stimulus entry points for the testbench. The simulator inlines package functions at every
  // call site, so the bench calls these class methods, which are compiled once.
  class dfr_stimulus;
    static function void frame(input int modcod, input bit short_frame, input bit pilots,
                               input int amplitude, input bit [17:0] seed_a, input bit [17:0] seed_b,
                               input int unsigned data_seed, input dfr_frame_opts_t opts,
                               output byte sym_i[$], output byte sym_q[$]);
      dfr_build_frame_opts(modcod, short_frame, pilots, amplitude, seed_a, seed_b, data_seed, opts,
                           sym_i, sym_q);
    endfunction

    static function void seeds(input int unsigned n, output bit [17:0] seed_a, output bit [17:0] seed_b);
      dfr_gold_seeds(n, seed_a, seed_b);
    endfunction
  endclass

  class dfr_expected_frame;
    frame_info_t info;
    logic [63:0] words[$];
    int unsigned first_symbol;
    int unsigned last_symbol;
  endclass

  // Frame known to the frame controller
  typedef enum int {
    FRAME_PENDING,
    FRAME_SUPPORTED,
    FRAME_DUMMY,
    FRAME_UNSUPPORTED,
    FRAME_WEAK
  } dfr_frame_class_e;

  class dfr_frame_record;
    dfr_frame_class_e  kind;
    int                body_symbols;
    int                blocks;
    frame_info_t       info;
    int unsigned       first_symbol;
    dfr_expected_frame expected;
  endclass

  // Working copy of the carrier configuration
  typedef struct packed {
    bit        enable;
    bit [15:0] sof_thresh;
    bit [7:0]  plsc_thresh;
    bit [7:0]  gain;
    bit [17:0] seed_a;
    bit [17:0] seed_b;
  } dfr_carrier_config_t;

  typedef enum int {
    DETECT_ACQ,
    DETECT_WAIT,
    DETECT_TRACK
  } dfr_detect_state_e;

  // Carrier partition, one call of push or idle per clock cycle
  class dfr_carrier_model;

    localparam int INPUT_RING = 8;
    localparam int HOLD_RING  = 128;
    localparam int HOLD_DELAY = 73;
    localparam int DECODE_DELAY = 72;
    localparam logic [17:0] Y_B_INIT = 18'h2FAA8;

    // Registers as written
    bit        enable;
    bit [15:0] sof_thresh;
    bit [7:0]  plsc_thresh;
    bit [7:0]  gain;
    bit [17:0] seed_a;
    bit [17:0] seed_b;

    // Event counts, not wrapped (the registers show bits [15:0])
    int unsigned cnt_frames;
    int unsigned cnt_dummy;
    int unsigned cnt_unsupported;
    int unsigned cnt_weak;
    int unsigned cnt_lock_lost;
    int unsigned cnt_sof;

    dfr_expected_frame done[$];

    // Descrambled pilots, kept only when record_pilots is set
    bit  record_pilots;
    byte pilot_i[$];
    byte pilot_q[$];

    longint      cycle;
    int unsigned symbol_count;

    protected dfr_carrier_config_t work;
    protected dfr_carrier_config_t work_prev;

    // SOF correlation
    protected int f_weight[26];
    protected int window_dr[25];
    protected int window_di[25];
    protected int window_mag[25];
    protected int window_head;
    protected int energy;
    protected int prev_i6;
    protected int prev_q6;

    // Carrier input register output, by cycle
    protected bit          in_valid[INPUT_RING];
    protected byte         in_i[INPUT_RING];
    protected byte         in_q[INPUT_RING];
    protected int          in_mag[INPUT_RING];
    protected int          in_energy[INPUT_RING];
    protected int unsigned in_index[INPUT_RING];

    // SOF detector
    protected dfr_detect_state_e detect_state;
    protected int unsigned       detect_count;
    protected int unsigned       detect_target;
    protected bit                detect_last;
    protected bit                hdr_mark_valid;
    protected int unsigned       hdr_mark;
    protected int unsigned       sof_first_symbol;

    // Verdict of the frame controller toward the detector
    protected bit verdict_next;
    protected bit verdict_lost;
    protected int verdict_length;

    // PLSC decoder
    protected bit     decode_busy;
    protected bit     decode_collect;
    protected bit     decode_accepted;
    protected int     decode_count;
    protected int     decode_x[64];
    protected longint decode_due;
    protected longint decode_g_due;
    protected int     decode_g;

    // Frame controller
    protected bit              input_frame;
    protected dfr_frame_record input_record;
    protected int              input_position;
    protected int              seq_count;
    protected bit              fc_open;
    protected bit              fc_close;

    // Holdback line between the detector output and the tagging stage
    protected bit              hold_valid[HOLD_RING];
    protected byte             hold_i[HOLD_RING];
    protected byte             hold_q[HOLD_RING];
    protected dfr_frame_record hold_record[HOLD_RING];
    protected int              hold_position[HOLD_RING];
    protected int unsigned     hold_index[HOLD_RING];

    // Descrambler
    protected logic [17:0] gold_xa;
    protected logic [17:0] gold_xb;
    protected logic [17:0] gold_ya;
    protected logic [17:0] gold_yb;

    // SNR accumulators
    protected int     acc_count;
    protected longint acc_power;
    protected longint acc_sum;
    protected longint acc_fourth;

    // Packer
    protected int                pack_count;
    protected logic [63:0]       pack_word;
    protected frame_info_t       ds_info;
    protected dfr_frame_record   ds_record;

    function new();
      for (int k = 1; k <= 25; k++) begin
        int b_now;
        int b_before;
        b_now = SOF_BITS[SOF_SYMBOLS - 1 - k] ? -1 : 1;
        b_before = SOF_BITS[SOF_SYMBOLS - k] ? -1 : 1;
        f_weight[k] = ((k % 2 == 1) ? 1 : -1) * b_now * b_before;
      end
      f_weight[0] = 0;
      reset();
    endfunction

    function void reset();
      enable = 1'b0;
      sof_thresh = SOF_THRESH_RESET;
      plsc_thresh = PLSC_THRESH_RESET;
      gain = GAIN_RESET;
      seed_a = SEED_A_RESET;
      seed_b = SEED_B_RESET;
      work = registers();
      work_prev = work;

      cnt_frames = 0;
      cnt_dummy = 0;
      cnt_unsupported = 0;
      cnt_weak = 0;
      cnt_lock_lost = 0;
      cnt_sof = 0;
      done = {};
      pilot_i = {};
      pilot_q = {};
      cycle = 0;
      symbol_count = 0;

      for (int k = 0; k < 25; k++) begin
        window_dr[k] = 0;
        window_di[k] = 0;
        window_mag[k] = 0;
      end
      window_head = 0;
      energy = 0;
      prev_i6 = 0;
      prev_q6 = 0;
      for (int k = 0; k < INPUT_RING; k++)
        in_valid[k] = 1'b0;

      detect_state = DETECT_ACQ;
      detect_count = 0;
      detect_target = 0;
      detect_last = 1'b0;
      hdr_mark_valid = 1'b0;
      verdict_next = 1'b0;
      verdict_lost = 1'b0;
      verdict_length = 0;

      decode_busy = 1'b0;
      decode_collect = 1'b0;
      decode_accepted = 1'b0;
      decode_count = 0;
      decode_due = -1;
      decode_g_due = -1;
      decode_g = 0;

      input_frame = 1'b0;
      input_record = null;
      input_position = 0;
      seq_count = 0;
      fc_open = 1'b0;
      fc_close = 1'b0;
      for (int k = 0; k < HOLD_RING; k++) begin
        hold_valid[k] = 1'b0;
        hold_record[k] = null;
      end

      gold_xa = '0;
      gold_xb = '0;
      gold_ya = '0;
      gold_yb = '0;
      acc_count = 0;
      acc_power = 0;
      acc_sum = 0;
      acc_fourth = 0;
      pack_count = 0;
      pack_word = '0;
      ds_info = '0;
      ds_record = null;
    endfunction

    function dfr_carrier_config_t registers();
      dfr_carrier_config_t value;
      value.enable = enable;
      value.sof_thresh = sof_thresh;
      value.plsc_thresh = plsc_thresh;
      value.gain = gain;
      value.seed_a = seed_a;
      value.seed_b = seed_b;
      return value;
    endfunction

    function void write_reg(int index, logic [31:0] value);
      case (index)
        'h00: enable = value[0];
        'h01: sof_thresh = value[15:0];
        'h02: plsc_thresh = value[7:0];
        'h03: gain = value[7:0];
        'h04: seed_a = value[17:0];
        'h05: seed_b = value[17:0];
        default: ;
      endcase
    endfunction

    function logic [31:0] read_reg(int index);
      case (index)
        'h00: return {31'b0, enable};
        'h01: return {16'b0, sof_thresh};
        'h02: return {24'b0, plsc_thresh};
        'h03: return {24'b0, gain};
        'h04: return {14'b0, seed_a};
        'h05: return {14'b0, seed_b};
        default: return '0;
      endcase
    endfunction

    function dfr_carrier_config_t working();
      return work;
    endfunction

    function bit tracking();
      return detect_state != DETECT_ACQ;
    endfunction

    function bit in_frame();
      return input_frame || fc_open;
    endfunction

    function void push(byte i, byte q);
      step(1'b1, i, q);
    endfunction

    function void idle();
      step(1'b0, 8'sd0, 8'sd0);
    endfunction

    // Six-bit reduction and window update of the SOF correlator
    protected function void correlate(byte i, byte q, output int magnitude, output int window_energy);
      int i6;
      int q6;
      int product_r;
      int product_i;
      int dr;
      int di;
      int cr;
      int ci;
      int position;
      i6 = clamp(int'(i) >>> 2, -31, 31);
      q6 = clamp(int'(q) >>> 2, -31, 31);
      product_r = i6 * prev_i6 + q6 * prev_q6;
      product_i = q6 * prev_i6 - i6 * prev_q6;
      dr = clamp(product_r >>> 4, -31, 31);
      di = clamp(product_i >>> 4, -31, 31);
      prev_i6 = i6;
      prev_q6 = q6;

      energy -= window_mag[window_head];
      window_dr[window_head] = dr;
      window_di[window_head] = di;
      window_mag[window_head] = approx_mag(dr, di);
      energy += window_mag[window_head];
      window_head = (window_head + 1) % 25;

      // Oldest product (weight k = 1) now sits at window_head
      cr = 0;
      ci = 0;
      position = window_head;
      for (int k = 1; k <= 25; k++) begin
        cr += f_weight[k] * window_dr[position];
        ci += f_weight[k] * window_di[position];
        position = (position == 24) ? 0 : position + 1;
      end
      magnitude = approx_mag(cr, ci);
      window_energy = energy;
    endfunction

    protected function int clamp(int value, int low, int high);
      if (value < low)
        return low;
      if (value > high)
        return high;
      return value;
    endfunction

    protected function int approx_mag(int x, int y);
      int ax;
      int ay;
      ax = (x < 0) ? -x : x;
      ay = (y < 0) ? -y : y;
      if (ax >= ay)
        return ax + (ay >>> 1);
      return ay + (ax >>> 1);
    endfunction

    protected function byte negate(byte value);
      if (value == -8'sd128)
        return 8'sd127;
      return -value;
    endfunction

    // One clock cycle; valid, i and q are the carrier input register output
    protected function void step(bit valid, byte i, byte q);
      int                  slot;
      int                  phase;
      bit                  sof_load;
      bit                  is_tracking;
      bit                  detect;
      bit                  lost;
      dfr_detect_state_e   next_state;
      bit                  sd_valid;
      byte                 sd_i;
      byte                 sd_q;
      bit                  sd_hdr_start;
      int unsigned         sd_index;
      bit                  frame_end;
      bit                  frame_at_start;
      bit                  header_taken;

      // Input register
      phase = int'(cycle % 1024);
      slot = phase % INPUT_RING;
      in_valid[slot] = valid;
      in_i[slot] = i;
      in_q[slot] = q;
      if (valid) begin
        correlate(i, q, in_mag[slot], in_energy[slot]);
        in_index[slot] = symbol_count;
        symbol_count++;
      end

      // Registered outputs of this cycle
      sof_load = detect_last;
      is_tracking = detect_state != DETECT_ACQ;

      // SOF test of the symbol that entered four cycles ago
      slot = (phase + INPUT_RING - 4) % INPUT_RING;
      detect = 1'b0;
      lost = 1'b0;
      next_state = detect_state;
      // The detector runs only while both the written and the working enable are set.
      if (!(work.enable && enable)) begin
        next_state = DETECT_ACQ;
      end else if (cycle >= 4 && in_valid[slot]) begin
        bit pass;
        pass = 256 * in_mag[slot] >= int'(work_prev.sof_thresh[7:0]) * in_energy[slot]
               && in_energy[slot] > 4 * int'(work_prev.sof_thresh[15:8]);
        detect_count++;
        case (detect_state)
          DETECT_ACQ: detect = pass;
          DETECT_TRACK: begin
            if (detect_count == detect_target) begin
              detect = pass;
              lost = !pass;
            end
          end
          default: ;
        endcase
        if (detect) begin
          cnt_sof++;
          next_state = DETECT_WAIT;
          detect_count = 0;
          hdr_mark_valid = 1'b1;
          hdr_mark = in_index[slot] + 1;
          sof_first_symbol = in_index[slot] - 25;
        end
        if (lost) begin
          next_state = DETECT_ACQ;
          cnt_lock_lost++;
        end
      end
      if (work.enable && enable) begin
        if (verdict_next && detect_state == DETECT_WAIT)
          begin
            detect_target = verdict_length;
            next_state = DETECT_TRACK;
          end
        if (verdict_lost && !detect)
          next_state = DETECT_ACQ;
      end
      verdict_next = 1'b0;
      verdict_lost = 1'b0;
      detect_state = next_state;
      detect_last = detect;

      // Detector output stream
      slot = (phase + INPUT_RING - 5) % INPUT_RING;
      sd_valid = cycle >= 5 && in_valid[slot];
      sd_i = in_i[slot];
      sd_q = in_q[slot];
      sd_index = in_index[slot];
      sd_hdr_start = sd_valid && hdr_mark_valid && sd_index == hdr_mark;
      if (sd_hdr_start)
        hdr_mark_valid = 1'b0;

      // Signalling threshold sample
      if (cycle == decode_g_due)
        decode_g = int'(work.plsc_thresh);

      // Decoder result and classification, on the controller state of this cycle
      frame_end = 1'b0;
      if (cycle == decode_due) begin
        decode_busy = 1'b0;
        classify(frame_end);
      end

      // PLSC decoder collection; a header is taken again from the result cycle on
      header_taken = sd_valid && sd_hdr_start && !decode_busy;
      if (sd_valid) begin
        if (header_taken) begin
          decode_busy = 1'b1;
          decode_collect = 1'b1;
          decode_count = 0;
          decode_accepted = !input_frame;
        end
        if (decode_collect) begin
          decode_x[decode_count] = soft_bit(decode_count, sd_i, sd_q);
          decode_count++;
          if (decode_count == PLSC_SYMBOLS) begin
            decode_collect = 1'b0;
            decode_due = cycle + longint'(DECODE_DELAY);
            decode_g_due = cycle + 2;
          end
        end
      end

      // Frame controller input side
      frame_at_start = input_frame;
      slot = phase % HOLD_RING;
      hold_valid[slot] = sd_valid;
      hold_i[slot] = sd_i;
      hold_q[slot] = sd_q;
      hold_record[slot] = null;
      hold_position[slot] = 0;
      hold_index[slot] = sd_index;
      if (sd_valid) begin
        if (header_taken && !input_frame) begin
          input_record = new();
          input_record.kind = FRAME_PENDING;
          input_record.first_symbol = sof_first_symbol;
          input_record.info = '0;
          input_record.info.gain = work.gain;
          input_position = 0;
          hold_record[slot] = input_record;
          input_frame = 1'b1;
        end else if (input_frame) begin
          input_position++;
          hold_record[slot] = input_record;
          hold_position[slot] = input_position;
          if ((input_record.kind == FRAME_SUPPORTED || input_record.kind == FRAME_DUMMY)
              && input_position == PLSC_SYMBOLS - 1 + input_record.body_symbols)
            frame_end = 1'b1;
        end
      end

      // Tagging stage and back end
      slot = (phase + HOLD_RING - HOLD_DELAY) % HOLD_RING;
      if (cycle >= longint'(HOLD_DELAY))
        back_end(hold_valid[slot], hold_i[slot], hold_q[slot], hold_record[slot], hold_position[slot],
                 hold_index[slot]);

      // Working copy load
      work_prev = work;
      if (sof_load || !work.enable || (!is_tracking && !(frame_at_start || fc_open)))
        work = registers();
      if (fc_close)
        fc_open = 1'b0;
      fc_close = 1'b0;

      if (frame_end)
        input_frame = 1'b0;

      cycle++;
    endfunction

    // Soft value of PLSC symbol k after derotation and descrambling
    protected function int soft_bit(int k, byte i, byte q);
      int s;
      int v;
      s = (k % 2 == 0) ? int'(i) + int'(q) : int'(q) - int'(i);
      v = clamp(s >>> 3, -15, 15);
      return PLSC_SCRAMBLE[63 - k] ? -v : v;
    endfunction

    // Tags, descrambling, SNR accumulation and packing of one symbol
    protected function void back_end(bit valid, byte i, byte q, dfr_frame_record record, int position,
                                     int unsigned index);
      int  tag;
      bit  first;
      bit  last;
      int  body;
      int  rotation;
      byte out_i;
      byte out_q;
      bit  used;
      int  power;
      int  sum;
      longint fourth;

      if (!valid)
        return;
      tag = 0;
      first = 1'b0;
      last = 1'b0;
      if (record != null) begin
        if (position < PLSC_SYMBOLS) begin
          tag = 1;
          if (position == 0)
            fc_open = 1'b1;
          if (position == PLSC_SYMBOLS - 1
              && (record.kind == FRAME_WEAK || record.kind == FRAME_UNSUPPORTED))
            fc_close = 1'b1;
        end else begin
          body = position - PLSC_SYMBOLS;
          if (record.kind == FRAME_SUPPORTED) begin
            tag = 2;
            if (body < record.blocks * (PILOT_PERIOD * SLOT_SYMBOLS + PILOT_SYMBOLS)
                && body % (PILOT_PERIOD * SLOT_SYMBOLS + PILOT_SYMBOLS) >= PILOT_PERIOD * SLOT_SYMBOLS)
              tag = 3;
            first = body == 0;
            last = body == record.body_symbols - 1;
          end
          if ((record.kind == FRAME_SUPPORTED || record.kind == FRAME_DUMMY)
              && body == record.body_symbols - 1)
            fc_close = 1'b1;
        end
      end
      if (tag < 2)
        return;

      // Descrambler
      if (first) begin
        gold_xa = work.seed_a;
        gold_xb = work.seed_b;
        gold_ya = GOLD_Y_INIT;
        gold_yb = Y_B_INIT;
        ds_info = record.info;
        ds_record = record;
        record.expected = new();
        record.expected.first_symbol = record.first_symbol;
      end
      rotation = int'({gold_xb[0] ^ gold_yb[0], gold_xa[0] ^ gold_ya[0]});
      gold_xa = dfr_gold_x_step(gold_xa);
      gold_xb = dfr_gold_x_step(gold_xb);
      gold_ya = dfr_gold_y_step(gold_ya);
      gold_yb = dfr_gold_y_step(gold_yb);
      case (rotation)
        0: begin out_i = i;         out_q = q;         end
        1: begin out_i = q;         out_q = negate(i); end
        2: begin out_i = negate(i); out_q = negate(q); end
        default: begin out_i = negate(q); out_q = i; end
      endcase
      if (tag == 3 && record_pilots) begin
        pilot_i.push_back(out_i);
        pilot_q.push_back(out_q);
      end

      // SNR accumulators
      used = ds_info.pilots ? (tag == 3) : (tag == 2);
      if (first) begin
        acc_count = 0;
        acc_power = 0;
        acc_sum = 0;
        acc_fourth = 0;
      end
      if (used) begin
        power = int'(out_i) * int'(out_i) + int'(out_q) * int'(out_q);
        sum = int'(out_i) + int'(out_q);
        fourth = (longint'(power) * longint'(power)) >>> 14;
        acc_count = (acc_count + 1) % (1 << 15);
        acc_power = (acc_power + longint'(power)) % (longint'(1) << 30);
        acc_sum = wrap_signed(acc_sum + longint'(sum), 19);
        acc_fourth = (acc_fourth + fourth) % (longint'(1) << 31);
      end

      // Packer
      if (tag == 2) begin
        if (first) begin
          pack_count = 0;
          pack_word = '0;
        end
        pack_word[12 * pack_count +: 6] = dfr_scale(out_i, ds_info.gain);
        pack_word[12 * pack_count + 6 +: 6] = dfr_scale(out_q, ds_info.gain);
        pack_count++;
        if (pack_count == SYM_PER_WORD) begin
          if (ds_record != null && ds_record.expected != null)
            ds_record.expected.words.push_back(pack_word);
          pack_count = 0;
          pack_word = '0;
        end
      end

      if (last && ds_record != null && ds_record.expected != null) begin
        ds_record.expected.info = ds_info;
        ds_record.expected.info.snr = snr_estimate(ds_info.pilots);
        ds_record.expected.last_symbol = index;
        done.push_back(ds_record.expected);
        cnt_frames++;
        ds_record.expected = null;
      end
    endfunction

    protected function longint wrap_signed(longint value, int width);
      longint span;
      span = longint'(1) << width;
      value = value % span;
      if (value < 0)
        value += span;
      if (value >= span / 2)
        value -= span;
      return value;
    endfunction

    protected function logic [15:0] snr_estimate(bit pilots);
      return dfr_snr_value(pilots, longint'(acc_count), acc_power, acc_sum, acc_fourth);
    endfunction

    protected function void classify(inout bit frame_end);
      int          transform;
      int          best;
      int          best_value;
      int          total;
      int          modcod;
      bit          short_frame;
      bit          pilots;
      bit          weak_header;
      logic [5:0]  winner;
      int          slots;

      best = 0;
      best_value = 0;
      total = 0;
      for (int k = 0; k < 64; k++)
        total += (decode_x[k] < 0) ? -decode_x[k] : decode_x[k];
      for (int a = 0; a < 64; a++) begin
        transform = 0;
        for (int k = 0; k < 64; k++)
          transform += ($countones(a & k) % 2 == 1) ? -decode_x[k] : decode_x[k];
        if (a == 0 || ((transform < 0) ? -transform : transform)
                      > ((best_value < 0) ? -best_value : best_value)) begin
          best = a;
          best_value = transform;
        end
      end
      winner = 6'(best);
      pilots = winner[0];
      modcod = int'({winner[1], winner[2], winner[3], winner[4], winner[5]});
      short_frame = best_value < 0;
      weak_header = 256 * ((best_value < 0) ? -best_value : best_value) < decode_g * total;

      if (!decode_accepted || !input_frame || input_record.kind != FRAME_PENDING) begin
        verdict_lost = 1'b1;
        return;
      end

      if (weak_header) begin
        input_record.kind = FRAME_WEAK;
        cnt_weak++;
        verdict_lost = 1'b1;
        frame_end = 1'b1;
      end else if (modcod >= 29) begin
        input_record.kind = FRAME_UNSUPPORTED;
        cnt_unsupported++;
        verdict_lost = 1'b1;
        frame_end = 1'b1;
      end else if (modcod == 0) begin
        input_record.kind = FRAME_DUMMY;
        input_record.body_symbols = DUMMY_SLOTS * SLOT_SYMBOLS;
        input_record.blocks = 0;
        cnt_dummy++;
        verdict_next = 1'b1;
        verdict_length = dfr_frame_symbols(0, 1'b0, 1'b0);
      end else begin
        slots = dfr_modcod_slots(modcod, short_frame);
        input_record.kind = FRAME_SUPPORTED;
        input_record.blocks = dfr_pilot_blocks(modcod, short_frame, pilots);
        input_record.body_symbols = SLOT_SYMBOLS * slots + PILOT_SYMBOLS * input_record.blocks;
        input_record.info.modcod = 5'(modcod);
        input_record.info.short_frame = short_frame;
        input_record.info.pilots = pilots;
        input_record.info.words = WCOUNT_W'(WORDS_PER_SLOT * slots);
        input_record.info.seq = 8'(seq_count);
        input_record.info.snr = '0;
        seq_count++;
        verdict_next = 1'b1;
        verdict_length = dfr_frame_symbols(modcod, short_frame, pilots);
      end
    endfunction

  endclass

endpackage
