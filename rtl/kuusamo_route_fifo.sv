// Lane number FIFO

module kuusamo_route_fifo #(
  parameter int DEPTH = 128,
  parameter int WIDTH = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_lane,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic [WIDTH-1:0] second,
  output logic [WIDTH-1:0] third,
  output logic             several,
  output logic             plenty,
  output logic             filled,
  output logic             space
);

  localparam int COUNT_BITS = $clog2(DEPTH) + 1;

  logic [WIDTH-1:0]      slot [DEPTH+1];
  logic [COUNT_BITS-1:0] stored;
  logic [DEPTH+1:0]      stored_at;
  logic                  pushed;
  logic                  consumed;
  logic [WIDTH-1:0]      held_lane;
  logic                  slots_empty;
  logic                  slots_single;
  logic                  slots_double;

  // Hold each push and pop for a cycle, so that the late AXI handshakes
  // reach only flops. The head sits in slot 0, or in slot 1 while the entry
  // popped before waits to be shifted out, and a held push waits to be
  // written behind the others.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= '0;
      pushed <= 1'b0;
      consumed <= 1'b0;
    end else begin
      stored <= stored - COUNT_BITS'(consumed) + COUNT_BITS'(pushed);
      pushed <= push;
      consumed <= pop;
    end
  end

  always_ff @(posedge clk) begin
    held_lane <= push_lane;
  end

  assign slot[DEPTH] = '0;

  for (genvar j = 0; j < DEPTH + 2; j++) begin : g_stored
    assign stored_at[j] = (stored == COUNT_BITS'(j));
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_slot
    logic [WIDTH-1:0] entry;
    logic             write;

    assign write = pushed && (consumed ? stored_at[k+1] : stored_at[k]);

    always_ff @(posedge clk) begin
      if (write) begin
        entry <= held_lane;
      end else if (consumed) begin
        entry <= slot[k+1];
      end
    end

    assign slot[k] = entry;
  end

  // Read the first three entries, the held push included
  assign slots_empty = consumed ? stored_at[1] : stored_at[0];
  assign slots_single = consumed ? stored_at[2] : stored_at[1];
  assign slots_double = consumed ? stored_at[3] : stored_at[2];
  assign head = slots_empty ? held_lane : (consumed ? slot[1] : slot[0]);
  assign second = slots_single ? held_lane : (consumed ? slot[2] : slot[1]);
  assign third = slots_double ? held_lane : (consumed ? slot[3] : slot[2]);
  assign several = !slots_empty && (!slots_single || pushed);
  assign plenty = !slots_empty && !slots_single && (!slots_double || pushed);
  assign filled = !slots_empty || pushed;

  // Room for one more push than the one that may be arriving
  always_comb begin
    case ({pushed, consumed})
      2'b10: space = (stored < COUNT_BITS'(DEPTH - 2));
      2'b01: space = (stored < COUNT_BITS'(DEPTH));
      default: space = (stored < COUNT_BITS'(DEPTH - 1));
    endcase
  end

endmodule
