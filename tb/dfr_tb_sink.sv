// Decoder port sink: ready patterns, frame capture and port rules
module dfr_tb_sink
  import dfr_tb_pkg::*;
#(
  parameter int PORT = 0
)(
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,
  input  logic        valid,
  output logic        ready,
  input  logic [63:0] data,
  input  logic        last,
  input  logic [53:0] desc
);

  // Ready modes
  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;
  localparam int READY_LASTS  = 3;
  localparam int READY_COUNT  = 4;

  int mode = READY_HIGH;
  int percent = 100;
  int allowance = 0;
  int errors = 0;
  int frames = 0;
  dfr_tb_scoreboard board;
  dfr_tb_frame current;
  bit showing;
  longint shown_cycle;
  logic [53:0] last_desc;
  longint desc_cycle;
  logic held_valid;
  logic [63:0] held_data;
  logic held_last;
  logic held_pending;
  int partial = 0;
  bit reset_seen = 1'b0;

  initial begin
    ready = 1'b1;
    current = null;
    showing = 1'b0;
    shown_cycle = 0;
    last_desc = '0;
    desc_cycle = 0;
    held_pending = 1'b0;
  end

  function automatic void set_ready(input int new_mode, input int new_percent);
    mode = new_mode;
    percent = new_percent;
  endfunction

  // Ready until this many more words have been taken, then low
  function automatic void allow(input int words);
    allowance = words;
    mode = READY_COUNT;
  endfunction

  // Throw away a frame cut by a core reset
  function automatic void forget();
    if (current != null)
      partial++;
    current = null;
    showing = 1'b0;
    held_pending = 1'b0;
  endfunction

  function automatic bit pick_ready(input bit at_last);
    case (mode)
      READY_HIGH:   return 1'b1;
      READY_LOW:    return 1'b0;
      READY_RANDOM: return $urandom_range(99) < percent;
      READY_COUNT:  return allowance > 0;
      // Ready mostly high, but dropped often while a last word is shown
      default:      return at_last ? ($urandom_range(99) < 30) : ($urandom_range(99) < 90);
    endcase
  endfunction

  // Ports are judged once a falling reset has acted
  always @(negedge rst_n)
    if ($realtime > 0.0)
      reset_seen = 1'b1;

  always @(posedge clk or negedge rst_n) begin
    if (rst_n !== 1'b1) begin
      forget();
      ready <= pick_ready(1'b0);
    end else if (reset_seen) begin
      // Grant marker: the sideband is loaded at the grant
      if (desc !== last_desc) begin
        if (current != null) begin
          $display("ERROR dec%0d: descriptor changed inside a frame at cycle %0d", PORT, cycle);
          errors++;
        end
        last_desc = desc;
        desc_cycle = cycle;
      end

      // A shown word holds until it is taken
      if (held_pending && (valid !== 1'b1 || data !== held_data || last !== held_last)) begin
        $display("ERROR dec%0d: word withdrawn or changed before its handshake at cycle %0d", PORT, cycle);
        errors++;
      end
      if (valid === 1'bx || (valid && $isunknown({data, last}))) begin
        $display("ERROR dec%0d: unknown valid, data or last at cycle %0d", PORT, cycle);
        errors++;
      end

      if (valid && current == null && !showing) begin
        showing = 1'b1;
        shown_cycle = cycle;
      end
      if (valid && ready) begin
        if (allowance > 0)
          allowance--;
        if (current == null) begin
          current = new;
          current.port = PORT;
          current.desc = desc;
          current.desc_cycle = desc_cycle;
          current.first_cycle = shown_cycle;
        end
        current.words.push_back(data);
        if (last) begin
          current.last_cycle = cycle;
          frames++;
          if (board != null)
            board.check(current, cycle);
          current = null;
          showing = 1'b0;
        end
      end
      held_pending = valid && !ready;
      held_data = data;
      held_last = last;

      ready <= pick_ready(valid && last);
    end
  end

endmodule
