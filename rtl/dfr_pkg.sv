// Shared sizes, field layouts and register offsets of the deframer
package dfr_pkg;

  // Symbols and words
  localparam int SYM_W       = 8;
  localparam int OUT_W       = 6;
  localparam int SYM_PER_WORD = 5;
  localparam int WORD_W      = 64;

  // Frame buffer: 32 slots of 256 words over four 2048x64 banks
  localparam int BANKS       = 4;
  localparam int BANK_ADDR_W = 11;
  localparam int SLOTS       = 32;
  localparam int SLOT_W      = 5;
  localparam int SLOT_WORDS  = 256;
  localparam int WCOUNT_W    = 13;   // words in a frame, at most 6480

  // Register write data: the widest register field (the Gold seeds) has 18 bits
  localparam int REG_DATA_W  = 18;

  // Carriers and decoder ports
  localparam int CARRIERS    = 4;
  localparam int PORTS       = 3;
  localparam int PORT_FIFO_DEPTH = 16;

  // Finished-frame descriptor from a partition (dsc_info), LSB first:
  // modcod[4:0], short, pilots, words[12:0], gain[7:0], snr[15:0], seq[7:0]
  localparam int INFO_W      = 52;
  // Port sideband (decK_desc) adds the carrier number below the partition's fields
  localparam int DESC_W      = INFO_W + 2;

  typedef struct packed {
    logic [7:0]          seq;
    logic [15:0]         snr;
    logic [7:0]          gain;
    logic [WCOUNT_W-1:0] words;
    logic                pilots;
    logic                short_frame;
    logic [4:0]          modcod;
  } frame_info_t;

  // BIST data patterns
  localparam logic [1:0] PAT_SOLID   = 2'd0;
  localparam logic [1:0] PAT_CHECKER = 2'd1;
  localparam logic [1:0] PAT_ADDRESS = 2'd2;

  // Scan
  localparam int TOP_CHAINS  = 16;
  localparam int CAR_CHAINS  = 4;

endpackage
