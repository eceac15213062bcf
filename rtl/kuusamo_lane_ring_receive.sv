// Lane ring receiver

module kuusamo_lane_ring_receive (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ring_in_valid,
  input  logic         ring_in_token,
  input  logic [127:0] ring_in_data,
  output logic         ring_in_credit,

  // job with ring_in in its first pass
  input  logic         start,
  input  logic         enable,
  input  logic [2:0]   offset,
  input  logic         src_quad,
  input  logic         dst_quad,
  output logic         token_received,

  // halves into slot B, one a macro. The oldest half goes ahead of the
  // reader, the second one after it.
  input  logic         free0,
  input  logic         free1,
  input  logic         spare0,
  input  logic         spare1,
  output logic         want0,
  output logic         want1,
  output logic         write0,
  output logic [7:0]   address0,
  output logic [127:0] data0,
  output logic         write1,
  output logic [7:0]   address1,
  output logic [127:0] data1
);

  logic         arrival_valid;
  logic         arrival_token;
  logic [127:0] arrival_data;
  logic [127:0] bank [2][4];
  logic [7:0]   token;
  logic [7:0]   entry_clock;
  logic [2:0]   head;
  logic [2:0]   head_next;
  logic [2:0]   tail;
  logic [3:0]   count;
  logic [1:0]   pops;
  logic [3:0]   credits_owed;
  logic         credit_send;
  logic [127:0] bank_out [2];
  logic         head_token;
  logic         next_token;
  logic         token_pop;
  logic         fire0;
  logic         fire1;
  logic [1:0]   free;
  logic [1:0]   spare;
  logic         head_ready;
  logic         macro0;
  logic         macro1;

  logic         walk_active;
  logic [6:0]   walk;
  logic [8:0]   place [2];
  logic [7:0]   queue [4];
  logic [2:0]   queue_count;
  logic [7:0]   extended [4];
  logic [7:0]   shifted [4];
  logic         pushing;

  // Register the port
  always_ff @(posedge clk) begin
    arrival_valid <= ring_in_valid;
    arrival_token <= ring_in_token;
    arrival_data <= ring_in_data;
  end

  // Store arrivals in two banks, so that two consecutive entries never share one
  for (genvar i = 0; i < 8; i++) begin : g_entry
    kuusamo_clock_gate u_gate (
      .clk         (clk),
      .enable      ((arrival_valid & (tail == i[2:0])) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[i])
    );

    logic [127:0] data;
    logic         kind;

    always_ff @(posedge entry_clock[i]) begin
      data <= arrival_data;
      kind <= arrival_token;
    end

    assign bank[i % 2][i / 2] = data;
    assign token[i] = kind;
  end

  assign head_next = head + 3'd1;
  assign bank_out[0] = bank[0][head[0] ? head_next[2:1] : head[2:1]];
  assign bank_out[1] = bank[1][head[0] ? head[2:1] : head_next[2:1]];
  assign head_token = token[head];
  assign next_token = token[head_next];

  // Walk the source halves and queue the destinations of the foreign ones
  assign place[0] = kuusamo_lane_pkg::half_destination(offset, src_quad, dst_quad, walk[6:3], walk[2:0], 1'b0);
  assign place[1] = kuusamo_lane_pkg::half_destination(offset, src_quad, dst_quad, walk[6:3], walk[2:0], 1'b1);

  // Write the oldest half, and the next one too when it goes to the other macro
  assign free = {free1, free0};
  assign spare = {spare1, spare0};
  assign macro0 = queue[0][0];
  assign macro1 = queue[1][0];
  assign token_pop = enable & ~token_received & (count != 4'd0) & head_token;
  assign head_ready = enable & ~token_received & (count != 4'd0) & ~head_token & (queue_count != 3'd0);
  assign want0 = head_ready & ~macro0;
  assign want1 = head_ready & macro0;
  assign fire0 = head_ready & free[macro0];
  assign fire1 = fire0 & (count > 4'd1) & ~next_token & (queue_count > 3'd1)
               & (macro1 != macro0) & spare[macro1];
  assign pops = {1'b0, fire0 | token_pop} + {1'b0, fire1};

  assign write0 = (fire0 & ~macro0) | (fire1 & ~macro1);
  assign write1 = (fire0 & macro0) | (fire1 & macro1);
  assign address0 = {1'b1, macro0 ? queue[1][7:1] : queue[0][7:1]};
  assign address1 = {1'b1, macro0 ? queue[0][7:1] : queue[1][7:1]};
  assign data0 = (macro0 ^ head[0]) ? bank_out[1] : bank_out[0];
  assign data1 = (macro0 ^ head[0]) ? bank_out[0] : bank_out[1];

  // Return one credit a cycle for every freed entry
  assign credit_send = ({2'b0, pops} + credits_owed) != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      credits_owed <= '0;
      ring_in_credit <= 1'b0;
      token_received <= 1'b0;
    end else begin
      if (arrival_valid) begin
        tail <= tail + 3'd1;
      end
      head <= head + {1'b0, pops};
      count <= count + {3'd0, arrival_valid} - {2'd0, pops};
      credits_owed <= credits_owed + {2'b0, pops} - {3'd0, credit_send};
      ring_in_credit <= credit_send;
      if (start) begin
        token_received <= 1'b0;
      end else if (token_pop) begin
        token_received <= 1'b1;
      end
    end
  end

  // Check the link at the ports. Beats received less credits returned, counted
  // on ring_in_valid and ring_in_credit, is count + credits_owed +
  // arrival_valid + ring_in_valid, and it must stay within the 8 entries.
  credit_balance: assert property (@(posedge clk) disable iff (!rst_n)
    {1'b0, count} + {1'b0, credits_owed} + {4'd0, arrival_valid} + {4'd0, ring_in_valid} <= 5'd8);

  // Take a token only after every foreign half that the walk has placed
  token_last: assert property (@(posedge clk) disable iff (!rst_n)
    !token_pop || (queue_count == 3'd0));

  // Keep the destination queue in order, oldest at 0. New places are added
  // behind the queued ones first, and the halves written in this cycle are
  // then shifted out, so that the late write decision selects last.
  assign pushing = walk_active & (queue_count <= 3'd2);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      extended[i] = queue[i];
    end
    if (pushing && place[0][8]) begin
      extended[queue_count[1:0]] = place[0][7:0];
    end
    if (pushing && place[1][8]) begin
      extended[place[0][8] ? queue_count[1:0] + 2'd1 : queue_count[1:0]] = place[1][7:0];
    end
    for (int i = 0; i < 4; i++) begin
      if (fire1) begin
        shifted[i] = (i < 2) ? extended[i+2] : extended[i];
      end else if (fire0) begin
        shifted[i] = (i < 3) ? extended[i+1] : extended[i];
      end else begin
        shifted[i] = extended[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk <= '0;
      queue_count <= '0;
      for (int i = 0; i < 4; i++) begin
        queue[i] <= '0;
      end
    end else if (start) begin
      walk_active <= 1'b1;
      walk <= '0;
      queue_count <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        queue[i] <= shifted[i];
      end
      queue_count <= queue_count - {2'b0, fire0} - {2'b0, fire1}
                   + {2'b0, pushing & place[0][8]} + {2'b0, pushing & place[1][8]};
      if (pushing) begin
        walk <= walk + 7'd1;
        if (walk == 7'd127) begin
          walk_active <= 1'b0;
        end
      end
    end
  end

endmodule
