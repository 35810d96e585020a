// Shift, capture and unload steps shared by the scan testbenches
//
// The including module declares scan_in, scan_out and scan_en, includes the chain expectations
// and defines shift_clocks(level) and capture_clock(level), which set the clocks of each step.

localparam int SHIFT_CYCLES = 2 * SCAN_LONGEST + 64;
localparam int SEARCH_SPAN  = 64;

int faults = 0;

logic [SCAN_CHAINS-1:0] shift_samples [SHIFT_CYCLES];
logic [SCAN_CHAINS-1:0] unload_samples [SCAN_LONGEST];

// Pseudo-random pattern bit of a chain, a different sequence on every chain
function automatic logic pattern_bit(int chain, int index);
  int unsigned x;
  x = (32'(chain) * 32'd7919 + 32'(index) + 32'd1) * 32'd2654435761;
  x = x ^ (x >> 15);
  x = x * 32'd2246822519;
  x = x ^ (x >> 13);
  return x[16];
endfunction

function automatic logic [SCAN_CHAINS-1:0] pattern_word(int index);
  logic [SCAN_CHAINS-1:0] word;
  for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
    word[chain] = pattern_bit(chain, index);
  end
  return word;
endfunction

task automatic fault(input string text);
  faults++;
  $display("FAIL %s", text);
endtask

// One 40 ns shift cycle (25 MHz). scan_out is sampled late in the low phase, once the lockup
// latches at the chain ends have opened, so it shows the last flop of each chain.
task automatic shift_cycle(input logic [SCAN_CHAINS-1:0] value, output logic [SCAN_CHAINS-1:0] sampled);
  shift_clocks(1'b1);
  #10;
  scan_in = value;
  #10;
  shift_clocks(1'b0);
  #15;
  sampled = scan_out;
  #5;
endtask

// Does chain k deliver the pattern after delay d over the whole shift?
function automatic int mismatches(int chain, int delay);
  int count = 0;
  for (int index = delay; index < SHIFT_CYCLES; index++) begin
    if (shift_samples[index][chain] !== pattern_bit(chain, index - delay)) begin
      count++;
    end
  end
  return count;
endfunction

// Shift the pattern through every chain and compare each output with its input, delayed by the
// chain's length
task automatic shift_pattern();
  for (int index = 0; index < SHIFT_CYCLES; index++) begin
    shift_cycle(pattern_word(index), shift_samples[index]);
  end

  for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
    int errors;
    int found;
    errors = mismatches(chain, SCAN_LENGTH[chain]);
    if (errors == 0) begin
      $display("PASS chain %0d: the pattern arrives after %0d shift cycles, the chain file gives %0d flops",
               chain, SCAN_LENGTH[chain], SCAN_LENGTH[chain]);
      continue;
    end
    found = -1;
    for (int delay = SCAN_LENGTH[chain] - SEARCH_SPAN; delay <= SCAN_LENGTH[chain] + SEARCH_SPAN; delay++) begin
      if (delay > 0 && mismatches(chain, delay) == 0) begin
        found = delay;
        break;
      end
    end
    if (found >= 0) begin
      fault($sformatf("chain %0d: the pattern arrives after %0d shift cycles, the chain file gives %0d flops",
                      chain, found, SCAN_LENGTH[chain]));
    end else begin
      fault($sformatf("chain %0d: %0d of %0d bits differ from the pattern delayed by %0d, and no delay within %0d of it fits",
                      chain, errors, SHIFT_CYCLES - SCAN_LENGTH[chain], SCAN_LENGTH[chain], SEARCH_SPAN));
    end
  end
endtask

// One capture pulse with scan_en low, then unload. The first unload sample is the last flop of
// each chain, taken after the capture pulse; position p of a chain comes out at sample N - 1 - p.
task automatic capture_and_unload();
  int unknown [SCAN_CHAINS];
  int changed = 0;
  int unknown_capture = 0;

  #10;
  scan_en = 1'b0;
  #10;
  capture_clock(1'b1);
  #10;
  capture_clock(1'b0);
  #5;
  unload_samples[0] = scan_out;
  #5;
  scan_en = 1'b1;
  for (int index = 1; index < SCAN_LONGEST; index++) begin
    shift_cycle('0, unload_samples[index]);
  end

  // Every flop known, and the capture changed some of them
  for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
    unknown[chain] = 0;
    for (int position = 0; position < SCAN_LENGTH[chain]; position++) begin
      logic captured;
      logic loaded;
      captured = unload_samples[SCAN_LENGTH[chain] - 1 - position][chain];
      loaded   = pattern_bit(chain, SHIFT_CYCLES - 1 - position);
      if ($isunknown(captured)) begin
        unknown[chain]++;
      end else if (captured !== loaded) begin
        changed++;
      end
    end
    if (unknown[chain] != 0) begin
      fault($sformatf("chain %0d: %0d flops unknown after the capture", chain, unknown[chain]));
    end
  end

  // Read-data capture registers
  for (int flop = 0; flop < CAPTURE_FLOPS; flop++) begin
    int chain;
    int position;
    chain    = CAPTURE_CHAIN[flop];
    position = CAPTURE_POSITION[flop];
    if ($isunknown(unload_samples[SCAN_LENGTH[chain] - 1 - position][chain])) begin
      unknown_capture++;
      if (unknown_capture <= 5) begin
        fault($sformatf("read-data register %s (chain %0d, position %0d) is unknown after the capture",
                        CAPTURE_NAME[flop], chain, position));
      end
    end
  end

  if (unknown_capture == 0) begin
    $display("PASS capture: %0d read-data registers known after the capture pulse", CAPTURE_FLOPS);
  end else begin
    fault($sformatf("capture: %0d of %0d read-data registers unknown", unknown_capture, CAPTURE_FLOPS));
  end
  if (changed == 0) begin
    fault("capture: no flop changed, so the capture pulse loaded nothing");
  end else begin
    $display("capture: %0d flops took a value other than the one shifted in", changed);
  end
endtask
