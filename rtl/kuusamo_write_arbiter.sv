// Write arbiter

module kuusamo_write_arbiter #(
  parameter int LANES = 8,
  parameter int SKID_DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [LANES-1:0] wreq_request_meta,
  input  logic [LANES-1:0] wreq_request_data,
  output logic [LANES-1:0] grant,
  output logic             grant_meta,
  input  logic             address_pop,
  input  logic             data_pop,
  input  logic             axi_bvalid,
  input  logic [1:0]       axi_bresp,
  output logic             axi_bready,
  output logic [LANES-1:0] wrsp_valid,
  output logic             wrsp_error
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int BEAT_BITS = 8;
  localparam int SKID_BITS = $clog2(SKID_DEPTH + 1);
  localparam int RESPONSE_DEPTH = 128;

  logic [LANES-1:0]                meta_ready;
  logic [LANES-1:0]                data_ready;
  logic                            meta_first;
  logic [LANES-1:0]                candidates;
  logic [LANES-1:0]                pick;
  logic [LANE_BITS-1:0]            pick_index;
  logic [LANE_BITS-1:0]            last;
  logic                            room;
  logic                            give;
  logic                            grant_any;
  logic [LANE_BITS-1:0]            grant_index;
  logic                            address_open;
  logic                            data_open;
  logic                            response_open;
  logic [LANE_BITS-1:0]            response_head;
  logic                            response_taken;
  logic                            response_error;

  // Count the beats each lane holds ready
  for (genvar i = 0; i < LANES; i++) begin : g_count
    kuusamo_step_counter #(
      .WIDTH (BEAT_BITS)
    ) u_meta (
      .clk        (clk),
      .rst_n      (rst_n),
      .up         (wreq_request_meta[i]),
      .down       (give && meta_first && pick[i]),
      .extra_down (1'b0),
      .nonzero    (meta_ready[i]),
      .below      ()
    );

    kuusamo_step_counter #(
      .WIDTH (BEAT_BITS)
    ) u_data (
      .clk        (clk),
      .rst_n      (rst_n),
      .up         (wreq_request_data[i]),
      .down       (give && !meta_first && pick[i]),
      .extra_down (1'b0),
      .nonzero    (data_ready[i]),
      .below      ()
    );
  end

  // Metadata beats first, round robin over lanes
  assign meta_first = (meta_ready != '0);
  assign candidates = meta_first ? meta_ready : data_ready;

  kuusamo_round_robin #(
    .WIDTH (LANES)
  ) u_pick (
    .request    (candidates),
    .last       (last),
    .pick       (pick),
    .pick_index (pick_index)
  );

  // Grant only when the skid FIFO has room for every beat in flight and the
  // response FIFO for one more than the push on its way
  assign room = address_open && data_open && response_open;
  assign give = room && (candidates != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
      grant_meta <= 1'b0;
      grant_any <= 1'b0;
      last <= '0;
    end else begin
      grant <= give ? pick : '0;
      grant_meta <= meta_first;
      grant_any <= give;
      if (give) begin
        last <= pick_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    grant_index <= pick_index;
  end

  kuusamo_step_counter #(
    .WIDTH (SKID_BITS + 1),
    .LIMIT (SKID_DEPTH)
  ) u_address_reserved (
    .clk        (clk),
    .rst_n      (rst_n),
    .up         (give),
    .down       (address_pop),
    .extra_down (1'b0),
    .nonzero    (),
    .below      (address_open)
  );

  kuusamo_step_counter #(
    .WIDTH (SKID_BITS + 1),
    .LIMIT (SKID_DEPTH)
  ) u_data_reserved (
    .clk        (clk),
    .rst_n      (rst_n),
    .up         (give),
    .down       (data_pop),
    .extra_down (1'b0),
    .nonzero    (),
    .below      (data_open)
  );

  // B register at the port. The lane-facing response registers stand far
  // along the spine, so the late bvalid reaches only this flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_taken <= 1'b0;
    end else begin
      response_taken <= axi_bvalid && axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    response_error <= (axi_bresp != 2'b00);
  end

  // Route write responses in grant order
  kuusamo_route_fifo #(
    .DEPTH (RESPONSE_DEPTH),
    .WIDTH (LANE_BITS)
  ) u_route_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (grant_any),
    .push_lane (grant_index),
    .pop       (response_taken),
    .head      (response_head),
    .second    (),
    .third     (),
    .several   (),
    .plenty    (),
    .filled    (),
    .space     (response_open)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_bready <= 1'b0;
      wrsp_valid <= '0;
    end else begin
      axi_bready <= 1'b1;
      wrsp_valid <= '0;
      wrsp_valid[response_head] <= response_taken;
    end
  end

  always_ff @(posedge clk) begin
    wrsp_error <= response_error;
  end

endmodule
