// Lane write responses and status

module kuusamo_lane_status (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       wrsp_valid,
  input  logic       wrsp_error,

  // beats offered and granted
  input  logic [1:0] request_count,
  input  logic [2:0] pending_count,
  input  logic       grant_valid,
  input  logic       grant_meta,
  output logic       request_allowed,

  output logic       meta_response,
  output logic       meta_error,

  input  logic       job_end,
  input  logic       job_busy,
  input  logic       read_error,

  output logic       sts_busy,
  output logic       sts_job_done,
  output logic       sts_read_error,
  output logic       sts_write_error
);

  logic        response_valid;
  logic        response_error;
  logic [63:0] kind;
  logic [5:0]  kind_head;
  logic [5:0]  kind_tail;
  logic [7:0]  requested;
  logic [7:0]  responded;
  logic [7:0]  responded_next;
  logic [7:0]  outstanding;
  logic [7:0]  marker [4];
  logic [1:0]  marker_head;
  logic [1:0]  marker_tail;
  logic [2:0]  marker_count;
  logic        finish;

  // Register the port
  always_ff @(posedge clk) begin
    response_valid <= wrsp_valid;
    response_error <= wrsp_error;
  end

  // Remember the kind of every granted beat, since responses follow grant order
  always_ff @(posedge clk) begin
    if (grant_valid) begin
      kind[kind_tail] <= grant_meta;
    end
  end

  assign meta_response = response_valid & kind[kind_head];
  assign meta_error = response_error;

  // Count offered beats against responses, and cap them at the queue depth
  assign outstanding = requested - responded;
  assign request_allowed = outstanding < 8'd62;

  // Finish jobs in order once every beat offered before their end has a
  // response, counting the response registered in this cycle
  assign responded_next = responded + {7'd0, response_valid};
  assign finish = (marker_count != 3'd0) & (marker[marker_head] == responded_next);

  always_ff @(posedge clk) begin
    if (job_end) begin
      marker[marker_tail] <= requested + {5'd0, pending_count};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kind_head <= '0;
      kind_tail <= '0;
      requested <= '0;
      responded <= '0;
      marker_head <= '0;
      marker_tail <= '0;
      marker_count <= '0;
      sts_busy <= 1'b0;
      sts_job_done <= 1'b0;
      sts_read_error <= 1'b0;
      sts_write_error <= 1'b0;
    end else begin
      if (grant_valid) begin
        kind_tail <= kind_tail + 6'd1;
      end
      if (response_valid) begin
        kind_head <= kind_head + 6'd1;
      end
      requested <= requested + {6'd0, request_count};
      responded <= responded_next;
      if (job_end) begin
        marker_tail <= marker_tail + 2'd1;
      end
      if (finish) begin
        marker_head <= marker_head + 2'd1;
      end
      marker_count <= marker_count + {2'd0, job_end} - {2'd0, finish};
      sts_busy <= job_busy | (marker_count != 3'd0);
      sts_job_done <= finish;
      sts_read_error <= read_error;
      sts_write_error <= response_valid & response_error;
    end
  end

endmodule
