// Write bus

module kuusamo_write_bus #(
  parameter int LANES = 8,
  parameter int SKID_DEPTH = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [LANES-1:0]        grant,
  input  logic                    grant_meta,
  output logic [LANES-1:0]        wreq_grant,
  output logic [LANES-1:0]        wreq_grant_meta,
  input  logic [LANES-1:0]        wreq_valid,
  input  logic [LANES-1:0][33:0]  wreq_addr,
  input  logic [LANES-1:0][511:0] wreq_data,
  input  logic [LANES-1:0][63:0]  wreq_strobe,
  output logic [39:0]             axi_awaddr,
  output logic                    axi_awvalid,
  input  logic                    axi_awready,
  output logic [511:0]            axi_wdata,
  output logic [63:0]             axi_wstrb,
  output logic                    axi_wvalid,
  input  logic                    axi_wready,
  output logic                    address_pop,
  output logic                    data_pop
);

  localparam int COLUMNS = LANES / 2;
  localparam int BEAT = 34 + 512 + 64;
  localparam int SKID_BITS = $clog2(SKID_DEPTH + 1);

  logic [COLUMNS-1:0]            stage_valid;
  logic [COLUMNS-1:0][BEAT-1:0]  stage_beat;

  logic [SKID_DEPTH-1:0][33:0]     slot_address;
  logic [SKID_DEPTH-1:0][575:0]    slot_data;
  logic [SKID_DEPTH-1:0]           slot_clk;
  logic [SKID_DEPTH-1:0]           slot_load;
  logic [SKID_DEPTH-1:0]           write_select;
  logic [SKID_DEPTH-1:0]           address_select;
  logic [SKID_DEPTH-1:0]           data_select;
  logic [33:0]                     address_head;
  logic [575:0]                    data_head;
  logic                            address_filled;
  logic                            data_filled;
  logic                            address_space;
  logic                            data_space;
  logic [33:0]                     port_address;

  // Columns from west to east. Column c holds north lane c and south lane
  // LANES-1-c, and its grant passes COLUMNS-1-c extra registers so that
  // every beat reaches the skid FIFO the same number of cycles after its
  // grant. Every column merges into a spine register, column 0 too, so that
  // the slot gates below take their enables from registers.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    localparam int NORTH = c;
    localparam int SOUTH = LANES - 1 - c;
    localparam int DELAY = COLUMNS - 1 - c;

    logic [2:0]      grant_chain [DELAY+1];
    logic [BEAT-1:0] north_beat;
    logic [BEAT-1:0] south_beat;
    logic [BEAT-1:0] east_beat;
    logic            east_valid;

    assign grant_chain[0] = {grant_meta, grant[SOUTH], grant[NORTH]};

    for (genvar k = 1; k <= DELAY; k++) begin : g_delay
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          grant_chain[k] <= '0;
        end else begin
          grant_chain[k] <= grant_chain[k-1];
        end
      end
    end

    assign wreq_grant[NORTH] = grant_chain[DELAY][0];
    assign wreq_grant[SOUTH] = grant_chain[DELAY][1];
    assign wreq_grant_meta[NORTH] = grant_chain[DELAY][2];
    assign wreq_grant_meta[SOUTH] = grant_chain[DELAY][2];

    assign north_beat = {wreq_strobe[NORTH], wreq_data[NORTH], wreq_addr[NORTH]};
    assign south_beat = {wreq_strobe[SOUTH], wreq_data[SOUTH], wreq_addr[SOUTH]};

    if (c == COLUMNS - 1) begin : g_east_end
      assign east_valid = 1'b0;
      assign east_beat = '0;
    end else begin : g_inner
      assign east_valid = stage_valid[c+1];
      assign east_beat = stage_beat[c+1];
    end

    // Merge the column. At most one source is valid in a cycle.
    logic            merged_valid;
    logic [BEAT-1:0] merged_beat;

    assign merged_valid = wreq_valid[NORTH] || wreq_valid[SOUTH] || east_valid;
    assign merged_beat = ({BEAT{wreq_valid[NORTH]}} & north_beat)
                       | ({BEAT{wreq_valid[SOUTH]}} & south_beat)
                       | ({BEAT{east_valid}} & east_beat);

    logic            held_valid;
    logic [BEAT-1:0] held_beat;

    always_ff @(posedge clk) begin
      held_beat <= merged_beat;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_valid <= 1'b0;
      end else begin
        held_valid <= merged_valid;
      end
    end

    assign stage_valid[c] = held_valid;
    assign stage_beat[c] = held_beat;
  end

  // Skid FIFO, each slot behind its own gate
  for (genvar k = 0; k < SKID_DEPTH; k++) begin : g_slot
    logic [BEAT-1:0] stored;

    assign slot_load[k] = (stage_valid[0] && write_select[k]) || !rst_n;

    kuusamo_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_load[k]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[k])
    );

    always_ff @(posedge slot_clk[k]) begin
      stored <= stage_beat[0];
    end

    assign slot_address[k] = stored[33:0];
    assign slot_data[k] = stored[BEAT-1:34];
  end

  // Read the heads through one-hot pointers
  always_comb begin
    address_head = '0;
    data_head = '0;
    for (int k = 0; k < SKID_DEPTH; k++) begin
      address_head = address_head | ({34{address_select[k]}} & slot_address[k]);
      data_head = data_head | ({576{data_select[k]}} & slot_data[k]);
    end
  end

  // AW and W leave the FIFO apart. Each leaves for its port stage whenever
  // the stage's next entry is empty, which registers alone decide.
  assign address_pop = address_filled && address_space;
  assign data_pop = data_filled && data_space;

  kuusamo_step_counter #(
    .WIDTH (SKID_BITS),
    .LIMIT (SKID_DEPTH)
  ) u_address_count (
    .clk        (clk),
    .rst_n      (rst_n),
    .up         (stage_valid[0]),
    .down       (address_pop),
    .extra_down (1'b0),
    .nonzero    (address_filled),
    .below      ()
  );

  kuusamo_step_counter #(
    .WIDTH (SKID_BITS),
    .LIMIT (SKID_DEPTH)
  ) u_data_count (
    .clk        (clk),
    .rst_n      (rst_n),
    .up         (stage_valid[0]),
    .down       (data_pop),
    .extra_down (1'b0),
    .nonzero    (data_filled),
    .below      ()
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= SKID_DEPTH'(1);
      address_select <= SKID_DEPTH'(1);
      data_select <= SKID_DEPTH'(1);
    end else begin
      if (stage_valid[0]) begin
        write_select <= {write_select[SKID_DEPTH-2:0], write_select[SKID_DEPTH-1]};
      end
      if (address_pop) begin
        address_select <= {address_select[SKID_DEPTH-2:0], address_select[SKID_DEPTH-1]};
      end
      if (data_pop) begin
        data_select <= {data_select[SKID_DEPTH-2:0], data_select[SKID_DEPTH-1]};
      end
    end
  end

  // AW and W port stages
  kuusamo_port_stage #(
    .WIDTH (34)
  ) u_address_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (address_pop),
    .push_data (address_head),
    .space     (address_space),
    .valid     (axi_awvalid),
    .data      (port_address),
    .ready     (axi_awready)
  );

  assign axi_awaddr = {port_address, 6'd0};

  kuusamo_port_stage #(
    .WIDTH (576)
  ) u_data_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (data_pop),
    .push_data (data_head),
    .space     (data_space),
    .valid     (axi_wvalid),
    .data      ({axi_wstrb, axi_wdata}),
    .ready     (axi_wready)
  );

endmodule
