// AHB-Lite master for the register tests
module dfr_tb_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam int WAIT_LIMIT = 2000;

  int errors;
  int transfers;
  bit busy;

  initial begin
    hsel   = 1'b0;
    haddr  = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize  = 3'd2;
    hwdata = '0;
    errors = 0;
    transfers = 0;
    busy = 1'b0;
  end

  // Protocol checks on the slave's answer, once reset has acted
  logic error_first;
  int reset_edges = 0;
  always @(posedge hclk) begin
    reset_edges <= hresetn ? 0 : reset_edges + 1;
    if (hresetn && hresp && !hreadyout)
      error_first <= 1'b1;
    else
      error_first <= 1'b0;
    if (hresetn && hresp && hreadyout && !error_first) begin
      $display("ERROR ahb: one-cycle ERROR response at %0.3f ns", $realtime);
      errors++;
    end
    if (!hresetn && reset_edges > 1 && !hreadyout) begin
      $display("ERROR ahb: HREADYOUT low during reset at %0.3f ns", $realtime);
      errors++;
    end
  end

  // One transfer: address phase, then data phase until HREADYOUT. Signals change
  // a little after the clock edge, so the bench never races the slave's sampling.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                          input logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    transfer_from(1'b1, write, address, size, wdata, rdata, error);
  endtask

  // With aligned = 0 the address phase is driven at once, for an access in
  // the cycle in which the task is called
  task automatic transfer_from(input bit aligned, input bit write, input logic [11:0] address,
                               input logic [2:0] size, input logic [31:0] wdata, output logic [31:0] rdata,
                               output bit error);
    int waited;
    wait (!busy);
    busy = 1'b1;
    if (aligned) begin
      @(posedge hclk);
      #1;
    end
    hsel   = 1'b1;
    haddr  = address;
    htrans = NONSEQ;
    hwrite = write;
    hsize  = size;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (!hreadyout && waited < WAIT_LIMIT);
    #1;
    hsel   = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    hwdata = write ? wdata : 32'h0;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (!hreadyout && waited < WAIT_LIMIT);
    if (waited >= WAIT_LIMIT) begin
      $display("ERROR ahb: no HREADYOUT for %0d cycles at address %03h", WAIT_LIMIT, address);
      errors++;
    end
    rdata = hrdata;
    error = hresp;
    transfers++;
    #1;
    hwdata = 32'h0;
    busy = 1'b0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    transfer(1'b1, address, 3'd2, data, unused, error);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output bit error);
    transfer(1'b0, address, 3'd2, 32'h0, data, error);
  endtask

  // Checked accesses for tests that expect OKAY
  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    bit error;
    write(address, data, error);
    if (error) begin
      $display("ERROR ahb: write %03h got ERROR at %0.3f ns", address, $realtime);
      errors++;
    end
  endtask

  task automatic read_ok(input logic [11:0] address, output logic [31:0] data);
    bit error;
    read(address, data, error);
    if (error) begin
      $display("ERROR ahb: read %03h got ERROR at %0.3f ns", address, $realtime);
      errors++;
    end
  endtask

endmodule
