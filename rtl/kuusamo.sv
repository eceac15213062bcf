// Kuusamo-CE top level

module kuusamo #(
  parameter int LANES = 6
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               hclk,
  input  logic               hresetn,
  input  logic               desc_valid,
  output logic               desc_ready,
  input  logic [127:0]       desc_data,
  output logic               desc_done,
  output logic [7:0]         desc_done_tag,
  output logic [39:0]        axi_araddr,
  output logic               axi_arvalid,
  input  logic               axi_arready,
  input  logic [511:0]       axi_rdata,
  input  logic [1:0]         axi_rresp,
  input  logic               axi_rvalid,
  output logic               axi_rready,
  output logic [39:0]        axi_awaddr,
  output logic               axi_awvalid,
  input  logic               axi_awready,
  output logic [511:0]       axi_wdata,
  output logic [63:0]        axi_wstrb,
  output logic               axi_wvalid,
  input  logic               axi_wready,
  input  logic [1:0]         axi_bresp,
  input  logic               axi_bvalid,
  output logic               axi_bready,
  input  logic               ahb_hsel,
  input  logic [11:0]        ahb_haddr,
  input  logic [1:0]         ahb_htrans,
  input  logic               ahb_hwrite,
  input  logic [2:0]         ahb_hsize,
  input  logic [31:0]        ahb_hwdata,
  input  logic               ahb_hready,
  output logic [31:0]        ahb_hrdata,
  output logic               ahb_hreadyout,
  output logic               ahb_hresp,
  input  logic               scan_en,
  input  logic               test_mode,
  input  logic [4*LANES+4:0] scan_in,
  output logic [4*LANES+4:0] scan_out
);

  // Size the skid FIFO for one grant a cycle. A beat reaches its slot
  // LANES/2 + 3 cycles after the grant register, two of them in the lane,
  // and the arbiter, which reserves the slot a cycle before the grant
  // register, sees it free a cycle after the beat leaves.
  localparam int SKID_DEPTH = LANES / 2 + 5;
  localparam int FINISHED_BITS = $clog2(LANES + 1);

  localparam int UNITS = 9;

  // Engine reset, one leaf of the tree a lane and a unit
  logic [LANES-1:0] lane_rst_n;
  logic [UNITS-1:0] unit_rst_n;

  // Descriptor path
  logic         table_claim;
  logic         head_valid;
  logic [127:0] head;
  logic         head_pop;
  logic [7:0]   named;
  logic [2:0]   source_index;
  logic [2:0]   destination_index;
  logic [79:0]  source_surface;
  logic [79:0]  destination_surface;
  logic [LANES-1:0][152:0] job_data;
  logic [LANES-1:0] job_valid;
  logic [FINISHED_BITS-1:0] jobs_finished;
  logic         refused_event;

  // Register handshake
  logic         pause;
  logic         table_request;
  logic [5:0]   table_address;
  logic         table_write;
  logic [31:0]  table_data;
  logic         table_acknowledge;
  logic [31:0]  table_response;
  logic         table_error;
  logic         engine_reset_seen;
  logic         engine_busy_seen;
  logic [3:0][3:0] event_delta;
  logic         any_busy;
  logic         read_error;
  logic         write_error;

  // Read and write paths
  logic [LANES-1:0] rreq_ready;
  logic [LANES-1:0] beat_lane;
  logic [LANES-1:0] rret_valid;
  logic [LANES-1:0][511:0] rret_data;
  logic [LANES-1:0] rret_error;
  logic [LANES-1:0] grant;
  logic             grant_meta;
  logic [LANES-1:0] wreq_grant;
  logic [LANES-1:0] wreq_grant_meta;
  logic             address_pop;
  logic             data_pop;
  logic [LANES-1:0] wrsp_valid;
  logic             wrsp_error;

  // Lane outputs
  wire [LANES-1:0]        job_ready;
  wire [LANES-1:0]        rreq_valid;
  wire [LANES-1:0][33:0]  rreq_addr;
  wire [LANES-1:0]        wreq_request_meta;
  wire [LANES-1:0]        wreq_request_data;
  wire [LANES-1:0]        wreq_valid;
  wire [LANES-1:0][33:0]  wreq_addr;
  wire [LANES-1:0][511:0] wreq_data;
  wire [LANES-1:0][63:0]  wreq_strobe;
  wire [LANES-1:0]        ring_valid;
  wire [LANES-1:0]        ring_token;
  wire [LANES-1:0][127:0] ring_data;
  wire [LANES-1:0]        ring_credit;
  wire [LANES-1:0]        sts_busy;
  wire [LANES-1:0]        sts_job_done;
  wire [LANES-1:0]        sts_read_error;
  wire [LANES-1:0]        sts_write_error;
  wire [LANES-1:0][3:0]   lane_scan_out;
  logic [4*LANES-1:0]     scan_retime_in;
  logic [4*LANES-1:0]     scan_retime_out;

  kuusamo_reset #(
    .LANES (LANES),
    .UNITS (UNITS)
  ) u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .lane_rst_n (lane_rst_n),
    .unit_rst_n (unit_rst_n)
  );

  kuusamo_desc_queue u_desc_queue (
    .clk        (clk),
    .rst_n      (unit_rst_n[0]),
    .scan_en    (scan_en),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .hold       (table_claim),
    .head_valid (head_valid),
    .head       (head),
    .pop        (head_pop),
    .named      (named)
  );

  kuusamo_splitter #(
    .LANES (LANES)
  ) u_splitter (
    .clk                 (clk),
    .rst_n               (unit_rst_n[1]),
    .scan_en             (scan_en),
    .pause               (pause),
    .head_valid          (head_valid),
    .head                (head),
    .head_pop            (head_pop),
    .source_index        (source_index),
    .destination_index   (destination_index),
    .source_surface      (source_surface),
    .destination_surface (destination_surface),
    .job_valid           (job_valid),
    .job_data            (job_data),
    .job_ready           (job_ready),
    .jobs_finished       (jobs_finished),
    .desc_done           (desc_done),
    .desc_done_tag       (desc_done_tag),
    .refused_event       (refused_event)
  );

  kuusamo_table u_table (
    .clk                 (clk),
    .rst_n               (unit_rst_n[2]),
    .scan_en             (scan_en),
    .request             (table_request),
    .request_address     (table_address),
    .request_write       (table_write),
    .request_data        (table_data),
    .acknowledge         (table_acknowledge),
    .response_data       (table_response),
    .response_error      (table_error),
    .named               (named),
    .claim               (table_claim),
    .source_index        (source_index),
    .destination_index   (destination_index),
    .source_surface      (source_surface),
    .destination_surface (destination_surface)
  );

  kuusamo_ahb_regs #(
    .LANES (LANES)
  ) u_ahb_regs (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .engine_reset    (engine_reset_seen),
    .engine_busy     (engine_busy_seen),
    .error_event     ({event_delta[2] != '0, event_delta[1] != '0, event_delta[0] != '0}),
    .done_delta      (event_delta[3]),
    .pause           (pause),
    .request         (table_request),
    .request_address (table_address),
    .request_write   (table_write),
    .request_data    (table_data),
    .acknowledge     (table_acknowledge),
    .response_data   (table_response),
    .response_error  (table_error)
  );

  kuusamo_status_collect #(
    .LANES (LANES)
  ) u_status (
    .clk             (clk),
    .rst_n           (unit_rst_n[3]),
    .sts_busy        (sts_busy),
    .sts_job_done    (sts_job_done),
    .sts_read_error  (sts_read_error),
    .sts_write_error (sts_write_error),
    .any_busy        (any_busy),
    .jobs_finished   (jobs_finished),
    .read_error      (read_error),
    .write_error     (write_error)
  );

  kuusamo_event_sync u_event_sync (
    .clk          (clk),
    .rst_n        (unit_rst_n[4]),
    .event_pulse  ({desc_done, refused_event, write_error, read_error}),
    .busy         (head_valid || any_busy),
    .hclk         (hclk),
    .engine_reset (engine_reset_seen),
    .engine_busy  (engine_busy_seen),
    .event_delta  (event_delta)
  );

  kuusamo_read_arbiter #(
    .LANES (LANES)
  ) u_read_arbiter (
    .clk         (clk),
    .rst_n       (unit_rst_n[5]),
    .scan_en     (scan_en),
    .rreq_valid  (rreq_valid),
    .rreq_addr   (rreq_addr),
    .rreq_ready  (rreq_ready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .beat_lane   (beat_lane)
  );

  kuusamo_read_return #(
    .LANES (LANES)
  ) u_read_return (
    .clk        (clk),
    .rst_n      (unit_rst_n[6]),
    .scan_en    (scan_en),
    .axi_rdata  (axi_rdata),
    .axi_rresp  (axi_rresp),
    .beat_lane  (beat_lane),
    .rret_valid (rret_valid),
    .rret_data  (rret_data),
    .rret_error (rret_error)
  );

  kuusamo_write_arbiter #(
    .LANES      (LANES),
    .SKID_DEPTH (SKID_DEPTH)
  ) u_write_arbiter (
    .clk               (clk),
    .rst_n             (unit_rst_n[7]),
    .wreq_request_meta (wreq_request_meta),
    .wreq_request_data (wreq_request_data),
    .grant             (grant),
    .grant_meta        (grant_meta),
    .address_pop       (address_pop),
    .data_pop          (data_pop),
    .axi_bvalid        (axi_bvalid),
    .axi_bresp         (axi_bresp),
    .axi_bready        (axi_bready),
    .wrsp_valid        (wrsp_valid),
    .wrsp_error        (wrsp_error)
  );

  kuusamo_write_bus #(
    .LANES      (LANES),
    .SKID_DEPTH (SKID_DEPTH)
  ) u_write_bus (
    .clk             (clk),
    .rst_n           (unit_rst_n[8]),
    .scan_en         (scan_en),
    .grant           (grant),
    .grant_meta      (grant_meta),
    .wreq_grant      (wreq_grant),
    .wreq_grant_meta (wreq_grant_meta),
    .wreq_valid      (wreq_valid),
    .wreq_addr       (wreq_addr),
    .wreq_data       (wreq_data),
    .wreq_strobe     (wreq_strobe),
    .axi_awaddr      (axi_awaddr),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .address_pop     (address_pop),
    .data_pop        (data_pop)
  );

  // Lanes, each sending on the ring to the next one
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    localparam int NEXT = (i + 1) % LANES;
    localparam int PREVIOUS = (i + LANES - 1) % LANES;

    kuusamo_lane u_lane (
      .clk               (clk),
      .rst_n             (lane_rst_n[i]),
      .job_valid         (job_valid[i]),
      .job_ready         (job_ready[i]),
      .job_data          (job_data[i]),
      .rreq_valid        (rreq_valid[i]),
      .rreq_ready        (rreq_ready[i]),
      .rreq_addr         (rreq_addr[i]),
      .rret_valid        (rret_valid[i]),
      .rret_data         (rret_data[i]),
      .rret_error        (rret_error[i]),
      .wreq_request_meta (wreq_request_meta[i]),
      .wreq_request_data (wreq_request_data[i]),
      .wreq_grant        (wreq_grant[i]),
      .wreq_grant_meta   (wreq_grant_meta[i]),
      .wreq_valid        (wreq_valid[i]),
      .wreq_addr         (wreq_addr[i]),
      .wreq_data         (wreq_data[i]),
      .wreq_strobe       (wreq_strobe[i]),
      .wrsp_valid        (wrsp_valid[i]),
      .wrsp_error        (wrsp_error),
      .ring_out_valid    (ring_valid[i]),
      .ring_out_token    (ring_token[i]),
      .ring_out_data     (ring_data[i]),
      .ring_out_credit   (ring_credit[NEXT]),
      .ring_in_valid     (ring_valid[PREVIOUS]),
      .ring_in_token     (ring_token[PREVIOUS]),
      .ring_in_data      (ring_data[PREVIOUS]),
      .ring_in_credit    (ring_credit[i]),
      .sts_busy          (sts_busy[i]),
      .sts_job_done      (sts_job_done[i]),
      .sts_read_error    (sts_read_error[i]),
      .sts_write_error   (sts_write_error[i]),
      .scan_en           (scan_en),
      .test_mode         (test_mode),
      .scan_in           (scan_retime_in[4*i+3:4*i]),
      .scan_out          (lane_scan_out[i])
    );
  end

  // Retime the lane chains in the west strip. Each half of the way between
  // the scan ports and the far lanes then has a whole clk cycle in func mode.
  // The flow keeps these registers out of the top's own chains.
  always_ff @(posedge clk) begin
    scan_retime_in <= scan_in[4*LANES-1:0];
  end

  always_ff @(posedge clk) begin
    scan_retime_out <= lane_scan_out;
  end

  // The top's own five chains are stitched in the flow, so their outputs are
  // tied low here
  assign scan_out = {5'd0, scan_retime_out};

endmodule
