Thirteenth pass: runs R29 and R30
=================================

R28's top missed setup, hold, slew and two clock limits after its ECO.
Most of the misses came from the ECO itself. Its resizer timed every net
that it changed on the wire-load model (EST-0027), so that it drove long
wires from BUFx2 repeaters and left hold cells with slow edges, and its
constraints took their port budgets from a register 11.8 ps before
sign-off's at SS. R29 adds a second ECO that starts from the first one's
layout and from sign-off's own extraction of it (``signoff run --only
parasitics``), in a flow variant of its own (``signoff_eco``) whose final
files are now the top's. RTL, lane, placement, tree, routing and the first
ECO are R28's, in the same build folder. R30 changed two of the second
ECO's steps and is the layout that the README reports.

What changed
------------

================================ =========================================== =========================================
figure                           cause                                       change
================================ =========================================== =========================================
port budgets 11.8 ps off at SS   the flow's SDC picked the register nearest  the constraints are read once sign-off's
                                 the mean before the extraction was in       extraction of both corners is in
57 port registers up to 46.6 ps  the tree puts input registers ahead of the  leaves whose port registers stand more
before the mean, against 44.4    mean to spare hold buffers                  than 41 ps early, or whose input
                                                                             registers miss setup, get BUFx12f delay
                                                                             buffers after the leaf buffer, as far as
                                                                             port skew, launch setup and capture hold
                                                                             (or its setup, for hold buffers) allow
2 clock pins at 88.7 ps at TT    two sinks 50 and 90 um from their leaf      sinks over 40 um from a leaf with an edge
                                 buffer                                      over 55 ps at SS get a BUFx6f at their
                                                                             centroid
axi_rvalid's BUFx24 drove 142 um the resizer's rebuffering failed on it      each net on a setup miss with over 30 ps
(74.9 ps) and a 62.8 ps NAND2    (RSZ-0075)                                  of wire gets a BUFx12f repeater three
                                                                             quarters of the way to its far loads
hold misses after routing        the first ECO repairs hold to 0 ps          hold is repaired to 8 ps
================================ =========================================== =========================================

The script (``top_signoff_eco.tcl``) runs the first ECO's script with
hooks, so the steps and the routing of the changed nets are the first
ECO's. Pin swaps are off, since the ECO routes again only the nets of new,
moved and resized cells.

Run R29
-------

``make top-final`` ran the new stage at commit dc0ad97 (``TOP_THREADS=12``),
whose script differs from the one run only in comments. Sign-off's
extraction of R28's layout (6 minutes), the ECO (20 minutes, detailed
routing 14) and the final report and GDS (10 minutes) took 36 minutes.
The ECO session kept the wire-load model for the nets it changed and
incremental global routing from the start, as the first ECO has them:
estimates from placement stopped the repair on GRT-0703 in two trials, and
buffers put in before incremental routing started got no route in a third
(sign-off's parasitics check named five clock nets).

.. code-block:: text

   ECO before: corner slow, setup WNS -98.9 ps, TNS -830.3 ps; hold WNS 6.8 ps
   ECO before: corner fast, setup WNS 41.7 ps, TNS 0.0 ps; hold WNS -8.3 ps
   Signoff ECO: leaf clkbuf_leaf_80_htree_root_branch of 4 port registers delayed by 46.6 ps in 3 buffers, for 98.9 ps wanted and 50.6 ps of room
   Signoff ECO: 2 leaves split for slew, 44 delay buffers; mean arrival 600.6 ps at SS
   Signoff ECO: 35 long wires repeated
   [INFO RSZ-0032] Inserted 322 hold buffers.
   ECO: 411 cells changed, 411 cells near them, 191 scan-enable nets near them, 0 pins of earlier tries, 1003 nets to route again

The 44 delay buffers went on 38 leaves, 28 of them the descriptor queue's.
The 1,003 nets routed in the first try, clean after 7 passes. The whole
``signoff run`` (``-j 12``, 42 minutes) read:

.. code-block:: text

   OPEN  clocks       14 of 16 items passed, 1009 s
         fail slew/func/TT: 77.715 ps (at most 60), u_write_bus.g_column[1].east_beat[335]$_DFF_P_/CLK; 4 of 14138 pins over
   OPEN  electrical   11 of 13 items passed, 424 s
         fail slew/func/SS: 5 pins over; worst u_read_return.g_column[0].column_data_n[37]$_DFF_P_/D 0.3933 ns (at most 0.32), hold64212/Y 0.3902 ns (at most 0.32)
   OPEN  slack        38 of 42 items passed, 435 s
         fail setup/func/SS: -0.051048 ns (at least 0), axi_rvalid to u_read_arbiter.beat_lane[2]$_SDFF_PN0_/D; 23 of 33185 endpoints miss, by 0.4224 ns in all
         fail output_setup/func/SS: -0.044122 ns (at least 0), u_read_arbiter.u_port.read_pointer$_SDFFE_PN0P_/QN to axi_araddr[23]; 3 of 722 endpoints miss, by 0.05768 ns in all
         fail hold/func/FF: -0.012634 ns (at least 0), u_reset.g_unit_leaf[3].leaf_n$_DFF_P_/QN to u_status.any_busy$_SDFF_PN0_/SI; 1 of 33164 endpoints miss, by 0.01263 ns in all
   OPEN  drc          3 of 5 items passed, 2368 s
         fail rule/M4.S.2: 6 of 'Min. horizontal spacing between M4 : 40nm' ...
         fail rule/M4.W.3: 930 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
   figures: bench_matched_bytes_per_cycle=62.66 bench_mismatched_cycles_per_tile=105.2 synth_cells=39734 die_area_um2=1.9514e+05 core_area_um2=1.9514e+05 cell_area_um2=11093 wire_length_um=2.1451e+06 power_mw=252.65 period_ns=0.88889 setup_slack_ns=-0.051048 hold_slack_ns=-0.012634 timed_endpoints=67818 exceptions=8 excepted_endpoints=3088 max_delays_ns=10.889
   SIGNOFF OPEN kuusamo (not signed off): 24 passed; open: drc, slack, clocks, electrical, goals, record; not applicable: frozen, antenna, rebuilt, faults

Every item that failed has a row in signoff/pending, so the verdict is
OPEN. Port skew now passes (42.8 ps against 44.4 ps, ``beat_lane[5]`` the
farthest), as do setup at TT (+34.8 ps), hold at SS and TT, bench,
coverage, mutants, lvs, ir (2.33%) and the rest.

The three leaves' delay buffers clocked ``beat_lane`` 44.8 ps later, which
gave most of the 47.5 ps of setup that it gained. Its repeater stood three
quarters of the way to the NAND2s, and the wire ahead of it with the
repeater took 103.2 ps, so the data path gained 2 ps. The 4 slow clock
pins are the far sinks on both sides of leaf 84, whose one buffer stood at
the leaf. The hold miss is ``any_busy``, which the new buffer of leaf 22
clocks later. The 5 slew pins are the new hold cells' outputs and their
loads, timed on the wire-load model in the repair.

========================== ============================ ============================
figure                     R28                          R29
========================== ============================ ============================
setup, SS                  -98.5 ps, 35 endpoints       -51.0 ps, 23 endpoints
setup, TT                  -6.5 ps, 4 endpoints         +34.8 ps
output setup, SS           -42.1 ps, 5 endpoints        -44.1 ps, 3 endpoints
hold, FF                   -8.3 ps, 11 endpoints        -12.6 ps, 1 endpoint
slew pins over, SS         4 (lane job inputs)          5 (new hold cells)
port skew, SS              46.6 ps, 57 registers over   42.8 ps, passes
clock pins over at TT      2, 88.7 ps                   4, 77.7 ps
hold buffers, top          3.10% (4,530)                3.38% (4,854)
SLVT, top                  6.11%                        6.14%
power                      252.44 mW                    252.65 mW
========================== ============================ ============================

Own checks on R29
~~~~~~~~~~~~~~~~~

``make own-checks`` ran beside sign-off, and its nested-marker check after
drc:

.. code-block:: text

   flat_timing_SS_func: FAIL flat_timing SS func: boundary setup -35.0 ps, hold 3.1 ps, insertion 723.0 ps, skew 146.0 ps, whole design setup -67.3 ps, hold 3.1 ps, 9 problems
   flat_timing_FF_func: FAIL flat_timing FF func: boundary setup 261.2 ps, hold 3.7 ps, insertion 453.7 ps, skew 98.1 ps, whole design setup 77.5 ps, hold -12.6 ps, 1 problems
   tap_spread: PASS 2 runs: tap_spread SS 19.7 ps (limit 25 ps, 6 taps, insertion 334.5 to 398.1 ps);tap_spread FF 22.8 ps (limit 25 ps, 6 taps, insertion 208.4 to 258.3 ps)
   nested_markers: PASS 936 markers, all inside the lanes' SRAMs
   floorplan_lane_routed: FAIL floorplan kuusamo_lane 6_final.odb: 18 passed, 1 failed, utilization 59.1%
   floorplan_top_routed: PASS floorplan kuusamo .../signoff_eco/6_final.odb: 17 passed, 0 failed

Four-state reset, hold buffers (3.38%), SLVT (6.14%), ring hops, read
latency (4 cycles), scan shift (29 of 29 chains at the top, 4 of 4 in the
lane) and the placed lane's floorplan pass as well. Flat setup at SS
(-67.3 ps) reads 16.3 ps worse than sign-off's on the lane's views, and
the boundary into lane 3's job register improved from -61.4 to -35.0 ps.

Run R29B: estimates from placement, not landed
----------------------------------------------

R29B (commit 589611b, reverted by f44e7ca) estimated the changed nets from
placement and started incremental global routing only after the repair,
connecting one pin of each net without a wire again so that the router
took it. It also split far clock sinks by quadrant and put the repeaters
halfway. Its ECO routed clean, but sign-off's parasitics check failed:
407 of 71,445 loaded nets had no or partial parasitics, so its timing
(setup -15.6 ps and output setup -26.9 ps at SS, hold met) does not stand.
The cause was not traced, and the layout was set aside.

Run R30: far sinks by quadrant, repeaters halfway
-------------------------------------------------

R30 changed two steps of R29's script (commit 7ae89ac): the far clock
sinks of a leaf get one buffer for each quadrant around the leaf, and each
repeater stands halfway to its far loads. It ran from the same inputs as
R29 (``TOP_THREADS=10``, in a flow variant of its own, from a copy of the
script that differs from the commit only in comments and in the path it
sources from). Its results were then moved to ``signoff_eco`` and its
final report and GDS written there. The ECO changed 412 cells, put in 324
hold buffers and routed 1,004 nets in its first try, clean after 7 passes.
The whole ``signoff run`` (``-j 12``):

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 528 s
         fail slew/func/SS: 6 pins over; worst u_read_return.g_column[0].column_data_n[37]$_DFF_P_/D 0.3706 ns (at most 0.32), hold64213/Y 0.3678 ns (at most 0.32)
   OPEN  slack        38 of 42 items passed, 533 s
         fail setup/func/SS: -0.035569 ns (at least 0), axi_rvalid to u_read_arbiter.beat_lane[2]$_SDFF_PN0_/D; 16 of 33185 endpoints miss, by 0.1917 ns in all
         fail output_setup/func/SS: -0.03468 ns (at least 0), u_read_arbiter.u_port.read_pointer$_SDFFE_PN0P_/QN to axi_araddr[23]; 2 of 722 endpoints miss, by 0.04265 ns in all
         fail hold/func/FF: -0.013656 ns (at least 0), u_reset.g_unit_leaf[3].leaf_n$_DFF_P_/QN to u_status.any_busy$_SDFF_PN0_/SI; 1 of 33164 endpoints miss, by 0.01366 ns in all
   OPEN  drc          3 of 5 items passed, 2576 s
         fail rule/M4.S.2: 6 of 'Min. horizontal spacing between M4 : 40nm' ...
         fail rule/M4.W.3: 930 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
   FAIL  clocks       16 of 17 items passed, 1068 s
         fail pending/*: nothing fails under the pending row kuusamo:clocks: remove the row
   figures: bench_matched_bytes_per_cycle=62.66 bench_mismatched_cycles_per_tile=105.2 synth_cells=39734 die_area_um2=1.9514e+05 core_area_um2=1.9514e+05 cell_area_um2=11093 wire_length_um=2.1451e+06 power_mw=252.64 period_ns=0.88889 setup_slack_ns=-0.035569 hold_slack_ns=-0.013656 timed_endpoints=67818 exceptions=8 excepted_endpoints=3088 max_delays_ns=10.889
   SIGNOFF FAIL kuusamo (not signed off): 24 passed; failed: clocks; open: drc, slack, electrical, goals, record; not applicable: frozen, antenna, rebuilt, faults

Its only failure was the pending row of clocks, whose items all passed
(port skew 42.9 ps, clock pins at most 43.0 ps at TT). The row was taken
out of signoff/pending, and ``signoff run --only lock,clocks`` on the same
layout then read:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  clocks       16 of 16 items passed, 968 s
   SIGNOFF PARTIAL kuusamo (not signed off): 2 passed; not run: ...

Clocks passes: the split of leaf 84 gave each side its own buffer, and no
clock pin is over 60 ps at TT. The repeaters halfway gave ``beat_lane``
15.5 ps and ``axi_araddr[23]`` 9.4 ps. The hold miss at ``any_busy`` and
the slew at the new hold cells stand as in R29.

========================== ============================ ============================
figure                     R29                          R30
========================== ============================ ============================
setup, SS                  -51.0 ps, 23 endpoints       -35.6 ps, 16 endpoints
output setup, SS           -44.1 ps, 3 endpoints        -34.7 ps, 2 endpoints
hold, FF                   -12.6 ps, 1 endpoint         -13.7 ps, 1 endpoint
slew pins over, SS         5                            6
clocks                     4 pins at 77.7 ps at TT      passes
========================== ============================ ============================

``make own-checks`` on R30 read:

.. code-block:: text

   flat_timing_SS_func: FAIL flat_timing SS func: boundary setup -2.3 ps, hold 3.2 ps, insertion 723.0 ps, skew 146.0 ps, whole design setup -56.9 ps, hold 1.5 ps, 7 problems
   flat_timing_FF_func: FAIL flat_timing FF func: boundary setup 291.3 ps, hold 3.7 ps, insertion 453.7 ps, skew 98.0 ps, whole design setup 92.1 ps, hold -13.7 ps, 1 problems
   tap_spread_SS: PASS tap_spread SS 19.7 ps (limit 25 ps, 6 taps, insertion 334.5 to 398.1 ps)
   tap_spread_FF: PASS tap_spread FF 22.8 ps (limit 25 ps, 6 taps, insertion 208.4 to 258.3 ps)
   nested_markers: PASS 936 markers, all inside the lanes' SRAMs
   floorplan_lane_routed: FAIL floorplan kuusamo_lane 6_final.odb: 18 passed, 1 failed, utilization 59.1%
   floorplan_top_routed: PASS floorplan kuusamo .../signoff_eco/6_final.odb: 17 passed, 0 failed

Four-state reset, hold buffers (3.38%, 4,854), SLVT (6.14%), ring hops,
read latency (4 cycles), scan shift (29 of 29 chains at the top, 4 of 4 in
the lane) and the placed lane's floorplan pass as well.

What is open
------------

- Setup at SS on ``beat_lane`` and ``axi_araddr``, hold at FF on
  ``any_busy`` and the new hold cells' slew. R29B's placement estimates
  look right for all of them once its changed nets route whole.
- Flat insertion and skew at SS.
- The mismatched goal, by the cause in signoff/pending.
- The routed lane's utilization.
