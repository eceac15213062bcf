// Lane four-state reset bench

`timescale 1ns/1ps

module kuusamo_lane_four_state_tb;

  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 16;
  localparam int CHECK_CYCLES = 200;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [511:0] wreq_data;
  logic [127:0] ring_out_data;
  logic [33:0]  rreq_addr;
  logic [33:0]  wreq_addr;
  logic [63:0]  wreq_strobe;
  logic [3:0]   scan_out;

  // Control outputs under check
  logic job_ready;
  logic rreq_valid;
  logic wreq_request_meta;
  logic wreq_request_data;
  logic wreq_valid;
  logic ring_out_valid;
  logic ring_out_token;
  logic ring_in_credit;
  logic sts_busy;
  logic sts_job_done;
  logic sts_read_error;
  logic sts_write_error;

  always #0.444445 clk = ~clk;

  kuusamo_lane dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .job_valid         (1'b0),
    .job_ready         (job_ready),
    .job_data          (153'd0),
    .rreq_valid        (rreq_valid),
    .rreq_ready        (1'b0),
    .rreq_addr         (rreq_addr),
    .rret_valid        (1'b0),
    .rret_data         (512'd0),
    .rret_error        (1'b0),
    .wreq_request_meta (wreq_request_meta),
    .wreq_request_data (wreq_request_data),
    .wreq_grant        (1'b0),
    .wreq_grant_meta   (1'b0),
    .wreq_valid        (wreq_valid),
    .wreq_addr         (wreq_addr),
    .wreq_data         (wreq_data),
    .wreq_strobe       (wreq_strobe),
    .wrsp_valid        (1'b0),
    .wrsp_error        (1'b0),
    .ring_out_valid    (ring_out_valid),
    .ring_out_token    (ring_out_token),
    .ring_out_data     (ring_out_data),
    .ring_out_credit   (1'b0),
    .ring_in_valid     (1'b0),
    .ring_in_token     (1'b0),
    .ring_in_data      (128'd0),
    .ring_in_credit    (ring_in_credit),
    .sts_busy          (sts_busy),
    .sts_job_done      (sts_job_done),
    .sts_read_error    (sts_read_error),
    .sts_write_error   (sts_write_error),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (4'd0),
    .scan_out          (scan_out)
  );

  localparam int CONTROLS = 12;
  string control_name [CONTROLS] = '{
    "job_ready", "rreq_valid", "wreq_request_meta", "wreq_request_data", "wreq_valid",
    "ring_out_valid", "ring_out_token", "ring_in_credit", "sts_busy", "sts_job_done",
    "sts_read_error", "sts_write_error"};
  wire [CONTROLS-1:0] control = {
    sts_write_error, sts_read_error, sts_job_done, sts_busy, ring_in_credit,
    ring_out_token, ring_out_valid, wreq_valid, wreq_request_data, wreq_request_meta,
    rreq_valid, job_ready};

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

  initial begin
    int failures;
    $display("four-state: level kuusamo_lane, reset %0d cycles, settle %0d, check %0d",
             RESET_CYCLES, SETTLE_CYCLES, CHECK_CYCLES);

    // Hold reset, then release on a falling edge
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;

    repeat (SETTLE_CYCLES + CHECK_CYCLES) @(posedge clk);
    @(negedge clk);

    // Report every control output
    failures = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_cycles[i] != 0 || known_at[i] < 0) begin
        failures++;
        $display("UNKNOWN %-18s value %b, unknown in %0d checked cycles", control_name[i],
                 control[i], unknown_cycles[i]);
      end else begin
        $display("known   %-18s value %b from cycle %0d, reset released at cycle %0d",
                 control_name[i], control[i], known_at[i], RESET_CYCLES);
      end
    end
    $display("data outputs with unknown bits: rreq_addr %0d, wreq_addr %0d, wreq_data %0d, wreq_strobe %0d, ring_out_data %0d, scan_out %0d",
             $countbits(rreq_addr, 'x, 'z), $countbits(wreq_addr, 'x, 'z),
             $countbits(wreq_data, 'x, 'z), $countbits(wreq_strobe, 'x, 'z),
             $countbits(ring_out_data, 'x, 'z), $countbits(scan_out, 'x, 'z));
    if (failures == 0)
      $display("RESULT PASS unknown_controls 0 of %0d", CONTROLS);
    else
      $display("RESULT FAIL unknown_controls %0d of %0d", failures, CONTROLS);
    $finish;
  end

endmodule
