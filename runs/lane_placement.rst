Lane placement
==============

The lane was taken through synthesis, floorplan, power grid, scan flop
replacement, global placement, timing repair and detailed placement with
``make lane-placed``, and then ``make lane-report`` and ``make lane-check``.

R2: eight-lane outline
----------------------

The core was sized for 56% from the trial netlist: 2,712 sites by 523 rows,
146.45 x 141.21 um, for a 2:1 die of four lanes a row. Global placement
started 430 ps short at its timing-driven iterations. After repair the
report gave::

   Corner slow: setup WNS 5.0 ps, TNS 0.0 ps; hold WNS 23.9 ps
   Corner fast: setup WNS 146.8 ps, TNS 0.0 ps; hold WNS 0.0 ps
   utilization  PASS  56.0% of 20640 um2, target 56.0% +/- 2.0

R3: six-lane outline
--------------------

With ``LANES`` at 6 (trial_synthesis.rst) the lane keeps the same core area
but a 2:1 die of three lanes a row asks for a wider lane. For a lane w wide
and h high, 16.416 + 3w + 2 x 7.776 = 2(2h + 30.24 + 0.27) and w x h =
20,640 um2 give h = 120.9 um and w = 170.7 um. On the grid that is 3,160
sites by 448 rows, 170.64 x 120.96 um, and the die is 543.89 x 272.43 um
(1.996:1). The 256x128 macros still stand upright at the west and east
sides, since 84 um leaves a 37 um band at the spine edge. The datapath's
clock gating had taken about 400 um2 of cells off by then::

   repair_timing: WNS -15.529 ps before, +0.004 ps after, 200 hold buffers
   Corner slow: setup WNS 27.7 ps, TNS 0.0 ps; hold WNS 23.7 ps
   Corner fast: setup WNS 111.9 ps, TNS 0.0 ps; hold WNS 0.0 ps
   utilization  PASS  54.3% of 20595 um2, target 56.0% +/- 2.0
   every flop a scan flop  PASS  11427 scan flops, 0 others (0 allowed)

Setup is met at placement with 27.7 ps to spare against the goal of at least
-44 ps. Not checked here: the clock tree, routing, extracted parasitics,
and hold with the final views. Utilization is 1.7 points under the target,
within the check's tolerance; the outline can shrink by that much at the
freeze.
