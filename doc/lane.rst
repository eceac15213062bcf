Kuusamo-CE lane
===============

The lane ``kuusamo_lane`` copies tiles for one share of a descriptor. It
takes jobs from the splitter, reads stored blocks into its tile buffer,
passes them through the datapath when the layouts differ, and writes whole
beats back through the top's write arbiter. Its ports, the job format and
the write-beat and ring protocols are specified in Kuusamo-CE interface.
This guide describes what the lane does in each cycle, so that you can
follow a trace or reason about its throughput.

============================== ================================== ==============================================
unit                           module                             function
============================== ================================== ==============================================
job queue                      ``kuusamo_lane_job_queue``         two jobs behind ``job_valid`` and
                                                                  ``job_ready``
control                        ``kuusamo_lane_control``           hands jobs to the fill and the passes,
                                                                  sequences each pass
read requester                 ``kuusamo_lane_read_request``      metadata line reads and payload beat reads, a
                                                                  32-entry table of outstanding reads
read-return unpack             ``kuusamo_lane_unpack``            512-bit input register, two row writes
tile buffer                    ``kuusamo_lane_tile_buffer``       the two 256x128 macros and their per-macro
                                                                  arbitration
row reader                     ``kuusamo_lane_reader``            walks the rows of a pass, three rows ahead of
                                                                  the consumer
metadata re-tiler and tracker  ``kuusamo_lane_metadata``          line register, staging macro, metadata beat,
                                                                  release of payload
address counters               ``kuusamo_lane_address_counter``   tile and metadata line addresses, carry into
                                                                  the high half registered
delta decompressor             ``kuusamo_lane_decompress``        stored rows to sectors
sector crossbar                ``kuusamo_lane_crossbar``          source sectors to own and foreign halves
recompressor                   ``kuusamo_lane_recompress``        statistics in the first pass, packing in the
                                                                  second
ring sender                    ``kuusamo_lane_ring_transmit``     half-sectors and tokens, eight credits
ring receiver                  ``kuusamo_lane_ring_receive``      a FIFO of eight, up to two halves a cycle
write packer                   ``kuusamo_lane_packer``            three payload beats, the output register and
                                                                  the request pulses
status                         ``kuusamo_lane_status``            response table, job completion, ``sts_*``
============================== ================================== ==============================================

Every input goes straight into a register and every output comes from one.
The only gate behind an input pin is the OR of ``rret_valid`` and the local
reset in front of the input register's clock gate. ``rst_n`` is registered
once, so the lane leaves reset one cycle after its pin rises.

Tile buffer
-----------

The tile buffer is the two macros side by side, 256 rows of 256 bits. Macro
0 holds bits 127:0 of a row and macro 1 bits 255:128, so a half-sector is
written into one macro alone. Rows 0 to 127 are slot 0 and rows 128 to 255
are slot 1. Row ``8*b + r`` of a slot holds bytes ``32*r`` to ``32*r + 31``
of block ``b`` as stored, so a read beat ``k`` of block ``b`` is the row pair
``2k`` and ``2k + 1``.

================= =================================== ====================================
copy              slot 0                              slot 1
================= =================================== ====================================
matched run       even tiles of the run, as stored    odd tiles of the run, as stored
mismatched tile   slot A, the source tile as stored   slot B, the destination tile raw
================= =================================== ====================================

Each macro takes one access a cycle. The macros are given out in this order,
each macro on its own:

#. A row of the read return, which takes both macros.
#. An own half-sector from the crossbar.
#. The oldest half-sector waiting in the ring receiver.
#. A half-row read of the row reader.
#. The second oldest half-sector of the ring receiver.

The reader yields to what the oldest ring half-sector wants, not to what the
receiver decides to write, because that decision comes late in the cycle.
Each macro reads its own half of a row, and one macro may run up to three
rows ahead of the other, so a read fills a cycle in which the other macro
takes a write. The reader keeps up to three rows in registers, the oldest
one at its output, and takes a new row only while one of them is free.

Reads and the read return
-------------------------

A read request is taken in a cycle where ``rreq_valid`` and ``rreq_ready`` are
both high. The lane sees ``rreq_ready`` a cycle late, so it still shows the
taken request in the next cycle, and the top must not assert ``rreq_ready``
to the same lane in that cycle. The next request appears in the second cycle
after a transfer. A read is issued only when the table of outstanding reads
has room and the rows it fills are free, and metadata lines go before
payload beats.

A returned beat with ``rret_valid`` in cycle ``c`` is in the input register in
``c + 1``. A payload beat is written as its low row in ``c + 1`` and its high
row in ``c + 2``, ahead of every other user of the tile buffer. A metadata
line is copied into the line register in ``c + 1`` instead. Beats return in
issue order, so the head of the table tells where each one goes.

Matched runs
------------

A matched run of ``count`` tiles goes to the fill and to the passes at once,
once the previous job has left both.

The re-tiler reads the source metadata lines that hold the run's entries,
one line at a time, since it has one line register. It drains each line into
the staging macro at one entry a cycle, entry ``t`` at index ``t``. It builds
the destination lines from the staging macro in order, each with the strobes
of exactly the run's entries in it, and offers each beat once it is complete.

The fill takes the codes of tile ``t`` from the staging macro, or 3 for every
block of an uncompressed surface, and reads ``code + 1`` beats of each block
into slot ``t mod 2``. A row pair of tile ``t`` is read only after the packer
has taken the same row pair of tile ``t - 2``, so the fill runs ahead of the
packer by up to two tiles. The packer reads a tile's rows as they land and
turns each row pair into a beat. It starts a tile only once the metadata beat
of that tile's destination line has an OKAY response. When that response was
an error, the packer drops the tile's rows, and no payload of a tile in that
line is written.

Mismatched tiles
----------------

A mismatched job has a fill and three steps of its pass. The fill of the next
job overlaps the pass of the current one.

#. The fill reads the source entry's line, if the source has metadata, and
   then each block's stored beats into slot A. A source outside its surface
   is neither read nor written, and the first pass feeds the decompressor two
   zero rows with code 0 for each block.
#. The first pass reads slot A block by block through the decompressor and
   the crossbar. Own halves go into slot B, and every half written into slot
   B, from the crossbar or from the ring, is copied to the recompressor's
   statistics one cycle later. Foreign halves go on the ring, or are dropped
   when the job has no ``ring_out``. The pass is complete when all 256 halves
   have left the crossbar, the token has been sent (``ring_out``) and the
   token has been received (``ring_in``). A lead-in job ends here.
#. The codes are read four cycles after the last statistics input. With
   destination metadata the re-tiler writes the entry, one beat with the four
   strobes of the entry.
#. The second pass reads slot B row by row through the recompressor, which
   forces raw blocks for a destination without metadata. The packer writes
   each block's stored rows, ``code + 1`` beats. Without destination metadata
   the pass starts once the codes are read. With it, the pass starts in the
   cycle after the metadata beat is granted, and the packer holds the tile's
   complete beats without offering them until the response has come. After
   an OKAY it offers them, one a cycle and oldest first. An error drops every
   payload beat of the tile, held or still to come, and the pass still reads
   slot B out.

A job starts, and may take ring beats, only when the previous job's second
pass has ended or the previous job had no destination tile. The next job's
fill reads a row pair of slot A only after the first pass has read it, and
none before the first pass has read blocks 0 to 9. Its beats then land while
the metadata write waits for its response instead of taking buffer cycles
from the first pass. The second pass reads slot B in the cycles that these
beats leave free, until the packer's three entries are full.

Ring link
---------

The sender starts with eight credits, spends one on each half-sector and on
the token, and sends at most one beat a cycle. It sends the token after the
tile's ``32 * offset`` foreign halves. The receiver keeps eight entries in two
banks, so that the two oldest entries never share a bank, and it writes up
to two halves a cycle into slot B, the oldest first and the second only when
it goes to the other macro. It finds the destination of each half by walking
the source halves in order with ``half_destination``, one sector a cycle,
from the start of its job. It takes beats only while its job is in the first
pass, has ``ring_in`` and has not yet taken its token. It returns one credit
a cycle for every freed entry, the token's included.

================================================= ===============
step of the credit loop                           cycle
================================================= ===============
sender decides to send                            ``s``
``ring_out_valid`` high                           ``s + 1``
beat in the receiver's input register             ``s + 2``
entry freed at the earliest                       ``s + 3``
``ring_in_credit`` high                           ``s + 4``
credit in the sender's input register             ``s + 5``
credit usable for the next decision               ``s + 6``
================================================= ===============

Write beats and responses
-------------------------

The packer holds three payload beats and the re-tiler one metadata beat. A
complete beat is offered with one pulse of ``wreq_request_data`` or
``wreq_request_meta``. A grant in cycle ``g`` is registered, and the oldest
offered beat of the granted kind is loaded into the output register at the
end of ``g + 1``, so ``wreq_valid`` is high in ``g + 2``. The kind of every
granted beat is entered in a table of 64 entries, and each registered write
response removes its head.

A payload beat is offered in the cycle in which its second row is written,
so its pulse is high in the next cycle, unless an older beat is still to be
offered or the pass holds its beats. In cycle ``g + 1`` the entry whose beat
goes to the output register can already take the first row of a new beat.
An entry is then busy from its first row for three cycles and the time from
its pulse to its grant, so three entries keep up with one row a cycle while
every grant comes at most three cycles after its pulse. At six lanes the
earliest grant comes ``4 - c`` cycles after the pulse in column ``c`` (2 - c
extra grant registers), so columns 1 and 2 keep up, and in column 0 (lanes 0
and 5) the three entries pass six rows in seven cycles.

The lane offers a beat only while it has fewer than 62 beats offered and not
answered. A job's first metadata beat waits until every payload beat offered
before it has been granted, so the responses of two jobs never interleave.
When a job has ended, the lane notes the number of beats offered up to then,
complete beats not yet offered included. A job ends after its second pass, a
lead-in job after its first, and a job whose metadata response was an error
has offered its metadata beat alone. ``sts_job_done`` is high in the cycle
after the response that brings the count of answered beats to that number,
or in the second cycle after the note when the count has reached it before,
so jobs finish in order. A lead-in job finishes once its token is sent and every earlier job has
finished. ``sts_busy`` is high while a job is queued, filling or in a pass, or
has responses outstanding.

Cycle budget
------------

A matched tile takes two buffer cycles for each beat that lands and two for
each beat that drains, so a lane moves at most 16 bytes a cycle each way.

A mismatched tile of ``R`` stored source rows (``R`` is at most 128) takes
``R`` row writes for the fill, ``R`` reads and 128 half writes per macro for
the first pass, and 128 reads for the second pass, so ``2R + 256`` buffer
cycles. Its pass takes the first pass, four cycles to read the codes, the
metadata round trip and the rest of the second pass. The first pass keeps
both macros busy and takes about ``R + 146`` cycles. The round trip takes
114 cycles at a memory latency of 100, so 118 cycles pass from the end of the
first pass to the response, and their buffer cycles go to the next tile's
fill and to the start of the second pass.

The lane issues at most one read every three cycles (Kuusamo-CE interface,
Lane partition ports), and its table of 32 outstanding reads covers a read
loop of about 106 cycles, so the fill comes at about 0.3 reads a cycle, 0.6
rows, and at most about 70 rows land in those 118 cycles. When the next
source has more stored rows, the rest land during the second pass and take
one buffer cycle each. With destination metadata and the next source the
same size, a tile therefore takes about ``R + 390`` cycles for ``R`` up to 70
and about ``2R + 320`` above, about 575 for a raw source. Without destination
metadata there is no round trip, the whole fill lands during the second pass,
and a tile takes about ``2R + 285`` cycles (estimates at a latency of 100).

The top-level testbench's workload run gives the figures of the
specification at six lanes, at commit d051133. Its mismatched copy reads
source tiles of 96 stored rows (code 2 in every block) and writes code 2 in
every block. The rows "as the workload" ran the same copy in other shapes at
that commit, with the top-level testbench and, at eight lanes, a copy of it
with ``LANES`` = 8. The other rows were measured with a lane-level bench of
two and eight lanes, a memory that answers after 100 cycles and a write
grant two cycles after the request, before the second pass started at the
metadata grant, and were not run again. The cases of other shapes and both
of these benches are not part of the repository.

================================================================ ===========================
run                                                              measured
================================================================ ===========================
top-level workload, matched, 256 uncompressed tiles              62.66 bytes a cycle
top-level workload, ``o`` = 4, compressed to QUAD, 32 x 2 tiles  105.20 cycles a tile
six lanes, as the workload, 64 x 1, 16 x 4 and 8 x 8 tiles       103.86, 109.55 and 112.70
                                                                 cycles a tile
six lanes, as the workload, 128 x 1 and 256 x 1 tiles            95.99 and 92.14 cycles a
                                                                 tile, 88.3 a tile in steady
                                                                 state
eight lanes, as the workload, 32 x 2, 64 x 1, 16 x 4 and 8 x 8   86.19, 85.95, 85.86 and
                                                                 92.89 cycles a tile
one lane, matched, 16 uncompressed tiles                         14.6 bytes a cycle each way
eight lanes, matched, 96 compressed tiles in runs of 12          58.9 bytes a cycle each way
two lanes, ``o`` = 0, compressed LINEAR to QUAD, 32 tiles        533 cycles a tile and lane in
                                                                 steady state
two lanes, ``o`` = 0, uncompressed to uncompressed, 24 tiles     562 cycles a tile and lane in
                                                                 steady state
eight lanes, ``o`` = 12, compressed, 4 rows of 19 tiles          108 cycles a tile
eight lanes, ``o`` = 0, compressed, 4 rows of 19 tiles           86 cycles a tile
================================================================ ===========================

In a trace of the workload run at commit e0ef310, on gradient data, a
steady-state tile of 96 source rows and 46 destination beats (lane 2, its
third job) took 537 cycles. The first pass took 255 and the codes 4. In the
round trip of 114 cycles, 58 rows of the next fill landed and the second
pass read 14 rows into the held packer. The rest of the second pass took
162 cycles, 40 of them waiting for grants while four lanes were in their
second passes and shared the write port. A job took 508 cycles on average
after each lane's first, and 570 cycles a tile and lane in all, with the
lead-in jobs and the start and end of the descriptor.

With ``o`` above 0 the ring also ties the lanes together. A sender stalls
once eight of its beats wait in the next lane, and the next lane takes them
only when its job starts. A first pass therefore ends at least ``X`` cycles
after the next lane's job has started, where ``X`` is the part of the pass
after the sender's ninth foreign half. For a LINEAR source the first foreign
halves are in block 3 for ``o`` up to 8, block 2 for 12 and 16, block 1 for 20
and 24 and block 0 for 28. At ``o`` = 4 block 3 holds eight of them, the
ninth is the first of block 7, and ``X`` is about 9/16 of the pass, about 140
cycles at ``R`` = 96. At ``o`` = 8 the ninth lies in block 3 and ``X`` is
about 190. A lane's next job starts ``post`` = 4 + 114 + ``S`` + 2 cycles
after its first pass ends, with ``S`` the rest of its second pass, and around
the ring of ``LANES`` lanes the tile time is at least
``LANES * (X + post) / (LANES - 1)``. For the workload's copy (``o`` = 4,
``S`` about 140) that is about 480 cycles, close to the buffer bound, and at
``o`` = 8 about 540.

At the start of a descriptor every first pass waits for the token of the job
before it, and that chain begins with the lead-in job, whose fill takes two
read round trips (the line, then the beats).

The goal of 96 cycles a tile at six lanes is missed for tiles of 96 stored
rows. The steady-state figure of 88.3 cycles a tile, about 530 cycles a tile
and lane, is the slope between the rows of 64, 128 and 256 tiles, and is
within the goal. The start and end of the descriptor add about 1,000 cycles,
and every further row of tiles adds 80 to 120 for its lead-in job, so the
workload's 64 tiles take 105.20 cycles a tile. Over 64 tiles the goal is met
only by sources of fewer stored rows, such as gradient data of about 64
stored rows a tile, which took 95.31 cycles a tile in the workload run at
commit df3723e. At eight lanes the workload's copy takes 86.19
cycles a tile against the goal of 72.
