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
  output logic [7:0]   read0_address,
  output logic         read1_valid,
  input  logic         read1_ready,
  output logic [7:0]   read1_address,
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

  // Walks over the stored rows of filled tiles, the stored rows of one source
  // tile, zero rows for a source outside its surface, and the rows of slot B
  localparam logic [1:0] MATCHED = 2'd0;
  localparam logic [1:0] SOURCE = 2'd1;
  localparam logic [1:0] ZERO = 2'd2;
  localparam logic [1:0] DESTINATION = 2'd3;
  localparam int SKID = 3;

  logic [1:0]   walk;
  logic         active;
  logic [8:0]   units_left;
  logic [1:0]   walk_unit;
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
  logic [9:0]   tag;
  logic [7:0]   address;
  logic         pop;
  logic [1:0]   held;
  logic         fresh;
  logic [1:0]   older;
  logic [1:0]   target [2];
  logic [1:0]   want;
  logic [1:0]   fire;
  logic [1:0]   take_new;
  logic [1:0]   finish_old;
  logic         allocate;
  logic         complete;
  logic [9:0]   complete_tag;
  logic [1:0]   flight;
  logic         flight_zero;
  logic [1:0]   flight_entry [2];
  logic [255:0] entry_data [SKID];
  logic [1:0]   entry_valid [SKID];
  logic [1:0]   entry_read [SKID];
  logic [9:0]   entry_tags [SKID];
  logic [7:0]   entry_address [SKID];
  logic [255:0] above_data [SKID];
  logic [1:0]   above_valid [SKID];
  logic [1:0]   above_read [SKID];
  logic [9:0]   above_tag [SKID];
  logic [7:0]   above_address [SKID];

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

  // Find the next row of the walk
  assign stored = (walk == MATCHED) | (walk == SOURCE);
  assign codes = code_entry[code_head];
  assign block_code = (walk == ZERO) ? 2'd0 : ((walk == DESTINATION) ? 2'd3 : codes[2*block +: 2]);
  assign block_end = row == {block_code, 1'b1};
  assign walk_end = block_end & (block == 4'd15);
  assign landed = ~stored
                | ((code_count != 2'd0)
                   & ((land_unit != walk_unit) | (land_position > {1'b0, block, row[2:1]})));
  assign tag = {block, row, block_code, walk_end};
  assign address = {walk == DESTINATION ? 1'b1 : ((walk == MATCHED) & walk_unit[0]), block, row};
  assign pop = row_valid & row_ready;

  // Each macro reads the oldest row whose half it has not read, or takes a
  // new row into a free entry once its beat has landed, so that one macro
  // can run ahead while the other takes writes
  assign fresh = active & landed & (held != 2'(SKID));

  for (genvar m = 0; m < 2; m++) begin : g_macro
    always_comb begin
      older[m] = 1'b0;
      target[m] = held;
      for (int e = SKID - 1; e >= 0; e--) begin
        if (2'(e) < held && !entry_read[e][m]) begin
          older[m] = 1'b1;
          target[m] = 2'(e);
        end
      end
    end

    assign want[m] = older[m] | fresh;
    assign take_new[m] = fire[m] & ~older[m];
    assign finish_old[m] = fire[m] & older[m] & entry_read[target[m]][1-m];
  end

  assign read0_valid = want[0] & (walk != ZERO);
  assign read1_valid = want[1] & (walk != ZERO);
  assign read0_address = older[0] ? entry_address[target[0]] : address;
  assign read1_address = older[1] ? entry_address[target[1]] : address;
  assign fire[0] = want[0] & ((walk == ZERO) | read0_ready);
  assign fire[1] = want[1] & ((walk == ZERO) | read1_ready);
  assign allocate = |take_new;
  assign code_pop = allocate & walk_end & stored;

  // A row is read once both halves are, and rows finish in order, one a cycle
  assign complete = (&take_new) | (|finish_old);

  always_comb begin
    if (&take_new) begin
      complete_tag = tag;
    end else if (finish_old[0]) begin
      complete_tag = entry_tags[target[0]];
    end else begin
      complete_tag = entry_tags[target[1]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk <= MATCHED;
      active <= 1'b0;
      units_left <= '0;
      walk_unit <= '0;
      block <= '0;
      row <= '0;
      consume_unit <= '0;
      consume_position <= '0;
      flight <= '0;
      flight_zero <= 1'b0;
      flight_entry[0] <= '0;
      flight_entry[1] <= '0;
    end else begin
      flight <= fire;
      flight_zero <= walk == ZERO;
      flight_entry[0] <= target[0] - {1'b0, pop};
      flight_entry[1] <= target[1] - {1'b0, pop};
      if (start) begin
        walk <= mode;
        active <= 1'b1;
        units_left <= (mode == MATCHED) ? count : 9'd1;
        block <= '0;
        row <= '0;
      end else if (allocate) begin
        if (!block_end) begin
          row <= row + 3'd1;
        end else begin
          row <= '0;
          block <= block + 4'd1;
        end
        if (walk_end) begin
          walk_unit <= walk_unit + {1'b0, stored};
          units_left <= units_left - 9'd1;
          if (units_left == 9'd1) begin
            active <= 1'b0;
          end
        end
      end

      // Release each row pair to the next fill of its slot once it is read
      if (complete && stored && complete_tag[3]) begin
        if (complete_tag[0]) begin
          consume_unit <= consume_unit + 2'd1;
          consume_position <= '0;
        end else begin
          consume_position <= {1'b0, complete_tag[9:6], complete_tag[5:4]} + 7'd1;
        end
      end
    end
  end

  // Keep up to three rows, the oldest in entry 0, so that the consumer sees
  // registers only. A pop moves every entry down by one, and a half in
  // flight lands in the entry that its row occupies after the move. The pop
  // selects last everywhere, because it comes late from the consumer.
  for (genvar e = 0; e < SKID; e++) begin : g_entry
    logic [255:0] data;
    logic [1:0]   half_valid;
    logic [1:0]   half_read;
    logic [9:0]   entry_tag;
    logic [7:0]   row_address;
    logic [1:0]   arrive_here;
    logic [1:0]   arrive_above;
    logic [1:0]   take_read;
    logic [1:0]   half_clock;
    logic         new_here;
    logic         new_above;
    logic [1:0]   read_here;
    logic [1:0]   read_above;

    // A half in flight for this entry or the one above it is taken from the
    // macro, so that the data select does not wait for the pop
    for (genvar m = 0; m < 2; m++) begin : g_half
      logic [127:0] half;

      assign arrive_here[m] = flight[m] & (flight_entry[m] == 2'(e));
      assign arrive_above[m] = flight[m] & (flight_entry[m] == 2'(e + 1));
      assign take_read[m] = arrive_here[m] | arrive_above[m];
      assign read_here[m] = half_read[m] | (fire[m] & (target[m] == 2'(e)));
      assign read_above[m] = above_read[e][m] | (fire[m] & (target[m] == 2'(e + 1)));

      kuusamo_clock_gate u_gate (
        .clk         (clk),
        .enable      (pop | arrive_here[m] | ~rst_n),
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

    assign new_here = allocate & (held == 2'(e));
    assign new_above = allocate & (held == 2'(e + 1));

    always_ff @(posedge clk) begin
      if (pop) begin
        entry_tag <= new_above ? tag : above_tag[e];
        row_address <= new_above ? address : above_address[e];
      end else if (new_here) begin
        entry_tag <= tag;
        row_address <= address;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        half_valid <= '0;
        half_read <= '0;
      end else begin
        half_valid <= pop ? (above_valid[e] | arrive_above) : (half_valid | arrive_here);
        half_read <= pop ? read_above : read_here;
      end
    end

    assign entry_data[e] = data;
    assign entry_valid[e] = half_valid;
    assign entry_read[e] = half_read;
    assign entry_tags[e] = entry_tag;
    assign entry_address[e] = row_address;
  end

  // The top entry takes an empty row when the others move down
  for (genvar e = 0; e < SKID; e++) begin : g_above
    if (e == SKID - 1) begin : g_top
      assign above_data[e] = '0;
      assign above_valid[e] = '0;
      assign above_read[e] = '0;
      assign above_tag[e] = '0;
      assign above_address[e] = '0;
    end else begin : g_inner
      assign above_data[e] = entry_data[e+1];
      assign above_valid[e] = entry_valid[e+1];
      assign above_read[e] = entry_read[e+1];
      assign above_tag[e] = entry_tags[e+1];
      assign above_address[e] = entry_address[e+1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= held + {1'b0, allocate} - {1'b0, pop};
    end
  end

  assign row_valid = &entry_valid[0];
  assign row_data = entry_data[0];
  assign row_block = entry_tags[0][9:6];
  assign row_index = entry_tags[0][5:3];
  assign row_code = entry_tags[0][2:1];
  assign row_last = entry_tags[0][0];

endmodule
