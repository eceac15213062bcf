// Lane ring transmitter

module kuusamo_lane_ring_transmit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // foreign halves of a tile whose job has ring_out
  input  logic         start,
  input  logic         enable,
  input  logic [2:0]   offset,
  input  logic         foreign_valid,
  output logic         foreign_ready,
  input  logic [127:0] foreign_data,
  output logic         token_sent,

  output logic         ring_out_valid,
  output logic         ring_out_token,
  output logic [127:0] ring_out_data,
  input  logic         ring_out_credit
);

  logic       credit_return;
  logic [3:0] credits;
  logic [7:0] halves_left;
  logic       send_half;
  logic       send_token;
  logic       send;
  logic       data_clock;

  // Register the port
  always_ff @(posedge clk) begin
    credit_return <= ring_out_credit;
  end

  // Send the tile's 32 x offset foreign halves, then the token
  assign foreign_ready = enable & (credits != 4'd0) & (halves_left != 8'd0);
  assign send_half = foreign_valid & foreign_ready;
  assign send_token = enable & (credits != 4'd0) & (halves_left == 8'd0) & ~token_sent;
  assign send = send_half | send_token;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4'd8;
      halves_left <= '0;
      token_sent <= 1'b0;
      ring_out_valid <= 1'b0;
      ring_out_token <= 1'b0;
    end else begin
      credits <= credits - {3'd0, send} + {3'd0, credit_return};
      if (start) begin
        halves_left <= {offset, 5'd0};
        token_sent <= 1'b0;
      end else begin
        if (send_half) begin
          halves_left <= halves_left - 8'd1;
        end
        if (send_token) begin
          token_sent <= 1'b1;
        end
      end
      ring_out_valid <= send;
      ring_out_token <= send_token;
    end
  end

  // Check the link at the ports. Beats sent less credits returned, counted on
  // ring_out_valid and ring_out_credit, is 8 - credits - credit_return -
  // ring_out_credit, and it must stay within 0 to 8.
  credit_balance: assert property (@(posedge clk) disable iff (!rst_n)
    {1'b0, credits} + {4'd0, credit_return} + {4'd0, ring_out_credit} <= 5'd8);

  // Send the token with zero data
  token_zero: assert property (@(posedge clk) disable iff (!rst_n)
    !ring_out_token || (ring_out_valid && (ring_out_data == '0)));

  kuusamo_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (send | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    ring_out_data <= send_half ? foreign_data : '0;
  end

endmodule
