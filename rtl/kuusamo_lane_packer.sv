// Lane write packer

module kuusamo_lane_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // payload of the pass job
  input  logic         start,
  input  logic         matched,
  input  logic [8:0]   count,
  input  logic [27:0]  dst_tile,
  output logic         done,
  input  logic         hold,
  input  logic         drop,

  // stored rows of filled tiles
  input  logic         row_valid,
  output logic         row_ready,
  input  logic [255:0] row_data,
  input  logic [3:0]   row_block,
  input  logic [2:0]   row_index,
  input  logic         row_last,
  output logic [7:0]   release_tile,
  input  logic         tile_released,
  input  logic         tile_discard,

  // stored rows from the recompressor
  input  logic         stored_valid,
  output logic         stored_ready,
  input  logic [3:0]   stored_block,
  input  logic [2:0]   stored_row,
  input  logic         stored_last,
  input  logic [255:0] stored_data,

  // metadata beat
  input  logic         meta_full,
  input  logic [511:0] meta_data,
  input  logic [63:0]  meta_strobe,
  input  logic [33:0]  meta_address,
  output logic         meta_grant,

  output logic         wreq_request_meta,
  output logic         wreq_request_data,
  input  logic         wreq_grant,
  input  logic         wreq_grant_meta,
  output logic         wreq_valid,
  output logic [33:0]  wreq_addr,
  output logic [511:0] wreq_data,
  output logic [63:0]  wreq_strobe,

  // accounting for the response queue
  input  logic         request_allowed,
  output logic         grant_valid,
  output logic         grant_meta,
  output logic [1:0]   request_count,
  output logic [2:0]   pending_count
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] LOW = 2'd1;
  localparam logic [1:0] FULL = 2'd2;
  localparam logic [1:0] SENT = 2'd3;
  localparam int ENTRIES = 3;
  localparam int POINTER = $clog2(ENTRIES);

  function automatic logic [POINTER-1:0] following(input logic [POINTER-1:0] pointer);
    return (pointer == POINTER'(ENTRIES - 1)) ? '0 : pointer + 1'b1;
  endfunction

  logic         active;
  logic         settled;
  logic         mode_matched;
  logic [7:0]   tile;
  logic [27:0]  tile_address;
  logic [3:0]   blocks_left;
  logic [1:0]   state [ENTRIES];
  logic [255:0] low [ENTRIES];
  logic [255:0] high [ENTRIES];
  logic [33:0]  address [ENTRIES];
  logic [ENTRIES-1:0] low_clock;
  logic [ENTRIES-1:0] high_clock;
  logic [ENTRIES-1:0] entry_free;
  logic [ENTRIES-1:0] entry_full;
  logic [POINTER-1:0] tail;
  logic [POINTER-1:0] head;
  logic [POINTER-1:0] request_pointer;
  logic         row_take;
  logic         stored_take;
  logic         keep;
  logic [2:0]   index;
  logic         odd;
  logic [3:0]   block;
  logic [255:0] data;
  logic         request_data;
  logic         request_meta;
  logic         meta_requested;
  logic         job_requested;
  logic         payload_empty;
  logic         output_clock;
  logic         reuse;
  logic         tail_open;
  logic         offer;
  logic         offer_complete;

  // Fill the tail entry with two rows, dropping the rows of a discarded tile.
  // The granted head entry goes to the output register at the end of this
  // cycle, so it can take the first row of a new beat at the same edge.
  assign release_tile = tile;
  assign reuse = grant_valid & ~grant_meta & (head == tail) & (state[tail] == SENT);
  assign tail_open = (state[tail] == FREE) | reuse;
  assign row_ready = active & mode_matched & settled
                   & (tile_discard | (tile_released & (row_index[0] ? (state[tail] == LOW) : tail_open)));
  assign stored_ready = active & ~mode_matched & (drop | (stored_row[0] ? (state[tail] == LOW) : tail_open));
  assign row_take = row_valid & row_ready;
  assign stored_take = stored_valid & stored_ready;
  assign keep = (stored_take & ~drop) | (row_take & ~tile_discard);
  assign index = mode_matched ? row_index : stored_row;
  assign odd = index[0];
  assign block = mode_matched ? row_block : stored_block;
  assign data = mode_matched ? row_data : stored_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      settled <= 1'b0;
      mode_matched <= 1'b0;
      done <= 1'b0;
      tile <= '0;
      blocks_left <= '0;
    end else if (start) begin
      active <= 1'b1;
      settled <= 1'b0;
      mode_matched <= matched;
      done <= 1'b0;
      tile <= '0;
      blocks_left <= 4'd15;
    end else begin
      // Wait a cycle for the tile's release state after each change of tile
      settled <= ~(row_take & row_last);
      if (row_take & row_last) begin
        tile <= tile + 8'd1;
        if ({1'b0, tile} + 9'd1 == count) begin
          active <= 1'b0;
          done <= 1'b1;
        end
      end
      if (stored_take & stored_last) begin
        blocks_left <= blocks_left - 4'd1;
        if (blocks_left == 4'd0) begin
          active <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  kuusamo_lane_address_counter #(
    .WIDTH (28)
  ) u_tile_address (
    .clk     (clk),
    .load    (start),
    .value   (dst_tile),
    .step    (row_take & row_last),
    .address (tile_address)
  );

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    kuusamo_clock_gate u_low_gate (
      .clk         (clk),
      .enable      ((keep & ~odd & (tail == i[POINTER-1:0])) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (low_clock[i])
    );

    kuusamo_clock_gate u_high_gate (
      .clk         (clk),
      .enable      ((keep & odd & (tail == i[POINTER-1:0])) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (high_clock[i])
    );

    logic [255:0] low_half;
    logic [255:0] high_half;
    logic [33:0]  beat_address;

    always_ff @(posedge low_clock[i]) begin
      low_half <= data;
      beat_address <= {tile_address, block, index[2:1]};
    end

    always_ff @(posedge high_clock[i]) begin
      high_half <= data;
    end

    assign low[i] = low_half;
    assign high[i] = high_half;
    assign address[i] = beat_address;

    // Step each entry through free, low half, full and requested
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[i] <= FREE;
      end else if (drop && state[i] != SENT) begin
        state[i] <= FREE;
      end else if (keep && tail == i[POINTER-1:0]) begin
        state[i] <= odd ? (offer_complete ? SENT : FULL) : LOW;
      end else if (request_data && request_pointer == i[POINTER-1:0]) begin
        state[i] <= SENT;
      end else if (grant_valid && !grant_meta && head == i[POINTER-1:0]) begin
        state[i] <= FREE;
      end
    end

    assign entry_free[i] = state[i] == FREE;
    assign entry_full[i] = state[i] == FULL;
  end

  assign payload_empty = &entry_free;

  // Offer each complete beat once, the oldest first, as its second row is
  // written, and none while the pass holds its payload or drops it
  assign offer = request_allowed & ~hold & ~drop;
  assign offer_complete = offer & keep & odd & (tail == request_pointer);
  assign request_data = (offer & (state[request_pointer] == FULL)) | offer_complete;
  assign request_meta = meta_full & ~meta_requested & request_allowed & (payload_empty | job_requested);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      head <= '0;
      request_pointer <= '0;
      meta_requested <= 1'b0;
      job_requested <= 1'b0;
      wreq_request_meta <= 1'b0;
      wreq_request_data <= 1'b0;
    end else begin
      // Rewind the tail over the beats that a metadata error drops
      if (drop) begin
        tail <= request_pointer;
      end else if (keep & odd) begin
        tail <= following(tail);
      end
      if (request_data) begin
        request_pointer <= following(request_pointer);
      end
      if (grant_valid & ~grant_meta) begin
        head <= following(head);
      end
      if (request_meta) begin
        meta_requested <= 1'b1;
      end else if (grant_valid & grant_meta) begin
        meta_requested <= 1'b0;
      end
      if (start) begin
        job_requested <= 1'b0;
      end else if (request_meta | request_data) begin
        job_requested <= 1'b1;
      end
      wreq_request_meta <= request_meta;
      wreq_request_data <= request_data;
    end
  end

  assign request_count = {1'b0, request_meta} + {1'b0, request_data};
  always_comb begin
    pending_count = {2'b0, meta_full & ~meta_requested};
    for (int i = 0; i < ENTRIES; i++) begin
      pending_count = pending_count + {2'b0, entry_full[i]};
    end
  end

  // Register the grant and load the oldest beat of its kind a cycle later
  always_ff @(posedge clk) begin
    grant_valid <= wreq_grant;
    grant_meta <= wreq_grant_meta;
  end

  assign meta_grant = grant_valid & grant_meta;

  kuusamo_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (grant_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (grant_meta) begin
      wreq_addr <= meta_address;
      wreq_data <= meta_data;
      wreq_strobe <= meta_strobe;
    end else begin
      wreq_addr <= address[head];
      wreq_data <= {high[head], low[head]};
      wreq_strobe <= '1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wreq_valid <= 1'b0;
    end else begin
      wreq_valid <= grant_valid;
    end
  end

endmodule
