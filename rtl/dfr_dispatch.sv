// Frame dispatch toward the decoder ports.
// A carrier qualifies when it has a queued frame and owns no port; one of them
// is granted per cycle in round-robin order, on the lowest free port. The port
// and its owner stay busy until the port reports the frame's last handshake.
module dfr_dispatch
  import dfr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Control
  input  logic                enable,
  input  logic                stop,

  // Queue heads and port completion
  input  logic [CARRIERS-1:0] head_valid,
  input  logic [PORTS-1:0]    port_done,

  // Grant
  output logic [CARRIERS-1:0] pop,
  output logic                grant_valid,
  output logic [1:0]          grant_carrier,
  output logic [1:0]          grant_port,

  // Status
  output logic                idle
);

  logic [PORTS-1:0]      port_busy;
  logic [PORTS-1:0][1:0] port_owner;
  logic [1:0]            rr_ptr;

  // Qualifying carriers
  logic [CARRIERS-1:0] carrier_busy;
  logic [CARRIERS-1:0] qualify;

  always_comb begin
    carrier_busy = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (port_busy[p]) begin
        carrier_busy[port_owner[p]] = 1'b1;
      end
    end
    qualify = head_valid & ~carrier_busy;
  end

  // Round-robin carrier
  logic       win_found;
  logic [1:0] win;

  always_comb begin
    win_found = 1'b0;
    win = rr_ptr;
    for (int k = 0; k < CARRIERS; k++) begin
      logic [1:0] candidate;
      candidate = rr_ptr + 2'(k);
      if (!win_found && qualify[candidate]) begin
        win_found = 1'b1;
        win = candidate;
      end
    end
  end

  // Lowest free port
  logic       port_found;
  logic [1:0] port;

  always_comb begin
    port_found = 1'b0;
    port = '0;
    for (int p = PORTS - 1; p >= 0; p--) begin
      if (!port_busy[p]) begin
        port_found = 1'b1;
        port = 2'(p);
      end
    end
  end

  logic decide;

  assign decide = enable && !stop && win_found && port_found;

  // Busy bits
  logic [PORTS-1:0] port_busy_next;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_busy_next[p] = (port_busy[p] && !port_done[p]) || (decide && port == 2'(p));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_busy <= '0;
      port_owner <= '0;
      rr_ptr <= '0;
      idle <= 1'b1;
    end else begin
      port_busy <= port_busy_next;
      idle <= ~|port_busy_next;
      if (decide) begin
        port_owner[port] <= win;
        rr_ptr <= win + 2'd1;
      end
    end
  end

  // Grant outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop <= '0;
      grant_valid <= 1'b0;
      grant_carrier <= '0;
      grant_port <= '0;
    end else begin
      grant_valid <= decide;
      for (int c = 0; c < CARRIERS; c++) begin
        pop[c] <= decide && win == 2'(c);
      end
      if (decide) begin
        grant_carrier <= win;
        grant_port <= port;
      end
    end
  end

  // A port reports completion only while it carries a frame
  // The assertions read rst_n only to stay quiet during reset, so the warning is waived.
  // verilator lint_off SYNCASYNCNET
  done_busy: assert property (@(posedge clk) disable iff (!rst_n) (port_done & ~port_busy) == '0);
  // verilator lint_on SYNCASYNCNET

endmodule
