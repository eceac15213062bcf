Status
======

Both levels are built at the outline fixed at RTL freeze, a lane of
173.232 x 116.1 um and a die of 624.672 x 312.39 um, and pass the bench.
The lane is signed off and the top is not. Run R27 (runs, Eleventh pass)
is ``make signoff`` in a clean clone: its lane equals R24's and R25's and
passed ``signoff run`` (29 checks), and its top's global route stopped on a
change of that pass, since taken back. Run R26F is the best top layout: R25's
routed top after the revised ECO, routed with no violation. Its sign-off
passes grid, ir, clocks and output setup, and leaves setup -53.7 ps at SS
(37 endpoints), hold -28.7 ps at FF (31 endpoints) and 40 pins over their
slew limit at SS open. Run R25 (runs, Tenth pass) is the routed top before
the ECO. Release 1.0 has not been cut. signoff/pending lists every check
that has not passed, with its figure or reason.

The lane
--------

R24's lane was built by ``make lane-abstract`` from a clean clone of commit
c664d54, with the throughput RTL. ``signoff run --release`` at commit
e52a892, whose lane inputs are the same, ended SIGNOFF PASS with 29 checks.
R22's figures are those of the lane before the freeze, on its larger
outline. A dash marks a figure that the records do not give.

========================= ========================= =========================
item                      R24                       R22
========================= ========================= =========================
die                       20,112.2 um2              20,653.7 um2
                          (173.232 x 116.1 um)      (176.256 x 117.18 um)
setup at SS               +5.6 ps                   +10.5 ps
hold at FF                +6.8 ps                   +6.1 ps
cell area                 8,638.8 um2               8,708.9 um2
power                     33.06 mW                  33.11 mW
static IR drop            0.38%, net not named      0.22% VDD, 0.27% VSS
clock latency, SS         237.5 ps                  \-
clock skew                60.9 ps                   \-
hold buffers              3.58% (4,246)             3.67% (4,315)
SLVT                      9.34%                     11.40%
========================= ========================= =========================

The routed lane's cells and macros take 59.1% of its 20,065 um2 core, which
misses the 56% +/- 2 that ``make check-floorplan`` allows. That check has
no row in signoff/pending. R23's lane, the first at the frozen outline and
before the throughput RTL, passed with 29 checks at setup +1.1 ps and hold
+1.1 ps. Before the freeze, R11 with its ECO was recorded (27 checks), its
rebuilds from clean checkouts on new machines (R16, and R19 with 28 checks)
gave the same figures, and R22 built the lane again as R19 and ended
SIGNOFF PASS with 28 checks.

.. image:: ../doc/images/lane_routed.png

The picture is the routed lane of run R11 (commits e9defab and 71200ea),
176.256 x 117.18 um, with its spine edge at the bottom (its ECO, commit
d2f56be, changed one cell's threshold voltage and nothing drawn here). The
two tile-buffer SRAMs stand at the west and east sides and the metadata SRAM
beside the west one, under the M5 straps and wires. No lane at the frozen
outline has been drawn. ``make routed-pictures`` draws it, and ``make
lane-picture`` draws the placed lane.

The top
-------

R24's top was built by ``make top-route`` from a clean clone of commit
65f248b on R24's lane views after its tree, and by ``make top-final`` at
commit 9c24377. It routed with no violation after ten passes. Sign-off of
the routed top before its ECO ended SIGNOFF FAIL with 25 checks passed,
clocks and record failed, and drc, slack and electrical open:

========================= ======================================== ===================
item                      R24, routed before its ECO               R22, after its ECO
========================= ======================================== ===================
setup at SS               -98.8 ps (207 of 33,173 endpoints)        -80.5 ps (92)
output setup at SS        -20.0 ps at ``axi_araddr[32]``            \-
hold at FF                -11.6 ps (107 endpoints)                  -4.1 ps (12)
hold at TT                -0.4 ps (1 endpoint)                      \-
slew at SS                36 pins, worst 0.4229 ns                  8 pins, worst
                                                                    0.3468 ns
port skew (clocks)        59.0 ps at SS against 44.4 ps             passed
drc, M4.W.3 and M4.S.2    964 and 6 markers (tool rows)             1,744 and 10
die                       195,141 um2 (624.672 x 312.39 um)         197,849 um2
cell area                 11,126 um2                                8,482.8 um2
power                     248.51 mW                                 240.21 mW
========================= ======================================== ===================

The worst setup path runs from lane 2's ``job_ready`` into the job path's
column 2 stage (``u_splitter.g_column[2].column_valid[0]``), across about
200 um of the spine, because the stage's placement band spread that register
with the data bits. The ECO's swaps and repair had taken setup to -9.5 ps
before its routing, which did not finish, so R24's top has no layout after
an ECO. The record item fails because the recorded figures are still R22's.
They are to be recorded again from the top's first layout after an ECO that
sign-off reads.

The own checks on the same layout fail on tap spread (34.8 ps at SS and
28.3 ps at FF against 25 ps) and flat timing (at SS insertion 740.3 ps
against 595 ps, skew 189.6 ps against 100 ps, boundary setup -101.0 ps and
hold -36.9 ps, and at FF hold -11.6 ps and skew 111.7 ps). Scan shift,
four-state reset, ring hops, read latency (4 cycles), SLVT and hold buffers
pass.

Two of the drc rows are the tool's. The top's drc reads the SRAMs nested in
each lane from the lane's GDS as empty cells, while the lane's own drc takes
them as black boxes. ``make check-nested-markers`` stands in for those two
rules and fails on any marker of a failed rule outside an SRAM's outline.
Every marker of R14, R21 and R22 lay inside an SRAM. On R24 it found 962
of the 964 M4.W.3 markers inside, and 2 it read as outside in lane 0, at
(119.016, 270.306) and (119.232, 270.306) um. Those lie on the bottom edge
of lane 0's metadata SRAM, at the M4 pad of a supply via, and the check's
float comparison read them 1e-14 um outside; it now rounds (58e8cec, runs,
Tenth pass). It has not run on a sign-off of the top since.

Commit 86ff9e0 changed the top's flow after R24 against its worst path,
its port skew and its tap spread, and R25 measured it: the job path no
longer binds, port skew passes, and the taps spread by 17.8 ps at global
route (runs, Tenth pass).

The top at R22
~~~~~~~~~~~~~~

``make signoff`` ran whole from a clean checkout as run R22 (commit
7c54452, runs, Seventh pass), with ``build`` a link to an empty folder and
``JOBS=10``: both levels from RTL to GDS in 2 h 56 min, to the end of the
sign-off runs in 4 h 10 min, then the own checks (35 minutes), of which flat
timing and tap spread failed. It exits 2, since the top's sign-off and those
two checks fail. The lane's stages ran at 4 threads, its detailed routing at
12, the top's stages at 8 and its detailed routing at 14.

R22's top routed with no violation after its ECO and passed routing, lvs,
clocks, ir, power and gatesim. Its sign-off ended SIGNOFF FAIL with 23
checks passed, open on slack and slew. Its setup misses were a late input
(``axi_arready``) that steered 37 registers, a lane output that enabled the
write bus's clock gates, and the read return's registers, each driving its
bit to every lane, all in one cycle. The RTL changes that they called for
(the AXI port stages, a registered write stage in column 0, and the column
registers of the read return and the job path) are in runs R23 and R24.

Earlier ECOs took barred delay cells as repeaters, which commit 7c54452
bars. The 41.3 mW that R21's sign-off read before its ECO counted the lanes
at 0 mW, since that folder held no sign-off of the lane, and the drops of
that run, 0.67% and 0.98%, left the lanes' current out too. R22's top drops
1.60% on VDD and 2.25% on VSS with each lane at the power of its own
sign-off. No top drop figure has been recorded since. R24's sign-off passed
its ir check without recording them.

Limits
------

Commit 4fd917d, after R22, changed the top's mismatched goal from 72 to 96
cycles a tile and added die-area goals at both levels, from the outline
fixed at RTL freeze. R22 was signed off against the limits of commit
7c54452, and R24 against the new ones. flow/outline.mk has set the frozen
outline since commit 5a4fff7 (3,208 sites by 430 rows a lane, a west strip
of 1,656 sites), and runs R23 and R24 built it.

=================== ======================== ======================= ===================
level               goal                     figure                  verdict
=================== ======================== ======================= ===================
``kuusamo``         matched, at least 60 B   62.66 B a cycle, bench  meets
                    a cycle                  workload at 8266dd2
``kuusamo``         mismatched, at most 96   95.31 cycles a tile,    meets
                    cycles a tile            R24 (R22: 100.33)
``kuusamo``         die, at most 195,142     195,141 um2, R24        meets
                    um2 (624.672 x 312.39)   (R22: 197,849)
``kuusamo_lane``    die, at most 20,113      20,112.2 um2, R24       meets
                    um2 (173.232 x 116.1)    (R22: 20,653.7)
=================== ======================== ======================= ===================

The mismatched figure is the workload run of R24's lane sign-off, recorded
at commit 4299770. None of these goals has a row in signoff/pending. The
mismatched row went when the workload ran at 95.08 cycles a tile (commit
e8fd064), and the top's die-area row when R24 built the frozen outline
(commit 3ed0948). The top's recorded die area in runs/signoff.csv is still
R22's 197,849 um2, one of the figures that fail its record item.
