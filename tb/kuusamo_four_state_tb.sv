// Top four-state reset bench

`timescale 1ns/1ps

module kuusamo_four_state_tb;

  localparam int LANES = 6;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 24;
  localparam int CHECK_CYCLES = 200;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic [7:0]         desc_done_tag;
  logic [39:0]        axi_araddr;
  logic [39:0]        axi_awaddr;
  logic [511:0]       axi_wdata;
  logic [63:0]        axi_wstrb;
  logic [31:0]        ahb_hrdata;
  logic [4*LANES+4:0] scan_out;

  // Control outputs under check
  logic desc_ready;
  logic desc_done;
  logic axi_arvalid;
  logic axi_rready;
  logic axi_awvalid;
  logic axi_wvalid;
  logic axi_bready;
  logic ahb_hreadyout;
  logic ahb_hresp;

  always #0.444445 clk = ~clk;
  always #1.0 hclk = ~hclk;

  kuusamo #(
    .LANES (LANES)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .desc_valid    (1'b0),
    .desc_ready    (desc_ready),
    .desc_data     (128'd0),
    .desc_done     (desc_done),
    .desc_done_tag (desc_done_tag),
    .axi_araddr    (axi_araddr),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (1'b0),
    .axi_rdata     (512'd0),
    .axi_rresp     (2'd0),
    .axi_rvalid    (1'b0),
    .axi_rready    (axi_rready),
    .axi_awaddr    (axi_awaddr),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (1'b0),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (1'b0),
    .axi_bresp     (2'd0),
    .axi_bvalid    (1'b0),
    .axi_bready    (axi_bready),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  localparam int CONTROLS = 9;
  string control_name [CONTROLS] = '{
    "desc_ready", "desc_done", "axi_arvalid", "axi_rready", "axi_awvalid", "axi_wvalid",
    "axi_bready", "ahb_hreadyout", "ahb_hresp"};
  wire [CONTROLS-1:0] control = {
    ahb_hresp, ahb_hreadyout, axi_bready, axi_wvalid, axi_awvalid, axi_rready, axi_arvalid,
    desc_done, desc_ready};

  int known_at [CONTROLS];
  int unknown_cycles [CONTROLS];
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    foreach (known_at[i]) begin
      known_at[i] = -1;
      unknown_cycles[i] = 0;
    end
  end

  // Note the first cycle from which each output stays known
  always @(negedge clk) begin
    for (int i = 0; i < CONTROLS; i++) begin
      if ($isunknown(control[i]))
        known_at[i] = -1;
      else if (known_at[i] < 0)
        known_at[i] = cycle;
      if (cycle >= RESET_CYCLES + SETTLE_CYCLES && $isunknown(control[i]))
        unknown_cycles[i]++;
    end
  end

  // Release the fabric reset on an hclk edge
  initial begin
    repeat (RESET_CYCLES / 2) @(posedge hclk);
    hresetn <= 1'b1;
  end

  initial begin
    int failures;
    $display("four-state: level kuusamo, LANES %0d, reset %0d cycles, settle %0d, check %0d",
             LANES, RESET_CYCLES, SETTLE_CYCLES, CHECK_CYCLES);

    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;

    repeat (SETTLE_CYCLES + CHECK_CYCLES) @(posedge clk);
    @(negedge clk);

    // Report every control output
    failures = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_cycles[i] != 0 || known_at[i] < 0) begin
        failures++;
        $display("UNKNOWN %-14s value %b, unknown in %0d checked cycles", control_name[i],
                 control[i], unknown_cycles[i]);
      end else begin
        $display("known   %-14s value %b from cycle %0d, reset released at cycle %0d",
                 control_name[i], control[i], known_at[i], RESET_CYCLES);
      end
    end
    $display("data outputs with unknown bits: desc_done_tag %0d, axi_araddr %0d, axi_awaddr %0d, axi_wdata %0d, axi_wstrb %0d, ahb_hrdata %0d, scan_out %0d",
             $countbits(desc_done_tag, 'x, 'z), $countbits(axi_araddr, 'x, 'z),
             $countbits(axi_awaddr, 'x, 'z), $countbits(axi_wdata, 'x, 'z),
             $countbits(axi_wstrb, 'x, 'z), $countbits(ahb_hrdata, 'x, 'z),
             $countbits(scan_out, 'x, 'z));
    if (failures == 0)
      $display("RESULT PASS unknown_controls 0 of %0d", CONTROLS);
    else
      $display("RESULT FAIL unknown_controls %0d of %0d", failures, CONTROLS);
    $finish;
  end

endmodule
