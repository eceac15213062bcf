// Read return bus

module kuusamo_read_return #(
  parameter int LANES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [511:0]            axi_rdata,
  input  logic [1:0]              axi_rresp,
  input  logic [LANES-1:0]        beat_lane,
  output logic [LANES-1:0]        rret_valid,
  output logic [LANES-1:0][511:0] rret_data,
  output logic [LANES-1:0]        rret_error
);

  localparam int COLUMNS = LANES / 2;

  logic [511:0] edge_data;
  logic         edge_error;

  // West edge register, the AXI input register
  always_ff @(posedge clk) begin
    edge_data <= axi_rdata;
    edge_error <= (axi_rresp != 2'b00);
  end

  // One return register a column. Column c holds north lane c and south
  // lane LANES-1-c. The arbiter registers the beat's lane in the cycle of
  // the R handshake, in step with the edge register, so each column's gate
  // opens only for a beat of its own lanes.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    localparam int NORTH = c;
    localparam int SOUTH = LANES - 1 - c;

    logic         column_clk;
    logic [511:0] column_data_n;
    logic         column_error_n;
    logic [1:0]   column_valid;

    kuusamo_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_lane[NORTH] || beat_lane[SOUTH] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    // Store the beat inverted. The kit's flops have an inverted output
    // alone, so the inversions then cancel and no inverter stands on the
    // edge register's outputs or between this register and the lane pins.
    always_ff @(posedge column_clk) begin
      column_data_n <= ~edge_data;
      column_error_n <= ~edge_error;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        column_valid <= '0;
      end else begin
        column_valid <= {beat_lane[SOUTH], beat_lane[NORTH]};
      end
    end

    assign rret_valid[NORTH] = column_valid[0];
    assign rret_valid[SOUTH] = column_valid[1];
    assign rret_data[NORTH] = ~column_data_n;
    assign rret_data[SOUTH] = ~column_data_n;
    assign rret_error[NORTH] = ~column_error_n;
    assign rret_error[SOUTH] = ~column_error_n;
  end

endmodule
