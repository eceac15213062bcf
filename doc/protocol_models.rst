Protocol models
===============

Two Murphi models check the protocols that the lane must keep before its RTL
is final. ``model/ring.m`` holds the messages of the ring link between lanes,
and ``model/tracker.m`` the dependency tracker's write pipeline inside one
lane, cycle by cycle. Both follow the Kuusamo-CE interface (sections Jobs,
Write beats and responses, Ring link, Write order inside a descriptor and
Errors) and the Kuusamo-CE plan (sections Operations, Lane and Ring
link). Where those documents leave a rule open, the models decide it, and
the rules they decided are listed below for the specification.

Running the models
------------------

You run both models with ``make model``, which calls
``model/run_models.sh``. It needs ``rumur`` (Debian package ``rumur``) and a
C compiler. For each model the script generates the verifier with 4 threads
and with deadlock detection of states that have no move, compiles it with
``cc -O2 -mcx16``, and runs it for at most 300 s. It prints a shortened
progress report and a table of results, and it keeps the whole output in
``build/model/ring.log`` and ``build/model/tracker.log``. The script exits
with a non-zero status when a model does not generate or compile, when the
verifier reports an error, or when the time limit is reached. It does not
run in CI.

Both models set a record to ``undefined`` when it is idle, so that states
which differ only in stale fields are stored once.

============ ============ ============= ================ ==========
model        states       rules fired   time, 4 threads  result
============ ============ ============= ================ ==========
ring         1,827,914    10,255,413    60 to 75 s       no error
tracker      202,164      2,529,372     23 to 25 s       no error
============ ============ ============= ================ ==========

The times include the liveness proof, which takes about two thirds of the
ring model's run. Compiling the ring verifier takes about 12 s more.

Ring model
----------

Three lanes form a ring, and each is given two jobs, six in all. Job ``j``
runs on lane ``j mod 3`` and sends its foreign part to job ``j + 1``, as
the splitter hands out mismatched jobs in ring order. Three row splits of
the six jobs are checked: one row of five destination tiles, rows of one and
three tiles, and two rows of two. Each split is checked with and without
destination metadata. A job's flags follow from its place in the row, so
the first job of a row is the lead-in (``ring_out`` only), the last has
``ring_in`` and ``own``, and the others have all three.

A destination tile has one own half-sector and two foreign half-sectors in
slot B. The sender's first pass writes its own half-sector and sends its
foreign half-sectors in any interleaving, which covers every order that the
offset and the two layouts can give, and then sends the token. The receiver
expects the foreign half-sectors in the order sent. The link has 2 credits
instead of 8, which is enough to fill the receiver with beats of two jobs.
The wire and the receiver's FIFO form one queue, so a beat may be taken at
any time after it is sent. The splitter hands out jobs in order, and a lane
holds one running and one queued job. The metadata write is answered OKAY
or with an error, both being explored, and the second pass is one step that
releases the tile's payload.

================== ==========================================================
property           how it is checked
================== ==========================================================
ownership          Every half of slot B is written exactly once, the own half
                   by the first pass and the foreign halves from the ring.
                   This is asserted on each write and again before the
                   metadata write and the payload release.
data               Every foreign half-sector and token is taken by the job
                   that follows its sender's job, in the order sent, and the
                   token comes after the last half-sector of its tile.
order              No payload is released before its metadata response is
                   OKAY (an assertion on the release and an invariant).
credits            On every link, the sender's credits, the beats in the FIFO
                   and the credits on their way back add up to 2.
unexpected beats   A beat sent without a credit, a credit above the initial
                   count, a half-sector after the last one of its tile, a
                   token ahead of the half-sectors, and a beat that waits for
                   a job that has finished or has no ``ring_in`` are errors.
errors             Once every job has finished, a tile has its payload
                   written exactly when its metadata was OKAY or it has no
                   metadata, and every FIFO is empty.
deadlock           A state with no move before every job has finished is a
                   deadlock, and from every state the verifier must reach the
                   state in which every job has finished and every credit has
                   returned (liveness).
================== ==========================================================

The ring model leaves out the link's cycle timing (one-cycle hops, a credit
loop of at least 5 cycles, two FIFO entries drained a cycle), the pixel data,
the exact half-sector order for each offset and layout pair, the fill and
every read, matched runs and copies with ``o`` = 0 (which have no ring
traffic), the payload write responses (covered by the tracker model), resets,
eight lanes and eight credits. A copy with two lanes and four jobs was run
once by hand and found no error in 12,322 states.

Tracker model
-------------

The tracker model is one lane, cycle by cycle. One rule firing is one clock
edge, and its parameters are the inputs of that cycle: the next grant (none,
metadata or payload), the next write response (none, OKAY or error), and
whether the re-tiler and the packer each offer their next beat. The top is
modelled as the lane sees it. It counts the lane's request pulses from the
following cycle, grants a metadata beat whenever it counts one and a payload
beat only when it counts none, and may hold a grant back for any number of
cycles for other lanes. Memory answers the beats in order at any later
cycle.

Three jobs are queued: job 0 is a matched run of tiles 0 and 1, and jobs 1
and 2 are the mismatched tiles 2 and 3. They are checked in three shapes,
with tiles 0 and 1 sharing one metadata beat, with a metadata beat for each
tile, and without metadata. Each tile writes three payload beats, and the
response table holds five beats. A matched and a mismatched job never
overlap in a real lane, because a descriptor starts only after the last
response of the one before, so this mix allows more than real traffic.

The tracker keeps these tables:

====================== ======================================================
table                  contents
====================== ======================================================
response table         kind and tag (metadata line or tile) of every granted
                       beat, in grant order
tile state             metadata pending, OKAY, error or none, and the payload
                       beats requested, granted and answered
metadata counters      metadata beats requested and granted
beats in flight        beats requested and not yet answered
====================== ======================================================

The registers at the lane boundary are the two request pulses, the outgoing
beat (``wreq_valid`` and its fields), the registered write response and the
job-done pulse. The pipeline takes no bypass:

========== ==================================================================
cycle      event
========== ==================================================================
``g``      ``wreq_grant`` is high. At its end the oldest ready beat of the
           granted kind is loaded for ``wreq_valid`` and its tag is entered
           in the response table.
``g + 1``  ``wreq_valid`` is high with the beat.
``r``      ``wrsp_valid`` is high and is registered at the end of the cycle.
``r + 1``  The head of the response table is matched and removed, and the
           tile state is updated at the end of the cycle. A job whose last
           response this is gives its ``sts_job_done`` pulse in ``r + 2``.
``r + 2``  A tile released by a metadata OKAY may request its first payload
           beat, whose pulse is high in ``r + 3``.
``r + 5``  The earliest grant of that payload beat arrives.
========== ==================================================================

================== ==========================================================
property           how it is checked
================== ==========================================================
order              No payload beat of a tile is granted before the OKAY
                   response of its metadata beat has been on ``wrsp_valid``
                   (an assertion on the grant and an invariant).
matching           Every response removes the head of the response table,
                   which must be the beat that memory answered.
job done           The job-done pulse comes only when every beat of the job
                   has its response and no payload of the job is left to
                   write, and no beat of a finished job is granted later.
unexpected inputs  A grant with no ready beat of its kind, a response with no
                   beat outstanding, a second metadata response for a tile,
                   and a full response table are errors.
errors             Once every job is done, a tile has all its payload beats
                   written and answered exactly when its metadata was OKAY or
                   it has no metadata.
deadlock           From every state the verifier must reach the state in
                   which every job is done and no beat is in flight
                   (liveness). The clock rule can always fire, so a deadlock
                   shows up here and not as a state without a move.
================== ==========================================================

The tracker model leaves out the other lanes (apart from their delay of
grants and responses), the fixed latencies of the write bus and memory, the
data, strobes and addresses, the re-tiler's line reads and the staging
macro, resets, and the read side. A tile has 3 payload beats instead of up
to 64, and the table 5 entries. A response error on a payload beat is
answered like any other response, and the ``sts_write_error`` pulse is not
modelled.

Rules decided by the models
---------------------------

The interface leaves these rules open. Both models assume them, and they
should go into the specification.

==== ========================================================================
no.  rule
==== ========================================================================
R1   A lane has started a job when the job holds slot B, which is when the
     lane's previous job has read all of slot B in its second pass, has
     discarded it after a metadata error, or had no destination tile. A job
     that is only accepted from the splitter has not started, and its ring
     beats wait in the FIFO.
R2   The token takes a FIFO entry and a credit like a half-sector, and its
     credit returns when the receiver takes it.
R3   The receiver takes a ring beat only into its running job, and only when
     that job has ``ring_in`` and its token has not arrived. Every other beat
     waits in the FIFO, which is not an error.
R4   The metadata entry of a tile is written once its own part is complete
     and its token has arrived, whether or not the lane has finished sending
     its own foreign part.
R5   After a metadata error the lane discards the payload and still sends
     every foreign half-sector and the token of the job. The job ends when
     its token is sent (with ``ring_out``) and its payload has been read out
     or discarded.
R6   A lead-in job has no slot B and ends with its token. A last job drops
     its foreign part and sends no token.
R7   A destination without metadata releases its payload once its own part is
     complete and its token has arrived.
R8   The model loads the granted beat at the end of the grant cycle, as the
     interface asks for the beat in the next cycle. ``wreq_grant`` and
     ``wreq_grant_meta`` then pass a select between the oldest metadata beat
     and the oldest payload beat before their first register, which the lane
     ports section (every input registered before use) should allow. If the
     lane registers the grant instead, the beat follows two cycles after the
     grant, and the interface must say so because the top's write bus timing
     rests on it.
R9   One response table keeps the kind and tag of every beat in grant order.
     The tag is entered when the beat is loaded, and each registered write
     response removes the head. The response carries no tag, so the lane's
     own beat order alone tells which beat it answers.
R10  The lane pulses a request only while it has fewer beats requested and
     unanswered than its response table has entries. The interface states
     neither this stall nor a bound on the beats in flight. A lane sends at
     most one beat every two cycles, because a beat is two tile-buffer rows,
     so 64 entries keep the full rate while the write round trip stays under
     128 cycles, the latency under which the plan's tile time holds.
R11  Payload beats are requested in tile order. A tile whose metadata beat
     fails is skipped together with every other tile in that beat. An error
     response to a payload beat only raises ``sts_write_error``.
R12  ``sts_job_done`` pulses in job order, in the cycle after the last
     response of the job has been taken from the registered input. For a job
     whose metadata failed, that last response can be the metadata response.
==== ========================================================================

The top's rule of granting metadata beats first is not needed for any of
these properties. A copy of the tracker model in which payload beats are
granted while metadata beats are counted found no error in 202,791 states,
so the rule serves throughput only. A copy in which the lane registers the
grant and sends the beat two cycles after it (R8) found no error in 316,405
states.

Broken variants
---------------

Each model was shown once to fail when a rule is broken on purpose. The
variants were edited copies of the two models, built and run outside the
repository with the same options as the script. None of them is kept.

=================== ======= ======================================== ====================================
variant             model   change                                   check that failed
=================== ======= ======================================== ====================================
payload early       ring    payload released on any metadata         payload written before its metadata
                            response                                 OKAY
credit twice        ring    a second credit returned for each token  out-of-range value in the count of
                                                                     credits on their way back
token free          ring    token sent without a credit              ring beat sent without a credit
write before start  ring    half-sectors of the next job written     slot B half written twice
                            while slot B still holds the previous
                            tile (R1)
abort on error      ring    job ended at its metadata error with its ring beat taken by the wrong job
                            ring traffic unsent (R5)
release on error    tracker tiles released on any metadata response  payload beat granted before its
                                                                     metadata OKAY
done on empty table tracker job done once none of its beats is in    job done before all its responses
                            the response table (R12)
metadata counter    tracker response matched to the oldest metadata  response matched to the wrong beat
                            beat in the table (R9)
no throttle         tracker requests not held back by the table      response table overflow
                            (R10)
=================== ======= ======================================== ====================================

Bench cases
-----------

Each counterexample becomes a case of the top-level testbench. The cases
are stated here for it, with ``o`` the pixel offset of the descriptor.

====================== ==================================================== ===================
case                   stimulus and check                                   counterexamples
====================== ==================================================== ===================
slot handover          Mismatched copy with ``o`` = 12 and one row of 16    write before start
                       destination tiles, so that every lane runs two or
                       three jobs. The bench memory holds the response to
                       lane 1's first metadata write for 500 cycles. Every
                       destination tile must match the reference model.
metadata error on ring The same copy, with an error response to the         abort on error,
                       metadata write of lane 3's second tile (job 11)      payload early
                       while the response to lane 4's first metadata write
                       is held, so that lane 3 may still have foreign
                       half-sectors to send. No payload is written to that
                       tile, ``ERROR.WRITE`` is set, every other tile
                       matches and the descriptor completes.
ring credits           A bench assertion on every lane's ring ports in      credit twice, token
                       every mismatched run. Beats sent less credits        free
                       returned stays within 0 to 8 on each link and is 0
                       when the engine is idle.
shared metadata beat   Matched copy of 3 tiles at destination columns 5 to  release on error
                       7, whose entries lie in one metadata line, with an
                       error response to every metadata write. None of the
                       three tiles gets payload, ``ERROR.WRITE`` is set and
                       the descriptor completes.
response order         Mismatched copy of two rows with write responses     metadata counter
                       held so that the payload beats of one tile and the
                       metadata beat of the lane's next tile are in flight
                       together, and an error response to the last payload
                       beat of the first tile. Only ``ERROR.WRITE``
                       follows, and the next tile's payload is still
                       written.
done after responses   Mismatched copy to a destination without metadata    done on empty table
                       with ``axi_bvalid`` held low for 200 cycles.
                       ``desc_done`` comes after the last write response.
responses held         Mismatched copy to a raw destination with            no throttle
                       ``axi_bvalid`` held low for 300 cycles. No beat is
                       lost and every tile matches.
write order            A bench assertion in every run that no payload write payload early,
                       of a tile is issued before the OKAY response of its  release on error
                       metadata write.
====================== ==================================================== ===================

What was run
------------

Both models were run with ``model/run_models.sh`` and found no error, with
the figures in the first table. The nine broken variants and the three
checks without a fault (two lanes, no metadata-first grants and a registered
grant) were run once each. The models have not been compared with the lane
RTL, which is still being written. Eight lanes, eight credits, full-size
tiles and the link's cycle timing were not checked.
