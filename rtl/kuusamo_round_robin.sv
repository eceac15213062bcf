// Round-robin pick

module kuusamo_round_robin #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0]         request,
  input  logic [$clog2(WIDTH)-1:0] last,
  output logic [WIDTH-1:0]         pick,
  output logic [$clog2(WIDTH)-1:0] pick_index
);

  localparam int INDEX_BITS = $clog2(WIDTH);

  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] first_masked;
  logic [WIDTH-1:0] first_any;

  // Prefer requests above the last winner, then wrap
  assign after_last = ~((WIDTH'(2) << last) - WIDTH'(1));
  assign masked = request & after_last;
  assign first_masked = masked & (~masked + WIDTH'(1));
  assign first_any = request & (~request + WIDTH'(1));
  assign pick = (masked != '0) ? first_masked : first_any;

  // Encode the winner
  always_comb begin
    pick_index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (pick[i]) begin
        pick_index = pick_index | INDEX_BITS'(i);
      end
    end
  end

endmodule
