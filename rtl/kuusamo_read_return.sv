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
  output logic [LANES-1:0] rret_valid,
  output logic [511:0]     rret_data,
  output logic             rret_error
);

  logic [511:0]     edge_data;
  logic             edge_error;
  logic [LANES-1:0] edge_valid;
  logic             middle_load;
  logic             middle_clk;

  // West edge register, the AXI input register
  always_ff @(posedge clk) begin
    edge_data <= axi_rdata;
    edge_error <= (axi_rresp != 2'b00);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_valid <= '0;
      rret_valid <= '0;
    end else begin
      edge_valid <= beat_lane;
      rret_valid <= edge_valid;
    end
  end

  // Middle of the spine, clocked only when a beat passes
  assign middle_load = (edge_valid != '0) || !rst_n;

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
