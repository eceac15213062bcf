Kuusamo-CE integration
======================

You integrate Kuusamo-CE as one hard block, ``kuusamo``, 628.992 x 314.55 um
in ASAP7, which contains six placed copies of the hardened lane
``kuusamo_lane``. It runs on ``clk`` at 1.125 GHz (888.89 ps), takes
descriptors from the copy front end, moves data over one 512-bit AXI4 read
port and one 512-bit AXI4 write port, and is configured over AHB-Lite on
``hclk`` at 500 MHz. Ports, registers and reset outcomes are specified in
Kuusamo-CE interface, and the derivation of the floorplan, clock tree, grid
and budgets is in Kuusamo-CE plan.

Every measured figure below is from run R22: ``make signoff`` from a clean
checkout of commit 7c54452, both levels from RTL to GDS, their sign-off runs
and the project's own checks (runs, Seventh pass). The lane passes its
sign-off. The top does not: it misses setup and hold by a few tens of
picoseconds and the slew limit on 8 pins, and its flat timing and tap spread
checks fail (Known limitations). Figures of later runs will replace these,
each naming its run.

What you receive
----------------

``make handoff`` builds both levels through the flow, signs each off when
its report is older than its final layout, and copies the views below into
build/handoff. It fails if a view is missing, if a sign-off run read other
files than the ones handed off, or if a netlist differs from the export that
sign-off extracted. ``manifest.tsv`` lists every file with its size and
sha256, the commit, whether the checkout was dirty, the run name (``make
handoff RUN=R22``, the commit by default) and each level's sign-off verdict.
No view is committed to the repository.

======== ============================================ ============================================
view     ``kuusamo_lane``                             ``kuusamo``
======== ============================================ ============================================
GDS      ``kuusamo_lane.gds``                         ``kuusamo.gds``, the lanes' layout merged
LEF      ``kuusamo_lane.lef``, abstract, supply pins  ``kuusamo.lef``, abstract, supply pins on M9,
         on the M5 straps                             M8 and the M1 and M2 rail ends
Liberty  ``kuusamo_lane_slow.lib`` (SS),              none, the top is timed flat
         ``kuusamo_lane_typical.lib`` (TT),
         ``kuusamo_lane_fast.lib`` (FF)
netlist  ``kuusamo_lane.v``                           ``kuusamo.v``, lanes as instances
SPEF     ``kuusamo_lane_SS.spef``, ``_TT.spef``,      ``kuusamo_SS.spef``, ``_TT.spef``,
         ``_FF.spef``                                 ``_FF.spef``
SDC      ``kuusamo_lane_func.sdc``,                   ``kuusamo_func.sdc``, ``kuusamo_shift.sdc``
         ``kuusamo_lane_shift.sdc`` and the shared    and the shared ``kuusamo.sdc``, in
         ``kuusamo_lane.sdc``, in constraints/        constraints/
======== ============================================ ============================================

The files of each level are in a folder named after it.

Each Liberty view of the lane was written in an OpenROAD session that loaded
its corner alone (``lane_views`` in flow/lane.mk runs flow/scripts/
lane_abstract.tcl once a corner), so a fast view never carries the slow
clock-to-output. The session reads the lane's final SDC with
``set_driving_cell`` turned into a no-op, so no input arc, the clock's
included, counts the BUFx2 that the SDC puts on every input. Your own driver
therefore counts once. The lane's abstract is written in the SS session.

The SPEF files are sign-off's extraction of each level's final database,
which is also what sign-off timed and powered. The kit has one set of RC
rules, so the three corners' files of a level are the same (the manifest
shows equal hashes). Read each level's netlist with them: the netlist handed
off equals sign-off's export to the byte, so the net names match. For a flat
run, link the top's netlist with the lane's, and read each lane's SPEF with
``-path g_lane[k].u_lane``.

The SDC files keep their folder, so ``source constraints/kuusamo_func.sdc``
from the hand-off folder finds the shared file. They count port delays from
the mean clock arrival at the level's registers through ``at_mean_arrival``,
which the sign-off tool's ``sdc.tcl`` provides, and they source that file
from the tool's installation. Your session needs it too.

Outline and floorplan
---------------------

Two rows of three lanes face a horizontal spine, and the top's own logic
stands in the spine and in a strip along the west edge. The sizes are whole
sites (0.054 um) and rows (0.27 um), as flow/outline.mk sets them, and R22's
database has them.

=================== =============================== =========================
item                sites or rows                   um
=================== =============================== =========================
lane                3,264 sites by 434 rows         176.256 x 117.18
spine               296 rows                        79.92
west strip          1,568 sites                     84.672
channel             144 sites, between columns      7.776
empty row           below the south lanes           0.27
die                 84.672 + 3 x 176.256 + 2 x      628.992 x 314.55
                    7.776 by 2 x 117.18 + 79.92     (197,849 um2)
                    + 0.27
=================== =============================== =========================

=========== ============= ====================== ===========================
lane        orientation   lower-left corner (um)  ring
=========== ============= ====================== ===========================
0, 1, 2     R0            x = 84.672, 268.704,   east along the north row
                          452.736; y = 197.37
3, 4, 5     R180          x = 452.718, 268.686,  west along the south row
                          84.654; y = 0.27
=========== ============= ====================== ===========================

The spine runs from y = 117.45 to 197.37 um. The south lanes lie 18 nm west
of the north ones, so that their pins are on the top's tracks in R180. The
hops 2 to 3 and 5 to 0 cross the spine at its east and west ends.

The block takes every metal layer. Signals of the top are routed on M2 to
M7 and the lanes' on M1 to M5. The supplies use M1 and M2 rails and M5
straps at both levels, and the M8 and M9 mesh over the whole die. The top's
abstract is written with ``-bloat_occupied_layers``, so it blocks M1 to M9
over the die outside the pins: route nothing over the block, and connect its
supplies from above M9. R22's routed wire length of the top, by layer:

===== ========= ===== ========= ===== =========
layer um        layer um        layer um
===== ========= ===== ========= ===== =========
M2    396,533   M4    372,374   M6    295,925
M3    352,650   M5    113,216   M7    39,497
===== ========= ===== ========= ===== =========

Pins
----

``clk`` is an M7 pin at the middle of the north edge, x = 314.512 um, where
the H-tree's trunk starts. Every other signal pin is on the west edge, on M4
and M6, spread over 180 um centred on the spine's middle line (y = 157.41
um) at no more than 45% of the places on every other track. The groups run
north to south as in this table, taken from R22's database (pin centres).

==================== ======= =================== ====================================================
interface            pins    y (um)              ports
==================== ======= =================== ====================================================
AXI read             558     179.148 to 247.308  ``axi_ar*`` (42), ``axi_r*`` (516)
descriptor           139     162.128 to 179.024  ``desc_*``
clocks and resets    3       161.744 to 162.000  ``hclk`` (M6), ``hresetn`` (M4), ``rst_n`` (M6)
scan                 60      154.380 to 161.616  ``scan_en``, ``test_mode``, ``scan_in[28:0]``,
                                                 ``scan_out[28:0]``
AHB-Lite             86      143.824 to 154.284  ``ahb_*``
AXI write            624     67.500 to 143.724   ``axi_aw*`` (42), ``axi_w*`` (578), ``axi_b*`` (4)
west edge in all     1,470
==================== ======= =================== ====================================================

The south and east edges carry no signal pin. The budgets assume that a
BUFx2_ASAP7_75t_R drives each input and that each output sees 5 fF. They
count from the mean clock arrival at the top's registers and leave outside
the block, in ps:

======================================== =========== ============ ============
ports                                    mode        input max    output max
======================================== =========== ============ ============
``axi_*``                                func        490          490
``desc_*``                               func        355          355
``ahb_*`` and ``hresetn``                func        900          900
every other port                         func        490          490
every port                               shift       3,000        3,000
======================================== =========== ============ ============

Every minimum is 0, and the AHB-Lite figures are of the 2 ns fabric period.
The AXI subset that the engine uses is in Kuusamo-CE
interface, section AXI4.

Power
-----

The block has two nets, VDD and VSS, 0.7 V at TT and 0.63 V at SS. Its
supply pins are the M9 straps, 1.6 um wide, one a net every 10 um, VSS
centred at 2.5 + 10k um and VDD at 7.5 + 10k um from the lower-left corner
(63 straps a net). M8 carries the same pattern across. Place a bump for each
net every 50 um with a 16 um pad, VDD pads centred at (12.5 + 50i, 12.5 +
50j) um with i = 0 to 12 and j = 0 to 5 (78 pads), and VSS pads at (37.5 +
50i, 37.5 + 50j) um with i = 0 to 11 and j = 0 to 5 (72 pads). Every pad
then covers two M9 straps of its net. The drop analysis takes eight points
2 um apart on each strap under a pad, 1,248 for VDD and 1,152 for VSS, as
``make bumps`` writes them from the die size (signoff/kuusamo.bumps.toml,
scripts/bump_sources.py). If your bumps differ, the drop below does not
hold.

Power is sign-off's on the ``workload`` bench run (22,006 ns, mode ``func``,
TT, ``clk`` at 888.89 ps and ``hclk`` at 2 ns), with the extracted
parasitics. At the top each lane counts with the power of its own run.

======================= ========== =============================================================
level                   mW (R22)   parts
======================= ========== =============================================================
``kuusamo_lane``        33.11      SRAMs 21.52 (from their Liberty, an estimate), clock tree
                                   4.65, registers 4.51, logic 2.44
``kuusamo``             240.21     six lanes 198.66, the top's own 41.56 (clock 7.19, registers
                                   11.98, logic 22.39), 1.21 W/mm2 over the die
======================= ========== =============================================================

The static drop at that power is shared as 0.5% of the supply in the lane
and 2.5% in the top, the specification's 3% in all.

=================== ================= =================== ======================================
level               VDD (R22)         VSS (R22)           fed at
=================== ================= =================== ======================================
``kuusamo_lane``    0.22%, 1.54 mV    0.27%, 1.88 mV      its 33 M5 strap pins of each net
``kuusamo``         1.60%, 11.2 mV    2.25%, 15.7 mV      the bump points above
=================== ================= =================== ======================================

The top's worst VDD drop is over lane 1 at (356.991, 218.475) um and its
worst VSS drop over lane 3 at (540.723, 96.58) um. Lane and top together
reach 2.52% on VSS.

Clock
-----

The top's clock is a scripted H-tree, flow/scripts/top_clock_tree.tcl, run
before the tree builder. R22's tree:

* The trunk runs from the ``clk`` pin (314.512, 314.45) um to the root
  buffer at the centre of the lane array on the spine's middle line
  (356.823, 157.41) um. The H-tree's buffers are BUFx24_ASAP7_75t_L, and
  its nets are estimated and routed on M6 and M7.
* The root drives a row buffer a quarter of the spine's height north and
  south. Each row buffer drives, for each lane of its row, a side buffer
  half way to the farthest column and a column buffer at the lane's clock
  pin x, which drives the tap over the lane. The middle column's side
  buffer stands out and its wire comes back, so that every branch has the
  same length of wire. The tap is the lane's M5 ``clk`` pin at the lane's
  centre.
* Each column buffer also drives a spine branch for the spine registers
  beside that lane that face it alone and are on no port path. The other
  registers east of the strip take the root's branch, and their clock gates
  a branch of their own. The west strip's registers and clock gates have
  two branches, reached through 4 repeaters (at most 80 um of wire each).
* The tree builder (BUFx12f_ASAP7_75t_L) works below the branches only.
  After it, flow/scripts/top_cts_repair.tcl delays the branches in steps of
  BUFx4_ASAP7_75t_L toward the lane registers' arrival, to a tolerance of
  10 ps, and leads the leaves of the registers that capture data inputs by
  20 ps. In R22, five branches stopped 21 to 39 ps short of the lane
  registers (the log of the tree stage).

The own check tap_spread (``make check-tap-spread``) times the routed top
with the lane's views at SS and FF. It reported these arrivals at the lane
clock pins, in ps:

======= ============ ============= ============ ============
lane    SS late      SS early      FF late      FF early
======= ============ ============= ============ ============
0       323.7        286.8         195.6        172.8
1       349.2        309.2         217.3        192.1
2       333.7        294.9         204.9        180.7
3       334.2        296.1         203.8        180.2
4       358.5        317.4         224.1        198.0
5       350.0        309.8         218.0        192.5
spread  34.8         30.6          28.5         25.2
======= ============ ============= ============ ============

The late spread is 34.8 ps at SS and 28.5 ps at FF against the plan's 25 ps.
The check does not run at TT. At TT sign-off read the mean arrival at the
top's registers as 442.5 ps (593.8 ps at SS, 357.8 ps at FF).

Flat timing (``make check-flat-timing``) reads the arrival at every register
of both levels from the pin:

=============== ===================== ===================== ==================
registers       SS (ps)               FF (ps)               count
=============== ===================== ===================== ==================
lane 0          522.9 to 607.7        321.3 to 387.4        11,430
lane 1          548.1 to 633.0        342.9 to 408.9        11,430
lane 2          532.5 to 617.4        330.4 to 396.4        11,430
lane 3          533.2 to 618.1        329.4 to 395.4        11,430
lane 4          557.7 to 642.6        349.8 to 415.9        11,430
lane 5          550.0 to 634.8        344.1 to 410.2        11,430
top             597.8 to 679.2        352.2 to 411.7        11,167
insertion       679.2 (at most 595)   415.9
skew            156.4 (at most 100)   94.6
``hclk``, top   113.5 to 122.1        59.9 to 67.8          195
=============== ===================== ===================== ==================

Sign-off read the top's own skew as 74.2 ps and its port registers within
41.6 ps of their mean at SS (at most 44.4 ps, 5% of the period), and the
worst clock slew as 52.4 ps at TT (at most 60 ps). Inside the lane, sign-off
read the mean arrival from the lane's pin as 248.7 ps at SS, 187.7 ps at TT
and 155.9 ps at FF.

The port budgets count from the clock at the top's registers, whose mean
arrival is 593.8 ps after the pin at SS, not from the pin. Clock the
registers that face the block with that insertion in view. No clock leaves
the block, and ``hclk`` has a tree of its own from its west-edge pin.

Lane port budgets
-----------------

Every lane output is driven from a register and every input is registered
before use, so each boundary path has a register at each end. The budget
shares the period between the lane and the register at the far end, and
every delay counts from the lane's mean clock arrival. The values are those
of constraints/kuusamo_lane.sdc in both modes, from Kuusamo-CE plan, section
Lane SDC values.

The far end's clock differs from the lane's mean by an offset. A column
register, on the lane's own column buffer, is balanced to the lane within
10 ps at FF, plus 1 ps of derate on each side of the tap segment: 12 ps. A
register whose clock parts from the lane's at the root can differ by the
planned tap spread of 25 ps and 5% of about 150 ps of H-tree on each side:
40 ps. R22's taps spread by 34.8 ps at SS, more than the offset allows for.
The far-end register is taken as an LVT scan flop, 90 ps from clock
to output and 25 ps of setup at SS, 27 ps and 10 ps of hold at FF. With
``top max`` and ``top min`` the longest and shortest delay between that
register and the lane pin, the budgets are

* input max = offset + 90 + top max, input min = 27 + top min - offset
* output max = top max + 25 + offset, output min = top min - 10 - offset

A ring sender keeps 888.89 - 27 - 650 = 211.9 ps from its register to its
pin, the top adds at most 28 ps of wire, and the receiver's clock can be 40
ps early, which gives the ring input's 280 ps. The receiver carries the hold
delay, so the ring output's minimum is 0.

The last two columns are R22's flat timing in mode ``func``, worst over all
six lanes, with the endpoints of the report grouped by the registers at
their ends.

============ ======================================== ===== ===== ====== ======= ======= ========== ==========
group        far end                                  max   min   offset top max top min setup SS   hold FF
============ ======================================== ===== ===== ====== ======= ======= ========== ==========
column in    column registers: job bus, read ready,   300   15    12     198     0       -104.2     +83.8
             write responses, reset leaf
column out   column registers: splitter, read         350   -22   12     313     0       +11.6      +71.1
             arbiter, write arbiter, status
read return  return register, clocked at the root     400   37    40     270     50      -117.6     +80.6
grant        grant registers, shared by a column      300   -13   40     170     0       +41.4      +130.5
write beat   write stage of the column, merging its   300   -40   40     235     10      -54.8      +10.8
             north and south lane
ring in      the previous lane's sender               280   -13   40     28      0       +276.3     +30.9
ring out     the next lane's receiver                 650   0     \-     \-      \-      (as above) (as above)
scan in      retiming register in the west strip      430   -13   40     300     0       -55.2      +92.1
scan out     retiming register in the west strip      400   -40   40     335     10      +113.1     +56.4
============ ======================================== ===== ===== ====== ======= ======= ========== ==========

The column groups are ``rst_n``, ``job_*``, ``rreq_*``, ``wrsp_*``,
``wreq_request_*`` and ``sts_*``, the read return ``rret_*``, the grant
``wreq_grant`` and ``wreq_grant_meta``, the write beat ``wreq_valid``,
``wreq_addr``, ``wreq_data`` and ``wreq_strobe``, and the ring groups
``ring_*``. ``scan_en`` and ``test_mode`` are held by case analysis. The
worst paths are the job bus into lane 2, the read return into lane 3, lane
5's ``wreq_valid`` into the write bus's slot gates and a scan retiming
register into lane 3's ``SI`` pins, which only shift mode uses (+9,056 ps
there).

Flat timing
-----------

The own check flat_timing reads both levels' final netlists and parasitics
flat, each corner and mode in a session of its own, with the lane's
registers in place of its views. R22's results, worst slack in ps:

======== ====== ============== ============ =============== ==============
corner   mode   setup, design  hold, design setup, lanes'   hold, lanes'
                                            boundaries      boundaries
======== ====== ============== ============ =============== ==============
SS       func   -117.6         -24.5        -117.6          +22.0
FF       func   +50.2          -4.2         +144.0          +10.8
SS       shift  +5,585.3       -9.4         +5,585.3        +22.0
FF       shift  +6,063.8       -4.1         +6,063.8        +10.8
======== ====== ============== ============ =============== ==============

Every run counted 4,631 drivers without parasitics, which the report lists
as a problem. Sign-off, which times the top on the lane's views, read setup
-80.5 ps at SS (92 endpoints), -3.4 ps at TT and +37.2 ps at FF, and hold
+3.8 ps at SS and -4.1 ps at FF (12 endpoints), the same in both modes. The
lane alone read setup +10.5 ps at SS and hold +6.1 ps at FF.

Boundary paths into and out of each lane, mode ``func``:

====== ============ ============ ============ ============
lane   setup SS in  setup SS out hold FF in   hold FF out
====== ============ ============ ============ ============
0      +167.6       -6.2         +80.6        +56.4
1      +20.4        +5.6         +111.7       +84.4
2      -104.2       +15.9        +193.5       +40.7
3      -117.6       +13.6        +160.8       +10.8
4      +6.0         +7.4         +90.1        +39.3
5      +70.9        -54.8        +83.8        +30.4
====== ============ ============ ============ ============

Each ring hop has 130 bits forward and one credit back, with no logic
between the lanes (``make check-ring-hops``: 0 of 786 hop bits with a logic
cell). Worst slack of each hop, mode ``func``:

====== ============ ============== ============ ==============
hop    setup SS     setup SS,      hold FF      hold FF,
                    credit                      credit
====== ============ ============== ============ ==============
0 to 1 +374.6       +401.9         +30.9        +154.1
1 to 2 +336.9       +436.4         +63.6        +122.4
2 to 3 +287.2       +387.7         +64.4        +152.1
3 to 4 +369.6       +392.1         +32.5        +156.6
4 to 5 +341.2       +423.0         +59.2        +130.3
5 to 0 +276.3       +389.7         +89.2        +143.3
====== ============ ============== ============ ==============

Clocks and resets
-----------------

=============== ============ ==========================================================
port            edge         use
=============== ============ ==========================================================
``clk``         north, M7    engine clock, 888.89 ps, 10 ns in mode ``shift``
``hclk``        west, M6     fabric clock, 2 ns, asynchronous to ``clk``, 10 ns in
                             mode ``shift``
``rst_n``       west, M6     engine reset, asserted asynchronously, active low
``hresetn``     west, M4     fabric reset, asserted and released on an ``hclk`` edge
=============== ============ ==========================================================

Every register resets synchronously except the synchronizer of ``rst_n``,
so both clocks must run while their resets are low. Bring the engine up in
this order:

#. Start ``clk`` and ``hclk``.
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

The paths between ``clk`` and ``hclk`` pass synchronizers or the surface
table's handshake only. The SDC bounds them to one ``clk`` period with
``set_max_delay -ignore_clock_latency`` and drops their hold checks, and
sign-off's crossing check passed on R22.

Scan
----

Scan is full scan with clock gating, and ``scan_en`` is also the clock gates'
test enable. In mode ``shift`` both clocks run at 10 ns (100 MHz), and
``scan_en`` and ``test_mode`` are 1. Each lane chain passes one retiming
register in the west strip at each end. ASAP7 scan flops have only an
inverted output, so a chain may invert. R22's shift simulation of the final
netlists (``make check-scan-shift``) measured:

======================= =============================== ============ ==========
ports                   chains                          length       polarity
======================= =============================== ============ ==========
``scan_in[4k+3:4k]``    the four chains of lane k,      2,858 or     first true,
                        k = 0 to 5                      2,859        others
                                                                     inverted
``scan_in[27:24]``      the top's own chains on ``clk`` 2,778 to     24 true,
                                                        2,779        others
                                                                     inverted
``scan_in[28]``         the top's chain on ``hclk``     176          true
======================= =============================== ============ ==========

``scan_out`` follows the same order. The 29 chains hold 79,901 flops. The
lane alone has 4 chains of 2,856 and 2,857 flops (11,427).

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
When all eight destination tiles are written, ``desc_done`` pulses with
``desc_done_tag`` = 0x5A.

Known limitations
-----------------

Each open item of R22 stands in signoff/pending under the key given here,
with its figure or reason.

========================================================== ================================================================
signoff/pending                                            limitation
========================================================== ================================================================
``kuusamo:slack``                                          The top misses setup by 80.5 ps at SS and 3.4 ps at TT, and hold
                                                           by 4.1 ps at FF, on the lane's views. The setup misses are
                                                           ``axi_arready`` into the read arbiter's port registers (37
                                                           endpoints), the write bus's slot gates enabled from lane 5 (7),
                                                           the read return into lane 3 (44) and the job bus (3). They call
                                                           for RTL changes.
``kuusamo:electrical``                                     8 pins of the top exceed the 0.32 ns slew limit at SS, worst
                                                           0.3468 ns.
``flat_timing``                                            Flat timing fails at SS in ``func`` (setup -117.6 ps, hold
                                                           -24.5 ps, insertion 679.2 ps, skew 156.4 ps) and on hold
                                                           elsewhere, as in Flat timing. Flat setup into lane 3 reads 80 ps
                                                           worse than sign-off on the lane's views, a gap that has not been
                                                           traced, so the views may be optimistic for setup at the
                                                           boundary.
``tap_spread``                                             The lane taps spread by 34.8 ps at SS and 28.5 ps at FF, against
                                                           25 ps.
``kuusamo:drc:rule/M4.W.3``, ``kuusamo:drc:rule/M4.S.2``   The top's drc counts markers of M4.W.3 (1,744) and M4.S.2 (10)
                                                           inside the lanes' SRAMs, whose cells hold no layout. ``make
                                                           check-nested-markers`` stands in and found every one of the
                                                           1,754 inside an SRAM's outline.
``kuusamo:goals:bench_mismatched_cycles_per_tile``         A mismatched copy takes 100.33 cycles a tile at six lanes,
                                                           against at most 96 (72 when R22 was signed off), because the
                                                           lane takes about 600 cycles a tile.
none yet                                                   The die is 197,849 um2 against the freeze outline's 195,142 um2
                                                           (624.672 x 312.39 um), and the lane 20,653.7 um2 against 20,113
                                                           um2 (173.232 x 116.1 um). These goals were added to the limits
                                                           after R22, and flow/outline.mk still builds the larger lane.
none, estimates                                            The SRAMs are the kit's fakeram macros, with abstract views and
                                                           typical-only timing, derated by 10%. Their timing, power and
                                                           drop figures are estimates.
none                                                       The top has no Liberty view. Time it flat, from the netlists and
                                                           SPEF of both levels.
none                                                       The SDC files need the sign-off tool's ``sdc.tcl`` for
                                                           ``at_mean_arrival``.
none                                                       Descriptors do not overlap, so a short descriptor leaves the
                                                           lanes idle while the one before drains its writes.
========================================================== ================================================================
