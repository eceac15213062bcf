// Engine reset synchronizer and distribution

module kuusamo_reset #(
  parameter int LANES = 8,
  parameter int UNITS = 9
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  output logic [LANES-1:0] lane_rst_n,
  output logic [UNITS-1:0] unit_rst_n
);

  localparam int BRANCHES = LANES / 2;

  logic sync_stage1;
  logic sync_stage2;
  logic synced_n;
  logic tree_root;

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

  // Distribute through a tree of three stages, a root, one branch a column
  // and one leaf for every lane and top unit, so that every load sees the
  // same number of stages. Keep the copies apart, or synthesis merges them
  // back into one flop that drives the whole die.
  always_ff @(posedge clk) begin
    tree_root <= synced_n;
  end

  for (genvar b = 0; b < BRANCHES; b++) begin : g_branch
    logic branch_n;

    (* keep *)
    always_ff @(posedge clk) begin
      branch_n <= tree_root;
    end
  end

  // Lanes i and LANES-1-i share a column
  for (genvar i = 0; i < LANES; i++) begin : g_lane_leaf
    localparam int BRANCH = (i < BRANCHES) ? i : LANES - 1 - i;

    logic leaf_n;

    (* keep *)
    always_ff @(posedge clk) begin
      leaf_n <= g_branch[BRANCH].branch_n;
    end

    assign lane_rst_n[i] = leaf_n;
  end

  for (genvar u = 0; u < UNITS; u++) begin : g_unit_leaf
    logic leaf_n;

    (* keep *)
    always_ff @(posedge clk) begin
      leaf_n <= g_branch[u % BRANCHES].branch_n;
    end

    assign unit_rst_n[u] = leaf_n;
  end

endmodule
