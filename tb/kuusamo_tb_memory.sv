// AXI memory model

`timescale 1ns/1ps

module kuusamo_tb_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         judge,
  input  logic         engine_up,
  input  logic [39:0]  axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [511:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  input  logic [39:0]  axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [511:0] axi_wdata,
  input  logic [63:0]  axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready
);

  localparam int LATENCY = 100;
  localparam int LINES = 1 << 18;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic [511:0] lines [0:LINES-1];

  // Stalls and burst return, set by the bench top. A stall starts in the given percentage
  // of cycles and lasts from 1 to the given number of cycles.
  int  ar_stall;
  int  aw_stall;
  int  w_stall;
  int  r_gap;
  int  b_gap;
  int  ar_length;
  int  aw_length;
  int  w_length;
  int  r_length;
  int  b_length;
  bit  burst_mode;

  // Error injection and held write responses, set by the bench top or by plusargs.
  // read_error_period above 0 fails the last read of every period. An armed rule takes the
  // first write to its line (any line for -1) whose strobes meet its mask, once.
  int          read_error_beat;
  int          read_error_period;
  bit          write_error_armed;
  longint      write_error_line;
  logic [63:0] write_error_mask;
  longint      write_error_from;
  bit          hold_armed;
  longint      hold_line;
  logic [63:0] hold_mask;
  int          hold_cycles;
  longint      hold_taken;
  longint      hold_released;

  // A held read: the data of the next read accepted returns this many cycles late, and every
  // later read waits behind it. read_hold_count is the number of reads accepted, the held one
  // included, when its data returns.
  bit          read_hold_armed;
  int          read_hold_cycles;
  longint      read_hold_index;
  int          read_hold_count;

  // Counters
  string  label;
  longint cycle;
  int     failures;
  longint reads_accepted;
  longint reads_returned;
  longint writes_committed;
  int     read_errors_sent;
  int     write_errors_sent;
  int     most_reads;
  int     most_writes;

  // Pending transfers
  longint       read_due [$];
  logic [511:0] read_data [$];
  logic [1:0]   read_resp [$];
  longint       aw_time [$];
  logic [17:0]  aw_line [$];
  longint       w_time [$];
  logic [511:0] w_data [$];
  logic [63:0]  w_strobe [$];
  longint       b_due [$];
  logic [17:0]  b_line [$];
  logic [511:0] b_data [$];
  logic [63:0]  b_strobe [$];
  logic [1:0]   b_resp [$];
  bit           b_held [$];

  bit bursting;

  // Cycles left of each stall
  int ar_left;
  int aw_left;
  int w_left;
  int r_left;
  int b_left;

  // Previous cycle, for the protocol checks
  logic         last_rst_n;
  logic         last_arvalid;
  logic         last_arready;
  logic [39:0]  last_araddr;
  logic         last_awvalid;
  logic         last_awready;
  logic [39:0]  last_awaddr;
  logic         last_wvalid;
  logic         last_wready;
  logic [511:0] last_wdata;
  logic [63:0]  last_wstrb;
  logic         last_r_taken;

  initial begin
    ar_stall = 0;
    aw_stall = 0;
    w_stall = 0;
    r_gap = 0;
    b_gap = 0;
    ar_length = 1;
    aw_length = 1;
    w_length = 1;
    r_length = 1;
    b_length = 1;
    ar_left = 0;
    aw_left = 0;
    w_left = 0;
    r_left = 0;
    b_left = 0;
    burst_mode = 0;
    read_error_beat = -1;
    read_error_period = 0;
    write_error_armed = 0;
    write_error_line = 0;
    write_error_mask = '1;
    write_error_from = -1;
    hold_armed = 0;
    hold_line = -1;
    hold_mask = '1;
    hold_cycles = 0;
    hold_taken = -1;
    hold_released = -1;
    read_hold_armed = 0;
    read_hold_cycles = 0;
    read_hold_index = -1;
    read_hold_count = -1;
    if ($value$plusargs("fail_writes_from=%h", write_error_from)) begin
      $display("memory: every write from line %h on fails", write_error_from);
    end
    if ($value$plusargs("hold_cycles=%d", hold_cycles)) begin
      hold_armed = 1;
      void'($value$plusargs("hold_line=%h", hold_line));
      $display("memory: the response to the first write to line %h is held %0d cycles", hold_line, hold_cycles);
    end
    label = "memory";
    cycle = 0;
    failures = 0;
    reads_accepted = 0;
    reads_returned = 0;
    writes_committed = 0;
    read_errors_sent = 0;
    write_errors_sent = 0;
    most_reads = 0;
    most_writes = 0;
    bursting = 0;
    axi_arready = 0;
    axi_awready = 0;
    axi_wready = 0;
    axi_rvalid = 0;
    axi_rdata = '0;
    axi_rresp = OKAY;
    axi_bvalid = 0;
    axi_bresp = OKAY;
    last_rst_n = 0;
    last_arvalid = 0;
    last_arready = 0;
    last_araddr = '0;
    last_awvalid = 0;
    last_awready = 0;
    last_awaddr = '0;
    last_wvalid = 0;
    last_wready = 0;
    last_wdata = '0;
    last_wstrb = '0;
    last_r_taken = 0;
  end

  function automatic void fail(input string message);
    $display("BENCH FAIL: %s: %s (cycle %0d)", label, message, cycle);
    failures++;
  endfunction

  function automatic bit chance(input int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  // Decide whether a channel stalls in this cycle
  function automatic bit stall(ref int left, input int percent, input int length);
    if (left > 0) begin
      left--;
      return 1;
    end
    if (chance(percent)) begin
      left = $urandom_range(length > 1 ? length : 1, 1) - 1;
      return 1;
    end
    return 0;
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] value;
    for (int k = 0; k < 16; k++) begin
      value[32*k +: 32] = $urandom();
    end
    return value;
  endfunction

  // Clear and load the contents
  task automatic load(input string path);
    for (int i = 0; i < LINES; i++) begin
      lines[i] = '0;
    end
    $readmemh(path, lines);
  endtask

  function automatic int pending();
    return read_due.size() + aw_time.size() + w_time.size() + b_due.size() + (axi_rvalid ? 1 : 0) + (axi_bvalid ? 1 : 0);
  endfunction

  function automatic void flush();
    read_due.delete();
    read_data.delete();
    read_resp.delete();
    aw_time.delete();
    aw_line.delete();
    w_time.delete();
    w_data.delete();
    w_strobe.delete();
    b_due.delete();
    b_line.delete();
    b_data.delete();
    b_strobe.delete();
    b_resp.delete();
    b_held.delete();
    bursting = 0;
    reads_returned = reads_accepted;
    read_hold_index = -1;
  endfunction

  // Count beats whose latency has passed
  function automatic int due_beats();
    int count = 0;
    foreach (read_due[i]) begin
      if (read_due[i] > cycle) begin
        break;
      end
      count++;
    end
    return count;
  endfunction

  function automatic bit rule_takes(input logic [17:0] line, input logic [63:0] strobe, input longint rule_line,
                                    input logic [63:0] mask);
    return (rule_line < 0 || longint'(line) == rule_line) && (strobe & mask) != '0;
  endfunction

  // Commit a write under its strobes
  function automatic void commit(input logic [17:0] line, input logic [511:0] data, input logic [63:0] strobe);
    for (int k = 0; k < 64; k++) begin
      if (strobe[k]) begin
        lines[line][8*k +: 8] = data[8*k +: 8];
      end
    end
    writes_committed++;
  endfunction

  // Manager-side protocol checks
  always @(posedge clk) begin
    if (judge) begin
      if ($isunknown({axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready})) begin
        fail("a valid or ready output is unknown");
      end
      if (!rst_n && (axi_arvalid || axi_awvalid || axi_wvalid)) begin
        fail($sformatf("valid during engine reset: arvalid %b awvalid %b wvalid %b", axi_arvalid, axi_awvalid, axi_wvalid));
      end
    end
    if (judge && rst_n && last_rst_n) begin
      if (last_arvalid && !last_arready && (!axi_arvalid || axi_araddr != last_araddr)) begin
        fail($sformatf("arvalid dropped or araddr changed before arready (was %h, now valid %b addr %h)", last_araddr, axi_arvalid, axi_araddr));
      end
      if (last_awvalid && !last_awready && (!axi_awvalid || axi_awaddr != last_awaddr)) begin
        fail($sformatf("awvalid dropped or awaddr changed before awready (was %h, now valid %b addr %h)", last_awaddr, axi_awvalid, axi_awaddr));
      end
      if (last_wvalid && !last_wready && (!axi_wvalid || axi_wdata != last_wdata || axi_wstrb != last_wstrb)) begin
        fail("wvalid dropped or wdata or wstrb changed before wready");
      end
      if (axi_arvalid && axi_araddr[5:0] != 6'd0) begin
        fail($sformatf("araddr %h is not 64-byte aligned", axi_araddr));
      end
      if (axi_awvalid && axi_awaddr[5:0] != 6'd0) begin
        fail($sformatf("awaddr %h is not 64-byte aligned", axi_awaddr));
      end
      if (!axi_bready && (engine_up || axi_bvalid)) begin
        fail("bready is low");
      end
      if (axi_rvalid && !axi_rready && !last_r_taken) begin
        fail("rready low with rvalid high although no beat was taken in the cycle before");
      end
    end
    last_rst_n <= rst_n;
    last_arvalid <= axi_arvalid;
    last_arready <= axi_arready;
    last_araddr <= axi_araddr;
    last_awvalid <= axi_awvalid;
    last_awready <= axi_awready;
    last_awaddr <= axi_awaddr;
    last_wvalid <= axi_wvalid;
    last_wready <= axi_wready;
    last_wdata <= axi_wdata;
    last_wstrb <= axi_wstrb;
    last_r_taken <= axi_rvalid && axi_rready;
  end

  // Subordinate side
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      flush();
      axi_arready <= 0;
      axi_awready <= 0;
      axi_wready <= 0;
      axi_rvalid <= 0;
      axi_rdata <= random_line();
      axi_rresp <= 2'($urandom());
      axi_bvalid <= 0;
      axi_bresp <= 2'($urandom());
    end else begin
      // Take requests. A response is driven one cycle before it is due, so its handshake
      // comes exactly LATENCY edges after the request's.
      if (axi_arvalid && axi_arready) begin
        if (read_hold_armed) begin
          read_due.push_back(cycle + LATENCY - 1 + longint'(read_hold_cycles));
          read_hold_armed = 0;
          read_hold_index = reads_accepted;
        end else begin
          read_due.push_back(cycle + LATENCY - 1);
        end
        read_data.push_back(lines[axi_araddr[23:6]]);
        if (reads_accepted == longint'(read_error_beat)
            || (read_error_period > 0 && reads_accepted % read_error_period == read_error_period - 1)) begin
          read_resp.push_back(SLVERR);
        end else begin
          read_resp.push_back(OKAY);
        end
        reads_accepted++;
      end
      if (axi_awvalid && axi_awready) begin
        aw_time.push_back(cycle);
        aw_line.push_back(axi_awaddr[23:6]);
      end
      if (axi_wvalid && axi_wready) begin
        w_time.push_back(cycle);
        w_data.push_back(axi_wdata);
        w_strobe.push_back(axi_wstrb);
      end

      // Pair address and data into write responses. A held response keeps every later one
      // waiting too, since responses return in order.
      while (aw_time.size() > 0 && w_time.size() > 0) begin
        automatic longint start = (aw_time[0] > w_time[0]) ? aw_time[0] : w_time[0];
        automatic logic [17:0] line = aw_line.pop_front();
        automatic logic [63:0] strobe = w_strobe.pop_front();
        automatic bit held = hold_armed && rule_takes(line, strobe, hold_line, hold_mask);
        void'(aw_time.pop_front());
        void'(w_time.pop_front());
        b_due.push_back(start + LATENCY - 1 + (held ? longint'(hold_cycles) : 0));
        b_line.push_back(line);
        b_data.push_back(w_data.pop_front());
        b_strobe.push_back(strobe);
        b_held.push_back(held);
        if (held) begin
          hold_armed = 0;
          hold_taken = cycle;
        end
        if (write_error_armed && rule_takes(line, strobe, write_error_line, write_error_mask)) begin
          b_resp.push_back(SLVERR);
          write_error_armed = 0;
        end else if (write_error_from >= 0 && longint'(line) >= write_error_from) begin
          b_resp.push_back(SLVERR);
        end else begin
          b_resp.push_back(OKAY);
        end
      end

      // Note the most transfers waiting for a response
      if (read_due.size() > most_reads) begin
        most_reads = read_due.size();
      end
      if (b_due.size() > most_writes) begin
        most_writes = b_due.size();
      end

      // Return read data
      if (axi_rvalid && axi_rready) begin
        axi_rvalid <= 0;
        axi_rdata <= random_line();
        axi_rresp <= 2'($urandom());
      end
      if (burst_mode && !bursting && read_due.size() > 0) begin
        bursting = due_beats() >= 16 || (read_due.size() > 0 && cycle - read_due[0] >= 48);
      end
      if (!axi_rvalid || axi_rready) begin
        if (read_due.size() > 0 && read_due[0] <= cycle && (!burst_mode || bursting) && (burst_mode || !stall(r_left, r_gap, r_length))) begin
          automatic logic [1:0] response = read_resp.pop_front();
          void'(read_due.pop_front());
          if (reads_returned == read_hold_index) begin
            read_hold_count = int'(reads_accepted - read_hold_index);
            read_hold_index = -1;
          end
          reads_returned++;
          axi_rvalid <= 1;
          axi_rdata <= read_data.pop_front();
          axi_rresp <= response;
          if (response != OKAY) begin
            read_errors_sent++;
          end
        end
      end
      if (burst_mode && (read_due.size() == 0 || read_due[0] > cycle)) begin
        bursting = 0;
      end

      // Return write responses and commit the data
      if (axi_bvalid && axi_bready) begin
        axi_bvalid <= 0;
        axi_bresp <= 2'($urandom());
      end
      if (!axi_bvalid || axi_bready) begin
        if (b_due.size() > 0 && b_due[0] <= cycle && !stall(b_left, b_gap, b_length)) begin
          automatic logic [1:0] response = b_resp.pop_front();
          automatic logic [17:0] line = b_line.pop_front();
          automatic logic [511:0] data = b_data.pop_front();
          automatic logic [63:0] strobe = b_strobe.pop_front();
          void'(b_due.pop_front());
          if (b_held.pop_front()) begin
            hold_released = cycle + 1;
          end
          axi_bvalid <= 1;
          axi_bresp <= response;
          // A failed write is not committed, so the case shows whether the engine relied on it
          if (response == OKAY) begin
            commit(line, data, strobe);
          end else begin
            write_errors_sent++;
          end
        end
      end

      axi_arready <= !stall(ar_left, ar_stall, ar_length);
      axi_awready <= !stall(aw_left, aw_stall, aw_length);
      axi_wready <= !stall(w_left, w_stall, w_length);
    end
  end

endmodule
