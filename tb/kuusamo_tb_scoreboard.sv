// Descriptor and AXI traffic scoreboard

`timescale 1ns/1ps

module kuusamo_tb_scoreboard #(
  parameter int LANES = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         judge,
  input  logic         desc_valid,
  input  logic         desc_ready,
  input  logic [127:0] desc_data,
  input  logic         desc_done,
  input  logic [7:0]   desc_done_tag,
  input  logic [39:0]  axi_araddr,
  input  logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [39:0]  axi_awaddr,
  input  logic         axi_awvalid,
  input  logic         axi_awready,
  input  logic [63:0]  axi_wstrb,
  input  logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  input  logic         axi_bready
);

  typedef struct packed {
    logic [39:0] payload;
    logic [39:0] metadata;
    logic [15:0] pitch;
    logic        compressed;
    logic        quad;
  } surface_t;

  typedef struct packed {
    logic [31:0] seq;
    logic [7:0]  tag;
    logic        refused;
    logic        matched;
    logic [4:0]  offset;
    logic [15:0] src_x;
    logic [15:0] src_y;
    logic [15:0] dst_x;
    logic [15:0] dst_y;
    logic [15:0] width;
    logic [15:0] height;
    surface_t    src;
    surface_t    dst;
  } descriptor_t;

  localparam int NONE = -1;
  localparam int PAYLOAD = 0;
  localparam int METADATA = 1;

  // Surface table as the bench programmed it
  logic [31:0] table_words [0:39];

  string label;
  longint cycle;
  int failures;

  // Descriptors accepted and not yet done, oldest first
  descriptor_t active [$];
  bit          closed [$];
  int accepted_count;
  int done_count;
  int refused_count;

  // Per descriptor, by acceptance number
  longint accept_cycle [int];
  longint done_cycle [int];
  longint payload_bytes [int];
  int     outstanding [int];

  // Per destination tile, keyed by descriptor and tile index
  longint meta_ok [longint];
  bit meta_failed [longint];
  int payload_beats [longint];

  // Cycle in which each tile's metadata write had both address and data
  longint meta_sent [longint];

  // Cycles in which each tile's first three payload addresses were first offered
  longint payload_offered [longint][$];

  // Tiles and entries whose metadata write failed, and payload lines whose write failed
  longint failed_tiles [$];
  longint failed_entries [$];
  longint failed_lines [$];

  // Writes in flight
  int          aw_seq [$];
  int          aw_kind [$];
  longint      aw_tile [$];
  logic [39:0] aw_address [$];
  logic [63:0] w_strobe [$];
  longint      w_offered [$];
  int          b_seq [$];
  int          b_kind [$];
  logic [39:0] b_address [$];
  logic [63:0] b_strobe [$];
  int          b_lane [$];

  // Writes in flight for each lane of a mismatched copy, by descriptor and lane
  int lane_flight [int];
  int most_lane_flight;

  // Read order, checked when the bench asks
  bit     order_check;
  longint last_read [longint];
  int     most_read_gap;

  // Read spacing of each lane of a mismatched copy, by descriptor and lane. The AR path holds
  // no backlog once arvalid has been low for two cycles in a row, and keeps none while arready
  // does not stall, so the port then shows the cycles in which the top took each request.
  longint lane_read_cycle [longint];
  bit     ar_backlog;
  int     ar_idle;
  int     closest_lane_reads;

  logic last_awvalid;
  logic last_awready;
  logic last_wvalid;
  logic last_wready;
  longint w_offer;
  longint read_count;
  longint write_count;

  initial begin
    for (int i = 0; i < 40; i++) begin
      table_words[i] = '0;
    end
    label = "bench";
    cycle = 0;
    failures = 0;
    accepted_count = 0;
    done_count = 0;
    refused_count = 0;
    last_awvalid = 0;
    last_awready = 0;
    last_wvalid = 0;
    last_wready = 0;
    w_offer = 0;
    read_count = 0;
    write_count = 0;
    most_lane_flight = 0;
    order_check = 0;
    most_read_gap = 0;
    ar_backlog = 0;
    ar_idle = 0;
    closest_lane_reads = 0;
  end

  function automatic void fail(input string message);
    $display("BENCH FAIL: %s: %s (cycle %0d)", label, message, cycle);
    failures++;
  endfunction

  function automatic void clear_table();
    for (int i = 0; i < 40; i++) begin
      table_words[i] = '0;
    end
  endfunction

  function automatic surface_t surface(input int index);
    surface_t s;
    s.payload = {table_words[5*index + 1][7:0], table_words[5*index][31:12], 12'd0};
    s.metadata = {table_words[5*index + 3][7:0], table_words[5*index + 2][31:6], 6'd0};
    s.pitch = table_words[5*index + 4][15:0];
    s.compressed = table_words[5*index + 4][16];
    s.quad = table_words[5*index + 4][17];
    return s;
  endfunction

  // Decode a descriptor against the table
  function automatic descriptor_t decode(input logic [127:0] data);
    descriptor_t d;
    d.seq = '0;
    d.tag = data[7:0];
    d.src = surface(int'(data[10:8]));
    d.dst = surface(int'(data[13:11]));
    d.offset = 5'(4 * data[16:14]);
    d.src_x = data[47:32];
    d.src_y = data[63:48];
    d.dst_x = data[79:64];
    d.dst_y = data[95:80];
    d.width = data[111:96];
    d.height = data[127:112];
    d.matched = d.src.compressed == d.dst.compressed && d.src.quad == d.dst.quad && d.offset == 0;
    d.refused = d.width == 0 || d.height == 0 || data[31:17] != 0
              || 32'(d.dst_x) + 32'(d.width) > 32'(d.dst.pitch)
              || (d.matched && 32'(d.src_x) + 32'(d.width) > 32'(d.src.pitch));
    return d;
  endfunction

  function automatic longint key(input int seq, input longint tile);
    return (longint'(seq) << 40) | tile;
  endfunction

  // Destination tile index of an address in an array of tiles (payload) or entries (metadata), or -1
  function automatic longint dst_index(input descriptor_t d, input logic [39:0] base, input int shift,
                                       input logic [39:0] address);
    longint index;
    longint column;
    longint row;
    if (d.refused || address < base) begin
      return -1;
    end
    index = longint'(address - base) >> shift;
    column = index % longint'(d.dst.pitch);
    row = index / longint'(d.dst.pitch);
    if (column >= d.dst_x && column < longint'(d.dst_x) + d.width && row >= d.dst_y && row < longint'(d.dst_y) + d.height) begin
      return index;
    end
    return -1;
  endfunction

  function automatic longint dst_tile(input descriptor_t d, input logic [39:0] address);
    return dst_index(d, d.dst.payload, 12, address);
  endfunction

  function automatic longint dst_entry(input descriptor_t d, input logic [39:0] address);
    return d.dst.compressed ? dst_index(d, d.dst.metadata, 2, address) : -1;
  endfunction

  function automatic bit dst_metadata_line(input descriptor_t d, input logic [39:0] address);
    for (int k = 0; k < 16; k++) begin
      if (dst_entry(d, address + 40'(4 * k)) >= 0) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Source reads: the tiles of each row, the lead-in tile included, clipped to the surface
  function automatic bit source_address(input descriptor_t d, input logic [39:0] address);
    longint first;
    longint last;
    longint base;
    if (d.refused) begin
      return 0;
    end
    for (longint k = 0; k < d.height; k++) begin
      longint row = longint'(d.src_y) + k;
      first = longint'(d.src_x) - ((d.offset != 0) ? 1 : 0);
      last = longint'(d.src_x) + d.width - 1;
      if (first < 0) begin
        first = 0;
      end
      if (last > longint'(d.src.pitch) - 1) begin
        last = longint'(d.src.pitch) - 1;
      end
      if (first > last) begin
        continue;
      end
      base = row * d.src.pitch;
      if (address >= d.src.payload + 40'(4096 * (base + first)) && address < d.src.payload + 40'(4096 * (base + last + 1))) begin
        return 1;
      end
      if (d.src.compressed && address >= ((d.src.metadata + 40'(4 * (base + first))) & ~40'h3f)
          && address <= d.src.metadata + 40'(4 * (base + last))) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Entry address of destination tile (i, k) of a descriptor, for the tests
  function automatic logic [39:0] entry_address(input logic [127:0] data, input int i, input int k);
    descriptor_t d = decode(data);
    return d.dst.metadata + 40'(4 * ((longint'(d.dst_y) + k) * d.dst.pitch + d.dst_x + i));
  endfunction

  function automatic logic [39:0] tile_address(input descriptor_t d, input longint index);
    return d.dst.payload + 40'(4096 * index);
  endfunction

  // Payload address and key of destination tile (i, k) of a descriptor, for the tests
  function automatic longint tile_index(input logic [127:0] data, input int i, input int k);
    descriptor_t d = decode(data);
    return (longint'(d.dst_y) + k) * d.dst.pitch + d.dst_x + i;
  endfunction

  function automatic logic [39:0] tile_address_of(input logic [127:0] data, input int i, input int k);
    return tile_address(decode(data), tile_index(data, i, k));
  endfunction

  function automatic longint tile_key(input logic [127:0] data, input int seq, input int i, input int k);
    return key(seq, tile_index(data, i, k));
  endfunction

  // Kind of a write address: the oldest descriptor in flight that it belongs to
  function automatic int classify_write(input logic [39:0] address, output int position, output longint tile);
    for (int n = 0; n < active.size(); n++) begin
      tile = dst_tile(active[n], address);
      if (tile >= 0) begin
        position = n;
        return PAYLOAD;
      end
      if (dst_metadata_line(active[n], address)) begin
        position = n;
        tile = -1;
        return METADATA;
      end
    end
    position = -1;
    tile = -1;
    return NONE;
  endfunction

  // Lane of a destination tile of a mismatched copy, counted in ring order from the lane of the
  // descriptor's first job, or -1 for a matched copy, whose run lengths the interface leaves open
  function automatic int tile_lane(input descriptor_t d, input longint tile);
    longint column = tile % longint'(d.dst.pitch) - longint'(d.dst_x);
    longint row = tile / longint'(d.dst.pitch) - longint'(d.dst_y);
    longint job;
    if (d.matched || tile < 0) begin
      return -1;
    end
    job = (d.offset != 0) ? row * (longint'(d.width) + 1) + column + 1 : row * longint'(d.width) + column;
    return int'(job % LANES);
  endfunction

  // Job of a payload read of a mismatched copy from a raw source, or -1
  function automatic int source_job(input descriptor_t d, input logic [39:0] address);
    longint index;
    longint column;
    longint row;
    longint first;
    if (d.refused || d.matched || d.src.compressed || address < d.src.payload) begin
      return -1;
    end
    index = longint'(address - d.src.payload) >> 12;
    column = index % longint'(d.src.pitch);
    row = index / longint'(d.src.pitch) - longint'(d.src_y);
    first = longint'(d.src_x) - ((d.offset != 0) ? 1 : 0);
    if (row < 0 || row >= d.height || column < first || column >= longint'(d.src_x) + d.width) begin
      return -1;
    end
    return int'(row * (longint'(d.width) + ((d.offset != 0) ? 1 : 0)) + column - first);
  endfunction

  // The first LANES jobs of a copy fill an empty slot A, so each lane keeps a read request up
  // while it fetches a raw source tile. Round robin then lets at most LANES - 1 reads of other
  // lanes pass between two reads of that tile.
  function automatic void check_read_order(input descriptor_t d, input logic [39:0] address);
    int job = source_job(d, address);
    longint id;
    longint gap;
    if (job < 0 || job >= LANES) begin
      return;
    end
    id = key(d.seq, job);
    if (last_read.exists(id)) begin
      gap = read_count - last_read[id] - 1;
      if (gap > most_read_gap) begin
        most_read_gap = int'(gap);
      end
      if (gap > LANES - 1) begin
        fail($sformatf("read %h of job %0d of descriptor %0d came after %0d reads of other lanes, above %0d",
                       address, job, d.seq, gap, LANES - 1));
      end
    end
    last_read[id] = read_count;
  endfunction

  // Relative lane of a payload read of a mismatched copy, the job's number modulo LANES, or -1.
  // Metadata reads and matched copies name no lane that the interface fixes.
  function automatic int read_lane(input descriptor_t d, input logic [39:0] address);
    longint index;
    longint column;
    longint row;
    longint first;
    if (d.refused || d.matched || address < d.src.payload) begin
      return -1;
    end
    index = longint'(address - d.src.payload) >> 12;
    column = index % longint'(d.src.pitch);
    row = index / longint'(d.src.pitch) - longint'(d.src_y);
    first = longint'(d.src_x) - ((d.offset != 0) ? 1 : 0);
    if (row < 0 || row >= d.height || column < first || column >= longint'(d.src_x) + d.width) begin
      return -1;
    end
    return int'((row * (longint'(d.width) + ((d.offset != 0) ? 1 : 0)) + column - first) % LANES);
  endfunction

  // The top never raises rreq_ready for a lane in the two cycles after it took a request of that
  // lane, so two reads of one lane are at least three cycles apart at the port while the AR path
  // holds no backlog
  function automatic void check_read_spacing(input descriptor_t d, input logic [39:0] address);
    int lane = read_lane(d, address);
    longint id;
    longint gap;
    if (lane < 0) begin
      return;
    end
    id = key(d.seq, lane);
    if (lane_read_cycle.exists(id) && !ar_backlog) begin
      gap = cycle - lane_read_cycle[id];
      if (closest_lane_reads == 0 || gap < closest_lane_reads) begin
        closest_lane_reads = int'(gap);
      end
      if (gap < 3) begin
        fail($sformatf("read %h of lane %0d (in ring order from descriptor %0d's first job) came %0d cycles after the lane's previous read, under 3",
                       address, lane, d.seq, gap));
      end
    end
    lane_read_cycle[id] = cycle;
  endfunction

  function automatic int find_active(input int seq);
    foreach (active[n]) begin
      if (active[n].seq == seq) begin
        return n;
      end
    end
    return -1;
  endfunction

  // Check a payload write against its metadata
  function automatic void check_payload_issue(input int position, input longint tile, input logic [39:0] address);
    descriptor_t d = active[position];
    if (closed[position]) begin
      fail($sformatf("payload write %h of descriptor %0d issued after reads of a later descriptor", address, d.seq));
    end
    if (d.dst.compressed && !meta_ok.exists(key(d.seq, tile))) begin
      if (meta_failed.exists(key(d.seq, tile))) begin
        fail($sformatf("payload write %h to tile %0d, whose metadata write failed", address, tile));
      end else begin
        fail($sformatf("payload write %h to tile %0d issued before an OKAY response for its metadata entry %h",
                       address, tile, d.dst.metadata + 40'(4 * tile)));
      end
    end
  endfunction

  // Return the tiles that a metadata beat covers, and check its strobes when asked
  function automatic void metadata_tiles(input descriptor_t d, input logic [39:0] address, input logic [63:0] strobe,
                                         input bit check, ref longint tiles [$]);
    for (int k = 0; k < 16; k++) begin
      logic [3:0] bytes = strobe[4*k +: 4];
      longint tile;
      if (bytes == 4'b0000) begin
        continue;
      end
      tile = dst_entry(d, address + 40'(4 * k));
      if (check && bytes != 4'b1111) begin
        fail($sformatf("metadata write %h has partial strobes %b on entry %0d", address, bytes, k));
      end
      if (tile < 0) begin
        if (check) begin
          fail($sformatf("metadata write %h strobes entry %0d, which lies outside the destination of descriptor %0d",
                         address, k, d.seq));
        end
      end else begin
        tiles.push_back(tile);
      end
    end
  endfunction

  function automatic void clear_failures();
    failed_tiles.delete();
    failed_entries.delete();
    failed_lines.delete();
  endfunction

  function automatic void descriptor_finished(input descriptor_t d);
    if (outstanding[d.seq] != 0) begin
      fail($sformatf("descriptor %0d done with %0d write responses still outstanding", d.seq, outstanding[d.seq]));
    end
    if (d.refused) begin
      return;
    end
    for (longint k = 0; k < d.height; k++) begin
      for (longint i = 0; i < d.width; i++) begin
        longint tile = (longint'(d.dst_y) + k) * d.dst.pitch + d.dst_x + i;
        longint id = key(d.seq, tile);
        int beats = payload_beats.exists(id) ? payload_beats[id] : 0;
        if (d.dst.compressed && !meta_ok.exists(id) && !meta_failed.exists(id)) begin
          fail($sformatf("descriptor %0d done without a metadata write for tile %0d", d.seq, tile));
        end
        if (!meta_failed.exists(id) && beats < (d.dst.compressed ? 16 : 64)) begin
          fail($sformatf("descriptor %0d done with %0d payload beats for tile %0d", d.seq, beats, tile));
        end
      end
    end
  endfunction

  function automatic string refused_text(input bit refused);
    return refused ? "refused and done" : "done";
  endfunction

  function automatic void abandon();
    active.delete();
    closed.delete();
    aw_seq.delete();
    aw_kind.delete();
    aw_tile.delete();
    aw_address.delete();
    w_strobe.delete();
    w_offered.delete();
    b_seq.delete();
    b_kind.delete();
    b_address.delete();
    b_strobe.delete();
    b_lane.delete();
    lane_flight.delete();
    lane_read_cycle.delete();
  endfunction

  always @(posedge clk) begin
    int position;
    longint tile;
    int kind;

    cycle <= cycle + 1;
    if (!rst_n) begin
      abandon();
      clear_table();
      ar_backlog = 0;
      ar_idle = 0;
    end else if (judge) begin
      // A request held by arready can leave others queued behind it, until the port idles
      if (axi_arvalid && !axi_arready) begin
        ar_backlog = 1;
      end
      ar_idle = axi_arvalid ? 0 : ar_idle + 1;
      if (ar_idle >= 2) begin
        ar_backlog = 0;
      end

      // Completions
      if (desc_done) begin
        if (active.size() == 0) begin
          fail($sformatf("desc_done with tag %h and no descriptor in flight", desc_done_tag));
        end else begin
          automatic descriptor_t d = active.pop_front();
          void'(closed.pop_front());
          if (desc_done_tag != d.tag) begin
            fail($sformatf("desc_done tag %h, expected %h of descriptor %0d", desc_done_tag, d.tag, d.seq));
          end
          descriptor_finished(d);
          done_cycle[d.seq] = cycle;
          done_count++;
          $display("%s: descriptor %0d (tag %h) %s at cycle %0d, %0d cycles after acceptance", label, d.seq, d.tag,
                   refused_text(d.refused), cycle, cycle - accept_cycle[d.seq]);
        end
      end

      // Acceptance
      if (desc_valid && desc_ready) begin
        automatic descriptor_t d = decode(desc_data);
        d.seq = accepted_count;
        active.push_back(d);
        closed.push_back(0);
        accept_cycle[accepted_count] = cycle;
        payload_bytes[accepted_count] = 0;
        outstanding[accepted_count] = 0;
        accepted_count++;
        if (d.refused) begin
          refused_count++;
        end
      end

      // Reads
      if (axi_arvalid && axi_arready) begin
        automatic int owner = -1;
        read_count++;
        foreach (active[n]) begin
          if (source_address(active[n], axi_araddr)) begin
            owner = n;
            break;
          end
        end
        if (owner < 0) begin
          fail($sformatf("read %h lies outside the sources of the descriptors in flight", axi_araddr));
        end else begin
          check_read_spacing(active[owner], axi_araddr);
          if (order_check) begin
            check_read_order(active[owner], axi_araddr);
          end
        end
        for (int n = 0; n < owner; n++) begin
          if (outstanding[active[n].seq] != 0) begin
            fail($sformatf("read %h of descriptor %0d issued before the last write response of descriptor %0d",
                           axi_araddr, active[owner].seq, active[n].seq));
          end
          closed[n] = 1;
        end
      end

      // Write addresses, checked when first offered
      if (axi_awvalid && !(last_awvalid && !last_awready)) begin
        kind = classify_write(axi_awaddr, position, tile);
        if (kind == NONE) begin
          fail($sformatf("write %h lies outside the destinations of the descriptors in flight", axi_awaddr));
        end else if (kind == PAYLOAD) begin
          automatic longint id = key(active[position].seq, tile);
          check_payload_issue(position, tile, axi_awaddr);
          if (payload_offered[id].size() < 3) begin
            payload_offered[id].push_back(cycle);
          end
        end else if (closed[position]) begin
          fail($sformatf("metadata write %h of descriptor %0d issued after reads of a later descriptor",
                         axi_awaddr, active[position].seq));
        end
      end
      if (axi_awvalid && axi_awready) begin
        kind = classify_write(axi_awaddr, position, tile);
        aw_seq.push_back(position >= 0 ? int'(active[position].seq) : -1);
        aw_kind.push_back(kind);
        aw_tile.push_back(tile);
        aw_address.push_back(axi_awaddr);
        if (position >= 0) begin
          outstanding[active[position].seq]++;
        end
        write_count++;
      end
      if (axi_wvalid && !(last_wvalid && !last_wready)) begin
        w_offer = cycle;
      end
      if (axi_wvalid && axi_wready) begin
        w_strobe.push_back(axi_wstrb);
        w_offered.push_back(w_offer);
      end

      // Pair address and data
      while (aw_seq.size() > 0 && w_strobe.size() > 0) begin
        automatic int seq = aw_seq.pop_front();
        automatic int write_kind = aw_kind.pop_front();
        automatic longint write_tile = aw_tile.pop_front();
        automatic logic [39:0] address = aw_address.pop_front();
        automatic logic [63:0] strobe = w_strobe.pop_front();
        automatic longint offered = w_offered.pop_front();
        automatic int owner = find_active(seq);
        automatic int lane = -1;
        automatic int slot = -1;
        if (write_kind == PAYLOAD) begin
          automatic longint id = key(seq, write_tile);
          // The data beat may come ahead of its address, and it is issued no earlier than that
          if (meta_ok.exists(id) && offered <= meta_ok[id]) begin
            fail($sformatf("payload data for %h offered at cycle %0d, not after the OKAY response for its metadata at %0d",
                           address, offered, meta_ok[id]));
          end
          payload_bytes[seq] += $countones(strobe);
          payload_beats[id] = payload_beats.exists(id) ? payload_beats[id] + 1 : 1;
          lane = (owner >= 0) ? tile_lane(active[owner], write_tile) : -1;
        end else if (write_kind == METADATA && owner >= 0) begin
          automatic longint tiles [$];
          metadata_tiles(active[owner], address, strobe, 0, tiles);
          foreach (tiles[t]) begin
            meta_sent[key(seq, tiles[t])] = cycle;
          end
          lane = (tiles.size() > 0) ? tile_lane(active[owner], tiles[0]) : -1;
        end

        // A lane keeps at most 64 beats granted and not answered, and every beat here was granted
        if (lane >= 0) begin
          slot = LANES * seq + lane;
          lane_flight[slot] = lane_flight.exists(slot) ? lane_flight[slot] + 1 : 1;
          if (lane_flight[slot] > most_lane_flight) begin
            most_lane_flight = lane_flight[slot];
          end
          if (lane_flight[slot] > 64) begin
            fail($sformatf("%0d writes of lane %0d (in ring order from descriptor %0d's first job) in flight, above 64",
                           lane_flight[slot], lane, seq));
          end
        end
        b_seq.push_back(seq);
        b_kind.push_back(write_kind);
        b_address.push_back(address);
        b_strobe.push_back(strobe);
        b_lane.push_back(slot);
      end

      // Write responses
      if (axi_bvalid && axi_bready) begin
        if (b_seq.size() == 0) begin
          fail("write response without a complete write in flight");
        end else begin
          automatic int seq = b_seq.pop_front();
          automatic int write_kind = b_kind.pop_front();
          automatic logic [39:0] address = b_address.pop_front();
          automatic logic [63:0] strobe = b_strobe.pop_front();
          automatic int slot = b_lane.pop_front();
          automatic int owner = find_active(seq);
          if (slot >= 0) begin
            lane_flight[slot]--;
          end
          if (seq >= 0 && owner < 0) begin
            fail($sformatf("write response for %h arrived after descriptor %0d was done", address, seq));
          end
          if (seq >= 0) begin
            outstanding[seq]--;
          end
          if (write_kind == PAYLOAD && axi_bresp != 2'b00) begin
            failed_lines.push_back(longint'(address));
          end
          if (write_kind == METADATA && owner >= 0) begin
            automatic longint tiles [$];
            metadata_tiles(active[owner], address, strobe, 1, tiles);
            foreach (tiles[t]) begin
              if (axi_bresp == 2'b00) begin
                meta_ok[key(seq, tiles[t])] = cycle;
              end else begin
                meta_failed[key(seq, tiles[t])] = 1;
                failed_tiles.push_back(longint'(tile_address(active[owner], tiles[t])));
                failed_entries.push_back(longint'(active[owner].dst.metadata) + 4 * tiles[t]);
              end
            end
          end
        end
      end
    end
    last_awvalid <= axi_awvalid && rst_n;
    last_awready <= axi_awready;
    last_wvalid <= axi_wvalid && rst_n;
    last_wready <= axi_wready;
  end

endmodule
