// Lane read-return unpack

module kuusamo_lane_unpack (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         rret_valid,
  input  logic [511:0] rret_data,
  input  logic         rret_error,

  // oldest outstanding read
  input  logic         tag_meta,
  input  logic         tag_slot,
  input  logic [5:0]   tag_position,
  input  logic         tag_last,
  output logic         tag_pop,

  // tile-buffer row writes
  output logic         row_valid,
  output logic [7:0]   row_address,
  output logic [255:0] row_data,

  // metadata line
  output logic         line_load,
  output logic [511:0] beat,

  output logic [1:0]   land_unit,
  output logic [6:0]   land_position,
  output logic         read_error
);

  logic       beat_clock;
  logic       beat_valid;
  logic       beat_error;
  logic       second;
  logic       second_slot;
  logic [5:0] second_position;
  logic       second_last;

  // Capture the returned beat
  kuusamo_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (rret_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat <= rret_data;
  end

  always_ff @(posedge clk) begin
    beat_valid <= rret_valid;
    beat_error <= rret_error;
  end

  // Write the low row now and the high row in the next cycle
  assign tag_pop = beat_valid;
  assign line_load = tag_pop & tag_meta;
  assign row_valid = (tag_pop & ~tag_meta) | second;
  assign row_address = second ? {second_slot, second_position, 1'b1} : {tag_slot, tag_position, 1'b0};
  assign row_data = second ? beat[511:256] : beat[255:0];
  assign read_error = tag_pop & beat_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second <= 1'b0;
      second_slot <= 1'b0;
      second_position <= '0;
      second_last <= 1'b0;
      land_unit <= '0;
      land_position <= '0;
    end else begin
      second <= tag_pop & ~tag_meta;
      if (tag_pop) begin
        second_slot <= tag_slot;
        second_position <= tag_position;
        second_last <= tag_last;
      end
      // Mark the row pair landed once both rows are written
      if (second) begin
        if (second_last) begin
          land_unit <= land_unit + 2'd1;
          land_position <= '0;
        end else begin
          land_position <= {1'b0, second_position} + 7'd1;
        end
      end
    end
  end

endmodule
