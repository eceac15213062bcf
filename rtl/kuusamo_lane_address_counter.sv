// Lane address counter

module kuusamo_lane_address_counter #(
  parameter int WIDTH = 28
) (
  input  logic             clk,
  input  logic             load,
  input  logic [WIDTH-1:0] value,
  input  logic             step,
  output logic [WIDTH-1:0] address
);

  localparam int LOW = WIDTH / 2;

  logic low_full;

  // Carry into the high half from a register, which holds only because two
  // steps are always at least two cycles apart
  always_ff @(posedge clk) begin
    if (load) begin
      address <= value;
      low_full <= &value[LOW-1:0];
    end else begin
      if (step) begin
        address[LOW-1:0] <= address[LOW-1:0] + 1'b1;
        address[WIDTH-1:LOW] <= address[WIDTH-1:LOW] + {{(WIDTH-LOW-1){1'b0}}, low_full};
      end
      low_full <= &address[LOW-1:0];
    end
  end

endmodule
