Ninth pass: column stages on their lanes' branches, and run R24
===============================================================

This pass takes the read return's and the job path's column stages to the
branches of their lanes, as the plan has them, and builds run R24 with the
lane's throughput RTL and the specification's BUFx2 at the clock port. The
causes below were read on R23's routed top before its ECO (sessions of
OpenSTA outside the repository) and on trials of placement and clock tree in
a scratch folder, on R23's lane views after its tree.

Hold after routing in R23
-------------------------

Before its ECO, R23's routed top missed hold at FF on 793 endpoints with
the flow's margin of 10 ps. Grouped by start and end, half of them are one
structure:

.. code-block:: text

   count  worst (ps)  start -> end
     412     -37.8    u_read_return.edge_data[*] -> u_read_return.g_column[*].column_data_n[*]/D
     180     -34.1    g_lane[*].u_lane/wreq_data[*] -> u_write_bus.g_column[*].east_beat[*]/D
      38     -31.1    u_splitter.u_destination_entry... -> u_splitter.issued_job[*]/D

The column registers were clocked 40 ps late (``HTREE_LATE_BY``), which the
plan gives them on their lanes' spine branches, so that their short legs to
the lane pins take no hold buffers. In R23 they sat on a branch of the root,
balanced to the lanes' registers, where the delay helped no lane pin and
cost their inputs from the R register its 40 ps of hold. The flow's commit
61f9ebf delays them only on a spine branch.

Why the column stages missed their branches
-------------------------------------------

Two causes kept every column stage off its lane's branch in R23:

- The placer drew the stages west toward the R register (column 2 at
  x = 313 to 430 um, lanes 2 and 3 at 451 to 625 um), and the H-tree takes
  a lane's branch only for a sink within the lane's width.
- The H-tree matched the two lanes of a column by their clock pins' x. The
  north lane stands in R0 and the south one in R180, and their pins differ
  by 0.11 um (lanes 2 and 3), so no register or gate facing both lanes of a
  column was ever resolved to one of them. A gate with one register behind
  it that faced no lane (each column stage has one) also counted as facing
  none.

Exclusive placement regions for the stages made the global placer diverge
(``GPL-0307``, with the regions' utilization read as -11.5%). The flow now
spreads each column's 672 stage cells over a 10 um band of the spine under
its column after global placement (``top_column_place.tcl``), matches a
column's lanes by their spans, and lets the lanes of the other registers
decide a gate's branch.

============================== ============ ============ ============
trial after the tree           R23          placed,      placed,
                                            lanes not    lanes
                                            matched      matched
============================== ============ ============ ============
late registers on spine        0            4            1,030
setup at SS (ps)               -15.4        -11.5        -10.8
hold at FF (ps)                +7.3         +7.6         +8.1
hold buffers                   4,192        2,386        3,506
============================== ============ ============ ============

The trials read R23's lane views and the BUFx2 clock driver, and R23 read
its own run's views with a BUFx24, so the columns compare the branches, not
the clock port. Both trials ran with the 40 ps of late clock on the read
return's registers of columns 1 and 2, which then took the hold buffers that
the plan counts for the read return (about four on each of 514 bits,
Kuusamo-CE plan, Hold buffers).

The first top of R24 was built with that late clock. At global route it
missed setup from column 2's registers into lane 3, the south lane of their
column, by 156.4 ps before repair, and the repair stopped at -68.2 ps:

.. code-block:: text

   Iter | ... |    WNS   |   StTNS    |   EnTNS    | Viol | Worst
     0* | ... | -156.359 |    -8315.8 |    -5542.3 |  185 | g_lane\[3\].u_lane/rret_data[269]
    80* | ... |  -68.164 |    -7144.9 |    -4371.4 |  185 | g_lane\[3\].u_lane/rret_data[114]

The registers stand in the spine's north half, nearer lane 2, so their legs
to lane 3's pins are the longer ones, and 40 ps of late launch is more than
those legs have. That top was stopped at global route, and commit 65f248b
built it again from its clock tree with ``HTREE_LATE_BY = 0``: setup
-18.3 ps after the tree, 3,507 hold buffers.

The ECO's global route
----------------------

R23's ECO spent 81 minutes in the incremental global route of 9,720 nets
without output, while R22's, with 385 hold buffers, took 29 minutes in all.
On a copy of R23's routed top, the same ECO with a global route from
scratch (the top's layer settings and ``-allow_congestion``) reached
detailed routing 7 minutes after its repair. Detailed routing then reroutes
the whole top: its first pass left 38,371 violations, its second 2,027. The
first try stopped 8 minutes into its first pass on ``DRT-1231`` at
``u_write_bus.g_column[1].east_beat[431]/SE``, and the second, which took
that pin's net, stopped in its third pass at
``u_splitter.source_metadata[16]/SI``. The top's ECO (``top_eco.tcl``, commit
e52a892) therefore routes up to 5,000 changed nets in increments, as R22
did, and more than that from scratch.

Run R24, the lane
-----------------

The lane was built by ``make lane-abstract`` from a clean clone of commit
c664d54, with the throughput RTL of commit e0ef310. It placed at 56%
(``Design area 11175 um^2 56% utilization`` after repair), routed with no
violation, and its ECO swapped one register to SLVT
(``u_ring_transmit.ring_out_valid``), from -1.9 to +5.6 ps at SS. Its first
sign-off failed only its record of the mismatched figure, still R22's
100.33 cycles a tile. With the figure recorded (95.31, commit 4299770),
``signoff run --release`` at commit e52a892, whose lane inputs are the same,
ended ``SIGNOFF PASS kuusamo_lane: 29 passed``.

========================= =============== ===============
lane, sign-off            R23             R24
========================= =============== ===============
synthesized cells         49,497          48,897
cell area                 8,631.9 um2     8,638.8 um2
setup at SS               +1.1 ps         +5.6 ps
hold at FF                +1.1 ps         +6.8 ps
clock latency, SS         \-              237.5 ps
clock skew                \-              60.9 ps
power                     32.90 mW        33.06 mW
static IR drop            \-              0.38%
========================= =============== ===============

Run R24, the top
----------------

The top was built by ``make top-route`` from a clean clone of commit
65f248b on R24's lane views after its tree, in the lane's build folder, and
by ``make top-final`` at commit 9c24377, whose top inputs after routing
differ only in the ECO's script (``top_eco.tcl``). Its global route took 89
minutes with its repairs, and detailed routing 45 minutes at 14 threads to
no violation after its tenth pass.

============================ ============================= =============================
top                          R23 (BUFx24 at the port)      R24 (BUFx2)
============================ ============================= =============================
setup after the tree (SS)    -15.4 ps                      -18.3 ps
hold buffers at the tree     4,192                         3,507
global route overflow        0                             69 (one a gcell)
setup at global route        +0.1 ps                       0.0 ps
hold at global route         \-                            +7.9 ps
taps at global route, SS     247.8 to 252.4 ps (4.6)       369.0 to 397.3 ps (28.3)
routed, setup at SS          -73.5 ps, TNS -417.8 ps       -98.8 ps, TNS -3,779.6 ps
routed, hold at FF           -37.7 ps                      -11.6 ps
ECO hold buffers             1,791                         113
ECO nets to route again      9,720                         4,290
============================ ============================= =============================

The taps parted by row at global route: the north lanes 0 to 2 at 383.2 to
397.3 ps, the south lanes 3 to 5 at 369.0 to 369.9 ps, where R23's were
within 4.6 ps. The column stages' bands stand in the north half of the
spine, under the north lanes' row and side wires, and the R register's
1,536 bits now run east to them there. The stage delays of the routed tree
were not read in this pass.

The worst routed path is lane 2's ``job_ready`` into the job path's column
2 stage (``u_splitter.g_column[2].column_valid[0]``). The lane's view gives
456 ps from its clock pin to the output, and the path then crosses about
200 um of the spine through three repeaters and four wire buffers, because
the band spreads the stage's 672 cells by their order in x over the
column's width, its control registers as well as its data bits:

.. code-block:: text

   381.44 ^ g_lane[2].u_lane/clk (kuusamo_lane)
   837.38 v g_lane[2].u_lane/job_ready (kuusamo_lane)
  1103.62 v place50912/Y (BUFx3_ASAP7_75t_SL)
  1310.60 ^ _43504_/Y (NOR2x2_ASAP7_75t_R)
  1517.44 ^ wire52996/Y (BUFx6f_ASAP7_75t_L)
  1532.33 ^ u_splitter.g_column[2].column_valid[0]$_SDFF_PN0_/D
                                 -98.76   slack (VIOLATED)

The ECO's swaps took setup from -98.8 to -33.5 ps in 50 swaps, and its
repair to -9.5 ps on the same endpoint, before its routing.

Own checks on R24's routed top before its ECO
---------------------------------------------

While the ECO routed, ``make own-checks`` ran on copies of R24's routed top
before its ECO (its final netlist and parasitics from the flow's report
step, and its routed database) with R24's routed lane, in a folder of their
own:

=========================== ================== ==================
figure                      R23 (before ECO)   R24 (before ECO)
=========================== ================== ==================
tap spread, SS              24.7 ps (pass)     34.8 ps (fail)
tap spread, FF              20.0 ps (pass)     28.3 ps (fail)
flat insertion, SS          672.8 ps           740.3 ps
flat skew, SS               215.9 ps           189.6 ps
boundary setup, SS          -63.5 ps           -101.0 ps
whole-design hold, SS       -55.4 ps           -36.9 ps
boundary hold, FF           \-                 -3.7 ps
whole-design hold, FF       -46.6 ps           -11.6 ps
hold buffers, top           \-                 3.20% (4,890)
SLVT, top                   \-                 6.13%
=========================== ================== ==================

Scan shift, four-state reset, ring hops, read latency (4 cycles), SLVT and
hold buffers pass at both levels (lane: 3.58% hold buffers, 9.34% SLVT).
Every ring hop meets hold flat, in func:

============ ============ ============
hop          SS (ps)      FF (ps)
============ ============ ============
0 to 1       +159.5       +48.2
1 to 2       +189.0       +67.3
2 to 3       +226.7       +94.8
3 to 4       +182.7       +63.6
4 to 5       +173.4       +57.3
5 to 0       +187.6       +61.7
============ ============ ============

The flat figures carry the specification's BUFx2 at the clock port, which
R23's read about 74 ps earlier. The insertion and skew still fail: the
lanes' and the top's registers part by up to 189.6 ps at SS.

A ``make routed-pictures`` in that folder found no stamps there and began
to rebuild the lane into R24's shared lane folder, through its placement,
before it was stopped after 15 minutes. It rewrote the lane's files up to
``3_5_place_dp.odb`` from the same inputs; the lane's tree, routed layout,
views and sign-off files, which every later step reads, are from before it.
The README's picture was then drawn by the picture script alone.

R24's top sign-off before its ECO
---------------------------------

The ECO routed its 4,290 nets in increments. Its detailed routing had run
two passes (21,366 violations after the first) when the kernel killed it for
want of memory (``Out of memory: Killed process 11773 (openroad.bin)``, 18.7
GB), with the top's sign-off and its release run beside it, each holding
about 10 GB. It was not run again in this pass, so R24's top has no layout
after an ECO.

``signoff run`` on copies of the routed top before the ECO, in a folder of
their own with R24's lane:

.. code-block:: text

   SIGNOFF FAIL kuusamo (not signed off): 25 passed; failed: clocks, record;
   open: drc, slack, electrical; not applicable: frozen, antenna, rebuilt, faults

========================= ======================================== ===============
item                      R24, before the ECO                      R22, after ECO
========================= ======================================== ===============
setup at SS               -98.8 ps (207 of 33,173 endpoints)        -80.5 ps
output setup at SS        -20.0 ps at axi_araddr[32]                 \-
hold at FF                -11.6 ps (107 endpoints)                  -4.1 ps
hold at TT                -0.4 ps (1 endpoint)                      \-
slew at SS                36 pins, worst 0.4229 ns                  8 pins
port skew (clocks)        59.0 ps at SS against 44.4 ps              passed
drc, M4.W.3 and M4.S.2    964 and 6 markers (tool rows)             1,744 and 10
power                     248.51 mW                                 237.63 mW
cell area                 11,126 um2                                8,482.8 um2
========================= ======================================== ===============

The record item fails because the recorded figures are R22's, from before
the outline, the port stages and the column registers; they were not
recorded again from a layout before its ECO. ``make check-nested-markers``,
which stands in for the two drc rows, found 962 of the 964 M4.W.3 markers
inside the lanes' SRAMs and 2 outside, in lane 0 at x = 119.0 um,
y = 270.3 um, which were not traced. The release run of the top
(``signoff run --release``) was started beside it and had not finished when
this was written; with pending rows, the top cannot pass the release bars.
