Status
======

Both levels are at full size at the frozen outline and pass the bench. The
lane is signed off and the top is not. Run R24 (runs, Ninth pass) is the
latest build of both: its lane passed ``signoff run --release`` (29 checks),
and its top routed with no violation, was read before its ECO, and its ECO
was killed by the kernel for want of memory while two sign-off runs of the
top ran beside it. signoff/pending lists every check that has not passed
yet, with its figure or reason. The sections below, from R22, are kept for
the history of the lane and of the top's sign-off.

The lane
--------

The lane passes its sign-off, SIGNOFF PASS. R11 with its ECO was recorded
(27 checks), and its rebuilds from clean checkouts on new machines (R16, and
R19 with 28 checks) gave the same figures: setup +10.5 ps at SS, hold +6.1
ps at FF, drop 0.22% and 0.27% against 0.5%. R22 built the lane again as
R19 and ended SIGNOFF PASS, 28 checks.

.. image:: ../doc/images/lane_routed.png

The routed lane of run R11 (commits e9defab and 71200ea), 176.256 x 117.18
um with its spine edge at the bottom (its ECO, commit d2f56be, changed one
cell's threshold voltage and nothing drawn here): the two tile-buffer SRAMs
stand at the west and east sides and the metadata SRAM beside the west one,
under the M5 straps and wires. ``make routed-pictures`` draws it, and ``make
lane-picture`` draws the placed lane.

The top after R22
-----------------

``make signoff`` ran whole from a clean checkout as run R22 (commit
7c54452, runs, Seventh pass), with ``build`` a link to an empty folder and
``JOBS=10``: both levels from RTL to GDS in 2 h 56 min, to the end of the
sign-off runs in 4 h 10 min, then the own checks (35 minutes), of which flat
timing and tap spread fail as listed in signoff/pending. It exits 2, since
the top's sign-off and those two checks fail. The lane's stages ran at 4
threads, its detailed routing at 12, the top's stages at 8 and its detailed
routing at 14.

The top routes with no violation after its ECO and passes routing, lvs,
clocks, ir, power and gatesim. Its sign-off ended SIGNOFF FAIL with 23
checks passed, open on slack and slew:

* setup -80.5 ps at SS (92 endpoints: ``axi_arready`` into the read
  arbiter's port registers, the write bus's slot gates enabled from lane 5,
  the read return into lane 3, the farthest)
* hold -4.1 ps at FF (12 endpoints)
* 8 pins at SS over the slew limit, worst 0.3468 ns

Its routing, lvs and drc failed only on three pending rows of R21's ECO that
no longer matched, now removed, and drc is otherwise open only on the two
'tool:' rules below. Its moved figures were then recorded in
runs/signoff.csv.

The remaining setup misses are a late input (``axi_arready``) that steers 37
registers, a lane output that enables the write bus's clock gates, and the
read return's registers, each driving its bit to every lane, all in one
cycle. They call for RTL changes (runs, Seventh pass).

Earlier ECOs took barred delay cells as repeaters, which commit 7c54452
bars. The 41.3 mW that R21's sign-off read before its ECO counted the lanes
at 0 mW, since that folder held no sign-off of the lane, and the drops of
that run, 0.67% and 0.98%, left the lanes' current out too. R22's top drops
1.60% on VDD and 2.25% on VSS with each lane at the power of its own
sign-off.

Two of the drc rows are the tool's. Every M4.W.3 and M4.S.2 marker of R14,
R21 and R22 lies inside an SRAM nested in a lane, whose cell the top's drc
reads from the lane's GDS as empty, while the lane's own drc takes the SRAMs
as black boxes. ``make check-nested-markers`` stands in for those two rules:
it fails on any marker of a failed rule outside an SRAM's outline.

Limits after R22
----------------

Commit 4fd917d, after R22, changed the top's mismatched goal from 72 to 96
cycles a tile and added die-area goals at both levels, from the outline
fixed at RTL freeze. R22 was signed off against the limits of commit
7c54452, and sign-off has not run against the new ones. By R22's figures:

=================== ======================= ====================== ==========
level               goal                    R22                    verdict
=================== ======================= ====================== ==========
``kuusamo``         mismatched, at most 96  100.33 cycles a tile   open
``kuusamo``         die, at most 195,142    197,849 um2            misses
                    um2 (624.672 x 312.39)  (628.992 x 314.55)
``kuusamo_lane``    die, at most 20,113     20,653.7 um2           misses
                    um2 (173.232 x 116.1)   (176.256 x 117.18)
=================== ======================= ====================== ==========

The die-area goals have no row in signoff/pending, and the mismatched row
still gives the limit of 72. flow/outline.mk keeps the lane of 3,264 sites
by 434 rows, so the lane would no longer pass its sign-off until the flow
takes the freeze outline or the pending list carries the goal.
