-- Dependency tracker pipeline

-- Job 0 is a matched run of tiles 0 and 1, jobs 1 and 2 are mismatched
-- tiles 2 and 3. A tile writes up to 64 payload beats in the lane and three
-- here, and the response table holds five beats.
const
  TILES: 4;
  JOBS: 3;
  PAYLOAD_BEATS: 3;
  DEPTH: 5;

type
  tile_id: 0..TILES-1;
  job_id: 0..JOBS-1;
  job_count: 0..JOBS;
  beat_count: 0..PAYLOAD_BEATS;
  meta_count: 0..TILES;
  depth_count: 0..DEPTH;
  beat_total: 0..TILES*(PAYLOAD_BEATS+1);
  beat_kind: enum { Meta, Data };
  grant_kind: enum { NoGrant, GrantMeta, GrantData };
  response_kind: enum { NoResponse, Okay, Slverr };
  tile_meta: enum { MetaPending, MetaOkay, MetaError, NoMeta };

  -- A data beat is tagged with its tile, a metadata beat with its line.
  beat: record
    kind: beat_kind;
    id: tile_id;
  end;

  beat_queue: array[0..DEPTH-1] of beat;

  response_pins: record
    valid: boolean;
    failed: boolean;
    answered: beat;
  end;

  tile_state: record
    meta: tile_meta;
    requested: beat_count;
    granted: beat_count;
    answered: beat_count;
  end;

  tile_ghost: record
    meta_okay: boolean;
    sent: beat_count;
    answered: beat_count;
  end;

var
  -- configuration
  compressed: boolean;
  meta_of: array[tile_id] of tile_id;
  meta_total: meta_count;

  -- top arbiter and memory
  top_meta: meta_count;
  top_data: 0..TILES*PAYLOAD_BEATS;
  grant: grant_kind;
  memory: beat_queue;
  memory_count: depth_count;
  response: response_pins;

  -- lane boundary registers
  request_meta: boolean;
  request_data: boolean;
  out_valid: boolean;
  out_beat: beat;
  response_q: response_pins;
  job_done: boolean;

  -- tracker tables
  table: beat_queue;
  table_count: depth_count;
  in_flight: beat_total;
  meta_requested: meta_count;
  meta_granted: meta_count;
  tile: array[tile_id] of tile_state;
  jobs_done: job_count;

  -- what the memory has seen
  seen: array[tile_id] of tile_ghost;

-- Beat queues

procedure drop_oldest(var queue: beat_queue; var count: depth_count);
begin
  for i: 0..DEPTH-2 do
    if i + 1 < count then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[count - 1];
  count := count - 1;
end;

-- Tiles and jobs

function carries(line: tile_id; t: tile_id): boolean;
begin
  return !isundefined(meta_of[t]) & meta_of[t] = line;
end;

function job_of(t: tile_id): job_id;
begin
  if t < 2 then
    return 0;
  end;
  return t - 1;
end;

function released(t: tile_id): boolean;
begin
  return tile[t].meta = MetaOkay | tile[t].meta = NoMeta;
end;

function tile_finished(t: tile_id): boolean;
begin
  return tile[t].meta = MetaError
       | (released(t) & tile[t].answered = PAYLOAD_BEATS);
end;

function job_finished(j: job_id): boolean;
begin
  return forall t: tile_id do
           job_of(t) != j | tile_finished(t)
         end;
end;

-- Write the payload of tiles in order. A discarded tile is skipped.
function next_request_tile(): meta_count;
begin
  for t: tile_id do
    if tile[t].meta != MetaError & tile[t].requested < PAYLOAD_BEATS then
      return t;
    end;
  end;
  return TILES;
end;

function next_grant_tile(): meta_count;
begin
  for t: tile_id do
    if tile[t].granted < tile[t].requested then
      return t;
    end;
  end;
  return TILES;
end;

function ghost_job_complete(j: job_id): boolean;
begin
  for t: tile_id do
    if job_of(t) = j then
      if compressed & isundefined(seen[t].meta_okay) then
        return false;
      end;
      if !compressed | seen[t].meta_okay then
        if seen[t].answered != PAYLOAD_BEATS then
          return false;
        end;
      else
        if seen[t].sent != 0 then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- Start states

-- Offer a run whose two tiles share one metadata beat, a run with a beat for
-- each tile, and a destination without metadata.
ruleset shape: 0..2 do
  startstate "three jobs queued"
  begin
    compressed := shape != 2;
    undefine meta_of;
    meta_total := 0;
    if shape = 0 then
      meta_of[0] := 0;
      meta_of[1] := 0;
      meta_of[2] := 1;
      meta_of[3] := 2;
      meta_total := 3;
    elsif shape = 1 then
      for t: tile_id do
        meta_of[t] := t;
      end;
      meta_total := TILES;
    end;

    top_meta := 0;
    top_data := 0;
    grant := NoGrant;
    undefine memory;
    memory_count := 0;
    undefine response;
    response.valid := false;

    request_meta := false;
    request_data := false;
    out_valid := false;
    undefine out_beat;
    undefine response_q;
    response_q.valid := false;
    job_done := false;

    undefine table;
    table_count := 0;
    in_flight := 0;
    meta_requested := 0;
    meta_granted := 0;
    for t: tile_id do
      if compressed then
        tile[t].meta := MetaPending;
      else
        tile[t].meta := NoMeta;
      end;
      tile[t].requested := 0;
      tile[t].granted := 0;
      tile[t].answered := 0;
    end;
    jobs_done := 0;

    undefine seen;
    for t: tile_id do
      seen[t].sent := 0;
      seen[t].answered := 0;
    end;
  end;
end;

-- Clock

-- One rule firing is one clock edge. Its parameters are the inputs that the
-- rest of the engine may present, so every timing of grants and responses
-- that the write protocol allows is explored. The top grants a metadata beat
-- whenever it counts one, and a payload beat only when it counts none. Other
-- lanes may hold a grant or a response back for any number of cycles.
ruleset next_grant: grant_kind;
        next_response: response_kind;
        meta_offered: boolean;
        data_offered: boolean do
  rule "clock"
    (next_grant != GrantMeta | top_meta > 0)
    & (next_grant != GrantData | (top_data > 0 & top_meta = 0))
    & (next_response = NoResponse | memory_count > 0)
  ==>
  var
    pins: response_pins;
    answered: beat;
    table_pop: boolean;
    request_tile: meta_count;
    grant_tile: meta_count;
    room: depth_count;
    send_meta: boolean;
    send_data: boolean;
  begin

    -- Record responses on the pins
    pins := response;
    if response.valid then
      alias a: response.answered do
        for t: tile_id do
          if a.kind = Meta & carries(a.id, t) then
            seen[t].meta_okay := !response.failed;
          end;
        end;
        if a.kind = Data then
          seen[a.id].answered := seen[a.id].answered + 1;
        end;
      end;
    end;

    -- Answer the oldest beat in memory
    undefine response;
    response.valid := false;
    if next_response != NoResponse then
      response.valid := true;
      response.failed := next_response = Slverr;
      response.answered := memory[0];
      drop_oldest(memory, memory_count);
    end;

    -- Take the lane's beat
    if out_valid then
      assert memory_count < DEPTH "more beats in flight than the response table holds";
      memory[memory_count] := out_beat;
      memory_count := memory_count + 1;
      if out_beat.kind = Data then
        seen[out_beat.id].sent := seen[out_beat.id].sent + 1;
      end;
    end;

    -- Count requests and issue the next grant
    if request_meta then
      top_meta := top_meta + 1;
    end;
    if request_data then
      top_data := top_data + 1;
    end;
    if next_grant = GrantMeta then
      top_meta := top_meta - 1;
    elsif next_grant = GrantData then
      top_data := top_data - 1;
    end;

    -- Match the registered response to the oldest table entry
    table_pop := response_q.valid;
    if table_pop then
      assert table_count > 0 "response with no beat outstanding";
      answered := table[0];
      assert answered.kind = response_q.answered.kind
           & answered.id = response_q.answered.id "response matched to the wrong beat";
    end;

    -- Send the oldest ready beat of the granted kind
    send_meta := grant = GrantMeta;
    send_data := grant = GrantData;
    grant_tile := next_grant_tile();
    undefine out_beat;
    out_valid := send_meta | send_data;
    if send_meta then
      assert meta_granted < meta_requested "metadata grant with no beat ready";
      out_beat.kind := Meta;
      out_beat.id := meta_granted;
      meta_granted := meta_granted + 1;
    end;
    if send_data then
      assert grant_tile < TILES "payload grant with no beat ready";
      assert job_of(grant_tile) >= jobs_done "payload beat of a finished job";
      assert !compressed | (!isundefined(seen[grant_tile].meta_okay) & seen[grant_tile].meta_okay)
        "payload beat granted before its metadata OKAY";
      out_beat.kind := Data;
      out_beat.id := grant_tile;
      tile[grant_tile].granted := tile[grant_tile].granted + 1;
    end;

    -- Update the response table
    if table_pop then
      drop_oldest(table, table_count);
    end;
    if out_valid then
      assert table_count < DEPTH "response table overflow";
      table[table_count] := out_beat;
      table_count := table_count + 1;
    end;

    -- Offer new beats while the table has room for them
    request_tile := next_request_tile();
    room := DEPTH - in_flight;
    request_meta := meta_offered & meta_requested < meta_total & room > 0;
    if request_meta then
      meta_requested := meta_requested + 1;
      in_flight := in_flight + 1;
      room := room - 1;
    end;
    request_data := data_offered & request_tile < TILES & room > 0;
    if request_data then
      request_data := released(request_tile);
    end;
    if request_data then
      tile[request_tile].requested := tile[request_tile].requested + 1;
      in_flight := in_flight + 1;
    end;

    -- Release tiles on their metadata response
    if table_pop then
      if answered.kind = Meta then
        for t: tile_id do
          if carries(answered.id, t) then
            assert tile[t].meta = MetaPending "second metadata response for a tile";
            if response_q.failed then
              tile[t].meta := MetaError;
            else
              tile[t].meta := MetaOkay;
            end;
          end;
        end;
      else
        tile[answered.id].answered := tile[answered.id].answered + 1;
      end;
    end;

    -- Track requested beats until answered
    if table_pop then
      in_flight := in_flight - 1;
    end;

    -- Signal the oldest job once all its responses are in
    job_done := false;
    if jobs_done < JOBS then
      if job_finished(jobs_done) then
        assert ghost_job_complete(jobs_done) "job done before all its responses";
        job_done := true;
        jobs_done := jobs_done + 1;
      end;
    end;

    -- Register the response pins
    response_q := pins;
    grant := next_grant;

  end;
end;

-- Properties

function quiet(): boolean;
begin
  return jobs_done = JOBS
       & table_count = 0
       & memory_count = 0
       & !response.valid
       & !response_q.valid
       & !out_valid
       & !job_done;
end;

invariant "no payload beat without its metadata OKAY"
  forall t: tile_id do
    seen[t].sent = 0
    | !compressed
    | (!isundefined(seen[t].meta_okay) & seen[t].meta_okay)
  end;

invariant "the table holds every granted beat until it is answered"
  table_count <= in_flight
  & table_count = memory_count
                  + (out_valid ? 1 : 0)
                  + (response.valid ? 1 : 0)
                  + (response_q.valid ? 1 : 0);

invariant "finished jobs wrote exactly the payload allowed"
  !quiet()
  | forall t: tile_id do
      seen[t].answered = seen[t].sent
      & (seen[t].sent = PAYLOAD_BEATS) = (!compressed | seen[t].meta_okay)
    end;

liveness "every job finishes"
  quiet();
