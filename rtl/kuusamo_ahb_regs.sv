// AHB-Lite registers, fabric side

module kuusamo_ahb_regs #(
  parameter int LANES = 8
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  input  logic        engine_reset,
  input  logic        engine_busy,
  input  logic [2:0]  error_event,
  input  logic [3:0]  done_delta,
  output logic        pause,
  output logic        request,
  output logic [5:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  localparam logic [31:0] IDENTITY = 32'h4B434501;

  localparam logic [2:0] REGISTER_CTRL = 3'd1;
  localparam logic [2:0] REGISTER_ERROR = 3'd3;
  localparam logic [2:0] REGISTER_DONE = 3'd4;

  logic        acknowledge_sync;
  logic        address_phase;
  logic        size_ok;
  logic        table_access;
  logic        register_access;
  logic        table_wait;
  logic        table_issued;
  logic [5:0]  table_address;
  logic        table_write;
  logic        error_first;
  logic        handshake_idle;
  logic        raise;
  logic        write_pending;
  logic [2:0]  write_register;
  logic        ctrl_pause;
  logic [2:0]  error_flags;
  logic        hresetn_held;
  logic [31:0] done_count;
  logic [3:0]  done_held;
  logic        pause_next;
  logic [2:0]  error_next;
  logic [31:0] done_next;
  logic [31:0] read_value;

  kuusamo_sync u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // Decode the address phase
  assign address_phase = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign size_ok = (ahb_hsize == 3'd2);
  assign table_access = (ahb_haddr[11:8] == 4'h1) && (ahb_haddr[4:2] <= 3'd4);
  assign register_access = (ahb_haddr[11:5] == 7'd0) && (ahb_haddr[4:2] <= 3'd5);

  // Register values after this cycle, write in the data phase included.
  // Completions seen in the cycle of a DONE_COUNT write are held and added
  // a cycle later, which keeps the adder off the late hwdata path.
  always_comb begin
    pause_next = ctrl_pause;
    error_next = error_flags;
    done_next = done_count + 32'(done_delta) + 32'(done_held);
    if (write_pending && (write_register == REGISTER_CTRL)) begin
      pause_next = ahb_hwdata[0];
    end
    if (write_pending && (write_register == REGISTER_ERROR)) begin
      error_next = error_flags & ~ahb_hwdata[2:0];
    end
    if (write_pending && (write_register == REGISTER_DONE)) begin
      done_next = ahb_hwdata;
    end
    error_next = error_next | error_event;
  end

  // Read the value that a read in the data phase must see
  always_comb begin
    read_value = '0;
    if (register_access) begin
      case (ahb_haddr[4:2])
        3'd0: read_value = IDENTITY;
        3'd1: read_value = {31'd0, pause_next};
        3'd2: read_value = {30'd0, engine_busy, engine_reset};
        3'd3: read_value = {29'd0, error_next};
        3'd4: read_value = done_next;
        default: read_value = 32'(LANES);
      endcase
    end
  end

  // Registers. The fabric reset clears ERROR in its first cycle and then
  // records error events as they come, since the engine runs on. An engine
  // reset seen while hresetn is low clears it as well: after power-up the
  // event counters hold unknown values until the engine reset clears them,
  // and their differences until then are not events.
  always_ff @(posedge hclk) begin
    hresetn_held <= hresetn;
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ctrl_pause <= 1'b0;
      error_flags <= engine_reset ? '0 : ((hresetn_held ? '0 : error_flags) | error_event);
      done_count <= '0;
      done_held <= '0;
    end else begin
      ctrl_pause <= pause_next;
      error_flags <= error_next;
      done_count <= done_next;
      done_held <= (write_pending && (write_register == REGISTER_DONE)) ? done_delta : 4'd0;
    end
  end

  assign pause = ctrl_pause;

  // Transfer control
  assign handshake_idle = !request && !acknowledge_sync;
  assign raise = table_wait && !table_issued && !engine_reset && handshake_idle;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      table_wait <= 1'b0;
      table_issued <= 1'b0;
      error_first <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      write_pending <= 1'b0;
      if (error_first) begin
        // Second cycle of the ERROR response
        error_first <= 1'b0;
        ahb_hreadyout <= 1'b1;
      end else if (table_wait) begin
        if (table_issued && acknowledge_sync) begin
          table_wait <= 1'b0;
          table_issued <= 1'b0;
          ahb_hrdata <= response_data;
          ahb_hresp <= response_error;
          error_first <= response_error;
          ahb_hreadyout <= !response_error;
        end else if (engine_reset) begin
          // End the transfer now and leave the request to drain
          table_wait <= 1'b0;
          table_issued <= 1'b0;
          ahb_hresp <= 1'b1;
          error_first <= 1'b1;
        end else if (raise) begin
          table_issued <= 1'b1;
        end
      end else begin
        ahb_hresp <= 1'b0;
        ahb_hreadyout <= 1'b1;
        if (address_phase && !size_ok) begin
          ahb_hresp <= 1'b1;
          ahb_hreadyout <= 1'b0;
          error_first <= 1'b1;
        end else if (address_phase && table_access) begin
          table_wait <= 1'b1;
          ahb_hreadyout <= 1'b0;
        end else if (address_phase) begin
          ahb_hrdata <= read_value;
          write_pending <= ahb_hwrite && register_access;
        end
      end
    end
  end

  // Capture the access at its address phase
  always_ff @(posedge hclk) begin
    if (address_phase) begin
      table_address <= ahb_haddr[7:2];
      table_write <= ahb_hwrite;
      write_register <= ahb_haddr[4:2];
    end
  end

  // Four-phase request. The fabric reset lowers it only after the
  // acknowledge, or while the engine is in reset and answers at once.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request <= request && !acknowledge_sync && !engine_reset;
    end else if (raise) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // Request payload, loaded only while the handshake is idle
  always_ff @(posedge hclk) begin
    if (raise) begin
      request_address <= table_address;
      request_write <= table_write;
      request_data <= ahb_hwdata;
    end
  end

endmodule
