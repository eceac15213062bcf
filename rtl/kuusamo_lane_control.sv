// Lane job control

module kuusamo_lane_control (
  input  logic         clk,
  input  logic         rst_n,

  // oldest queued job
  input  logic         head_valid,
  input  logic [152:0] head_job,
  input  logic         arriving,
  output logic         head_pop,

  // fill stage
  output logic         fill_start,
  output logic [8:0]   fill_count,
  input  logic         fill_busy,

  // pass job
  output logic         pass_start,
  output logic         pass_matched,
  output logic         pass_dst_compressed,
  output logic         pass_src_quad,
  output logic         pass_dst_quad,
  output logic [2:0]   pass_offset,
  output logic         pass_ring_in,
  output logic         pass_ring_out,
  output logic         pass_own,
  output logic [8:0]   pass_count,
  output logic [27:0]  pass_tile,
  output logic [37:0]  pass_entry,

  // units of the pass
  output logic         reader_start,
  output logic [1:0]   reader_mode,
  output logic         packer_start,
  input  logic         packer_done,
  output logic         entry_start,
  input  logic         entry_done,
  input  logic         entry_failed,
  input  logic         meta_granted,
  output logic         first_pass,
  output logic         second_pass,
  output logic         payload_hold,
  output logic         payload_drop,
  output logic         ring_start,
  output logic         ring_enable,
  input  logic         token_sent,
  input  logic         token_received,
  output logic         recompress_clear,

  // crossbar traffic of the first pass
  input  logic         sector_take,
  input  logic [2:0]   sector_index,
  output logic [3:0]   sector_block,
  input  logic [1:0]   halves_taken,
  input  logic         foreign_taken,

  output logic         job_end,
  output logic         job_busy
);

  localparam logic [1:0] WALK_MATCHED = 2'd0;
  localparam logic [1:0] WALK_SOURCE = 2'd1;
  localparam logic [1:0] WALK_ZERO = 2'd2;
  localparam logic [1:0] WALK_DESTINATION = 2'd3;

  // The codes are read four cycles after the last statistics input, which
  // follows the last write into slot B by one cycle. The recompressor's codes
  // are final three cycles after that input, and the fourth cycle is margin.
  localparam logic [1:0] SETTLED = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    MATCHED,
    FIRST,
    SETTLE,
    ENTRY,
    SECOND,
    FINISH
  } pass_state_t;

  pass_state_t state;
  logic        fill_holds_head;
  logic        fill_idle;
  logic        head_matched;
  logic        take_matched;
  logic        take_fill;
  logic        take_pass;
  logic        pass_zero;
  logic        started;
  logic [8:0]  halves;
  logic [1:0]  settle;
  logic        first_done;

  // Hand the head job to the fill stage, and to the pass once that is free
  assign head_matched = head_job[0];
  assign fill_idle = ~fill_busy & ~fill_holds_head;
  assign take_matched = head_valid & head_matched & fill_idle & (state == IDLE);
  assign take_fill = head_valid & ~head_matched & fill_idle & ((state == IDLE) | ~pass_matched);
  assign take_pass = head_valid & ~head_matched & fill_holds_head & (state == IDLE);
  assign head_pop = take_matched | take_pass;
  assign fill_start = take_matched | take_fill;
  assign fill_count = head_matched ? head_job[20:12] : 9'd1;

  // Count the halves that leave the crossbar, 256 a tile
  assign first_done = (halves == 9'd256) & (~pass_ring_out | token_sent) & (~pass_ring_in | token_received);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      fill_holds_head <= 1'b0;
      started <= 1'b0;
      settle <= '0;
      halves <= '0;
      sector_block <= '0;
      pass_matched <= 1'b0;
      pass_dst_compressed <= 1'b0;
      pass_src_quad <= 1'b0;
      pass_dst_quad <= 1'b0;
      pass_offset <= '0;
      pass_ring_in <= 1'b0;
      pass_ring_out <= 1'b0;
      pass_own <= 1'b0;
      pass_zero <= 1'b0;
      pass_count <= '0;
      pass_tile <= '0;
      pass_entry <= '0;
      payload_drop <= 1'b0;
    end else begin
      if (take_fill) begin
        fill_holds_head <= 1'b1;
      end else if (take_pass) begin
        fill_holds_head <= 1'b0;
      end

      if (head_pop) begin
        pass_matched <= head_job[0];
        pass_dst_compressed <= head_job[3];
        pass_src_quad <= head_job[2];
        pass_dst_quad <= head_job[4];
        pass_offset <= head_job[7:5];
        pass_ring_in <= head_job[8];
        pass_ring_out <= head_job[9];
        pass_own <= head_job[10];
        pass_zero <= head_job[11];
        pass_count <= head_job[20:12];
        pass_tile <= head_job[76:49];
        pass_entry <= head_job[152:115];
      end

      // Start the second pass once the metadata beat is granted. Its payload
      // is held until the response, and an error drops it.
      started <= head_pop | (state == SETTLE & settle == SETTLED & ~pass_dst_compressed)
               | (state == ENTRY & meta_granted);

      if (head_pop) begin
        payload_drop <= 1'b0;
      end else if (state == ENTRY & entry_done & entry_failed) begin
        payload_drop <= 1'b1;
      end

      if (started) begin
        halves <= '0;
        sector_block <= '0;
      end else begin
        halves <= halves + {7'd0, halves_taken} + {8'd0, foreign_taken};
        if (sector_take & (sector_index == 3'd7)) begin
          sector_block <= sector_block + 4'd1;
        end
      end

      case (state)
        IDLE: begin
          if (take_matched) begin
            state <= MATCHED;
          end else if (take_pass) begin
            state <= FIRST;
          end
        end

        MATCHED: begin
          if (packer_done & ~started) begin
            state <= FINISH;
          end
        end

        FIRST: begin
          if (first_done & ~started & pass_own) begin
            state <= SETTLE;
          end else if (first_done & ~started) begin
            state <= FINISH;
          end
          settle <= '0;
        end

        // Wait for the recompressor's codes
        SETTLE: begin
          settle <= settle + 2'd1;
          if (settle == SETTLED && pass_dst_compressed) begin
            state <= ENTRY;
          end else if (settle == SETTLED) begin
            state <= SECOND;
          end
        end

        ENTRY: begin
          if (entry_done) begin
            state <= SECOND;
          end
        end

        SECOND: begin
          if (packer_done & ~started) begin
            state <= FINISH;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Start the units in the first cycle of each pass
  assign pass_start = started & ((state == MATCHED) | (state == FIRST));
  assign reader_start = started;
  assign packer_start = started & ((state == MATCHED) | (state == ENTRY) | (state == SECOND));
  assign ring_start = started & (state == FIRST);
  assign recompress_clear = ring_start & pass_own;
  assign entry_start = (state == SETTLE) & (settle == SETTLED) & pass_dst_compressed;
  assign first_pass = state == FIRST;
  assign second_pass = (state == ENTRY) | (state == SECOND);
  assign payload_hold = state == ENTRY;
  assign ring_enable = first_pass & ~started;

  always_comb begin
    if (state == MATCHED) begin
      reader_mode = WALK_MATCHED;
    end else if ((state == ENTRY) | (state == SECOND)) begin
      reader_mode = WALK_DESTINATION;
    end else if (pass_zero) begin
      reader_mode = WALK_ZERO;
    end else begin
      reader_mode = WALK_SOURCE;
    end
  end

  assign job_end = state == FINISH;
  assign job_busy = head_valid | arriving | fill_busy | (state != IDLE);

endmodule
