// Lane read requester

module kuusamo_lane_read_request (
  input  logic        clk,
  input  logic        rst_n,

  output logic        rreq_valid,
  input  logic        rreq_ready,
  output logic [33:0] rreq_addr,

  // fill job
  input  logic        fill_start,
  input  logic        fill_matched,
  input  logic        fill_compressed,
  input  logic        fill_zero,
  input  logic [8:0]  fill_count,
  input  logic [27:0] fill_tile,
  output logic        fill_busy,

  // metadata line reads
  input  logic        line_valid,
  input  logic [33:0] line_address,
  output logic        line_taken,

  // codes of the tile being filled
  output logic        code_request,
  output logic [7:0]  code_tile,
  input  logic        code_valid,
  input  logic [31:0] code_data,

  // units handed to the reader
  output logic        unit_push,
  output logic [31:0] unit_codes,
  input  logic        unit_full,
  input  logic [1:0]  consume_unit,
  input  logic [6:0]  consume_position,

  // oldest outstanding read
  output logic        tag_meta,
  output logic        tag_slot,
  output logic [5:0]  tag_position,
  output logic        tag_last,
  input  logic        tag_pop
);

  localparam int DEPTH = 32;
  localparam int FILL_START = 40;

  typedef enum logic [1:0] {
    IDLE,
    CODES,
    PUSH,
    BEATS
  } fill_state_t;

  fill_state_t  state;
  logic         matched;
  logic         compressed;
  logic [8:0]   count;
  logic [7:0]   tile;
  logic [27:0]  tile_address;
  logic [31:0]  codes;
  logic [1:0]   fill_unit;
  logic [3:0]   block;
  logic [1:0]   beat;
  logic [1:0]   block_code;
  logic         block_end;
  logic         unit_end;
  logic [1:0]   distance;
  logic         passed;
  logic         matched_free;
  logic         mismatched_free;
  logic         slot_free;
  logic         ready_previous;
  logic         valid_previous;
  logic         taken;
  logic         request_free;
  logic         room;
  logic         issue_line;
  logic         issue_beat;
  logic [8:0]   fifo [DEPTH];
  logic [4:0]   fifo_head;
  logic [4:0]   fifo_tail;
  logic [5:0]   fifo_count;
  logic [8:0]   fifo_entry;
  logic [8:0]   head_entry;

  // Register the port
  always_ff @(posedge clk) begin
    ready_previous <= rreq_ready;
  end

  // The top saw the request of the previous cycle, so a new one can be loaded now
  assign taken = ready_previous & valid_previous;
  assign request_free = ~rreq_valid | taken;
  assign room = fifo_count != DEPTH[5:0];

  assign block_code = codes[2*block +: 2];
  assign block_end = beat == block_code;
  assign unit_end = block_end & (block == 4'd15);

  // Wait for the consumer of the slot's previous tile to pass this row pair.
  // A mismatched fill also waits until the first pass has read blocks 0 to
  // 9, so that most of its beats land while the metadata write waits for its
  // response and not in the first pass.
  assign distance = fill_unit - consume_unit;
  assign passed = consume_position > {1'b0, block, beat};
  assign matched_free = (distance < 2'd2) | ((distance == 2'd2) & passed);
  assign mismatched_free = (distance == 2'd0) | ((distance == 2'd1) & passed & (consume_position >= 7'(FILL_START)));
  assign slot_free = matched ? matched_free : mismatched_free;

  assign issue_line = request_free & room & line_valid;
  assign issue_beat = request_free & room & ~line_valid & (state == BEATS) & slot_free;
  assign line_taken = issue_line;

  // Sequence the tiles of the fill job
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      fill_unit <= '0;
      matched <= 1'b0;
      compressed <= 1'b0;
      count <= '0;
      tile <= '0;
      codes <= '0;
      block <= '0;
      beat <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (fill_start) begin
            matched <= fill_matched;
            compressed <= fill_compressed;
            count <= fill_count;
            tile <= '0;
            if (fill_matched | ~fill_zero) begin
              state <= CODES;
            end
          end
        end

        CODES: begin
          if (!compressed) begin
            codes <= '1;
            state <= PUSH;
          end else if (code_valid) begin
            codes <= code_data;
            state <= PUSH;
          end
        end

        PUSH: begin
          if (!unit_full) begin
            block <= '0;
            beat <= '0;
            state <= BEATS;
          end
        end

        BEATS: begin
          if (issue_beat) begin
            if (!block_end) begin
              beat <= beat + 2'd1;
            end else if (!unit_end) begin
              beat <= '0;
              block <= block + 4'd1;
            end else begin
              fill_unit <= fill_unit + 2'd1;
              tile <= tile + 8'd1;
              if ({1'b0, tile} + 9'd1 == count) begin
                state <= IDLE;
              end else begin
                state <= CODES;
              end
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  kuusamo_lane_address_counter #(
    .WIDTH (28)
  ) u_tile_address (
    .clk     (clk),
    .load    ((state == IDLE) & fill_start),
    .value   (fill_tile),
    .step    (issue_beat & unit_end),
    .address (tile_address)
  );

  assign fill_busy = state != IDLE;
  assign code_request = (state == CODES) & compressed;
  assign code_tile = tile;
  assign unit_push = (state == PUSH) & ~unit_full;
  assign unit_codes = codes;

  // Drive the request port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rreq_valid <= 1'b0;
      valid_previous <= 1'b0;
      rreq_addr <= '0;
    end else begin
      valid_previous <= rreq_valid;
      if (issue_line) begin
        rreq_valid <= 1'b1;
        rreq_addr <= line_address;
      end else if (issue_beat) begin
        rreq_valid <= 1'b1;
        rreq_addr <= {tile_address, block, beat};
      end else if (taken) begin
        rreq_valid <= 1'b0;
      end
    end
  end

  // Record every read in issue order
  assign fifo_entry = issue_line ? 9'h100 : {1'b0, fill_unit[0] & matched, block, beat, unit_end};

  always_ff @(posedge clk) begin
    if (issue_line | issue_beat) begin
      fifo[fifo_tail] <= fifo_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
    end else begin
      if (issue_line | issue_beat) begin
        fifo_tail <= fifo_tail + 5'd1;
      end
      if (tag_pop) begin
        fifo_head <= fifo_head + 5'd1;
      end
      fifo_count <= fifo_count + {5'd0, issue_line | issue_beat} - {5'd0, tag_pop};
    end
  end

  // Read the oldest entry into a register. Beats return at most every other
  // cycle, so the register has caught up with each pop before the next one.
  always_ff @(posedge clk) begin
    head_entry <= fifo[fifo_head];
  end

  assign tag_meta = head_entry[8];
  assign tag_slot = head_entry[7];
  assign tag_position = head_entry[6:1];
  assign tag_last = head_entry[0];

endmodule
