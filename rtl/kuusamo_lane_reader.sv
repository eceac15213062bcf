// Lane tile-buffer row reader

module kuusamo_lane_reader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // walk of one pass
  input  logic         start,
  input  logic [1:0]   mode,
  input  logic [8:0]   count,

  // codes of the filled tiles, oldest first
  input  logic         unit_push,
  input  logic [31:0]  unit_codes,
  output logic         unit_full,

  input  logic [1:0]   land_unit,
  input  logic [6:0]   land_position,
  output logic [1:0]   consume_unit,
  output logic [6:0]   consume_position,

  // tile-buffer read ports, one a macro, data in the next cycle
  output logic         read0_valid,
  input  logic         read0_ready,
  output logic         read1_valid,
  input  logic         read1_ready,
  output logic [7:0]   read_address,
  input  logic [255:0] read_data,

  // rows in read order
  output logic         row_valid,
  input  logic         row_ready,
  output logic [255:0] row_data,
  output logic [3:0]   row_block,
  output logic [2:0]   row_index,
  output logic [1:0]   row_code,
  output logic         row_last
);

  // Walks: stored rows of filled tiles, stored rows of one source tile into
  // the decompressor, zero rows for a source outside its surface, and every
  // row of slot B into the recompressor
  localparam logic [1:0] MATCHED = 2'd0;
  localparam logic [1:0] SOURCE = 2'd1;
  localparam logic [1:0] ZERO = 2'd2;
  localparam logic [1:0] DESTINATION = 2'd3;
  localparam int SKID = 3;

  logic [1:0]   walk;
  logic         active;
  logic [8:0]   units_left;
  logic [3:0]   block;
  logic [2:0]   row;
  logic [31:0]  code_entry [3];
  logic [1:0]   code_head;
  logic [1:0]   code_tail;
  logic [1:0]   code_count;
  logic         code_pop;
  logic         stored;
  logic [31:0]  codes;
  logic [1:0]   block_code;
  logic         block_end;
  logic         walk_end;
  logic         landed;
  logic         pop;
  logic [1:0]   held;
  logic         room;
  logic         started;
  logic [1:0]   half_read;
  logic [1:0]   half_want;
  logic [1:0]   half_fire;
  logic         row_start;
  logic         row_done;
  logic [1:0]   row_entry;
  logic [9:0]   tag;
  logic [1:0]   flight;
  logic         flight_zero;
  logic [1:0]   flight_entry;
  logic [1:0]   start_entry;
  logic [255:0] entry_data [SKID];
  logic [1:0]   entry_valid [SKID];
  logic [9:0]   entry_tags [SKID];
  logic [255:0] above_data [SKID];
  logic [1:0]   above_valid [SKID];
  logic [9:0]   above_tag [SKID];

  // Hold the codes of up to three filled tiles
  always_ff @(posedge clk) begin
    if (unit_push) begin
      code_entry[code_tail] <= unit_codes;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_head <= '0;
      code_tail <= '0;
      code_count <= '0;
    end else begin
      if (unit_push) begin
        code_tail <= (code_tail == 2'd2) ? 2'd0 : code_tail + 2'd1;
      end
      if (code_pop) begin
        code_head <= (code_head == 2'd2) ? 2'd0 : code_head + 2'd1;
      end
      code_count <= code_count + {1'b0, unit_push} - {1'b0, code_pop};
    end
  end

  assign unit_full = code_count == 2'd3;

  // Find the rows of the current block
  assign stored = (walk == MATCHED) | (walk == SOURCE);
  assign codes = code_entry[code_head];
  assign block_code = (walk == ZERO) ? 2'd0 : ((walk == DESTINATION) ? 2'd3 : codes[2*block +: 2]);
  assign block_end = row == {block_code, 1'b1};
  assign walk_end = block_end & (block == 4'd15);

  // Read a row once its beat has landed and an entry is free for it. Each
  // macro reads its half whenever it is free, so that a read half can share
  // a cycle with a write into the other macro.
  assign landed = ~stored
                | ((code_count != 2'd0)
                   & ((land_unit != consume_unit) | (land_position > {1'b0, block, row[2:1]})));
  assign pop = row_valid & row_ready;
  assign room = held != 2'(SKID);
  assign half_want = {2{active & landed & (started | room)}} & ~half_read;
  assign read0_valid = half_want[0] & (walk != ZERO);
  assign read1_valid = half_want[1] & (walk != ZERO);
  assign read_address = {walk == DESTINATION ? 1'b1 : ((walk == MATCHED) & consume_unit[0]), block, row};
  assign half_fire[0] = half_want[0] & ((walk == ZERO) | read0_ready);
  assign half_fire[1] = half_want[1] & ((walk == ZERO) | read1_ready);
  assign row_start = (half_fire != 2'b00) & ~started;
  assign row_done = &(half_read | half_fire);
  assign code_pop = row_done & walk_end & stored;
  assign tag = {block, row, block_code, walk_end};

  // Entry of the row in progress before and after this cycle's pop
  assign start_entry = held - {1'b0, started};
  assign row_entry = pop ? start_entry - 2'd1 : start_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk <= MATCHED;
      active <= 1'b0;
      units_left <= '0;
      block <= '0;
      row <= '0;
      consume_unit <= '0;
      consume_position <= '0;
      started <= 1'b0;
      half_read <= '0;
      flight <= '0;
      flight_zero <= 1'b0;
      flight_entry <= '0;
    end else begin
      flight <= half_fire;
      flight_zero <= walk == ZERO;
      flight_entry <= row_entry;
      if (start) begin
        walk <= mode;
        active <= 1'b1;
        units_left <= (mode == MATCHED) ? count : 9'd1;
        block <= '0;
        row <= '0;
      end else if (row_done) begin
        started <= 1'b0;
        half_read <= '0;
        if (!block_end) begin
          row <= row + 3'd1;
        end else begin
          row <= '0;
          block <= block + 4'd1;
        end
        // Release the row pair to the next fill of this slot
        if (stored & row[0]) begin
          if (walk_end) begin
            consume_unit <= consume_unit + 2'd1;
            consume_position <= '0;
          end else begin
            consume_position <= {1'b0, block, row[2:1]} + 7'd1;
          end
        end
        if (walk_end) begin
          units_left <= units_left - 9'd1;
          if (units_left == 9'd1) begin
            active <= 1'b0;
          end
        end
      end else begin
        started <= started | row_start;
        half_read <= half_read | half_fire;
      end
    end
  end

  // Keep up to three rows, the oldest in entry 0, so that the consumer sees
  // registers only. A pop moves every entry down by one, and a half in
  // flight lands in the entry that its row occupies after the move.

  for (genvar e = 0; e < SKID; e++) begin : g_entry
    logic [255:0] data;
    logic [1:0]   half_valid;
    logic [9:0]   entry_tag;
    logic [1:0]   arrive_here;
    logic [1:0]   arrive_above;
    logic [1:0]   arrive;
    logic [1:0]   take_read;
    logic [9:0]   tag_here;
    logic [9:0]   tag_above;
    logic [1:0]   valid_here;
    logic [1:0]   valid_above;
    logic [1:0]   half_clock;

    // A half in flight for this entry or the one above it is taken from the
    // macro, so that the data select does not wait for the pop. The pop
    // selects last everywhere, because it comes late from the consumer.
    assign arrive_here = flight & {2{flight_entry == e[1:0]}};
    assign arrive_above = flight & {2{flight_entry == 2'(e + 1)}};
    assign arrive = pop ? arrive_above : arrive_here;
    assign take_read = arrive_here | arrive_above;

    for (genvar m = 0; m < 2; m++) begin : g_half
      logic [127:0] half;

      kuusamo_clock_gate u_gate (
        .clk         (clk),
        .enable      (pop | arrive[m] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (half_clock[m])
      );

      always_ff @(posedge half_clock[m]) begin
        if (take_read[m]) begin
          half <= flight_zero ? '0 : read_data[128*m +: 128];
        end else begin
          half <= above_data[e][128*m +: 128];
        end
      end

      assign data[128*m +: 128] = half;
    end

    assign tag_here = (row_start & (start_entry == e[1:0])) ? tag : entry_tag;
    assign tag_above = (row_start & (start_entry == 2'(e + 1))) ? tag : above_tag[e];
    assign valid_here = half_valid | arrive_here;
    assign valid_above = above_valid[e] | arrive_above;

    always_ff @(posedge clk) begin
      entry_tag <= pop ? tag_above : tag_here;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        half_valid <= '0;
      end else begin
        half_valid <= pop ? valid_above : valid_here;
      end
    end

    assign entry_data[e] = data;
    assign entry_valid[e] = half_valid;
    assign entry_tags[e] = entry_tag;
  end

  // The top entry takes an empty row when the others move down
  for (genvar e = 0; e < SKID; e++) begin : g_above
    if (e == SKID - 1) begin : g_top
      assign above_data[e] = '0;
      assign above_valid[e] = '0;
      assign above_tag[e] = '0;
    end else begin : g_inner
      assign above_data[e] = entry_data[e+1];
      assign above_valid[e] = entry_valid[e+1];
      assign above_tag[e] = entry_tags[e+1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= held + {1'b0, row_start} - {1'b0, pop};
    end
  end

  assign row_valid = &entry_valid[0];
  assign row_data = entry_data[0];
  assign row_block = entry_tags[0][9:6];
  assign row_index = entry_tags[0][5:3];
  assign row_code = entry_tags[0][2:1];
  assign row_last = entry_tags[0][0];

endmodule
