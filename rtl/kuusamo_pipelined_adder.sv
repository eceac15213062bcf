// Pipelined adder

module kuusamo_pipelined_adder #(
  parameter int WIDTH = 38,
  parameter int CHUNK = 10
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int CHUNKS = (WIDTH + CHUNK - 1) / CHUNK;

  logic [CHUNKS:0] carry;

  // Each chunk adds its slice and the registered carry of the chunk below,
  // so the sum is good CHUNKS cycles after the operands last changed. No
  // carry chain is longer than one chunk.
  assign carry[0] = carry_in;

  for (genvar k = 0; k < CHUNKS; k++) begin : g_chunk
    localparam int LOW = k * CHUNK;
    localparam int SIZE = (WIDTH - LOW < CHUNK) ? (WIDTH - LOW) : CHUNK;

    logic [SIZE:0] part;

    always_ff @(posedge clk) begin
      part <= {1'b0, a[LOW +: SIZE]} + {1'b0, b[LOW +: SIZE]} + (SIZE+1)'(carry[k]);
    end

    assign sum[LOW +: SIZE] = part[SIZE-1:0];
    assign carry[k+1] = part[SIZE];
  end

endmodule
