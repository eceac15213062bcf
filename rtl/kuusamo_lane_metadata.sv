// Lane metadata re-tiler and dependency tracker

module kuusamo_lane_metadata (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // source side, from the fill job
  input  logic         fill_start,
  input  logic         fill_matched,
  input  logic         fill_compressed,
  input  logic         fill_zero,
  input  logic [8:0]   fill_count,
  input  logic [37:0]  fill_entry,

  output logic         line_valid,
  output logic [33:0]  line_address,
  input  logic         line_taken,
  input  logic         line_load,
  input  logic [511:0] beat,

  input  logic         code_request,
  input  logic [7:0]   code_tile,
  output logic         code_valid,
  output logic [31:0]  code_data,

  // destination side, from the pass job
  input  logic         pass_start,
  input  logic         pass_matched,
  input  logic         pass_compressed,
  input  logic [8:0]   pass_count,
  input  logic [37:0]  pass_entry,
  input  logic         entry_start,
  input  logic [31:0]  entry_codes,

  output logic         meta_full,
  output logic [511:0] meta_data,
  output logic [63:0]  meta_strobe,
  output logic [33:0]  meta_address,
  input  logic         meta_grant,

  // metadata write responses, in order
  input  logic         response_valid,
  input  logic         response_error,
  input  logic [7:0]   release_tile,
  output logic         tile_released,
  output logic         tile_discard,
  output logic         entry_done,
  output logic         entry_failed
);

  logic         source_matched;
  logic [3:0]   source_position;
  logic [8:0]   source_count;
  logic [4:0]   lines_total;
  logic [4:0]   lines_issued;
  logic [33:0]  source_line;
  logic         line_busy;
  logic         line_held;
  logic         line_clock;
  logic [511:0] line;
  logic [8:0]   staged;
  logic [3:0]   select_position;
  logic [31:0]  selected;
  logic         drain;
  logic         drain_end;
  logic         code_read;
  logic         code_flight;
  logic [31:0]  staging_read;

  logic         build_active;
  logic [3:0]   dest_position;
  logic [8:0]   dest_count;
  logic [8:0]   build_tile;
  logic [33:0]  dest_line;
  logic         build_read;
  logic         pipe_valid;
  logic [3:0]   pipe_slot;
  logic         pipe_close;
  logic         closing;
  logic [15:0]  slot_enable;
  logic [15:0]  slot_clock;
  logic [31:0]  slot_data;
  logic [15:0]  strobe;
  logic [3:0]   sum_position;
  logic [4:0]   release_line;
  logic [4:0]   acked;
  logic [16:0]  failed;
  logic         compressed;

  // Plan the source lines of the fill job
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_matched <= 1'b0;
      source_position <= '0;
      source_count <= '0;
      lines_total <= '0;
      lines_issued <= '0;
      line_busy <= 1'b0;
      line_held <= 1'b0;
      staged <= '0;
      code_flight <= 1'b0;
    end else begin
      if (fill_start) begin
        source_matched <= fill_matched;
        source_position <= fill_entry[3:0];
        source_count <= fill_count;
        lines_issued <= '0;
        staged <= '0;
        if (!fill_compressed || (!fill_matched && fill_zero)) begin
          lines_total <= '0;
        end else if (fill_matched) begin
          lines_total <= 5'(({5'd0, fill_entry[3:0]} + fill_count - 9'd1) >> 4) + 5'd1;
        end else begin
          lines_total <= 5'd1;
        end
      end else if (line_taken) begin
        lines_issued <= lines_issued + 5'd1;
      end

      // Keep one line read outstanding, since there is one line register
      if (line_taken) begin
        line_busy <= 1'b1;
      end else if (drain & drain_end) begin
        line_busy <= 1'b0;
      end else if (code_valid & ~source_matched) begin
        line_busy <= 1'b0;
      end

      if (line_load) begin
        line_held <= 1'b1;
      end else if ((drain & drain_end) | (code_valid & ~source_matched)) begin
        line_held <= 1'b0;
      end

      if (drain) begin
        staged <= staged + 9'd1;
      end
      code_flight <= code_read;
    end
  end

  kuusamo_lane_address_counter #(
    .WIDTH (34)
  ) u_source_line (
    .clk     (clk),
    .load    (fill_start),
    .value   (fill_entry[37:4]),
    .step    (line_taken),
    .address (source_line)
  );

  assign line_valid = (lines_issued != lines_total) & ~line_busy;
  assign line_address = source_line;

  kuusamo_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (line_clock)
  );

  always_ff @(posedge line_clock) begin
    line <= beat;
  end

  // Drain one entry a cycle into the staging macro, indexed by tile
  assign select_position = source_position + staged[3:0];
  assign selected = line[32*select_position +: 32];
  assign drain = line_held & source_matched;
  assign drain_end = (select_position == 4'd15) | (staged + 9'd1 == source_count);

  assign code_read = code_request & source_matched & ~code_flight & ~drain & ({1'b0, code_tile} < staged);
  assign build_read = build_active & (build_tile != dest_count) & (build_tile < staged) & ~closing
                    & ~meta_full & ~drain & ~code_read;

  kuusamo_sram_256x32 u_staging (
    .clk        (clk),
    .enable     (drain | code_read | build_read),
    .write      (drain),
    .address    (drain ? staged[7:0] : (code_read ? code_tile : build_tile[7:0])),
    .write_data (selected),
    .read_data  (staging_read)
  );

  assign code_valid = source_matched ? code_flight : (code_request & line_held);
  assign code_data = source_matched ? staging_read : selected;

  // Build destination lines from staged entries
  assign sum_position = dest_position + build_tile[3:0];
  assign closing = pipe_valid & pipe_close;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_active <= 1'b0;
      dest_position <= '0;
      dest_count <= '0;
      build_tile <= '0;
      pipe_valid <= 1'b0;
      pipe_slot <= '0;
      pipe_close <= 1'b0;
      meta_full <= 1'b0;
      meta_address <= '0;
      strobe <= '0;
    end else begin
      if (pass_start) begin
        build_active <= pass_matched & pass_compressed;
        dest_position <= pass_entry[3:0];
        dest_count <= pass_count;
        build_tile <= '0;
      end else if (build_read) begin
        build_tile <= build_tile + 9'd1;
      end

      pipe_valid <= build_read;
      pipe_slot <= sum_position;
      pipe_close <= (sum_position == 4'd15) | (build_tile + 9'd1 == dest_count);

      // Close a line on its last entry
      if (entry_start) begin
        meta_address <= pass_entry[37:4];
        strobe <= 16'd1 << pass_entry[3:0];
        meta_full <= 1'b1;
      end else if (pipe_valid) begin
        meta_address <= dest_line;
        strobe[pipe_slot] <= 1'b1;
        if (pipe_close) begin
          meta_full <= 1'b1;
        end
      end else if (meta_grant) begin
        strobe <= '0;
        meta_full <= 1'b0;
      end
    end
  end

  kuusamo_lane_address_counter #(
    .WIDTH (34)
  ) u_dest_line (
    .clk     (clk),
    .load    (pass_start),
    .value   (pass_entry[37:4]),
    .step    (pipe_valid & pipe_close & ~entry_start),
    .address (dest_line)
  );

  // Write each slot of the metadata beat through its own clock gate
  assign slot_data = pipe_valid ? staging_read : entry_codes;

  for (genvar i = 0; i < 16; i++) begin : g_slot
    assign slot_enable[i] = (pipe_valid & (pipe_slot == i[3:0])) | entry_start;

    kuusamo_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_enable[i] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clock[i])
    );

    logic [31:0] entry;

    always_ff @(posedge slot_clock[i]) begin
      entry <= slot_data;
    end

    assign meta_data[32*i +: 32] = entry;

    assign meta_strobe[4*i +: 4] = {4{strobe[i]}};
  end

  // Track metadata responses of the pass job
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acked <= '0;
      failed <= '0;
      compressed <= 1'b0;
      entry_done <= 1'b0;
      entry_failed <= 1'b0;
    end else begin
      if (pass_start) begin
        acked <= '0;
        failed <= '0;
        compressed <= pass_compressed;
      end else if (response_valid) begin
        acked <= acked + 5'd1;
        failed[acked] <= response_error;
      end
      entry_done <= response_valid;
      entry_failed <= response_valid & response_error;
    end
  end

  // Register the state of the packer's tile, which it reads a cycle after
  // each change of tile
  assign release_line = 5'(({5'd0, dest_position} + {1'b0, release_tile}) >> 4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_released <= 1'b0;
      tile_discard <= 1'b0;
    end else begin
      tile_released <= ~compressed | (acked > release_line);
      tile_discard <= compressed & failed[release_line];
    end
  end

endmodule
