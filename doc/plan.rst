Kuusamo-CE plan
===============

Kuusamo-CE copies compressed surfaces between memory layouts for the GPU's
copy processors. It is built in ASAP7 as one top level, ``kuusamo``, that
holds ``LANES`` copies of one hardened lane, ``kuusamo_lane``. The engine
clock ``clk`` runs at 1.125 GHz (888.89 ps) and the AHB-Lite fabric clock
``hclk`` at 500 MHz, asynchronous to it. ``LANES`` is a parameter of
``kuusamo``, 8 as planned. Trial synthesis set it to 6, because the lane
came out at about twice its estimated size and six lanes bring the placed
total nearest the planned 206,000 cells. The sections before Six lanes derive
the plan at eight lanes and the estimated cell area. The section Six lanes
derives the outline fixed at RTL freeze, which runs R23 and R24 built, and
holds the clock, drop and hold budgets against what run R24 measured on it.
Where R24 measured nothing, run R22's figure on its larger die is given and
named.

Everything seen at the ports and registers, with exact bit positions, is in
Kuusamo-CE interface. The lane's internal design is in Kuusamo-CE lane, and
the model-checked protocols are in Kuusamo-CE protocol models.

Up to the section Six lanes every number is planned or derived, except
where a run is named, and those that rest on the SRAMs' abstract views or
typical-only timing are marked as estimates.

Block format and operations
---------------------------

A tile is 32 x 32 pixels of 32 bits, 4 KB, made of sixteen blocks of 8 x 8
pixels. A block sits in its own 256-byte slot and is either raw or a base
pixel with per-channel deltas of 1, 3 or 5 bits, stored in 64, 128 or 192
bytes. Each tile of a compressed surface has a 32-bit metadata entry with a
2-bit code per block. A sector is 8 pixels (256 bits), the lane datapath
width, and a half-sector of 4 pixels is the unit of the ring. The exact
formats are in Kuusamo-CE interface, section Memory format.

A descriptor names a source and a destination surface of the surface table,
a rectangle of whole destination tiles and a horizontal pixel offset ``o``
from 0 to 28 in steps of 4 (Kuusamo-CE interface, section Descriptors). A
copy is matched when both surfaces have the same format and layout and ``o``
is 0. Its payload bytes are copied unchanged and only the metadata is
re-tiled. Every other copy is mismatched. Each source tile is then
decompressed, re-ordered by the crossbar and recompressed, and when ``o`` is
not 0 its last ``o`` columns go to the next destination tile.

Descriptors run one at a time in the order accepted. The first read of a
descriptor waits for the last write response of the one before.

Top level
---------

The top holds the shared logic in a horizontal spine between the two lane
rows and in a strip along the west edge.

=========================== ==================================================================
unit                        pipeline
=========================== ==================================================================
descriptor queue            two entries behind ``desc_valid`` and ``desc_ready``, completion
                            with the tag on ``desc_done_tag``
tile-job splitter           one job at a time into its job register, copied in the next cycle
                            into the job register of the addressed lane's column, which holds
                            ``job_valid`` until the lane takes the job
read arbiter                per-lane request registers, round robin, a queue of four requests,
                            a two-entry AR port stage in the west strip whose full flags,
                            output pointer and handshake register alone take ``axi_arready``,
                            at most 128 reads counted from their take, and a FIFO of 128 lane
                            numbers that steers each beat from registered R handshakes
read return                 R register in the west strip, then a column return register for
                            ``rret_data`` and ``rret_error`` behind the column's own clock
                            gate, and an ungated ``rret_valid`` flop for each of the column's
                            two lanes
write arbiter               per-lane counters of requested beats, metadata first, round robin,
                            3 - c extra registers on the grant to column c
write bus                   one registered stage per column, column 0 included, merging its
                            north and south lane, the stages chained west to a skid FIFO with
                            an address and a data read pointer, and two-entry AW and W port
                            stages
write responses             B register, FIFO of lane numbers in grant order, a ``wrsp_valid``
                            register for each lane and one ``wrsp_error`` register for all
AHB-Lite registers          ``hclk`` registers, four-phase handshake to the surface table in
                            the ``clk`` domain
reset and scan              ``rst_n`` synchronizer, a tree of reset registers (root, column,
                            leaf) with the same number of stages to every lane, retiming
                            registers for the lane scan chains
=========================== ==================================================================

Column c holds north lane c and south lane LANES - 1 - c, so that both face
the spine at the same place along it. Every spine register of the read
return, the job path and the write bus serves one column.

Read data passes the R register, the return register of its lane's column
and the lane's input register, and is written into the tile buffer as two
rows in the next two cycles. A beat taken on the port in cycle r is in the
R register in r + 1, in its column's register in r + 2 and in the lane's
input register in r + 3. Its low row is written at the end of r + 3 and its
high row at the end of r + 4, on the fifth edge after the port, which is the
specification's limit of 5 cycles. Both rows pass the same three registers,
so the read return has no mid-spine register: a register stage more on the
data would write the high row on the sixth edge.
``make check-read-latency`` counts, on every ``axi_rdata`` bit of the
routed netlists, the register stages and the write edge of the first row.
That was 4 cycles on the routed netlists of runs R22 and R24, and 4 as well
on the flow's synthesized netlists of both levels at commit ec70244. The high
row's extra cycle comes from the lane's row sequence and is not in that
count.

Each column return register loads only for a beat of one of its two
lanes. Its clock gate takes its enable from the beat's lane select, which
the read arbiter registers in the cycle of the R handshake, so the enable
comes from a register. The same select loads each lane's ``rret_valid``
flop in the column, which is reset, is not gated and loads in every
cycle, so it is high for one cycle a beat. Only ``rret_data`` and
``rret_error`` are behind the gate.

The arbiter takes a beat's lane from its FIFO of lane numbers. The FIFO
takes each AR's lane from the register that holds the AR handshake, and an
entry pushed in cycle t can be the head in t + 1. While a beat is held for
the FIFO's pop, the next beat's lane is the FIFO's second entry. An R beat
may follow its AR in the very next cycle, when the FIFO does not hold its
lane yet, and the select then takes the lane from the handshake register.
The lane is still pushed from that register, and the beat pops it in the
next cycle like any other, so the push and the pop cancel and the head
stays right. The arbiter counts a read from the cycle in which it decides
to take the request to the R handshake, and takes none while 128 are
counted. The queue, the port stage and the handshake register are inside
that count, so the FIFO never holds more than its 128 entries.

A job goes from the splitter's job register to its column job register in
the next cycle. A valid flop of the column holds ``job_valid`` of the
addressed lane until the lane takes the job. The splitter keeps its own
copy of the offers in flight, so that it starts the next job from local
registers. It sets a lane's copy when it issues the job and clears it in
the cycle after the one in which that lane's ``job_valid`` and
``job_ready`` are both high, and it issues a job only while no copy is
set. The handshake at the lane's pins is that of Kuusamo-CE interface,
section Jobs.

Every beat on the write bus reaches the skid FIFO a fixed number of cycles
after its grant, because the grant to column c waits 3 - c extra cycles
(LANES/2 - 1 - c in general) and the beat then passes c + 1 stages, column
0's included. Beats never meet in one stage or overtake one another, so the
B responses can return to the lanes in grant order. Because column 0 has a
registered stage like the others, the clock gates of the FIFO's slots take
their enable from registers alone.

The FIFO has an address and a data read pointer, which feed the AW and the
W port stage and follow the write pointer apart, so that either part of the
traffic can run up to the whole depth ahead of the other. The write
arbiter keeps a reservation count for each of the two parts. It counts a
grant on both in the cycle in which it decides it, takes a part's count
down when that part leaves the FIFO for its port stage, and decides a grant
only while both counts are below the depth. A slot therefore takes a new
beat only once both parts of its last beat have left, so no beat can
overflow the FIFO or overwrite a part still waiting, however long it is in
flight and however long either ready input stays low. The depth sets the
rate instead. The grant register loads in the cycle after the decision, the
beat is in its slot LANES/2 + 3 cycles after that (two of them in the lane),
it can leave the slot in that cycle, and the arbiter sees the slot free in
the next. One grant a cycle therefore needs LANES/2 + 5 slots, 8 at six
lanes and 9 at eight.

The AR, AW and W ports each have a two-entry port stage. The request queue,
or the FIFO through the read pointer of the stage's part, writes the entry
at the stage's input pointer whenever that entry is empty, which registers
alone decide, and the port shows the entry at its output pointer. A ready
input moves only the output pointer and the full flags, and on AR the
handshake register behind them, never the entries, so the late
``axi_arready``, ``axi_awready`` and ``axi_wready`` reach a few flops.

Lane
----

=================================== ==========================================================
unit                                function
=================================== ==========================================================
read-return unpack                  holds one 512-bit beat and writes it as two tile-buffer
                                    rows in the next two cycles, ahead of every other user
delta decompressor                  reads a stored block row by row, one sector a cycle out
sector crossbar                     8 x 8 words of 32 bits from the current sector or the one
                                    staged before it
recompressor                        per-channel minimum and maximum in a first pass, packing
                                    in a second
metadata re-tiler and tracker       own 512-bit line register, staging into the 256x32 macro
                                    one entry a cycle, release of payload after the metadata
                                    write's OKAY
write packer                        builds 512-bit beats with strobes from two rows
ring sender and receiver            half-sectors and tokens to the next lane, a FIFO of 8 from
                                    the previous one
=================================== ==========================================================

The tile buffer is the two 256x128 macros used side by side as one 256-bit
memory of 256 rows with two slots of 128 rows. Macro 0 holds words 0 to 3 of
each sector and macro 1 words 4 to 7, so either half of a sector can be
written alone. Each macro takes one access a cycle and its read data is valid
in the cycle after the access. The 256x32 macro stages the metadata entries
of up to 256 tiles.

Matched copies
~~~~~~~~~~~~~~

The splitter cuts each destination row of a matched copy into runs and
spreads them over all lanes. A run is r tiles long, the smallest r with
r x ``LANES`` at least ``width``, but at most 256. Each row's first run starts
at its first tile (``dst_x``, with the source at ``src_x``), each further run
just after the run before, and the row's last run takes the tiles
left. A lane fills one slot while the other drains.
Both need both macros for every row, so a lane moves one row (32 bytes) a
cycle in all, 16 bytes each way, and four busy lanes fill both 64-byte ports.
Only the stored size of each block is read and written.

Mismatched copies
~~~~~~~~~~~~~~~~~

The splitter gives one job per source tile, in ring order, so that a tile's
successor is always on the next lane. A row of n destination tiles reads
n + 1 source tiles. The first is read only for its foreign part, and the
foreign part of the last is dropped.

A mismatched tile takes three passes over the tile buffer:

#. The fill writes the source tile into slot A (up to 128 row writes).
#. The first pass reads slot A through the decompressor and crossbar, writes
   own half-sectors into slot B, sends foreign half-sectors on the ring and
   writes the ones arriving from the ring into slot B (about 256 accesses a
   macro).
#. When the token for slot B's tile has arrived and the own part is
   complete, the codes are final and the metadata entry is written. Once
   its beat is granted, the second pass reads slot B through the
   recompressor into the packer (128 reads), which offers the tile's payload
   only after the B response is OKAY.

The next tile's reads are issued during the first pass, each row pair once
the first pass has read it, so its beats land while the metadata write waits
for its B response, and the second pass fills the packer in the buffer
cycles that they leave free. The fill and the second pass then share the
buffer for 256 cycles, so a tile takes 256 + 256 = 512 buffer cycles.

The fill does not land within the round trip for every source. A lane issues
at most one read every three cycles (Kuusamo-CE interface, section Lane
partition ports), and its 32 outstanding reads cover a read loop of about
106 cycles, so at most about 70 rows land in the 118 cycles from the end of
the first pass to the metadata response at a latency of 100. The rows of a
larger source land during the second pass and take a buffer cycle each. A
tile with destination metadata therefore takes about R + 390 cycles for R
stored source rows up to about 70, and about 2R + 320 above: about 510 for
the workload's tiles of 96 rows and about 575 for a raw source (estimates,
Kuusamo-CE lane, section Cycle budget).

Throughput
~~~~~~~~~~

========================== ============================ ==============================
case                       lane bound                   port bound
========================== ============================ ==============================
matched                    16 B a cycle each way        64 B a cycle each way
                           a lane                       (four busy lanes)
mismatched, 8 lanes        P / 8 for a tile time P,     65 write beats a tile for a
                           64 to 72 cycles a tile       raw destination
========================== ============================ ==============================

A raw destination needs 64 payload beats and one metadata beat a tile, so
at eight lanes the write port and the lanes bind alike at 65 cycles a tile.
The read port carries 64(n + 1)/n beats a destination tile for a raw source
in rows of n tiles (72 at n = 8, 66 at n = 32), and fewer for compressed
sources, which read only stored sizes. The mismatched figure is the slowest
of these bounds. The goals are at least 60 bytes a cycle matched and at most
72 cycles a tile mismatched at eight lanes, measured in the workload run
against a memory that answers 100 cycles after each request. The workload's
mismatched copy is 32 x 2 tiles at ``o`` = 4 from compressed LINEAR to
compressed QUAD, whose source tiles hold 96 stored rows (code 2 in every
block). At six lanes the mismatched goal is at most 96 cycles a tile
(section Mismatched throughput).

Ring link
~~~~~~~~~

Each lane sends to the next a forward link of ``ring_out_valid``,
``ring_out_token`` and ``ring_out_data`` (one half-sector) and receives
``ring_out_credit`` back. Every signal runs flop to flop in one cycle with no
logic between the lanes. The receiver holds 8 half-sectors and moves up to
two a cycle into slot B, one to each macro. It returns one credit for each
entry it frees, which covers a credit loop of at least 5 cycles. A
half-sector is written only once the receiver has started the matching job,
so a full FIFO stalls the sender's first pass and never the receiver. The
token follows the last foreign half-sector of a tile on the same link, so
order is kept. The foreign part of a tile is at most 28 x 32 pixels (224
half-sectors), which fits the 256-cycle first pass at one half-sector a
cycle. The ring order is lanes 0 to 7 and back to 0 (Kuusamo-CE interface,
section Ring link).

Ordering rule
~~~~~~~~~~~~~

No payload write of a destination tile is issued before the write of its
metadata entry has an OKAY response. The tracker in each lane enforces it. A
destination without metadata releases its payload as soon as it is ready. An
error response to a metadata write discards the payload of that tile, and
the job still finishes with its ring traffic so that no other lane waits
(Kuusamo-CE interface, sections Write order inside a descriptor and Errors).

Floorplan
---------

The die is a 2:1 rectangle. The lanes stand in two rows of four north and
south of a horizontal spine. North lanes are 0 to 3 from west to east in R0,
and south lanes are 7, 6, 5 and 4 from west to east in R180, so every lane's
spine edge faces the spine, and the ring runs east along the north row and
west along the south row. The hops 3 to 4 and 7 to 0 cross the spine at its
east and west ends. Top cells stand only in the spine and in the west strip.

::

   248.94 +------+--------+--+--------+--+--------+--+--------+
          |      | lane 0 |  | lane 1 |  | lane 2 |  | lane 3 |  R0
   139.59 |      +--------+--+--------+--+--------+--+--------+
          | west |               spine, 30.24 um               |
   109.35 | strip+--------+--+--------+--+--------+--+--------+
          |      | lane 7 |  | lane 6 |  | lane 5 |  | lane 4 |  R180
        0 +------+--------+--+--------+--+--------+--+--------+
          0     16                                         497.92

The ASAP7 rows are 0.27 um high and the site is 0.054 um wide, so every
outline below is a whole number of rows and sites.

Lane outline
~~~~~~~~~~~~

The lane is sized from its cells and macros at the specified 56%
utilization. The cell area is the estimate of 24,000 cells at 0.16 um2 each.

================================== ==================================== =========
item                               arithmetic                           um2
================================== ==================================== =========
cells                              24,000 x 0.16                        3,840
two fakeram_256x128                2 x 16.72 x 84.0                     2,808.96
one fakeram7_256x32                8.36 x 42.0                          351.12
lane core                          (3,840 + 3,160.08) / 0.56            12,500
================================== ==================================== =========

The outline follows from the 2:1 die with a 30 um spine, channels of 8 um and
a 16 um west strip. For a lane w wide and h high, 16 + 4w + 3 x 8 = 2(2h + 30)
gives w = h + 5, and w x h = 12,500 then gives h = 109.3 um and w = 114.3 um.
On the row and site grid the lane is 405 rows by 2,120
sites, 114.48 x 109.35 um (12,518 um2), and cells and macros take 55.9% of
it. The macro sizes come from the SRAMs' abstract views, so the outline is an
estimate until the trial netlist confirms the cell area.

The macros fit as follows, in the lane's own frame with the spine edge at
y = 0:

* The west 256x128 stands upright at x = 0, mirrored so that its pins face
  east. The east one stands at x = 97.76 in R0, pins facing west.
* Both have their lower edge on row 93 (y = 25.11) and their upper edge at
  109.11, 0.24 um inside the far edge.
* The 256x32 stands upright at x = 21.72, mirrored, from row 249
  (y = 67.23) to 109.23. The 5 um channel between it and the west 256x128
  gives access to the west macro's pins behind it, whose wires reach the
  datapath on M5 over the 256x32 (the fakeram blockages cover M1 to M4
  only).
* The datapath and crossbar use the 67.7 um between x = 30.08 and 97.76.
  The 25.11 um band between the macros and the spine edge holds the unpack
  and the write packer.

Every fakeram pin is on one long edge (M4), and each input needs about 50 ps
of hold at every corner. The pin sides of the macros are therefore kept free
of other blockages so that about five buffers an input can stand there. The
other sides get a 2 um halo.

Die
~~~

=========================== ================================================ ==========
item                        arithmetic                                       um
=========================== ================================================ ==========
width                       16 + 4 x 114.48 + 3 x 8                          497.92
height                      2 x 109.35 + 30.24                               248.94
spine                       112 rows                                         30.24
ratio                       497.92 / 248.94                                  2.0002
area                        497.92 x 248.94                                  123,952 um2
=========================== ================================================ ==========

The planned figure of about 502 x 251 um came from rounded lanes. Its own
parts add up to 500 x 248 um, which is 2.016:1, so the outline here replaces
it. The lane columns start at x = 16.00, 138.48, 260.96 and 383.44, the south
row spans y = 0 to 109.35 and the north row 139.59 to 248.94. The die is 922
rows high. The channels hold no cells.

Lane pins
~~~~~~~~~

All lane pins except ``clk`` are on the spine edge, on M3 and M5. ``clk`` is
an M5 pin at the lane centre (57.24, 54.675), where the top drops its clock
from M7.

=========================================== ======= ===================================
group (west to east along the edge, R0)     pins    contents
=========================================== ======= ===================================
ring input                                  131     ``ring_in_*``
read return                                 514     ``rret_*``
control, requests, status, reset and scan   212     ``job_*``, ``rreq_*``, ``wrsp_*``,
                                                    ``wreq_request_*``, ``wreq_grant*``,
                                                    ``sts_*``, ``rst_n``, scan ports
write beat                                  611     ``wreq_valid``, ``wreq_addr``,
                                                    ``wreq_data``, ``wreq_strobe``
ring output                                 131     ``ring_out_*``
total                                       1,599
=========================================== ======= ===================================

The technology LEF gives M3 a pitch of 0.036 um and M5 0.048 um, both
vertical, so they reach the horizontal spine edge. Over 114.48 um that is
3,180 M3 tracks and 2,385 M5 tracks. With a pin on every third track the edge
holds 1,060 pins on M3 and 795 on M5, 1,855 in all, and the 1,599 pins fill
86% of those places. With a pin on every other track there are 2,782 places
and the pins fill 57%. The pin script spreads each group over its share of
the edge on both layers. In the south lanes the R180 orientation reverses the
order along the die, so the ring input is at the east corner there, which is
where the ring arrives.

Top pins
~~~~~~~~

``clk`` is an M7 pin at the middle of the north edge (x = 248.96 at eight
lanes, and for six lanes see section Clock at six lanes). Every other top
pin is on the west edge, centred on the spine. At six lanes the scan ports
are ``scan_in[28:0]`` and ``scan_out[28:0]``, 60 pins, and the west edge
holds 1,470 (run R22).

========================== ======= =======================================================
interface                  pins    ports
========================== ======= =======================================================
AXI read                   558     ``axi_ar*`` (42 with address), ``axi_r*`` (516)
AXI write                  624     ``axi_aw*`` (42), ``axi_w*`` (578), ``axi_b*`` (4)
descriptor                 139     ``desc_*``
AHB-Lite                   86      ``ahb_*``
AXI, descriptor and AHB    1,407
clocks and resets          3       ``hclk``, ``hresetn``, ``rst_n``
scan                       76      ``scan_en``, ``test_mode``, ``scan_in[36:0]``,
                                   ``scan_out[36:0]``
west edge in all           1,486
========================== ======= =======================================================

The west edge is vertical, so its pins are on the horizontal layers M4
(pitch 0.048 um) and M6 (0.064 um). With a pin on every other track the edge
takes 10.4 pins a micrometre on M4 and 7.8 on M6. The pins take at most 45%
of those places: the 1,470 pins of the built top stand over 180 um centred
on the spine (y = 67.41 to 247.41 on R22's die, 66.33 to 246.33 on the
frozen die), beside the lane rows as well as the spine. Until run R20 they
filled 90% of the places over 90 um, and each AXI read pin there, 16 to the
micrometre, took three to six hold buffers;
detailed routing then left every one of its violations in 8 x 10 um beside
those pins.

Spine routing
~~~~~~~~~~~~~

The 512-bit buses run along the spine on M4 and M6, and on M6 over the lane
rows beside it, with their registers and repeaters in the spine. Near the
west end the spine carries the read return (about 520 signals), the write bus
(about 615), the job bus (161), the eight lanes' read requests (288) and
about 130 control and scan signals, some 1,700 in all. The 30.24 um spine
has 630 M4 tracks and 472 M6 tracks, of which the power via stacks under the
M8 straps leave about 320. M6 over each lane row adds about 1,160 free
tracks. That is about 3,300 tracks against 1,700 signals, so the buses fit at
about half the tracks if the M6 routes over the lane rows are used.

Clock
-----

The top builds a scripted H-tree on M6 and M7. A trunk runs on M7 from the
north pin down to the spine and on M6 for 8 um east to the root buffer, which
stands at the centre of the lane array (256.96, 124.47) in the middle of the
spine. The die's centre line is 8 um west of the array's, because of the
west strip. The trunk is shared by every tap, so the jog adds no skew. No
cell can stand over lane 1 or in a channel, so the trunk runs its 124.47 um
unbuffered.

The root drives a north and a south subtree. Each is a balanced binary tree
whose buffers stand in its half of the spine at the half-row centres
(x = 134.48 and 379.44) and at the lane centres (x = 73.24, 195.72, 318.20
and 440.68). The last segment of each branch runs on M7 over the lane to its
centre tap. Every tap is about 254 um of wire from the root (122.48 um to
the half-row buffer, 61.24 um to the lane buffer, about 62 um over the lane,
and 8 um from the root to the subtree), so the tree is balanced by shape.
The hops 3 to 4 and 7 to 0 join registers whose clocks part at the root.

Every spine register that faces one lane takes its clock from that lane's
buffer (its column buffer), through a local branch whose delay matches the
lane's tap-to-register insertion. A path across the lane boundary then
shares the tree down to that buffer. These registers and the lane's
spine-facing registers are balanced to within 10 ps at FF. Three kinds of
spine register face more than one lane and cannot match every lane's clock:
the column return and job registers and the write stages, each facing a
north and a south lane, and the grant registers, which may be shared by a
column. A column's return and job registers take their clock from one of
its two lanes' branches, and their pins toward the other lane are budgeted
for clocks that part at the root, like the ring. The west
strip's registers take their clock from the root, balanced to the lanes.

=============================================== ==========
clock budget (SS)                               ps
=============================================== ==========
tap arrival spread                              25
H-tree insertion, pin to tap                    200
lane insertion, tap to register                 300
total insertion                                 595 at most
skew over all registers, flat                   100
=============================================== ==========

The H-tree and lane parts add up to 500 ps, which leaves 95 ps of the 595 ps
for the driving cell at the clock port (about 25 ps) and the 5% late derate
on 500 ps (25 ps). Of the 100 ps of flat skew, 25 ps is the tap spread and
10 ps the balance at the spine, so the lane's own tree keeps its skew within
60 ps. Its port registers stay within 30 ps of its mean arrival at every
corner. The lane's SRAM clock pins are on the register tree and not on a
separate macro tree.

Power grid and IR drop
----------------------

The lane has M1 and M2 rails (0.018 um, every 0.54 um for each net) and M5
straps (0.216 um, each net every 5.4 um), which are its supply pins. The
fakeram power pins are M4 strips across each macro (110 a net on the
256x128), which the M5 straps cross. The straps were 0.12 um until run R11:
the top's drop analysis counts the lanes' strap pins as wires, and on run
R10's routed top halving M5's resistance alone cut the worst drop at the
lanes from 22.4 to 14.7 mV. With 0.216 um straps the routed lane dropped
0.22% (VDD) and 0.27% (VSS) and the routed top 0.95% and 1.32% (runs R11
and R12).

The top has an M8 and M9 mesh over the whole die. The straps are 1.6 um wide
and each net has one every 10 um on both layers, M8 horizontal and M9
vertical, with VDD centred at 7.5 + 10k um and VSS at 2.5 + 10k um from the
die's lower-left corner. Via stacks join each M8 strap to the
M5 straps of its net below, over the lanes and in the spine. The top's own
cells have the lane's rail and M5 pattern, and M6 and M7 carry only the via
landings. The top is fed at bumps 50 um apart for each net, with a 16 um pad.
VDD pads are centred at (12.5 + 50i, 12.5 + 50j) and VSS pads at
(37.5 + 50i, 37.5 + 50j), i = 0 to 9 and j = 0 to 4, so every pad covers two
straps of its net on each layer. Each bump is given to the drop analysis as
the points of its M9 straps under its pad.

The static drop limit of 3% is shared as 0.5% in the lane and 2.5% in the top,
because the two drops add. At the typical corner (0.7 V) that is 3.5 mV and
17.5 mV.

Power density
~~~~~~~~~~~~~

All power figures are estimates until the workload run gives the activity.
The macro figures are the specification's assumption for SRAMs that have only
an abstract view.

======================= ========================================================= ==========
item                    basis                                                     mW
======================= ========================================================= ==========
lane registers          about 6,500 at 1.3 fJ a cycle of clock-pin energy         6
                        (kit Liberty, typical), 60% ungated
lane clock tree         buffers from the tap                                      1.5
lane logic              24,000 cells at 15% activity, about 1 fJ a transition     4
lane leakage            typical corner                                            0.5
lane macros             2 x 5 + 2                                                 12
lane in all             24 mW on 12,518 um2, 1.92 W/mm2                           24
top                     registers and logic 9 mW, the spine buses (about 95 pF    24
                        at a quarter toggle a cycle) 13 mW, H-tree 2 mW, on
                        23,805 um2, 1.01 W/mm2
die                     8 x 24 + 24 = 216 mW on 123,952 um2, 1.74 W/mm2           216
======================= ========================================================= ==========

Each bump then feeds 50 x 50 um2 at 1.74 W/mm2, 4.35 mW or 6.2 mA for each
net.

Lane drop
~~~~~~~~~

The lane is fed over its M5 straps. A rail between two straps 5.4 um apart
carries about 1.0 uA/um at 1.9 uA/um2 over the cell area (12 mW on about
9,000 um2). M1 and M2 in parallel have 28 ohm/um, which gives
1.0 uA/um x 28 ohm/um x 5.4 um x 5.4 um / 8 = 0.1 mV. The via stack at each
crossing (V2 to V4, one cut each, 46 ohm) carries 5.6 uA, 0.26 mV. A 256x128
draws 7.1 mA through about 330 single V4 cuts where the M5 straps cross its
M4 strips, 0.25 mV, and its strips add under 0.1 mV. The lane's drop comes to
about 0.1% (estimate), well inside its 0.5%.

Top drop and the feed points
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A feed point at one node of the mesh makes each bump's 6.2 mA enter one
strap at one spot. A resistor-lattice estimate of one 50 um cell of the
planned mesh (0.4 ohm a square on M8 and M9, load drawn at the strap
crossings) gives these drops in the mesh alone:

=========================================== ============
feed                                        M8 and M9
=========================================== ============
one point a bump                            1.09%
M9 strap points under the 16 um pad         0.33%
=========================================== ============

The feed model alone therefore moves 0.76% of the top's 2.5%. The drop below
M8 (via stacks, the top's lower grid and its rails) comes on top. The
sign-off tool's ASAP7 notes (signoff help closing) report 2.7% with one
point a bump and 1.3% with the points under a 16 um pad, at 1.6 W/mm2 and the
same bump pitch, which is 2.9% and 1.4% scaled to 1.74 W/mm2. Taking 1.4%
less the mesh's 0.33% as the part below M8 (about 1.1%), the planned mesh
comes to about 2.2% with one point a bump and 1.4% with the pad's strap
points (estimates). One point a bump thus fails the top's 2.5% on the notes'
grid and leaves 0.3% on the planned one, for a power figure that is itself
an estimate. A bump also touches every strap under its pad, so the pad's
strap points are the model that matches what is built.

Timing budgets
--------------

The slow corner is SS (0.63 V, 100 C), and hold is also checked at FF.
Setup uncertainty is 27 ps and hold uncertainty 10 ps, with 5% derates on
cells and nets, early and late, and 10% on the SRAMs, which have only a
typical view. SLVT stays under 35% of the cells and hold buffers under 10% of
the cell area at each level.

Top
~~~

============================== ===================================================================
path                           budget
============================== ===================================================================
AXI ports                      490 ps outside, 398.89 ps inside, to or from a west-strip register
descriptor                     355 ps outside, 533.89 ps inside
AHB-Lite and ``hresetn``       900 ps outside of the 2 ns fabric period, 1,100 ps inside
read data                      5 cycles from the west edge to the farthest tile buffer
west strip to column register  one cycle over up to about 620 um at six lanes, from the R
                               register in the strip (x below 89.424 um) to the east column's
                               band (x = 453.44 to 622.672 um), repeated on M4 and M6
column register to lane pins   inside the column, within the read-return and column-input
                               budgets
job register to its column     one cycle along the spine
write stage to write stage     one cycle over the column pitch, 122.48 um at eight lanes and
                               181.008 um at six
ring hop                       one cycle, flop to flop, no logic, hold delay in the receiver
crossings                      set_max_delay -ignore_clock_latency of 888.89 ps with
                               set_false_path -hold, through synchronizers and the handshake only
============================== ===================================================================

The SRAM clock-to-output of 218 ps and setup of 50 ps are estimates from the
typical-only model. With the 10% derate a path from an SRAM read keeps about
600 ps for logic, and a path into an SRAM about 715 ps, which is why the lane
is pipelined for about 12 to 15 gate levels between registers.

The lane's flow keeps 10 ps of hold margin, because flat timing reads hold
inside a block a few picoseconds worse than the block alone.

Lane port budgets
~~~~~~~~~~~~~~~~~

Every lane output is driven from a register and every input is registered
before use (Kuusamo-CE interface, section Lane partition ports). Each
boundary path therefore has a register at each end, and the budget shares
out the period between the top (or the neighbouring lane) and the lane.
Every delay counts from the lane's mean clock arrival (``at_mean_arrival
clk``).

The clock of the register at the far end of a path differs from the lane's
mean arrival by an offset:

* A register on the lane's own column buffer is balanced to the lane within
  10 ps at FF, and differs from it only below the column buffer, where the
  tap segment (about 20 ps) adds 5% a side, 1 ps each. Its offset is
  10 + 1 + 1 = 12 ps. Since run R23 the H-tree takes these registers' branch
  off the side net beside the column buffer, so that each tap net drives
  its lane's pin alone, and the two clocks part one buffer earlier: the
  column buffer and the tap, about 50 ps at SS, add 2.5 ps a side, and the
  offset becomes 15 ps. The lane's budgets still carry 12 ps.
* A register whose clock parts from the lane's at the root (the ring hops
  3 to 4 and 7 to 0, the column return and job registers toward one of
  their two lanes, the write stages, the grant registers and the scan
  retiming registers) can differ by the tap spread of 25 ps plus 5% of
  about 150 ps of H-tree on each side. Its offset is 25 + 7.5 + 7.5 =
  40 ps.

The 300 ps inside each lane is not in these offsets. The lane's own run
derates both its reference register and the register at the port by 5%,
which stands for the lane's tree and for the same length of tree at the far
end (15 ps a side at SS, about 9 ps at FF, where a BUFx2 takes 14 ps against
25 ps at SS). For a hop that parts at the root, the hold margin in SS terms
is 25 ps of spread, 2 x 5% x (150 + 300) = 45 ps of OCV and 10 ps of hold
uncertainty, 80 ps in all. The lane's own run counts 30 ps of the OCV and
the 10 ps of uncertainty, and the budget carries the spread and the H-tree
OCV, 40 ps.

The far-end registers are taken as LVT scan flops (SDFHx1). From the kit's
Liberty their clock-to-output is at most 90 ps at SS with a boundary load and
at least 27 ps at FF, their setup 25 ps at SS and their hold 10 ps at FF.
These are estimates. With ``top max`` and ``top min`` the longest and shortest
delay between the far-end register and the lane pin:

* input max = offset + 90 + top max
* input min = 27 + top min - offset
* output max = top max + 25 + offset
* output min = top min - 10 - offset

============== ======= ======= ======= ====================================================== ======= =======
group          dir     offset  top max top min and notes                                      max     min
============== ======= ======= ======= ====================================================== ======= =======
column in      in      12      198     0                                                      300     15
column out     out     12      313     0, the arbiters may have logic after the pin           350     -22
read return    in      40      270     50, a hold delay behind each column return register    400     37
grant          in      40      170     0                                                      300     -13
write beat     out     40      235     10, the column stage's merge gate                      300     -40
ring in        in      40      28      0, the sender's pin time (211.9 ps) replaces the 90    280     -13
ring out       out     \-      \-      the receiver carries the hold delay                    650     0
scan in        in      40      300     0, from the west strip                                 430     -13
scan out       out     40      335     10, to the west strip                                  400     -40
============== ======= ======= ======= ====================================================== ======= =======

The two ring groups meet in one hop. A sender keeps 888.89 - 27 - 650 =
211.9 ps from its register to its pin, the top's wire adds at most 28 ps
(32 um across the spine at the end hops), and the receiver's clock can be
40 ps early, which makes 279.9 ps against the ring input's 280 ps. An output
min of 0 asks the sender only for its clock-to-output (about 28 ps at FF with
its own derate and uncertainty), which is what the receiver's input min
assumes. At six lanes the end hops cross the 79.92 um spine, more than the
32 um counted here. Flat timing read at least +276.3 ps of setup on every
hop of run R22, and at least +48.2 ps of hold at FF on every hop of run R24.

The job inputs are in the column-in group, whose offset of 12 ps holds for
the lane whose branch clocks the column job register. Toward the other lane
of the column the offset is 40 ps, and the group's 300 and 15 ps then hold
with a top max of at most 300 - 40 - 90 = 170 ps and a top min of at least
15 - 27 + 40 = 28 ps. That is a path inside the column with about two hold
buffers on each of that lane's 154 job pins. The column's valid flops also
take ``job_ready`` of both lanes, which is in the column-out group. Toward
the lane whose clock parts at the root, its 350 and -22 ps hold with a top
max of at most 350 - 25 - 40 = 285 ps and a top min of at least -22 + 10 +
40 = 28 ps, about two more buffers a column.

The lane keeps the rest of the period. For inputs that is 888.89 - 27 - max
from the pin to the register (561.9 ps for the column inputs, 461.9 ps for
the read return, 581.9 ps for the ring), and for outputs the same from the
register to the pin (511.9 ps for the column outputs, 561.9 ps for the write
beats, 211.9 ps for the ring).

Lane SDC values
~~~~~~~~~~~~~~~

The lane's constraints use exactly these values, in ps against
``[at_mean_arrival clk]``, in both modes. In mode ``shift`` the 10 ns period
leaves the max values ample room, and hold does not depend on the period.

============== ===================================================================== ===== =====
group          ports                                                                 max   min
============== ===================================================================== ===== =====
column in      ``rst_n``, ``job_valid``, ``job_data``, ``rreq_ready``,               300   15
               ``wrsp_valid``, ``wrsp_error``
column out     ``job_ready``, ``rreq_valid``, ``rreq_addr``, ``wreq_request_meta``,  350   -22
               ``wreq_request_data``, ``sts_busy``, ``sts_job_done``,
               ``sts_read_error``, ``sts_write_error``
read return    ``rret_valid``, ``rret_data``, ``rret_error``                         400   37
grant          ``wreq_grant``, ``wreq_grant_meta``                                   300   -13
write beat     ``wreq_valid``, ``wreq_addr``, ``wreq_data``, ``wreq_strobe``         300   -40
ring in        ``ring_in_valid``, ``ring_in_token``, ``ring_in_data``,               280   -13
               ``ring_out_credit``
ring out       ``ring_out_valid``, ``ring_out_token``, ``ring_out_data``,            650   0
               ``ring_in_credit``
scan in        ``scan_in``                                                           430   -13
scan out       ``scan_out``                                                          400   -40
============== ===================================================================== ===== =====

``scan_en`` and ``test_mode`` are held by case analysis, at 0 in ``func`` and
at 1 in ``shift``. For an input the values are the -max and -min of
set_input_delay, for an output those of set_output_delay. The clock
uncertainty is 27 ps for setup and 10 ps for
hold, as at the top.

Hold buffers
~~~~~~~~~~~~

At FF the lane must add 38 ps minus the input min on an input (9 + 9 ps of
its own derate, 10 ps of uncertainty, 10 ps of hold), and 1 ps minus the
output min on an output (28 ps less the 27 ps clock-to-output). With a BUFx2
of 14 ps and 0.0729 um2 (estimates from the kit's Liberty) that comes to:

=========================== ======= =========== ==========
item                        pins    buffers     um2
=========================== ======= =========== ==========
column in                   158     2 each      23.0
column out                  42      2 each      6.1
grant and ring in           133     4 each      38.8
write beat                  611     3 each      133.6
scan in and out             8       3 or 4      2.0
SRAM inputs                 318     5 each      115.9
read return and ring out    645     none        0
lane in all                         4,383       319.5
=========================== ======= =========== ==========

That is 8.3% of the planned 3,840 um2 of cells, under the 10% limit but close
to it. The write beats are the largest item, because their column stage
cannot take both lanes' clocks. The SRAM figure is the upper bound from the
50 ps that fakeram inputs need, and is an estimate.

In the top the read-return delay behind each column return register takes
about four buffers on each of its 514 bits (150 um2), and the job pins and
``job_ready`` of the column's lane whose clock parts at the root about two
on each of 155 (23 um2), 173 um2 a column. The write bus parts at a
half-row or subtree buffer on every hop from one stage to the next and from
column 0's stage to the skid FIFO, which the root clocks. Each such hop
takes about one buffer on each of 611 bits (45 um2), with four hops at
eight lanes and three at six. Column 0's legs from the R register (515
bits) and from the splitter's job register (155 bits) part at the root as
well, over only about 100 to 250 um, and at one buffer a bit they add 49
um2. At six lanes that comes to 3 x 173 + 3 x 45 + 49 = 703 um2, and to
4 x 173 + 4 x 45 + 49 = 921 um2 at eight.

Run R22's routed top had 8,482.8 um2 of cells, 5.95% of it hold buffers
(about 505 um2), where the structure before the column registers was
estimated at 150 + 2 x 45 = 240 um2 at six lanes. The flow's synthesis of
the top alone at commit ec70244, with the lane as a black box of ports,
gives 6,739 um2 of cells against 5,814 um2 before, 925 um2 more. With the
estimate 463 um2 above the old one, the hold buffers would come to about
968 of 9,871 um2, 9.8% against the limit of 10%. The plan therefore
clocked the return registers of columns 1 and up 40 ps after the lanes'
mean arrival, to take their read-return delay out (300 um2 at six lanes)
and move their margin onto their leg from the R register, which runs at
least 180 um to column 1 and 370 um to column 2. Column 0's return register
kept its clock and its delay, because its leg from the R register is too
short to hold 40 ps more. Run R24 dropped the late clock, and its routed top
held far fewer hold buffers than this estimate (section Hold buffers at six
lanes). The lane budget stays as it is.

Test and reset
--------------

Every register has a synchronous reset except the synchronizer of ``rst_n``,
because no ASAP7 scan flop has an asynchronous reset. ``rst_n`` is asserted
asynchronously, must stay low for at least 8 ``clk`` cycles, and is released
through the synchronizer. The lanes leave reset a fixed number of cycles
later, through the same number of register stages to every lane, and
``desc_ready`` stays low until the last lane has left reset. ``hresetn`` is
asserted and released on an ``hclk`` edge, resets the ``hclk`` logic
directly and is timed like an AHB input, so the AHB block takes a transfer
in the first ``hclk`` cycle after ``hresetn`` rises. What each reset does alone is in Kuusamo-CE
interface, section Resets.

Clock gates are ICG cells behind the project's clock-gate wrapper. The enable is the
functional enable or the local reset, so that every register sees edges
during reset, and the test enable is ``scan_en``.

Scan is full scan with clock gating. A lane has 4 chains and the top 4 in
``clk`` and 1 in ``hclk``, so there are 4 x ``LANES`` + 5 scan ports each way
(37 at eight lanes). Each lane chain's input and output pass one retiming
register in the west strip, clocked by ``clk``. This keeps the lane scan
paths inside the 490 ps port budget of ``func`` and the lane's own scan
budget, and these registers are kept out of the top's own chains. In mode
``shift`` both clocks run at 10 ns, ``scan_en`` and ``test_mode`` are 1, and
every lane chain is two registers longer at the top than in the lane, one
retiming register at each end (2,858 or 2,859 flops against 2,856 or 2,857
in run R22).

The testbench runs each reset alone, in mid-traffic, and an access in the
first cycle after each reset ends (runs engine_reset, fabric_reset and
table_reset).

Six lanes
---------

Trial synthesis set ``LANES`` to 6 (runs, Trial synthesis and the lane
count): the lane synthesized to 49,500 cells and the top to 32,547, against
24,000 and 14,000 planned, so eight lanes would total about 432,000 cells
and six about 330,000. The lanes stand in two rows of three, and the outline
is derived again from the placed lane.

Frozen outline
~~~~~~~~~~~~~~

The outline fixed at RTL freeze is sized from the placed lane of run R11
(runs, Second pass), whose cells and macros take 11,237 um2. The lane is 430
rows high, and its core starts one row up from its spine edge, because the
supply rail on the edge would lose its vias. For the same reason the row
below the south lanes stays empty. flow/outline.mk sets the outline in whole
sites and rows since commit 5a4fff7, and runs R23 and R24 built it.

================== ======================================= =======================
item               arithmetic                              value
================== ======================================= =======================
lane core          11,237 / 0.56 = 20,066 um2 asked,       173.232 x 115.83 um,
                   3,208 sites by 429 rows                 20,065.5 um2 (56.0%)
lane width         401 x 0.432 um, a multiple of the       173.232 um
                   pitch common to the sites, M3 and M5    (3,208 sites)
lane               the core and its empty row, 430 rows    173.232 x 116.1 um,
                                                           20,112.2 um2
spine              296 rows                                79.92 um
channel            144 sites                               7.776 um
die height         2 x 116.1 + 79.92 + 0.27                312.39 um
west strip s       s + 3 x 173.232 + 2 x 7.776 =           89.424 um
                   2 x 312.39 gives 89.532 um, taken to    (1,656 sites)
                   the nearest multiple of 0.432 um
die width          89.424 + 3 x 173.232 + 2 x 7.776        624.672 um
ratio              624.672 / 312.39                        1.9997
die area           624.672 x 312.39                        195,141 um2
================== ======================================= =======================

The specification's limits hold this outline as die-area goals of at most
20,113 um2 for the lane and 195,142 um2 for the top (commit 4fd917d). Run
R24's lane meets its goal at 20,112.2 um2 and its top at 195,141 um2. R24's
lane placed at 55.7% of its core after repair, and its routed cells and
macros took 59.1%, which misses the 56% +/- 2 that ``make check-floorplan``
allows.

At 116.1 um the lane is still tall enough for the 256x128 macros to stand
upright at its west and east sides, with a band of about 32 um between
their lower ends and the spine edge.

The north lanes are 0 to 2 and the south lanes 5, 4 and 3, from west to
east, and the hops 2 to 3 and 5 to 0 cross the spine. Column c holds lanes c
and 5 - c. The lane budgets do not change, and there are 29 scan ports each
way.

Earlier outlines
~~~~~~~~~~~~~~~~

The frozen outline is the fourth at six lanes. The first kept the spine at
30.24 um and the west strip at 16.4 um, with lanes of 170.64 x 120.96 um
and a die of 543.89 x 272.43 um. Global routing of the top on that outline
(run R8) overflowed by 410,852, most of it at the west end of the spine and
in the first 40 um of the lane rows beside it, on M6 above all. Two causes
were taken out. The spine and the strip were too small for the buses and
the port registers at the west end, so the spine grew to 54 um and the
strip to 32.4 um, and the lanes, sized from the core of run R3 (20,640
um2), became wider and lower, 176.256 x 117.18 um (3,264 sites by 434
rows), to keep the die 2:1. And the supply stacks from the M5 straps to the
M8 mesh took the whole 1.6 um width of each M8 strap on M6, which closed
about a third of the M6 tracks over the die. They now take four rows of
cuts, about 0.3 um. The die grew by 12%, to 576.72 x 288.63 um (166,460
um2).

That outline still overflowed in global routing (run R12), by 3,776, all
of it horizontal in the spine beside lane column 0, where 2,697 nets cross
the spine against about 2,500 horizontal tracks on M2, M4 and M6. There the
column's write stage merges its north and south lanes, whose write pins lie
at opposite ends of the column because the south lane is turned, while the
write bus from the columns to the east and the read return pass through on
their way to and from the west edge. The spine therefore grew to 79.92 um,
which gives it about 48% more horizontal tracks, and the lanes kept their
size, so the west strip widened to 84.672 um to keep the die 2:1. The strip
then holds the skid FIFO and the port registers with room to spare, where
the spine's west end was filled to 63%. The die grew by 19%, to 628.992 x
314.55 um (197,849 um2).

On the 79.92 um spine global routing left no overflow (runs R13 and R14),
and run R14's detailed routing ended with no violation. Run R16, the lane
rebuilt from a clean checkout (runs, Fourth pass), placed the same lane as
R11: its router's passes, wire length and ECO equal R11's, and so did run
R19 on a third machine (runs, Sixth pass) and run R22, built by ``make
signoff`` from a clean checkout (runs, Seventh pass). R22 is the last run on
that die. For the freeze the lane was sized again from R11's placed lane at
56%, 2.6% smaller, and the strip took up the width (section Frozen outline).
On the frozen outline R23's global routing left no overflow and its
detailed routing 9 violations after ten passes, and R24's global routing
left 69, one a gcell, and its detailed routing none (runs, Eighth pass and
Ninth pass).

Bumps
~~~~~

The bumps keep their 50 um pitch and their offsets from the die's
lower-left corner, and every pad that fits wholly inside the die is used.
On the 624.672 x 312.39 um die that is 78 VDD pads (i = 0 to 12, j = 0 to 5)
and 72 VSS pads (i = 0 to 11, j = 0 to 5), as on R22's die. Each pad covers
two M9 straps of its net, and the drop analysis takes eight points on each,
2 um apart, so that VDD has 1,248 feed points and VSS 1,152. The sign-off
configuration includes them from a generated file, written by ``make
bumps`` from the die size, which holds the frozen die's points since commit
5a4fff7.

Lane pins at six lanes
~~~~~~~~~~~~~~~~~~~~~~

The 173.232 um spine edge of the lane has 4,812 M3 tracks and 3,609 M5
tracks. With a pin on every third track that is 2,807 places, of which the
1,599 pins take 57%, and with a pin on every other track 4,210 places, 38%.

Top pins at six lanes
~~~~~~~~~~~~~~~~~~~~~

The west edge of the frozen die, 312.39 um, holds the 180 um over which the
top's 1,470 west-edge pins have stood since run R21. R24's pin positions
were not recorded.

Clock at six lanes
~~~~~~~~~~~~~~~~~~

The clock pin stands at the middle of the north edge. The floorplan script
puts it on the first M7 track at or east of x = 624.672 / 2 = 312.336 um,
and R24's position was not recorded (R22 had it at 314.512 um on its wider
die). The root buffer stands at the centre of the lane array on the
spine's middle line, x = (89.424 + 624.672) / 2 = 357.048 um and
y = 116.37 + 79.92 / 2 = 156.33 um. The west strip moves the array 44.7 um
east of the die's centre line, so the trunk runs 156.06 um south from the
pin and then about 44.7 um east.

Each lane has a row buffer of its own beside the root, a quarter of the
spine's height north or south of it. The row buffer drives a side buffer
half way to the farthest column, 90.5 um from the root, and the side buffer
a column buffer at the lane's clock pin x, which drives the lane's tap
alone. The middle column's side buffer stands out and its wire comes back,
so that every branch has the same length of wire, and branches that share
a half of a row run on tracks 2.16 um apart. Each lane's spine branch
leaves its side net beside the column buffer. On R22's routed top every
side wire was 90 to 92 um of M6 and every tap wire 78 um of M7, and the
taps spread by 34.8 ps at SS because lanes shared a row buffer and the
middle column's return wire ran beside the row's own (runs, Eighth pass).
The present tree takes both causes out with a row buffer for each lane and
the separate tracks.

The budget of section Clock applies at six lanes unchanged. The table
splits it between the top's H-tree and the lane's own tree, with what R24
measured. The taps were read at global route, and the flat figures on R24's
routed top before its ECO (runs, Ninth pass). The lane's figures are from
its release sign-off. R22's, on its larger die and after its ECO, stand
beside them (runs, Seventh pass and Eighth pass).

================================ ========= ================================== ======================
clock budget (SS)                plan (ps) R24 (ps)                           R22 (ps), routed
================================ ========= ================================== ======================
H-tree, clock pin to tap         200       369.0 to 397.3 at global route     286.8 to 358.5
lane's own tree, tap to register 300       237.5, lane sign-off (clock        248.7, mean of the
                                           latency)                           lane alone
port driver and late derate      95        not read apart                     111.1 from the BUFx2
                                                                              to the root buffer
total insertion, flat            595       740.3 (458.7 at FF), routed        679.2 (415.9 at FF)
                                 at most
tap arrival spread               25        34.8 (28.3 at FF) routed, 28.3     34.8 (28.5 at FF)
                                           at global route
spine registers against their    10 at FF  not read                           not read
lane
lane's own skew                  60        60.9, lane sign-off (corner not    84.9, spread of the
                                           recorded)                          register arrivals in
                                                                              the slow view
skew over all registers, flat    100       189.6 (111.7 at FF), routed        156.4 (94.6 at FF)
================================ ========= ================================== ======================

The lane's tree keeps within its 300 ps by 62.5 ps, and its skew is 0.9 ps
over its 60 ps share. The H-tree takes 169.0 to 197.3 ps more than its 200
ps, so the two shares together come to 606.5 to 634.8 ps against their 500
ps, which uses up the 95 ps kept for the port driver and the derate before
any register of the top is counted. The taps include the BUFx2 that the
specification puts at the clock port, which took 111.1 ps to the root buffer
on R22's 156 um trunk, where the plan counts about 25 ps for the driving
cell. The routed top's flat insertion of 740.3 ps is 145.3 ps over the 595
ps at SS, and 458.7 ps at FF is within it. The tap spread of 34.8 ps at SS
misses its 25 ps, with the north lanes 13 to 28 ps after the south lanes
at global route, where the column stages stand in the spine's north half.
The flat skew misses its 100 ps by 89.6 ps at SS and 11.7 ps at FF. R24's
record puts it between the lanes' registers and the top's own, without
saying which came late. Sign-off also read two of the top's port registers
59.0 ps off their mean arrival at SS, against the 44.4 ps that it allows.

The offsets in the lane's port budgets rest on this tree. A spine register
on a lane's own branch is budgeted 12 ps off the lane's mean. Since run R23
that branch leaves the side net, which makes the offset 15 ps (section Lane
port budgets), and the lane's constraints still carry 12 ps. The 40 ps
offset of registers that part at the root assumes a tap spread of 25 ps,
which R24's routed taps exceed by 9.8 ps at SS.

Three changes to the top's flow that bear on the clock came after R24
(commit 86ff9e0). A port register's leaf is delayed only until its latest
register stands 25 ps after the top's mean arrival at SS. Lanes whose taps
come more than 6 ps ahead of the latest at global route get delay buffers
ahead of their side buffer. The column stages' registers that face one lane
alone stay where global placement put them. No run has measured these
changes yet.

Power and drop at six lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off measures the power on the workload run at TT, with each lane at the
power of its own sign-off. R24's lane figure is from its release sign-off,
and its top's from the sign-off of the routed top before its ECO, which did
not record the top's own part.

==================== =================== ========================== ==========================
item                 plan, eight lanes   R24, six lanes             R22, six lanes
==================== =================== ========================== ==========================
lane                 24 mW               33.06 mW, 1.64 W/mm2 on    33.11 mW, 1.60 W/mm2 on
                                         20,112.2 um2               20,653.7 um2
top's own logic      24 mW               not recorded               41.56 mW
die                  216 mW              248.51 mW, 1.27 W/mm2 on   240.21 mW, 1.21 W/mm2 on
                                         195,141 um2                197,849 um2
one bump a net       4.35 mW, 6.2 mA     3.18 mW, 4.5 mA            3.04 mW, 4.3 mA
==================== =================== ========================== ==========================

A bump a net feeds 50 x 50 um2 at the die's density, at 0.7 V. The static
drop limit of 3% stays shared as 0.5% in the lane and 2.5% in the top, 3.5
mV and 17.5 mV at 0.7 V.

=============== =============== ================ ================ ================
level           limit           R24              R22, VDD         R22, VSS
=============== =============== ================ ================ ================
lane            0.5%, 3.5 mV    0.38%            0.22%, 1.54 mV   0.27%, 1.88 mV
top             2.5%, 17.5 mV   passed, not      1.60%, 11.2 mV   2.25%, 15.7 mV
                                recorded
both            3%              \-               1.82%            2.52%
=============== =============== ================ ================ ================

R24's lane dropped 0.38%, 0.12% inside its share. That is the one drop
figure its record gives, without the net, and it is above R22's 0.27%,
which the records do not explain. R24's top passed the ir check of its
sign-off before its ECO, so its drop was within its 2.5%, but the figures
were not recorded, and no run has given both levels' drop at the frozen
outline. On R22 the top's drop was above the plan's estimate of about 1.4%
with the pad's strap points, although the die's density came out lower than
planned. Its worst points lay over lanes 1 (VDD) and 3 (VSS), whose density
was 1.60 W/mm2.

Hold buffers at six lanes
~~~~~~~~~~~~~~~~~~~~~~~~~

R22's lane held 4,315 hold buffers, 320.02 um2 or 3.67% of its 8,708.94
um2 of cells, close to the 4,383 buffers and 319.5 um2 estimated above,
while its cell area came out 2.3 times the planned 3,840 um2. The top held
6,909, 504.83 um2 or 5.95% of its 8,482.10 um2 (the own check
hold_buffers).

On the frozen outline R24's routed lane holds 4,246 hold buffers, 3.58% of
its cell area, and its routed top before its ECO 4,890, 3.20% (``make
check-cells``), while the top's cell area at sign-off grew from R22's
8,482.8 um2 to 11,126 um2. The top's share is well under the
9.8% estimated in section Hold buffers. Its ECO would have added 113 more
but did not finish.

The 40 ps of late clock on the return registers of columns 1 and up
(section Hold buffers) was dropped in run R24. With the column stages on
their lanes' spine branches for the first time, column 2's late registers
missed setup into lane 3, the south lane of their column, by 156 ps at
global route before repair and by 68 ps after it. The registers stand in
the spine's north half, nearer lane 2, and their legs to lane 3's pins are
the longer ones. The registers are now balanced to their branch like every
other, and the read-return delay that the 40 ps was to save is left to hold
repair.

Mismatched throughput
~~~~~~~~~~~~~~~~~~~~~

The requirements let the mismatched throughput scale with the lane count.
At six lanes the lane bound becomes P / 6, and the goal is at most 96 cycles
a tile, which allows each lane 576 cycles a tile in all. The time is counted
from the descriptor's handshake to ``desc_done``, so it includes the lead-in
jobs and the start and end of the descriptor.

The goal is missed. The workload run's copy, whose source tiles hold 96
stored rows, takes 105.20 cycles a tile at commit d051133, 631 cycles a tile
and lane, and signoff/pending lists the miss. Such tiles take 88.3 cycles a
tile in steady state, 530 a lane, within the goal. The start and end of the
descriptor add about 1,000 cycles, and every further row of tiles 80 to 120
more for its lead-in job, 17 cycles a tile over the workload's 64 tiles
(Kuusamo-CE lane, section Cycle budget). Over 64 tiles the goal is met only
by sources of fewer stored rows, such as gradient data of about 64 stored
rows a tile, which took 95.31 cycles a tile in the workload run at commit
df3723e. A raw source, at about 575 cycles a tile in steady
state (estimate), misses the goal in steady state too.

Sign-off names
--------------

=================================== =========================================================================
item                                name
=================================== =========================================================================
levels                              ``kuusamo``, ``kuusamo_lane``
configurations                      ``signoff/kuusamo.toml``, ``signoff/kuusamo_lane.toml``
modes                               ``func``, ``shift``
clocks                              ``clk``, ``hclk``
throughput figures                  ``FIGURE matched_bytes_per_cycle``, ``FIGURE mismatched_cycles_per_tile``
bench runs                          basic, offsets, matched_edges, burst, stress, errors, engine_reset,
                                    fabric_reset, table_reset, queue, workload, protocol
=================================== =========================================================================

The project's own checks cover what ``signoff`` does not measure. Their names
are also their keys in signoff/pending.

======================= =====================================================================
check                   what it holds
======================= =====================================================================
flat_timing             both levels' final netlists and parasitics, flat, at SS and FF in
                        both modes: setup and hold on every lane boundary path and ring hop,
                        total insertion within 595 ps, skew within 100 ps
tap_spread              arrival spread at every lane clock pin within 25 ps, SS and FF
hold_buffers            hold buffer area under 10% of the cell area at each level
slvt_share              SLVT cells at most 35% at each level
scan_shift              a shift simulation through every chain, with each chain's length and
                        polarity
four_state_reset        a four-state simulation (Icarus) in which no control output is
                        unknown after reset
floorplan_check         utilization, channels, keep-outs, pin sides, macro orientation,
                        chains and routing layers of the placed design, in CI
======================= =====================================================================

The trial synthesis record in runs/ states the lane count chosen and, for
six lanes, the outline derived above.
