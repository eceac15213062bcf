// Surface table, engine side

module kuusamo_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request,
  input  logic [5:0]  request_address,
  input  logic        request_write,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        response_error,
  input  logic [7:0]  named,
  output logic        claim,
  input  logic [2:0]  source_index,
  input  logic [2:0]  destination_index,
  output logic [79:0] source_surface,
  output logic [79:0] destination_surface
);

  localparam int FIELDS = 5;

  logic [7:0][79:0] surface;

  logic        request_sync;
  logic        executing;
  logic        idle_request;
  logic [2:0]  entry_index;
  logic [2:0]  field_index;
  logic        refused;
  logic        write_now;
  logic [31:0] read_value;
  logic [79:0] request_surface;

  kuusamo_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  assign entry_index = request_address[5:3];
  assign field_index = request_address[2:0];
  assign idle_request = request_sync && !acknowledge && !executing;

  // Claim the next cycle for a write, so that no descriptor is accepted in it
  assign claim = rst_n && idle_request && request_write;
  assign refused = named[entry_index];
  assign write_now = rst_n && executing && !refused;

  // Store each field behind its own gate, cleared by the engine reset
  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic [FIELDS-1:0] field_clk;
    logic [FIELDS-1:0] field_load;

    for (genvar f = 0; f < FIELDS; f++) begin : g_field
      assign field_load[f] = (write_now && (entry_index == 3'(e)) && (field_index == 3'(f))) || !rst_n;

      kuusamo_clock_gate u_gate (
        .clk         (clk),
        .enable      (field_load[f]),
        .test_enable (scan_en),
        .gated_clk   (field_clk[f])
      );
    end

    logic [19:0] stored_payload_low;
    logic [7:0]  stored_payload_high;
    logic [25:0] stored_metadata_low;
    logic [7:0]  stored_metadata_high;
    logic [17:0] stored_config;

    always_ff @(posedge field_clk[0]) begin
      stored_payload_low <= rst_n ? request_data[31:12] : '0;
    end

    always_ff @(posedge field_clk[1]) begin
      stored_payload_high <= rst_n ? request_data[7:0] : '0;
    end

    always_ff @(posedge field_clk[2]) begin
      stored_metadata_low <= rst_n ? request_data[31:6] : '0;
    end

    always_ff @(posedge field_clk[3]) begin
      stored_metadata_high <= rst_n ? request_data[7:0] : '0;
    end

    always_ff @(posedge field_clk[4]) begin
      stored_config <= rst_n ? request_data[17:0] : '0;
    end

    assign surface[e] = {stored_config, stored_metadata_high, stored_metadata_low, stored_payload_high, stored_payload_low};
  end

  // Read through one-hot selects, which map to AND-OR cells
  function automatic logic [79:0] select_surface(logic [7:0][79:0] entries, logic [2:0] index);
    logic [79:0] value;
    value = '0;
    for (int e = 0; e < 8; e++) begin
      value = value | ({80{index == 3'(e)}} & entries[e]);
    end
    return value;
  endfunction

  assign request_surface = select_surface(surface, entry_index);

  // Format the register read
  always_comb begin
    case (field_index)
      3'd0: read_value = {request_surface[19:0], 12'd0};
      3'd1: read_value = {24'd0, request_surface[27:20]};
      3'd2: read_value = {request_surface[53:28], 6'd0};
      3'd3: read_value = {24'd0, request_surface[61:54]};
      default: read_value = {14'd0, request_surface[79:62]};
    endcase
  end

  // Answer the handshake. During reset the acknowledge follows the request
  // with an error, so that no access is carried out and none hangs.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      executing <= 1'b0;
      acknowledge <= request_sync;
      if (request_sync && !acknowledge) begin
        response_error <= 1'b1;
      end
    end else begin
      if (idle_request && request_write) begin
        executing <= 1'b1;
      end else if (idle_request) begin
        acknowledge <= 1'b1;
        response_data <= read_value;
        response_error <= 1'b0;
      end else if (executing) begin
        executing <= 1'b0;
        acknowledge <= 1'b1;
        response_error <= refused;
      end else if (!request_sync && acknowledge) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Read ports for the splitter
  assign source_surface = select_surface(surface, source_index);
  assign destination_surface = select_surface(surface, destination_index);

endmodule
