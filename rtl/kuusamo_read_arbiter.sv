// Read arbiter

module kuusamo_read_arbiter #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [LANES-1:0]       rreq_valid,
  input  logic [LANES-1:0][33:0] rreq_addr,
  output logic [LANES-1:0]       rreq_ready,
  output logic [39:0]            axi_araddr,
  output logic                   axi_arvalid,
  input  logic                   axi_arready,
  input  logic                   axi_rvalid,
  output logic                   axi_rready,
  output logic [LANES-1:0]       beat_lane
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  localparam int FIFO_DEPTH = 128;
  localparam int COUNT_BITS = $clog2(FIFO_DEPTH) + 1;

  logic [LANES-1:0]       ready_before;
  logic [LANES-1:0]       eligible;
  logic [LANES-1:0]       pick;
  logic [LANE_BITS-1:0]   pick_index;
  logic [LANE_BITS-1:0]   last;
  logic [LANE_BITS-1:0]   ready_index;
  logic                   room;
  logic                   decide;
  logic [LANES-1:0]       take;
  logic                   took;
  logic                   wasted;
  logic [33:0]            taken_address;

  logic [QUEUE_DEPTH-1:0][LANE_BITS+33:0] queue;
  logic [QUEUE_BITS-1:0]  queue_write;
  logic [QUEUE_BITS-1:0]  queue_read;
  logic                   queue_open;
  logic                   reserve_open;
  logic                   outstanding_open;
  logic                   queue_filled;
  logic                   queue_pop;
  logic                   port_space;
  logic [LANE_BITS-1:0]   port_lane;
  logic [33:0]            port_address;

  logic                   address_done;
  logic                   done_held;
  logic [LANE_BITS-1:0]   done_lane;
  logic                   beat_taken;
  logic                   beat_held;
  logic [LANE_BITS-1:0]   head;
  logic [LANE_BITS-1:0]   second;
  logic [LANE_BITS-1:0]   third;
  logic                   several;
  logic                   plenty;
  logic                   filled;
  logic                   same_lane_next;
  logic [LANE_BITS-1:0]   taken_lane;

  // Skip a lane for two cycles after its request was taken, because its
  // registered ready input leaves rreq_valid stale for one cycle
  assign eligible = rreq_valid & ~rreq_ready & ~ready_before;
  assign room = reserve_open && outstanding_open;

  kuusamo_round_robin #(
    .WIDTH (LANES)
  ) u_pick (
    .request    (eligible),
    .last       (last),
    .pick       (pick),
    .pick_index (pick_index)
  );

  assign decide = room && (eligible != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rreq_ready <= '0;
      ready_before <= '0;
      last <= '0;
    end else begin
      rreq_ready <= decide ? pick : '0;
      ready_before <= rreq_ready;
      if (decide) begin
        last <= pick_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    ready_index <= pick_index;
  end

  // Capture the taken request
  assign take = rreq_ready & rreq_valid;
  assign took = (take != '0);
  assign wasted = (rreq_ready != '0) && !took;

  always_comb begin
    taken_address = '0;
    for (int i = 0; i < LANES; i++) begin
      taken_address = taken_address | (take[i] ? rreq_addr[i] : 34'd0);
    end
  end

  // Queue ahead of the port stage. It hands an entry on whenever the
  // stage's next entry is empty, so it never waits on the port.
  always_ff @(posedge clk) begin
    if (queue_open) begin
      queue[queue_write] <= {ready_index, taken_address};
    end
  end

  assign queue_pop = queue_filled && port_space;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      if (took) begin
        queue_write <= queue_write + 1'b1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 1'b1;
      end
    end
  end

  // Count the queue, the places promised in it, and the reads in flight
  kuusamo_step_counter #(
    .WIDTH (QUEUE_BITS + 1),
    .LIMIT (QUEUE_DEPTH)
  ) u_queue_count (
    .clk        (clk),
    .rst_n      (rst_n),
    .up         (took),
    .down       (queue_pop),
    .extra_down (1'b0),
    .nonzero    (queue_filled),
    .below      (queue_open)
  );

  kuusamo_step_counter #(
    .WIDTH (QUEUE_BITS + 2),
    .LIMIT (QUEUE_DEPTH)
  ) u_reserved (
    .clk        (clk),
    .rst_n      (rst_n),
    .up         (decide),
    .down       (queue_pop),
    .extra_down (wasted),
    .nonzero    (),
    .below      (reserve_open)
  );

  kuusamo_step_counter #(
    .WIDTH (COUNT_BITS + 1),
    .LIMIT (FIFO_DEPTH)
  ) u_outstanding (
    .clk        (clk),
    .rst_n      (rst_n),
    .up         (decide),
    .down       (beat_held),
    .extra_down (wasted),
    .nonzero    (),
    .below      (outstanding_open)
  );

  // AR port stage
  kuusamo_port_stage #(
    .WIDTH (LANE_BITS + 34)
  ) u_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (queue_pop),
    .push_data (queue[queue_read]),
    .space     (port_space),
    .valid     (axi_arvalid),
    .data      ({port_lane, port_address}),
    .ready     (axi_arready)
  );

  assign axi_araddr = {port_address, 6'd0};
  assign address_done = axi_arvalid && axi_arready;

  // Hold the AR and R handshakes in flops at the port, so that the late
  // inputs stop there. The lane FIFO and the counts follow a cycle later.
  assign beat_taken = axi_rvalid && axi_rready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_held <= 1'b0;
      beat_held <= 1'b0;
    end else begin
      done_held <= address_done;
      beat_held <= beat_taken;
    end
  end

  always_ff @(posedge clk) begin
    done_lane <= port_lane;
  end

  // Lane of every read in flight, in issue order
  kuusamo_route_fifo #(
    .DEPTH (FIFO_DEPTH),
    .WIDTH (LANE_BITS)
  ) u_route_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (done_held),
    .push_lane (done_lane),
    .pop       (beat_held),
    .head      (head),
    .second    (second),
    .third     (third),
    .several   (several),
    .plenty    (plenty),
    .filled    (filled),
    .space     ()
  );

  // Select the lane of a beat in the cycle of its handshake, so that the
  // read return's column gates take their enables from registers. The FIFO
  // pops a beat one cycle late, so while one is held the next is second. A
  // beat may follow its AR in the next cycle, before the FIFO holds its lane.
  always_comb begin
    if (beat_held) begin
      taken_lane = second;
    end else if (filled) begin
      taken_lane = head;
    end else begin
      taken_lane = done_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_lane <= '0;
    end else begin
      beat_lane <= '0;
      beat_lane[taken_lane] <= beat_taken;
    end
  end

  // Hold rready low for one cycle when the next beat goes to the lane that
  // takes this one. A read not yet in the FIFO counts as the same lane,
  // which costs a cycle only when the FIFO runs nearly empty.
  always_comb begin
    if (beat_held) begin
      same_lane_next = !plenty || (third == second);
    end else begin
      same_lane_next = !several || (second == head);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_rready <= 1'b0;
    end else begin
      axi_rready <= !(beat_taken && same_lane_next);
    end
  end

endmodule
