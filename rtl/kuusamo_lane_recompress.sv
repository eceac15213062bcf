// Delta recompressor

module kuusamo_lane_recompress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         force_raw,
  input  logic         clear,
  input  logic         stat0_valid,
  input  logic [3:0]   stat0_block,
  input  logic [127:0] stat0_data,
  input  logic         stat1_valid,
  input  logic [3:0]   stat1_block,
  input  logic [127:0] stat1_data,
  output logic [31:0]  codes,
  input  logic         raw_valid,
  output logic         raw_ready,
  input  logic [3:0]   raw_block,
  input  logic [2:0]   raw_sector,
  input  logic [255:0] raw_data,
  output logic         stored_valid,
  input  logic         stored_ready,
  output logic [3:0]   stored_block,
  output logic [2:0]   stored_row,
  output logic         stored_last,
  output logic [255:0] stored_data
);

  import kuusamo_lane_pkg::*;

  // Per-channel minimum and maximum of four pixels, {max, min}. All six pairs
  // are compared at once, and each comparison serves both results, since
  // equal values may come from either pixel.
  function automatic logic [63:0] quad_range(input logic [127:0] pixels);
    logic [63:0] range;
    logic [7:0]  value [4];
    logic        later_smaller [4][4];
    logic        is_min;
    logic        is_max;

    range = '0;
    for (int channel = 0; channel < 4; channel++) begin
      for (int pixel = 0; pixel < 4; pixel++) begin
        value[pixel] = pixels[32*pixel + 8*channel +: 8];
      end
      for (int first = 0; first < 4; first++) begin
        for (int second = 0; second < 4; second++) begin
          later_smaller[first][second] = (first < second) && (value[second] < value[first]);
        end
      end
      for (int pixel = 0; pixel < 4; pixel++) begin
        is_min = 1'b1;
        is_max = 1'b1;
        for (int other = 0; other < 4; other++) begin
          if (other > pixel) begin
            is_min = is_min && !later_smaller[pixel][other];
            is_max = is_max && later_smaller[pixel][other];
          end else if (other < pixel) begin
            is_min = is_min && later_smaller[other][pixel];
            is_max = is_max && !later_smaller[other][pixel];
          end
        end
        if (is_min) begin
          range[8*channel +: 8] = range[8*channel +: 8] | value[pixel];
        end
        if (is_max) begin
          range[32 + 8*channel +: 8] = range[32 + 8*channel +: 8] | value[pixel];
        end
      end
    end
    return range;
  endfunction

  // Per-channel minimum (or maximum, with larger set) of an old value and one
  // or two new ones. The comparisons do not wait for use_second.
  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] first,
      input logic [31:0] second, input logic use_second, input logic larger);
    logic [31:0] result;
    logic [7:0]  a;
    logic [7:0]  b;
    logic [7:0]  c;
    logic        a_wins_b;
    logic        a_wins_c;
    logic        b_wins_c;

    for (int channel = 0; channel < 4; channel++) begin
      a = old[8*channel +: 8];
      b = first[8*channel +: 8];
      c = second[8*channel +: 8];
      a_wins_b = (a < b) != larger;
      a_wins_c = (a < c) != larger;
      b_wins_c = (b < c) != larger;
      if (!use_second) begin
        result[8*channel +: 8] = a_wins_b ? a : b;
      end else if (a_wins_b && a_wins_c) begin
        result[8*channel +: 8] = a;
      end else if (b_wins_c) begin
        result[8*channel +: 8] = b;
      end else begin
        result[8*channel +: 8] = c;
      end
    end
    return result;
  endfunction

  // Smallest delta width that holds the widest channel range
  function automatic logic [1:0] range_code(input logic [31:0] low, input logic [31:0] high);
    logic [7:0] range;
    logic       over_1;
    logic       over_7;
    logic       over_31;

    over_1 = 1'b0;
    over_7 = 1'b0;
    over_31 = 1'b0;
    for (int channel = 0; channel < 4; channel++) begin
      range = high[8*channel +: 8] - low[8*channel +: 8];
      over_1 = over_1 || (range[7:1] != 7'd0);
      over_7 = over_7 || (range[7:3] != 5'd0);
      over_31 = over_31 || (range[7:5] != 3'd0);
    end
    return {over_7, over_31 || (over_1 && !over_7)};
  endfunction

  // First pass

  logic [127:0] stat_data [2];
  logic [3:0]   stat_block [2];
  logic [1:0]   stat_valid;
  logic [15:0]  stat_onehot [2];
  logic         stat_same;
  logic [63:0]  stat_range [2];
  logic [31:0]  read_min [2];
  logic [31:0]  read_max [2];

  // each half reduced to a channel minimum and maximum, with the old value of its block
  logic [15:0]  reduced_write [2];
  logic         reduced_same;
  logic [31:0]  reduced_min [2];
  logic [31:0]  reduced_max [2];
  logic [31:0]  old_min [2];
  logic [31:0]  old_max [2];

  // block minimum and maximum, valid once a half of the block has been seen
  logic [15:0]  block_seen;
  logic [31:0]  block_min [16];
  logic [31:0]  block_max [16];

  logic [15:0]  write [2];
  logic [31:0]  new_min [2];
  logic [31:0]  new_max [2];

  // values written in the last cycle, to be coded
  logic [15:0]  written_block [2];
  logic [31:0]  written_min [2];
  logic [31:0]  written_max [2];
  logic [1:0]   written_code [2];
  logic [1:0]   block_code [16];

  assign stat_data[0] = stat0_data;
  assign stat_data[1] = stat1_data;
  assign stat_block[0] = stat0_block;
  assign stat_block[1] = stat1_block;
  assign stat_valid = {stat1_valid, stat0_valid};

  // Reduce each half over its four pixels
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      stat_range[port] = quad_range(stat_data[port]);
      stat_onehot[port] = 16'(1) << stat_block[port];
    end
    stat_same = stat_valid[0] && stat_valid[1] && (stat_block[0] == stat_block[1]);
  end

  // Read the old value of the block, or the one being written now
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      read_min[port] = '0;
      read_max[port] = '0;
      for (int block = 0; block < 16; block++) begin
        if (stat_onehot[port][block] && block_seen[block]) begin
          read_min[port] = read_min[port] | block_min[block];
          read_max[port] = read_max[port] | block_max[block];
        end
      end
      if (!(|(stat_onehot[port] & block_seen))) begin
        read_min[port] = '1;
      end
      for (int writer = 0; writer < 2; writer++) begin
        if (|(stat_onehot[port] & write[writer])) begin
          read_min[port] = new_min[writer];
          read_max[port] = new_max[writer];
        end
      end
      if (clear) begin
        read_min[port] = '1;
        read_max[port] = '0;
      end
    end
  end

  // Port 0 takes both halves when they share a block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reduced_write[0] <= '0;
      reduced_write[1] <= '0;
    end else begin
      reduced_write[0] <= stat_valid[0] ? stat_onehot[0] : '0;
      reduced_write[1] <= (stat_valid[1] && !stat_same) ? stat_onehot[1] : '0;
    end
  end

  always_ff @(posedge clk) begin
    reduced_same <= stat_same;
    for (int port = 0; port < 2; port++) begin
      reduced_min[port] <= stat_range[port][31:0];
      reduced_max[port] <= stat_range[port][63:32];
      old_min[port] <= read_min[port];
      old_max[port] <= read_max[port];
    end
  end

  // Merge and write back
  always_comb begin
    new_min[0] = merge(old_min[0], reduced_min[0], reduced_min[1], reduced_same, 1'b0);
    new_max[0] = merge(old_max[0], reduced_max[0], reduced_max[1], reduced_same, 1'b1);
    new_min[1] = merge(old_min[1], reduced_min[1], reduced_min[1], 1'b0, 1'b0);
    new_max[1] = merge(old_max[1], reduced_max[1], reduced_max[1], 1'b0, 1'b1);
    for (int port = 0; port < 2; port++) begin
      write[port] = clear ? '0 : reduced_write[port];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      block_seen <= '0;
    end else begin
      block_seen <= block_seen | write[0] | write[1];
    end
  end

  // Write each block through its own clock gate
  for (genvar block = 0; block < 16; block++) begin : g_block
    logic        block_clock;
    logic [31:0] low;
    logic [31:0] high;

    kuusamo_clock_gate u_gate (
      .clk         (clk),
      .enable      (write[0][block] || write[1][block] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (block_clock)
    );

    always_ff @(posedge block_clock) begin
      low <= write[0][block] ? new_min[0] : new_min[1];
      high <= write[0][block] ? new_max[0] : new_max[1];
    end

    assign block_min[block] = low;
    assign block_max[block] = high;
  end

  // Code the written blocks in the next cycle
  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (!rst_n) begin
        written_block[port] <= '0;
      end else begin
        written_block[port] <= write[port];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      written_min[port] <= new_min[port];
      written_max[port] <= new_max[port];
    end
  end

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      written_code[port] = range_code(written_min[port], written_max[port]);
    end
  end

  always_ff @(posedge clk) begin
    for (int block = 0; block < 16; block++) begin
      if (!rst_n || clear) begin
        block_code[block] <= 2'd0;
      end else if (written_block[0][block]) begin
        block_code[block] <= written_code[0];
      end else if (written_block[1][block]) begin
        block_code[block] <= written_code[1];
      end
    end
  end

  always_comb begin
    for (int block = 0; block < 16; block++) begin
      codes[2*block +: 2] = force_raw ? 2'd3 : block_code[block];
    end
  end

  // Second pass

  // input stage, with the sector's place in the stream looked up
  logic         pack_valid;
  logic [3:0]   pack_block;
  logic [2:0]   pack_sector;
  logic         pack_raw;
  logic [2:0]   pack_width;
  logic [7:0]   pack_word;
  logic         pack_closes;
  logic         pack_spills;
  logic         pack_last;
  logic [31:0]  pack_base;
  logic [255:0] pack_data;

  // row being filled
  logic [255:0] accumulator;
  logic [2:0]   row_count;
  logic         flush_pending;

  logic [1:0]   raw_code;
  logic [7:0]   place_word;
  logic         place_closes;
  logic         place_spills;
  logic [4:0]   delta [32];
  logic [159:0] packed_words;
  logic [383:0] contribution;
  logic [255:0] filled;
  logic         emit;
  logic         output_free;
  logic         consume;
  logic         raw_take;

  assign output_free = !stored_valid || stored_ready;
  assign consume = output_free && pack_valid && !(flush_pending && pack_raw);
  assign raw_ready = !pack_valid || consume;
  assign raw_take = raw_valid && raw_ready;
  assign raw_code = force_raw ? 2'd3 : block_code[raw_block];

  // Look up the first word of the sector in its row, and whether it closes that row
  always_comb begin
    place_word = '0;
    place_closes = 1'b0;
    place_spills = 1'b0;
    for (int index = 0; index < 24; index++) begin
      if ({raw_code, raw_sector} == 5'(index)) begin
        place_word[(sector_start(index / 8, index % 8) / 32) % 8] = 1'b1;
        place_closes = sector_closes_row(index / 8, index % 8);
        place_spills = (sector_row(index / 8, index % 8, 1'b1) != sector_row(index / 8, index % 8, 1'b0));
      end
    end
  end

  // Input stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_valid <= 1'b0;
    end else if (raw_ready) begin
      pack_valid <= raw_valid;
    end
  end

  // Load the input stage through a clock gate
  logic take_clock;

  kuusamo_clock_gate u_take_gate (
    .clk         (clk),
    .enable      (raw_take || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (take_clock)
  );

  always_ff @(posedge take_clock) begin
    pack_block <= raw_block;
    pack_sector <= raw_sector;
    pack_raw <= (raw_code == 2'd3);
    pack_width <= {raw_code == 2'd2, raw_code == 2'd1, raw_code == 2'd0};
    pack_word <= place_word;
    pack_closes <= place_closes;
    pack_spills <= place_spills;
    pack_last <= (raw_sector == 3'd7);
    pack_base <= block_min[raw_block];
    pack_data <= raw_data;
  end

  // Keep the low bits of each difference, which is all that a width of 5 or less needs
  for (genvar field = 0; field < 32; field++) begin : g_delta
    assign delta[field] = pack_data[8*field +: 5] - pack_base[8*(field%4) +: 5];
  end

  // Pack the fields at the block's width
  always_comb begin
    packed_words = '0;
    for (int field = 0; field < 32; field++) begin
      if (pack_width[0]) begin
        packed_words[field] = delta[field][0];
      end
      if (pack_width[1]) begin
        packed_words[3*field +: 3] = delta[field][2:0];
      end
      if (pack_width[2]) begin
        packed_words[5*field +: 5] = delta[field];
      end
    end
  end

  // Place the words in the row and the one after it
  always_comb begin
    contribution = '0;
    for (int first = 0; first < 8; first++) begin
      for (int word = 0; word < 5; word++) begin
        if (pack_word[first]) begin
          contribution[32*(first + word) +: 32] = contribution[32*(first + word) +: 32] | packed_words[32*word +: 32];
        end
      end
    end
    if (pack_sector == 3'd0) begin
      contribution[31:0] = pack_base;
    end
  end

  assign filled = ((pack_sector == 3'd0) ? 256'd0 : accumulator) | contribution[255:0];
  assign emit = pack_raw || pack_closes || pack_last;

  // Packing stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_valid <= 1'b0;
      flush_pending <= 1'b0;
      row_count <= '0;
    end else if (output_free) begin
      stored_valid <= flush_pending || (consume && emit);
      if (flush_pending) begin
        flush_pending <= 1'b0;
        row_count <= '0;
      end else if (consume && emit) begin
        flush_pending <= pack_last && pack_spills;
        row_count <= (pack_last && !pack_spills) ? 3'd0 : row_count + 3'd1;
      end
    end
  end

  // Keep the spill into the next row, or the partial row
  logic fill_clock;

  kuusamo_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (consume || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    accumulator <= emit ? {128'd0, contribution[383:256]} : filled;
  end

  // The last sector of width 3 or 5 closes one row and leaves a partial one,
  // which goes out in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_block <= '0;
      stored_row <= '0;
      stored_last <= 1'b0;
    end else if (output_free && flush_pending) begin
      stored_row <= row_count;
      stored_last <= 1'b1;
    end else if (consume && emit) begin
      stored_block <= pack_block;
      stored_row <= pack_raw ? pack_sector : row_count;
      stored_last <= pack_last && !pack_spills;
    end
  end

  logic row_clock;

  kuusamo_clock_gate u_row_gate (
    .clk         (clk),
    .enable      ((output_free && flush_pending) || (consume && emit) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (row_clock)
  );

  always_ff @(posedge row_clock) begin
    stored_data <= flush_pending ? accumulator : (pack_raw ? pack_data : filled);
  end

endmodule
