Eleventh pass: runs R26E, R27 and R26F
======================================

R25's routed top met timing no better after its ECO than before it, and
the ECO never got through detailed routing in ``make signoff``. Run R26E
took the ECO apart on R25's routed top, and run R27 is ``make signoff`` in
a clean clone with what R26E and R25 showed. Its top's global route stopped
on a change of this pass, and run R26F took the revised ECO on R25's routed
top to sign-off instead.

What changed
------------

================================ =========================================== =========================================
figure                           cause                                       change
================================ =========================================== =========================================
R25E: setup -389.8 ps at SS      the ECO routed 6,860 nets (702 changed      only the changed cells' own nets are
after the ECO, from -71.0        cells and their 3,561 neighbours) globally  routed again, in increments
                                 from scratch, and detailed routing kept     (``top_eco.tcl``, ``lane_eco.tcl``)
                                 none of the old wires
R26E: DRT-1231 in the first two  a flop's scan-enable pin next to the        five tries, and the last routes every
tries, on a new pin each time    changes loses its access point while its    net again on its old guides
                                 net keeps its wires                         (``flow.mk``, ``lane_eco.tcl``)
R26E: ``axi_rready`` -156.4 ps   the input of a buffer swapped to SLVT was   a cell swapped to a twin with the same
                                 routed again, and the new wire took 318 ps  pins keeps its place and wires
                                                                             (``lane_eco.tcl``)
R26E: slew up to 903 ps on       the incremental global route with the       the ECO's global route has every
rerouted nets                    top's layer adjustments sent rerouted nets  track (``top_eco.tcl``)
                                 on detours (54 fF on a net of 30 um)
R26E: 578 hold buffers, hold     column 0's return register needs about      hold repair takes HB delay cells first,
-21.6 ps at FF after them        95 ps at FF from the R register, six        then buffers (``lane_eco.tcl``)
                                 BUFx2 a bit
================================ =========================================== =========================================

Balancing the taps before the repairs at global route, so that hold repair
would see the delayed spine branches (a34b130), stopped R27's global route
and was taken back (128d7bb, below).

Run R26E: the ECO on R25's routed top
-------------------------------------

R26E ran the top's ECO script by hand in R25's clone, at commit 567112b,
from R25's routed database, with 12 threads. The repair was the same as
R25's: 16 SLVT swaps, then 27 slew buffers, 131 cells resized for setup,
and 578 hold buffers (409 endpoints). Only the 702 changed cells' nets were
routed again, 1,394 of them, with the four pins of R25's tries. Global
routing took a minute. The first two tries stopped in detailed routing on
a new scan-enable pin each:

===== ================================================ ========================
try   pin without an access point (DRT-1231)           stopped at
===== ================================================ ========================
1     ``u_write_bus.g_slot[6].stored[484]/SE``          20% of the first pass
2     ``u_write_bus.g_column[0].east_beat[359]/SE``     50% of the first pass
3     none: 0 violations after six passes, 21 minutes  \-
===== ================================================ ========================

The pin's scan-enable net was not one of the nets routed again (net52401,
22 flops, for the first), but its scan input was: a hold buffer
(``hold60740``) stands one filler site to its left and drives it. Each
failing pin so far is a scan flop's ``SE``. Padding of one site around the changed cells,
tried next (91c6e93), stopped on the first try's pin again, and was taken
out (0f0c519).

Timing of R26E's routed top, on the final report's extraction, against R25
before its ECO:

========================== =========================== ==========================
figure                     R25, before the ECO          R26E
========================== =========================== ==========================
setup, SS                  -71.0 ps, TNS -4,571.0 ps    -156.4 ps, TNS -870.6 ps
worst setup endpoint       ``u_status.write_error``     ``axi_rready``
hold, SS / FF              -52.8 / -48.1 ps             -5.5 / -21.6 ps
setup, FF                  +91.3 ps                     -44.8 ps
worst slew, SS             0.1838 ns                    0.903 ns (``wire62109/A``)
========================== =========================== ==========================

The worst paths are on nets that the ECO routed again:

.. code-block:: text

   place47931/Y (BUFx6f_ASAP7_75t_L)      30.9   790.6
   place47930/Y (BUFx12f_ASAP7_75t_SL)   317.7  1108.3
   wire2588/Y (BUFx16f_ASAP7_75t_SL)      80.1  1188.5
   axi_rready (out)                             1189.1   slack -156.4

``place47930`` was swapped from LVT to SLVT in the repair, so its nets
counted as changed. The net from ``u_read_return.edge_data[358]``, whose
pins lie within 30 um, was extracted at 54 fF and 8.3 kohm, about ten times
its span. The global route warned of congestion (GRT-0704, GRT-0115).

Flat timing of R26E (``make check-flat-timing-SS_func
check-flat-timing-FF_func`` on R26E's final netlist and parasitics, with
R25's lane):

.. code-block:: text

   flat_timing_SS_func: FAIL flat_timing SS func: boundary setup -56.5 ps, hold 3.4 ps, insertion 732.7 ps, skew 143.6 ps, whole design setup -184.6 ps, hold -9.3 ps, 10 problems
   flat_timing_FF_func: FAIL flat_timing FF func: boundary setup 263.9 ps, hold 4.8 ps, insertion 453.1 ps, skew 91.7 ps, whole design setup -43.6 ps, hold -21.6 ps, 2 problems

R26E was not signed off and its shift mode was not timed. The worst hold
miss left is column 0's return register at FF, with two hold buffers and
the placement buffer on the path:

.. code-block:: text

   u_read_return.edge_data[403]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   26.9   360.8
   hold64142/Y (BUFx2_ASAP7_75t_R)                                13.3   374.1
   hold60944/Y (BUFx2_ASAP7_75t_R)                                11.6   385.7
   place49248/Y (BUFx2_ASAP7_75t_L)                               18.1   403.8
   u_read_return.g_column[0].column_data_n[403]$_DFF_P_/D          5.7   409.4
   clock at the return register 428.4 ps, at the R register 333.9 ps; slack -21.6

The R register is an input capture register, led by 20 ps, and its input
hold at FF is +8.2 ps, so its clock cannot move later. The return register
stands on lane 0's spine branch, with the lane's own registers. Both
placements stand, and the gap is filled with hold delay. The repair reported
hold met on its estimates (RSZ-0064 at -33.3 ps first, then +0.010 ps), on
wire-load models for the new nets (EST-0027).

A trial of the hold repair alone with the kit's HB delay cells allowed,
on R25's routed top, inserted 396 HB4xp67 and left an AXI input at -10.7
ps, whose setup an HB4xp67 would break; a second pass with buffers added 2
BUFx2 and met hold on its estimates (setup +0.1 ps). The ECO now repairs
hold that way.

Run R27: ``make signoff`` in a clean clone
------------------------------------------

R27 was started at 05:01 with ``make signoff TOP_THREADS=10 FLOW_THREADS=4
JOBS=4 TOP_SIGNOFF_JOBS=8`` in a clean clone of commit 3404bd1, whose
build folder began empty. While the lane routed, the clone's checkout was
moved to the later commits of this pass that change only the ECO scripts,
``lane_eco.tcl`` and ``top_eco.tcl`` (last 1b29a2d). No stage that had run
reads them, so the run up to the ECOs is that of the later commit.

The lane's flow up to its routing had R25's inputs. The top's synthesis,
placement and tree gave R25's figures again (574 leaf and 5 port delay
buffers, and 3,271 hold buffers for 2,028 endpoints in the tree's repair). Global routing took 20 minutes and the stock repairs
51 more, as in R25. The tap balance, now ahead of the top's own repairs and
with its tolerance at 14 ps, left lane 0 alone:

.. code-block:: text

   Top repair at global route, before: 29 slew and 0 capacitance misses, setup WNS 0.0 ps, hold WNS -27.6 ps
   Taps at global route before balance: 368.4 to 400.8 ps at SS, 3 lanes early by more than 14.0 ps
   Tap of lane 3: 371.9 ps, then 400.2 ps for one delay buffer (step 28.3 ps), 0 more
   Tap of lane 4: 369.3 ps, then 397.4 ps for one delay buffer (step 28.0 ps), 0 more
   Tap of lane 5: 368.4 ps, then 396.4 ps for one delay buffer (step 28.0 ps), 0 more
   Top repair at global route, after tap balance: 29 slew and 0 capacitance misses, setup WNS -8.5 ps, hold WNS -27.6 ps
   repair_design -verbose -cap_margin 20 -slew_margin 20
   [ERROR EST-0104] inconsistent parasitics state

The repair after the balance stopped, and with it the stage, 78 minutes
in. R25's order, repairs first and the balance last, had run through. Two
trials on R25's global-route database did not find the cause: one met
EST-0104 in every repair after an incremental route, the other in none,
with the delay buffer made both by odb and by ``insert_buffer``. The order
was put back (128d7bb). The top's routing at that commit then differs from
R25's only in lane 0's tap delay buffer, which the tolerance of 14 ps (since
cc097ef) leaves out, so the top was not run again in R27 and its remaining
time went to run R26F on R25's routed top, with the ECO of 128d7bb.

R27's lane routed, went through its ECO and views at the later commit's
ECO script, and passed its ``signoff run`` with R25L's figures:

.. code-block:: text

   figures: ... cell_area_um2=8638.8 wire_length_um=4.8686e+05 power_mw=33.064 period_ns=0.88889 setup_slack_ns=0.005582 hold_slack_ns=0.006764 timed_endpoints=48062
   SIGNOFF PASS kuusamo_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff`` then ended with Error 1 on the top's global route.

Run R26F: the revised ECO on R25's routed top, and its sign-off
---------------------------------------------------------------

R26F ran the ECO of commit 128d7bb by hand in R25's clone, from R25's routed
database. The repair swapped 16 cells to SLVT, repaired slew and setup as
before, and repaired hold with 396 HB4xp67 and then 2 BUFx2. Of the cells
the repair touched, 67 were swapped to a twin with the same pins and kept
their wires, so 455 changed cells and 924 nets were routed again, globally
with every track and no congestion warning. The tries, at 6 threads and
then 10:

===== ============================================ ===============================================
try   routed again                                 result
===== ============================================ ===============================================
1     the ECO's 924 nets                           DRT-1231 on ``g_slot[6].stored[484]/SE``
2     and that pin's net                           DRT-1231 on ``g_slot[4].stored[348]/SE`` and
                                                   ``g_slot[0].stored[243]/SE``
3     and theirs                                   DRT-1231 on ``g_column[0].east_beat[359]/SE``
4     and that one's                               DRT-1231 on ``g_column[1].east_beat[14]/SE``
5     every net, on its old guides (70,565 wires   0 violations, about 60 minutes
      taken out after the global route)
===== ============================================ ===============================================

The four pins of R25's tries came back, in another order. The fourth try
ran by hand as a try in increments; ``make`` now allows five tries
(de9483d). The first try of every-net routing in R26F's script had been
stopped at its start to run the fourth.

``signoff run -j 8`` on R26F's layout, with R25's lane (the log is
/var/cache/kuusamo/r26f_signoff on the build machine; excerpt):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 472 s
         fail slew/func/SS: 40 pins over; worst place49151/A 0.4631 ns (at most 0.32), g_lane[0].u_lane/rret_data[334] 0.208 ns (at most 0.08)
   OPEN  slack        35 of 42 items passed, 478 s
         fail setup/func/SS: -0.053708 ns (at least 0), axi_rvalid to u_read_arbiter.beat_lane[5]$_SDFF_PN0_/D; 37 of 33173 endpoints miss, by 0.3605 ns in all
         fail hold/func/SS: -0.021809 ns (at least 0), u_read_return.edge_data[502]$_DFF_P_/QN to u_read_return.g_column[0].column_data_n[502]$_DFF_P_/D; 1 of 33152 endpoints miss
         fail hold/func/FF: -0.028665 ns (at least 0), u_read_return.edge_data[502]$_DFF_P_/QN to u_read_return.g_column[0].column_data_n[502]$_DFF_P_/D; 31 of 33152 endpoints miss, by 0.0717 ns in all
   PASS  grid         7 of 7 items passed, 123 s
   PASS  ir           2 of 2 items passed, 1268 s
   PASS  clocks       16 of 16 items passed, 1196 s

Lock, size, placement, design, structure, grid, crossings, equiv, bench,
coverage, parasitics, corners, macros, rtl, gatesim, power, lvs,
exceptions, clocks, constrained, sdc and ir passed in the first 21
minutes, and routing after 29. Drc, mutants and record had not reported
when this record was written, so the run has no verdict here yet. The tap delay buffers now have their supplies, so grid and ir
pass, and output setup passes.

========================== ============================ ============================ ==========================
figure                     R25, before the ECO          R26E                         R26F
========================== ============================ ============================ ==========================
setup, SS                  -71.0 ps, 204 endpoints      -156.4 ps                    -53.7 ps, 37 endpoints
output setup, SS           -29.2 ps                     \-                           passes
hold, SS / FF              -52.8 / -48.1 ps             -5.5 / -21.6 ps              -21.8 / -28.7 ps
hold endpoints at FF       406                          \-                           31
slew pins over, SS         43                           \-                           40
hold buffers, top          2.78% (4,200)                \-                           3.13% (4,598)
SLVT, top                  6.18%                        \-                           6.28%
========================== ============================ ============================ ==========================

R26E's figures are OpenSTA's on its final report's extraction, the others
sign-off's and ``make check-cells``. Flat timing of R26F (``make
check-flat-timing-SS_func check-flat-timing-FF_func``, with R25's lane):

.. code-block:: text

   flat_timing_SS_func: FAIL flat_timing SS func: boundary setup -20.9 ps, hold 4.3 ps, insertion 731.3 ps, skew 144.4 ps, whole design setup -26.3 ps, hold -21.8 ps, 8 problems
   flat_timing_FF_func: FAIL flat_timing FF func: boundary setup 259.1 ps, hold 5.5 ps, insertion 451.9 ps, skew 91.8 ps, whole design setup 68.8 ps, hold -28.7 ps, 1 problems

The hold misses left are column 0's return registers, where the
repair's estimates, with wire-load models for the new nets (EST-0027),
read them met. The slew misses are on nets that the ECO routed again, among
them lane 0's ``rret_data[334]``. Setup binds on ``axi_rvalid`` into the
read arbiter's ``beat_lane`` registers. The shift mode's flat timing, tap
spread, ring hops, scan shift, four-state reset, read latency and the
floorplan checks were not run on R26F.

What is open
------------

- A second ECO round on the routed database, for the 31 hold endpoints and
  40 slew pins that the first leaves, with the repair on extracted
  parasitics.
- DRT-1231: every failing pin is a scan flop's ``SE`` next to a changed
  net; routing the nets of every pin of the flops on changed nets is the
  next thing to try in place of the every-net try.
- The top's global route with the taps balanced before the repairs, once
  the cause of EST-0104 is known.
- Insertion and skew, as in R25.
