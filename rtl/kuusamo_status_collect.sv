// Lane status collection

module kuusamo_status_collect #(
  parameter int LANES = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [LANES-1:0]             sts_busy,
  input  logic [LANES-1:0]             sts_job_done,
  input  logic [LANES-1:0]             sts_read_error,
  input  logic [LANES-1:0]             sts_write_error,
  output logic                         any_busy,
  output logic [$clog2(LANES+1)-1:0]   jobs_finished,
  output logic                         read_error,
  output logic                         write_error
);

  localparam int FINISHED_BITS = $clog2(LANES + 1);

  logic [FINISHED_BITS-1:0] finished_count;

  // Register the lane pulses at the spine, finished jobs as a count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      jobs_finished <= '0;
      any_busy <= 1'b0;
    end else begin
      jobs_finished <= finished_count;
      any_busy <= |sts_busy;
    end
  end

  // Error pulses pass without a reset: the lanes' registers reset a cycle
  // after this unit's and can still report an error in that cycle, which the
  // event counters take
  always_ff @(posedge clk) begin
    read_error <= |sts_read_error;
    write_error <= |sts_write_error;
  end

  // Count finished jobs
  always_comb begin
    finished_count = '0;
    for (int i = 0; i < LANES; i++) begin
      finished_count = finished_count + FINISHED_BITS'(sts_job_done[i]);
    end
  end

endmodule
