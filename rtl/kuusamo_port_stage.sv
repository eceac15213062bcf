// Two-entry port stage

module kuusamo_port_stage #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             space,
  output logic             valid,
  output logic [WIDTH-1:0] data,
  input  logic             ready
);

  logic [1:0][WIDTH-1:0] entry;
  logic [1:0]            full;
  logic                  write_pointer;
  logic                  read_pointer;
  logic                  taken;

  // Fill the entries in turn and show them on the port in turn. A single
  // port register loaded on the late ready input took that input to every
  // bit and missed setup at the slow corner, so here ready steers only the
  // full flags and the read pointer. Space is decided by registers alone.
  assign space = !full[write_pointer];
  assign valid = full[read_pointer];
  assign data = entry[read_pointer];
  assign taken = valid && ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        full[e] <= (push && write_pointer == 1'(e))
                || (full[e] && !(taken && read_pointer == 1'(e)));
      end
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (taken) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  // Load the entries through enables, not clock gates, so that they stay on
  // the root's branch with the port's other registers
  for (genvar e = 0; e < 2; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if ((push && write_pointer == 1'(e)) || !rst_n) begin
        entry[e] <= push_data;
      end
    end
  end

endmodule
