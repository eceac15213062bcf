Eighth pass: the frozen outline, the views' input edges and the H-tree's branches
==================================================================================

This pass starts from run R22's layouts and reports (runs, Seventh pass) and
builds run R23 at the outline fixed at RTL freeze. Its causes were traced on
R22's final databases with scripts outside the repository, in sessions of
OpenSTA that read R22's netlists, parasitics and views. No file of the
repository was changed for those reads.

Flat timing against the lane's views
------------------------------------

R22's sign-off on the lane's views read -37.0 ps from the read return into
lane 3, and flat timing read -117.6 ps there. Read one bit at a time, the
same path gives the cause. On the views, ``rret_data[70]`` reaches lane 3's
pin with an edge of 813 ps and misses by 16.1 ps:

.. code-block:: text

   3   85.9   39.5   31.7 1063.9 v place25205/Y (BUFx6f_ASAP7_75t_L)
             813.2  271.4 1335.3 v g_lane[3].u_lane/rret_data[70] (kuusamo_lane)
                                 -16.1   slack (VIOLATED)

Flat, the same edge enters the lane's input buffer, which then takes
389.7 ps, and the path misses by 117.6 ps:

.. code-block:: text

   3   85.9   39.5   31.7 1063.9 v place25205/Y (BUFx6f_ASAP7_75t_L)
   1    2.2   42.6  389.7 1453.5 v g_lane[3].u_lane/input770/Y (BUFx2_ASAP7_75t_L)
                                 -117.6   slack (VIOLATED)

The lane's views were written without a driving cell, so that no arc would
count a driver's delay, and every arc was therefore timed with ideal input edges and the setup and hold
constraints are scalars. The views also set no slew limit on the inputs, and
the top's repair and sign-off therefore let the top drive a lane pin with any
edge. The other causes named for the gap were ruled out on the same data:
each view was written in a session with its corner alone (the logs list only
that corner's Liberty), the top's sign-off read the routed lane's views, and
sign-off's own extraction of the top gave the same -37.0 ps as the flow's.

Commit 5a4fff7 times the slow and typical views at an input edge of 80 ps
and sets that edge as every input's ``max_transition`` in the views, except
the ring's, which the neighbouring lane drives without a cell of the top's
between. The fast view keeps ideal edges, which is the pessimistic case for
hold. The top's repair and sign-off then hold the edge at every lane input.

Drivers without parasitics
--------------------------

R22's flat run counted 4,631 drivers without parasitics. Listed by
``report_parasitic_annotation -report_unannotated``, they are 4,626 outputs of
the lanes' dummy clock loads (``clkload*``), the spine branches of lanes 2
and 3, which no register faced, and three unused AHB input bits. Each drives
a net with no load, so every net with a load had its wires, and the flat run
was whole. The check (scripts, annotation) now counts those drivers and fails
on any other. With the lane's SPEF cut by its first 200 nets, the flat run at
SS reported 5,831 drivers without parasitics, 1,200 of them with loads, and
failed.

The H-tree's taps
-----------------

R22's taps spread by 34.8 ps at SS. Stage by stage on the routed top, the
two causes are the shared row buffer and the middle column's return wire:

============ ========= ============= ============= ===========
lane         side in   side wire     column delay  tap (ps)
============ ========= ============= ============= ===========
0 (west)     227.7     11.2          35.3          323.7
1 (middle)   238.7     16.9          39.3          349.2
2 (east)     238.7     8.2           33.2          333.7
3 (east)     236.1     10.0          34.9          334.2
4 (middle)   238.8     22.1          42.6          358.5
5 (west)     238.8     15.5          38.5          350.0
============ ========= ============= ============= ===========

Every routed side wire is 90 to 92 um on M6, and every tap wire 78 um on M7,
so the lengths match as the script draws them. The north row buffer drove
lane 0's side buffer alone to the west and lanes 1 and 2 to the east, and
lane 0's edge came 11 ps early. The middle columns' wires ran back beside the
row's own wire, and their taps also carried the spine branches' delay
buffers, 90 um away. On placement's estimates, at the end of R22's tree, the
taps spread by only 4.8 ps, so the spread comes from the routed wires' loads
and neighbours and shows only once routed.

The H-tree now gives each lane a row buffer of its own beside the root, runs
the branches that share a half of a row on tracks 2.16 um apart, and takes
each spine branch off the side net beside the column buffer, so that every
tap net drives its lane's pin alone.

The clock port's driver
-----------------------

The top's constraints drove ``clk`` with a BUFx2, which took 111.1 ps to the
root buffer at SS on R22 (an edge of 208 ps on the 156 um trunk). Driven by a
BUFx24, taken as the last stage of the chip's clock tree, the root's input
comes at 36.6 ps. Flat timing of R22 read with that driver gives an
insertion of 588.4 ps at SS, against 679.2 ps. The specification gives the
inputs a BUFx2, clock included: CI's early sign-off of the top failed its
sdc check on the BUFx24 ("clk: driven by BUFx24_ASAP7_75t_R, and the
specification has BUFx2_ASAP7_75t_R"), and commit 1d0ce2d put the BUFx2
back. R23's top was built, and its own checks read, with the BUFx24, so its
insertion figures below are about 74 ps lower than with the BUFx2, and its
sign-off would fail that sdc item. The trunk's 111 ps stays in the H-tree's
share of the 595 ps.

Run R23
-------

Run R23 builds both levels at the frozen outline. The lane was built from a
clean clone at commit d74f754 (the outline, the views at the input slew
budget, the barred cells in the repair after placement), the top from a
clean clone at commit 02f2eb2 in the same build folder, with the RTL of the
port stages and column registers (Kuusamo-CE design review, rows 24 to 30)
and the H-tree of this pass. The lane's RTL is the same at both commits; the
lane's throughput change came after 02f2eb2 and is not in R23.

The lane at 173.232 x 116.1 um placed at 56% (the repair step's own line,
``Design area 11236 um^2 56% utilization``), routed globally with no
overflow (setup +15.4 ps at SS, hold +9.6 ps at FF) and in detail to no
violation. Its tree came out tighter than R22's, 229.4 to 288.4 ps at SS
after the tree (spread 59.0 ps, R22 78.0 ps). On the routed lane the slow
view reads setup +1.1 ps and registers at 190.5 to 255.3 ps (spread
64.9 ps, R22 84.9 ps). The lane's sign-off passed every check but two: the
pending row of its die area, which nothing failed under any more, and the
record of its core and die area, which the outline moved. The row was
removed and the two figures recorded (``signoff run --only placement
--record``), and the lane was signed off again: SIGNOFF PASS with 29 checks.

========================= =============== ===============
lane, sign-off            R22             R23
========================= =============== ===============
die                       20,653.7 um2    20,112.2 um2
core                      20,606 um2      20,065.5 um2
cell area                 8,708.9 um2     8,631.9 um2
setup at SS               +10.5 ps        +1.1 ps
hold                      +6.1 ps         +1.1 ps
power                     33.11 mW        32.90 mW
========================= =============== ===============

The top at global route read setup +0.1 ps at SS after its repair (R22:
-12.8 ps), with the taps at 247.8 to 252.4 ps at SS (spread 4.6 ps) and
156.4 to 160.1 ps at FF. Its detailed routing, capped at ten passes as
before, ended with 9 violations. The routed top before its ECO read setup
-73.5 ps at SS (TNS -417.8 ps) and hold -37.7 ps at FF. The ECO's swaps, now
on the worst path of all groups, took setup to 0.0 ps in 20 swaps; its hold
repair then added 1,791 hold buffers (1,798 cells changed, 6,738 beside
them, 9,720 nets to route again). Its incremental global route ran on one
thread from 11:57 and had printed nothing more by 13:18, 81 minutes later
(R22's whole ECO try took 29 minutes), and it was stopped as not
converging. R23's top therefore has no final layout after an ECO and no
sign-off; since it was built with the clock driver that the specification
does not allow (below), it would fail sign-off's sdc item anyway. The hold
repair's size, 1,791 buffers against R22's 385 in the routed ECO, follows
the hold misses before it (-37.7 ps at FF), which the top's late registers
and the lanes' early ones make.

The read return's column registers did not reach their lanes' branches: the
H-tree's log lists no sinks on the spine branches of lanes 1 to 4, which were
taken out. Read from R23's database after the tree, the registers sit behind
their columns' clock gates, and the placer drew them west toward the R
register that feeds them: column 2's 516 return registers stand at x = 313
to 430 um, under the middle column, while lanes 2 and 3 span 451 to 625 um,
and column 1's at 231 to 404 um. The script takes a lane's branch only for a
register (or gate) beside its lane, so they stayed on the root's gate
branch. Holding each column's registers at their column, by a region or by
placing them, is the fix that this points to; it was not made in this pass.

Own checks on R23's routed top before its ECO
----------------------------------------------

While the ECO ran, tap spread and flat timing ran on copies of R23's routed
top before the ECO (its 6_final.v and extracted parasitics) and the routed
lane, so their hold figures are those before the ECO's hold repair.

=========================== ================== ==================
figure                      R22 (after ECO)    R23 (before ECO)
=========================== ================== ==================
tap spread, SS              34.8 ps            24.7 ps (pass)
tap spread, FF              28.5 ps            20.0 ps (pass)
taps, SS                    286.8 to 358.5 ps  228.9 to 284.1 ps
flat insertion, SS          679.2 ps           672.8 ps
flat skew, SS               156.4 ps           215.9 ps
lane registers, SS          522.9 to 642.6 ps  456.9 to 555.8 ps
top registers, SS           597.8 to 679.2 ps  499.2 to 672.8 ps
boundary setup, SS          -117.6 ps          -63.5 ps
=========================== ================== ==================

The taps now meet the 25 ps at both corners, lanes 2 and 3 (the east
column) about 20 ps ahead of the others at SS. Every lane register arrives
by 556 ps at SS, within the 595 ps, and the insertion and skew that fail are
the top's own registers: the latest, ``u_write_bus.g_column[1].east_beat``,
at 672.8 ps. With the specification's BUFx2 at the clock port every arrival
would be about 74 ps later, the lanes' last at about 630 ps, so the H-tree
itself must also give up about 40 ps. The top's branches are balanced to the tap plus the lane's
largest insertion from its slow view, and their leaves spread above that;
balancing them to the lanes' mean arrival and bounding the leaves' spread is
the next change. The boundary setup miss into lane 3 is at its beat gate's
enable (-63.5 ps, two endpoints), and the top's own setup misses are the AR
address outputs (400 endpoints, -67.7 ps at ``axi_araddr[29]``), where the
ECO's swaps then reached 0.0 ps on sign-off's path groups.

Every ring hop meets hold with margin, flat, in func: at SS the worst is hop
3 to 4 at +152.5 ps, at FF hop 3 to 4 at +41.6 ps (0 to 1: +52.7, 1 to 2:
+75.7, 2 to 3: +66.5, 4 to 5: +56.7, 5 to 0: +72.8 ps). Before the ECO the
flat hold misses lie at the top (the splitter's column-0 job register's scan
input, -55.4 ps at SS) and from lanes 2 and 3 into the write bus's column 1
stage (-46.6 ps at FF), which the ECO's hold repair then addressed.
