// Sector crossbar

module kuusamo_lane_crossbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [2:0]   offset,
  input  logic         src_quad,
  input  logic         dst_quad,
  input  logic         sector_valid,
  output logic         sector_ready,
  input  logic [3:0]   sector_block,
  input  logic [2:0]   sector_index,
  input  logic [255:0] sector_data,
  output logic         own0_valid,
  input  logic         own0_ready,
  output logic [3:0]   own0_block,
  output logic [2:0]   own0_sector,
  output logic [127:0] own0_data,
  output logic         own1_valid,
  input  logic         own1_ready,
  output logic [3:0]   own1_block,
  output logic [2:0]   own1_sector,
  output logic [127:0] own1_data,
  output logic         foreign_valid,
  input  logic         foreign_ready,
  output logic [127:0] foreign_data
);

  import kuusamo_lane_pkg::*;

  // Halves are numbered 2*slot + half. Ports 0 to 2 are own0, own1 and foreign.
  localparam int SLOTS = 3;
  localparam int HALVES = 2 * SLOTS;
  localparam int PORTS = 3;

  function automatic logic [1:0] slot_after(input logic [1:0] slot, input logic [1:0] step);
    logic [2:0] sum;

    sum = {1'b0, slot} + {1'b0, step};
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  // Rotate the halves by whole slots, so that slot "step" comes first
  function automatic logic [HALVES-1:0] rotate(input logic [HALVES-1:0] halves, input logic [1:0] step);
    case (step)
      2'd1: return {halves[1:0], halves[5:4], halves[3:2]};
      2'd2: return {halves[3:2], halves[1:0], halves[5:4]};
      default: return halves;
    endcase
  endfunction

  // Source sectors whose halves have not all left, oldest at head
  logic [255:0]      slot_data [SLOTS];
  logic [8:0]        destination [HALVES];
  logic [HALVES-1:0] pending;
  logic [1:0]        head;
  logic [1:0]        count;

  // One-hot choice of half for each port
  logic [HALVES-1:0] choice [PORTS];
  logic [PORTS-1:0]  choice_valid;

  logic [8:0]        incoming [2];
  logic              accept;
  logic [1:0]        tail;
  logic [PORTS-1:0]  port_ready;
  logic [HALVES-1:0] emitted;
  logic [HALVES-1:0] loaded;
  logic [HALVES-1:0] pending_next;
  logic [8:0]        destination_next [HALVES];
  logic [HALVES-1:0] candidates [PORTS];
  logic [HALVES-1:0] ordered [PORTS];
  logic [HALVES-1:0] choice_next [PORTS];
  logic [SLOTS-1:0]  finished;
  logic [1:0]        freed;
  logic [127:0]      port_data [PORTS];
  logic [6:0]        port_place [PORTS];

  // Route both halves of the offered sector
  assign incoming[0] = half_destination(offset, src_quad, dst_quad, sector_block, sector_index, 1'b0);
  assign incoming[1] = half_destination(offset, src_quad, dst_quad, sector_block, sector_index, 1'b1);

  assign sector_ready = (count != 2'd3);
  assign accept = sector_valid && sector_ready;
  assign tail = slot_after(head, count);
  assign port_ready = {foreign_ready, own1_ready, own0_ready};

  // Retire the halves taken this cycle and add the accepted sector
  always_comb begin
    emitted = '0;
    for (int port = 0; port < PORTS; port++) begin
      if (choice_valid[port] && port_ready[port]) begin
        emitted = emitted | choice[port];
      end
    end
    for (int index = 0; index < HALVES; index++) begin
      loaded[index] = accept && (tail == 2'(index / 2));
      pending_next[index] = loaded[index] || (pending[index] && !emitted[index]);
      destination_next[index] = loaded[index] ? incoming[index % 2] : destination[index];
    end
  end

  // Choose the oldest pending half of each port. The accepted sector is the
  // youngest, so age order can start from the present head.
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      for (int index = 0; index < HALVES; index++) begin
        if (port == 2) begin
          candidates[port][index] = pending_next[index] && destination_next[index][8];
        end else begin
          candidates[port][index] = pending_next[index] && !destination_next[index][8]
                                    && (destination_next[index][0] == 1'(port));
        end
      end
      ordered[port] = rotate(candidates[port], head);
      choice_next[port] = rotate(ordered[port] & (~ordered[port] + 1'b1), slot_after(2'd0, 2'd3 - head));
    end
  end

  // Free the oldest slots that have nothing left
  always_comb begin
    for (int position = 0; position < SLOTS; position++) begin
      logic [1:0] slot;

      slot = slot_after(head, 2'(position));
      finished[position] = (2'(position) < count) && !pending_next[2*slot] && !pending_next[2*slot+1];
    end
    freed = '0;
    if (finished[0]) begin
      freed = 2'd1;
      if (finished[1]) begin
        freed = 2'd2;
        if (finished[2]) begin
          freed = 2'd3;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      head <= '0;
      count <= '0;
      choice_valid <= '0;
      for (int port = 0; port < PORTS; port++) begin
        choice[port] <= '0;
      end
    end else begin
      pending <= pending_next;
      head <= slot_after(head, freed);
      count <= count + 2'(accept) - freed;
      for (int port = 0; port < PORTS; port++) begin
        choice[port] <= choice_next[port];
        choice_valid[port] <= |candidates[port];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < HALVES; index++) begin
      destination[index] <= destination_next[index];
    end
  end

  // Load each slot through its own clock gate
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic         slot_clock;
    logic [255:0] held;

    kuusamo_clock_gate u_gate (
      .clk         (clk),
      .enable      ((accept && tail == 2'(slot)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      held <= sector_data;
    end

    assign slot_data[slot] = held;
  end

  // Drive each port from its chosen half
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      port_data[port] = '0;
      port_place[port] = '0;
      for (int index = 0; index < HALVES; index++) begin
        if (choice[port][index]) begin
          port_data[port] = port_data[port] | slot_data[index / 2][128*(index%2) +: 128];
          port_place[port] = port_place[port] | destination[index][7:1];
        end
      end
    end
  end

  assign own0_valid = choice_valid[0];
  assign own0_block = port_place[0][6:3];
  assign own0_sector = port_place[0][2:0];
  assign own0_data = port_data[0];
  assign own1_valid = choice_valid[1];
  assign own1_block = port_place[1][6:3];
  assign own1_sector = port_place[1][2:0];
  assign own1_data = port_data[1];
  assign foreign_valid = choice_valid[2];
  assign foreign_data = port_data[2];

endmodule
