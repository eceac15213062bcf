// Kuusamo-CE top-level testbench

`timescale 1ns/1ps

module kuusamo_tb;

  localparam int LANES = 6;
  localparam int SCAN_WIDTH = 4 * LANES + 5;
  localparam int MEMORY_LINES = 1 << 18;
  localparam int MAX_DESCRIPTORS = 256;
  localparam real HCLK_PERIOD = 2.0;
  localparam real HCLK_PHASE = 0.377;

  // Inputs change this long after an edge, because Verilator can let a design's
  // always_ff blocks see a value driven by a resumed bench process in the same step
  localparam realtime DRIVE_DELAY = 0.1;

  // AHB outcomes, as the manager reports them
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;

  // Register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] ERRORS = 12'h00c;
  localparam logic [11:0] DONE_COUNT = 12'h010;
  localparam logic [11:0] LANE_COUNT = 12'h014;
  localparam logic [11:0] TABLE = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h4b434501;
  localparam logic [31:0] ERROR_READ = 32'h1;
  localparam logic [31:0] ERROR_WRITE = 32'h2;
  localparam logic [31:0] ERROR_DESC = 32'h4;

  // Lines that expect.hex does not list keep this value
  localparam logic [511:0] UNLISTED = {8{64'h5a3c_96e1_0f78_d2b4}};

  logic                  clk;
  logic                  rst_n;
  logic                  hclk;
  logic                  hresetn;
  logic                  desc_valid;
  logic                  desc_ready;
  logic [127:0]          desc_data;
  logic                  desc_done;
  logic [7:0]            desc_done_tag;
  logic [39:0]           axi_araddr;
  logic                  axi_arvalid;
  logic                  axi_arready;
  logic [511:0]          axi_rdata;
  logic [1:0]            axi_rresp;
  logic                  axi_rvalid;
  logic                  axi_rready;
  logic [39:0]           axi_awaddr;
  logic                  axi_awvalid;
  logic                  axi_awready;
  logic [511:0]          axi_wdata;
  logic [63:0]           axi_wstrb;
  logic                  axi_wvalid;
  logic                  axi_wready;
  logic [1:0]            axi_bresp;
  logic                  axi_bvalid;
  logic                  axi_bready;
  logic                  ahb_hsel;
  logic [11:0]           ahb_haddr;
  logic [1:0]            ahb_htrans;
  logic                  ahb_hwrite;
  logic [2:0]            ahb_hsize;
  logic [31:0]           ahb_hwdata;
  logic                  ahb_hready;
  logic [31:0]           ahb_hrdata;
  logic                  ahb_hreadyout;
  logic                  ahb_hresp;
  logic                  scan_en;
  logic                  test_mode;
  logic [SCAN_WIDTH-1:0] scan_in;
  logic [SCAN_WIDTH-1:0] scan_out;

  // Bench state
  string  test_name;
  string  case_root;
  string  case_folder;
  real    period_ns;
  longint cycle;
  longint watchdog_cycles;
  int     failures;
  logic   judge;
  logic   engine_up;
  bit     reset_acted;
  bit     quiet;
  int     gap_max;
  int     reset_cycles;
  int     read_errors_cleared;
  int     write_errors_cleared;
  bit     test_controls_raised;

  // Events as the ports show them, whatever the resets
  typedef struct {
    int done;
    int refused;
    int accepted;
    int reads;
    int writes;
    int read_errors;
    int write_errors;
    int late_read_errors;
    int late_write_errors;
  } port_counts_t;

  port_counts_t port;
  logic [255:0] refused_tags;
  realtime      accept_time;
  realtime      read_time;
  realtime      write_time;
  realtime      read_error_time;
  realtime      write_error_time;
  realtime      done_times [$];
  realtime      refused_times [$];
  realtime      read_error_times [$];
  realtime      write_error_times [$];

  // Case contents
  logic [511:0] expected [0:MEMORY_LINES-1];
  logic [31:0]  surface_words [0:39];
  logic [127:0] descriptor_words [0:MAX_DESCRIPTORS-1];
  int           descriptor_count;

  kuusamo dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .desc_done     (desc_done),
    .desc_done_tag (desc_done_tag),
    .axi_araddr    (axi_araddr),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_awaddr    (axi_awaddr),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  kuusamo_tb_memory u_memory (
    .clk         (clk),
    .rst_n       (rst_n),
    .judge       (judge),
    .engine_up   (engine_up),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready)
  );

  kuusamo_tb_ahb u_ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  kuusamo_tb_scoreboard #(
    .LANES (LANES)
  ) u_scoreboard (
    .clk           (clk),
    .rst_n         (rst_n),
    .judge         (judge),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .desc_done     (desc_done),
    .desc_done_tag (desc_done_tag),
    .axi_araddr    (axi_araddr),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_awaddr    (axi_awaddr),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_wstrb     (axi_wstrb),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready)
  );

  // Clocks

  initial begin
    realtime edge_time;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.88889;
    end
    clk = 0;
    edge_time = 0;
    // Place every edge from the start time, so rounding to the time precision never accumulates
    forever begin
      edge_time += period_ns / 2.0;
      #(edge_time - $realtime);
      clk = ~clk;
    end
  end

  initial begin
    hclk = 0;
    #(HCLK_PHASE);
    forever begin
      #(HCLK_PERIOD / 2.0);
      hclk = ~hclk;
    end
  end

  // Failures, watchdog and output judging

  function automatic void fail(input string message);
    $display("BENCH FAIL: %s: %s (cycle %0d)", test_name, message, cycle);
    failures++;
  endfunction

  function automatic int all_failures();
    return failures + u_memory.failures + u_ahb.failures + u_scoreboard.failures;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: the run has not finished after %0d cycles", watchdog_cycles));
      $display("%s: stopped by the watchdog", test_name);
      $finish;
    end
    if (all_failures() >= 20) begin
      $display("%s: stopped after %0d failures", test_name, all_failures());
      $finish;
    end
  end

  // Engine outputs during reset and before any descriptor after it
  always @(posedge clk) begin
    if (judge) begin
      if ($isunknown({desc_ready, desc_done, ahb_hreadyout})) begin
        fail("desc_ready, desc_done or ahb_hreadyout is unknown");
      end
      if (!rst_n && (desc_ready || desc_done)) begin
        fail($sformatf("desc_ready %b desc_done %b during engine reset", desc_ready, desc_done));
      end
      if (quiet && rst_n && (axi_arvalid || axi_awvalid || axi_wvalid || desc_done)) begin
        fail($sformatf("engine active after reset with no descriptor: arvalid %b awvalid %b wvalid %b desc_done %b",
                       axi_arvalid, axi_awvalid, axi_wvalid, desc_done));
      end
    end
  end

  // Check that scan_en and test_mode stay low from reset on. The flow's constraints time both
  // free of case analysis, which holds only while functional runs keep them low. The flag
  // keeps a rise from before the bench's assertions are enabled.
  always @(posedge clk) begin
    test_controls_raised <= test_controls_raised || scan_en !== 1'b0 || test_mode !== 1'b0;
    test_controls_low: assert (!test_controls_raised && scan_en === 1'b0 && test_mode === 1'b0)
      else fail($sformatf("scan_en or test_mode has left 0 since reset, now scan_en %b test_mode %b",
                          scan_en, test_mode));
  end

  // Judge outputs only once a reset has held for 8 cycles, and again after release
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles <= reset_cycles + 1;
      if (reset_cycles == 7 && !reset_acted) begin
        reset_acted <= 1;
        $asserton;
      end
    end else begin
      reset_cycles <= 0;
    end
  end

  assign judge = reset_acted && (rst_n || reset_cycles >= 8);

  // Note when the engine has left reset, as seen at desc_ready
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_up <= 0;
    end else if (desc_ready) begin
      engine_up <= 1;
    end
  end

  // Count completions, acceptances and handshakes at the ports. An error response taken on an
  // edge at which rst_n is already low is counted apart, because the interconnect is reset
  // with the engine and the engine may or may not use it.
  always @(posedge clk) begin
    if (desc_done === 1'b1) begin
      port.done++;
      done_times.push_back($realtime);
      if (refused_tags[desc_done_tag]) begin
        port.refused++;
        refused_times.push_back($realtime);
      end
    end
    if (desc_valid === 1'b1 && desc_ready === 1'b1) begin
      port.accepted++;
      accept_time = $realtime;
    end
    if (axi_rvalid === 1'b1 && axi_rready === 1'b1) begin
      port.reads++;
      read_time = $realtime;
      if (axi_rresp != 2'b00 && rst_n) begin
        port.read_errors++;
        read_error_time = $realtime;
        read_error_times.push_back($realtime);
      end else if (axi_rresp != 2'b00) begin
        port.late_read_errors++;
      end
    end
    if (axi_bvalid === 1'b1 && axi_bready === 1'b1) begin
      port.writes++;
      write_time = $realtime;
      if (axi_bresp != 2'b00 && rst_n) begin
        port.write_errors++;
        write_error_time = $realtime;
        write_error_times.push_back($realtime);
      end else if (axi_bresp != 2'b00) begin
        port.late_write_errors++;
      end
    end
  end

  // Resets

  task automatic engine_reset_assert();
    // Assert between edges, as the reset is asynchronous
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 0;
  endtask

  task automatic engine_reset_release();
    @(posedge clk);
    #(period_ns * 0.2);
    rst_n = 1;
    quiet = 1;
  endtask

  task automatic fabric_reset_assert();
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 0;
  endtask

  task automatic fabric_reset_release();
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1;
  endtask

  // Wait until the engine takes descriptors again
  task automatic wait_engine_ready(input bit report = 1);
    int waited = 0;
    while (!desc_ready) begin
      @(posedge clk);
      waited++;
    end
    if (report) begin
      $display("%s: desc_ready rose %0d cycles after the engine reset ended", test_name, waited);
    end
  endtask

  // Wait until the fabric side sees the engine out of reset, as the table refuses accesses until then
  task automatic wait_status_running();
    logic [31:0] data;
    int outcome;
    for (int n = 0; n < 50; n++) begin
      ahb_read(STATUS, data, outcome);
      if (outcome == OKAY && data[0] == 1'b0) begin
        return;
      end
    end
    fail("STATUS.ENGINE_RESET still reads 1 after 50 reads");
  endtask

  // AHB accesses

  // Start on an hclk edge unless asked to drive at once
  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output int outcome, input bit at_once = 0);
    if (!at_once) begin
      @(posedge hclk);
      #(DRIVE_DELAY);
    end
    u_ahb.transfer(write, address, data, 3'd2, read_data, outcome);
    if (outcome != ABORTED && address < TABLE && u_ahb.data_waits != 0) begin
      fail($sformatf("register %h answered after %0d wait states, expected none", address, u_ahb.data_waits));
    end
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, output int outcome,
                           input bit at_once = 0);
    logic [31:0] ignored;
    ahb_access(1, address, data, ignored, outcome, at_once);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output int outcome,
                          input bit at_once = 0);
    ahb_access(0, address, 32'($urandom()), data, outcome, at_once);
  endtask

  function automatic string outcome_name(input int outcome);
    return outcome == OKAY ? "OKAY" : outcome == ERROR ? "ERROR" : "aborted";
  endfunction

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input int expected_outcome);
    int outcome;
    ahb_write(address, data, outcome);
    if (outcome != expected_outcome) begin
      fail($sformatf("AHB write of %h to %h ended %s, expected %s", data, address, outcome_name(outcome),
                     outcome_name(expected_outcome)));
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] data;
    int outcome;
    ahb_read(address, data, outcome);
    if (outcome != OKAY) begin
      fail($sformatf("AHB read of %h ended %s, expected OKAY", address, outcome_name(outcome)));
    end else if ((data & mask) != (value & mask)) begin
      fail($sformatf("AHB read of %h gave %h, expected %h (mask %h)", address, data, value, mask));
    end
  endtask

  // Check that an access of another size ends with ERROR
  task automatic sized_expect(input bit write, input logic [11:0] address, input logic [2:0] size);
    logic [31:0] data;
    int outcome;
    @(posedge hclk);
    #(DRIVE_DELAY);
    u_ahb.transfer(write, address, 32'h0000_1001, size, data, outcome);
    if (outcome != ERROR) begin
      fail($sformatf("%s of size %0d at %h ended %s, expected ERROR", write ? "write" : "read", size, address,
                     outcome_name(outcome)));
    end
  endtask

  // Bits of a table word that read back
  function automatic logic [31:0] table_mask(input int k);
    case (k)
      0: return 32'hffff_f000;
      1: return 32'h0000_00ff;
      2: return 32'hffff_ffc0;
      3: return 32'h0000_00ff;
      default: return 32'h0003_ffff;
    endcase
  endfunction

  function automatic logic [11:0] table_address(input int word);
    return TABLE + 12'(32 * (word / 5) + 4 * (word % 5));
  endfunction

  task automatic program_table();
    for (int word = 0; word < 40; word++) begin
      write_expect(table_address(word), surface_words[word], OKAY);
      u_scoreboard.table_words[word] = surface_words[word];
    end
    for (int word = 0; word < 40; word++) begin
      read_expect(table_address(word), surface_words[word], table_mask(word % 5));
    end
    $display("%s: surface table written and read back at cycle %0d", test_name, cycle);
  endtask

  // Wait for clock-domain events to reach the hclk registers
  task automatic settle();
    repeat (40) @(posedge hclk);
  endtask

  // Case files

  function automatic bit file_exists(input string path);
    int handle = $fopen(path, "r");
    if (handle == 0) begin
      return 0;
    end
    $fclose(handle);
    return 1;
  endfunction

  // Set bits 39:24 of every base to the run's pattern. The memory decodes address bits 23:6
  // alone, so the case's contents stay where they are, while the scoreboard checks every
  // address in full and so sees a lost high bit in an address counter. Half the runs take the
  // complement, so that every high bit is seen both ways.
  function automatic logic [15:0] base_high();
    case (test_name)
      "basic", "matched_edges", "stress", "engine_reset", "table_reset", "workload": return 16'ha53c;
      default: return 16'h5ac3;
    endcase
  endfunction

  function automatic void raise_bases();
    logic [15:0] high = base_high();
    for (int entry = 0; entry < 8; entry++) begin
      surface_words[5 * entry] = {high[7:0], surface_words[5 * entry][23:0]};
      surface_words[5 * entry + 1] = {24'd0, high[15:8]};
      surface_words[5 * entry + 2] = {high[7:0], surface_words[5 * entry + 2][23:0]};
      surface_words[5 * entry + 3] = {24'd0, high[15:8]};
    end
  endfunction

  task automatic load_case(input string name);
    string folder = {case_root, "/", name};
    string files [4] = '{"memory.hex", "expect.hex", "surfaces.hex", "descriptors.hex"};
    foreach (files[f]) begin
      if (!file_exists({folder, "/", files[f]})) begin
        fail($sformatf("case file %s/%s is missing", folder, files[f]));
        finish_run();
      end
    end
    case_folder = folder;
    u_memory.load({folder, "/memory.hex"});
    load_expected({folder, "/expect.hex"}, UNLISTED);
    u_scoreboard.clear_failures();
    for (int i = 0; i < 40; i++) begin
      surface_words[i] = '0;
    end
    $readmemh({folder, "/surfaces.hex"}, surface_words);
    raise_bases();
    for (int i = 0; i < MAX_DESCRIPTORS; i++) begin
      descriptor_words[i] = '1;
    end
    $readmemh({folder, "/descriptors.hex"}, descriptor_words);
    descriptor_count = 0;
    while (descriptor_count < MAX_DESCRIPTORS && descriptor_words[descriptor_count] != '1) begin
      descriptor_count++;
    end
    if (descriptor_count == 0) begin
      fail($sformatf("case %s has no descriptors", name));
    end
    $display("%s: case %s loaded, %0d descriptors", test_name, name, descriptor_count);
  endtask

  // Descriptor driver

  task automatic send_descriptor(input logic [127:0] data);
    repeat ($urandom_range(gap_max, 0)) @(posedge clk);
    #(DRIVE_DELAY);
    quiet = 0;
    desc_valid = 1;
    desc_data = data;
    do begin
      @(posedge clk);
    end while (!desc_ready);
    #(DRIVE_DELAY);
    desc_valid = 0;
    desc_data = {$urandom(), $urandom(), $urandom(), $urandom()};
  endtask

  // Offer descriptors in order, waiting for each to finish when asked
  task automatic send_descriptors(input int first, input int count, input bit one_at_a_time);
    for (int n = first; n < first + count; n++) begin
      int target = u_scoreboard.done_count + 1;
      send_descriptor(descriptor_words[n]);
      if (one_at_a_time) begin
        wait_done(target);
      end
    end
  endtask

  task automatic wait_done(input int target);
    while (u_scoreboard.done_count < target) begin
      @(posedge clk);
    end
  endtask

  // Case checks

  task automatic wait_axi_idle();
    repeat (4) @(posedge clk);
    if (u_memory.pending() != 0 || axi_arvalid || axi_awvalid || axi_wvalid) begin
      fail($sformatf("AXI not idle after the last descriptor: %0d transfers pending, arvalid %b awvalid %b wvalid %b",
                     u_memory.pending(), axi_arvalid, axi_awvalid, axi_wvalid));
    end
  endtask

  function automatic string hex_bytes(input logic [511:0] line, input int first, input int count);
    string text = "";
    for (int k = first + count - 1; k >= first; k--) begin
      text = {text, $sformatf("%h", line[8*k +: 8])};
    end
    return text;
  endfunction

  function automatic void report_line(input int line, input logic [511:0] want, input logic [511:0] seen,
                                      input string what);
    for (int k = 0; k < 64; k += 16) begin
      if (want[8*k +: 128] != seen[8*k +: 128]) begin
        fail($sformatf("%s at %h (line %h, bytes %0d to %0d): expected %s, seen %s", what, 40'(line) << 6 | 40'(k),
                       line, k, k + 15, hex_bytes(want, k, 16), hex_bytes(seen, k, 16)));
        return;
      end
    end
  endfunction

  // Compare every line that the expected image lists
  function automatic void check_memory();
    int checked = 0;
    int wrong = 0;
    for (int i = 0; i < MEMORY_LINES; i++) begin
      if (expected[i] == UNLISTED) begin
        continue;
      end
      checked++;
      if (u_memory.lines[i] != expected[i]) begin
        wrong++;
        if (wrong <= 6) begin
          report_line(i, expected[i], u_memory.lines[i], "memory differs from expect.hex");
        end
      end
    end
    if (wrong > 6) begin
      fail($sformatf("%0d lines differ from expect.hex in all", wrong));
    end
    if (checked == 0) begin
      fail("expect.hex lists no lines");
    end
    $display("%s: %0d of %0d listed lines match expect.hex", test_name, checked - wrong, checked);
  endfunction

  // Run a whole case and check it
  task automatic run_case(input string name, input bit one_at_a_time);
    int first_done;
    load_case(name);
    program_table();
    first_done = u_scoreboard.done_count;
    send_descriptors(0, descriptor_count, one_at_a_time);
    wait_done(first_done + descriptor_count);
    wait_axi_idle();
    expect_failed_writes();
    check_memory();
    $display("%s: case %s finished at cycle %0d", test_name, name, cycle);
  endtask

  // Check ERROR, DONE_COUNT against every completion since reset, and an idle STATUS. Errors
  // that the memory returned since the last clear are expected too.
  task automatic check_registers(input logic [31:0] errors);
    settle();
    if (u_memory.read_errors_sent != read_errors_cleared) begin
      errors |= ERROR_READ;
    end
    if (u_memory.write_errors_sent != write_errors_cleared) begin
      errors |= ERROR_WRITE;
    end
    read_expect(ERRORS, errors, 32'h7);
    read_expect(DONE_COUNT, u_scoreboard.done_count, 32'hffff_ffff);
    read_expect(STATUS, 32'h0, 32'h3);
  endtask

  task automatic clear_errors();
    write_expect(ERRORS, 32'h7, OKAY);
    read_expect(ERRORS, 32'h0, 32'h7);
    read_errors_cleared = u_memory.read_errors_sent;
    write_errors_cleared = u_memory.write_errors_sent;
  endtask

  // Tests

  task automatic test_basic();
    logic [31:0] data;
    int outcome;
    read_expect(ID, ID_VALUE, 32'hffff_ffff);
    read_expect(LANE_COUNT, LANES, 32'hffff_ffff);
    read_expect(CTRL, 32'h0, 32'h1);
    read_expect(ERRORS, 32'h0, 32'h7);
    read_expect(DONE_COUNT, 32'h0, 32'hffff_ffff);
    read_expect(STATUS, 32'h0, 32'h3);

    // Check unlisted addresses and other sizes
    write_expect(12'h018, 32'hffff_ffff, OKAY);
    read_expect(12'h018, 32'h0, 32'hffff_ffff);
    read_expect(12'h0fc, 32'h0, 32'hffff_ffff);
    sized_expect(0, ID, 3'd1);
    sized_expect(1, CTRL, 3'd0);
    read_expect(CTRL, 32'h0, 32'h1);
    sized_expect(1, TABLE, 3'd1);
    read_expect(TABLE, 32'h0, 32'hffff_ffff);

    run_case("basic", 0);
    check_registers(32'h0);
  endtask

  // Fill the expected image from a file
  task automatic load_expected(input string path, input logic [511:0] fill);
    for (int i = 0; i < MEMORY_LINES; i++) begin
      expected[i] = fill;
    end
    $readmemh(path, expected);
  endtask

  // Expect the old contents wherever a write failed: every line of a tile whose metadata
  // write failed, its entry, and every payload line whose write failed
  task automatic expect_failed_writes();
    logic [511:0] old_lines [int];
    int lines [$];
    int index;
    int offset;
    foreach (u_scoreboard.failed_tiles[t]) begin
      $display("%s: tile at %h lost its metadata write", test_name, u_scoreboard.failed_tiles[t]);
      for (int line = 0; line < 64; line++) begin
        lines.push_back(int'(u_scoreboard.failed_tiles[t][23:6]) + line);
      end
    end
    foreach (u_scoreboard.failed_lines[l]) begin
      $display("%s: payload line at %h lost its write", test_name, u_scoreboard.failed_lines[l]);
      lines.push_back(int'(u_scoreboard.failed_lines[l][23:6]));
    end
    if (lines.size() + u_scoreboard.failed_entries.size() == 0) begin
      return;
    end

    // Take the old lines from the case's initial image
    load_expected({case_folder, "/memory.hex"}, '0);
    foreach (lines[n]) begin
      old_lines[lines[n]] = expected[lines[n]];
    end
    foreach (u_scoreboard.failed_entries[e]) begin
      index = int'(u_scoreboard.failed_entries[e][23:6]);
      old_lines[index] = expected[index];
    end

    load_expected({case_folder, "/expect.hex"}, UNLISTED);
    foreach (lines[n]) begin
      expected[lines[n]] = old_lines[lines[n]];
    end
    foreach (u_scoreboard.failed_entries[e]) begin
      index = int'(u_scoreboard.failed_entries[e][23:6]);
      offset = int'(u_scoreboard.failed_entries[e][5:0]);
      if (expected[index] == UNLISTED) begin
        expected[index] = u_memory.lines[index];
      end
      expected[index][8*offset +: 32] = old_lines[index][8*offset +: 32];
    end
  endtask

  task automatic test_errors();
    int first_done;
    logic [39:0] entry;

    load_case("basic");
    program_table();

    // Fail the fifth read, and the first metadata write of each descriptor
    u_memory.read_error_beat = 4;
    first_done = u_scoreboard.done_count;
    fork
      send_descriptors(0, descriptor_count, 0);
      for (int n = 0; n < 2; n++) begin
        wait_done(first_done + n);
        entry = u_scoreboard.entry_address(descriptor_words[n], 0, 0);
        u_memory.write_error_line = longint'(entry[23:6]);
        u_memory.write_error_armed = 1;
        $display("%s: metadata line %h armed to fail at cycle %0d", test_name, entry & ~40'h3f, cycle);
      end
    join
    wait_done(first_done + descriptor_count);
    wait_axi_idle();
    if (u_memory.read_errors_sent != 1) begin
      fail($sformatf("%0d read errors were returned, expected 1", u_memory.read_errors_sent));
    end
    if (u_memory.write_errors_sent != 2 || u_scoreboard.failed_tiles.size() < 2) begin
      fail($sformatf("%0d metadata write errors were returned for %0d tiles, expected one write for each descriptor",
                     u_memory.write_errors_sent, u_scoreboard.failed_tiles.size()));
    end

    // Tiles of the failed beat keep their old payload and entries
    expect_failed_writes();
    check_memory();
    check_registers(ERROR_READ | ERROR_WRITE);
    clear_errors();
  endtask

  // Keep traffic going until some write beats have been taken
  task automatic wait_traffic(input int beats);
    longint first = u_memory.writes_committed;
    while (u_memory.writes_committed < first + beats) begin
      @(posedge clk);
    end
  endtask

  // Register events against the ports

  // Position of a clk edge after the last rising hclk edge, in ns
  function automatic real hclk_offset(input realtime at);
    real since = at - (HCLK_PHASE + HCLK_PERIOD / 2.0);
    return since - HCLK_PERIOD * $floor(since / HCLK_PERIOD);
  endfunction

  // Events of one kind in the window (from, upto]
  function automatic int events_in(input realtime times [$], input realtime from, input realtime upto);
    int count = 0;
    foreach (times[n]) begin
      if (times[n] > from && times[n] <= upto) begin
        count++;
      end
    end
    return count;
  endfunction

  // Write DONE_COUNT, clear ERROR, and note the port counts at that point
  task automatic mark_registers(input logic [31:0] count, output port_counts_t base);
    write_expect(DONE_COUNT, count, OKAY);
    write_expect(ERRORS, 32'h7, OKAY);
    base = port;
  endtask

  // Check DONE_COUNT and ERROR against what the ports showed since mark_registers
  task automatic expect_port_events(input string what, input logic [31:0] count, input port_counts_t base);
    logic [31:0] data;
    logic [31:0] expected_count;
    logic [2:0]  must;
    logic [2:0]  may;
    int          outcome;

    expected_count = count + 32'(port.done - base.done);
    must = {port.refused != base.refused, port.write_errors != base.write_errors,
            port.read_errors != base.read_errors};
    may = must | {1'b0, port.late_write_errors != base.late_write_errors,
                  port.late_read_errors != base.late_read_errors};
    ahb_read(DONE_COUNT, data, outcome);
    if (outcome != OKAY || data != expected_count) begin
      fail($sformatf("%s: DONE_COUNT reads %h (%s), expected %h, since the port showed %0d completions after %h was written",
                     what, data, outcome_name(outcome), expected_count, port.done - base.done, count));
    end
    ahb_read(ERRORS, data, outcome);
    if (outcome != OKAY || (data[2:0] & must) != must || (data[2:0] & ~may) != 3'b0) begin
      fail($sformatf("%s: ERROR reads %h (%s), expected %h%s, since the port showed %0d refused completions, %0d read and %0d write error responses after the clear",
                     what, data[2:0], outcome_name(outcome), must, may != must ? $sformatf(" or up to %h", may) : "",
                     port.refused - base.refused, port.read_errors - base.read_errors,
                     port.write_errors - base.write_errors));
    end
  endtask

  // Offer a descriptor so that it is taken on a clk edge of the given phase (0 to 8) against
  // hclk, as nine clk cycles span four hclk cycles. The queue must be empty.
  task automatic offer_at_phase(input logic [127:0] data, input int phase);
    int accepted = port.accepted;
    do begin
      @(posedge clk);
    end while (cycle % 9 != longint'(phase));
    #(DRIVE_DELAY);
    quiet = 0;
    desc_valid = 1;
    desc_data = data;
    do begin
      @(posedge clk);
      #(DRIVE_DELAY);
    end while (port.accepted == accepted);
    desc_valid = 0;
  endtask

  // Assert rst_n inside the given cycle after an edge, hold it for some edges and wait until
  // the engine is back and the fabric side has had 20 hclk cycles to take its events
  task automatic engine_reset_after(input realtime edge_time, input int cycles, input int hold);
    #((edge_time + (real'(cycles) + 0.3) * period_ns) - $realtime);
    rst_n = 0;
    repeat (hold - 1) @(posedge clk);
    engine_reset_release();
    wait_engine_ready(0);
    repeat (20) @(posedge hclk);
  endtask

  // Wait for a port count (completions, write responses, read or write errors) to reach a
  // mark, or fail after a while
  localparam int PORT_DONE = 0;
  localparam int PORT_WRITES = 1;
  localparam int PORT_READ_ERRORS = 2;
  localparam int PORT_WRITE_ERRORS = 3;

  function automatic int port_count(input int which);
    case (which)
      PORT_DONE: return port.done;
      PORT_WRITES: return port.writes;
      PORT_READ_ERRORS: return port.read_errors;
      default: return port.write_errors;
    endcase
  endfunction

  task automatic wait_port(input string what, input int which, input int target);
    for (int n = 0; n < 5000 && port_count(which) < target; n++) begin
      @(posedge clk);
      #(DRIVE_DELAY);
    end
    if (port_count(which) < target) begin
      fail($sformatf("%s did not reach the port within 5000 cycles", what));
    end
  endtask

  // Refused descriptors cut by an engine reset. The completion is due 9 cycles after the
  // acceptance, and the engine may still show it up to 8 cycles after rst_n falls, so rst_n
  // falls inside cycles 3 to 10 after the acceptance, at each of the nine phases of clk
  // against hclk, and is held 12 to 20 cycles.
  task automatic refused_under_reset();
    logic [127:0] refused = {16'd1, 16'd0, 64'd0, 15'd0, 3'd0, 3'd1, 3'd0, 8'hc0};
    port_counts_t base;
    int shown_total = 0;

    refused_tags[8'hc0] = 1;
    for (int phase = 0; phase < 9; phase++) begin
      string shown = "";
      real offset = 0.0;
      for (int fall = 3; fall <= 10; fall++) begin
        logic [31:0] count = 32'h0100_0000 * 32'(phase + 1) + 32'h100 * 32'(fall);
        int done_before;
        mark_registers(count, base);
        done_before = port.done;
        offer_at_phase(refused, phase);
        offset = hclk_offset(accept_time);
        engine_reset_after(accept_time, fall, 12 + (phase + fall) % 9);
        if (port.done != done_before) begin
          shown = {shown, $sformatf(" %0d", fall)};
          shown_total++;
        end
        expect_port_events($sformatf("refused descriptor taken %0.3f ns after hclk rose, rst_n low inside cycle %0d after",
                                     offset, fall), count, base);
      end
      $display("%s: refused descriptors taken %0.3f ns after hclk rose: completion shown with rst_n low inside cycles%s after the acceptance",
               test_name, offset, shown == "" ? " (none)" : shown);
    end
    if (shown_total == 0) begin
      fail("no refused descriptor showed its completion in the sweep");
    end
  endtask

  // Write the source and destination entries of the basic case again after an engine reset
  task automatic program_copy_entries();
    wait_status_running();
    for (int word = 0; word < 10; word++) begin
      write_expect(table_address(word), surface_words[word], OKAY);
      u_scoreboard.table_words[word] = surface_words[word];
    end
  endtask

  // A one-tile matched copy of the basic case cut by an engine reset. rst_n falls inside
  // cycles 0 to 7 after the last write response, before the completion that is due 8 cycles
  // after it, or inside cycles 0 to 3 after an error response to the last read or to the first
  // write, at three phases against hclk.
  task automatic copy_under_reset();
    localparam int LAST_WRITE = 0;
    localparam int READ_ERROR = 1;
    localparam int WRITE_ERROR = 2;
    logic [127:0] copy;
    port_counts_t base;
    int reads;
    int writes;
    int gap;
    string kinds [3] = '{"last write response", "read error response", "write error response"};

    copy = descriptor_words[0];
    copy[7:0] = 8'hb0;
    copy[111:96] = 16'd1;

    // Measure the copy without a reset
    program_copy_entries();
    mark_registers(32'h0200_0000, base);
    offer_at_phase(copy, 0);
    wait_port("completion of the one-tile copy", PORT_DONE, base.done + 1);
    reads = port.reads - base.reads;
    writes = port.writes - base.writes;
    gap = int'((done_times[$] - write_time) / period_ns + 0.5);
    $display("%s: one-tile matched copy took %0d reads and %0d writes, completion %0d cycles after the last write response",
             test_name, reads, writes, gap);
    repeat (20) @(posedge hclk);
    expect_port_events("one-tile matched copy", 32'h0200_0000, base);

    for (int kind = 0; kind < 3; kind++) begin
      int last = (kind == LAST_WRITE) ? gap - 1 : 3;
      for (int phase = 0; phase < 9; phase += 3) begin
        string shown = "";
        for (int after = 0; after <= last; after++) begin
          logic [31:0] count = 32'h0300_0000 + 32'h10_0000 * 32'(kind) + 32'h1000 * 32'(phase) + 32'(after);
          realtime edge_time;
          int done_before;
          string what;
          program_copy_entries();
          mark_registers(count, base);
          done_before = port.done;
          if (kind == READ_ERROR) begin
            u_memory.read_error_beat = int'(u_memory.reads_accepted) + reads - 1;
          end else if (kind == WRITE_ERROR) begin
            fail_write(-1, '1);
          end
          offer_at_phase(copy, phase);
          case (kind)
            LAST_WRITE: begin
              wait_port("last write response of the copy", PORT_WRITES, base.writes + writes);
              edge_time = write_time;
            end
            READ_ERROR: begin
              wait_port("read error response", PORT_READ_ERRORS, base.read_errors + 1);
              edge_time = read_error_time;
            end
            default: begin
              wait_port("write error response", PORT_WRITE_ERRORS, base.write_errors + 1);
              edge_time = write_error_time;
            end
          endcase
          what = $sformatf("one-tile copy, rst_n low inside cycle %0d after its %s (%0.3f ns after hclk rose)", after,
                           kinds[kind], hclk_offset(edge_time));
          engine_reset_after(edge_time, after, 12 + (phase + after) % 9);
          u_memory.read_error_beat = -1;
          u_memory.write_error_armed = 0;
          if (port.done != done_before) begin
            shown = {shown, $sformatf(" %0d", after)};
          end
          expect_port_events(what, count, base);
        end
        $display("%s: one-tile copy taken at phase %0d, rst_n low 0 to %0d cycles after its %s: completion shown at%s",
                 test_name, phase, last, kinds[kind], shown == "" ? " none" : shown);
      end
    end
    read_errors_cleared = u_memory.read_errors_sent;
    write_errors_cleared = u_memory.write_errors_sent;
  endtask

  task automatic test_engine_reset();
    logic [31:0] data;
    logic [31:0] done_before;
    int outcome;
    int first_outcome;
    int accepted_at;
    int first_done;
    logic [127:0] probe;

    // Reset in mid-traffic
    load_case("basic");
    program_table();
    write_expect(DONE_COUNT, 32'h100, OKAY);
    fork
      send_descriptors(0, descriptor_count, 0);
    join_none
    wait_traffic(8);
    $display("%s: engine reset asserted in mid-traffic at cycle %0d", test_name, cycle);
    engine_reset_assert();
    disable fork;
    desc_valid = 0;
    repeat (40) @(posedge clk);

    // hclk side during the reset
    ahb_read(STATUS, data, outcome);
    if (outcome != OKAY || data[0] != 1'b1) begin
      fail($sformatf("STATUS read during engine reset gave %h (%s), expected ENGINE_RESET set", data,
                     outcome_name(outcome)));
    end
    ahb_read(DONE_COUNT, done_before, outcome);
    read_expect(ID, ID_VALUE, 32'hffff_ffff);
    ahb_read(TABLE + 12'h10, data, outcome);
    if (outcome != ERROR) begin
      fail($sformatf("surface-table read during engine reset ended %s, expected ERROR", outcome_name(outcome)));
    end
    write_expect(TABLE + 12'h20, 32'h0012_3000, ERROR);
    repeat (100) @(posedge clk);

    // Offer a descriptor and a table write in the first cycle after the reset
    probe = {16'd1, 16'd1, 16'd0, 16'd0, 16'd0, 16'd0, 15'd0, 3'd0, 3'd1, 3'd0, 8'he0};
    @(posedge clk);
    #(period_ns * 0.2);
    rst_n = 1;
    quiet = 0;
    desc_valid = 1;
    desc_data = probe;
    accepted_at = -1;
    fork
      begin
        for (int n = 0; accepted_at < 0; n++) begin
          @(posedge clk);
          if (desc_ready) begin
            accepted_at = n;
          end
        end
        #(DRIVE_DELAY);
        desc_valid = 0;
      end
      ahb_write(TABLE + 12'he0, 32'h00ab_c000, first_outcome, 1);
    join
    $display("%s: descriptor after the reset taken at edge %0d, table write ended %s", test_name, accepted_at,
             outcome_name(first_outcome));
    wait_status_running();
    if (accepted_at < 2) begin
      fail($sformatf("descriptor taken at edge %0d after the engine reset ended, before the engine left reset",
                     accepted_at));
    end
    ahb_read(TABLE + 12'he0, data, outcome);
    if (outcome != OKAY) begin
      fail($sformatf("surface-table read after the engine reset ended %s", outcome_name(outcome)));
    end else if (data != (first_outcome == OKAY ? 32'h00ab_c000 : 32'h0)) begin
      fail($sformatf("entry 7 reads %h after a write in the first cycle after the reset that ended %s", data,
                     outcome_name(first_outcome)));
    end
    u_scoreboard.table_words[35] = data;
    while (u_scoreboard.active.size() != 0) begin
      @(posedge clk);
    end
    settle();
    read_expect(ERRORS, ERROR_DESC, 32'h7);
    ahb_read(DONE_COUNT, data, outcome);
    if (data != done_before + 1) begin
      fail($sformatf("DONE_COUNT is %h after the reset and one descriptor, expected %h", data, done_before + 1));
    end
    if (done_before < 32'h100) begin
      fail($sformatf("DONE_COUNT read %h during the reset, below the %h written before it", done_before, 32'h100));
    end
    clear_errors();

    // Run the case again from a fresh table
    run_case("basic", 0);

    // Reset while lanes of the mismatched copy stall on wready
    load_case("basic");
    program_table();
    first_done = u_scoreboard.done_count;
    fork
      send_descriptors(0, descriptor_count, 0);
    join_none
    wait_done(first_done + 1);
    u_memory.w_stall = 100;
    while (!axi_wvalid) begin
      @(posedge clk);
    end
    repeat (300) @(posedge clk);
    $display("%s: engine reset asserted with writes stalled on wready at cycle %0d", test_name, cycle);
    engine_reset_assert();
    disable fork;
    desc_valid = 0;
    repeat (20) @(posedge clk);
    u_memory.w_stall = 0;
    engine_reset_release();
    wait_engine_ready();
    repeat (300) @(posedge clk);
    wait_status_running();
    run_case("basic", 0);

    // Completions and errors shown in the first cycles of an engine reset
    refused_under_reset();
    copy_under_reset();
  endtask

  task automatic test_fabric_reset();
    logic [31:0] data;
    int outcome;
    int first_done;
    int done_at_reset;
    int done_at_write;
    int done_after;
    localparam logic [31:0] COUNT_START = 32'h1000_0000;

    // Registers after the power-up resets, which start the event path from unknown values
    read_expect(ERRORS, 32'h0, 32'h7);
    read_expect(DONE_COUNT, 32'h0, 32'hffff_ffff);

    load_case("mixed");
    program_table();
    first_done = u_scoreboard.done_count;
    fork
      send_descriptors(0, descriptor_count, 0);
      begin
        wait_done(first_done + 1);
        wait_traffic(16);
        $display("%s: fabric reset asserted in mid-traffic at cycle %0d", test_name, cycle);
        fabric_reset_assert();
        done_at_reset = u_scoreboard.done_count;
        repeat (4) @(posedge hclk);
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
          fail($sformatf("hreadyout %b hresp %b during fabric reset", ahb_hreadyout, ahb_hresp));
        end

        // Write in the first cycle after the release
        fabric_reset_release();
        done_at_write = u_scoreboard.done_count;
        ahb_write(DONE_COUNT, COUNT_START, outcome, 1);
        if (outcome != OKAY || u_ahb.address_waits != 0) begin
          fail($sformatf("write in the first cycle after the fabric reset ended %s after %0d address waits",
                         outcome_name(outcome), u_ahb.address_waits));
        end
        ahb_read(DONE_COUNT, data, outcome);
        done_after = u_scoreboard.done_count;
        if (outcome != OKAY || data < COUNT_START || data > COUNT_START + 32'(done_after - done_at_reset)) begin
          fail($sformatf("DONE_COUNT reads %h (%s) after the first write, expected %h plus at most %0d", data,
                         outcome_name(outcome), COUNT_START, done_after - done_at_reset));
        end
        read_expect(ERRORS, 32'h0, 32'h7);
        read_expect(CTRL, 32'h0, 32'h1);
      end
    join
    wait_done(first_done + descriptor_count);
    wait_axi_idle();
    check_memory();
    settle();
    ahb_read(DONE_COUNT, data, outcome);
    done_after = u_scoreboard.done_count;
    if (data < COUNT_START + 32'(done_after - done_at_write) || data > COUNT_START + 32'(done_after - done_at_reset)) begin
      fail($sformatf("DONE_COUNT is %h at the end, expected %h plus %0d to %0d", data, COUNT_START,
                     done_after - done_at_write, done_after - done_at_reset));
    end
    read_expect(ERRORS, 32'h0, 32'h7);

    errors_under_fabric_reset();
  endtask

  // Errors and completions while hresetn is low. A mismatched copy of the mixed case, from
  // compressed LINEAR entry 0 to uncompressed QUAD entry 3 at o = 8, has one read in nine
  // failing, and two refused descriptors follow it. hresetn falls 50 cycles after the copy is
  // offered and rises once all three have completed. ERROR must then hold what the ports
  // showed during the reset, and DONE_COUNT none of those completions.
  task automatic errors_under_fabric_reset();
    // Time from an event at a port to the hclk registers, with room to spare
    localparam realtime MARGIN = 12.0;
    logic [127:0] copy = {16'd2, 16'd6, 64'd0, 15'd0, 3'd2, 3'd3, 3'd0, 8'hb1};
    logic [127:0] refused = {16'd1, 16'd0, 64'd0, 15'd0, 3'd0, 3'd3, 3'd0, 8'hc1};
    port_counts_t base;
    realtime fall;
    realtime rise;
    realtime now;
    logic [31:0] data;
    logic [2:0] must;
    logic [2:0] may;
    int outcome;
    int done_least;
    int done_most;

    refused_tags[8'hc1] = 1;
    base = port;
    u_memory.read_error_period = 9;
    fork
      begin
        send_descriptor(copy);
        send_descriptor(refused);
        send_descriptor(refused);
      end
      begin
        wait (desc_valid);
        repeat (50) @(posedge clk);
        fabric_reset_assert();
        fall = $realtime;
        $display("%s: fabric reset asserted 50 cycles after the copy was offered, at cycle %0d", test_name, cycle);
      end
    join
    for (int n = 0; n < 4000 && port.done < base.done + 3; n++) begin
      @(posedge hclk);
    end
    if (port.done < base.done + 3) begin
      fail("the copy and the two refused descriptors did not complete within 4000 hclk cycles of the fabric reset");
    end
    repeat (20) @(posedge hclk);
    fabric_reset_release();
    rise = $realtime;
    u_memory.read_error_period = 0;
    $display("%s: fabric reset released after %0d hclk cycles, with %0d read error responses and %0d refused completions shown while it was low",
             test_name, int'((rise - fall) / HCLK_PERIOD + 0.5), events_in(read_error_times, fall, rise),
             events_in(refused_times, fall, rise));
    repeat (30) @(posedge hclk);

    // Expect every event from a little after the fall, and allow those from a little before
    now = $realtime;
    must = {events_in(refused_times, fall + MARGIN, now) != 0, events_in(write_error_times, fall + MARGIN, now) != 0,
            events_in(read_error_times, fall + MARGIN, now) != 0};
    may = {events_in(refused_times, fall - MARGIN, now) != 0, events_in(write_error_times, fall - MARGIN, now) != 0,
           events_in(read_error_times, fall - MARGIN, now) != 0};
    ahb_read(ERRORS, data, outcome);
    $display("%s: ERROR reads %h 30 hclk cycles after the release", test_name, data[2:0]);
    if (outcome != OKAY || (data[2:0] & must) != must || (data[2:0] & ~may) != 3'b0) begin
      fail($sformatf("ERROR reads %h (%s) 30 hclk cycles after a fabric reset, expected %h, since the port showed %0d read error responses and %0d refused completions while hresetn was low",
                     data[2:0], outcome_name(outcome), must, events_in(read_error_times, fall, rise),
                     events_in(refused_times, fall, rise)));
    end
    if (must != 3'h5) begin
      fail($sformatf("the fabric reset held %h of the ERROR events, expected READ and DESC (5)", must));
    end

    // Count only the completions after the release
    done_least = events_in(done_times, rise, now - MARGIN);
    done_most = events_in(done_times, rise - MARGIN, now);
    ahb_read(DONE_COUNT, data, outcome);
    $display("%s: DONE_COUNT reads %0d, with %0d completions shown while hresetn was low", test_name, data,
             events_in(done_times, fall, rise));
    if (outcome != OKAY || data < 32'(done_least) || data > 32'(done_most)) begin
      fail($sformatf("DONE_COUNT reads %h (%s) after a fabric reset, expected %0d to %0d, as the port showed %0d completions while hresetn was low and %0d after",
                     data, outcome_name(outcome), done_least, done_most, events_in(done_times, fall, rise),
                     events_in(done_times, rise, now)));
    end

    // A fabric reset clears what ERROR held before it
    fabric_reset_assert();
    repeat (4) @(posedge hclk);
    fabric_reset_release();
    ahb_read(ERRORS, data, outcome);
    if (outcome != OKAY || data[2:0] != 3'h0) begin
      fail($sformatf("ERROR reads %h (%s) after a fabric reset with no event, expected 0", data[2:0],
                     outcome_name(outcome)));
    end
    read_expect(DONE_COUNT, 32'h0, 32'hffff_ffff);
    read_errors_cleared = u_memory.read_errors_sent;
    write_errors_cleared = u_memory.write_errors_sent;
  endtask

  // One surface-table access cut by a reset of either side
  task automatic table_access_under_reset(input bit engine, input bit write, input int phase);
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] old;
    int outcome;
    string what;
    logic [11:0] address;
    logic [11:0] other;

    what = $sformatf("%s reset %0d cycles into a table %s", engine ? "engine" : "fabric", phase,
                     write ? "write" : "read");
    address = TABLE + 12'(32 * (phase % 8));
    other = TABLE + 12'(32 * ((phase + 3) % 8)) + 12'h10;
    old = 32'h0000_1000 * 32'(phase + 1) + 32'h0050_0000;
    value = old ^ 32'h00aa_5000;
    write_expect(address, old, OKAY);
    write_expect(other, 32'h0001_0000 + 32'(phase), OKAY);

    fork
      ahb_access(write, address, value, data, outcome);
      begin
        if (engine) begin
          repeat (phase) @(posedge clk);
          engine_reset_assert();
        end else begin
          repeat (phase) @(posedge hclk);
          fabric_reset_assert();
        end
      end
    join

    if (engine) begin
      // Outcomes with the engine side reset
      if (outcome == ABORTED) begin
        fail($sformatf("%s: the access was aborted", what));
      end
      if (!write && outcome == OKAY && data != old) begin
        fail($sformatf("%s: OKAY with data %h, expected %h", what, data, old));
      end
      repeat (12) @(posedge clk);
      ahb_access(write, address, value, data, outcome);
      if (outcome != ERROR) begin
        fail($sformatf("%s: access during the reset ended %s, expected ERROR", what, outcome_name(outcome)));
      end
      engine_reset_release();
      wait_engine_ready();
      wait_status_running();
      read_expect(address, 32'h0, 32'hffff_ffff);
      read_expect(other, 32'h0, 32'hffff_ffff);
    end else begin
      // Outcomes with the fabric side reset, and a read in the first cycle after it
      repeat (3) @(posedge hclk);
      fabric_reset_release();
      ahb_read(other, data, outcome, 1);
      if (outcome != OKAY || data != 32'h0001_0000 + 32'(phase)) begin
        fail($sformatf("%s: read of another entry in the first cycle after the reset gave %h (%s), expected %h", what,
                       data, outcome_name(outcome), 32'h0001_0000 + 32'(phase)));
      end
      ahb_read(address, data, outcome);
      if (outcome != OKAY || (data != old && !(write && data == value))) begin
        fail($sformatf("%s: entry reads %h (%s) afterwards, expected %h%s", what, data, outcome_name(outcome), old,
                       write ? $sformatf(" or %h", value) : ""));
      end
      repeat (20) @(posedge clk);
      read_expect(address, data, 32'hffff_ffff);
    end
    $display("%s: %s checked at cycle %0d", test_name, what, cycle);
  endtask

  task automatic test_table_reset();
    for (int phase = 0; phase < 24; phase += 2) begin
      table_access_under_reset(1, 1, phase);
      table_access_under_reset(1, 0, phase + 1);
    end
    for (int phase = 0; phase < 8; phase++) begin
      table_access_under_reset(0, 1, phase);
      table_access_under_reset(0, 0, phase);
    end

    // The engine still runs a case afterwards
    run_case("basic", 0);
  endtask

  // Entry that descriptor n names as source or destination
  function automatic int named_entry(input int n);
    return int'(descriptor_words[n][10:8]);
  endfunction

  function automatic bit entry_named(input int entry, input int first, input int count);
    for (int n = first; n < first + count; n++) begin
      if (int'(descriptor_words[n][10:8]) == entry || int'(descriptor_words[n][13:11]) == entry) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Offer, while paused, two empty descriptors that name four entries, and write every entry.
  // The second call swaps the pairs, so each entry is named from both places of the queue.
  task automatic check_named_entries(input int first_entry, input bit swap);
    int first_done = u_scoreboard.done_count;
    write_expect(CTRL, 32'h1, OKAY);
    settle();
    for (int n = 0; n < 2; n++) begin
      int pair = swap ? 1 - n : n;
      logic [2:0] source = 3'(first_entry + 2 * pair);
      logic [2:0] destination = 3'(first_entry + 2 * pair + 1);
      send_descriptor({16'd1, 16'd0, 64'd0, 15'd0, 3'd0, destination, source, 8'(8'hd0 + first_entry + n)});
    end
    repeat (20) @(posedge clk);
    for (int entry = 0; entry < 8; entry++) begin
      bit named = entry >= first_entry && entry < first_entry + 4;
      write_expect(table_address(5 * entry + 4), surface_words[5 * entry + 4], named ? ERROR : OKAY);
    end
    if (u_scoreboard.done_count != first_done) begin
      fail($sformatf("%0d descriptors completed while paused", u_scoreboard.done_count - first_done));
    end
    write_expect(CTRL, 32'h0, OKAY);
    wait_done(first_done + 2);
    $display("%s: writes to entries %0d to %0d refused while descriptors named them", test_name, first_entry,
             first_entry + 3);
  endtask

  task automatic test_queue();
    int first_done;
    int accepted;
    int entry;
    int unused;
    longint reads;
    logic [31:0] data;
    int outcome;

    load_case("queue");
    program_table();
    for (int first_entry = 0; first_entry < 8; first_entry += 4) begin
      check_named_entries(first_entry, 0);
      check_named_entries(first_entry, 1);
    end
    write_expect(CTRL, 32'h1, OKAY);
    read_expect(CTRL, 32'h1, 32'h1);
    settle();
    first_done = u_scoreboard.done_count;
    accepted = u_scoreboard.accepted_count;
    reads = u_memory.reads_accepted;
    fork
      send_descriptors(0, descriptor_count, 0);
    join_none

    // Paused: two descriptors wait in the queue and nothing starts
    repeat (400) @(posedge clk);
    if (u_scoreboard.accepted_count - accepted != 2) begin
      fail($sformatf("%0d descriptors accepted while paused, expected 2 for the queue",
                     u_scoreboard.accepted_count - accepted));
    end
    if (u_memory.reads_accepted != reads || u_memory.pending() != 0) begin
      fail($sformatf("%0d reads issued while paused", u_memory.reads_accepted - reads));
    end

    // Writes to a named entry are refused, reads are not
    entry = named_entry(0);
    ahb_write(table_address(5 * entry), surface_words[5 * entry], outcome);
    if (outcome != ERROR) begin
      fail($sformatf("write to entry %0d, named by an accepted descriptor, ended %s, expected ERROR", entry,
                     outcome_name(outcome)));
    end
    read_expect(table_address(5 * entry), surface_words[5 * entry], table_mask(0));
    unused = -1;
    for (int e = 7; e >= 0; e--) begin
      if (!entry_named(e, 0, 2)) begin
        unused = e;
        break;
      end
    end
    if (unused >= 0) begin
      write_expect(table_address(5 * unused + 4), surface_words[5 * unused + 4], OKAY);
    end

    // Resume and finish
    write_expect(CTRL, 32'h0, OKAY);
    wait_done(first_done + descriptor_count);
    wait_axi_idle();
    check_memory();
    write_expect(table_address(5 * entry), surface_words[5 * entry], OKAY);
    check_registers(ERROR_DESC);
    if (u_scoreboard.refused_count == 0) begin
      fail("the queue case has no refused descriptor");
    end
    clear_errors();
  endtask

  task automatic test_workload();
    int seq;
    real bytes_per_cycle;
    real cycles_per_tile;
    longint tiles;
    logic [31:0] data;
    int outcome;

    load_case("workload");
    program_table();
    seq = u_scoreboard.accepted_count;
    fork
      send_descriptors(0, descriptor_count, 1);
      begin
        // Look at STATUS while the first descriptor runs
        wait (u_scoreboard.accepted_count > seq);
        repeat (500) @(posedge clk);
        ahb_read(STATUS, data, outcome);
        if (outcome != OKAY || data[1:0] != 2'b10) begin
          fail($sformatf("STATUS reads %h during a copy, expected BUSY only", data));
        end
      end
    join
    wait_axi_idle();
    check_memory();

    bytes_per_cycle = real'(u_scoreboard.payload_bytes[seq]) / real'(u_scoreboard.done_cycle[seq] - u_scoreboard.accept_cycle[seq]);
    tiles = longint'(descriptor_words[1][111:96]) * longint'(descriptor_words[1][127:112]);
    cycles_per_tile = real'(u_scoreboard.done_cycle[seq + 1] - u_scoreboard.accept_cycle[seq + 1]) / real'(tiles);
    $display("%s: matched descriptor wrote %0d payload bytes in %0d cycles", test_name, u_scoreboard.payload_bytes[seq],
             u_scoreboard.done_cycle[seq] - u_scoreboard.accept_cycle[seq]);
    $display("%s: mismatched descriptor took %0d cycles for %0d tiles", test_name,
             u_scoreboard.done_cycle[seq + 1] - u_scoreboard.accept_cycle[seq + 1], tiles);
    $display("FIGURE matched_bytes_per_cycle %0.2f", bytes_per_cycle);
    $display("FIGURE mismatched_cycles_per_tile %0.2f", cycles_per_tile);
    if (bytes_per_cycle < 60.0) begin
      $display("%s: matched_bytes_per_cycle %0.2f misses its goal of at least 60", test_name, bytes_per_cycle);
    end
    if (cycles_per_tile > 72.0) begin
      $display("%s: mismatched_cycles_per_tile %0.2f misses its goal of at most 72", test_name, cycles_per_tile);
    end
    check_registers(32'h0);
  endtask

  // Protocol cases

  // Line and strobes of the metadata entry, and first payload line, of destination tile (i, k)
  // of descriptor n
  function automatic longint entry_line(input int n, input int i, input int k);
    logic [39:0] entry = u_scoreboard.entry_address(descriptor_words[n], i, k);
    return longint'(entry[23:6]);
  endfunction

  function automatic logic [63:0] entry_strobes(input int n, input int i, input int k);
    logic [39:0] entry = u_scoreboard.entry_address(descriptor_words[n], i, k);
    return 64'hf << entry[5:0];
  endfunction

  function automatic longint tile_line(input int n, input int i, input int k);
    logic [39:0] tile = u_scoreboard.tile_address_of(descriptor_words[n], i, k);
    return longint'(tile[23:6]);
  endfunction

  // Code of block b of destination tile (i, k) of descriptor n, as the expected image has it
  function automatic int expected_code(input int n, input int i, input int k, input int b);
    logic [39:0] entry = u_scoreboard.entry_address(descriptor_words[n], i, k);
    return int'(expected[entry[23:6]][8*entry[5:0] + 2*b +: 2]);
  endfunction

  // Hold the response to the first write to a line (any line for -1) that meets the strobes
  task automatic hold_write(input longint line, input logic [63:0] strobes, input int cycles);
    u_memory.hold_line = line;
    u_memory.hold_mask = strobes;
    u_memory.hold_cycles = cycles;
    u_memory.hold_taken = -1;
    u_memory.hold_released = -1;
    u_memory.hold_armed = 1;
  endtask

  task automatic fail_write(input longint line, input logic [63:0] strobes);
    u_memory.write_error_line = line;
    u_memory.write_error_mask = strobes;
    u_memory.write_error_armed = 1;
  endtask

  // Run descriptor n alone and check that it used what the memory was armed with
  task automatic run_protocol_case(input int n, input string what, input int tiles_failing, input int lines_failing);
    int tiles_before = u_scoreboard.failed_tiles.size();
    int lines_before = u_scoreboard.failed_lines.size();
    send_descriptors(n, 1, 1);
    wait_axi_idle();
    if (u_memory.hold_armed || u_memory.write_error_armed) begin
      fail($sformatf("%s: a held response or error of the memory found no write", what));
    end
    if (u_scoreboard.failed_tiles.size() - tiles_before != tiles_failing
        || u_scoreboard.failed_lines.size() - lines_before != lines_failing) begin
      fail($sformatf("%s: %0d tiles and %0d payload lines failed, expected %0d and %0d", what,
                     u_scoreboard.failed_tiles.size() - tiles_before, u_scoreboard.failed_lines.size() - lines_before,
                     tiles_failing, lines_failing));
    end
    u_memory.hold_armed = 0;
    u_memory.write_error_armed = 0;
    u_memory.write_error_from = -1;
    $display("%s: %s done at cycle %0d", test_name, what, cycle);
    if (u_memory.hold_taken >= 0) begin
      $display("%s: held response to the write at cycle %0d returned at cycle %0d", test_name, u_memory.hold_taken,
               u_memory.hold_released);
    end
    u_memory.hold_taken = -1;
    check_registers(tiles_failing + lines_failing != 0 ? ERROR_WRITE : 32'h0);
    clear_errors();
  endtask

  // One tile of the read order copy, the lane's tile of that copy on its own
  function automatic logic [127:0] single_copy(input int lane, input logic [7:0] tag);
    logic [127:0] single = descriptor_words[6];
    single[7:0] = tag;
    single[47:32] = single[47:32] + 16'(lane % int'(descriptor_words[6][111:96]));
    single[79:64] = single[79:64] + 16'(lane % int'(descriptor_words[6][111:96]));
    single[111:96] = 16'd1;
    return single;
  endfunction

  task automatic test_protocol();
    int seq;
    int width;
    longint last_line;
    longint next_key;

    load_case("protocol");
    program_table();

    // Slot handover: the first metadata response of an o = 12 row waits, so that later jobs
    // of that lane queue behind a slot B that is still full
    hold_write(entry_line(0, 0, 0), entry_strobes(0, 0, 0), 500);
    run_protocol_case(0, "slot handover", 0, 0);

    // Metadata error on ring: job LANES + 3 is the second tile of its lane, and its successor's
    // lane waits for the held response of job 4, so the failing job still has foreign half-sectors
    // to send when its error arrives. Job j writes destination tile j - 1.
    hold_write(entry_line(1, 3, 0), entry_strobes(1, 3, 0), 500);
    fail_write(entry_line(1, LANES + 2, 0), entry_strobes(1, LANES + 2, 0));
    run_protocol_case(1, "metadata error on ring", 1, 0);

    // Shared metadata beat: every metadata write of a matched copy in runs of 3 tiles fails
    width = int'(descriptor_words[2][111:96]);
    u_memory.write_error_from = entry_line(2, 0, 0);
    run_protocol_case(2, "shared metadata beat", width, 0);

    // Response order: the last payload beat of the first tile is held and fails, while the
    // metadata beat of the next tile of the same lane, LANES jobs later, goes out behind it
    width = int'(descriptor_words[3][111:96]);
    last_line = tile_line(3, 0, 0) + 60 + longint'(expected_code(3, 0, 0, 15));
    hold_write(last_line, '1, 600);
    fail_write(last_line, '1);
    seq = u_scoreboard.accepted_count;
    run_protocol_case(3, "response order", 0, 1);
    next_key = u_scoreboard.tile_key(descriptor_words[3], seq, LANES % width, LANES / width);
    if (!u_scoreboard.meta_sent.exists(next_key) || u_scoreboard.meta_sent[next_key] >= u_memory.hold_released) begin
      fail("response order: the next tile's metadata beat was not in flight with the held payload beat");
    end

    // Responses held: in a raw copy of LANES + 1 tiles, the response to the last beat of the
    // first tile waits while the same lane fills its table with the last tile's beats
    hold_write(tile_line(4, 0, 0) + 63, '1, 700);
    run_protocol_case(4, "responses held", 0, 0);
    $display("%s: up to %0d writes in flight, and up to %0d of one lane", test_name, u_memory.most_writes,
             u_scoreboard.most_lane_flight);

    // Done after responses: the response to the last beat of the last tile waits
    width = int'(descriptor_words[5][111:96]);
    hold_write(tile_line(5, width - 1, 0) + 63, '1, 200);
    seq = u_scoreboard.accepted_count;
    run_protocol_case(5, "done after responses", 0, 0);
    if (u_scoreboard.done_cycle[seq] <= u_memory.hold_released) begin
      fail($sformatf("done after responses: desc_done at cycle %0d, the held response at %0d",
                     u_scoreboard.done_cycle[seq], u_memory.hold_released));
    end

    // Read order: with reads stalled, every lane fetches its raw source tile at once
    u_memory.ar_stall = setting("ar_stall", 70);
    u_memory.ar_length = setting("ar_length", 3);
    u_scoreboard.order_check = 1;
    run_protocol_case(6, "read order", 0, 0);
    u_scoreboard.order_check = 0;
    u_memory.ar_stall = 0;
    u_memory.ar_length = 1;
    $display("%s: at most %0d reads of other lanes came between two reads of one lane", test_name,
             u_scoreboard.most_read_gap);

    // Read table: one raw source tile of the read order copy again, once on every lane, with the
    // data of its first read held. A lane keeps 32 reads outstanding (Kuusamo-CE lane, the read
    // requester's table), so exactly 32 are taken before that data returns. Each copy writes
    // what the read order copy wrote, and on its own the lane issues a read every third cycle.
    for (int lane = 0; lane < LANES; lane++) begin
      descriptor_words[descriptor_count] = single_copy(lane, 8'(8'hf0 + lane));
      u_memory.read_hold_cycles = 300;
      u_memory.read_hold_count = -1;
      u_memory.read_hold_armed = 1;
      run_protocol_case(descriptor_count, $sformatf("read table %0d", lane), 0, 0);
      if (u_memory.read_hold_armed || u_memory.read_hold_count != 32) begin
        fail($sformatf("read table %0d: %0d reads taken while the first one's data was held, expected 32", lane,
                       u_memory.read_hold_count));
      end
      u_memory.read_hold_armed = 0;
    end
    descriptor_words[descriptor_count] = '1;
    $display("%s: reads of one lane at least %0d cycles apart while the AR port kept no backlog", test_name,
             u_scoreboard.closest_lane_reads);

    // Held metadata response: the same tiles once more on every lane, with the response to the
    // metadata beat held, so that the second pass fills the packer's three entries before the
    // OKAY. Nothing else writes and awready never stalls, so the held beats must then reach the
    // port in consecutive cycles (Kuusamo-CE lane, Mismatched tiles).
    for (int lane = 0; lane < LANES; lane++) begin
      logic [127:0] single = single_copy(lane, 8'(8'he0 + lane));
      longint id;
      longint offered [$];
      descriptor_words[descriptor_count] = single;
      seq = u_scoreboard.accepted_count;
      hold_write(entry_line(descriptor_count, 0, 0), entry_strobes(descriptor_count, 0, 0), 200);
      run_protocol_case(descriptor_count, $sformatf("held metadata %0d", lane), 0, 0);
      id = u_scoreboard.tile_key(single, seq, 0, 0);
      offered = u_scoreboard.payload_offered[id];
      if (!u_scoreboard.meta_ok.exists(id) || offered.size() < 3) begin
        fail($sformatf("held metadata %0d: no OKAY or fewer than 3 payload beats seen for the tile", lane));
      end else begin
        $display("%s: held metadata %0d: payload addresses offered %0d, %0d and %0d cycles after the OKAY", test_name,
                 lane, offered[0] - u_scoreboard.meta_ok[id], offered[1] - u_scoreboard.meta_ok[id],
                 offered[2] - u_scoreboard.meta_ok[id]);
        if (offered[1] != offered[0] + 1 || offered[2] != offered[1] + 1) begin
          fail($sformatf("held metadata %0d: the three held payload beats were offered at cycles %0d, %0d and %0d, not in consecutive cycles",
                         lane, offered[0], offered[1], offered[2]));
        end
      end
    end
    descriptor_words[descriptor_count] = '1;

    expect_failed_writes();
    check_memory();
  endtask

  // Run

  // Cycles a run may take, about three times what it needs
  function automatic longint watchdog_limit(input string name);
    case (name)
      "offsets", "burst": return 100000;
      "protocol": return 60000;
      "workload": return 80000;
      "matched_edges": return 60000;
      "stress": return 50000;
      "engine_reset": return 120000;
      "fabric_reset": return 40000;
      "table_reset": return 30000;
      default: return 20000;
    endcase
  endfunction

  // Take a stall setting from the plusargs, else the test's own
  function automatic int setting(input string name, input int value);
    int given;
    if ($value$plusargs({name, "=%d"}, given)) begin
      return given;
    end
    return value;
  endfunction

  // Set the memory's stalls, each a percentage and a longest length in cycles, and burst return
  task automatic configure_memory(input int ar, input int r, input int aw, input int w, input int b, input int burst,
                                  input int b_length = 1);
    u_memory.ar_stall = setting("ar_stall", ar);
    u_memory.r_gap = setting("r_gap", r);
    u_memory.aw_stall = setting("aw_stall", aw);
    u_memory.w_stall = setting("w_stall", w);
    u_memory.b_gap = setting("b_gap", b);
    u_memory.ar_length = setting("ar_length", 1);
    u_memory.r_length = setting("r_length", 1);
    u_memory.aw_length = setting("aw_length", 1);
    u_memory.w_length = setting("w_length", 1);
    u_memory.b_length = setting("b_length", b_length);
    u_memory.burst_mode = setting("burst", burst) != 0;
    $display("%s: memory stalls ar %0d%% r %0d%% aw %0d%% w %0d%% b %0d%% up to %0d cycles, burst return %0d", test_name,
             u_memory.ar_stall, u_memory.r_gap, u_memory.aw_stall, u_memory.w_stall, u_memory.b_gap,
             u_memory.b_length, u_memory.burst_mode);
  endtask

  task automatic finish_run();
    repeat (10) @(posedge clk);
    $display("%s: %0d descriptors done, %0d reads and %0d writes checked, at most %0d reads and %0d writes in flight",
             test_name, u_scoreboard.done_count, u_scoreboard.read_count, u_scoreboard.write_count, u_memory.most_reads,
             u_memory.most_writes);
    if (all_failures() == 0) begin
      $display("%s: finished at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d failures", test_name, all_failures());
    end
    $finish;
  endtask

  // The design's assertions hold only once a reset has acted, like its outputs
  initial begin
    $assertoff;
    cycle = 0;
    failures = 0;
    reset_acted = 0;
    quiet = 1;
    gap_max = 3;
    reset_cycles = 0;
    read_errors_cleared = 0;
    write_errors_cleared = 0;
    test_controls_raised = 0;
    port = '{default: 0};
    refused_tags = '0;
    rst_n = 0;
    hresetn = 0;
    desc_valid = 0;
    desc_data = '0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "basic";
    end
    if (!$value$plusargs("cases=%s", case_root)) begin
      case_root = "tests/cases";
    end
    watchdog_cycles = watchdog_limit(test_name);
    u_scoreboard.label = test_name;
    u_memory.label = test_name;
    $display("%s: clk period %0.5f ns, hclk period %0.1f ns, watchdog at %0d cycles", test_name, period_ns,
             HCLK_PERIOD, watchdog_cycles);

    // Reset both sides together
    repeat (setting("power_up_cycles", 16)) @(posedge clk);
    fabric_reset_release();
    engine_reset_release();
    wait_engine_ready();
    wait_status_running();

    case (test_name)
      "basic": begin
        configure_memory(0, 0, 0, 0, 0, 0);
        test_basic();
      end
      "offsets": begin
        configure_memory(20, 20, 20, 20, 20, 0);
        run_case("offsets", 0);
        check_registers(32'h0);
      end
      "matched_edges": begin
        configure_memory(0, 10, 0, 10, 0, 0);
        run_case("matched_edges", 0);
        check_registers(32'h0);
      end
      "burst": begin
        configure_memory(0, 0, 0, 0, 0, 1);
        run_case("burst", 0);
        check_registers(32'h0);
        run_case("long_run", 0);
        check_registers(32'h0);
      end
      "stress": begin
        // Pause write responses for up to 60 cycles, so writes pile up behind them
        configure_memory(0, 0, 30, 30, 4, 0, 60);
        run_case("mixed", 0);
        check_registers(32'h0);
      end
      "errors": begin
        configure_memory(0, 0, 0, 0, 0, 0);
        test_errors();
      end
      "engine_reset": begin
        configure_memory(0, 0, 0, 0, 0, 0);
        test_engine_reset();
      end
      "fabric_reset": begin
        configure_memory(10, 10, 10, 10, 10, 0);
        test_fabric_reset();
      end
      "table_reset": begin
        configure_memory(0, 0, 0, 0, 0, 0);
        test_table_reset();
      end
      "queue": begin
        configure_memory(10, 10, 10, 10, 10, 0);
        test_queue();
      end
      "workload": begin
        configure_memory(0, 0, 0, 0, 0, 0);
        test_workload();
      end
      "protocol": begin
        configure_memory(0, 0, 0, 0, 0, 0);
        test_protocol();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
