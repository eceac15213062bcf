// Kuusamo-CE lane partition

module kuusamo_lane (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         job_valid,
  output logic         job_ready,
  input  logic [152:0] job_data,

  output logic         rreq_valid,
  input  logic         rreq_ready,
  output logic [33:0]  rreq_addr,
  input  logic         rret_valid,
  input  logic [511:0] rret_data,
  input  logic         rret_error,

  output logic         wreq_request_meta,
  output logic         wreq_request_data,
  input  logic         wreq_grant,
  input  logic         wreq_grant_meta,
  output logic         wreq_valid,
  output logic [33:0]  wreq_addr,
  output logic [511:0] wreq_data,
  output logic [63:0]  wreq_strobe,
  input  logic         wrsp_valid,
  input  logic         wrsp_error,

  output logic         ring_out_valid,
  output logic         ring_out_token,
  output logic [127:0] ring_out_data,
  input  logic         ring_out_credit,
  input  logic         ring_in_valid,
  input  logic         ring_in_token,
  input  logic [127:0] ring_in_data,
  output logic         ring_in_credit,

  output logic         sts_busy,
  output logic         sts_job_done,
  output logic         sts_read_error,
  output logic         sts_write_error,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // Local reset, registered at the boundary like every other input
  logic         reset_n;

  // Job queue and control
  logic         head_valid;
  logic [152:0] head_job;
  logic         head_pop;
  logic         arriving;
  logic         fill_start;
  logic [8:0]   fill_count;
  logic         fill_busy;
  logic         pass_start;
  logic         pass_matched;
  logic         pass_dst_compressed;
  logic         pass_src_quad;
  logic         pass_dst_quad;
  logic [2:0]   pass_offset;
  logic         pass_ring_in;
  logic         pass_ring_out;
  logic         pass_own;
  logic [8:0]   pass_count;
  logic [27:0]  pass_tile;
  logic [37:0]  pass_entry;
  logic         reader_start;
  logic [1:0]   reader_mode;
  logic         packer_start;
  logic         packer_done;
  logic         entry_start;
  logic         entry_done;
  logic         entry_failed;
  logic         first_pass;
  logic         second_pass;
  logic         payload_hold;
  logic         payload_drop;
  logic         ring_start;
  logic         ring_enable;
  logic         token_sent;
  logic         token_received;
  logic         recompress_clear;
  logic [3:0]   sector_block;
  logic [1:0]   halves_taken;
  logic         foreign_taken;
  logic         job_end;
  logic         job_busy;

  // Reads and unpack
  logic         line_valid;
  logic [33:0]  line_address;
  logic         line_taken;
  logic         code_request;
  logic [7:0]   code_tile;
  logic         code_valid;
  logic [31:0]  code_data;
  logic         unit_push;
  logic [31:0]  unit_codes;
  logic         unit_full;
  logic [1:0]   consume_unit;
  logic [6:0]   consume_position;
  logic         tag_meta;
  logic         tag_slot;
  logic [5:0]   tag_position;
  logic         tag_last;
  logic         tag_pop;
  logic         unpack_valid;
  logic [7:0]   unpack_address;
  logic [255:0] unpack_data;
  logic         line_load;
  logic [511:0] beat;
  logic [1:0]   land_unit;
  logic [6:0]   land_position;
  logic         read_error;

  // Tile buffer and reader
  logic         buffer_read0_valid;
  logic         buffer_read0_ready;
  logic [7:0]   buffer_read0_address;
  logic         buffer_read1_valid;
  logic         buffer_read1_ready;
  logic [7:0]   buffer_read1_address;
  logic [255:0] buffer_read_data;
  logic         row_valid;
  logic         row_ready;
  logic [255:0] row_data;
  logic [3:0]   row_block;
  logic [2:0]   row_index;
  logic [1:0]   row_code;
  logic         row_last;
  logic         packer_row_ready;
  logic         stat0_valid;
  logic [3:0]   stat0_block;
  logic [127:0] stat0_data;
  logic         stat1_valid;
  logic [3:0]   stat1_block;
  logic [127:0] stat1_data;
  logic         ring0_free;
  logic         ring1_free;
  logic         ring0_spare;
  logic         ring1_spare;
  logic         ring0_want;
  logic         ring1_want;
  logic         ring0_write;
  logic         ring1_write;
  logic [7:0]   ring0_address;
  logic [7:0]   ring1_address;
  logic [127:0] ring0_data;
  logic [127:0] ring1_data;

  // Datapath
  logic         decompress_ready;
  logic         sector_valid;
  logic         sector_ready;
  logic [2:0]   sector_index;
  logic [255:0] sector_data;
  logic         own0_valid;
  logic         own0_ready;
  logic         own0_buffer_ready;
  logic [3:0]   own0_block;
  logic [2:0]   own0_sector;
  logic [127:0] own0_data;
  logic         own1_valid;
  logic         own1_ready;
  logic         own1_buffer_ready;
  logic [3:0]   own1_block;
  logic [2:0]   own1_sector;
  logic [127:0] own1_data;
  logic         foreign_valid;
  logic         foreign_ready;
  logic         foreign_send_ready;
  logic [127:0] foreign_data;
  logic [31:0]  codes;
  logic         raw_ready;
  logic         stored_valid;
  logic         stored_ready;
  logic [3:0]   stored_block;
  logic [2:0]   stored_row;
  logic         stored_last;
  logic [255:0] stored_data;

  // Metadata and writes
  logic         meta_full;
  logic [511:0] meta_data;
  logic [63:0]  meta_strobe;
  logic [33:0]  meta_address;
  logic         meta_grant;
  logic [7:0]   release_tile;
  logic         tile_released;
  logic         tile_discard;
  logic         meta_response;
  logic         meta_error;
  logic         request_allowed;
  logic         grant_valid;
  logic         grant_meta;
  logic [1:0]   request_count;
  logic [2:0]   pending_count;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Scan chains are stitched in the flow
  assign scan_out = 4'd0;

  kuusamo_lane_job_queue u_job_queue (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .job_valid  (job_valid),
    .job_ready  (job_ready),
    .job_data   (job_data),
    .head_valid (head_valid),
    .head_job   (head_job),
    .head_pop   (head_pop),
    .pending    (arriving)
  );

  kuusamo_lane_control u_control (
    .clk                 (clk),
    .rst_n               (reset_n),
    .head_valid          (head_valid),
    .head_job            (head_job),
    .arriving            (arriving),
    .head_pop            (head_pop),
    .fill_start          (fill_start),
    .fill_count          (fill_count),
    .fill_busy           (fill_busy),
    .pass_start          (pass_start),
    .pass_matched        (pass_matched),
    .pass_dst_compressed (pass_dst_compressed),
    .pass_src_quad       (pass_src_quad),
    .pass_dst_quad       (pass_dst_quad),
    .pass_offset         (pass_offset),
    .pass_ring_in        (pass_ring_in),
    .pass_ring_out       (pass_ring_out),
    .pass_own            (pass_own),
    .pass_count          (pass_count),
    .pass_tile           (pass_tile),
    .pass_entry          (pass_entry),
    .reader_start        (reader_start),
    .reader_mode         (reader_mode),
    .packer_start        (packer_start),
    .packer_done         (packer_done),
    .entry_start         (entry_start),
    .entry_done          (entry_done),
    .entry_failed        (entry_failed),
    .first_pass          (first_pass),
    .second_pass         (second_pass),
    .payload_hold        (payload_hold),
    .payload_drop        (payload_drop),
    .meta_granted        (meta_grant),
    .ring_start          (ring_start),
    .ring_enable         (ring_enable),
    .token_sent          (token_sent),
    .token_received      (token_received),
    .recompress_clear    (recompress_clear),
    .sector_take         (sector_valid & sector_ready),
    .sector_index        (sector_index),
    .sector_block        (sector_block),
    .halves_taken        (halves_taken),
    .foreign_taken       (foreign_taken),
    .job_end             (job_end),
    .job_busy            (job_busy)
  );

  kuusamo_lane_read_request u_read_request (
    .clk              (clk),
    .rst_n            (reset_n),
    .rreq_valid       (rreq_valid),
    .rreq_ready       (rreq_ready),
    .rreq_addr        (rreq_addr),
    .fill_start       (fill_start),
    .fill_matched     (head_job[0]),
    .fill_compressed  (head_job[1]),
    .fill_zero        (head_job[11]),
    .fill_count       (fill_count),
    .fill_tile        (head_job[48:21]),
    .fill_busy        (fill_busy),
    .line_valid       (line_valid),
    .line_address     (line_address),
    .line_taken       (line_taken),
    .code_request     (code_request),
    .code_tile        (code_tile),
    .code_valid       (code_valid),
    .code_data        (code_data),
    .unit_push        (unit_push),
    .unit_codes       (unit_codes),
    .unit_full        (unit_full),
    .consume_unit     (consume_unit),
    .consume_position (consume_position),
    .tag_meta         (tag_meta),
    .tag_slot         (tag_slot),
    .tag_position     (tag_position),
    .tag_last         (tag_last),
    .tag_pop          (tag_pop)
  );

  kuusamo_lane_unpack u_unpack (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .rret_valid    (rret_valid),
    .rret_data     (rret_data),
    .rret_error    (rret_error),
    .tag_meta      (tag_meta),
    .tag_slot      (tag_slot),
    .tag_position  (tag_position),
    .tag_last      (tag_last),
    .tag_pop       (tag_pop),
    .row_valid     (unpack_valid),
    .row_address   (unpack_address),
    .row_data      (unpack_data),
    .line_load     (line_load),
    .beat          (beat),
    .land_unit     (land_unit),
    .land_position (land_position),
    .read_error    (read_error)
  );

  kuusamo_lane_metadata u_metadata (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .fill_start      (fill_start),
    .fill_matched    (head_job[0]),
    .fill_compressed (head_job[1]),
    .fill_zero       (head_job[11]),
    .fill_count      (fill_count),
    .fill_entry      (head_job[114:77]),
    .line_valid      (line_valid),
    .line_address    (line_address),
    .line_taken      (line_taken),
    .line_load       (line_load),
    .beat            (beat),
    .code_request    (code_request),
    .code_tile       (code_tile),
    .code_valid      (code_valid),
    .code_data       (code_data),
    .pass_start      (pass_start),
    .pass_matched    (pass_matched),
    .pass_compressed (pass_dst_compressed),
    .pass_count      (pass_count),
    .pass_entry      (pass_entry),
    .entry_start     (entry_start),
    .entry_codes     (codes),
    .meta_full       (meta_full),
    .meta_data       (meta_data),
    .meta_strobe     (meta_strobe),
    .meta_address    (meta_address),
    .meta_grant      (meta_grant),
    .response_valid  (meta_response),
    .response_error  (meta_error),
    .release_tile    (release_tile),
    .tile_released   (tile_released),
    .tile_discard    (tile_discard),
    .entry_done      (entry_done),
    .entry_failed    (entry_failed)
  );

  kuusamo_lane_reader u_reader (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .start            (reader_start),
    .mode             (reader_mode),
    .count            (pass_count),
    .unit_push        (unit_push),
    .unit_codes       (unit_codes),
    .unit_full        (unit_full),
    .land_unit        (land_unit),
    .land_position    (land_position),
    .consume_unit     (consume_unit),
    .consume_position (consume_position),
    .read0_valid      (buffer_read0_valid),
    .read0_ready      (buffer_read0_ready),
    .read0_address    (buffer_read0_address),
    .read1_valid      (buffer_read1_valid),
    .read1_ready      (buffer_read1_ready),
    .read1_address    (buffer_read1_address),
    .read_data        (buffer_read_data),
    .row_valid        (row_valid),
    .row_ready        (row_ready),
    .row_data         (row_data),
    .row_block        (row_block),
    .row_index        (row_index),
    .row_code         (row_code),
    .row_last         (row_last)
  );

  // Own halves of a lead-in job are dropped
  assign own0_ready = ~pass_own | own0_buffer_ready;
  assign own1_ready = ~pass_own | own1_buffer_ready;

  kuusamo_lane_tile_buffer u_tile_buffer (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .unpack_valid   (unpack_valid),
    .unpack_address (unpack_address),
    .unpack_data    (unpack_data),
    .own0_valid     (own0_valid & pass_own),
    .own0_ready     (own0_buffer_ready),
    .own0_address   ({1'b1, own0_block, own0_sector}),
    .own0_data      (own0_data),
    .own1_valid     (own1_valid & pass_own),
    .own1_ready     (own1_buffer_ready),
    .own1_address   ({1'b1, own1_block, own1_sector}),
    .own1_data      (own1_data),
    .ring0_want     (ring0_want),
    .ring1_want     (ring1_want),
    .ring0_spare    (ring0_spare),
    .ring1_spare    (ring1_spare),
    .ring0_free     (ring0_free),
    .ring0_write    (ring0_write),
    .ring0_address  (ring0_address),
    .ring0_data     (ring0_data),
    .ring1_free     (ring1_free),
    .ring1_write    (ring1_write),
    .ring1_address  (ring1_address),
    .ring1_data     (ring1_data),
    .read0_valid    (buffer_read0_valid),
    .read0_ready    (buffer_read0_ready),
    .read0_address  (buffer_read0_address),
    .read1_valid    (buffer_read1_valid),
    .read1_ready    (buffer_read1_ready),
    .read1_address  (buffer_read1_address),
    .read_data      (buffer_read_data),
    .stat0_valid    (stat0_valid),
    .stat0_block    (stat0_block),
    .stat0_data     (stat0_data),
    .stat1_valid    (stat1_valid),
    .stat1_block    (stat1_block),
    .stat1_data     (stat1_data)
  );

  // Steer the row stream to the unit of the current pass
  assign row_ready = (first_pass & decompress_ready) | (second_pass & raw_ready) | packer_row_ready;

  kuusamo_lane_decompress u_decompress (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .row_valid    (row_valid & first_pass),
    .row_ready    (decompress_ready),
    .row_code     (row_code),
    .row_data     (row_data),
    .sector_valid (sector_valid),
    .sector_ready (sector_ready),
    .sector_index (sector_index),
    .sector_data  (sector_data)
  );

  kuusamo_lane_crossbar u_crossbar (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .offset        (pass_offset),
    .src_quad      (pass_src_quad),
    .dst_quad      (pass_dst_quad),
    .sector_valid  (sector_valid),
    .sector_ready  (sector_ready),
    .sector_block  (sector_block),
    .sector_index  (sector_index),
    .sector_data   (sector_data),
    .own0_valid    (own0_valid),
    .own0_ready    (own0_ready),
    .own0_block    (own0_block),
    .own0_sector   (own0_sector),
    .own0_data     (own0_data),
    .own1_valid    (own1_valid),
    .own1_ready    (own1_ready),
    .own1_block    (own1_block),
    .own1_sector   (own1_sector),
    .own1_data     (own1_data),
    .foreign_valid (foreign_valid),
    .foreign_ready (foreign_ready),
    .foreign_data  (foreign_data)
  );

  assign halves_taken = {1'b0, own0_valid & own0_ready} + {1'b0, own1_valid & own1_ready};
  assign foreign_ready = ~pass_ring_out | foreign_send_ready;
  assign foreign_taken = foreign_valid & foreign_ready;

  kuusamo_lane_recompress u_recompress (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .force_raw    (~pass_dst_compressed),
    .clear        (recompress_clear),
    .stat0_valid  (stat0_valid),
    .stat0_block  (stat0_block),
    .stat0_data   (stat0_data),
    .stat1_valid  (stat1_valid),
    .stat1_block  (stat1_block),
    .stat1_data   (stat1_data),
    .codes        (codes),
    .raw_valid    (row_valid & second_pass),
    .raw_ready    (raw_ready),
    .raw_block    (row_block),
    .raw_sector   (row_index),
    .raw_data     (row_data),
    .stored_valid (stored_valid),
    .stored_ready (stored_ready),
    .stored_block (stored_block),
    .stored_row   (stored_row),
    .stored_last  (stored_last),
    .stored_data  (stored_data)
  );

  kuusamo_lane_ring_transmit u_ring_transmit (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .start           (ring_start),
    .enable          (ring_enable & pass_ring_out),
    .offset          (pass_offset),
    .foreign_valid   (foreign_valid),
    .foreign_ready   (foreign_send_ready),
    .foreign_data    (foreign_data),
    .token_sent      (token_sent),
    .ring_out_valid  (ring_out_valid),
    .ring_out_token  (ring_out_token),
    .ring_out_data   (ring_out_data),
    .ring_out_credit (ring_out_credit)
  );

  kuusamo_lane_ring_receive u_ring_receive (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_token  (ring_in_token),
    .ring_in_data   (ring_in_data),
    .ring_in_credit (ring_in_credit),
    .start          (ring_start),
    .enable         (ring_enable & pass_ring_in),
    .offset         (pass_offset),
    .src_quad       (pass_src_quad),
    .dst_quad       (pass_dst_quad),
    .token_received (token_received),
    .free0          (ring0_free),
    .free1          (ring1_free),
    .spare0         (ring0_spare),
    .spare1         (ring1_spare),
    .want0          (ring0_want),
    .want1          (ring1_want),
    .write0         (ring0_write),
    .address0       (ring0_address),
    .data0          (ring0_data),
    .write1         (ring1_write),
    .address1       (ring1_address),
    .data1          (ring1_data)
  );

  kuusamo_lane_packer u_packer (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .start             (packer_start),
    .matched           (pass_matched),
    .count             (pass_count),
    .dst_tile          (pass_tile),
    .done              (packer_done),
    .hold              (payload_hold),
    .drop              (payload_drop),
    .row_valid         (row_valid),
    .row_ready         (packer_row_ready),
    .row_data          (row_data),
    .row_block         (row_block),
    .row_index         (row_index),
    .row_last          (row_last),
    .release_tile      (release_tile),
    .tile_released     (tile_released),
    .tile_discard      (tile_discard),
    .stored_valid      (stored_valid),
    .stored_ready      (stored_ready),
    .stored_block      (stored_block),
    .stored_row        (stored_row),
    .stored_last       (stored_last),
    .stored_data       (stored_data),
    .meta_full         (meta_full),
    .meta_data         (meta_data),
    .meta_strobe       (meta_strobe),
    .meta_address      (meta_address),
    .meta_grant        (meta_grant),
    .wreq_request_meta (wreq_request_meta),
    .wreq_request_data (wreq_request_data),
    .wreq_grant        (wreq_grant),
    .wreq_grant_meta   (wreq_grant_meta),
    .wreq_valid        (wreq_valid),
    .wreq_addr         (wreq_addr),
    .wreq_data         (wreq_data),
    .wreq_strobe       (wreq_strobe),
    .request_allowed   (request_allowed),
    .grant_valid       (grant_valid),
    .grant_meta        (grant_meta),
    .request_count     (request_count),
    .pending_count     (pending_count)
  );

  kuusamo_lane_status u_status (
    .clk             (clk),
    .rst_n           (reset_n),
    .wrsp_valid      (wrsp_valid),
    .wrsp_error      (wrsp_error),
    .request_count   (request_count),
    .pending_count   (pending_count),
    .grant_valid     (grant_valid),
    .grant_meta      (grant_meta),
    .request_allowed (request_allowed),
    .meta_response   (meta_response),
    .meta_error      (meta_error),
    .job_end         (job_end),
    .job_busy        (job_busy),
    .read_error      (read_error),
    .sts_busy        (sts_busy),
    .sts_job_done    (sts_job_done),
    .sts_read_error  (sts_read_error),
    .sts_write_error (sts_write_error)
  );

endmodule
