// Up and down counter

module kuusamo_step_counter #(
  parameter int WIDTH = 8,
  parameter int LIMIT = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic up,
  input  logic down,
  input  logic extra_down,
  output logic nonzero,
  output logic below
);

  logic [WIDTH-1:0] count;
  logic [WIDTH-1:0] count_next;
  logic             up_held;
  logic             down_held;
  logic             extra_held;

  // Register the steps and add them a cycle later. The flags seen by the
  // user are a plain counter's, but the late inputs reach only flops, and
  // the flags are compares of the stored count with constants.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      up_held <= 1'b0;
      down_held <= 1'b0;
      extra_held <= 1'b0;
    end else begin
      count <= count_next;
      up_held <= up;
      down_held <= down;
      extra_held <= extra_down;
    end
  end

  always_comb begin
    case ({up_held, down_held, extra_held})
      3'b001, 3'b010, 3'b111: begin
        count_next = count - WIDTH'(1);
        nonzero = (count != WIDTH'(1));
        below = ({1'b0, count} < (WIDTH+1)'(LIMIT + 1));
      end
      3'b011: begin
        count_next = count - WIDTH'(2);
        nonzero = (count != WIDTH'(2));
        below = ({1'b0, count} < (WIDTH+1)'(LIMIT + 2));
      end
      3'b100: begin
        count_next = count + WIDTH'(1);
        nonzero = 1'b1;
        below = ({1'b0, count} < (WIDTH+1)'(LIMIT - 1));
      end
      default: begin
        count_next = count;
        nonzero = (count != '0);
        below = ({1'b0, count} < (WIDTH+1)'(LIMIT));
      end
    endcase
  end

endmodule
