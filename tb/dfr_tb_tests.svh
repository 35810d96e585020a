// Test sequences of dfr_tb, included in its body

  //------------------------------------------------------------------
  // Shared steps
  //------------------------------------------------------------------

  // Wait until a carrier is well inside the body of the frame being sent, so
  // a register write lands far from every start of frame
  task automatic wait_mid_frame(input int carrier, input int margin);
    int waited;
    waited = 0;
    while (!(streams[carrier].position > 200 && streams[carrier].left_in_frame() > margin)) begin
      @(posedge clk);
      waited++;
      if (waited > 200000) begin
        fail($sformatf("carrier %0d never reached the middle of a frame", carrier));
        return;
      end
    end
  endtask

  task automatic wait_delivered(input int carrier, input int count, input int limit);
    longint start;
    start = cycle;
    while (board.matched[carrier] < count) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("carrier %0d delivered %0d frames, expected %0d within %0d cycles", carrier,
                       board.matched[carrier], count, limit));
        return;
      end
    end
  endtask

  task automatic set_ready_all(input int mode, input int percent);
    u_sink0.set_ready(mode, percent);
    u_sink1.set_ready(mode, percent);
    u_sink2.set_ready(mode, percent);
  endtask

  task automatic set_ready(input int port, input int mode, input int percent);
    case (port)
      0: u_sink0.set_ready(mode, percent);
      1: u_sink1.set_ready(mode, percent);
      default: u_sink2.set_ready(mode, percent);
    endcase
  endtask

  task automatic set_gaps(input int percent);
    for (int c = 0; c < CARRIERS; c++)
      streams[c].gap_percent = percent;
  endtask

  task automatic finish_traffic(input bit expect_no_drops, input bit after_bist);
    wait_quiet(800, 400000);
    reconcile(expect_no_drops, after_bist);
  endtask

  // One BIST run through the TAP; the status is polled over AHB
  task automatic run_bist(input bit print_figure);
    logic [3:0] captured;
    logic [31:0] status;
    longint started;
    longint finished;
    realtime started_ns;
    realtime finished_ns;
    int polls;
    u_tap.shift_ir(IR_MBIST_RUN, captured);
    if (captured !== 4'b0001)
      fail($sformatf("IR captured %04b, expected 0001", captured));
    polls = 0;
    do begin
      reg_read(REG_BIST_STATUS, status);
      polls++;
    end while (!status[2] && polls < 200);
    started = cycle;
    started_ns = $realtime;
    if (!status[2]) begin
      fail("BIST did not start");
      return;
    end
    if (status[0])
      fail("BIST_STATUS shows done and running together");
    polls = 0;
    do begin
      hclocks(1);
      reg_read(REG_BIST_STATUS, status);
      polls++;
    end while (!status[0] && polls < 10000);
    finished = cycle;
    finished_ns = $realtime;
    if (!status[0]) begin
      fail("BIST did not finish");
      return;
    end
    if (status[2])
      fail("BIST_STATUS shows running after done");
    if (!status[1])
      fail($sformatf("BIST failure reported: macro %0d address %0d bit %0d", status[6:3], status[17:7],
                     status[23:18]));
    else if (status[23:3] != 0)
      fail($sformatf("BIST passed but the result fields read %06h", status[23:3]));
    if (status[31:24] != 0)
      fail($sformatf("BIST_STATUS bits 31:24 read %02h", status[31:24]));
    $display("BIST status %06h after about %0d cycles", status[23:0], finished - started);
    if (finished - started > BIST_LIMIT_CYCLES)
      fail($sformatf("BIST took %0d cycles, over %0d", finished - started, BIST_LIMIT_CYCLES));
    if (print_figure) begin
      if (finished - started < BIST_RUNNING_CYCLES - 60 || finished - started > BIST_RUNNING_CYCLES + 60)
        fail($sformatf("BIST ran for about %0d cycles, expected %0d", finished - started, BIST_RUNNING_CYCLES));
      $display("FIGURE mbist_cycles %0d", finished - started);
      // The BIST's window in the run, from the first poll that saw it running to the one that saw
      // it done: sign-off's power is counted over it, so that it is the power at BIST.
      $display("FIGURE mbist_start_ns %0.1f", started_ns);
      $display("FIGURE mbist_done_ns %0.1f", finished_ns);
    end
  endtask

  // Stuck cells in one bank, found by its carrier and bank in the instance path. The netlists
  // escape the partition's flattened instance names, so only those two parts are matched.
  task automatic sram_fault_plant(input int carrier, input int bank, input logic [BANK_ADDR_W-1:0] address,
                                  input logic [WORD_W-1:0] mask, input logic [WORD_W-1:0] value);
    string carrier_part;
    string bank_part;
    int found[$];
    carrier_part = $sformatf("u_car%0d.", carrier);
    bank_part = $sformatf("g_bank[%0d]", bank);
    sram_fault_bank = -1;
    foreach (sram_paths[k])
      if (contains(sram_paths[k], carrier_part) && contains(sram_paths[k], bank_part))
        found.push_back(k);
    if (found.size() != 1) begin
      foreach (found[k])
        $display("SRAM bank %s matches", sram_paths[found[k]]);
      fail($sformatf("%0d of %0d SRAM banks match carrier %0d bank %0d, expected exactly one", found.size(),
                     sram_paths.size(), carrier, bank));
      return;
    end
    $display("SRAM cells stuck in %s: address %0d, bits %016h at %016h", sram_paths[found[0]], address, mask,
             value & mask);
    sram_fault_bank = found[0];
    sram_fault_address = address;
    sram_fault_mask = mask;
    sram_fault_value = value;
    sram_fault_reads = 0;
    sram_fault_on = 1'b1;
  endtask

  task automatic sram_fault_remove();
    sram_fault_on = 1'b0;
    if (sram_fault_bank >= 0 && sram_fault_reads == 0)
      fail("the word with the stuck SRAM cells was never read");
    sram_fault_bank = -1;
  endtask

  task automatic check_tap_status(input logic [23:0] expected);
    logic [3:0] captured;
    logic [63:0] out;
    u_tap.shift_ir(IR_MBIST_STATUS, captured);
    u_tap.shift_dr(24, 64'h0, out);
    if (out[23:0] !== expected)
      fail($sformatf("MBIST_STATUS captured %06h, expected %06h", out[23:0], expected));
  endtask

  //------------------------------------------------------------------
  // workload: four carriers at full rate, ready high
  //------------------------------------------------------------------

  task automatic test_workload();
    longint drain;
    longint latency;
    dfr_tb_frame frame;
    frame_info_t info;
    start_up();
    add_frame(0, 4, 1'b0, 1'b0);
    add_frame(0, 2, 1'b1, 1'b0);
    add_frame(0, 9, 1'b1, 1'b0);
    add_frame(1, 14, 1'b0, 1'b0);
    add_frame(1, 12, 1'b1, 1'b0);
    add_frame(1, 16, 1'b1, 1'b0);
    add_frame(1, 7, 1'b1, 1'b0);
    add_frame(2, 20, 1'b0, 1'b0);
    add_frame(2, 19, 1'b1, 1'b0);
    add_frame(2, 23, 1'b1, 1'b0);
    add_frame(2, 3, 1'b1, 1'b0);
    add_frame(2, 26, 1'b1, 1'b0);
    add_frame(3, 25, 1'b0, 1'b0);
    add_frame(3, 27, 1'b0, 1'b0);
    add_frame(3, 28, 1'b1, 1'b0);
    add_frame(3, 24, 1'b1, 1'b0);
    add_frame(3, 18, 1'b1, 1'b0);
    finish_traffic(1'b1, 1'b0);

    // Figures from the port records
    drain = 0;
    latency = 0;
    foreach (board.seen[k]) begin
      frame = board.seen[k];
      info = frame_info_t'(frame.desc[DESC_W-1:2]);
      if (info.words == 13'd6480 && frame.last_cycle - frame.first_cycle + 1 > drain)
        drain = frame.last_cycle - frame.first_cycle + 1;
      if (frame.first_cycle - frame.desc_cycle + 2 > latency)
        latency = frame.first_cycle - frame.desc_cycle + 2;
    end
    if (drain == 0)
      fail("no normal QPSK frame was drained");
    $display("FIGURE drain_cycles %0d", drain);
    $display("FIGURE grant_latency %0d", latency);
    if (drain > 6500)
      fail($sformatf("a normal QPSK frame took %0d cycles to drain", drain));
    if (latency > 8)
      fail($sformatf("grant to first word took %0d cycles", latency));
  endtask

  //------------------------------------------------------------------
  // mbist: full memory test of all sixteen banks through the TAP, then
  // traffic through the tested banks
  //------------------------------------------------------------------

  task automatic test_mbist();
    logic [31:0] status;
    start_up();
    reg_expect(REG_BIST_STATUS, 32'hFFFF_FFFF, 32'h0, "BIST_STATUS after reset");
    u_tap.reset_state();
    run_bist(1'b1);
    reg_read(REG_BIST_STATUS, status);
    check_tap_status(status[23:0]);
    for (int c = 0; c < CARRIERS; c++) begin
      reg_expect(car_address(c, CAR_STATUS), 32'h1FC, 32'h080, $sformatf("carrier %0d STATUS after BIST", c));
      reg_expect(car_address(c, CAR_DROP_BIST), 32'hFFFF, 32'h0, $sformatf("carrier %0d DROP_BIST", c));
    end

    // Traffic resumes once the run is done
    set_gaps(10);
    set_ready_all(1, 90);
    feed_traffic(2);
    finish_traffic(1'b1, 1'b0);
    for (int c = 0; c < CARRIERS; c++)
      if (board.matched[c] != 2)
        fail($sformatf("carrier %0d delivered %0d frames after BIST, expected 2", c, board.matched[c]));
  endtask

  //------------------------------------------------------------------
  // pilots: pilot frames of every class, word-exact with their SNR
  //------------------------------------------------------------------

  task automatic test_pilots();
    logic [31:0] value;
    frame_info_t info;
    bit found;
    noise[0] = 0;
    noise[1] = 6;
    noise[2] = 20;
    noise[3] = 40;
    amplitude[2] = 120;
    gain_written[2] = 8'h55;
    gain_written[3] = 8'hA0;
    start_up();
    streams[1].gap_percent = 30;
    streams[3].gap_percent = 50;
    add_frame(0, 5, 1'b1, 1'b1);
    add_frame(0, 13, 1'b1, 1'b1);
    add_frame(0, 20, 1'b1, 1'b1);
    add_frame(0, 24, 1'b0, 1'b1);
    add_frame(0, 26, 1'b1, 1'b1);
    add_frame(1, 28, 1'b0, 1'b1);
    add_frame(1, 22, 1'b1, 1'b1);
    add_frame(2, 1, 1'b1, 1'b1);
    add_frame(2, 17, 1'b1, 1'b1);
    add_frame(2, 15, 1'b1, 1'b0);
    add_frame(2, 27, 1'b1, 1'b1);
    add_frame(2, 11, 1'b1, 1'b1);
    add_frame(3, 18, 1'b1, 1'b1);
    add_frame(3, 25, 1'b1, 1'b1);
    add_frame(3, 9, 1'b1, 1'b1);
    finish_traffic(1'b1, 1'b0);

    // LAST_FRAME shows the last frame that the top accepted
    for (int c = 0; c < CARRIERS; c++) begin
      found = 1'b0;
      foreach (board.seen[k]) begin
        if (int'(board.seen[k].desc[1:0]) == c) begin
          info = frame_info_t'(board.seen[k].desc[DESC_W-1:2]);
          found = 1'b1;
        end
      end
      if (!found) begin
        fail($sformatf("carrier %0d delivered no frame", c));
        continue;
      end
      reg_expect(car_address(c, CAR_LAST_FRAME), 32'hFFFF_007F,
                 {info.snr, 9'h0, info.pilots, info.short_frame, info.modcod},
                 $sformatf("carrier %0d LAST_FRAME", c));
    end
  endtask

  //------------------------------------------------------------------
  // codes: dummy, reserved and VL-SNR-like codes, corrupted signalling,
  // weak headers and false starts of frame
  //------------------------------------------------------------------

  function automatic dfr_frame_opts_t code_opts(input int modcod, input bit short_frame, input bit pilots);
    dfr_frame_opts_t opts;
    opts = dfr_default_opts();
    opts.plsc_override = 1'b1;
    opts.plsc_code = {5'(modcod), short_frame, pilots};
    return opts;
  endfunction

  function automatic dfr_frame_opts_t flip_opts(input int sof_flips, input int plsc_flips);
    dfr_frame_opts_t opts;
    opts = dfr_default_opts();
    opts.sof_flips = sof_flips;
    opts.plsc_flips = plsc_flips;
    opts.flip_seed = data_seed * 13 + 5;
    return opts;
  endfunction

  function automatic dfr_frame_opts_t sof_opts(input bit [25:0] mask, input bit ramp);
    dfr_frame_opts_t opts;
    opts = dfr_default_opts();
    opts.sof_flip_mask = mask;
    opts.sof_ramp = ramp;
    return opts;
  endfunction

  // The body of the last frame queued for a carrier takes the header of another code from the
  // given symbol of the frame on
  task automatic embed_header(input int carrier, input int offset, input int modcod, input bit short_frame);
    bit [17:0] seed_a;
    bit [17:0] seed_b;
    byte header_i[$];
    byte header_q[$];
    int start;
    dfr_frame_opts_t opts;
    opts = dfr_default_opts();
    opts.noise_amp = noise[carrier];
    opts.noise_seed = data_seed * 7 + 3;
    dfr_stimulus::seeds(tx_code[carrier], seed_a, seed_b);
    dfr_stimulus::frame(modcod, short_frame, 1'b0, amplitude[carrier], seed_a, seed_b, data_seed, opts,
                         header_i, header_q);
    start = streams[carrier].stream_i.size() - streams[carrier].lengths[$] + offset;
    for (int k = 0; k < HDR_SYMBOLS; k++) begin
      streams[carrier].stream_i[start + k] = header_i[k];
      streams[carrier].stream_q[start + k] = header_q[k];
    end
  endtask

  task automatic test_codes();
    int found_before;
    start_up();
    paused_car_write(3, CAR_PLSC_THRESH, 32'hC0);
    paused_car_write(1, CAR_SOF_THRESH, {16'h0, 8'd191, SOF_THRESH_RUN[7:0]});  // energy floor 764

    // Dummy frames, one with its type bits set
    add_frame(0, 11, 1'b1, 1'b0);
    add_frame(0, 0, 1'b0, 1'b0);
    add_frame(0, 17, 1'b1, 1'b1);
    add_frame_opts(0, 0, 1'b0, 1'b0, code_opts(0, 1'b1, 1'b1));
    add_frame(0, 0, 1'b0, 1'b0);
    add_frame(0, 28, 1'b1, 1'b0);

    // Reserved codes with a body, a VL-SNR-like code and a bare header
    add_frame(1, 24, 1'b1, 1'b0);
    add_frame_opts(1, 27, 1'b1, 1'b0, code_opts(29, 1'b0, 1'b0));
    add_frame(1, 12, 1'b1, 1'b0);
    add_frame_opts(1, 25, 1'b1, 1'b0, code_opts(30, 1'b1, 1'b1));
    add_frame(1, 21, 1'b1, 1'b1);
    add_frame_opts(1, 26, 1'b1, 1'b0, code_opts(31, 1'b1, 1'b0));
    add_frame(1, 30, 1'b0, 1'b0);
    add_frame(1, 19, 1'b1, 1'b0);

    // The bare header above leaves the detector waiting while frame 19 starts, so that frame is
    // lost. At the level below every differential product of a header is exactly +-32 before the
    // clamp, and a window holds 25 x 31 = 775 of energy. The first SOF turns a further quarter
    // turn at every symbol, which moves its correlation from Ci to Cr. Its energy just clears
    // the floor of 4 x 191 = 764 that carrier 1 runs with, so it must be found. In the next SOF
    // three inverted symbols spoil six of the 25 products, and the tracker must miss it.
    amplitude[1] = 91;
    noise[1] = 0;
    add_frame_opts(1, 27, 1'b1, 1'b0, sof_opts(26'h0, 1'b1));
    add_frame_opts(1, 26, 1'b1, 1'b0, sof_opts(26'h0040810, 1'b0));

    // Corrupted signalling and a missed start of frame
    add_frame_opts(2, 14, 1'b1, 1'b0, flip_opts(0, 2));
    add_frame_opts(2, 24, 1'b1, 1'b0, flip_opts(0, 12));
    add_frame_opts(2, 8, 1'b1, 1'b0, flip_opts(0, 24));
    add_frame(2, 25, 1'b1, 1'b0);
    add_frame_opts(2, 23, 1'b1, 1'b0, flip_opts(8, 0));
    add_frame(2, 27, 1'b1, 1'b1);
    add_frame_opts(2, 18, 1'b1, 1'b0, flip_opts(2, 1));

    // Weak headers against a raised threshold, and a false start of frame
    add_frame(3, 26, 1'b1, 1'b0);
    add_frame_opts(3, 24, 1'b1, 1'b0, flip_opts(0, 10));
    add_frame(3, 20, 1'b1, 1'b0);
    add_frame_opts(3, 29, 1'b0, 1'b0, flip_opts(0, 30));
    add_frame(3, 16, 1'b1, 1'b0);
    add_frame_opts(3, 28, 1'b1, 1'b1, flip_opts(0, 6));
    add_frame(3, 22, 1'b1, 1'b0);

    // Carrier 3 is disabled and enabled again while a bare header is being decoded, so the
    // detector finds the next SOF while that decode is pending. Its header is dropped, and the
    // frame after it is found again.
    add_frame(3, 30, 1'b0, 1'b0);
    add_frame(3, 25, 1'b1, 1'b0);
    add_frame(3, 24, 1'b1, 1'b0);

    // Carrier 0 ends with a frame of 60 slots that carries the header of a dummy frame at slot 10.
    // It is queued last, so the frames above keep their data and noise.
    add_frame(0, 12, 1'b1, 1'b0);
    embed_header(0, HDR_SYMBOLS + 10 * SLOT_SYMBOLS, 0, 1'b0);

    while (streams[3].frames_started < 8 || streams[3].position < 36)
      @(posedge clk);
    car_write(3, CAR_CTRL, 32'h0);
    car_write(3, CAR_CTRL, 32'h1);
    $display("carrier 3 enabled again at symbol %0d of the bare header", streams[3].position);

    // Carrier 0 is disabled and enabled again shortly before the inner header, which the detector
    // then finds. Its decode is ignored without an event, and the outer frame keeps its 60 slots.
    while (streams[0].frames_started < 7 || streams[0].position < HDR_SYMBOLS + 10 * SLOT_SYMBOLS - 60)
      @(posedge clk);
    streams[0].running = 1'b0;
    clocks(120);
    car_write(0, CAR_CTRL, 32'h0);
    car_write(0, CAR_CTRL, 32'h1);
    clocks(4);
    streams[0].running = 1'b1;
    found_before = streams[0].model.cnt_sof;
    finish_traffic(1'b1, 1'b0);
    if (streams[0].model.cnt_sof != found_before + 1)
      fail($sformatf("carrier 0: the model found %0d starts of frame after the enable, expected the inner header alone",
                     streams[0].model.cnt_sof - found_before));
    for (int c = 0; c < CARRIERS; c++)
      $display("carrier %0d: model counts dummy %0d unsupported %0d weak %0d lock lost %0d", c,
               streams[c].model.cnt_dummy, streams[c].model.cnt_unsupported, streams[c].model.cnt_weak,
               streams[c].model.cnt_lock_lost);
    if (streams[0].model.cnt_dummy != 3)
      fail($sformatf("carrier 0: the model counted %0d dummy frames, 3 were sent", streams[0].model.cnt_dummy));
    if (streams[1].model.cnt_unsupported < 4)
      fail($sformatf("carrier 1: the model counted %0d unsupported codes, 4 were sent", streams[1].model.cnt_unsupported));
    if (streams[1].model.cnt_lock_lost != 1)
      fail($sformatf("carrier 1: the model lost lock %0d times, expected once at the spoilt SOF",
                     streams[1].model.cnt_lock_lost));
  endtask

  //------------------------------------------------------------------
  // ports: ready dropped around frame ends, back-to-back frames from one
  // carrier and from different carriers
  //------------------------------------------------------------------

  task automatic wait_model_done(input int carrier, input int count, input int limit);
    longint start;
    start = cycle;
    while (streams[carrier].model.cnt_frames < count && cycle - start < limit)
      @(posedge clk);
    if (streams[carrier].model.cnt_frames < count)
      fail($sformatf("carrier %0d: the model finished %0d frames, expected %0d", carrier,
                     streams[carrier].model.cnt_frames, count));
  endtask

  // The port on which a frame of the carrier is shown
  task automatic wait_port_of(input int carrier, output int port);
    longint start;
    start = cycle;
    port = -1;
    while (port < 0 && cycle - start < 20000) begin
      @(posedge clk);
      for (int p = 0; p < PORTS; p++)
        if (dec_valid[p] === 1'b1 && int'(dec_desc[p][1:0]) == carrier)
          port = p;
    end
    if (port < 0) begin
      fail($sformatf("no frame of carrier %0d reached a port", carrier));
      port = 0;
    end
  endtask

  task automatic allow(input int port, input int words);
    case (port)
      0: u_sink0.allow(words);
      1: u_sink1.allow(words);
      default: u_sink2.allow(words);
    endcase
  endtask

  task automatic test_ports();
    logic [31:0] value;
    int held;
    int port_first;
    int port_second;
    int delivered[CARRIERS];
    start_up();

    // Carrier 0 queues six frames behind closed ports. Meanwhile the first frame of carrier 3 is
    // let out for 300 words, a little more than a slot, and held again while the carrier writes
    // two more frames, so slots are freed and taken again around a frame that is partly drained.
    set_ready_all(2, 0);
    for (int k = 0; k < 6; k++)
      add_frame(0, pick(24, 28), 1'b1, 1'b0);
    for (int k = 0; k < 3; k++)
      add_frame(3, pick(24, 28), 1'b1, 1'b0);
    wait_port_of(0, port_first);
    wait_port_of(3, port_second);
    while (streams[3].frames_started < 3 || streams[3].position < 200)
      @(posedge clk);
    allow(port_second, 300);
    while (streams[3].frames_started < 3 || streams[3].left_in_frame() > 400)
      @(posedge clk);
    for (int p = 0; p < PORTS; p++)
      if (p != port_first)
        set_ready(p, 0, 100);
    wait_delivered(3, 3, 20000);

    // The ports open after the sixth frame of carrier 0 has taken its last slot and before it
    // ends, and every slot of both carriers must be free again once their frames have drained
    while (streams[0].frames_started < 6 || streams[0].left_in_frame() > 450)
      @(posedge clk);
    reg_read(REG_QUEUE_STATUS, value);
    if (value !== 32'h0000_0004)
      fail($sformatf("QUEUE_STATUS %08h with one frame at a port, four waiting and one being written", value));
    set_ready_all(3, 0);
    wait_delivered(0, 6, 20000);
    wait_quiet(100, 20000);
    reg_expect(car_address(0, CAR_STATUS), 32'h1FE, 32'h080, "carrier 0 STATUS after six queued frames");
    reg_expect(car_address(3, CAR_STATUS), 32'h1FE, 32'h080, "carrier 3 STATUS after a drain held in mid-frame");

    // Four carriers queue behind closed ports, then drain through ready drops
    for (int c = 0; c < CARRIERS; c++)
      delivered[c] = board.matched[c];
    set_ready_all(2, 0);
    for (int c = 0; c < CARRIERS; c++)
      for (int k = 0; k < 3; k++)
        add_frame(c, pick(18, 28), 1'b1, pick(0, 1));
    wait_quiet_sources(40000);
    clocks(600);
    reg_read(REG_QUEUE_STATUS, value);
    held = value[5:0] + value[13:8] + value[21:16] + value[29:24];
    if (held != 9 || value[31:30] != 0 || value[23:22] != 0 || value[15:14] != 0 || value[7:6] != 0)
      fail($sformatf("QUEUE_STATUS %08h with twelve frames finished and three at the ports", value));
    set_ready_all(3, 0);
    for (int c = 0; c < CARRIERS; c++)
      wait_delivered(c, delivered[c] + 3, 40000);

    // Random ready under gaps
    set_gaps(20);
    set_ready_all(1, 60);
    for (int c = 0; c < CARRIERS; c++)
      add_frame(c, pick(18, 28), 1'b1, pick(0, 1));
    finish_traffic(1'b1, 1'b0);

    // A frame of three slots held after 244 words. The engine reads 16 words past the last
    // handshake, to word 259, so its first slot is free again while the port waits.
    set_gaps(0);
    set_ready_all(2, 0);
    delivered[1] = board.matched[1];
    add_frame(1, 26, 1'b1, 1'b0);
    wait_port_of(1, port_first);
    allow(port_first, 244);
    clocks(400);
    reg_expect(car_address(1, CAR_STATUS), 32'h0FC, 32'(30 << 2), "carrier 1 STATUS with a drain held past a slot end");
    set_ready_all(0, 100);
    wait_delivered(1, delivered[1] + 1, 2000);
  endtask

  task automatic wait_quiet_sources(input int limit);
    longint start;
    start = cycle;
    while (!sources_empty() && cycle - start < limit)
      @(posedge clk);
    if (!sources_empty())
      fail("sources did not empty");
  endtask

  //------------------------------------------------------------------
  // stall: one port and then two ports held not ready while the other
  // carriers flow
  //------------------------------------------------------------------

  task automatic test_stall();
    logic [31:0] value;
    int first;
    int second;
    int earlier[CARRIERS];
    int healthy;
    start_up();
    set_ready(0, 2, 0);
    for (int c = 0; c < CARRIERS; c++)
      for (int k = 0; k < 12; k++)
        add_frame(c, 24 + (k + c) % 5, 1'b1, 1'b0);

    // The first frame granted sits on port 0
    while (dec_valid[0] !== 1'b1)
      @(posedge clk);
    first = int'(dec_desc[0][1:0]);
    $display("carrier %0d stalls on dec0", first);
    for (int c = 0; c < CARRIERS; c++)
      earlier[c] = board.matched[c];
    clocks(10000);
    for (int c = 0; c < CARRIERS; c++)
      if (c != first && board.matched[c] < earlier[c] + 2)
        fail($sformatf("carrier %0d delivered %0d frames while dec0 stalled", c, board.matched[c] - earlier[c]));

    // Port 1 stalls too, on the next frame of another carrier
    set_ready(1, 2, 0);
    while (!(dec_valid[1] === 1'b1 && int'(dec_desc[1][1:0]) != first))
      @(posedge clk);
    second = int'(dec_desc[1][1:0]);
    $display("carrier %0d stalls on dec1", second);
    for (int c = 0; c < CARRIERS; c++)
      earlier[c] = board.matched[c];
    for (int k = 0; k < 4; k++)
      add_frame(second, 24 + k, 1'b1, 1'b0);
    clocks(27000);
    reg_read(REG_QUEUE_STATUS, value);
    $display("QUEUE_STATUS %08h with dec0 and dec1 stalled", value);
    for (int c = 0; c < CARRIERS; c++)
      if (c != first && c != second && board.matched[c] < earlier[c] + 3)
        fail($sformatf("carrier %0d delivered %0d frames while dec0 and dec1 stalled", c, board.matched[c] - earlier[c]));
    if (board.matched[first] > earlier[first] || board.matched[second] > earlier[second])
      fail("a stalled carrier delivered frames");

    set_ready_all(0, 100);
    finish_traffic(1'b0, 1'b0);
    for (int c = 0; c < CARRIERS; c++)
      if (c != first && c != second && board.skipped[c] != 0)
        fail($sformatf("carrier %0d lost %0d frames while other carriers stalled", c, board.skipped[c]));
    if (board.skipped[first] + board.skipped[second] == 0)
      fail("the stalled carriers dropped no frame");
  endtask

  //------------------------------------------------------------------
  // regs: register map, access errors, settings written in mid-frame,
  // recovery from a bad threshold and from a disabled carrier
  //------------------------------------------------------------------

  task automatic check_reset_values();
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    reg_expect(REG_TOP_CTRL, 32'hFFFF_FFFF, 32'h1, "TOP_CTRL");
    reg_expect(REG_QUEUE_STATUS, 32'hFFFF_FFFF, 32'h0, "QUEUE_STATUS");
    for (int p = 0; p < PORTS; p++)
      reg_expect(REG_PORT_FRAMES + 12'(4 * p), 32'hFFFF_FFFF, 32'h0, $sformatf("PORT%0d_FRAMES", p));
    reg_expect(REG_BIST_STATUS, 32'hFFFF_FFFF, 32'h0, "BIST_STATUS");
    for (int c = 0; c < CARRIERS; c++) begin
      reg_expect(car_address(c, CAR_CTRL), 32'hFFFF_FFFF, 32'h0, $sformatf("carrier %0d CTRL", c));
      reg_expect(car_address(c, CAR_SOF_THRESH), 32'hFFFF_FFFF, 32'(SOF_THRESH_RESET), $sformatf("carrier %0d SOF_THRESH", c));
      reg_expect(car_address(c, CAR_PLSC_THRESH), 32'hFFFF_FFFF, 32'(PLSC_THRESH_RESET), $sformatf("carrier %0d PLSC_THRESH", c));
      reg_expect(car_address(c, CAR_GAIN), 32'hFFFF_FFFF, 32'h40, $sformatf("carrier %0d GAIN", c));
      reg_expect(car_address(c, CAR_SEED_A), 32'hFFFF_FFFF, 32'h1, $sformatf("carrier %0d GOLD_SEED_A", c));
      reg_expect(car_address(c, CAR_SEED_B), 32'hFFFF_FFFF, 32'h1008, $sformatf("carrier %0d GOLD_SEED_B", c));
      reg_expect(car_address(c, CAR_STATUS), 32'hFFFF_FFFF, 32'h80, $sformatf("carrier %0d STATUS", c));
      reg_expect(car_address(c, CAR_LAST_FRAME), 32'hFFFF_FFFF, 32'h0, $sformatf("carrier %0d LAST_FRAME", c));
      for (int index = CAR_FRAMES_OK; index <= CAR_LOCK_LOST; index++)
        reg_expect(car_address(c, index), 32'hFFFF_FFFF, 32'h0, $sformatf("carrier %0d counter %02h", c, index));
    end
  endtask

  task automatic check_access_rules();
    logic [31:0] value;
    bit error;
    logic [11:0] unmapped[10] = '{12'h01C, 12'h0F0, 12'h0FC, 12'h500, 12'h9A4, 12'hFFC, 12'h118, 12'h11C, 12'h24C, 12'h3FC};

    // Unmapped addresses read 0 and ignore writes
    foreach (unmapped[k]) begin
      reg_write(unmapped[k], 32'hFFFF_FFFF);
      reg_expect(unmapped[k], 32'hFFFF_FFFF, 32'h0, $sformatf("unmapped address %03h", unmapped[k]));
    end

    // Unused bits read 0
    reg_write(REG_TOP_CTRL, 32'hFFFF_FFFF);
    reg_expect(REG_TOP_CTRL, 32'hFFFF_FFFF, 32'h1, "TOP_CTRL after writing ones");
    reg_write(car_address(1, CAR_GAIN), 32'hFFFF_FF5A);
    reg_expect(car_address(1, CAR_GAIN), 32'hFFFF_FFFF, 32'h5A, "GAIN after writing ones");
    reg_write(car_address(1, CAR_SEED_A), 32'hFFFF_FFFF);
    reg_expect(car_address(1, CAR_SEED_A), 32'hFFFF_FFFF, 32'h3FFFF, "GOLD_SEED_A after writing ones");
    reg_write(car_address(1, CAR_SOF_THRESH), 32'hFFFF_FFFF);
    reg_expect(car_address(1, CAR_SOF_THRESH), 32'hFFFF_FFFF, 32'hFFFF, "SOF_THRESH after writing ones");
    reg_write(car_address(1, CAR_PLSC_THRESH), 32'hFFFF_FFFF);
    reg_expect(car_address(1, CAR_PLSC_THRESH), 32'hFFFF_FFFF, 32'hFF, "PLSC_THRESH after writing ones");

    // Read-only registers ignore writes
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    reg_write(REG_QUEUE_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_QUEUE_STATUS, 32'hFFFF_FFFF, 32'h0, "QUEUE_STATUS after a write");
    reg_write(REG_BIST_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_BIST_STATUS, 32'hFFFF_FFFF, 32'h0, "BIST_STATUS after a write");
    reg_write(car_address(2, CAR_STATUS), 32'h0);
    reg_expect(car_address(2, CAR_STATUS), 32'hFFFF_FFFF, 32'h80, "STATUS after a write");
    reg_write(car_address(2, CAR_LAST_FRAME), 32'hFFFF_FFFF);
    reg_expect(car_address(2, CAR_LAST_FRAME), 32'hFFFF_FFFF, 32'h0, "LAST_FRAME after a write");

    // Sizes other than a word get ERROR and change nothing
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      u_ahb.transfer(1'b1, car_address(1, CAR_GAIN), 3'(size), 32'h11, value, error);
      if (!error)
        fail($sformatf("write of size %0d answered OKAY", size));
      u_ahb.transfer(1'b0, REG_ID, 3'(size), 32'h0, value, error);
      if (!error)
        fail($sformatf("read of size %0d answered OKAY", size));
      if (value !== 32'h0)
        fail($sformatf("read of size %0d returned data %08h", size, value));
    end
    reg_expect(car_address(1, CAR_GAIN), 32'hFFFF_FFFF, 32'h5A, "GAIN after writes of other sizes");

    // A word access at an unaligned address gets ERROR
    u_ahb.transfer(1'b0, REG_ID | 12'h3, 3'd2, 32'h0, value, error);
    if (!error)
      fail("read at an unaligned address answered OKAY");
    u_ahb.transfer(1'b1, car_address(1, CAR_GAIN) | 12'h1, 3'd2, 32'h33, value, error);
    if (!error)
      fail("write at an unaligned address answered OKAY");
    reg_expect(car_address(1, CAR_GAIN), 32'hFFFF_FFFF, 32'h5A, "GAIN after an unaligned write");
  endtask

  task automatic test_regs();
    logic [31:0] value;
    int expected_gain[$];
    int gains_seen[$];
    frame_info_t info;

    for (int c = 0; c < CARRIERS; c++)
      streams[c].running = 1'b0;
    power_on_reset();
    clocks(20);
    check_reset_values();
    check_access_rules();
    for (int c = 0; c < CARRIERS; c++)
      configure(c, 1'b1);

    // Carrier 0: gain written in mid-frame, then a threshold too high for a
    // damaged header and back
    add_frame(0, 26, 1'b1, 1'b0);
    add_frame(0, 25, 1'b1, 1'b0);
    add_frame(0, 27, 1'b1, 1'b0);
    add_frame_opts(0, 24, 1'b1, 1'b0, flip_opts(0, 4));
    add_frame_opts(0, 28, 1'b1, 1'b0, flip_opts(0, 4));
    add_frame_opts(0, 26, 1'b1, 1'b0, flip_opts(0, 4));

    // Carrier 1: scrambling code changed in mid-frame
    add_frame(1, 24, 1'b1, 1'b0);
    tx_code[1] = 37;
    add_frame(1, 25, 1'b1, 1'b0);
    add_frame(1, 18, 1'b1, 1'b1);

    // Carrier 2: SOF threshold too high, then corrected
    for (int k = 0; k < 5; k++)
      add_frame(2, 24 + k, 1'b1, 1'b0);

    // Carrier 3: disabled in mid-frame, then enabled again
    for (int k = 0; k < 5; k++)
      add_frame(3, 28 - k, 1'b1, 1'b0);

    for (int c = 0; c < CARRIERS; c++)
      streams[c].running = 1'b1;

    fork
      begin
        wait_mid_frame(0, 600);
        car_write(0, CAR_GAIN, 32'h30);
        while (streams[0].frames_started < 3)
          @(posedge clk);
        wait_mid_frame(0, 600);
        car_write(0, CAR_PLSC_THRESH, 32'hFF);
        while (streams[0].frames_started < 5)
          @(posedge clk);
        wait_mid_frame(0, 600);
        paused_car_write(0, CAR_PLSC_THRESH, 32'(PLSC_THRESH_RUN));
      end
      begin
        wait_mid_frame(1, 600);
        set_code(1, 37);
      end
      begin
        wait_mid_frame(2, 600);
        car_write(2, CAR_SOF_THRESH, 32'hFFFF);
        while (streams[2].frames_started < 3)
          @(posedge clk);
        wait_mid_frame(2, 600);
        paused_car_write(2, CAR_SOF_THRESH, 32'(SOF_THRESH_RUN));
      end
      begin
        wait_mid_frame(3, 600);
        car_write(3, CAR_CTRL, 32'h0);
        while (streams[3].frames_started < 3)
          @(posedge clk);
        wait_mid_frame(3, 600);
        paused_car_write(3, CAR_CTRL, 32'h1);
      end
    join
    finish_traffic(1'b1, 1'b0);

    // Descriptor gains of carrier 0: the new gain from the next frame on
    foreach (board.seen[k]) begin
      info = frame_info_t'(board.seen[k].desc[DESC_W-1:2]);
      if (int'(board.seen[k].desc[1:0]) == 0)
        gains_seen.push_back(info.gain);
    end
    if (gains_seen.size() < 3 || gains_seen[0] != 'h40 || gains_seen[1] != 'h30 || gains_seen[2] != 'h30)
      fail($sformatf("carrier 0 descriptor gains %p, expected 40, 30, 30 first", gains_seen));
    if (board.matched[1] != 3)
      fail($sformatf("carrier 1 delivered %0d frames across the code change, expected 3", board.matched[1]));
    if (board.matched[2] < 2 || board.matched[2] > 4)
      fail($sformatf("carrier 2 delivered %0d frames around the bad threshold", board.matched[2]));
    if (board.matched[3] < 2 || board.matched[3] > 4)
      fail($sformatf("carrier 3 delivered %0d frames around the disabled time", board.matched[3]));
    if (streams[2].model.cnt_lock_lost == 0)
      fail("carrier 2 never lost lock under the raised threshold");

    // Dispatch held off: frames wait in the queue and QUEUE_STATUS counts them
    reg_write(REG_TOP_CTRL, 32'h0);
    add_frame(0, 27, 1'b1, 1'b0);
    add_frame(1, 26, 1'b1, 1'b0);
    add_frame(1, 24, 1'b1, 1'b0);
    add_frame(3, 28, 1'b1, 1'b1);
    wait_quiet_sources(20000);
    clocks(600);
    reg_expect(REG_QUEUE_STATUS, 32'hFFFF_FFFF, 32'h0100_0201, "QUEUE_STATUS with dispatch off");
    if (dec_valid != '0)
      fail("a port shows a word with dispatch off");
    reg_write(REG_TOP_CTRL, 32'h1);
    finish_traffic(1'b1, 1'b0);

    // Counters and frame counters clear on a write
    for (int c = 0; c < CARRIERS; c++)
      for (int index = CAR_FRAMES_OK; index <= CAR_LOCK_LOST; index++) begin
        reg_write(car_address(c, index), 32'h1234_5678);
        reg_expect(car_address(c, index), 32'hFFFF_FFFF, 32'h0, $sformatf("carrier %0d counter %02h after a write", c, index));
      end
    for (int p = 0; p < PORTS; p++) begin
      reg_write(REG_PORT_FRAMES + 12'(4 * p), 32'h0);
      reg_expect(REG_PORT_FRAMES + 12'(4 * p), 32'hFFFF_FFFF, 32'h0, $sformatf("PORT%0d_FRAMES after a write", p));
    end
  endtask

  //------------------------------------------------------------------
  // resets: each reset alone in mid-traffic and mid-transfer, with an
  // access in the first cycle after it ends
  //------------------------------------------------------------------

  task automatic feed_traffic(input int frames);
    for (int c = 0; c < CARRIERS; c++)
      for (int k = 0; k < frames; k++)
        add_frame(c, pick(18, 28), 1'b1, pick(0, 1));
  endtask

  // The first SOF symbol of a header is sampled at the third clk edge after a core reset, which
  // the partition drops. Without noise every SOF product has magnitude 31, and an energy floor
  // of 190 (4 x 190 = 760) passes the full window of 775 but not the 744 left without the first
  // product. That header is lost, and the frame after it is found.
  task automatic sof_across_release(input int carrier);
    int gaps_before;
    int noise_before;
    streams[carrier].flush();
    gaps_before = streams[carrier].gap_percent;
    streams[carrier].gap_percent = 0;
    noise_before = noise[carrier];
    noise[carrier] = 0;
    add_frame(carrier, 20, 1'b1, 1'b0);
    while (streams[carrier].stream_i.size() > HDR_SYMBOLS) begin
      void'(streams[carrier].stream_i.pop_back());
      void'(streams[carrier].stream_q.pop_back());
    end
    streams[carrier].lengths[0] = HDR_SYMBOLS;
    add_frame(carrier, 28, 1'b1, 1'b0);
    noise[carrier] = noise_before;

    core_reset_assert();
    #(CORE_RESET_NS);
    @(posedge clk);
    #(2.0);
    core_reset_release();

    // One symbol, driven after the second edge
    @(posedge clk);
    #(period_ns / 2.0);
    streams[carrier].running = 1'b1;
    @(posedge clk);
    #(period_ns / 2.0);
    streams[carrier].running = 1'b0;
    if (streams[carrier].position != 1)
      fail($sformatf("carrier %0d sent %0d symbols across the release, expected 1", carrier,
                     streams[carrier].position));

    wait_core_ready();
    configure(carrier, 1'b0);
    car_write(carrier, CAR_SOF_THRESH, 32'hBEA0);
    car_write(carrier, CAR_CTRL, 32'h1);
    streams[carrier].running = 1'b1;
    finish_traffic(1'b1, 1'b0);
    if (board.matched[carrier] != 1)
      fail($sformatf("carrier %0d delivered %0d frames after a header across the release, expected 1",
                     carrier, board.matched[carrier]));
    streams[carrier].gap_percent = gaps_before;
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] gain_before;
    logic [63:0] out;
    logic [3:0] captured;
    bit error;
    bit late_error;
    start_up();
    set_gaps(20);
    set_ready_all(1, 80);
    feed_traffic(2);

    $display("step: Core reset with words at the ports and a carrier read waiting at cycle %0d", cycle);
    // Core reset with words at the ports and a carrier read waiting
    wait_delivered(0, 1, 30000);
    while (dec_valid == '0)
      @(posedge clk);
    fork
      u_ahb.read(car_address(1, CAR_STATUS), value, late_error);
      begin
        hclocks(4);
        core_reset_assert();
        #(CORE_RESET_NS);
        @(posedge hclk);
        #(1.0);
        core_reset_release();
      end
    join
    if (!late_error)
      $display("the read in flight finished before the core reset");
    // The first access after the release must not be served by the core yet
    u_ahb.transfer_from(1'b0, 1'b0, REG_ID, 3'd2, 32'h0, value, error);
    if (!error)
      fail("access in the first cycle after the core reset answered OKAY");
    if (dec_valid != '0)
      fail("a port shows a word right after the core reset");
    wait_core_ready();
    check_reset_values();
    restart_streams();
    feed_traffic(1);
    wait_quiet(800, 100000);

    $display("step: Fabric reset with a carrier write waiting at cycle %0d", cycle);
    // Fabric reset with a carrier write waiting; the core keeps running
    feed_traffic(1);
    wait_mid_frame(1, 1500);
    car_read(1, CAR_GAIN, gain_before);
    fork
      u_ahb.write(car_address(1, CAR_GAIN), 32'h4C, late_error);
      begin
        hclocks(5);
        #(3.1);
        hresetn = 1'b0;
        #(FABRIC_RESET_NS);
        hresetn = 1'b1;
      end
    join
    // The first address phase the slave may sample is at the third edge, and
    // with the core up it is served normally
    hclocks(2);
    u_ahb.read(REG_ID, value, error);
    if (error || value !== ID_VALUE)
      fail($sformatf("first access after the fabric reset: error %0d, ID %08h", error, value));
    car_read(1, CAR_GAIN, value);
    if (value !== gain_before && value !== 32'h4C)
      fail($sformatf("GAIN reads %08h after a write cut by the fabric reset", value));
    streams[1].model.write_reg(CAR_GAIN, value);
    reg_expect(car_address(0, CAR_CTRL), 32'hFFFF_FFFF, 32'h1, "carrier 0 CTRL across a fabric reset");
    reg_expect(car_address(0, CAR_SOF_THRESH), 32'hFFFF_FFFF, 32'(SOF_THRESH_RUN), "SOF_THRESH across a fabric reset");

    $display("step: TAP reset in the middle of an IDCODE shift at cycle %0d", cycle);
    // TAP reset in the middle of an IDCODE shift; TMS held low from the first
    // edge after the release reaches Run-Test/Idle whether or not the first
    // edges are ignored
    u_tap.reset_state();
    fork : shift_cut
      u_tap.shift_dr(32, 64'h0, out);
      begin
        repeat (12) @(posedge tck);
        #(7.0);
        trst_n = 1'b0;
        #(TAP_RESET_NS);
        @(posedge tck);
        #(2.0);
        trst_n = 1'b1;
      end
    join_any
    wait (trst_n === 1'b1);
    disable shift_cut;
    u_tap.idle(3);
    u_tap.shift_dr(32, 64'h0, out);
    if (out[31:0] !== ID_VALUE)
      fail($sformatf("IDCODE %08h in the first access after the TAP reset", out[31:0]));
    u_tap.shift_ir(IR_BYPASS, captured);
    if (captured !== 4'b0001)
      fail($sformatf("IR captured %04b after the TAP reset", captured));

    feed_traffic(1);
    finish_traffic(1'b1, 1'b0);

    // An access whose address phase falls on one of the first hclk edges
    // after the fabric reset must not be lost: it ends with ERROR or is served.
    // The release moves across the hclk period.
    for (int offset = 0; offset < 4; offset++) begin
      for (int edge_number = 1; edge_number <= 3; edge_number++) begin
        hresetn = 1'b0;
        #(FABRIC_RESET_NS);
        @(posedge hclk);
        #(1.3 + 4.5 * offset);
        hresetn = 1'b1;
        if (edge_number > 1) begin
          hclocks(edge_number - 1);
          #(1.0);
        end
        u_ahb.transfer_from(1'b0, 1'b0, REG_ID, 3'd2, 32'h0, value, error);
        if (!error && value !== ID_VALUE)
          fail($sformatf("access at hclk edge %0d after the fabric reset (release %0.1f ns after an edge) answered OKAY with %08h",
                         edge_number, 1.3 + 4.5 * offset, value));
        hclocks(20);
      end
    end

    $display("step: Core reset with a frame header across the release at cycle %0d", cycle);
    sof_across_release(2);
  endtask

  //------------------------------------------------------------------
  // reset_sweep: resets at their minimum length, alone and together, from
  // a random state, and in every cycle of a register access
  //------------------------------------------------------------------

  task automatic random_activity(input int length);
    logic [3:0] captured;
    set_gaps(pick(0, 40));
    set_ready_all(1, pick(30, 100));
    for (int c = 0; c < CARRIERS; c++)
      if (pick(0, 1))
        add_frame(c, pick(18, 28), 1'b1, pick(0, 1));
    fork
      clocks(length);
      begin
        for (int k = 0; k < 6; k++) begin
          if (pick(0, 1))
            car_write(pick(0, 3), CAR_GAIN, 32'(pick(32, 96)));
          else
            reg_write(REG_PORT_FRAMES, 32'h0);
        end
      end
      begin
        u_tap.reset_state();
        u_tap.shift_ir(pick(0, 1) ? IR_BYPASS : IR_MBIST_STATUS, captured);
      end
    join
  endtask

  task automatic release_in_order(input int order);
    bit released[3];
    int which;
    released = '{0, 0, 0};
    for (int k = 0; k < 3; k++) begin
      which = (order + k) % 3;
      case (which)
        0: core_reset_release();
        1: hresetn = 1'b1;
        default: trst_n = 1'b1;
      endcase
      #(real'(pick(1, 40)) + 0.13);
    end
  endtask

  task automatic after_reset_checks(input bit core, input bit fabric, input bit tap);
    logic [31:0] value;
    logic [63:0] out;
    if (core || fabric)
      wait_core_ready();
    if (core) begin
      reg_expect(REG_BIST_STATUS, 32'hFFFF_FFFF, 32'h0, "BIST_STATUS after reset");
      for (int c = 0; c < CARRIERS; c++) begin
        reg_expect(car_address(c, CAR_GAIN), 32'hFFFF_FFFF, 32'h40, $sformatf("carrier %0d GAIN after reset", c));
        reg_expect(car_address(c, CAR_FRAMES_OK), 32'hFFFF_FFFF, 32'h0, $sformatf("carrier %0d FRAMES_OK after reset", c));
      end
      reg_expect(REG_PORT_FRAMES, 32'hFFFF_FFFF, 32'h0, "PORT0_FRAMES after reset");
      if (dec_valid != '0)
        fail("a port shows a word after the core reset");
    end
    if (tap) begin
      u_tap.idle(1);
      u_tap.shift_dr(32, 64'h0, out);
      if (out[31:0] !== ID_VALUE)
        fail($sformatf("IDCODE %08h after the TAP reset", out[31:0]));
    end
  endtask

  task automatic test_reset_sweep();
    logic [31:0] value;
    logic [31:0] previous;
    bit error;
    int kind;
    start_up();

    // From a random state: all three together, then each alone
    for (int trial = 0; trial < 8; trial++) begin
      random_activity(pick(300, 2500));
      kind = trial % 4;
      $display("reset trial %0d kind %0d at cycle %0d", trial, kind, cycle);
      #(real'(pick(0, 30)) + 0.71);
      case (kind)
        0: begin
          core_reset_assert();
          hresetn = 1'b0;
          trst_n = 1'b0;
          #(CORE_RESET_NS);
          release_in_order(pick(0, 2));
          after_reset_checks(1'b1, 1'b1, 1'b1);
          restart_streams();
        end
        1: begin
          core_reset(CORE_RESET_NS);
          after_reset_checks(1'b1, 1'b0, 1'b0);
          restart_streams();
        end
        2: begin
          fabric_reset(FABRIC_RESET_NS);
          after_reset_checks(1'b0, 1'b1, 1'b0);
        end
        default: begin
          tap_reset(TAP_RESET_NS);
          after_reset_checks(1'b0, 1'b0, 1'b1);
        end
      endcase
    end
    wait_quiet(800, 100000);
    reconcile(1'b0, 1'b0);

    // A reset in every half cycle of a carrier write, fabric and then core
    for (int c = 0; c < CARRIERS; c++)
      streams[c].flush();
    for (int which = 0; which < 3; which++) begin
      car_read(2, CAR_GAIN, previous);
      for (int step = 0; step < 30; step++) begin
        fork
          u_ahb.write(car_address(2, CAR_GAIN), 32'(8'h50 + step), error);
          begin
            @(posedge hclk);
            #(10.0 * step + 2.9);
            if (which != 1)
              hresetn = 1'b0;
            if (which != 0)
              core_reset_assert();
            #(which == 0 ? FABRIC_RESET_NS : CORE_RESET_NS);
            if (which != 1)
              hresetn = 1'b1;
            if (which != 0)
              core_reset_release();
          end
        join
        wait_core_ready();
        car_read(2, CAR_GAIN, value);
        if (which == 0) begin
          if (value !== previous && value !== 32'(8'h50 + step))
            fail($sformatf("GAIN %08h after a fabric reset at step %0d, expected %08h or %08h", value, step,
                           previous, 32'(8'h50 + step)));
        end else if (value !== 32'h40) begin
          fail($sformatf("GAIN %08h after a core reset at step %0d", value, step));
        end
        previous = value;
        reg_write(car_address(2, CAR_GAIN), 32'h44);
        reg_expect(car_address(2, CAR_GAIN), 32'hFFFF_FFFF, 32'h44, "GAIN written after the reset");
        previous = 32'h44;
      end
    end
  endtask

  //------------------------------------------------------------------
  // bist_traffic: BIST started in mid-traffic, with a drain at a port
  //------------------------------------------------------------------

  // The run is judged while it is still testing the banks. Quiesce clears the partitions' slot
  // owners, frame FIFO and descriptor stage in every cycle, so the release at the end of the run
  // is the same as after a run from an idle core, which test_mbist follows with traffic.
  task automatic test_bist_traffic();
    logic [31:0] value;
    logic [31:0] status;
    logic [3:0] captured;
    int dropped;
    int polls;
    start_up();
    set_gaps(10);
    set_ready_all(1, 90);
    feed_traffic(6);
    for (int c = 0; c < CARRIERS; c++)
      wait_delivered(c, 1, 40000);
    while (dec_valid == '0)
      @(posedge clk);
    u_tap.reset_state();
    u_tap.shift_ir(IR_MBIST_RUN, captured);
    if (captured !== 4'b0001)
      fail($sformatf("IR captured %04b, expected 0001", captured));
    polls = 0;
    do begin
      reg_read(REG_BIST_STATUS, status);
      polls++;
    end while (!status[2] && polls < 200);
    if (!status[2]) begin
      fail("BIST did not start");
      return;
    end
    if (status[0])
      fail("BIST_STATUS shows done and running together");

    clocks(3000);
    reg_expect(REG_BIST_STATUS, 32'h7, 32'h4, "BIST_STATUS in a run");
    for (int c = 0; c < CARRIERS; c++) begin
      car_read(c, CAR_STATUS, value);
      if (!value[8])
        fail($sformatf("carrier %0d STATUS %08h during BIST, not quiesced", c, value));
    end
    clocks(2000);

    // Each stream stops at the end of a frame, so that the model finishes every frame that the
    // partition has counted as dropped
    for (int c = 0; c < CARRIERS; c++) begin
      polls = 0;
      while (streams[c].left_in_frame() > 0 && polls < 20000) begin
        @(posedge clk);
        polls++;
      end
      streams[c].running = 1'b0;
      streams[c].flush();
    end

    // No drain starts while the run goes on, and frames that the model finished since are dropped
    repeat (1500) begin
      @(posedge clk);
      if (dec_valid != '0) begin
        fail($sformatf("port valid %03b during BIST", dec_valid));
        break;
      end
    end
    for (int c = 0; c < CARRIERS; c++)
      reg_expect(car_address(c, CAR_STATUS), 32'h1FC, 32'h180, $sformatf("carrier %0d STATUS during BIST", c));
    reconcile(1'b0, 1'b1);
    dropped = 0;
    for (int c = 0; c < CARRIERS; c++) begin
      car_read(c, CAR_DROP_BIST, value);
      dropped += value[15:0];
      if (board.matched[c] < 1)
        fail($sformatf("carrier %0d delivered no frame before BIST", c));
    end
    if (dropped == 0)
      fail("BIST in mid-traffic dropped no frame");
    reg_expect(REG_BIST_STATUS, 32'hFFFF_FFFF, 32'h4, "BIST_STATUS at the end of the checks");
  endtask

  //------------------------------------------------------------------
  // tap: IDCODE, BYPASS, SCAN_CFG, and BIST across core and TAP resets
  //------------------------------------------------------------------

  // Stuck cells for the complete BIST run of test_tap: bits 12, 14 and 45 of one word of macro 15
  // read 1, so the run reports that word with bit 12
  localparam int                     FAULT_CARRIER = 3;
  localparam int                     FAULT_BANK    = 3;
  localparam logic [BANK_ADDR_W-1:0] FAULT_ADDRESS = 11'd1717;
  localparam logic [WORD_W-1:0]      FAULT_CELLS   = (64'd1 << 12) | (64'd1 << 14) | (64'd1 << 45);
  localparam logic [23:0]            FAULT_STATUS  = {6'd12, FAULT_ADDRESS, 4'(4 * FAULT_CARRIER + FAULT_BANK), 3'b001};

  // Core resets around an MBIST_STATUS capture. Position k lets rst_n fall in the k-th tck cycle
  // from the one before Select-DR, a quarter period after its rising edge, clear of both tck edges.
  localparam int  CAPTURE_RESET_POSITIONS = 4;
  localparam real CAPTURE_RESET_DELAY_NS  = 12.5;

  task automatic test_tap();
    logic [3:0] bypass_codes[6] = '{4'hF, 4'h0, 4'h5, 4'h6, 4'h9, 4'hE};
    logic [63:0] out;
    logic [3:0] captured;
    logic [31:0] status;
    longint started;
    int polls;
    start_up();

    // IDCODE is selected by reset
    u_tap.tms = 1'b0;
    @(negedge tck);
    u_tap.shift_dr(40, 64'hA5, out);
    if (out[31:0] !== ID_VALUE || out[39:32] !== 8'hA5)
      fail($sformatf("IDCODE path shifted %010h", out[39:0]));
    u_tap.shift_ir(IR_IDCODE, captured);
    if (captured !== 4'b0001)
      fail($sformatf("IR captured %04b", captured));
    u_tap.shift_dr(32, 64'h0, out);
    if (out[31:0] !== ID_VALUE)
      fail($sformatf("IDCODE %08h", out[31:0]));

    // Shifts that rest in Pause-DR and Pause-IR on the way
    u_tap.shift_dr_paused(40, 13, 64'h5A, out);
    if (out[31:0] !== ID_VALUE || out[39:32] !== 8'h5A)
      fail($sformatf("IDCODE path shifted %010h with a pause after 13 bits", out[39:0]));
    u_tap.shift_ir_paused(IR_BYPASS, 2, captured);
    if (captured !== 4'b0001)
      fail($sformatf("IR captured %04b with a pause after 2 bits", captured));
    u_tap.shift_dr_paused(17, 9, 64'h1B3C5, out);
    if (out[16:0] !== 17'h1678A)
      fail($sformatf("BYPASS shifted %05h with a pause after 9 bits", out[16:0]));

    // BYPASS and every unused code: one bit, capturing 0
    foreach (bypass_codes[k]) begin
      u_tap.shift_ir(bypass_codes[k], captured);
      u_tap.shift_dr(17, 64'h1B3C5, out);
      if (out[16:0] !== 17'h1678A)
        fail($sformatf("code %h shifted %05h, expected a one-bit bypass", bypass_codes[k], out[16:0]));
    end

    // SCAN_CFG captures scan_mode, and a TAP reset clears it
    u_tap.shift_ir(IR_SCAN_CFG, captured);
    u_tap.shift_dr(1, 64'h1, out);
    if (out[0] !== 1'b0)
      fail("SCAN_CFG captured 1 after reset");
    u_tap.shift_dr(1, 64'h0, out);
    if (out[0] !== 1'b1)
      fail("SCAN_CFG did not hold the written 1");
    tap_reset(TAP_RESET_NS);
    u_tap.reset_state();
    u_tap.shift_ir(IR_SCAN_CFG, captured);
    u_tap.shift_dr(1, 64'h0, out);
    if (out[0] !== 1'b0)
      fail("SCAN_CFG not cleared by the TAP reset");
    core_reset(CORE_RESET_NS);
    wait_core_ready();
    check_tap_status(24'h0);

    // A request while the core is in reset is discarded
    core_reset_assert();
    u_tap.shift_ir(IR_MBIST_RUN, captured);
    #(CORE_RESET_NS);
    core_reset_release();
    wait_core_ready();
    clocks(400);
    reg_expect(REG_BIST_STATUS, 32'h7, 32'h0, "BIST_STATUS after a request during core reset");

    // A core reset stops a run, and the IR left at MBIST_RUN starts no other
    u_tap.shift_ir(IR_MBIST_RUN, captured);
    polls = 0;
    do begin
      reg_read(REG_BIST_STATUS, status);
      polls++;
    end while (!status[2] && polls < 200);
    if (!status[2])
      fail("BIST did not start");
    clocks(2000);
    core_reset(CORE_RESET_NS);
    wait_core_ready();
    u_tap.idle(40);
    clocks(3000);
    reg_expect(REG_BIST_STATUS, 32'hFFFF_FFFF, 32'h0, "BIST_STATUS after a core reset in a run");

    // A TAP reset, Test-Logic-Reset and a second request leave a run going. Macro 15 has its
    // stuck cells from the request until the run is done.
    sram_fault_plant(FAULT_CARRIER, FAULT_BANK, FAULT_ADDRESS, FAULT_CELLS, FAULT_CELLS);
    u_tap.shift_ir(IR_MBIST_RUN, captured);
    polls = 0;
    do begin
      reg_read(REG_BIST_STATUS, status);
      polls++;
    end while (!status[2] && polls < 200);
    started = cycle;
    clocks(1500);
    tap_reset(TAP_RESET_NS);
    u_tap.reset_state();
    u_tap.shift_ir(IR_MBIST_RUN, captured);
    clocks(1000);
    reg_expect(REG_BIST_STATUS, 32'h7, 32'h4, "BIST_STATUS after a TAP reset in a run");
    polls = 0;
    do begin
      reg_read(REG_BIST_STATUS, status);
      polls++;
    end while (!status[0] && polls < 10000);
    sram_fault_remove();
    if (status !== 32'(FAULT_STATUS))
      fail($sformatf("BIST_STATUS %08h at the end of a run across a TAP reset, expected %08h", status,
                     32'(FAULT_STATUS)));
    if (cycle - started > BIST_RUNNING_CYCLES + 100)
      fail($sformatf("the run took %0d cycles; a second request must not extend it", cycle - started));
    clocks(2000);
    reg_expect(REG_BIST_STATUS, 32'hFFFF_FFFF, 32'(FAULT_STATUS), "BIST_STATUS long after the run");
    check_tap_status(FAULT_STATUS);

    // The next request after a finished run starts a new one, which a core reset then stops
    u_tap.shift_ir(IR_MBIST_RUN, captured);
    polls = 0;
    do begin
      reg_read(REG_BIST_STATUS, status);
      polls++;
    end while (!status[2] && polls < 200);
    if (status !== 32'h4)
      fail($sformatf("BIST_STATUS %08h after a request that follows a finished run", status));
    core_reset(CORE_RESET_NS);
    wait_core_ready();
    reg_expect(REG_BIST_STATUS, 32'hFFFF_FFFF, 32'h0, "BIST_STATUS after a core reset in the next run");

    // Every other partition finds stuck cells in its own bank k, in a complete run of its own.
    // A core reset at position k + 1 around the next MBIST_STATUS capture then clears each result.
    for (int c = 0; c < CARRIERS - 1; c++) begin
      bist_fault_run(c, c);
      capture_across_core_reset(c + 1, 1'b1);
    end

    // Core resets around a capture after passing runs. Every position needs a new run, because
    // the reset of the one before cleared the result.
    for (int position = 0; position < CAPTURE_RESET_POSITIONS; position++) begin
      run_bist(1'b0);
      capture_across_core_reset(position, 1'b0);
    end
  endtask

  // A core reset near the capture of MBIST_STATUS must give the status from before the reset or 0,
  // never a mixture of the two (Interface specification, Memory BIST status)
  function automatic string capture_reset_state(input int position);
    case (position)
      0:       return "Run-Test/Idle before Select-DR";
      1:       return "Select-DR";
      2:       return "Capture-DR";
      default: return "the first Shift-DR cycle";
    endcase
  endfunction

  // Called right after a completed run, with the TAP in Run-Test/Idle
  task automatic capture_across_core_reset(input int position, input bit faulty);
    logic [31:0] status;
    logic [23:0] held;
    logic [63:0] out;
    string where;
    where = $sformatf("%0.1f ns into %s (position %0d) after a %s run", CAPTURE_RESET_DELAY_NS,
                      capture_reset_state(position), position, faulty ? "failing" : "passing");

    // Result of the run
    reg_read(REG_BIST_STATUS, status);
    held = status[23:0];
    check_tap_status(held);

    // The TAP rests in Run-Test/Idle with MBIST_STATUS loaded. Started just after a rising edge,
    // shift_dr enters Select-DR at the next one and captures two edges later.
    @(posedge tck);
    fork
      u_tap.shift_dr(24, 64'h0, out);
      begin
        repeat (position) @(posedge tck);
        #(CAPTURE_RESET_DELAY_NS);
        core_reset(CORE_RESET_NS);
      end
    join
    wait_core_ready();
    $display("MBIST_STATUS captured %06h with rst_n falling %s", out[23:0], where);
    if (out[23:0] !== held && out[23:0] !== 24'h0)
      fail($sformatf("MBIST_STATUS captured %06h with rst_n falling %s, expected %06h or 000000", out[23:0],
                     where, held));

    // Both read 0 once the core is out of reset, with MBIST_STATUS still in the IR
    reg_expect(REG_BIST_STATUS, 32'hFFFF_FFFF, 32'h0, $sformatf("BIST_STATUS after rst_n fell %s", where));
    u_tap.shift_dr(24, 64'h0, out);
    if (out[23:0] !== 24'h0)
      fail($sformatf("MBIST_STATUS captured %06h after rst_n fell %s, expected 000000", out[23:0], where));
  endtask

  // A complete run with the stuck cells of FAULT_CELLS at PARTITION_FAULT_ADDRESS of one bank,
  // which BIST_STATUS must report with bit 12
  localparam logic [BANK_ADDR_W-1:0] PARTITION_FAULT_ADDRESS = 11'd300;

  task automatic bist_fault_run(input int carrier, input int bank);
    logic [3:0] captured;
    logic [31:0] status;
    logic [23:0] expected;
    int polls;
    expected = {6'd12, PARTITION_FAULT_ADDRESS, 4'(4 * carrier + bank), 3'b001};
    sram_fault_plant(carrier, bank, PARTITION_FAULT_ADDRESS, FAULT_CELLS, FAULT_CELLS);
    u_tap.shift_ir(IR_MBIST_RUN, captured);
    polls = 0;
    do begin
      reg_read(REG_BIST_STATUS, status);
      polls++;
    end while (!status[2] && polls < 200);
    if (!status[2])
      fail($sformatf("BIST did not start for the stuck cells of carrier %0d bank %0d", carrier, bank));
    polls = 0;
    do begin
      reg_read(REG_BIST_STATUS, status);
      polls++;
    end while (!status[0] && polls < 10000);
    sram_fault_remove();
    if (status !== 32'(expected))
      fail($sformatf("BIST_STATUS %08h after a run with stuck cells in carrier %0d bank %0d, expected %08h", status,
                     carrier, bank, 32'(expected)));
  endtask

  //------------------------------------------------------------------
  // mix: random frames, gaps and ready patterns
  //------------------------------------------------------------------

  task automatic test_mix();
    start_up();
    set_gaps(pick(0, 50));
    set_ready_all(1, pick(50, 95));
    for (int c = 0; c < CARRIERS; c++) begin
      streams[c].gap_percent = pick(0, 40);
      for (int k = 0; k < 3; k++)
        add_frame(c, pick(0, 28), 1'b1, pick(0, 1));
    end
    finish_traffic(1'b1, 1'b0);
  endtask

  //------------------------------------------------------------------
  // Dispatch
  //------------------------------------------------------------------

  task automatic run_test(input string name);
    case (name)
      "workload":     begin watchdog_ns = 2.0e6; test_workload(); end
      "mbist":        begin watchdog_ns = 1.5e6; test_mbist(); end
      "pilots":       begin watchdog_ns = 2.0e6; test_pilots(); end
      "codes":        begin watchdog_ns = 2.0e6; test_codes(); end
      "ports":        begin watchdog_ns = 2.0e6; test_ports(); end
      "stall":        begin watchdog_ns = 3.0e6; test_stall(); end
      "regs":         begin watchdog_ns = 2.0e6; test_regs(); end
      "resets":       begin watchdog_ns = 2.0e6; test_resets(); end
      "reset_sweep":  begin watchdog_ns = 2.0e6; test_reset_sweep(); end
      "bist_traffic": begin watchdog_ns = 2.5e6; test_bist_traffic(); end
      "tap":          begin watchdog_ns = 5.7e6; test_tap(); end
      "mix":          begin watchdog_ns = 2.0e6; test_mix(); end
      default:        fail($sformatf("no test named %s", name));
    endcase
  endtask

