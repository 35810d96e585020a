// Frame buffer of one carrier: 32 slots of 256 words over four SRAM banks.
// Packed words are written through a one-word buffer, taking a free slot at every 256th word and
// chaining it in the link table. A finished frame is offered to the top as a descriptor and, once
// taken, waits in a FIFO of first slots until the read engine drains it under credit control and
// releases each slot after its last word. A frame that finds no slot, or that the top refuses, is
// dropped whole; each slot carries its owner (writer, descriptor or queue) so a drop frees it at once.
module dfr_buf_ctrl
  import dfr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     scan_mode,

  // Packed words
  input  logic                     pk_valid,
  input  logic [WORD_W-1:0]        pk_data,
  input  logic                     pk_first,
  input  logic                     pk_last,
  input  frame_info_t              pk_info,

  // Frame SNR
  input  logic                     snr_valid,
  input  logic [15:0]              snr_value,

  // Descriptor hand-off
  output logic                     dsc_valid,
  output frame_info_t              dsc_info,
  input  logic                     dsc_ack,
  input  logic                     dsc_taken,

  // Drain
  input  logic                     rd_start,
  input  logic                     rd_credit,
  output logic                     rd_valid,
  output logic [WORD_W-1:0]        rd_data,
  output logic                     rd_last,

  // Memory BIST
  input  logic                     bist_quiesce,
  output logic                     bist_idle,
  input  logic                     bist_en,
  input  logic                     bist_men,
  input  logic                     bist_wen,
  input  logic                     bist_ren,
  input  logic [BANK_ADDR_W-1:0]   bist_addr,
  input  logic [1:0]               bist_pat,
  input  logic                     bist_inv,
  input  logic                     bist_cmp,
  output logic [BANKS-1:0]         bist_fail,
  output logic [BANKS*6-1:0]       bist_bit,

  // Status and events
  output logic [5:0]               free_slots,
  output logic                     ev_drop_noslot,
  output logic                     ev_drop_queue,
  output logic                     ev_drop_bist,
  output logic                     ev_frame_ok,
  output frame_info_t              last_info
);

  localparam int FIFO_DEPTH = 16;
  localparam int FIFO_W     = 4;
  localparam int CREDIT_W   = 5;
  localparam int WORD_IDX_W = 8;

  localparam logic [1:0] SLOT_FREE   = 2'd0;
  localparam logic [1:0] SLOT_WRITE  = 2'd1;
  localparam logic [1:0] SLOT_DONE   = 2'd2;
  localparam logic [1:0] SLOT_QUEUED = 2'd3;

  // Input registers
  logic quiesce;
  logic start;
  logic credit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiesce <= 1'b0;
      start   <= 1'b0;
      credit  <= 1'b0;
    end else begin
      quiesce <= bist_quiesce;
      start   <= rd_start;
      credit  <= rd_credit;
    end
  end

  // Slot owners, free pick and count
  logic [SLOTS-1:0][1:0] slot_state;
  logic [SLOTS-1:0]      slot_free;
  logic [SLOT_W-1:0]     pick_next;
  logic                  pick_found;
  logic [5:0]            free_count;
  logic [SLOT_W-1:0]     pick;
  logic                  pick_valid;

  always_comb begin
    pick_next  = '0;
    pick_found = 1'b0;
    free_count = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      slot_free[i] = (slot_state[i] == SLOT_FREE);
      if (slot_free[i]) begin
        pick_next  = SLOT_W'(i);
        pick_found = 1'b1;
      end
      free_count = free_count + 6'(slot_free[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick       <= '0;
      pick_valid <= 1'b0;
      free_slots <= '0;
    end else begin
      pick       <= pick_next;
      pick_valid <= pick_found;
      free_slots <= free_count;
    end
  end

  // Write side
  logic                  write_active;
  logic [SLOT_W-1:0]     write_slot;
  logic [SLOT_W-1:0]     write_first;
  logic [WORD_IDX_W-1:0] write_index;
  logic                  frame_word;
  logic                  need_slot;
  logic                  slot_miss;
  logic                  word_take;
  logic                  allocate;
  logic [SLOT_W-1:0]     word_slot;
  logic [WORD_IDX_W-1:0] word_index;
  logic                  frame_end;
  logic                  desc_free;
  logic                  write_complete;
  logic                  write_refused;
  logic                  write_bist_drop;

  assign frame_word      = pk_valid & ~quiesce & (pk_first | write_active);
  assign need_slot       = pk_first | (write_index == '0);
  assign slot_miss       = frame_word & need_slot & ~pick_valid;
  assign word_take       = frame_word & ~slot_miss;
  assign allocate        = word_take & need_slot;
  assign word_slot       = need_slot ? pick : write_slot;
  assign word_index      = pk_first ? '0 : write_index;
  assign frame_end       = word_take & pk_last;
  assign write_complete  = frame_end & desc_free;
  assign write_refused   = frame_end & ~desc_free;
  assign write_bist_drop = quiesce & (write_active | (pk_valid & pk_first));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_active <= 1'b0;
      write_slot   <= '0;
      write_first  <= '0;
      write_index  <= '0;
    end else begin
      if (quiesce | slot_miss) begin
        write_active <= 1'b0;
      end else if (word_take) begin
        write_active <= ~pk_last;
      end

      if (word_take) begin
        write_slot  <= word_slot;
        write_index <= word_index + 1'b1;
      end

      if (allocate & pk_first) begin
        write_first <= pick;
      end
    end
  end

  // Link table: next slot, or the index of the frame's last word in its last slot
  logic [SLOTS-1:0]                 link_end;
  logic [SLOTS-1:0][WORD_IDX_W-1:0] link_value;
  logic                             link_write;
  logic [SLOT_W-1:0]                link_slot;
  logic                             link_end_next;
  logic [WORD_IDX_W-1:0]            link_value_next;

  assign link_write      = word_take & ((need_slot & ~pk_first) | pk_last);
  assign link_slot       = pk_last ? word_slot : write_slot;
  assign link_end_next   = pk_last;
  assign link_value_next = pk_last ? word_index : WORD_IDX_W'(pick);

  for (genvar s = 0; s < SLOTS; s++) begin : g_link
    logic                  link_clk;
    logic                  end_q;
    logic [WORD_IDX_W-1:0] value_q;

    dfr_clock_gate u_link_gate (
      .clk     (clk),
      .enable  (link_write & (link_slot == SLOT_W'(s))),
      .scan_en (scan_en),
      .gclk    (link_clk)
    );

    always_ff @(posedge link_clk or negedge rst_n) begin
      if (!rst_n) begin
        end_q   <= 1'b0;
        value_q <= '0;
      end else begin
        end_q   <= link_end_next;
        value_q <= link_value_next;
      end
    end

    assign link_end[s]   = end_q;
    assign link_value[s] = value_q;
  end

  // Write buffer
  logic                   wbuf_valid;
  logic [1:0]             wbuf_bank;
  logic [BANK_ADDR_W-1:0] wbuf_addr;
  logic [WORD_W-1:0]      wbuf_data;
  logic                   wbuf_clk;
  logic                   write_go;

  dfr_clock_gate u_wbuf_gate (
    .clk     (clk),
    .enable  (word_take),
    .scan_en (scan_en),
    .gclk    (wbuf_clk)
  );

  always_ff @(posedge wbuf_clk or negedge rst_n) begin
    if (!rst_n) begin
      wbuf_bank <= '0;
      wbuf_addr <= '0;
      wbuf_data <= '0;
    end else begin
      wbuf_bank <= word_index[1:0];
      wbuf_addr <= {word_slot, word_index[WORD_IDX_W-1:2]};
      wbuf_data <= pk_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wbuf_valid <= 1'b0;
    end else begin
      wbuf_valid <= word_take | (wbuf_valid & ~write_go);
    end
  end

  // SNR pairing: an SNR goes to the frame that ended last without one, or waits for the next end
  logic        any_end;
  logic        snr_owed;
  logic        snr_early;
  logic [15:0] snr_hold;
  logic        snr_hold_clk;
  logic        snr_keep;
  logic        snr_to_desc;

  assign any_end     = pk_valid & pk_last;
  assign snr_keep    = snr_valid & ~snr_owed & ~any_end;

  dfr_clock_gate u_snr_gate (
    .clk     (clk),
    .enable  (snr_keep),
    .scan_en (scan_en),
    .gclk    (snr_hold_clk)
  );

  always_ff @(posedge snr_hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      snr_hold <= '0;
    end else begin
      snr_hold <= snr_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snr_owed  <= 1'b0;
      snr_early <= 1'b0;
    end else if (any_end) begin
      snr_owed  <= ~(snr_early | snr_valid);
      snr_early <= 1'b0;
    end else if (snr_valid) begin
      snr_owed  <= 1'b0;
      snr_early <= ~snr_owed;
    end
  end

  // Descriptor stage
  logic              desc_full;
  logic              desc_snr;
  logic [SLOT_W-1:0] desc_first;
  frame_info_t       desc_info;
  frame_info_t       desc_fields;
  logic [15:0]       desc_snr_value;
  logic              desc_offer;
  logic              desc_accept;
  logic              desc_refuse;
  logic              desc_bist_drop;
  logic              desc_clk;
  logic              desc_snr_clk;

  assign desc_offer     = desc_full & desc_snr;
  assign desc_accept    = desc_offer & dsc_ack & dsc_taken & ~quiesce;
  assign desc_refuse    = desc_offer & dsc_ack & ~dsc_taken & ~quiesce;
  assign desc_free      = ~desc_full | desc_accept | desc_refuse;
  assign desc_bist_drop = quiesce & desc_full;
  assign snr_to_desc    = snr_valid & snr_owed & ~any_end & desc_full & ~desc_snr;

  dfr_clock_gate u_desc_gate (
    .clk     (clk),
    .enable  (write_complete),
    .scan_en (scan_en),
    .gclk    (desc_clk)
  );

  always_ff @(posedge desc_clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_first  <= '0;
      desc_fields <= '0;
    end else begin
      desc_first  <= pk_first ? pick : write_first;
      desc_fields <= pk_info;
    end
  end

  dfr_clock_gate u_desc_snr_gate (
    .clk     (clk),
    .enable  (write_complete | snr_to_desc),
    .scan_en (scan_en),
    .gclk    (desc_snr_clk)
  );

  always_ff @(posedge desc_snr_clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_snr_value <= '0;
    end else if (write_complete & snr_early) begin
      desc_snr_value <= snr_hold;
    end else begin
      desc_snr_value <= snr_value;
    end
  end

  always_comb begin
    desc_info     = desc_fields;
    desc_info.snr = desc_snr_value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_full <= 1'b0;
      desc_snr  <= 1'b0;
    end else if (quiesce) begin
      desc_full <= 1'b0;
      desc_snr  <= 1'b0;
    end else if (write_complete) begin
      desc_full <= 1'b1;
      desc_snr  <= snr_early | snr_valid;
    end else if (desc_accept | desc_refuse) begin
      desc_full <= 1'b0;
      desc_snr  <= 1'b0;
    end else if (snr_to_desc) begin
      desc_snr  <= 1'b1;
    end
  end

  // The acknowledge arrives one register late, so the offer is dropped in the acknowledge cycle
  // itself to keep the boundary register from presenting it a second time.
  assign dsc_valid = desc_offer & ~dsc_ack & ~quiesce;
  assign dsc_info  = desc_info;

  // Last accepted frame
  logic last_clk;

  dfr_clock_gate u_last_gate (
    .clk     (clk),
    .enable  (desc_accept),
    .scan_en (scan_en),
    .gclk    (last_clk)
  );

  always_ff @(posedge last_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_info <= '0;
    end else begin
      last_info <= desc_info;
    end
  end

  // Accepted frames in arrival order
  logic [FIFO_DEPTH-1:0][SLOT_W-1:0] fifo_slot;
  logic [FIFO_W-1:0]                 fifo_write;
  logic [FIFO_W-1:0]                 fifo_read;
  logic [SLOT_W-1:0]                 head_slot;

  assign head_slot = fifo_slot[fifo_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_slot  <= '0;
      fifo_write <= '0;
      fifo_read  <= '0;
    end else begin
      if (desc_accept) begin
        fifo_slot[fifo_write] <= desc_first;
      end

      if (quiesce) begin
        fifo_write <= '0;
        fifo_read  <= '0;
      end else begin
        if (desc_accept) begin
          fifo_write <= fifo_write + 1'b1;
        end
        if (start) begin
          fifo_read <= fifo_read + 1'b1;
        end
      end
    end
  end

  // Read engine
  // The registered start selects the head frame's first word directly, so the first read leaves
  // in the cycle after rd_start with no wait for the engine's own registers.
  logic                  read_active;
  logic [SLOT_W-1:0]     read_slot;
  logic [WORD_IDX_W-1:0] read_index;
  logic [CREDIT_W-1:0]   credits;
  logic [SLOT_W-1:0]     cur_slot;
  logic [WORD_IDX_W-1:0] cur_index;
  logic                  read_issue;
  logic                  cur_end;
  logic                  cur_slot_done;
  logic [1:0]            read_bank;
  logic [BANK_ADDR_W-1:0] read_addr;

  assign cur_slot      = start ? head_slot : read_slot;
  assign cur_index     = start ? '0 : read_index;
  assign read_issue    = start | (read_active & (credits != '0));
  assign cur_end       = link_end[cur_slot] & (link_value[cur_slot] == cur_index);
  assign cur_slot_done = cur_end | (cur_index == '1);
  assign read_bank     = cur_index[1:0];
  assign read_addr     = {cur_slot, cur_index[WORD_IDX_W-1:2]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_slot   <= '0;
      read_index  <= '0;
      credits     <= '0;
    end else begin
      if (read_issue) begin
        read_active <= ~cur_end;
        read_index  <= cur_index + 1'b1;
        read_slot   <= (cur_index == '1) ? link_value[cur_slot][SLOT_W-1:0] : cur_slot;
      end

      if (start) begin
        credits <= CREDIT_W'(PORT_FIFO_DEPTH - 1);
      end else begin
        credits <= credits - CREDIT_W'(read_issue) + CREDIT_W'(credit);
      end
    end
  end

  // Slot owner update
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic writer;
    logic release_slot;

    assign writer       = (slot_state[s] == SLOT_WRITE) | (allocate & (pick == SLOT_W'(s)));
    assign release_slot = read_issue & cur_slot_done & (cur_slot == SLOT_W'(s));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_state[s] <= SLOT_FREE;
      end else if (quiesce) begin
        slot_state[s] <= SLOT_FREE;
      end else if (writer) begin
        if (write_complete) begin
          slot_state[s] <= SLOT_DONE;
        end else if (slot_miss | write_refused) begin
          slot_state[s] <= SLOT_FREE;
        end else begin
          slot_state[s] <= SLOT_WRITE;
        end
      end else if (slot_state[s] == SLOT_DONE) begin
        if (desc_accept) begin
          slot_state[s] <= SLOT_QUEUED;
        end else if (desc_refuse) begin
          slot_state[s] <= SLOT_FREE;
        end
      end else if (slot_state[s] == SLOT_QUEUED) begin
        if (release_slot) begin
          slot_state[s] <= SLOT_FREE;
        end
      end
    end
  end

  // Bank access: the buffered write waits one cycle when the drain reads its bank
  logic [BANKS-1:0] bank_read;
  logic [BANKS-1:0] bank_write;

  assign write_go = wbuf_valid & ~(read_issue & (read_bank == wbuf_bank));

  for (genvar b = 0; b < BANKS; b++) begin : g_access
    assign bank_read[b]  = read_issue & (read_bank == 2'(b));
    assign bank_write[b] = write_go & (wbuf_bank == 2'(b));
  end

  // Buffer and link-table hazards
  // The assertions sample rst_n on the clock, which is not logic, so the mixed-use warning is off.
  /* verilator lint_off SYNCASYNCNET */
  write_buffer_free: assert property (@(posedge clk) disable iff (!rst_n) word_take |-> ~wbuf_valid | write_go);
  single_link_write: assert property (@(posedge clk) disable iff (!rst_n) frame_end & ~pk_first |-> ~need_slot);
  /* verilator lint_on SYNCASYNCNET */

  // Read pipeline: bank, capture, output register
  logic       issued;
  logic [1:0] issued_bank;
  logic       issued_last;
  logic       captured;
  logic [1:0] captured_bank;
  logic       captured_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued        <= 1'b0;
      issued_bank   <= '0;
      issued_last   <= 1'b0;
      captured      <= 1'b0;
      captured_bank <= '0;
      captured_last <= 1'b0;
    end else begin
      issued        <= read_issue;
      issued_bank   <= read_bank;
      issued_last   <= cur_end;
      captured      <= issued;
      captured_bank <= issued_bank;
      captured_last <= issued_last;
    end
  end

  // BIST command input register
  logic                   bist_en_q;
  logic                   bist_men_q;
  logic                   bist_wen_q;
  logic                   bist_ren_q;
  logic [BANK_ADDR_W-1:0] bist_addr_q;
  logic [1:0]             bist_pat_q;
  logic                   bist_inv_q;
  logic                   bist_cmp_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q   <= 1'b0;
      bist_men_q  <= 1'b0;
      bist_wen_q  <= 1'b0;
      bist_ren_q  <= 1'b0;
      bist_addr_q <= '0;
      bist_pat_q  <= PAT_SOLID;
      bist_inv_q  <= 1'b0;
      bist_cmp_q  <= 1'b0;
    end else begin
      bist_en_q   <= bist_en;
      bist_men_q  <= bist_men;
      bist_wen_q  <= bist_wen;
      bist_ren_q  <= bist_ren;
      bist_addr_q <= bist_addr;
      bist_pat_q  <= bist_pat;
      bist_inv_q  <= bist_inv;
      bist_cmp_q  <= bist_cmp;
    end
  end

  // The compare parameters follow a read through the collar register, the bank and the capture
  // register. One copy serves all four collars.
  logic [BANK_ADDR_W-1:0] bist_addr_pins;
  logic [1:0]             bist_pat_pins;
  logic                   bist_inv_pins;
  logic                   bist_cmp_pins;
  logic [BANK_ADDR_W-1:0] bist_addr_read;
  logic [1:0]             bist_pat_read;
  logic                   bist_inv_read;
  logic                   bist_cmp_read;
  logic [BANK_ADDR_W-1:0] bist_addr_check;
  logic [1:0]             bist_pat_check;
  logic                   bist_inv_check;
  logic                   bist_cmp_check;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_addr_pins  <= '0;
      bist_pat_pins   <= PAT_SOLID;
      bist_inv_pins   <= 1'b0;
      bist_cmp_pins   <= 1'b0;
      bist_addr_read  <= '0;
      bist_pat_read   <= PAT_SOLID;
      bist_inv_read   <= 1'b0;
      bist_cmp_read   <= 1'b0;
      bist_addr_check <= '0;
      bist_pat_check  <= PAT_SOLID;
      bist_inv_check  <= 1'b0;
      bist_cmp_check  <= 1'b0;
    end else begin
      bist_addr_pins  <= bist_addr_q;
      bist_pat_pins   <= bist_pat_q;
      bist_inv_pins   <= bist_inv_q;
      bist_cmp_pins   <= bist_cmp_q;
      bist_addr_read  <= bist_addr_pins;
      bist_pat_read   <= bist_pat_pins;
      bist_inv_read   <= bist_inv_pins;
      bist_cmp_read   <= bist_cmp_pins;
      bist_addr_check <= bist_addr_read;
      bist_pat_check  <= bist_pat_read;
      bist_inv_check  <= bist_inv_read;
      bist_cmp_check  <= bist_cmp_read;
    end
  end

  // Banks and collars
  logic [BANKS-1:0][WORD_W-1:0] capture_data;
  logic [BANKS-1:0]             collar_fail;
  logic [BANKS-1:0][5:0]        collar_bit;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic                   sram_men;
    logic                   sram_wen;
    logic                   sram_ren;
    logic [BANK_ADDR_W-1:0] sram_addr;
    logic [WORD_W-1:0]      sram_din;
    logic [WORD_W-1:0]      sram_dout;
    logic                   sram_bist_en;
    logic                   sram_bist_men;
    logic                   sram_bist_wen;
    logic                   sram_bist_ren;
    logic [BANK_ADDR_W-1:0] sram_bist_addr;
    logic [WORD_W-1:0]      sram_bist_din;

    dfr_bist_collar u_collar (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .scan_mode      (scan_mode),
      .cmd_en         (bist_en_q),
      .cmd_men        (bist_men_q),
      .cmd_wen        (bist_wen_q),
      .cmd_ren        (bist_ren_q),
      .cmd_addr       (bist_addr_q),
      .cmd_pat        (bist_pat_q),
      .cmd_inv        (bist_inv_q),
      .capture_cmp    (bist_cmp_read),
      .check_addr     (bist_addr_check),
      .check_pat      (bist_pat_check),
      .check_inv      (bist_inv_check),
      .check_cmp      (bist_cmp_check),
      .func_men       (bank_read[b] | bank_write[b]),
      .func_wen       (bank_write[b]),
      .func_ren       (bank_read[b]),
      .func_addr      (bank_write[b] ? wbuf_addr : read_addr),
      .func_din       (wbuf_data),
      .func_capture   (issued & (issued_bank == 2'(b))),
      .sram_men       (sram_men),
      .sram_wen       (sram_wen),
      .sram_ren       (sram_ren),
      .sram_addr      (sram_addr),
      .sram_din       (sram_din),
      .sram_dout      (sram_dout),
      .sram_bist_en   (sram_bist_en),
      .sram_bist_men  (sram_bist_men),
      .sram_bist_wen  (sram_bist_wen),
      .sram_bist_ren  (sram_bist_ren),
      .sram_bist_addr (sram_bist_addr),
      .sram_bist_din  (sram_bist_din),
      .read_data      (capture_data[b]),
      .fail           (collar_fail[b]),
      .fail_bit       (collar_bit[b])
    );

    dfr_sram u_sram (
      .clk       (clk),
      .men       (sram_men),
      .wen       (sram_wen),
      .ren       (sram_ren),
      .addr      (sram_addr),
      .din       (sram_din),
      .dout      (sram_dout),
      .bist_en   (sram_bist_en),
      .bist_men  (sram_bist_men),
      .bist_wen  (sram_bist_wen),
      .bist_ren  (sram_bist_ren),
      .bist_addr (sram_bist_addr),
      .bist_din  (sram_bist_din)
    );
  end

  // Output register
  logic out_clk;

  dfr_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (captured),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else begin
      rd_data <= capture_data[captured_bank];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_last  <= 1'b0;
    end else begin
      rd_valid <= captured;
      rd_last  <= captured & captured_last;
    end
  end

  // BIST results and idle
  logic bist_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= '0;
      bist_bit  <= '0;
      bist_idle <= 1'b0;
    end else begin
      bist_fail <= collar_fail;
      bist_bit  <= collar_bit;
      bist_idle <= ~(write_active | wbuf_valid | read_active | start | desc_full);
    end
  end

  // Events
  // A quiesce can drop the frame being written and the held descriptor in the same cycle; the
  // second count is sent one cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_drop_noslot <= 1'b0;
      ev_drop_queue  <= 1'b0;
      ev_drop_bist   <= 1'b0;
      ev_frame_ok    <= 1'b0;
      bist_pending   <= 1'b0;
    end else begin
      ev_drop_noslot <= slot_miss;
      ev_drop_queue  <= desc_refuse | write_refused;
      ev_drop_bist   <= write_bist_drop | desc_bist_drop | bist_pending;
      ev_frame_ok    <= desc_accept;
      bist_pending   <= (write_bist_drop & desc_bist_drop) | (bist_pending & (write_bist_drop | desc_bist_drop));
    end
  end

endmodule
