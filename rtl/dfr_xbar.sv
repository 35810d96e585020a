// Hub pipeline and crossbar from the four read engines to the three decoder ports.
// A grant is registered into the carrier's start pulse, the port's carrier
// select and its descriptor sideband. Words from the partitions pass one hub
// register, then the selected carrier feeds the port's FIFO; every word taken
// at a port returns one credit to the carrier mapped on it.
module dfr_xbar
  import dfr_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // Grant from dispatch
  input  logic                             grant_valid,
  input  logic [1:0]                       grant_carrier,
  input  logic [1:0]                       grant_port,
  input  logic [INFO_W-1:0]                grant_info,

  // Read engines
  output logic [CARRIERS-1:0]              rd_start,
  output logic [CARRIERS-1:0]              rd_credit,
  input  logic [CARRIERS-1:0]              rd_valid,
  input  logic [CARRIERS-1:0][WORD_W-1:0]  rd_data,
  input  logic [CARRIERS-1:0]              rd_last,

  // Decoder ports
  output logic [PORTS-1:0]                 dec_valid,
  output logic [PORTS-1:0][WORD_W-1:0]     dec_data,
  output logic [PORTS-1:0]                 dec_last,
  output logic [PORTS-1:0][DESC_W-1:0]     dec_desc,
  input  logic [PORTS-1:0]                 dec_ready,

  // Status
  output logic [PORTS-1:0]                 port_done,
  output logic                             fifos_empty
);

  // Handshakes at the ports
  logic [PORTS-1:0] handshake;

  assign handshake = dec_valid & dec_ready;
  assign port_done = handshake & dec_last;
  assign fifos_empty = ~|dec_valid;

  // Port mapping
  logic [PORTS-1:0]      map_valid;
  logic [PORTS-1:0][1:0] map_carrier;
  logic [PORTS-1:0]      grant_here;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      grant_here[p] = grant_valid && grant_port == 2'(p);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_valid <= '0;
      map_carrier <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (grant_here[p]) begin
          map_valid[p] <= 1'b1;
          map_carrier[p] <= grant_carrier;
        end else if (port_done[p]) begin
          map_valid[p] <= 1'b0;
        end
      end
    end
  end

  // Start and credit pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_start <= '0;
      rd_credit <= '0;
    end else begin
      for (int c = 0; c < CARRIERS; c++) begin
        rd_start[c] <= grant_valid && grant_carrier == 2'(c);
      end
      rd_credit <= '0;
      for (int p = 0; p < PORTS; p++) begin
        if (handshake[p]) begin
          rd_credit[map_carrier[p]] <= 1'b1;
        end
      end
    end
  end

  // Descriptor sideband
  for (genvar p = 0; p < PORTS; p++) begin : g_desc
    logic              desc_clk;
    logic [DESC_W-1:0] desc;

    dfr_clock_gate u_cg (
      .clk     (clk),
      .enable  (grant_here[p]),
      .scan_en (scan_en),
      .gclk    (desc_clk)
    );

    always_ff @(posedge desc_clk or negedge rst_n) begin
      if (!rst_n) begin
        desc <= '0;
      end else begin
        desc <= {grant_info, grant_carrier};
      end
    end

    assign dec_desc[p] = desc;
  end

  // Hub register for the partitions' words
  logic [CARRIERS-1:0]             hub_valid;
  logic [CARRIERS-1:0][WORD_W-1:0] hub_data;
  logic [CARRIERS-1:0]             hub_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hub_valid <= '0;
    end else begin
      hub_valid <= rd_valid;
    end
  end

  for (genvar c = 0; c < CARRIERS; c++) begin : g_hub
    logic              hub_clk;
    logic [WORD_W-1:0] data;
    logic              last;

    dfr_clock_gate u_cg (
      .clk     (clk),
      .enable  (rd_valid[c]),
      .scan_en (scan_en),
      .gclk    (hub_clk)
    );

    always_ff @(posedge hub_clk or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
        last <= 1'b0;
      end else begin
        data <= rd_data[c];
        last <= rd_last[c];
      end
    end

    assign hub_data[c] = data;
    assign hub_last[c] = last;
  end

  // Crossbar and port FIFOs
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic              word_valid;
    logic [WORD_W-1:0] word_data;
    logic              word_last;

    assign word_valid = map_valid[p] && hub_valid[map_carrier[p]];
    assign word_data = hub_data[map_carrier[p]];
    assign word_last = hub_last[map_carrier[p]];

    dfr_port_fifo u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (word_valid),
      .in_data   (word_data),
      .in_last   (word_last),
      .out_valid (dec_valid[p]),
      .out_data  (dec_data[p]),
      .out_last  (dec_last[p]),
      .out_ready (dec_ready[p])
    );
  end

  // Grants only to unmapped ports
  // The assertions read rst_n only to stay quiet during reset, so the warning is waived.
  // verilator lint_off SYNCASYNCNET
  grant_free: assert property (@(posedge clk) disable iff (!rst_n) !grant_valid || !map_valid[grant_port]);
  // verilator lint_on SYNCASYNCNET

endmodule
