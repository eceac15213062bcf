Kuusamo-CE interface
====================

This document gives everything that is seen at the ports and registers of
``kuusamo`` and of its lane partition ``kuusamo_lane``. You can verify the
engine from it alone, and every figure that a test needs is stated once
here. ``LANES`` is 6 in the built design. Where a size depends on it, the
formula is given with its value at six lanes.

Memory format
-------------

Pixels, blocks and tiles
~~~~~~~~~~~~~~~~~~~~~~~~

A pixel is 32 bits with four 8-bit channels, channel ``c`` in bits
``8c+7:8c``. Memory is little-endian. A tile is 32 x 32 pixels and 4096
bytes. It holds sixteen blocks of 8 x 8 pixels, block ``b`` covering pixel
columns ``8*(b%4)`` to ``8*(b%4)+7`` and rows ``8*(b/4)`` to ``8*(b/4)+7``.
Block ``b`` always starts at byte ``256*b`` of its tile.

A raw block is eight sectors of 32 bytes, sector ``s`` at byte ``32*s`` of
the block, and word ``j`` (a pixel) at byte ``4*j`` of the sector. Which pixel
a word holds depends on the surface's block layout. For pixel ``(x, y)``
inside a block (0 to 7 each):

======== ============================== ==============================
layout   sector ``s``                   word ``j``
======== ============================== ==============================
LINEAR   ``y``                          ``x``
QUAD     ``(y/2)*2 + x/4``              ``(y%2)*4 + x%4``
======== ============================== ==============================

Compressed blocks
~~~~~~~~~~~~~~~~~

Each compressed surface has one 32-bit metadata entry per tile. The code of
block ``b`` is in bits ``2b+1:2b`` of the entry.

====== ============ =========== ============
code   stored size  AXI beats   delta width
====== ============ =========== ============
0      64 B         1           1
1      128 B        2           3
2      192 B        3           5
3      256 B, raw   4           none
====== ============ =========== ============

A compressed block is a bit stream, bit ``i`` being bit ``i%8`` of byte
``i/8`` of the block. Bits 31 to 0 hold the base pixel, whose channels are
the block's per-channel minimum. Then, for every storage word
``n = 8*s + j`` from 0 to 63 and every channel ``c`` from 0 to 3, the
unsigned delta from the base channel starts at bit ``32 + (4*n + c)*w`` and
is ``w`` bits wide, least significant bit first. Bits from
``32 + 256*w`` up to the end of the stored size are written as zero. The
decompressor ignores them, and a matched copy carries them over unchanged.
A channel whose base plus delta exceeds 255 wraps modulo 256. No block that
the engine writes holds such a channel. A compressed block
is stored in storage-word order, so the same bits decode under either
layout, and only the crossbar moves pixels between layouts.

The recompressor picks the code from the largest range over the four
channels, ``R = max(max_c - min_c)``: code 0 if ``R <= 1``, code 1 if
``R <= 7``, code 2 if ``R <= 31``, else code 3. Only the stored size of a
block is ever written, so the rest of its 256-byte slot keeps its old
contents.

Surfaces
~~~~~~~~

A surface is one entry of the surface table. Tile ``(tx, ty)`` has its
payload at ``payload_base + 4096*(ty*pitch + tx)`` and its metadata entry at
``metadata_base + 4*(ty*pitch + tx)``, so sixteen entries share each 64-byte
line. An uncompressed surface has no metadata and every block is raw.

Descriptors
-----------

The copy front end sends one descriptor of 128 bits on ``desc_data`` while
``desc_valid`` and ``desc_ready`` are both high. Before the handshake the
front end may change ``desc_data`` or lower ``desc_valid``. The descriptor of
the handshake cycle is taken.

========== ============ ===================================================
bits       field        meaning
========== ============ ===================================================
7:0        tag          returned on ``desc_done_tag``
10:8       src          surface table entry of the source
13:11      dst          surface table entry of the destination
16:14      offset       horizontal pixel offset ``o`` divided by 4 (0 to 7)
31:17      reserved     must be zero
47:32      src_x        source tile column of the first destination tile
63:48      src_y        source tile row of the first destination row
79:64      dst_x        first destination tile column
95:80      dst_y        first destination tile row
111:96     width        destination tiles per row, at least 1
127:112    height       destination rows, at least 1
========== ============ ===================================================

Destination tile ``(dst_x + i, dst_y + k)`` holds the pixels of source
columns ``32*(src_x + i) - o`` to ``32*(src_x + i) - o + 31`` of source tile
row ``src_y + k``. A source column outside ``0`` to ``32*pitch - 1`` of the
source surface reads as zero pixels, and no read is issued for a source tile
that lies wholly outside.

A copy is matched when source and destination have the same format and the
same layout and ``o`` is 0. Every other copy is mismatched. A descriptor is
refused, with no memory traffic, when ``width`` or ``height`` is zero, when
``reserved`` is not zero, when ``dst_x + width`` exceeds the destination
pitch, or when a matched copy has ``src_x + width`` over the source pitch. A
refused descriptor completes like any other and sets ``ERROR.DESC`` when it
completes.

When the source and destination rectangles of one descriptor overlap in
memory, the result is undefined.

Descriptors run one at a time in the order accepted. The first read of a
descriptor, metadata included, is issued only after the last write response
of the previous descriptor, so a descriptor always sees the results of the
ones before it. ``desc_done`` is high for one cycle with the descriptor's tag
on ``desc_done_tag`` after the last write response of that descriptor has
been received. A refused descriptor also completes in order, a fixed
number of cycles after the previous descriptor has completed. ``CTRL.PAUSE``
holds refused descriptors like any other.

The queue holds two descriptors. ``desc_ready`` is low during an engine
reset and until the last lane has left it.

Write order inside a descriptor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No payload write of a destination tile is issued before the write of its
metadata entry has received an OKAY response. A destination without metadata
releases its payload as soon as it is ready. Writes of different tiles, and
the payload beats of one tile, may come in any order.

A metadata line that a matched run covers whole is written with all 64
strobes. Every other destination entry is written with the strobes of its
own four bytes, in a beat that may carry other entries of the same run and
line. Two lanes therefore never overwrite each other's entries, and the
order of their writes to one line is free.

Errors
~~~~~~

A read response other than OKAY sets ``ERROR.READ``, and the returned data
is used as it is. A write response other than OKAY sets ``ERROR.WRITE``. When
that response is for a metadata write, no payload of the tiles in that beat is
written, and the job still finishes, ring traffic included, so that no other
lane waits. The descriptor completes as usual.

Top-level ports
---------------

============================ ===== ======== =========================================
port                         dir   clock    function
============================ ===== ======== =========================================
``clk``                      in             engine clock, 1.125 GHz
``rst_n``                    in             engine reset, asserted asynchronously, held low 8 cycles at least
``hclk``                     in             fabric clock, 500 MHz, asynchronous to ``clk``
``hresetn``                  in    hclk     fabric reset, asserted and released on an ``hclk`` edge
``desc_valid``               in    clk      descriptor offered
``desc_ready``               out   clk      descriptor taken when both are high
``desc_data[127:0]``         in    clk      descriptor
``desc_done``                out   clk      one-cycle completion pulse
``desc_done_tag[7:0]``       out   clk      tag of the completed descriptor
``axi_ar*``, ``axi_r*``      AXI4  clk      read address and data, see below
``axi_aw*``, ``axi_w*``,
``axi_b*``                   AXI4  clk      write address, data and response
``ahb_*``                    AHB   hclk     AHB-Lite subordinate, see Registers
``scan_en``                  in             scan shift enable, also the clock gates' test enable
``test_mode``                in             held high in test modes
``scan_in[4*LANES+4:0]``     in             chain inputs, ``[28:0]`` at six lanes, 4 for each lane, then 4
                                            on ``clk`` and 1 on ``hclk``
``scan_out[4*LANES+4:0]``    out            chain outputs, in the same order
============================ ===== ======== =========================================

In the RTL the top's own five chains are not stitched, and
``scan_out[4*LANES+4:4*LANES]`` is tied low. The flow stitches them, so they
shift only in the netlist. Each lane chain passes one register of the top at
each end, clocked by ``clk``.

AXI4
~~~~

Both ports carry single-beat transfers of 64 bytes with one ID. Addresses
are 40 bits and 64-byte aligned. Signals that are left out take the
protocol's defaults (``AxLEN`` 0, ``AxSIZE`` 6, ``AxBURST`` INCR, ``AxID``
0). The engine never drops ``axi_arvalid``, ``axi_awvalid`` or
``axi_wvalid`` before the handshake, and tracks the AW and W handshakes
apart, so either may complete first.

The AR, AW and W ports are each driven from a two-entry port stage in
registers. ``axi_arvalid``, ``axi_awvalid`` and ``axi_wvalid`` are the full
flag of the entry at the stage's output pointer, and the address, data and
strobes are that entry's contents, so every AXI output comes from a
register through one two-way multiplexer at most. An entry is written only
when it was empty at the start of the cycle, so what a port shows does not
change before its handshake. A handshake clears the full flag of the entry
shown and moves the output pointer, and the other entry, when full, is
shown in the next cycle, so each port can carry one transfer a cycle.

``axi_awready`` and ``axi_wready`` each reach three flops of their stage,
the two full flags and the output pointer, and never the entries.
``axi_arready`` reaches the same three flops of the AR stage and one more,
which holds the AR handshake for the arbiter's record of the lane that owns
the read. Every other AXI input reaches only registers at the west edge,
through two gates at most.

The read arbiter fills the AR stage from a queue of four requests, which it
takes from the lanes round robin. The AW and W stages are filled from one
skid FIFO of ``LANES/2 + 5`` beats (8 at six lanes), which has a read
pointer for each of them, so AW and W run apart. Either can lead the other
by at most ``LANES/2 + 7`` transfers (10 at six lanes), the FIFO's depth and
the two entries of the stage that waits.

The engine keeps at most 128 reads outstanding (AR handshake done, R beat
not yet taken) and at most 128 writes (AW or W handshake done, B response
not yet taken). Read data returns in request order, since there is one ID.
``axi_bready`` is high except during an engine reset and for a few cycles
after it, and ``axi_rready`` is low then too, because no port accepts a
transfer while the logic behind it is in reset. Both are high from the cycle
in which ``desc_ready`` first rises.

A lane can take a beat only every other cycle. ``axi_rready`` is a register,
and after reset it falls only for the one cycle after a beat, and only when
the next beat might go to the same lane. The arbiter takes that to be so when
the next read in request order is for the same lane, and also when its
lane is not yet known, because that read's AR handshake came less than two
cycles before the beat or has not come yet. Two beats can therefore come
in consecutive cycles only when they are for different lanes and the AR
handshake of the later one came at least two cycles before the earlier one.

Registers
---------

The AHB-Lite subordinate takes 32-bit accesses (``ahb_hsize`` = 2) on the
word addresses below. Any other size, at any address, ends with the
two-cycle ERROR response, and so does any access to the surface table that
the engine refuses. A 32-bit access to an address that is not listed reads
zero, ignores a write and is answered OKAY with no wait state. Bits that no
table lists read zero and ignore writes, and writes to RO registers are
ignored and answered OKAY. Registers from ``0x000`` to ``0x0FF`` are in the
``hclk`` domain and answer with no wait state.

========= ============ ====== ======== ==================================================
address   name         access reset    contents
========= ============ ====== ======== ==================================================
0x000     ID           RO     4B434501 identification
0x004     CTRL         RW     0        bit 0 PAUSE: no new descriptor starts while it is 1
0x008     STATUS       RO     \-       bit 0 ENGINE_RESET, bit 1 BUSY (an accepted descriptor, held
                                        ones included, has not completed), each through a synchronizer
0x00C     ERROR        RW1C   0        bit 0 READ, bit 1 WRITE, bit 2 DESC
0x010     DONE_COUNT   RW     0        descriptors completed, a write sets it
0x014     LANES        RO     LANES    number of lanes, 6
========= ============ ====== ======== ==================================================

``ERROR`` and ``DONE_COUNT`` follow events of the ``clk`` domain. A read
returns an event when its address phase ends at least 5 ``hclk`` cycles
after the ``clk`` cycle with the ``desc_done`` pulse (for the ``ERROR.DESC``
of a refused descriptor too), or 8 ``hclk`` cycles after the R or B
handshake of a response other than OKAY. No event is lost, however close
together they come, except that completions while ``hresetn`` is low are
not counted. Error events while ``hresetn`` is low set their bits, but an
engine reset seen while ``hresetn`` is low clears ``ERROR``, because the two
resets together are the power-up reset.

While ``CTRL.PAUSE`` is 1 no descriptor starts. The next descriptor then
issues no AXI request and does not complete until ``PAUSE`` is written 0,
and the queue still takes descriptors while it has room. A write that sets
``PAUSE`` holds every descriptor that has not started 2 ``hclk`` cycles after
the end of its data phase. A descriptor that has started runs to its
completion.

Surface table
~~~~~~~~~~~~~

The eight entries are held in the ``clk`` domain at ``0x100 + 0x20*i``.

======== ================== ==================================================
offset   name               contents
======== ================== ==================================================
0x00     PAYLOAD_LO         bits 31:12 of the payload base; bits 11:0 read zero
0x04     PAYLOAD_HI         bits 7:0 hold payload base bits 39:32
0x08     METADATA_LO        bits 31:6 of the metadata base; bits 5:0 read zero
0x0C     METADATA_HI        bits 7:0 hold metadata base bits 39:32
0x10     CONFIG             bits 15:0 pitch in tiles, bit 16 COMPRESSED, bit 17 QUAD
======== ================== ==================================================

Offsets ``0x14`` to ``0x1C`` of an entry are not table accesses. They read
zero and ignore writes with no wait state, also during an engine reset.

Each access is carried to the ``clk`` domain by a four-phase request and
acknowledge handshake and keeps ``ahb_hreadyout`` low until it completes.
The table is cleared by an engine reset. A write to an entry that an
accepted descriptor names, as source or destination, is refused with an
ERROR response until that descriptor has completed. A descriptor accepted in
an earlier cycle than the write is carried out blocks it. One accepted later
sees the new value. ``desc_ready`` is low in the cycle in which a table
write is carried out, so a descriptor either blocks the write or sees its
new value. Reads are never refused while the engine runs.

Resets
------

``rst_n`` resets every ``clk`` register through a synchronizer, and the
lanes through three more register stages in the top and one in the lane.
``desc_ready`` can rise on the same edge on which the lanes leave reset. An engine reset stops all engine work
within 8 cycles of ``rst_n`` falling, which is its shortest allowed length:
from then on every valid output, ``desc_ready`` and ``desc_done`` are low. Writes in flight on AXI are abandoned, and the interconnect is reset
with the engine, so no response from before the reset arrives after it. The
payload and metadata of every destination tile of the descriptor that the
reset interrupts are then undefined, and the writes issued before the reset
kept the order of section Write order inside a descriptor. The descriptor
queue and the surface table are cleared. The ``hclk`` registers
keep their values, except that an engine reset seen while ``hresetn`` is low
clears ``ERROR`` (section Registers), and ``STATUS.ENGINE_RESET`` reads 1
until the engine has left reset.

``hresetn`` resets the ``hclk`` registers directly. The first transfer
after ``hresetn`` rises is taken. A fabric reset leaves the engine and its
surface table running.

======================================== ===================================================
case                                     outcome
======================================== ===================================================
surface-table access while               ERROR response, no effect
``STATUS.ENGINE_RESET`` reads 1
engine reset before the access is        ERROR response, no effect
carried out
engine reset after the access is         write: the table is cleared by the reset;
carried out                              read: OKAY with the data read, or ERROR, as the
                                         acknowledge or the reset is seen first
fabric reset during an access            an access that finds the handshake idle is
                                         carried out exactly once when ``hresetn`` is
                                         first sampled low on the second ``hclk`` edge
                                         after the edge that samples the address phase,
                                         or later. An access cut earlier has no effect.
                                         For an access that follows another table
                                         access, count instead from the fourth ``hclk``
                                         edge after the end of the previous access's data
                                         phase, if that edge is later. Such an access
                                         cut on the second edge after its address phase
                                         or later, but before that fourth edge, is
                                         carried out exactly once or has no effect, and
                                         you must not rely on either. The fabric side
                                         lowers the request only after the acknowledge,
                                         and the next access waits with
                                         ``ahb_hreadyout`` low until the handshake is
                                         idle
======================================== ===================================================

Lane partition ports
--------------------

``kuusamo_lane`` has no parameter. Its ``rst_n`` is synchronous. Every
output is driven from a register, and every input is registered before use,
so each boundary path has a register at both ends.

=========================== ===== =========================================================
port                        dir   function
=========================== ===== =========================================================
``clk``                     in    engine clock, M5 pin at the lane centre
``rst_n``                   in    synchronous reset, active low
``job_valid``               in    job offered
``job_ready``               out   job taken when both are high
``job_data[152:0]``         in    job, see below
``rreq_valid``              out   read request, held until taken
``rreq_ready``              in    the top takes the request
``rreq_addr[33:0]``         out   address bits 39:6
``rret_valid``              in    read data for this lane, at most every other cycle
``rret_data[511:0]``        in    read data, shared by the two lanes of a column
``rret_error``              in    response was not OKAY, shared like ``rret_data``
``wreq_request_meta``       out   one-cycle pulse: one more metadata beat is offered
``wreq_request_data``       out   one-cycle pulse: one more payload beat is offered
``wreq_grant``              in    one-cycle pulse: send one beat two cycles later
``wreq_grant_meta``         in    with ``wreq_grant``: the beat is a metadata beat, shared by the
                                  two lanes of a column
``wreq_valid``              out   the granted beat, two cycles after the grant
``wreq_addr[33:0]``         out   address bits 39:6
``wreq_data[511:0]``        out   write data
``wreq_strobe[63:0]``       out   byte strobes
``wrsp_valid``              in    one write response for this lane, in beat order
``wrsp_error``              in    that response was not OKAY, shared by all lanes
``ring_out_valid``          out   half-sector or token to the next lane
``ring_out_token``          out   the beat is a token
``ring_out_data[127:0]``    out   half-sector, four pixels
``ring_out_credit``         in    one credit back from the next lane
``ring_in_valid``           in    from the previous lane
``ring_in_token``           in    from the previous lane
``ring_in_data[127:0]``     in    from the previous lane
``ring_in_credit``          out   one credit to the previous lane
``sts_busy``                out   a job is queued or running
``sts_job_done``            out   one-cycle pulse: a job has finished
``sts_read_error``          out   one-cycle pulse: a read response was not OKAY
``sts_write_error``         out   one-cycle pulse: a write response was not OKAY
``scan_en``                 in    scan shift enable
``test_mode``               in    test mode
``scan_in[3:0]``            in    chain inputs
``scan_out[3:0]``           out   chain outputs
=========================== ===== =========================================================

Jobs
~~~~

========== ================= ===========================================================
bits       field             meaning
========== ================= ===========================================================
0          matched           1: a run of matched tiles; 0: one mismatched source tile
1          src_compressed    source has metadata
2          src_quad          source layout is QUAD
3          dst_compressed    destination has metadata
4          dst_quad          destination layout is QUAD
7:5        offset            ``o / 4``
8          ring_in           the foreign part of this tile's destination comes from the previous lane
9          ring_out          this tile's foreign part goes to the next lane
10         own               this job writes a destination tile
11         src_zero          the source tile lies outside its surface: zeros, no reads
20:12      count             tiles in a matched run, 1 to 256; 1 for a mismatched tile
48:21      src_tile          source payload address bits 39:12 of the first tile
76:49      dst_tile          destination payload address bits 39:12 of the first tile
114:77     src_entry         source metadata entry address bits 39:2 of the first tile
152:115    dst_entry         destination metadata entry address bits 39:2 of the first tile
========== ================= ===========================================================

Tiles of a matched run are consecutive in one row, so tile ``t`` of the run
lies ``4096*t`` bytes and ``4*t`` bytes after the first tile's payload and
entry, at both ends. A mismatched copy with ``o`` = 0 has no ring traffic.
With ``o`` > 0 each row of ``n`` destination tiles becomes ``n + 1`` jobs
given to consecutive lanes in ring order: the lead-in job (``ring_out`` only,
no destination tile), ``n - 1`` jobs with ``ring_in``, ``ring_out`` and
``own``, and a last job with ``ring_in`` and ``own``, whose foreign part is
dropped. For ``n`` = 1 only the lead-in and the last job remain.

The top takes read requests round robin over the lanes, so a lane that
holds ``rreq_valid`` high sees at most ``LANES - 1`` requests of other lanes
taken before its own.

Because every lane input is registered, ``job_ready`` and ``rreq_valid``
reach the top a cycle late. A read request is taken in a cycle in which
``rreq_valid`` and ``rreq_ready`` are both high. ``rreq_ready`` is high for
one cycle at a time, and the top does not raise it again for that lane in
the next two cycles, whether or not the request was taken.

Lane ``c`` and lane ``LANES - 1 - c`` form column ``c``, one north and one
south of the spine (lanes 0 and 5, 1 and 4, 2 and 3 at six lanes). The top
drives ``job_data`` of both lanes of a column from one job register of that
column, which loads only when a job is offered to one of the two lanes, and
``job_valid`` of each lane from a flop of its own in the column. A job is
taken in a cycle in which ``job_valid`` and ``job_ready`` are both high.
``job_valid`` stays high, with ``job_data`` unchanged, up to and including
that cycle, and is low in the next. While ``job_valid`` is low, ``job_data``
may change with a job for the other lane of the column.

The top offers one job at a time over all lanes. When a job is taken in
cycle ``k``, no lane sees ``job_valid`` high before cycle ``k + 3``, so no
lane is offered jobs in two consecutive cycles.

Read return
~~~~~~~~~~~

A beat taken on the AXI R port in cycle ``r`` is in the top's R register
at the west edge in cycle ``r + 1`` and on the ``rret_*`` pins of its lane
in cycle ``r + 2``, with ``rret_valid`` high for that lane alone and for that
one cycle. Each lane's ``rret_valid`` comes from a flop of its own in the
column, which is reset and loads in every cycle. ``rret_data`` and
``rret_error`` of both lanes of a column come from one register of that
column behind a clock gate of its own, which loads only for a beat of one of
the two lanes and holds its value otherwise. A lane therefore reads them
only while its own ``rret_valid`` is high. While the top is in reset the
gate stays open and the register follows the R register, so ``rret_data``
is not held then.

Write beats and responses
~~~~~~~~~~~~~~~~~~~~~~~~~

A lane pulses ``wreq_request_meta`` or ``wreq_request_data`` once for every
beat that it offers, and the top counts them per lane. A payload beat of a
tile with metadata is offered only after the response to the beat that
carries the tile's entry: no ``wreq_request_data`` for it is pulsed before
the fourth cycle after that response's ``wrsp_valid``, and none when that
response has ``wrsp_error`` high. The top grants metadata beats first and
round robin over lanes. For each grant the lane puts the oldest offered beat
of the granted kind on ``wreq_valid``, ``wreq_addr``,
``wreq_data`` and ``wreq_strobe`` in the second cycle after the grant,
because the grant is registered at the lane's input like every other input.
A lane keeps at most 64 beats granted and not yet answered, and stops
requesting beats while it is at that bound.

The grant reaches the lanes of column ``c`` through ``LANES/2 - 1 - c``
registers after the arbiter's grant register (2 - c at six lanes), so a
lane farther west sees its grant later. Each column has one write stage, a
register loaded in every cycle, column 0 included. It takes the beat of its
north lane, of its south lane or of the stage to its east through an AND-OR
merge, and passes it west, so every beat reaches the top's skid FIFO
``LANES/2 + 3`` cycles after the grant register, whichever its column. The
merge assumes at most one source a cycle, which the grants' fixed delays
keep. A lane must therefore raise ``wreq_valid`` only for a granted beat,
and the top ignores ``wreq_addr``, ``wreq_data`` and ``wreq_strobe`` while
it is low. The FIFO's slots load through clock gates whose enables come
from registers alone, never from a lane pin.

Write responses return to the lane in the order of its beats. A B response
taken in cycle ``b`` reaches its lane as ``wrsp_valid`` in cycle ``b + 2``.
``wrsp_valid`` is a register for each lane, and ``wrsp_error`` is one
register shared by all lanes, which a lane reads only with its own
``wrsp_valid``.

Ring link
~~~~~~~~~

A lane sends the foreign half-sectors of a tile, in the order its first pass
produces them, and then one beat with ``ring_out_token`` high, whose data is
zero. A token takes a FIFO entry and a credit like a half-sector. The
receiver holds eight entries and returns one credit for each entry that it
frees, and the sender starts with eight credits after reset. The receiver
writes a half-sector into its tile buffer only after it has started the job
that the half-sector belongs to, and a job has started once it holds slot B,
that is once the previous job's second pass has read slot B out. Beats for a
job that has not started wait in the FIFO. The order in which the receiver
expects half-sectors is the same function of ``o`` and the two layouts as the
sender's order.
