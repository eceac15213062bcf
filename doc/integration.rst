Kuusamo-CE integration
======================

You integrate Kuusamo-CE as one hard block, ``kuusamo``, 497.92 x 248.94 um
in ASAP7, which contains eight placed copies of the hardened lane
``kuusamo_lane``. It runs on ``clk`` at 1.125 GHz, takes descriptors from the
copy front end, moves data over one 512-bit AXI4 read port and one 512-bit
AXI4 write port, and is configured over AHB-Lite on ``hclk`` at 500 MHz. The
ports, registers and reset outcomes are specified in Kuusamo-CE interface.
The floorplan, clock tree, grid and budgets are in Kuusamo-CE plan.

What you receive
----------------

The Makefile builds every view from a clean checkout (see the README for its
targets).

=================== ======================================================= =============================
view                ``kuusamo_lane``                                        ``kuusamo``
=================== ======================================================= =============================
GDS                 the lane                                                the top, lanes included
LEF                 abstract, supply pins on the M5 straps                  abstract, supply pins on M9
Liberty             SS and FF, each written in its own session              SS and FF, the same way
netlist             final Verilog                                           final Verilog, lanes as
                                                                            instances
SPEF                one file a corner                                       one file a corner
SDC                 ``func`` and ``shift``                                  ``func`` and ``shift``
=================== ======================================================= =============================

The Liberty views are written one corner to a session and from an SDC
without a driving cell. With several corners loaded, a fast view would carry
the slow clock-to-output and hide hold misses at your level.

You also receive the top's H-tree script in flow/, the per-lane port budgets
(Kuusamo-CE plan, section Lane SDC values) and the flat timing results,
which read both levels' netlists and parasitics at SS and FF in both modes.
No flat timing has been run yet, so runs/ holds none so far.

Clocks and resets
-----------------

=============== ============ ==========================================================
port            edge         use
=============== ============ ==========================================================
``clk``         north, M7    engine clock, 1.125 GHz, 10 ns in mode ``shift``
``hclk``        west         fabric clock, 500 MHz, asynchronous to ``clk``, 10 ns in
                             mode ``shift``
``rst_n``       west         engine reset, asserted asynchronously, active low
``hresetn``     west         fabric reset, asserted and released on an ``hclk`` edge
=============== ============ ==========================================================

The clock insertion from the ``clk`` pin to the engine's registers is
planned at 500 ps at SS and at most 595 ps. No clock leaves the block.

Bring the engine up in this order:

#. Start ``clk`` and ``hclk``. Both must run while their resets are low,
   because every register resets synchronously.
#. Hold ``rst_n`` low for at least 8 ``clk`` cycles, and reset the AXI
   interconnect with the engine, so that no response from before the reset
   arrives after it. Assert and release ``hresetn`` on ``hclk`` edges.
#. Release both. The AHB registers take a transfer in the first ``hclk``
   cycle after ``hresetn`` rises.
#. Wait until ``STATUS.ENGINE_RESET`` reads 0 or ``desc_ready`` rises. Until
   then surface-table accesses end with an ERROR response and no descriptor
   is taken.

Either reset can be applied alone. An engine reset stops all engine work at
once, abandons writes in flight and clears the descriptor queue and the
surface table, while the ``hclk`` registers keep their values. A fabric reset
leaves the engine and its surface table running. The outcome of an access
that meets a reset is in Kuusamo-CE interface, section Resets.

Programming
-----------

You program the engine in two steps:

#. Write each surface you need into an entry of the surface table over
   AHB-Lite, with 32-bit accesses only. Each access holds ``ahb_hreadyout``
   low until the engine has taken it.
#. Send a descriptor on ``desc_data`` with ``desc_valid``. ``desc_done``
   pulses with the descriptor's tag after its last write response, and
   ``DONE_COUNT`` counts it.

Descriptors run one at a time in the order accepted, and each sees the
results of the ones before. A write to a surface entry named by a descriptor
that is accepted and not yet done is refused with ERROR, so change an entry
only after ``desc_done`` for every descriptor that names it.

Example
~~~~~~~

This copies a rectangle of 4 x 2 tiles from a compressed ``LINEAR`` surface
to a compressed ``QUAD`` surface with an offset of 8 pixels. Surface 0 is
the source, with its payload at 0x01_2340_0000, its metadata at
0x01_8000_0000 and a pitch of 64 tiles. Surface 1 is the destination, with
its payload at 0x02_0000_0000, its metadata at 0x02_8000_0000 and a pitch of
32 tiles.

========= ================================ =============
address   register                         value
========= ================================ =============
0x100     entry 0 ``PAYLOAD_LO``           0x2340_0000
0x104     entry 0 ``PAYLOAD_HI``           0x0000_0001
0x108     entry 0 ``METADATA_LO``          0x8000_0000
0x10C     entry 0 ``METADATA_HI``          0x0000_0001
0x110     entry 0 ``CONFIG``               0x0001_0040
0x120     entry 1 ``PAYLOAD_LO``           0x0000_0000
0x124     entry 1 ``PAYLOAD_HI``           0x0000_0002
0x128     entry 1 ``METADATA_LO``          0x8000_0000
0x12C     entry 1 ``METADATA_HI``          0x0000_0002
0x130     entry 1 ``CONFIG``               0x0003_0020
========= ================================ =============

``CONFIG`` holds the pitch in bits 15:0, ``COMPRESSED`` in bit 16 and
``QUAD`` in bit 17. The descriptor has tag 0x5A, source entry 0, destination
entry 1, offset field 2 (8 pixels), source tile (10, 3), destination tile
(4, 0), width 4 and height 2:

::

   desc_data = 128'h0002_0004_0000_0004_0003_000A_0000_885A

Destination tile (4 + i, k) of surface 1 then holds source columns
32(10 + i) - 8 to 32(10 + i) + 23 of source tile row 3 + k. The copy is
mismatched, so the engine reads source tiles 9 to 13 of rows 3 and 4. It
reads tile 9 only for its last 8 columns and drops the last 8 columns of
tile 13. Source tile (9, 3), the lead-in of the first row, has its payload
at 0x01_234C_9000 and its metadata entry at 0x01_8000_0324. Destination tile
(4, 0) has its payload at 0x02_0000_4000 and its entry at 0x02_8000_0010.
When all eight destination tiles are written, ``desc_done``
pulses with ``desc_done_tag`` = 0x5A.

Pins
----

================================== =========== ===============================================
edge                               layers      pins
================================== =========== ===============================================
north, at x = 248.96 um            M7          ``clk``
west, y = 79.47 to 169.47 um       M4 and M6   AXI read and write, descriptor, AHB-Lite,
                                               ``hclk``, ``hresetn``, ``rst_n``, scan (1,486)
south and east                                 none
================================== =========== ===============================================

The port budgets assume that a BUFx2 drives each input and that each output
sees 5 fF. They leave 490 ps outside the block to the AXI ports, 355 ps to
the descriptor ports and 900 ps of the fabric period to the AHB-Lite ports.
The AXI subset that the engine uses is in Kuusamo-CE interface, section
AXI4.

Power
-----

The block has two nets, VDD and VSS, at 0.7 V nominal (0.63 V at SS). Its
supply pins are M9 straps, 1.6 um wide, one for each net every 10 um. Place
a bump for each net every 50 um, each with a 16 um pad, VDD pads centred at
(12.5 + 50i, 12.5 + 50j) um and VSS pads at (37.5 + 50i, 37.5 + 50j) um from
the block's lower-left corner, i = 0 to 9 and j = 0 to 4. Every pad then
covers two straps of its net. The static drop analysis assumes exactly these
bumps and holds 2.5% in the top and 0.5% in the lanes. The block's power is
estimated at 216 mW (1.74 W/mm2) until the workload run gives it.

Scan
----

============================== ============================================================
ports                          chains
============================== ============================================================
``scan_in[4k+3:4k]``           the four chains of lane k, k = 0 to 7
``scan_in[35:32]``             the top's four chains on ``clk``
``scan_in[36]``                the top's chain on ``hclk``
============================== ============================================================

``scan_out`` follows the same order. Each lane chain passes one extra
retiming register at each end in the top.

=========== ============= ============== ====================================
mode        ``scan_en``   ``test_mode``  clocks
=========== ============= ============== ====================================
``func``    0             0              ``clk`` 888.89 ps, ``hclk`` 2 ns
``shift``   1             1              both 10 ns
=========== ============= ============== ====================================

Scan is full scan with clock gating, and ``scan_en`` is also the clock gates'
test enable. The scan_shift check records each chain's length and polarity.
ASAP7 scan flops have only an inverted output, so a chain may invert.

Known limits
------------

* The layout is not signed off. The design is at the trial-netlist stage, no
  layout run has been made, and every size, budget and timing figure in
  Kuusamo-CE plan is planned or derived, not measured.
* The SRAM figures rest on the abstract views and typical-only timing of the
  kit's fakeram macros, and are estimates.
* Power and static drop are estimates until the workload run gives the
  activity.
* The outline is set from the trial netlist and is fixed at RTL freeze. If
  trial synthesis chooses six lanes, the block is 434.25 x 217.08 um, and the
  mismatched throughput then falls to about 87 cycles a tile, short of its
  goal of 72.
* Descriptors do not overlap, so a short descriptor leaves the lanes idle
  while the previous one drains its writes.
