Status
======

Both levels are built at the outline fixed at RTL freeze, a lane of
173.232 x 116.1 um and a die of 624.672 x 312.39 um, and pass the bench.
Run R28 (runs, Twelfth pass) built both from a clean clone on a new
machine, with the mended register events. Its lane passed ``signoff run``
(SIGNOFF PASS, 29 checks). Runs R29 and R30 (runs, Thirteenth pass) took
R28's top through a second ECO on sign-off's extraction. Run R31 (runs,
Fourteenth pass) built both levels again on a new machine from an empty
build folder and repeated R28 through the top's first ECO; its lane
passed ``signoff run`` with R28L's figures. Run R32 (runs, Fifteenth
pass) did so again and took the top through the second ECO of commit
81d47e8, which bounds its clock changes by the port skew; it is the top
that ``make top-final`` builds at the head. Its whole ``signoff run``
reads SIGNOFF OPEN: clocks pass, and slack, electrical, the mismatched
goal, record and the tool's two drc rows are open. Run R33 (runs,
Sixteenth pass) counted the ECO's late bound from the mean over every
register and failed port skew, so the head does not build it. Release 1.0
has not been cut. signoff/pending lists every check that has not passed,
with its figure or reason.

The lane
--------

R28's lane equals R24's and R25's in every figure but power, which follows
the workload run's new copy.

========================= =========================
item                      R28L
========================= =========================
die                       20,112.2 um2
                          (173.232 x 116.1 um)
setup at SS               +5.6 ps
hold at FF                +6.8 ps
cell area                 8,638.8 um2
power                     33.37 mW
static IR drop            0.38%
clock latency, SS         237.5 ps
clock skew                60.9 ps
hold buffers              3.58% (4,246)
SLVT                      9.34%
utilization, routed       59.1%
========================= =========================

The routed lane's cells and macros take 59.1% of its 20,065 um2 core, which
misses the 56% +/- 2 that ``make check-floorplan`` allows; after placement
and repair they take 55.7%.

.. image:: ../doc/images/lane_routed.png

The picture is R28's routed lane, with its spine edge at the bottom: the two
tile-buffer SRAMs at the west and east sides and the metadata SRAM beside
the west one, under the M5 straps and wires. ``make routed-pictures`` draws
it, and ``make lane-picture`` draws the placed lane.

The top
-------

R28's top was synthesized, placed, clocked and routed on the lane's views
after its tree, and took the routed lane's views for its GDS, its ECO and
sign-off. R29 added the second ECO, which starts from the first one's
layout and sign-off's extraction of it, delays leaves whose port registers
stand early or miss setup from an input, splits far clock sinks, repeats
long wires and repairs again, and R30 split the far sinks by quadrant and
put the repeaters halfway. Commit 81d47e8 bounded the second ECO's clock
changes by the port skew, and R32 built it from an empty build folder.
R32's sign-off reads:

========================= ==========================================
item                      R32, after its second ECO
========================= ==========================================
setup at SS               -36.5 ps (30 of 33,185 endpoints)
setup at TT               +46.7 ps
output setup at SS        +2.6 ps
hold at FF                +8.0 ps
slew                      1 pin at SS, 0.0837 ns against 0.08 ns
port skew (clocks)        40.8 ps at SS, passes (44.4 ps)
clock pin slew at TT      41.4 ps, passes (60 ps)
die                       195,141 um2 (624.672 x 312.39 um)
synthesized cells         39,734
cell area                 11,105 um2
power                     252.71 mW
static IR drop            2.33%
hold buffers              3.37% (4,849)
SLVT                      6.21%
========================= ==========================================

Setup binds on ``axi_rvalid`` into the read arbiter's ``beat_lane``
registers, whose data path crosses 200 um from the west pins, and whose
leaf the second ECO can delay only as far as the port skew's late bound.
The slew miss is lane 0's ``rret_data[243]`` pin, which R30 read too.

The own checks on the same layout pass on tap spread (19.3 ps at SS, 22.7
ps at FF), ring hops, read latency (the check's 4 cycles, 5 for a beat's
high row), scan shift, four-state reset, hold buffers, SLVT, the nested drc
markers and the top's floorplan. Flat timing fails at SS: whole-design
setup -21.0 ps at ``axi_araddr[6]``, boundary setup -18.0 ps out of lane 4,
insertion 724.5 ps against 595 ps and skew 145.9 ps against 100 ps. At FF
it passes.

.. image:: ../doc/images/top_routed.png

The picture is R32's routed top, with the M8 and M9 mesh hidden.

Two of the drc rows are the tool's. The top's drc reads the SRAMs nested in
each lane from the lane's GDS as empty cells, while the lane's own drc takes
them as black boxes. ``make check-nested-markers`` stands in for those two
rules and fails on any marker of a failed rule outside an SRAM's outline.
On R32's drc it found all 930 M4.W.3 markers and all 6 M4.S.2 markers
inside the lanes' SRAMs, and drc had no other failed rule.

Limits
------

Commit 4fd917d changed the top's mismatched goal from 72 to 96 cycles a
tile and added die-area goals at both levels, from the outline fixed at
RTL freeze. flow/outline.mk sets the frozen outline (3,208 sites by 430
rows a lane, a west strip of 1,656 sites).

=================== ======================== ======================= ===================
level               goal                     figure                  verdict
=================== ======================== ======================= ===================
``kuusamo``         matched, at least 60 B   62.66 B a cycle, bench  meets
                    a cycle                  workload at f9b99e3
``kuusamo``         mismatched, at most 96   105.20 cycles a tile,   misses (open)
                    cycles a tile            bench workload at
                                             f9b99e3
``kuusamo``         die, at most 195,142     195,141 um2, R32        meets
                    um2 (624.672 x 312.39)
``kuusamo_lane``    die, at most 20,113      20,112.2 um2, R28L      meets
                    um2 (173.232 x 116.1)
=================== ======================== ======================= ===================

The mismatched goal's row in signoff/pending gives its cause. The recorded
figures in runs/signoff.csv are R22's at the top, but for the bench
figures, and fail its record item, which is open.
