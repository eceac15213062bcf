// Descriptor queue

module kuusamo_desc_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,
  input  logic         hold,
  output logic         head_valid,
  output logic [127:0] head,
  input  logic         pop,
  output logic [7:0]   named
);

  logic [1:0][127:0] entry;
  logic [1:0]        entry_clk;
  logic [1:0]        entry_load;
  logic [1:0]        entry_valid;
  logic [1:0][7:0]   entry_named;
  logic              write_pointer;
  logic              read_pointer;
  logic [1:0]        count;
  logic [1:0]        count_next;
  logic              accept;

  assign accept = desc_valid && desc_ready;

  // Load entries straight from the port, each behind its own gate
  for (genvar k = 0; k < 2; k++) begin : g_entry
    assign entry_load[k] = (accept && (write_pointer == 1'(k))) || !rst_n;

    kuusamo_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[k])
    );

    logic [127:0] stored;

    always_ff @(posedge entry_clk[k]) begin
      stored <= desc_data;
    end

    assign entry[k] = stored;

    // Surface entries this descriptor names while it is accepted and unfinished
    assign entry_valid[k] = (count == 2'd2) || ((count == 2'd1) && (read_pointer == 1'(k)));
    assign entry_named[k] = entry_valid[k] ? ((8'd1 << stored[10:8]) | (8'd1 << stored[13:11])) : 8'd0;
  end

  // Count and pointers
  always_comb begin
    count_next = count;
    if (accept && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !accept) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      desc_ready <= 1'b0;
    end else begin
      if (accept) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      count <= count_next;
      // Close for one cycle when the surface table writes
      desc_ready <= (count_next != 2'd2) && !hold;
    end
  end

  assign head_valid = (count != 2'd0);
  assign head = entry[read_pointer];

  assign named = entry_named[0] | entry_named[1];

endmodule
