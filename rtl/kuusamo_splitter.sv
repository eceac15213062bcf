// Tile-job splitter and descriptor completion

module kuusamo_splitter #(
  parameter int LANES = 8
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           pause,
  input  logic                           head_valid,
  input  logic [127:0]                   head,
  output logic                           head_pop,
  output logic [2:0]                     source_index,
  output logic [2:0]                     destination_index,
  input  logic [79:0]                    source_surface,
  input  logic [79:0]                    destination_surface,
  output logic [LANES-1:0]               job_valid,
  output logic [LANES-1:0][152:0]        job_data,
  input  logic [LANES-1:0]               job_ready,
  input  logic [$clog2(LANES+1)-1:0]     jobs_finished,
  output logic                           desc_done,
  output logic [7:0]                     desc_done_tag,
  output logic                           refused_event
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int COLUMNS = LANES / 2;
  localparam int OUTSTANDING_BITS = 8;
  localparam int MAX_RUN = 256;
  localparam int SETTLE_CYCLES = 4;

  typedef enum logic [3:0] {
    IDLE,
    PREPARE,
    CHECK,
    MULTIPLY,
    ROW,
    OPERAND,
    SETTLE,
    ISSUE,
    NEXT_ROW,
    ROW_ADD,
    DRAIN,
    FINISH
  } state_t;

  state_t state;

  // Descriptor and surfaces, held for the whole descriptor
  logic        snapshot_clk;
  logic        start;
  logic [7:0]  tag;
  logic [15:0] source_x;
  logic [15:0] destination_x;
  logic [15:0] width;
  logic [15:0] height;
  logic [2:0]  offset;
  logic        reserved_set;
  logic [27:0] source_payload;
  logic [33:0] source_metadata;
  logic [15:0] source_pitch;
  logic        source_compressed;
  logic        source_quad;
  logic [27:0] destination_payload;
  logic [33:0] destination_metadata;
  logic [15:0] destination_pitch;
  logic        destination_compressed;
  logic        destination_quad;

  // Address arithmetic
  logic [27:0] row_source_tile;
  logic [37:0] row_source_entry;
  logic [27:0] row_destination_tile;
  logic [37:0] row_destination_entry;
  logic [32:0] operand_source;
  logic [32:0] operand_destination;
  logic [27:0] sum_source_tile;
  logic [37:0] sum_source_entry;
  logic [27:0] sum_destination_tile;
  logic [37:0] sum_destination_entry;
  logic [2:0]  settle;
  logic        settled;
  logic [30:0] pitch_shift_source;
  logic [30:0] pitch_shift_destination;
  logic [15:0] row_bits_source;
  logic [15:0] row_bits_destination;
  logic [4:0]  step_count;
  logic [7:0]  run_found;
  logic [7:0]  run_trial;
  logic [10:0] run_product;
  logic [8:0]  run_length;

  // Walk over rows and jobs
  logic        matched;
  logic        lead;
  logic        refused;
  logic [16:0] source_end;
  logic [16:0] destination_end;
  logic        refuse;
  logic        same_kind;
  logic [17:0] column_source;
  logic [17:0] column_destination;
  logic [16:0] remaining;
  logic [17:0] column_source_first;
  logic [17:0] column_destination_first;
  logic [16:0] remaining_first;
  logic [17:0] column_source_next;
  logic [17:0] column_destination_next;
  logic [16:0] remaining_next;
  logic [8:0]  step;
  logic        first_job;
  logic        last_job;
  logic        source_zero;
  logic [8:0]  count;
  logic [15:0] rows_left;
  logic        job_clk;
  logic        job_load;
  logic [152:0] issued_job;
  logic [LANES-1:0] job_offer;
  logic [LANES-1:0] job_open;
  logic [LANE_BITS-1:0] lane_next;
  logic [OUTSTANDING_BITS-1:0] outstanding;
  logic        pause_sync;

  // Compare a 17-bit value with a 16-bit limit in two short halves, to keep
  // carry chains short
  function automatic logic exceeds(logic [16:0] value, logic [15:0] limit);
    return value[16]
        || (value[15:8] > limit[15:8])
        || ((value[15:8] == limit[15:8]) && (value[7:0] > limit[7:0]));
  endfunction

  function automatic logic reaches(logic [16:0] value, logic [15:0] limit);
    return value[16]
        || (value[15:8] > limit[15:8])
        || ((value[15:8] == limit[15:8]) && (value[7:0] >= limit[7:0]));
  endfunction

  kuusamo_sync u_pause_sync (
    .clk (clk),
    .d   (pause),
    .q   (pause_sync)
  );

  assign source_index = head[10:8];
  assign destination_index = head[13:11];
  assign start = (state == IDLE) && head_valid && !pause_sync;

  kuusamo_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    tag <= head[7:0];
    offset <= head[16:14];
    reserved_set <= (head[31:17] != '0);
    source_x <= head[47:32];
    destination_x <= head[79:64];
    width <= head[111:96];
    height <= head[127:112];
    source_payload <= source_surface[27:0];
    source_metadata <= source_surface[61:28];
    source_pitch <= source_surface[77:62];
    source_compressed <= source_surface[78];
    source_quad <= source_surface[79];
    destination_payload <= destination_surface[27:0];
    destination_metadata <= destination_surface[61:28];
    destination_pitch <= destination_surface[77:62];
    destination_compressed <= destination_surface[78];
    destination_quad <= destination_surface[79];
  end

  // Pipelined adders. A sum is good SETTLE_CYCLES after its operands last
  // changed, and the sequence below waits for that with the settle count.
  kuusamo_pipelined_adder #(
    .WIDTH (17)
  ) u_source_end (
    .clk      (clk),
    .a        ({1'b0, source_x}),
    .b        ({1'b0, width}),
    .carry_in (1'b0),
    .sum      (source_end)
  );

  kuusamo_pipelined_adder #(
    .WIDTH (17)
  ) u_destination_end (
    .clk      (clk),
    .a        ({1'b0, destination_x}),
    .b        ({1'b0, width}),
    .carry_in (1'b0),
    .sum      (destination_end)
  );

  kuusamo_pipelined_adder #(
    .WIDTH (28)
  ) u_source_tile (
    .clk      (clk),
    .a        (row_source_tile),
    .b        (operand_source[27:0]),
    .carry_in (1'b0),
    .sum      (sum_source_tile)
  );

  kuusamo_pipelined_adder #(
    .WIDTH (38)
  ) u_source_entry (
    .clk      (clk),
    .a        (row_source_entry),
    .b        ({{5{operand_source[32]}}, operand_source}),
    .carry_in (1'b0),
    .sum      (sum_source_entry)
  );

  kuusamo_pipelined_adder #(
    .WIDTH (28)
  ) u_destination_tile (
    .clk      (clk),
    .a        (row_destination_tile),
    .b        (operand_destination[27:0]),
    .carry_in (1'b0),
    .sum      (sum_destination_tile)
  );

  kuusamo_pipelined_adder #(
    .WIDTH (38)
  ) u_destination_entry (
    .clk      (clk),
    .a        (row_destination_entry),
    .b        ({{5{operand_destination[32]}}, operand_destination}),
    .carry_in (1'b0),
    .sum      (sum_destination_entry)
  );

  kuusamo_pipelined_adder #(
    .WIDTH (18)
  ) u_column_source_first (
    .clk      (clk),
    .a        ({2'd0, source_x}),
    .b        ({18{offset != '0}}),
    .carry_in (1'b0),
    .sum      (column_source_first)
  );

  kuusamo_pipelined_adder #(
    .WIDTH (18)
  ) u_column_destination_first (
    .clk      (clk),
    .a        ({2'd0, destination_x}),
    .b        ({18{offset != '0}}),
    .carry_in (1'b0),
    .sum      (column_destination_first)
  );

  kuusamo_pipelined_adder #(
    .WIDTH (17)
  ) u_remaining_first (
    .clk      (clk),
    .a        ({1'b0, width}),
    .b        ('0),
    .carry_in (offset != '0),
    .sum      (remaining_first)
  );

  kuusamo_pipelined_adder #(
    .WIDTH (18)
  ) u_column_source (
    .clk      (clk),
    .a        (column_source),
    .b        ({9'd0, step}),
    .carry_in (1'b0),
    .sum      (column_source_next)
  );

  kuusamo_pipelined_adder #(
    .WIDTH (18)
  ) u_column_destination (
    .clk      (clk),
    .a        (column_destination),
    .b        ({9'd0, step}),
    .carry_in (1'b0),
    .sum      (column_destination_next)
  );

  kuusamo_pipelined_adder #(
    .WIDTH (17)
  ) u_remaining (
    .clk      (clk),
    .a        (remaining),
    .b        (~{8'd0, step}),
    .carry_in (1'b1),
    .sum      (remaining_next)
  );

  assign settled = (settle == '0);

  always_ff @(posedge clk) begin
    if ((state == PREPARE) || (state == OPERAND) || (state == NEXT_ROW) || ((state == MULTIPLY) && settled)) begin
      settle <= 3'(SETTLE_CYCLES);
    end else if (!settled) begin
      settle <= settle - 3'd1;
    end
  end

  // Check the descriptor against its surfaces
  assign same_kind = (source_compressed == destination_compressed) && (source_quad == destination_quad);
  assign refuse = (width == '0)
               || (height == '0)
               || reserved_set
               || exceeds(destination_end, destination_pitch)
               || (same_kind && (offset == '0) && exceeds(source_end, source_pitch));

  // Run length: the smallest r with r * LANES >= width, at most 256
  assign run_trial = run_found | (8'd128 >> step_count[2:0]);

  // Sequence the descriptor
  assign job_load = (state == ISSUE) && (job_open == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      refused <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= PREPARE;
            refused <= 1'b0;
          end
        end
        PREPARE: begin
          state <= CHECK;
        end
        CHECK: begin
          if (settled && refuse) begin
            state <= FINISH;
          end else if (settled) begin
            state <= MULTIPLY;
          end
          refused <= refuse;
        end
        MULTIPLY: begin
          if (settled && (step_count == 5'd16)) begin
            state <= ROW;
          end
        end
        ROW: begin
          state <= OPERAND;
        end
        OPERAND: begin
          state <= SETTLE;
        end
        SETTLE: begin
          if (settled) begin
            state <= ISSUE;
          end
        end
        ISSUE: begin
          if (job_load && last_job) begin
            state <= NEXT_ROW;
          end else if (job_load) begin
            state <= OPERAND;
          end
        end
        NEXT_ROW: begin
          if (rows_left == 16'd1) begin
            state <= DRAIN;
          end else begin
            state <= ROW_ADD;
          end
        end
        ROW_ADD: begin
          if (settled) begin
            state <= ROW;
          end
        end
        DRAIN: begin
          if ((outstanding == '0) && (job_open == '0)) begin
            state <= FINISH;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Row bases: surface base, plus row times pitch by shift and add, plus
  // one pitch for every further row
  always_ff @(posedge clk) begin
    if (state == PREPARE) begin
      row_source_tile <= source_payload;
      row_source_entry <= {source_metadata, 4'd0};
      row_destination_tile <= destination_payload;
      row_destination_entry <= {destination_metadata, 4'd0};
    end else if (((state == MULTIPLY) || (state == ROW_ADD)) && settled) begin
      row_source_tile <= sum_source_tile;
      row_source_entry <= sum_source_entry;
      row_destination_tile <= sum_destination_tile;
      row_destination_entry <= sum_destination_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      row_bits_source <= head[63:48];
      row_bits_destination <= head[95:80];
    end else if ((state == MULTIPLY) && settled) begin
      row_bits_source <= row_bits_source >> 1;
      row_bits_destination <= row_bits_destination >> 1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == PREPARE) begin
      operand_source <= '0;
      operand_destination <= '0;
      pitch_shift_source <= {15'd0, source_pitch};
      pitch_shift_destination <= {15'd0, destination_pitch};
      step_count <= '0;
      run_found <= '0;
    end else if ((state == MULTIPLY) && settled) begin
      operand_source <= row_bits_source[0] ? {2'd0, pitch_shift_source} : 33'd0;
      operand_destination <= row_bits_destination[0] ? {2'd0, pitch_shift_destination} : 33'd0;
      pitch_shift_source <= pitch_shift_source << 1;
      pitch_shift_destination <= pitch_shift_destination << 1;
      step_count <= step_count + 5'd1;
      if ((step_count < 5'd8) && ((width[15:11] != '0) || (run_product < width[10:0]))) begin
        run_found <= run_trial;
      end
    end else if (state == OPERAND) begin
      operand_source <= {{15{column_source[17]}}, column_source};
      operand_destination <= {{15{column_destination[17]}}, column_destination};
    end else if (state == NEXT_ROW) begin
      operand_source <= {17'd0, source_pitch};
      operand_destination <= {17'd0, destination_pitch};
    end
  end

  // Multiply the trial run length a cycle ahead of its compare
  always_ff @(posedge clk) begin
    run_product <= 11'(run_trial) * 11'(LANES);
  end

  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      matched <= same_kind && (offset == '0);
      lead <= (offset != '0);
      rows_left <= height;
    end else if ((state == NEXT_ROW) && (rows_left != 16'd1)) begin
      rows_left <= rows_left - 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == MULTIPLY) && settled && (step_count == 5'd16)) begin
      run_length <= (width > 16'(MAX_RUN * LANES)) ? 9'(MAX_RUN) : ({1'b0, run_found} + 9'd1);
    end
  end

  // Columns of the next job. A mismatched row with an offset starts one
  // source tile early with the lead-in job.
  always_ff @(posedge clk) begin
    if (state == ROW) begin
      step <= matched ? run_length : 9'd1;
      column_source <= column_source_first;
      column_destination <= column_destination_first;
      remaining <= remaining_first;
      first_job <= 1'b1;
    end else if (job_load) begin
      column_source <= column_source_next;
      column_destination <= column_destination_next;
      remaining <= remaining_next;
      first_job <= 1'b0;
    end
  end

  // Job flags, settled while the adders do
  always_ff @(posedge clk) begin
    if (state == SETTLE) begin
      last_job <= (remaining[16:9] == '0) && (remaining[8:0] <= step);
      source_zero <= !matched && (column_source[17] || reaches(column_source[16:0], source_pitch));
      if (!matched) begin
        count <= 9'd1;
      end else if ((remaining[16:9] != '0) || (remaining[8:0] > run_length)) begin
        count <= run_length;
      end else begin
        count <= remaining[8:0];
      end
    end
  end

  // Job register, copied into the column registers below
  kuusamo_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (job_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    issued_job[0] <= matched;
    issued_job[1] <= source_compressed;
    issued_job[2] <= source_quad;
    issued_job[3] <= destination_compressed;
    issued_job[4] <= destination_quad;
    issued_job[7:5] <= offset;
    issued_job[8] <= lead && !first_job;
    issued_job[9] <= lead && !last_job;
    issued_job[10] <= !(lead && first_job);
    issued_job[11] <= source_zero;
    issued_job[20:12] <= count;
    issued_job[48:21] <= sum_source_tile;
    issued_job[76:49] <= sum_destination_tile;
    issued_job[114:77] <= sum_source_entry;
    issued_job[152:115] <= sum_destination_entry;
  end

  // Offer the job to the next lane in ring order. The offer reaches the
  // lane's column register a cycle later, and a local copy of the offers in
  // flight decides the next job, so that the job gate's enable comes from
  // registers here and not from the columns along the spine.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_offer <= '0;
      job_open <= '0;
      lane_next <= '0;
      outstanding <= '0;
    end else begin
      job_offer <= '0;
      job_open <= job_open & ~(job_valid & job_ready);
      if (job_load) begin
        job_offer <= LANES'(1) << lane_next;
        job_open <= LANES'(1) << lane_next;
        lane_next <= (lane_next == LANE_BITS'(LANES - 1)) ? '0 : lane_next + 1'b1;
      end
      outstanding <= outstanding + OUTSTANDING_BITS'(job_load) - OUTSTANDING_BITS'(jobs_finished);
    end
  end

  // One job register a column. Column c holds north lane c and south lane
  // LANES-1-c, and each lane's valid stays high until the lane takes the job.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    localparam int NORTH = c;
    localparam int SOUTH = LANES - 1 - c;

    logic         column_clk;
    logic [152:0] column_job_n;
    logic [1:0]   column_valid;

    kuusamo_clock_gate u_gate (
      .clk         (clk),
      .enable      (job_offer[NORTH] || job_offer[SOUTH] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    // Store the job inverted, as the read return does its beats, so that no
    // inverter stands on either side of the register
    always_ff @(posedge column_clk) begin
      column_job_n <= ~issued_job;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        column_valid <= '0;
      end else begin
        column_valid[0] <= job_offer[NORTH] || (column_valid[0] && !job_ready[NORTH]);
        column_valid[1] <= job_offer[SOUTH] || (column_valid[1] && !job_ready[SOUTH]);
      end
    end

    assign job_valid[NORTH] = column_valid[0];
    assign job_valid[SOUTH] = column_valid[1];
    assign job_data[NORTH] = ~column_job_n;
    assign job_data[SOUTH] = ~column_job_n;
  end

  // Complete the descriptor
  assign head_pop = (state == FINISH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_done <= 1'b0;
    end else begin
      desc_done <= (state == FINISH);
    end
  end

  always_ff @(posedge clk) begin
    if (state == FINISH) begin
      desc_done_tag <= tag;
    end
  end

  assign refused_event = desc_done && refused;

endmodule
