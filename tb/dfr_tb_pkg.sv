// Port frame records and the scoreboard that matches them against the model
package dfr_tb_pkg;
  import dfr_pkg::*;
  import dfr_model_pkg::*;

  class dfr_tb_frame;
    int          port;
    logic [DESC_W-1:0] desc;
    logic [WORD_W-1:0] words[$];
    longint      desc_cycle;
    longint      first_cycle;
    longint      last_cycle;
  endclass

  // Symbols waiting for one carrier input, with the carrier's reference model
  class dfr_tb_stream;
    int carrier;
    byte stream_i[$];
    byte stream_q[$];
    int  lengths[$];
    dfr_carrier_model model;

    // Gaps: a symbol is held back with this chance in percent
    int gap_percent;
    int unsigned gap_state;
    bit running;
    bit mute;

    // Source calls whose symbols the partition still drops after a core reset
    int reset_drops;

    // Position: symbols sent, frames started, symbol within the frame being sent
    longint sent;
    int frames_started;
    int position;
    int length;

    function new(input int index);
      carrier = index;
      model = new();
      gap_percent = 0;
      gap_state = 32'h1234_0001 + index;
      running = 1'b1;
      mute = 1'b0;
      reset_drops = 0;
      sent = 0;
      frames_started = 0;
      position = 0;
      length = 0;
    endfunction

    function void append(input byte frame_i[$], input byte frame_q[$]);
      foreach (frame_i[k]) begin
        stream_i.push_back(frame_i[k]);
        stream_q.push_back(frame_q[k]);
      end
      lengths.push_back(frame_i.size());
    endfunction

    function void seed_gaps(input int unsigned seed);
      gap_state = seed ^ (32'h9E37_79B9 * (carrier + 1));
      if (gap_state == 0)
        gap_state = 1;
    endfunction

    function int pending();
      return stream_i.size();
    endfunction

    function int left_in_frame();
      return length - position;
    endfunction

    function void flush();
      stream_i.delete();
      stream_q.delete();
      lengths.delete();
      position = 0;
      length = 0;
    endfunction

    // One clock cycle: the next symbol, or none
    function bit next(output byte symbol_i, output byte symbol_q);
      bit gap;
      bit sending;
      bit dropped;
      gap = gap_percent > 0 && dfr_rand_range(gap_state, 0, 99) < gap_percent;
      sending = running && !gap && stream_i.size() > 0;
      dropped = reset_drops > 0;
      if (dropped)
        reset_drops--;
      if (sending) begin
        symbol_i = stream_i.pop_front();
        symbol_q = stream_q.pop_front();
        if (position == length && lengths.size() > 0) begin
          length = lengths.pop_front();
          position = 0;
          frames_started++;
        end
        position++;
        sent++;
      end
      if (!mute) begin
        if (sending && !dropped)
          model.push(symbol_i, symbol_q);
        else
          model.idle();
      end
      return sending;
    endfunction
  endclass

  // Every carrier's frames must leave in order, whole and word for word.
  // A model frame that is passed over counts as dropped.
  class dfr_tb_scoreboard;
    dfr_carrier_model models[CARRIERS];
    int matched[CARRIERS];
    int skipped[CARRIERS];
    dfr_tb_frame seen[$];
    int errors;
    int verbose;

    function new();
      errors = 0;
      verbose = 0;
      clear();
    endfunction

    function void clear();
      for (int c = 0; c < CARRIERS; c++) begin
        matched[c] = 0;
        skipped[c] = 0;
      end
    endfunction

    function string show(input frame_info_t info);
      return $sformatf("seq %0d modcod %0d short %0d pilots %0d words %0d gain %02h snr %04h",
                       info.seq, info.modcod, info.short_frame, info.pilots, info.words, info.gain, info.snr);
    endfunction

    function void check(input dfr_tb_frame frame, input longint cycle);
      int carrier;
      frame_info_t shown;
      int found;
      dfr_expected_frame expected;
      carrier = int'(frame.desc[1:0]);
      shown = frame_info_t'(frame.desc[DESC_W-1:2]);
      found = -1;
      foreach (models[carrier].done[k]) begin
        if (models[carrier].done[k].info == shown) begin
          found = k;
          break;
        end
      end
      if (found < 0) begin
        errors++;
        $display("ERROR scoreboard: dec%0d cycle %0d carrier %0d frame not expected: %s",
                 frame.port, cycle, carrier, show(shown));
        if (models[carrier].done.size() > 0)
          $display("      next expected: %s", show(models[carrier].done[0].info));
        else
          $display("      no frame expected");
        return;
      end
      repeat (found) begin
        expected = models[carrier].done.pop_front();
        skipped[carrier]++;
        if (verbose > 0)
          $display("scoreboard: carrier %0d frame %s not delivered", carrier, show(expected.info));
      end
      expected = models[carrier].done.pop_front();
      if (frame.words.size() != expected.words.size() || frame.words.size() != int'(shown.words)) begin
        errors++;
        $display("ERROR scoreboard: dec%0d cycle %0d carrier %0d %s: %0d words, expected %0d",
                 frame.port, cycle, carrier, show(shown), frame.words.size(), expected.words.size());
        return;
      end
      foreach (frame.words[n]) begin
        if (frame.words[n] !== expected.words[n]) begin
          errors++;
          $display("ERROR scoreboard: dec%0d cycle %0d carrier %0d %s: word %0d is %016h, expected %016h",
                   frame.port, cycle, carrier, show(shown), n, frame.words[n], expected.words[n]);
          return;
        end
      end
      matched[carrier]++;
      frame.words.delete();
      seen.push_back(frame);
      if (verbose > 0)
        $display("scoreboard: dec%0d carrier %0d %s ok", frame.port, carrier, show(shown));
    endfunction

    // Frames the model finished that never came out
    function int left(input int carrier);
      return models[carrier].done.size();
    endfunction

    function void forget(input int carrier);
      skipped[carrier] += models[carrier].done.size();
      models[carrier].done.delete();
    endfunction

  endclass

  // Stuck SRAM cells, read by the SRAM model. Every bank registers its instance path at time 0.
  // A test picks one bank, whose cells are stuck only while sram_fault_on is 1.
  string                  sram_paths[$];
  int                     sram_fault_bank = -1;
  bit                     sram_fault_on = 1'b0;
  logic [BANK_ADDR_W-1:0] sram_fault_address = '0;
  logic [WORD_W-1:0]      sram_fault_mask = '0;
  logic [WORD_W-1:0]      sram_fault_value = '0;
  longint                 sram_fault_reads = 0;

  function automatic bit contains(input string text, input string part);
    for (int k = 0; k + part.len() <= text.len(); k++)
      if (text.substr(k, k + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

endpackage
