// Read return bus

module kuusamo_read_return #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [511:0]     axi_rdata,
  input  logic [1:0]       axi_rresp,
  input  logic [LANES-1:0] beat_lane,
  input  logic             beat_valid,
  output logic [LANES-1:0] rret_valid,
  output logic [511:0]     rret_data,
  output logic             rret_error
);

  logic [511:0]     edge_data;
  logic             edge_error;
  logic             middle_load;
  logic             middle_clk;

  // West edge register, the AXI input register
  always_ff @(posedge clk) begin
    edge_data <= axi_rdata;
    edge_error <= (axi_rresp != 2'b00);
  end

  // The arbiter gives the beat's lane in the cycle after the beat, in step
  // with the edge register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rret_valid <= '0;
    end else begin
      rret_valid <= beat_lane;
    end
  end

  // Middle of the spine, clocked only when a beat passes
  assign middle_load = beat_valid || !rst_n;

  kuusamo_clock_gate u_middle_gate (
    .clk         (clk),
    .enable      (middle_load),
    .test_enable (scan_en),
    .gated_clk   (middle_clk)
  );

  always_ff @(posedge middle_clk) begin
    rret_data <= edge_data;
    rret_error <= edge_error;
  end

endmodule
