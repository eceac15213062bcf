// Lane tile buffer

module kuusamo_lane_tile_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // read-return rows, always taken
  input  logic         unpack_valid,
  input  logic [7:0]   unpack_address,
  input  logic [255:0] unpack_data,

  // own halves into slot B
  input  logic         own0_valid,
  output logic         own0_ready,
  input  logic [7:0]   own0_address,
  input  logic [127:0] own0_data,
  input  logic         own1_valid,
  output logic         own1_ready,
  input  logic [7:0]   own1_address,
  input  logic [127:0] own1_data,

  // ring halves into slot B
  input  logic         ring0_want,
  input  logic         ring1_want,
  output logic         ring0_spare,
  output logic         ring1_spare,
  output logic         ring0_free,
  input  logic         ring0_write,
  input  logic [7:0]   ring0_address,
  input  logic [127:0] ring0_data,
  output logic         ring1_free,
  input  logic         ring1_write,
  input  logic [7:0]   ring1_address,
  input  logic [127:0] ring1_data,

  // half-row reads, one a macro, data in the next cycle
  input  logic         read0_valid,
  output logic         read0_ready,
  input  logic [7:0]   read0_address,
  input  logic         read1_valid,
  output logic         read1_ready,
  input  logic [7:0]   read1_address,
  output logic [255:0] read_data,

  // halves written into slot B, one cycle later
  output logic         stat0_valid,
  output logic [3:0]   stat0_block,
  output logic [127:0] stat0_data,
  output logic         stat1_valid,
  output logic [3:0]   stat1_block,
  output logic [127:0] stat1_data
);

  logic         own_fire [2];
  logic         own_valid [2];
  logic [7:0]   own_address [2];
  logic [127:0] own_data [2];
  logic         ring_write [2];
  logic         ring_want [2];
  logic [7:0]   ring_address [2];
  logic [127:0] ring_data [2];
  logic         half_write [2];
  logic [7:0]   half_address [2];
  logic [127:0] half_data [2];
  logic         read_valid [2];
  logic         read_ready [2];
  logic         read_fire [2];
  logic [7:0]   read_address [2];
  logic [1:0]   stat_clock;
  logic         stat_valid [2];
  logic [3:0]   stat_block [2];
  logic [127:0] stat_data [2];
  logic [127:0] macro_read [2];

  assign own_valid[0] = own0_valid;
  assign own_valid[1] = own1_valid;
  assign own_address[0] = own0_address;
  assign own_address[1] = own1_address;
  assign own_data[0] = own0_data;
  assign own_data[1] = own1_data;
  assign ring_want[0] = ring0_want;
  assign ring_want[1] = ring1_want;
  assign ring_write[0] = ring0_write;
  assign ring_write[1] = ring1_write;
  assign ring_address[0] = ring0_address;
  assign ring_address[1] = ring1_address;
  assign ring_data[0] = ring0_data;
  assign ring_data[1] = ring1_data;
  assign read_valid[0] = read0_valid;
  assign read_valid[1] = read1_valid;
  assign read_address[0] = read0_address;
  assign read_address[1] = read1_address;
  assign read0_ready = read_ready[0];
  assign read1_ready = read_ready[1];

  // Give each macro to the unpack, then own halves, then the oldest ring
  // half, then reads, then the second ring half. Reads yield to what the
  // ring wants and not to what it writes, because the ring decides late.
  assign own0_ready = ~unpack_valid;
  assign own1_ready = ~unpack_valid;
  assign ring0_free = ~unpack_valid & ~own0_valid;
  assign ring1_free = ~unpack_valid & ~own1_valid;
  assign ring0_spare = ring0_free & ~read0_valid;
  assign ring1_spare = ring1_free & ~read1_valid;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    assign own_fire[m] = own_valid[m] & ~unpack_valid;
    assign half_write[m] = own_fire[m] | ring_write[m];
    assign half_address[m] = own_fire[m] ? own_address[m] : ring_address[m];
    assign half_data[m] = own_fire[m] ? own_data[m] : ring_data[m];
    assign read_ready[m] = ~unpack_valid & ~own_fire[m] & ~ring_want[m];
    assign read_fire[m] = read_valid[m] & read_ready[m];

    kuusamo_sram_256x128 u_macro (
      .clk        (clk),
      .enable     (unpack_valid | half_write[m] | read_fire[m]),
      .write      (unpack_valid | half_write[m]),
      .address    (unpack_valid ? unpack_address : (read_fire[m] ? read_address[m] : half_address[m])),
      .write_data (unpack_valid ? unpack_data[128*m +: 128] : half_data[m]),
      .read_data  (macro_read[m])
    );

    // Copy slot B writes to the recompressor statistics
    kuusamo_clock_gate u_stat_gate (
      .clk         (clk),
      .enable      (half_write[m] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (stat_clock[m])
    );

    logic [3:0]   block;
    logic [127:0] data;

    always_ff @(posedge stat_clock[m]) begin
      block <= half_address[m][6:3];
      data <= half_data[m];
    end

    assign stat_block[m] = block;
    assign stat_data[m] = data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stat_valid[m] <= 1'b0;
      end else begin
        stat_valid[m] <= half_write[m];
      end
    end
  end

  assign read_data = {macro_read[1], macro_read[0]};
  assign stat0_valid = stat_valid[0];
  assign stat0_block = stat_block[0];
  assign stat0_data = stat_data[0];
  assign stat1_valid = stat_valid[1];
  assign stat1_block = stat_block[1];
  assign stat1_data = stat_data[1];

endmodule
