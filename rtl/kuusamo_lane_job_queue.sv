// Lane job queue

module kuusamo_lane_job_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         job_valid,
  output logic         job_ready,
  input  logic [152:0] job_data,

  output logic         head_valid,
  output logic [152:0] head_job,
  input  logic         head_pop,
  output logic         pending
);

  logic         arrival_valid;
  logic [152:0] arrival_job;
  logic         ready_previous;
  logic         accept;
  logic [152:0] entry [2];
  logic [1:0]   entry_clock;
  logic         head;
  logic         tail;
  logic [1:0]   count;
  logic [1:0]   count_next;

  // Register the port
  always_ff @(posedge clk) begin
    arrival_valid <= job_valid;
    arrival_job <= job_data;
  end

  // A job is taken in a cycle where both job_valid and job_ready were high
  assign accept = arrival_valid & ready_previous;

  assign count_next = count + {1'b0, accept} - {1'b0, head_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      head <= 1'b0;
      tail <= 1'b0;
      job_ready <= 1'b0;
      ready_previous <= 1'b0;
    end else begin
      count <= count_next;
      if (accept) begin
        tail <= ~tail;
      end
      if (head_pop) begin
        head <= ~head;
      end
      // Keep room for a job that may be taken in this cycle and one more
      job_ready <= ({1'b0, count_next} + {2'b0, job_ready}) <= 3'd1;
      ready_previous <= job_ready;
    end
  end

  // Store entries
  for (genvar i = 0; i < 2; i++) begin : g_entry
    kuusamo_clock_gate u_gate (
      .clk         (clk),
      .enable      ((accept & (tail == i[0])) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[i])
    );

    logic [152:0] job;

    always_ff @(posedge entry_clock[i]) begin
      job <= arrival_job;
    end

    assign entry[i] = job;
  end

  assign head_valid = count != 2'd0;
  assign head_job = entry[head];
  assign pending = arrival_valid & ready_previous;

endmodule
