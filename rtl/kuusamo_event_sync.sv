// Engine events and status into the fabric clock

module kuusamo_event_sync #(
  parameter int EVENTS = 4,
  parameter int COUNT_BITS = 4
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [EVENTS-1:0]                event_pulse,
  input  logic                             busy,
  input  logic                             hclk,
  output logic                             engine_reset,
  output logic                             engine_busy,
  output logic [EVENTS-1:0][COUNT_BITS-1:0] event_delta
);

  localparam int BUNDLE = EVENTS * COUNT_BITS + 2;

  localparam int TAIL = 5;

  logic                              in_reset;
  logic [TAIL-1:0]                   reset_history;
  logic                              busy_held;
  logic [EVENTS-1:0][COUNT_BITS-1:0] count;
  logic [EVENTS-1:0][COUNT_BITS-1:0] count_next;
  logic [EVENTS-1:0][COUNT_BITS-1:0] gray;
  logic [BUNDLE-1:0]                 bundle_sync;
  logic [EVENTS-1:0][COUNT_BITS-1:0] gray_sync;
  logic [EVENTS-1:0][COUNT_BITS-1:0] count_seen;
  logic [EVENTS-1:0][COUNT_BITS-1:0] count_last;

  // Flag the engine reset TAIL + 1 cycles after this leaf falls, one cycle
  // before the counters clear, and let them count again only after the flag
  // has dropped, two cycles after the leaf rises. The units and the lanes go
  // on for up to three cycles after the leaf falls, and their last events
  // change the counters at least three cycles, more than an hclk period,
  // before the flag rises, so the fabric side takes every count before it
  // sees the reset. The leaf is low for at least 10 cycles, so the flag
  // stays high over the cleared counters for at least 4 cycles and the
  // fabric side sees them at zero before counting resumes.
  always_ff @(posedge clk) begin
    reset_history <= {reset_history[TAIL-2:0], !rst_n};
    in_reset <= &reset_history;
    busy_held <= rst_n && busy;
  end

  // Count events in Gray code
  for (genvar i = 0; i < EVENTS; i++) begin : g_count
    assign count_next[i] = count[i] + COUNT_BITS'(event_pulse[i]);

    always_ff @(posedge clk) begin
      if (in_reset) begin
        count[i] <= '0;
        gray[i] <= '0;
      end else begin
        count[i] <= count_next[i];
        gray[i] <= count_next[i] ^ (count_next[i] >> 1);
      end
    end
  end

  kuusamo_sync #(
    .WIDTH (BUNDLE)
  ) u_bundle_sync (
    .clk (hclk),
    .d   ({busy_held, in_reset, gray}),
    .q   (bundle_sync)
  );

  assign engine_busy = bundle_sync[BUNDLE-1];
  assign engine_reset = bundle_sync[BUNDLE-2];
  assign gray_sync = bundle_sync[BUNDLE-3:0];

  // Turn the counters back to binary and report what they moved by
  for (genvar i = 0; i < EVENTS; i++) begin : g_delta
    always_comb begin
      count_seen[i][COUNT_BITS-1] = gray_sync[i][COUNT_BITS-1];
      for (int b = COUNT_BITS - 2; b >= 0; b--) begin
        count_seen[i][b] = count_seen[i][b+1] ^ gray_sync[i][b];
      end
    end

    always_ff @(posedge hclk) begin
      count_last[i] <= count_seen[i];
      event_delta[i] <= engine_reset ? '0 : (count_seen[i] - count_last[i]);
    end
  end

endmodule
