// AHB-Lite manager

`timescale 1ns/1ps

module kuusamo_tb_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        ahb_hsel,
  output logic [11:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [31:0] ahb_hwdata,
  output logic        ahb_hready,
  input  logic [31:0] ahb_hrdata,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp
);

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;

  // Inputs change this long after an edge, because Verilator can let a design's
  // always_ff blocks see a value driven by a resumed bench process in the same step
  localparam realtime DRIVE_DELAY = 0.1;

  // Details of the last transfer
  int address_waits;
  int data_waits;
  int failures;

  // Single subordinate, so the bus ready is its own
  assign ahb_hready = ahb_hreadyout;

  initial begin
    ahb_hsel = 0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    address_waits = 0;
    data_waits = 0;
    failures = 0;
  end

  task automatic go_idle();
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_haddr = 12'($urandom());
  endtask

  // Run one single transfer. The address phase is driven at once, so call it just after an edge.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          input logic [2:0] size, output logic [31:0] read_data, output int outcome);
    bit first_error_cycle;

    read_data = '0;
    address_waits = 0;
    data_waits = 0;
    ahb_hsel = 1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        #(DRIVE_DELAY);
        go_idle();
        outcome = ABORTED;
        return;
      end
      if (ahb_hready) begin
        break;
      end
      address_waits++;
    end

    // Data phase
    #(DRIVE_DELAY);
    go_idle();
    ahb_hwdata = write ? data : $urandom();
    first_error_cycle = 0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        #(DRIVE_DELAY);
        outcome = ABORTED;
        return;
      end
      if (ahb_hreadyout) begin
        break;
      end
      first_error_cycle = ahb_hresp;
      data_waits++;
    end
    read_data = ahb_hrdata;
    outcome = ahb_hresp ? ERROR : OKAY;
    if (ahb_hresp && !first_error_cycle) begin
      $display("BENCH FAIL: ahb: ERROR response to address %h without its first cycle (hresp high, hreadyout low)", address);
      failures++;
    end
    #(DRIVE_DELAY);
    ahb_hwdata = $urandom();
  endtask

endmodule
