// Lane datapath package

package kuusamo_lane_pkg;

  // Returns {foreign, block[3:0], sector[2:0], half} of the destination half
  function automatic logic [8:0] half_destination(input logic [2:0] offset, input logic src_quad,
      input logic dst_quad, input logic [3:0] block, input logic [2:0] sector, input logic half);
    logic [2:0] column;
    logic [4:0] row;
    logic [3:0] shifted;
    logic [3:0] dst_block;
    logic [2:0] dst_sector;
    logic       dst_half;

    // Locate the four source pixels, in units of 4 columns
    if (src_quad) begin
      column = {block[1:0], sector[0]};
      row = {block[3:2], sector[2:1], half};
    end else begin
      column = {block[1:0], half};
      row = {block[3:2], sector};
    end

    // Move them right by the offset, a carry out meaning the next tile
    shifted = {1'b0, column} + {1'b0, offset};
    dst_block = {row[4:3], shifted[2:1]};

    // Place them in the destination layout
    if (dst_quad) begin
      dst_sector = {row[2:1], shifted[0]};
      dst_half = row[0];
    end else begin
      dst_sector = row[2:0];
      dst_half = shifted[0];
    end

    return {shifted[3], dst_block, dst_sector, dst_half};
  endfunction

  // Stream bit where the deltas of a sector begin
  function automatic int sector_start(input int code, input int sector);
    return 32 + 32 * sector * (2 * code + 1);
  endfunction

  // Stored row that holds the first or the last delta bit of a sector
  function automatic int sector_row(input int code, input int sector, input bit last);
    if (code == 3) begin
      return sector;
    end
    return (sector_start(code, sector) + (last ? 32 * (2 * code + 1) - 1 : 0)) / 256;
  endfunction

  function automatic logic [2:0] sector_last_row(input logic [1:0] code, input logic [2:0] sector);
    logic [2:0] table_row [32];

    for (int index = 0; index < 32; index++) begin
      table_row[index] = 3'(sector_row(index / 8, index % 8, 1'b1));
    end
    return table_row[{code, sector}];
  endfunction

  // The deltas of a sector reach the end of the row where they begin
  function automatic bit sector_closes_row(input int code, input int sector);
    return sector_start(code, sector) / 256 != (sector_start(code, sector) + 32 * (2 * code + 1)) / 256;
  endfunction

  // First word of a sector in a window of twelve words, which holds the upper
  // half of the row before its last row and then its last row
  function automatic int sector_window_word(input int code, input int sector);
    return (sector_start(code, sector) + 128 - 256 * sector_row(code, sector, 1'b1)) / 32;
  endfunction

endpackage
