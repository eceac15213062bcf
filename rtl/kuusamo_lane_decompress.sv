// Delta decompressor

module kuusamo_lane_decompress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         row_valid,
  output logic         row_ready,
  input  logic [1:0]   row_code,
  input  logic [255:0] row_data,
  output logic         sector_valid,
  input  logic         sector_ready,
  output logic [2:0]   sector_index,
  output logic [255:0] sector_data
);

  import kuusamo_lane_pkg::*;

  // The offered row stays on row_data until it is taken, so only the part
  // of the row before it that a sector can still need is kept here
  logic [127:0] previous_high;
  logic [31:0]  block_base;
  logic [2:0]   row_index;
  logic [2:0]   next_sector;
  logic [11:0]  start_word;

  logic [383:0] window;
  logic [159:0] selected;
  logic [2:0]   width;
  logic [4:0]   delta [32];
  logic [31:0]  base;
  logic [255:0] decoded;
  logic [11:0]  next_start_word;
  logic [2:0]   following;
  logic         raw;
  logic         output_free;
  logic         pending;
  logic         send;
  logic         last_of_block;
  logic         last_of_row;

  assign window = {row_data, previous_high};
  assign raw = (row_code == 2'd3);
  assign width = {row_code == 2'd2, row_code == 2'd1, row_code == 2'd0};

  // Select five words from the first word of the sector on
  always_comb begin
    selected = '0;
    for (int first = 0; first < 12; first++) begin
      for (int word = 0; word < 5; word++) begin
        if (start_word[first] && first + word < 12) begin
          selected[32*word +: 32] = selected[32*word +: 32] | window[32*(first + word) +: 32];
        end
      end
    end
  end

  // Split into fields of the block's width
  always_comb begin
    for (int field = 0; field < 32; field++) begin
      delta[field] = '0;
      if (width[0]) begin
        delta[field] = delta[field] | 5'(selected[field]);
      end
      if (width[1]) begin
        delta[field] = delta[field] | 5'(selected[3*field +: 3]);
      end
      if (width[2]) begin
        delta[field] = delta[field] | selected[5*field +: 5];
      end
    end
  end

  // Add the base, which row 0 carries in its first word
  assign base = (row_index == 3'd0) ? row_data[31:0] : block_base;

  for (genvar field = 0; field < 32; field++) begin : g_field
    assign decoded[8*field +: 8] = raw ? row_data[8*field +: 8] : base[8*(field%4) +: 8] + 8'(delta[field]);
  end

  // Look up where the next sector starts
  assign following = next_sector + 3'd1;

  always_comb begin
    next_start_word = '0;
    for (int index = 0; index < 32; index++) begin
      if ({row_code, following} == 5'(index)) begin
        next_start_word[sector_window_word(index / 8, index % 8)] = 1'b1;
      end
    end
  end

  // Issue the sectors that end in the offered row, and take the row with the last
  assign output_free = !sector_valid || sector_ready;
  assign pending = row_valid && (sector_last_row(row_code, next_sector) == row_index);
  assign send = pending && output_free;
  assign last_of_block = (next_sector == 3'd7);
  assign last_of_row = last_of_block || (sector_last_row(row_code, following) != row_index);
  assign row_ready = send && last_of_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_index <= '0;
      next_sector <= '0;
      start_word <= 12'(1) << sector_window_word(0, 0);
      sector_valid <= 1'b0;
      sector_index <= '0;
    end else begin
      if (send) begin
        next_sector <= following;
        start_word <= next_start_word;
      end

      if (send && last_of_block) begin
        row_index <= '0;
      end else if (send && last_of_row) begin
        row_index <= row_index + 3'd1;
      end

      if (output_free) begin
        sector_valid <= pending;
        sector_index <= next_sector;
      end
    end
  end

  // Load the data registers through clock gates
  logic row_clock;
  logic base_clock;
  logic sector_clock;

  kuusamo_clock_gate u_row_gate (
    .clk         (clk),
    .enable      ((send && last_of_row) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (row_clock)
  );

  kuusamo_clock_gate u_base_gate (
    .clk         (clk),
    .enable      ((send && row_index == 3'd0) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (base_clock)
  );

  kuusamo_clock_gate u_sector_gate (
    .clk         (clk),
    .enable      ((output_free && row_valid) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sector_clock)
  );

  always_ff @(posedge row_clock) begin
    previous_high <= row_data[255:128];
  end

  always_ff @(posedge base_clock) begin
    block_base <= row_data[31:0];
  end

  always_ff @(posedge sector_clock) begin
    sector_data <= decoded;
  end

endmodule
