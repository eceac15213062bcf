// Engine reset synchronizer and distribution

module kuusamo_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic engine_rst_n
);

  logic sync_stage1;
  logic sync_stage2;
  logic synced_n;
  logic tree_stage1;
  logic tree_stage2;
  logic tree_stage3;

  // Assert at once, release on a clock edge. These are the only
  // asynchronous-reset flops of the design.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  // Bypass the synchronizer in test modes so that the tester owns reset
  assign synced_n = test_mode ? rst_n : sync_stage2;

  // Distribute through three stages to the lanes and the top alike
  always_ff @(posedge clk) begin
    tree_stage1 <= synced_n;
    tree_stage2 <= tree_stage1;
    tree_stage3 <= tree_stage2;
  end

  assign engine_rst_n = tree_stage3;

endmodule
