Tenth pass: run R25
===================

Run R25 is ``make signoff`` in a clean clone on a new machine, with three
changes to the top's flow that R24's routed top called for. The lane's
inputs are R24's, and its results came out equal to R24's.

What changed
------------

============================== ============================================ =====================================
R24's figure                   cause                                        change
============================== ============================================ =====================================
setup -98.8 ps at SS, routed   the band spread the job path's               a stage register that faces one lane
                               ``column_valid`` with the data bits, about   stays where global placement put it
                               200 um from lane 2's ``job_ready``           (``top_column_place.tcl``)
port skew 59.0 ps at SS        a port register's leaf was delayed by        delay only up to 25 ps after the
(``beat_lane[5]``)             25 ps from its own arrival, already late     mean arrival (``top_cts_repair.tcl``)
taps 369.0 to 397.3 ps at      the north lanes' taps came late once         early taps get delay buffers ahead
global route, 34.8 ps routed   routed; placement's estimates did not show   of their side buffer at global route
                               it                                           (``top_post_global_route.tcl``)
============================== ============================================ =====================================

The lane's sign-off now runs beside the top's routing in ``make signoff``,
and the top's sign-off runs alone at eight jobs.

How the run went
----------------

The run was started in a clean clone of commit 86ff9e0. The top's tree
stopped twice in its repair script and was fixed between the tries:
first on a misplaced bracket (cc31c5e), then with a crash (signal 11),
because a clock arrival read while the port paths were held freed them
(def9aa1). The run was then started again at def9aa1 and carried on from
the stages it had finished, whose inputs had not changed. Before the top's
ECO began, commit cc63125 added the supply connection of cells marked
do-not-touch to the ECO (below) and the rounding in the nested-marker
check, neither of which is an input of an earlier stage.

The lane's flow, sign-off and release run give R24's figures exactly:
one SLVT swap in its ECO, setup +5.6 ps at SS, hold +6.8 ps at FF, 33.06
mW, and SIGNOFF PASS with 29 checks in both ``signoff run`` and
``signoff run --release``.

The top's tree and global route
-------------------------------

After the tree, on placement's estimates, setup was -18.3 ps and hold
+5.0 ps, and the taps spread by 4.9 ps at SS and 4.4 ps at FF. The port
leaves took 5 delay buffers of 20.7 ps, against a mean arrival of 718.9 ps.
Each column's four ``column_valid`` registers stayed where they were
placed.

Global routing left 146 overflows (116 on M4, 28 on M6; R24: 69). The
repair at global route met setup (+0.1 ps) and left one hold endpoint at
-27.6 ps. The taps then parted as in R24, and the new step balanced them:

.. code-block:: text

   Taps at global route before balance: 368.4 to 400.8 ps at SS, 4 lanes early by more than 6.0 ps
   Tap of lane 0: 386.9 ps, then 414.1 ps for one delay buffer (step 27.2 ps), 0 more
   Tap of lane 3: 371.9 ps, then 400.2 ps for one delay buffer (step 28.3 ps), 0 more
   Tap of lane 4: 369.3 ps, then 397.3 ps for one delay buffer (step 28.0 ps), 0 more
   Tap of lane 5: 368.4 ps, then 396.4 ps for one delay buffer (step 28.0 ps), 0 more
   Top repair at global route, after tap balance: 1 slew and 0 capacitance misses, setup WNS -19.8 ps, hold WNS -44.7 ps
   Taps arrival_max_rise at global route: 396.4 to 414.1 ps, spread 17.8 ps
   Taps arrival_min_rise at global route: 207.7 to 220.8 ps, spread 13.1 ps

One buffer of 27 to 28 ps is more than lane 0 needed (13.9 ps), so lane 0
became the latest. The buffer stands ahead of the side buffer, so it also
delays the lane's spine branch, and the hold miss from the R register into
column 0's return register grew from -27.6 to -44.7 ps. The four delay
buffers were marked do-not-touch before the supplies were joined, so
``global_connect`` skipped them (``ODB-0383``); the ECO joins them.

Detailed routing took 47 minutes at 14 threads and left no violation.

The routed top before its ECO
-----------------------------

======================== ========================== ==========================
figure                   R24                        R25
======================== ========================== ==========================
setup at SS              -98.8 ps, TNS -3,779.6 ps  -71.0 ps, TNS -4,571.0 ps
hold, SS / FF            \- / -11.6 ps              -52.8 / -48.1 ps
worst setup path         lane 2's ``job_ready``     lane 3's ``sts_write_error``
                         into column 2's            into ``u_status.write_error``
                         ``column_valid``           in the west strip
======================== ========================== ==========================

The job path no longer binds. The worst setup path now starts at lane 3's
status output, 408 ps after the lane's clock pin in its view, and crosses
to the west strip through four gates and five repeaters. The worst hold
path is the R register into column 0's return register, with no logic
between. At SS the R register's leaf comes at 554 ps, 20 ps early by
design as an input capture register, and the return register, behind the
column's clock gate, its two levels of tree and a leaf delay buffer, at
714 ps.

Sign-off of the routed top before its ECO
-----------------------------------------

``signoff run`` at three jobs on copies of the routed top before its ECO,
in a folder of their own with R25's lane, was stopped after 39 minutes to
leave the machine to the ECO. Its drc had read 65 of its 404 windows, and
mutants, drc and the record had not reported, so it gave no verdict. What
had reported:

.. code-block:: text

   FAIL  grid         6 of 7 items passed
         fail pins: 8 supply pins are on no net of their kind (global_connect ties cells that were added late): htree_lane0_side_delay1/VDD, ...
   ERROR ir           0 of 1 items passed
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 43 pins over; worst g_lane[5].u_lane/wrsp_error 0.1838 ns (at most 0.08), place48981/A 0.3413 ns (at most 0.32)
   OPEN  slack        34 of 42 items passed
         fail setup/func/SS: -0.071007 ns (at least 0), g_lane[3].u_lane/sts_write_error to u_status.write_error$_SDFF_PN0_/D; 204 of 33173 endpoints miss
         fail output_setup/func/SS: -0.029242 ns (at least 0), u_read_arbiter.u_port.read_pointer$_SDFFE_PN0P_/QN to axi_araddr[7]; 18 of 722 endpoints miss
         fail hold/func/FF: -0.048104 ns (at least 0), u_read_return.edge_data[440]$_DFF_P_/QN to u_read_return.g_column[0].column_data_n[440]$_DFF_P_/D; 406 of 33152 endpoints miss
   FAIL  clocks       16 of 19 items passed
         fail pending/port_skew/func/SS/clk: nothing fails under the pending row kuusamo:clocks:port_skew/func/SS/clk: remove the row

Port skew now passes at every corner, so its three pending rows are gone.
The grid and ir items fail on the four tap delay buffers that had no
supply connection. Lock, size, placement, structure, design, crossings,
equiv, macros, bench, lvs, power, parasitics, corners, coverage, rtl,
constrained, exceptions, sdc, gatesim and routing passed. Lane 5's
``wrsp_error`` input
has a slow edge because one ``wrsp_error`` register drives all six lanes.

The two M4.W.3 markers that the nested-marker check read outside the SRAMs
in R24, at (119.016, 270.306) and (119.232, 270.306) um, lie in lane 0 at
(29.592, 74.016) um, the bottom edge of its metadata SRAM. R25's lane GDS
has a via4-5 array of the supply strap at x = 29.592 to 29.808 um there,
whose M4 pad is 0.216 x 0.096 um, as the pending row describes for the
other 962. The check compared the markers' local coordinates with the
SRAM's outline in floating point and read 74.016 as 1e-14 um below it. It
now rounds to 1e-6 um (58e8cec). On markers written at the pad's corners,
the old check fails both and the new one passes both, and a marker in the
spine still fails it. R24's marker file was lost with its machine, so the
markers' exact boxes were not read again.

Own checks on the routed top before its ECO
-------------------------------------------

``make check-tap-spread check-flat-timing check-cells check-ring-hops
check-read-latency`` ran on the same copies. Scan shift, four-state reset,
the floorplan checks and the nested-marker check did not run on R25's top.

=========================== ======================== ========================
check                       R24, before its ECO      R25, before its ECO
=========================== ======================== ========================
tap spread, SS              34.8 ps (fail)           17.4 ps (pass)
tap spread, FF              28.3 ps (fail)           15.6 ps (pass)
flat insertion, SS          740.3 ps                 732.7 ps (fail)
flat skew, SS               189.6 ps                 143.6 ps (fail)
flat skew, FF               111.7 ps                 91.7 ps
boundary setup, SS          -101.0 ps                -72.9 ps
boundary hold, SS / FF      -5.7 / -3.7 ps           +5.2 / +5.6 ps
whole-design hold, SS / FF  -36.9 / -11.6 ps         -52.8 / -48.1 ps
hold buffers, top           3.20%                    2.78% (4,200)
SLVT, top                   6.13%                    6.18%
=========================== ======================== ========================

Ring hops carry no logic (786 bits), read latency is 4 cycles, and every
ring hop meets hold flat in func:

============ ============ ============
hop          SS (ps)      FF (ps)
============ ============ ============
0 to 1       +179.8       +55.7
1 to 2       +191.5       +70.0
2 to 3       +195.8       +79.0
3 to 4       +176.2       +60.7
4 to 5       +161.5       +49.0
5 to 0       +204.8       +74.4
============ ============ ============

The taps now meet their limit at both corners, so the tap-spread row is
gone from the pending list. The boundary misses at SS are setup from the
lanes' outputs into the top (the status register, and the read arbiter's
queue from lanes 0, 2 and 5) and from the top into lanes 2 and 3.

The top's ECO
-------------

The ECO swapped 16 cells to SLVT (setup -71.0 to -29.3 ps), then repaired
slew (27 buffers), setup (131 cells resized, met on its estimates) and hold
(578 hold buffers; 409 endpoints, WNS -52.8 to -33.3 ps at the worst,
RSZ-0064). With 6,860 nets to route again it routed globally from scratch,
and each detailed routing try stopped on a flop's scan-enable pin without
an access point (DRT-1231):

===== ======================================================== ===========================
try   pin                                                      stopped at
===== ======================================================== ===========================
1     ``u_write_bus.g_slot[4].stored[348]/SE`` and
      ``u_write_bus.g_slot[0].stored[243]/SE``                 30% of the first pass
2     ``u_write_bus.g_slot[4].stored[348]/SE``                 30% of the first pass
3     ``u_write_bus.g_column[1].east_beat[14]/SE``             after 50% of the first pass
===== ======================================================== ===========================

The first try named two pins and the script kept only the last, so the
second try stopped on the other. Commit cc097ef keeps every such pin for
later runs. Each try takes the ECO's repair again from the routed top.

The fourth and last try, with those three pins' nets taken again, passed
80% of its first pass and then stopped on
``u_write_bus.g_column[0].east_beat[141]/SE``, so ``make signoff`` ended at
the top's ECO, before the top's sign-off and the own checks. Every stopping
pin is a scan-enable pin of a write-bus flop, where the ECO's hold buffers
stand. Further tries, with all four pins' nets taken from the start and the
script of cc097ef, were started by hand after ``make signoff`` ended.

The fifth try (R25E, by hand at 12 threads, started at 03:22) routed
through: 60,022 violations after the first pass, 2,931 after the second,
9 after the fourth and 0 at the end, 46 minutes in all, with the final
report and GDS after it. Its layout is worse than the one it repaired:

.. code-block:: text

   ECO after: corner slow, setup WNS -334.7 ps, TNS -1080.9 ps; hold WNS -101.4 ps
   ECO after: corner fast, setup WNS -247.4 ps, TNS -261.7 ps; hold WNS -73.7 ps
   finish report_wns: wns max -389.76 (before the ECO: -71.01)

The worst path is ``axi_rdata[304]`` into the R register, where the net
after the repeater ``wire62798`` now takes 343 ps with a 1.03 ns edge. The
total wire length moved little (2.173e6 against 2.143e6 um), so the loss
is in single nets that the routing from scratch left long, which was not
traced further. No sign-off ran on R25E. The ECO's global route from
scratch above 5,000 nets (e52a892) is the change to revisit: it reroutes
every net, not only the ECO's, and here it broke the timing that the
routed top had.
