Kuusamo-CE integration
======================

You integrate Kuusamo-CE as one hard block, ``kuusamo``, 624.672 x 312.39 um
in ASAP7, which contains six placed copies of the hardened lane
``kuusamo_lane``. It runs on ``clk`` at 1.125 GHz (888.89 ps), takes
descriptors from the copy front end, moves data over one 512-bit AXI4 read
port and one 512-bit AXI4 write port, and is configured over AHB-Lite on
``hclk`` at 500 MHz. Ports, registers and reset outcomes are specified in
Kuusamo-CE interface, and the derivation of the floorplan, clock tree, grid
and budgets is in Kuusamo-CE plan.

The figures below are of run R32 unless another run is named (runs,
Fifteenth pass, and its own checks in runs, Sixteenth pass). R32 is the top
that ``make top-final`` builds at the head, that the README reports and
that ``make handoff`` takes: both levels built by ``make signoff``'s stages
from an empty build folder, which repeated R28 (runs, Twelfth pass) through
the top's first ECO, and the second ECO of commit 81d47e8 on sign-off's
extraction of that layout. Its lane, R32L, passed ``signoff run`` (SIGNOFF
PASS, 29 checks) with the figures of R28L, R24L and R25L. R32's top routed
with no violation. Its sign-off leaves slack, electrical, two drc rules and
record open, and the project's flat timing check fails on it (Known
limitations). Where R32 measured nothing, the figure of an earlier run is
given and named. R24 built both levels at the outline fixed at RTL freeze,
with the AXI port stages, the column registers of the read return and the
job path, and the specification's BUFx2 at the clock port (runs, Ninth
pass). R22 was ``make signoff`` from a clean checkout of commit 7c54452, on
a die of 628.992 x 314.55 um and before the port stages and column
registers.

What you receive
----------------

``make handoff`` builds both levels through the flow, signs each off when
its report is older than its final layout, and copies the views below into
build/handoff. It fails if a view is missing, if a sign-off run read other
files than the ones handed off, or if a netlist differs from the export that
sign-off extracted. ``manifest.tsv`` lists every file with its size and
sha256, the commit, whether the checkout was dirty, the run name (``make
handoff RUN=name``, the commit by default) and each level's sign-off
verdict. No view is committed to the repository. The top's views come from
its layout after the second ECO, flow variant ``signoff_eco``, which for
this document is R32's. R32's hand-off was written by ``make handoff-files
RUN=R32`` at commit eec00b6 (21 files). Its manifest
gives the lane's verdict as PASS and the top's as OPEN, the verdict of
R32's whole sign-off run, whose open items are those of Known
limitations.

======== ============================================ =============================================
view     ``kuusamo_lane``                             ``kuusamo``
======== ============================================ =============================================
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
======== ============================================ =============================================

The files of each level are in a folder named after it.

Each Liberty view of the lane was written in an OpenROAD session that loaded
its corner alone (``lane_views`` in flow/lane.mk runs flow/scripts/
lane_abstract.tcl once a corner), so a fast view never carries the slow
clock-to-output. The session reads the lane's final SDC with
``set_driving_cell`` turned into a no-op, so no arc counts the BUFx2 that
the SDC puts on every input, and your own driver counts once. The slow and
typical views are timed instead with an 80 ps edge on every input except
the clock and the ring's, and in all three views each of those inputs
carries 80 ps as its ``max_transition``. Your repair and sign-off must hold
that edge at the lane pins. The ring's inputs are driven by the
neighbouring lane with no cell of the top's between. The fast view keeps
ideal input edges, which is the pessimistic case for hold. The lane's
abstract is written in the SS session.

The SPEF files are sign-off's extraction of each level's final database,
which is also what sign-off timed and powered. The kit has one set of RC
rules, so the three corners' files of a level are the same (the manifest
shows equal hashes). Read each level's netlist with them. The netlist
handed off equals sign-off's export to the byte, so the net names match.
For a flat run, link the top's netlist with the lane's, and read each lane's
SPEF with ``-path g_lane[k].u_lane``.

The SDC files keep their folder, so ``source constraints/kuusamo_func.sdc``
from the hand-off folder finds the shared file. They count port delays from
the mean clock arrival at the level's registers through ``at_mean_arrival``,
which the sign-off tool's ``sdc.tcl`` provides, and they source that file
from the tool's installation. Your session needs it too.

Outline and floorplan
---------------------

Two rows of three lanes face a horizontal spine, and the top's own logic
stands in the spine and in a strip along the west edge. The sizes are whole
sites (0.054 um) and rows (0.27 um), as flow/outline.mk sets them for the
outline fixed at RTL freeze. R32's die is 195,141 um2 against the
specification's 195,142 um2, and its lane 20,112.2 um2 against 20,113 um2.

=========== =============================== ==========================
item        sites or rows                   um
=========== =============================== ==========================
lane        3,208 sites by 430 rows         173.232 x 116.1
spine       296 rows                        79.92
west strip  1,656 sites                     89.424
channel     144 sites, between columns      7.776
empty row   below the south lanes           0.27
die         89.424 + 3 x 173.232 + 2 x      624.672 x 312.39
            7.776 by 2 x 116.1 + 79.92 +    (195,141 um2)
            0.27
=========== =============================== ==========================

flow/scripts/top_floorplan.tcl places the lanes as follows. The positions
are those that the script gives on this outline. They were not read back
from R32's database.

=========== ============= ================================ ===========================
lanes       orientation   lower-left corner (um)           ring
=========== ============= ================================ ===========================
0, 1, 2     R0            x = 89.424, 270.432, 451.44,     east along the north row
                          y = 196.29
5, 4, 3     R180          the same columns, y = 0.27       west along the south row
=========== ============= ================================ ===========================

Column c holds north lane c and south lane 5 - c. The south lanes are
shifted by a few nanometres so that their pins are on the top's tracks in
R180. In R22 they lay 18 nm west of the north ones, and R32's shift was not
read back. The spine runs
from y = 116.37 to 196.29 um, with its middle line at y = 156.33 um. The
hops 2 to 3 and 5 to 0 cross the spine at its east and west ends. The
column stages of the read return and the job path stand in a band 10 um
high under their column, from 2 um above the spine's middle line, over the
column's width less 2 um at each side (flow/scripts/top_column_place.tcl).

The block takes every metal layer. Signals of the top are routed on M2 to
M7 and the lanes' on M2 to M5. The supplies use M1 and M2 rails and M5
straps at both levels, and the M8 and M9 mesh over the whole die. The top's
abstract is written with ``-bloat_occupied_layers``, so it blocks M1 to M9
over the die outside the pins. Route nothing over the block, and connect
its supplies from above M9. R32's routed top holds 2.146e6 um of wire of its
own: 0.483e6 um on M2, 0.432e6 on M3, 0.514e6 on M4, 0.216e6 on M5,
0.409e6 on M6 and 0.092e6 on M7 (sign-off's routing check).

Pins
----

``clk`` is an M7 pin at the middle of the north edge, where the H-tree's
trunk starts. flow/scripts/top_floorplan.tcl puts it on the first M7 track
at or east of x = 312.336 um, the die's middle, and R32 has it there, at
x = 312.336 um. Every other signal pin
is on the west edge, on M4 and M6, centred on the spine's middle line. The
span grows until the pins take no more than 45% of the places on every
other track. The groups run north to south as in this table. The counts
follow from the ports. The y ranges are R32's pin centres, read from its
final DEF, over 180 um about the spine's middle line.

==================== ======= =================== ====================================================
interface            pins    y, R32 (um)         ports
==================== ======= =================== ====================================================
AXI read             558     178.044 to 246.204  ``axi_ar*`` (42), ``axi_r*`` (516)
descriptor           139     161.040 to 177.936  ``desc_*``
clocks and resets    3       160.656 to 160.912  ``hclk``, ``hresetn``, ``rst_n``
scan                 60      153.276 to 160.528  ``scan_en``, ``test_mode``, ``scan_in[28:0]``,
                                                 ``scan_out[28:0]``
AHB-Lite             86      142.736 to 153.180  ``ahb_*``
AXI write            624     66.396 to 142.620   ``axi_aw*`` (42), ``axi_w*`` (578), ``axi_b*`` (4)
west edge in all     1,470
==================== ======= =================== ====================================================

The south and east edges carry no signal pin. The budgets assume that a
BUFx2_ASAP7_75t_R drives each input and that each output sees 5 fF. They
count from the mean clock arrival at the top's registers (Clock) and leave
outside the block, in ps:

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
The AXI subset that the engine uses is in Kuusamo-CE interface, section
AXI4. Every AXI output comes from a port stage register through one two-way
multiplexer at most, and ``axi_arready``, ``axi_awready`` and
``axi_wready`` reach only a few registers of their port stages.

Power
-----

The block has two nets, VDD and VSS, 0.7 V at TT and 0.63 V at SS. Its
supply pins are the M9 straps, 1.6 um wide, one a net every 10 um, VSS
centred at 2.5 + 10k um and VDD at 7.5 + 10k um from the lower-left corner.
M8 carries the same pattern across. Place a bump for each net every 50 um
with a 16 um pad, VDD pads centred at (12.5 + 50i, 12.5 + 50j) um with
i = 0 to 12 and j = 0 to 5 (78 pads), and VSS pads at (37.5 + 50i,
37.5 + 50j) um with i = 0 to 11 and j = 0 to 5 (72 pads). Every pad then
covers two M9 straps of its net. The drop analysis takes eight points 2 um
apart on each strap under a pad, 1,248 for VDD and 1,152 for VSS, as
``make bumps`` writes them for the 624.672 x 312.39 um die
(signoff/kuusamo.bumps.toml, scripts/bump_sources.py). If your bumps differ,
the drop below does not hold.

Power is sign-off's on the ``workload`` bench run (mode ``func``, TT,
``clk`` at 888.89 ps and ``hclk`` at 2 ns), with the extracted parasitics.
At the top each lane counts with the power of its own sign-off.

================ ========== ================================================
level            mW         parts
================ ========== ================================================
``kuusamo_lane`` 33.37      SRAMs 21.53 (from their Liberty, an estimate),
                            clock tree 4.69, registers 4.57, logic 2.59
``kuusamo``      252.71     six lanes 200.22, the top's own 52.49 (clock
                            8.94, registers 14.79, logic 28.76)
================ ========== ================================================

The lane's figures are R28L's sign-off, and the top's R32's.

The static drop at that power is shared as 0.5% of the supply in the lane
and 2.5% in the top, the specification's 3% in all. Sign-off's ir check
read:

=================== ================= =================== ======================================
level               VDD               VSS                 fed at
=================== ================= =================== ======================================
``kuusamo_lane``    0.23%, 1.61 mV    0.38%, 2.68 mV      its M5 strap pins of each net
``kuusamo``         1.95%, 13.7 mV    2.33%, 16.3 mV      the bump points above
=================== ================= =================== ======================================

In R32 the top's worst VDD drop lay over lane 1 and its worst VSS drop over
lane 3, and lane and top together reach 2.71% on VSS, within the 3%.

Clock
-----

The top's clock is a scripted H-tree, flow/scripts/top_clock_tree.tcl, run
before the tree builder. Its buffers are BUFx24_ASAP7_75t_L, and its nets
are estimated on M6 and routed on M6 and M7.

* The trunk runs from the ``clk`` pin to the root buffer at the centre of
  the lane array, on the spine's middle line.
* The root drives a row buffer of its own for each lane, a quarter of the
  spine's height north or south of the root. The row buffer drives a side
  buffer half way to the farthest column, and the side buffer a column
  buffer at the lane's clock pin x, which drives the tap alone. The tap is
  the lane's M5 ``clk`` pin at the lane's centre. The middle column's side
  buffer stands out and its wire comes back, so that every branch has the
  same length of wire. Branches that share a half of a row run on tracks
  2.16 um apart.
* A spine branch leaves each side net beside the column buffer. It clocks
  the spine registers that face that lane alone, stand within its width and
  are on no port path. A register that faces both lanes of a column, as the
  column stages do, takes the branch of the nearer lane. The other
  registers east of the strip take the root's branch, and their clock gates
  a branch of their own. The west strip's registers and clock gates have
  two branches, reached through repeaters at most 80 um apart.
* The tree builder (BUFx12f_ASAP7_75t_L) works below the branches only.
  After it, flow/scripts/top_cts_repair.tcl delays each branch in steps of
  BUFx4_ASAP7_75t_L until its registers' mean arrival at SS is within 10 ps
  of the lane registers' (the lane's tap plus the insertion of its slow
  view). It leads the leaves of the registers that capture data inputs by
  20 ps, and delays the leaves of registers that miss setup from an input
  port, until the latest register of the leaf stands 25 ps after the top's
  mean arrival at SS. The read return's column registers are clocked on
  their branch like every other register.
* Lanes whose taps come more than 6 ps ahead of the latest at global route
  get delay buffers ahead of their side buffer
  (flow/scripts/top_post_global_route.tcl).
* The second ECO gives the far sinks of a leaf with slow edges a buffer of
  their own, and puts delay buffers after the leaves of port registers that
  stand more than 41 ps before the mean arrival at SS or miss setup from an
  input. Its window for the port registers is 41 ps either side of the mean
  at SS and at FF, the mean taken over every register and over the port
  registers alone, whichever bounds tighter. The port registers' mean stands
  about 19 ps before the other at SS, which keeps the late bound clear of
  the error of the clock nets that the ECO estimates from placement (runs,
  Sixteenth pass). A delay buffer stays only while
  every port register below its leaf stands within the window at both
  corners, those behind a far-sink buffer included. A port register that a
  far-sink buffer would put after the window stays on its leaf. Each round
  first takes out an earlier round's delay buffers ahead of a port register
  that its extraction puts after the window.

The own check tap_spread (``make check-tap-spread``) times the routed top
with the lane's views at SS and FF. It does not run at TT. Flat timing
(``make check-flat-timing``) reads the arrival at every register of both
levels from the pin. Against the plan's clock budget, in ps:

=================================== ============== ====================================
item                                budget (ps)    measured (ps)
=================================== ============== ====================================
tap arrival spread                  25             19.3 at SS, 22.7 at FF
H-tree insertion, pin to tap, SS    200            380.0 to 399.3
lane insertion, tap to register,    300            237.5, the lane's sign-off, R28L
SS
total insertion, flat               595 at most    724.5 at SS, 454.6 at FF
skew over all registers, flat       100            145.9 at SS, 98.1 at FF
port registers off their mean,      44.4 at most   40.8 at SS, 30.3 at TT, 28.7 at FF
sign-off
=================================== ============== ====================================

Tap spread and pin-to-tap insertion are the late arrivals of the routed top
in ``make check-tap-spread``. At SS the north lanes 0 to 2 came at 385.6,
397.6 and 383.4 ps and the south lanes 3 to 5 at 392.7, 399.3 and 380.0
ps; at FF the taps came at 236.6 to 259.2 ps. The stage delays of the routed
tree were not read. The lane's insertion is the mean clock arrival that
its sign-off's clocks check reads at SS, and its skew inside the lane was
read as 60.9 ps in R24L's sign-off.

The constraints drive ``clk``, like every input, from a BUFx2_ASAP7_75t_R,
which is the specification's driver. On R22 that driver took 111.1 ps to
the root buffer at SS, and flat timing of R22 with a BUFx24 at the port read
an insertion of 588.4 ps against 679.2 ps (runs, Eighth pass). The block is
timed and signed off with the BUFx2.

The port budgets count from the mean clock arrival at the top's registers,
not from the pin. R32's sign-off read that mean as 600.5 ps at SS, 449.0 ps
at TT and 364.0 ps at FF. Clock the registers
that face the block with that insertion in view. No clock leaves the block,
and ``hclk`` has a tree of its own from its west-edge pin.

Lane port budgets
-----------------

Every lane output is driven from a register and every input is registered
before use, so each boundary path has a register at each end. The budget
shares the period between the lane and the register at the far end, and
every delay counts from the lane's mean clock arrival. The values are those
of constraints/kuusamo_lane.sdc in both modes, from Kuusamo-CE plan, section
Lane SDC values.

The far end's clock differs from the lane's mean by an offset.

* A column register on the lane's own spine branch is balanced to the lane
  within 10 ps at FF, and 1 ps of derate on each side of the tap segment
  makes 12 ps. Since R23 the spine branch leaves the side net, so the two
  clocks part one buffer before the tap, and the plan puts the offset at
  15 ps. The budgets still carry 12 ps.
* A register whose clock parts from the lane's at the root can differ by the
  planned tap spread of 25 ps and 5% of about 150 ps of H-tree on each side,
  40 ps. That holds for the ring, the grant registers, the write stages, the
  scan retiming registers, and the column registers toward the lane of
  their column whose branch they do not take.

R32's taps spread by 19.3 ps at SS and 22.7 ps at FF, within the 25 ps
that the 40 ps offset assumes. The far-end register is taken as an LVT scan flop, 90 ps from clock to
output and 25 ps of setup at SS, 27 ps and 10 ps of hold at FF. With
``top max`` and ``top min`` the longest and shortest delay between that
register and the lane pin, the budgets are

* input max = offset + 90 + top max, input min = 27 + top min - offset
* output max = top max + 25 + offset, output min = top min - 10 - offset

============ ======================================== ===== ===== ====== ======= =======
group        far end                                  max   min   offset top max top min
============ ======================================== ===== ===== ====== ======= =======
column in    column registers: job register and       300   15    12     198     0
             valid flops, read ready, write
             responses, reset leaf
column out   column registers: splitter, read         350   -22   12     313     0
             arbiter, write arbiter, status
read return  return register of the lane's column,    400   37    40     270     50
             on one of its two lanes' branches
grant        grant registers, shared by a column      300   -13   40     170     0
write beat   write stage of the column, merging its   300   -40   40     235     10
             north and south lane
ring in      the previous lane's sender               280   -13   40     28      0
ring out     the next lane's receiver                 650   0     \-     \-      \-
scan in      retiming register in the west strip      430   -13   40     300     0
scan out     retiming register in the west strip      400   -40   40     335     10
============ ======================================== ===== ===== ====== ======= =======

The column groups are ``rst_n``, ``job_*``, ``rreq_*``, ``wrsp_*``,
``wreq_request_*`` and ``sts_*``, the read return ``rret_*``, the grant
``wreq_grant`` and ``wreq_grant_meta``, the write beat ``wreq_valid``,
``wreq_addr``, ``wreq_data`` and ``wreq_strobe``, and the ring groups
``ring_*``. ``scan_en`` and ``test_mode`` are held by case analysis.

The read return has a top min of 50 ps because a hold delay stands behind
each column return register. The job inputs toward the lane of the column
whose clock parts at the root keep the group's 300 and 15 ps with a top max
of at most 170 ps and a top min of at least 28 ps. The same lane's
``job_ready`` keeps 350 and -22 ps with a top max of at most 285 ps and a
top min of at least 28 ps.

A ring sender keeps 888.89 - 27 - 650 = 211.9 ps from its register to its
pin, the top adds at most 28 ps of wire, and the receiver's clock can be 40
ps early, which gives the ring input's 280 ps. The receiver carries the hold
delay, so the ring output's minimum is 0.

Worst slack by group in flat timing, mode ``func``, in ps, of R24's routed
top before its ECO and of R22. R24's record names only its worst boundary
paths, and R22's figures are of the design before the port stages and
column registers. A dash marks a figure that was not recorded. R32's flat
run lists its boundary paths by the levels that they join, not by group,
and its figures follow the table.

============ ============ ============== ============ ============
group        R24 setup    R24 hold       R22 setup    R22 hold
             at SS                       at SS        at FF
============ ============ ============== ============ ============
column in    \-           \-             -104.2       +83.8
column out   -101.0       \-             +11.6        +71.1
read return  \-           \-             -117.6       +80.6
grant        \-           \-             +41.4        +130.5
write beat   \-           -5.7 at SS     -54.8        +10.8
ring in      \-           +159.5 at SS,  +276.3       +30.9
                          +48.2 at FF
ring out     \-           as ring in     as ring in   as ring in
scan in      \-           \-             -55.2        +92.1
scan out     \-           \-             +113.1       +56.4
============ ============ ============== ============ ============

In R32's flat run, mode ``func``, the worst boundary paths are these, in ps:

================ ================ ================ ================ ================
paths            setup at SS      hold at SS       setup at FF      hold at FF
================ ================ ================ ================ ================
top into lanes   -5.7             +125.9           +324.7           +36.8
lanes into top   -18.0            +2.9             +277.7           +3.7
between lanes    +358.7           +163.0           +560.5           +40.6
================ ================ ================ ================ ================

The worst setup into a lane runs from the splitter's column 2 stage
(``u_splitter.g_column[2].column_job_n[69]``) into lane 3's job queue. The
worst out of a lane runs from lane 4's ``wreq_valid`` into the write bus's
column 0 stage (13 endpoints miss), and the worst boundary hold at both
corners from lane 5's ``wreq_data`` into the same stage.

Flat timing
-----------

The own check flat_timing reads both levels' final netlists and parasitics
flat, each corner and mode in a session of its own, with the lane's
registers in place of its views. It counts the drivers of nets without a
load, such as the lanes' dummy clock loads, and fails on any other driver
without parasitics. R32's check ran on R32's top with R32L's routed lane.
Worst slack in ps:

======== ========== ============ ========== ============ ============
corner   mode       setup,       hold,      setup,       hold,
                    design       design     boundaries   boundaries
======== ========== ============ ========== ============ ============
SS       func       -21.0        +2.9       -18.0        +2.9
FF       func       +82.4        +3.7       +277.7       +3.7
SS       shift      +5,411.3     +2.9       +5,411.3     +2.9
FF       shift      +5,994.7     +3.7       +5,994.7     +3.7
======== ========== ============ ========== ============ ============

Sign-off times the top on the lane's views, in both modes, and its slack
and slew figures are in Known limitations. The lane alone read setup
+5.6 ps at SS and hold +6.8 ps at FF in R28L's sign-off. The lane's slow
and typical views are timed at the 80 ps input edge. Flat timing's worst
setup of the design is -21.0 ps at the output ``axi_araddr[6]`` (32
endpoints of the top miss), where sign-off reads +2.6 ps. That difference
was not traced.

Each ring hop has 130 bits forward and one credit back, with no logic
between the lanes (``make check-ring-hops`` on R32's routed netlists: 0 of
786 hop bits with a logic cell). Worst slack of each hop in flat timing,
mode ``func``, in ps:

====== ============ ============ ============ ==============
hop    hold at SS   hold at FF   setup at SS  setup at SS,
                                              credit
====== ============ ============ ============ ==============
0 to 1 +163.0       +40.6        +405.8       +417.4
1 to 2 +189.5       +78.1        +376.7       +429.0
2 to 3 +189.4       +72.3        +373.2       +382.4
3 to 4 +163.3       +52.0        +399.8       +419.1
4 to 5 +187.1       +66.8        +376.8       +442.4
5 to 0 +204.5       +75.6        +358.7       +379.9
====== ============ ============ ============ ==============

Clocks and resets
-----------------

=============== ============ ==========================================================
port            edge         use
=============== ============ ==========================================================
``clk``         north, M7    engine clock, 888.89 ps, 10 ns in mode ``shift``
``hclk``        west         fabric clock, 2 ns, asynchronous to ``clk``, 10 ns in
                             mode ``shift``
``rst_n``       west         engine reset, asserted asynchronously, active low
``hresetn``     west         fabric reset, asserted and released on an ``hclk`` edge
=============== ============ ==========================================================

Every register resets synchronously except the synchronizer of ``rst_n``,
so both clocks must run while their resets are low. Bring the engine up in
this order:

#. Start ``clk`` and ``hclk``.
#. Hold ``rst_n`` low for at least 8 ``clk`` cycles, and reset the AXI
   interconnect with the engine, so that no response from before the reset
   arrives after it. Assert and release ``hresetn`` on ``hclk`` edges, and
   keep it low until at least 9 ``hclk`` cycles after ``rst_n`` has fallen.
   The engine's event counters start from unknown values, and ``ERROR``
   reads 0 after the resets only if the fabric side has seen them cleared
   while ``hresetn`` was low.
#. Release both. The AHB registers take a transfer in the first ``hclk``
   cycle after ``hresetn`` rises.
#. Wait until ``STATUS.ENGINE_RESET`` reads 0. Until then surface-table
   accesses end with an ERROR response, also in the few ``hclk`` cycles
   after ``desc_ready`` has risen.

Either reset can be applied alone. An engine reset stops all engine work at
once, abandons writes in flight and clears the descriptor queue and the
surface table, while the ``hclk`` registers keep their values. A fabric reset
leaves the engine and its surface table running. The outcome of an access
that meets a reset is in Kuusamo-CE interface, section Resets.

The paths between ``clk`` and ``hclk`` pass synchronizers or the surface
table's handshake only. The SDC bounds them to one ``clk`` period with
``set_max_delay -ignore_clock_latency`` and drops their hold checks.
Sign-off's crossing check passed on R32's top.

Scan
----

Scan is full scan with clock gating, and ``scan_en`` is also the clock gates'
test enable. In mode ``shift`` both clocks run at 10 ns (100 MHz), and
``scan_en`` and ``test_mode`` are 1. Each lane chain passes one retiming
register in the west strip at each end. ASAP7 scan flops have only an
inverted output, so a chain may invert. ``make check-scan-shift`` shifted
every chain of R32's routed netlists, 4 of 4 in the lane (11,428 flops) and
29 of 29 at the top (82,683 flops, through the lanes' chains), and measured
these:

======================= =============================== ============ ===========
ports                   chains                          length       polarity
======================= =============================== ============ ===========
``scan_in[4k+3:4k]``    the four chains of lane k,      2,859, of    inverted
                        k = 0 to 5, with a retiming     them 2,857
                        register at each end            in the lane
``scan_in[27:24]``      the top's own chains on ``clk`` 3,472 or     24 and 26
                                                        3,473        true, 25
                                                                     and 27
                                                                     inverted
``scan_in[28]``         the top's chain on ``hclk``     177          inverted
======================= =============================== ============ ===========

``scan_out`` follows the same order. The lane alone has 4 chains of 2,857
flops, each inverted.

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

The lane is signed off and the top is not. Each open item of R32's top
stands in signoff/pending under the key given here, with its figure or
reason. The top's release sign-off cannot pass while a pending row stands.
The items without a key have no row there.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - signoff/pending
     - limitation
   * - ``kuusamo:drc:rule/M4.W.3``
     - The top's drc (signoff 1.6d) counts 930 markers of M4.W.3 at the via
       pads on the SRAMs' supply pins (M4 0.216 x 0.096 um). It reads the
       lane's GDS, whose SRAM cells (fakeram_256x128, fakeram7_256x32) hold
       no layout, while the lane's own drc takes the SRAMs as black boxes and
       drops markers inside their outlines. ``make check-nested-markers``
       stands in and found all 930 inside the lanes' SRAMs.
   * - ``kuusamo:drc:rule/M4.S.2``
     - The top's drc counts 6 markers of M4.S.2, for the same reason as
       M4.W.3, at M4 wire ends 36 nm from the ends of the SRAMs' supply
       strips. ``make check-nested-markers`` found all 6 inside the lanes'
       SRAMs.
   * - ``kuusamo:slack``
     - Setup misses by 36.5 ps at SS, from ``axi_rvalid`` into the read
       arbiter's ``beat_lane[2]`` (30 of 33,185 endpoints, 385 ps in all).
       After the input's 490 ps budget the path takes 318 ps of wire and
       logic from the west pins to ``beat_lane``. The second ECO delays
       that leaf's clock by 33.4 ps of the 98.9 ps it wants, where the late
       bound of its port-skew window stops it. Run R33, with a bound 19 ps
       later, read -19.2 ps and failed port skew (50.4 ps against 44.4 ps).
       Output setup, setup at TT and FF and hold at every corner (+8.0 ps
       at FF) are met.
   * - ``kuusamo:electrical``
     - In both modes one pin exceeds its slew limit at SS:
       ``g_lane[0].u_lane/rret_data[243]`` reads 0.0837 ns against the lane
       view's 0.08 ns. R30's top read 0.0836 ns there, so the edge comes
       from the layout before the second ECO. Its cause was not traced.
       TT, FF and capacitance are met.
   * - ``kuusamo:goals:bench_mismatched_cycles_per_tile``
     - A mismatched copy takes 105.20 cycles a tile at six lanes against at
       most 96, in the bench's workload run at commits d051133 and f9b99e3
       (32 x 2 tiles at ``o`` = 4, compressed LINEAR to QUAD, source tiles of
       96 stored rows with code 2 in every block). Such tiles take 88.3
       cycles a tile in steady state (about 530 a lane). The start and end of
       the descriptor add about 1,000 cycles, and each further row's lead-in
       job 80 to 120. The RTL has not been changed for it.
   * - ``flat_timing``
     - ``make check-flat-timing`` fails at SS. In ``func`` whole-design
       setup is -21.0 ps (the output ``axi_araddr[6]``, 32 endpoints), and
       boundary setup -18.0 ps from lane 4 into the top (13 endpoints),
       -5.7 ps into lane 3 and -4.6 ps from lane 5. Insertion is 724.5 ps
       against 595 ps and skew 145.9 ps against 100 ps, in both modes,
       behind the specification's BUFx2 at the clock port. At FF every item
       is met (hold +3.7 ps, skew 98.1 ps, insertion 454.6 ps). Boundary
       hold (+2.9 ps at SS) and setup in ``shift`` are met.
   * - ``floorplan_lane_routed``
     - The routed lane's cells and macros take 59.1% of its 20,065 um2 core,
       against the 56% +/- 2 that ``make check-floorplan`` allows. After
       placement and repair they take 55.7%, which passes. The 3.4 points
       come from the clock tree stage (1,090 clock buffers, 714 dummy clock
       loads and 3,606 hold buffers, 629.8 um2 with a few delay buffers) and
       from repair at global routing (61.5 um2, of which 465 hold buffers
       take 33.9 um2), read from R28L's database after each stage. The lane has not been
       built again for it.
   * - ``kuusamo:record``
     - The recorded figures are R22's but for the bench figures. R32's cell
       area (11,105 against 8,482.8 um2), power (252.71 against 237.63 mW),
       setup (-36.5 against -80.5 ps), synthesized cells (39,734 against
       36,651), timed endpoints (67,818 against 56,704) and wire length
       (2.146e6 against 1.570e6 um) differ. They are to be recorded
       (``signoff run --record``) from a top that sign-off passes.
   * - none, estimates
     - The SRAMs are the kit's fakeram macros, with abstract views and
       typical-only timing, derated by 10%. Their timing, power and drop
       figures are estimates.
   * - none
     - The top has no Liberty view. Time it flat, from the netlists and SPEF
       of both levels.
   * - none
     - The SDC files need the sign-off tool's ``sdc.tcl`` for
       ``at_mean_arrival``.
   * - none
     - Descriptors do not overlap, so a short descriptor leaves the lanes
       idle while the one before drains its writes.
