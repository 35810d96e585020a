// Descriptor queue shared by the four carriers.
// Offered descriptors are answered one per cycle in round-robin order, and a
// descriptor is taken only if one free entry stays in reserve for every other
// carrier that holds none. Each carrier's oldest entry sits in its own head
// register; the rest wait in a pool of DESC_DEPTH-4 entries, linked per carrier
// in arrival order, and a pop refills the head register from the pool.
module dfr_desc_queue
  import dfr_pkg::*;
#(
  parameter int DESC_DEPTH = 16
)(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // Partition descriptors
  input  logic [CARRIERS-1:0]               dsc_valid,
  input  logic [CARRIERS-1:0][INFO_W-1:0]   dsc_info,
  output logic [CARRIERS-1:0]               dsc_ack,
  output logic [CARRIERS-1:0]               dsc_taken,

  // BIST
  input  logic                              flush,

  // Heads toward dispatch
  output logic [CARRIERS-1:0]               head_valid,
  output logic [CARRIERS-1:0][INFO_W-1:0]   head_info,
  input  logic [CARRIERS-1:0]               pop,

  // Status
  output logic [CARRIERS-1:0][5:0]          held
);

  localparam int POOL  = DESC_DEPTH - 4;
  localparam int PW    = $clog2(POOL);
  localparam int CW    = $clog2(DESC_DEPTH - 2);
  localparam int TW    = $clog2(DESC_DEPTH + 5);
  localparam int HOLDOFF = 4;

  // Input registers
  logic [CARRIERS-1:0]             in_valid;
  logic [CARRIERS-1:0][INFO_W-1:0] in_info;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= '0;
    end else begin
      in_valid <= dsc_valid;
    end
  end

  for (genvar c = 0; c < CARRIERS; c++) begin : g_in_info
    logic              info_clk;
    logic [INFO_W-1:0] info;

    dfr_clock_gate u_cg (
      .clk     (clk),
      .enable  (dsc_valid[c]),
      .scan_en (scan_en),
      .gclk    (info_clk)
    );

    always_ff @(posedge info_clk or negedge rst_n) begin
      if (!rst_n) begin
        info <= '0;
      end else begin
        info <= dsc_info[c];
      end
    end

    assign in_info[c] = info;
  end

  // Hold-off after an answer
  logic [CARRIERS-1:0][2:0] holdoff;
  logic [CARRIERS-1:0]      request;

  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      request[c] = in_valid[c] && holdoff[c] == 3'd0 && !flush;
    end
  end

  // Round-robin winner
  logic [1:0] rr_ptr;
  logic       win_found;
  logic [1:0] win;

  always_comb begin
    win_found = 1'b0;
    win = rr_ptr;
    for (int k = 0; k < CARRIERS; k++) begin
      logic [1:0] candidate;
      candidate = rr_ptr + 2'(k);
      if (!win_found && request[candidate]) begin
        win_found = 1'b1;
        win = candidate;
      end
    end
  end

  // Occupancy
  logic [CARRIERS-1:0][CW-1:0] count;
  logic [CARRIERS-1:0]         holds_none;
  logic [CARRIERS-1:0]         holds_one;
  logic [CARRIERS-1:0]         holds_two;
  logic [TW-1:0]               reserve_sum;

  always_comb begin
    reserve_sum = '0;
    for (int c = 0; c < CARRIERS; c++) begin
      holds_none[c] = count[c] == CW'(0);
      holds_one[c] = count[c] == CW'(1);
      holds_two[c] = count[c] == CW'(2);
      reserve_sum = reserve_sum + TW'(count[c]) + TW'(holds_none[c]);
    end
  end

  // Accept rule
  // The entries held plus one reserve per empty carrier never exceed
  // DESC_DEPTH, so a carrier that holds none always fits and only a carrier
  // with entries needs the check.
  logic                accept;
  logic [CARRIERS-1:0] accept_to;

  assign accept = win_found && (holds_none[win] || reserve_sum < TW'(DESC_DEPTH));

  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      accept_to[c] = accept && win == 2'(c);
    end
  end

  // Answers and hold-off counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rr_ptr <= '0;
      dsc_ack <= '0;
      dsc_taken <= '0;
      holdoff <= '0;
    end else begin
      if (win_found) begin
        rr_ptr <= win + 2'd1;
      end
      for (int c = 0; c < CARRIERS; c++) begin
        dsc_ack[c] <= win_found && win == 2'(c);
        dsc_taken[c] <= accept_to[c];
        if (win_found && win == 2'(c)) begin
          holdoff[c] <= 3'(HOLDOFF);
        end else if (holdoff[c] != 3'd0) begin
          holdoff[c] <= holdoff[c] - 3'd1;
        end
      end
    end
  end

  // Pool lists
  logic [POOL-1:0]                 pool_free;
  logic [POOL-1:0][PW-1:0]         pool_next;
  logic [INFO_W-1:0]               pool_info [POOL];
  logic [CARRIERS-1:0][PW-1:0]     list_first;
  logic [CARRIERS-1:0][PW-1:0]     list_last;

  logic [PW-1:0]                   alloc;
  logic [PW-1:0]                   read_index;
  logic [INFO_W-1:0]               pool_read;
  logic [PW-1:0]                   read_next;
  logic [INFO_W-1:0]               accept_info;
  logic [CARRIERS-1:0]             direct;
  logic [CARRIERS-1:0]             refill;
  logic [CARRIERS-1:0]             to_pool;
  logic [CARRIERS-1:0]             start_list;
  logic                            pool_write;
  logic [PW-1:0]                   link_index;
  logic                            link;

  always_comb begin
    alloc = '0;
    for (int e = POOL - 1; e >= 0; e--) begin
      if (pool_free[e]) begin
        alloc = PW'(e);
      end
    end
  end

  always_comb begin
    read_index = '0;
    link_index = '0;
    for (int c = 0; c < CARRIERS; c++) begin
      if (pop[c]) begin
        read_index = read_index | list_first[c];
      end
      if (accept_to[c]) begin
        link_index = link_index | list_last[c];
      end
    end
  end

  // Pool read for a refill
  // An AND-OR select over the real entries, so no index past the pool
  // reaches the logic when DESC_DEPTH-4 is no power of two.
  always_comb begin
    pool_read = '0;
    read_next = '0;
    for (int e = 0; e < POOL; e++) begin
      if (read_index == PW'(e)) begin
        pool_read = pool_read | pool_info[e];
        read_next = read_next | pool_next[e];
      end
    end
  end

  assign accept_info = in_info[win];

  // A new entry goes straight to the head register when the carrier's
  // list is empty after this cycle's pop, else to the pool.
  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      direct[c] = accept_to[c] && (holds_none[c] || (holds_one[c] && pop[c]));
      refill[c] = pop[c] && !holds_none[c] && !holds_one[c];
      to_pool[c] = accept_to[c] && !direct[c];
      start_list[c] = to_pool[c] && (holds_one[c] || (holds_two[c] && pop[c]));
    end
  end

  assign pool_write = |to_pool;
  assign link = |(to_pool & ~start_list);

  // Pool free map, next pointers, list ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pool_free <= '1;
      pool_next <= '0;
      list_first <= '0;
      list_last <= '0;
    end else begin
      for (int e = 0; e < POOL; e++) begin
        if (flush) begin
          pool_free[e] <= 1'b1;
        end else if (pool_write && alloc == PW'(e)) begin
          pool_free[e] <= 1'b0;
        end else if (|refill && read_index == PW'(e)) begin
          pool_free[e] <= 1'b1;
        end
        if (link && link_index == PW'(e)) begin
          pool_next[e] <= alloc;
        end
      end
      for (int c = 0; c < CARRIERS; c++) begin
        if (start_list[c]) begin
          list_first[c] <= alloc;
        end else if (refill[c]) begin
          list_first[c] <= read_next;
        end
        if (to_pool[c]) begin
          list_last[c] <= alloc;
        end
      end
    end
  end

  // Pool entries
  for (genvar e = 0; e < POOL; e++) begin : g_pool
    logic              entry_clk;
    logic [INFO_W-1:0] info;

    dfr_clock_gate u_cg (
      .clk     (clk),
      .enable  (pool_write && alloc == PW'(e)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        info <= '0;
      end else begin
        info <= accept_info;
      end
    end

    assign pool_info[e] = info;
  end

  // Head registers
  for (genvar c = 0; c < CARRIERS; c++) begin : g_head
    logic              head_clk;
    logic [INFO_W-1:0] info;

    dfr_clock_gate u_cg (
      .clk     (clk),
      .enable  (direct[c] || refill[c]),
      .scan_en (scan_en),
      .gclk    (head_clk)
    );

    always_ff @(posedge head_clk or negedge rst_n) begin
      if (!rst_n) begin
        info <= '0;
      end else if (refill[c]) begin
        info <= pool_read;
      end else begin
        info <= accept_info;
      end
    end

    assign head_info[c] = info;
  end

  // Counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (flush) begin
          count[c] <= '0;
        end else if (accept_to[c] && !pop[c]) begin
          count[c] <= count[c] + CW'(1);
        end else if (pop[c] && !accept_to[c]) begin
          count[c] <= count[c] - CW'(1);
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      head_valid[c] = !holds_none[c];
      held[c] = 6'(count[c]);
    end
  end

  // Neighbour assumptions
  // The assertions read rst_n only to stay quiet during reset, so the warning is waived.
  // verilator lint_off SYNCASYNCNET
  pop_one_hot: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(pop));
  pop_held: assert property (@(posedge clk) disable iff (!rst_n) (pop & holds_none) == '0);
  pool_room: assert property (@(posedge clk) disable iff (!rst_n) !pool_write || |pool_free);
  // verilator lint_on SYNCASYNCNET

endmodule
