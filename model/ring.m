-- Ring link messages

-- The link holds 8 credits in the lane. Two are enough to fill the receiver
-- with half-sectors of two jobs and keep the state space small.
const
  LANES: 3;
  JOBS: 6;
  OWN_HALVES: 1;
  FOREIGN_HALVES: 2;
  CREDITS: 2;

type
  lane_id: 0..LANES-1;
  job_id: 0..JOBS-1;
  half_id: 0..OWN_HALVES+FOREIGN_HALVES-1;
  own_count: 0..OWN_HALVES;
  foreign_count: 0..FOREIGN_HALVES;
  credit_count: 0..CREDITS;
  producer: enum { OwnPass, Ring };
  metadata: enum { MetaIdle, MetaWait, MetaOkay, MetaError };

  slot_entry: record
    writer: producer;
    tile: job_id;
  end;

  message: record
    token: boolean;
    job: job_id;
    index: 0..FOREIGN_HALVES-1;
  end;

  link_state: record
    fifo: array[0..CREDITS-1] of message;
    count: credit_count;
    returning: credit_count;
  end;

  work_state: record
    job: job_id;
    own_written: own_count;
    foreign_done: foreign_count;
    token_sent: boolean;
    received: foreign_count;
    token_received: boolean;
    meta: metadata;
    released: boolean;
    slot_b: array[half_id] of slot_entry;
  end;

  lane_state: record
    queued: job_id;
    credits: credit_count;
    work: work_state;
  end;

  tile_state: record
    meta_okay: boolean;
    payload: boolean;
    done: boolean;
  end;

var
  row_start: array[job_id] of boolean;
  compressed: boolean;
  handed: 0..JOBS;
  lane: array[lane_id] of lane_state;
  link: array[lane_id] of link_state;
  tile: array[job_id] of tile_state;

-- Job flags

function last(j: job_id): boolean;
begin
  if j = JOBS - 1 then
    return true;
  end;
  return row_start[j + 1];
end;

function ring_in(j: job_id): boolean;
begin
  return !row_start[j];
end;

function ring_out(j: job_id): boolean;
begin
  return !last(j);
end;

function own(j: job_id): boolean;
begin
  return !row_start[j];
end;

function upstream(l: lane_id): lane_id;
begin
  return (l + LANES - 1) % LANES;
end;

function running(l: lane_id): boolean;
begin
  return !isundefined(lane[l].work.job);
end;

-- Job progress

function first_pass_done(w: work_state): boolean;
begin
  return (!own(w.job) | w.own_written = OWN_HALVES)
       & (!ring_out(w.job) | w.token_sent);
end;

function slot_complete(w: work_state): boolean;
begin
  return own(w.job) & w.own_written = OWN_HALVES & w.token_received;
end;

function slot_filled_correctly(w: work_state): boolean;
begin
  for h: half_id do
    if isundefined(w.slot_b[h].writer) then
      return false;
    end;
    if w.slot_b[h].tile != w.job then
      return false;
    end;
    if (h < OWN_HALVES) != (w.slot_b[h].writer = OwnPass) then
      return false;
    end;
  end;
  return true;
end;

function meta_okay(j: job_id): boolean;
begin
  return !isundefined(tile[j].meta_okay) & tile[j].meta_okay;
end;

function all_done(): boolean;
begin
  return handed = JOBS
       & forall l: lane_id do
           isundefined(lane[l].queued) & !running(l)
         end;
end;

function quiet(): boolean;
begin
  return all_done()
       & forall l: lane_id do
           link[l].returning = 0
         end;
end;

-- Ring FIFO

procedure push(l: lane_id; token: boolean; j: job_id; index: foreign_count);
begin
  assert link[l].count < CREDITS "ring beat sent without a credit";
  assert lane[l].credits > 0 "ring beat sent without a credit";
  lane[l].credits := lane[l].credits - 1;
  link[l].fifo[link[l].count].token := token;
  link[l].fifo[link[l].count].job := j;
  if !token then
    link[l].fifo[link[l].count].index := index;
  end;
  link[l].count := link[l].count + 1;
end;

procedure pop(l: lane_id);
begin
  for i: 0..CREDITS-2 do
    if i + 1 < link[l].count then
      link[l].fifo[i] := link[l].fifo[i + 1];
    end;
  end;
  undefine link[l].fifo[link[l].count - 1];
  link[l].count := link[l].count - 1;
  link[l].returning := link[l].returning + 1;
end;

-- Start states

-- Offer three row splits of six jobs: one row of five tiles, rows of one
-- and three tiles, and two rows of two tiles.
ruleset split: 0..2; dst_compressed: boolean do
  startstate "jobs in ring order"
  begin
    for j: job_id do
      row_start[j] := j = 0 | (split = 1 & j = 2) | (split = 2 & j = 3);
    end;
    compressed := dst_compressed;
    handed := 0;
    undefine lane;
    for l: lane_id do
      lane[l].credits := CREDITS;
    end;
    undefine link;
    for l: lane_id do
      link[l].count := 0;
      link[l].returning := 0;
    end;
    undefine tile;
    for j: job_id do
      tile[j].payload := false;
      tile[j].done := false;
    end;
  end;
end;

-- Splitter

rule "hand out next job"
  handed < JOBS & isundefined(lane[handed % LANES].queued)
==>
begin
  lane[handed % LANES].queued := handed;
  handed := handed + 1;
end;

ruleset l: lane_id do

  -- Sender side

  rule "start job"
    !running(l) & !isundefined(lane[l].queued)
  ==>
  begin
    alias w: lane[l].work do
      w.job := lane[l].queued;
      undefine lane[l].queued;
      if own(w.job) then
        w.own_written := 0;
        w.received := 0;
        w.token_received := false;
        w.meta := MetaIdle;
        w.released := false;
      end;
      if ring_out(w.job) then
        w.foreign_done := 0;
        w.token_sent := false;
      end;
    end;
  end;

  rule "write own half-sector"
    running(l) & own(lane[l].work.job)
    & lane[l].work.own_written < OWN_HALVES
  ==>
  begin
    alias w: lane[l].work do
      assert isundefined(w.slot_b[w.own_written].writer) "slot B half written twice";
      w.slot_b[w.own_written].writer := OwnPass;
      w.slot_b[w.own_written].tile := w.job;
      w.own_written := w.own_written + 1;
    end;
  end;

  rule "send foreign half-sector"
    running(l) & ring_out(lane[l].work.job)
    & lane[l].work.foreign_done < FOREIGN_HALVES
    & lane[l].credits > 0
  ==>
  begin
    alias w: lane[l].work do
      push(l, false, w.job, w.foreign_done);
      w.foreign_done := w.foreign_done + 1;
    end;
  end;

  rule "send token"
    running(l) & ring_out(lane[l].work.job)
    & lane[l].work.foreign_done = FOREIGN_HALVES
    & !lane[l].work.token_sent
    & lane[l].credits > 0
  ==>
  begin
    push(l, true, lane[l].work.job, 0);
    lane[l].work.token_sent := true;
  end;

  rule "take credit"
    link[l].returning > 0
  ==>
  begin
    assert lane[l].credits < CREDITS "credit returned beyond the initial count";
    lane[l].credits := lane[l].credits + 1;
    link[l].returning := link[l].returning - 1;
  end;

  -- Receiver side

  -- Drain only into a job that has started and still waits for its token.
  -- Beats of the next job stay in the FIFO until that job starts.
  rule "take ring beat"
    link[upstream(l)].count > 0
    & running(l) & ring_in(lane[l].work.job)
    & !lane[l].work.token_received
  ==>
  var
    head: message;
    h: half_id;
  begin
    head := link[upstream(l)].fifo[0];
    alias w: lane[l].work do
      assert head.job + 1 = w.job "ring beat taken by the wrong job";
      if head.token then
        assert w.received = FOREIGN_HALVES "token ahead of foreign half-sectors";
        w.token_received := true;
      else
        assert w.received < FOREIGN_HALVES "foreign half-sector after the last one";
        assert head.index = w.received "foreign half-sector out of order";
        h := OWN_HALVES + w.received;
        assert isundefined(w.slot_b[h].writer) "slot B half written twice";
        w.slot_b[h].writer := Ring;
        w.slot_b[h].tile := w.job;
        w.received := w.received + 1;
      end;
    end;
    pop(upstream(l));
  end;

  -- Metadata and payload

  rule "write metadata entry"
    running(l) & compressed
    & slot_complete(lane[l].work)
    & lane[l].work.meta = MetaIdle
  ==>
  begin
    assert slot_filled_correctly(lane[l].work) "metadata written before slot B is complete";
    lane[l].work.meta := MetaWait;
  end;

  ruleset okay: boolean do
    rule "metadata response"
      running(l) & own(lane[l].work.job)
      & lane[l].work.meta = MetaWait
    ==>
    begin
      if okay then
        lane[l].work.meta := MetaOkay;
      else
        lane[l].work.meta := MetaError;
      end;
      tile[lane[l].work.job].meta_okay := okay;
    end;
  end;

  rule "release payload"
    running(l) & slot_complete(lane[l].work)
    & !lane[l].work.released
    & (!compressed | lane[l].work.meta = MetaOkay)
  ==>
  begin
    alias w: lane[l].work do
      assert !compressed | meta_okay(w.job) "payload written before its metadata OKAY";
      assert slot_filled_correctly(w) "payload written from an incomplete slot B";
      w.released := true;
      tile[w.job].payload := true;
    end;
  end;

  rule "finish job"
    running(l) & first_pass_done(lane[l].work)
    & (!own(lane[l].work.job) | lane[l].work.released | lane[l].work.meta = MetaError)
  ==>
  begin
    tile[lane[l].work.job].done := true;
    undefine lane[l].work;
  end;

end;

-- Stay here once every job has finished, so that any other state without a
-- move is reported as a deadlock.
rule "all jobs finished"
  quiet()
==>
begin
end;

-- Properties

invariant "credits are conserved"
  forall l: lane_id do
    lane[l].credits + link[l].count + link[l].returning = CREDITS
  end;

invariant "every ring beat waits for a job that expects it"
  forall l: lane_id do
    forall i: 0..CREDITS-1 do
      i >= link[l].count
      | (link[l].fifo[i].job < JOBS - 1
         & ring_in(link[l].fifo[i].job + 1)
         & !tile[link[l].fifo[i].job + 1].done)
    end
  end;

invariant "no payload ahead of its metadata OKAY"
  forall j: job_id do
    !tile[j].payload | !compressed | meta_okay(j)
  end;

invariant "finished jobs wrote exactly the payload allowed"
  !all_done()
  | forall j: job_id do
      !own(j) | tile[j].payload = (!compressed | meta_okay(j))
    end;

invariant "finished jobs leave the ring empty"
  !all_done()
  | forall l: lane_id do
      link[l].count = 0
    end;

liveness "every job finishes and every credit returns"
  quiet();
