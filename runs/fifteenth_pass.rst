Fifteenth pass: run R32
=======================

R32 built both levels again from committed files on a new machine, whose
build folder began empty, and took the top through the second ECO of
commit 81d47e8. That commit bounds the ECO's clock changes by the port
skew: ``make signoff`` at d38a563 had failed the top's port skew at SS,
with ``u_read_return.edge_data[353]`` 50.4 ps after the mean arrival and 2
of 2,147 port registers over the 44.4 ps allowed.

Run R32: both levels again
--------------------------

The stages of ``make signoff`` ran by hand, at ``TOP_THREADS=10
FLOW_THREADS=4 JOBS=4``, the threads of R28 and R31: ``make
lane-cts-views``, then ``make lane-abstract`` beside ``make top-route``
at commit d38a563, whose inputs to every stage up to the first ECO are
R31's. Once the lane had its views, ``make top-final`` ran at commit
81d47e8 beside the lane's ``signoff run signoff/kuusamo_lane.toml -j 4``.
Commit 81d47e8 changed only the second ECO's script.

The flow's logs give the stages' times:

========================== ================ ================
stage                      lane (4 threads) top (10 threads)
========================== ================ ================
synthesis                  2 min            1 min
floorplan                  2 min            2 min
placement and repair       13 min           16 min
clock tree                 4 min            8 min
global route and repair    16 min           79 min
detailed route             190 min          62 min
========================== ================ ================

The lane's detailed route took 190 minutes beside the top's stages, where
R31's took 163. The top routed at 13:00 and the lane's views were written
at 13:51. The global-route repair, tap balance and first-ECO lines equal
R28's and R31's (``ECO before: corner slow, setup WNS -86.3 ps, TNS
-8811.1 ps; hold WNS -22.8 ps``; 546 cells changed, 1,370 nets routed
again).

The lane (R32L) passed its ``signoff run -j 4`` with R28L's and R31L's
figures:

.. code-block:: text

   figures: ... cell_area_um2=8638.8 wire_length_um=4.8686e+05 power_mw=33.369 period_ns=0.88889 setup_slack_ns=0.005582 hold_slack_ns=0.006764 timed_endpoints=48062 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS kuusamo_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Second ECO, first round
-----------------------

The first round started from sign-off's extraction of the first ECO's
layout, as R31's did. Its new lines report where the port registers stand
against the ECO's window, 41 ps either side of the mean, the mean taken
over every register and over the port registers alone, whichever bounds
tighter:

.. code-block:: text

   Signoff ECO: before, corner slow: 2148 port registers 553.4 to 621.0 ps, mean 579.2 ps (every register 600.0 ps); 168 before and 5 after the window 559.0 to 620.2 ps
   Signoff ECO: before, corner fast: 2148 port registers 331.4 to 375.8 ps, mean 353.6 ps (every register 363.7 ps); 0 before and 0 after the window 322.7 to 394.6 ps
   Signoff ECO: 2148 port registers on 179 leaves
   Signoff ECO: 0 earlier delay buffers taken out, 3 leaves split for slew, 37 delay buffers
   Signoff ECO: after, corner slow: 2148 port registers 559.9 to 621.0 ps, mean 581.4 ps (every register 600.5 ps); 0 before and 0 after the window 559.5 to 622.4 ps
   Signoff ECO: after, corner fast: 2148 port registers 335.2 to 375.8 ps, mean 354.9 ps (every register 363.9 ps); 0 before and 0 after the window 322.9 to 396.0 ps
   Signoff ECO: 37 long wires repeated
   [INFO RSZ-0032] Inserted 311 hold buffers.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   ECO: 395 cells changed, 395 cells near them, 180 scan-enable nets near them, 0 pins of earlier tries, 960 nets to route again

Delay buffers went on 35 leaves; 10 leaves that wanted delay had too
little room. No port register of the three split leaves stayed on its
leaf, and no delay buffer was taken out again. Detailed routing ended with
no violation. The second round's ECO read the round's extraction as
559.7 to 621.5 ps at SS, within 0.5 ps of the first round's estimates.

``signoff run signoff/kuusamo.toml --only lock,parasitics,clocks,slack,electrical
-j 4 -D top_layout=<first round>`` read:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 312 s
   OPEN  electrical   11 of 13 items passed, 313 s
         fail slew/func/SS: 6 pins over; worst place49490/A 0.3507 ns (at most 0.32), hold64251/A 0.3371 ns (at most 0.32)
   OPEN  slack        40 of 42 items passed, 313 s
         fail setup/func/SS: -0.038483 ns (at least 0), g_lane[4].u_lane/wreq_valid to u_write_bus.g_column[0].east_beat[398]$_DFF_P_/D; 74 of 33185 endpoints miss, by 0.74 ns in all
         fail output_setup/func/SS: -0.044044 ns (at least 0), u_read_arbiter.u_port.read_pointer$_SDFFE_PN0P_/QN to axi_araddr[23]; 2 of 722 endpoints miss, by 0.0478 ns in all
   PASS  clocks       16 of 16 items passed, 875 s

Port skew passes at every corner: at SS 40.8 ps
(``u_desc_queue.g_entry[1].stored[114]`` at 559.7 ps, mean 600.5 ps, 0 of
2,147 over), at TT 30.3 ps and at FF 28.7 ps. Clock-pin slew at TT is
41.5 ps. Hold passes at every corner (+4.9 ps at FF).

Sign-off's mean is the mean over every register: 600.5 ps here, and
0.5993 and 0.6 ns in its earlier messages, where the port registers' own
mean is 581.4 ps. The ECO's window, bounded by the tighter of the two,
therefore stops a leaf's delay 19 ps short of what the port skew allows
on the late side. Setup at SS is worse than on R31's first round, which
had the looser bound (-38.5 ps on 74 endpoints, 0.74 ns in all, against
-37.5 ps on 69, 0.544 ns; output setup -44.0 ps on 2 endpoints against
-36.4 ps on 1).

Second ECO, second round, and sign-off
--------------------------------------

The second round (flow variant ``signoff_eco``, the top's final files)
started from sign-off's extraction of the first round and changed no
clock:

.. code-block:: text

   ECO before: corner slow, setup WNS -44.6 ps, TNS -829.7 ps; hold WNS 15.1 ps
   ECO before: corner fast, setup WNS 86.2 ps, TNS 0.0 ps; hold WNS 4.9 ps
   Signoff ECO: before, corner slow: 2148 port registers 559.7 to 621.5 ps, mean 581.5 ps (every register 600.5 ps); 0 before and 0 after the window 559.5 to 622.5 ps
   Signoff ECO: 0 earlier delay buffers taken out, 0 leaves split for slew, 0 delay buffers
   Signoff ECO: 56 long wires repeated
   [INFO RSZ-0032] Inserted 6 hold buffers.
   ECO: 71 cells changed, 71 cells near them, 31 scan-enable nets near them, 0 pins of earlier tries, 184 nets to route again

Detailed routing ended with no violation. The whole ``signoff run
signoff/kuusamo.toml -j 12`` on it (42 minutes) read:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 1051 s
   OPEN  slack        41 of 42 items passed, 515 s
         fail setup/func/SS: -0.036518 ns (at least 0), axi_rvalid to u_read_arbiter.beat_lane[2]$_SDFF_PN0_/D; 30 of 33185 endpoints miss, by 0.3852 ns in all
   OPEN  electrical   11 of 13 items passed, 510 s
         fail slew/func/SS: 1 pins over; worst g_lane[0].u_lane/rret_data[243] 0.08374 ns (at most 0.08)
   figures: ... cell_area_um2=11105 wire_length_um=2.146e+06 power_mw=252.71 period_ns=0.88889 setup_slack_ns=-0.036518 hold_slack_ns=0.007973 timed_endpoints=67818 ...
   SIGNOFF OPEN kuusamo (not signed off): 25 passed; open: drc, slack, electrical, goals, record; not applicable: frozen, antenna, rebuilt, faults

(lines cut to the groups that changed and the figures that differ from
R30's). Every item that failed has a row in signoff/pending, so the
verdict is OPEN, where ``make signoff`` at d38a563 failed on port skew.
Port skew reads 40.8 ps at SS (``u_desc_queue.g_entry[1].stored[114]``,
on the early side), 30.3 ps at TT and 28.7 ps at FF, against 44.4 ps.
Output setup passes at SS, hold passes at every corner (+8.0 ps at FF),
and clock-pin slew at TT is 41.4 ps. The drc rows that the tool's reading
of the SRAMs makes read as on R30 (930 markers of M4.W.3, 6 of M4.S.2);
``make check-nested-markers`` did not run this session.

========================== ============================ ============================
item                       R30                          R32
========================== ============================ ============================
setup, SS                  -35.6 ps, 16 endpoints       -36.5 ps, 30 endpoints
output setup, SS           -34.7 ps, 2 endpoints        passes
hold, FF                   -13.7 ps, 1 endpoint         +8.0 ps
slew pins over, SS         6                            1 (lane 0's rret_data[243])
port skew, SS              42.9 ps                      40.8 ps
power                      252.64 mW                    252.71 mW
cell area                  11,093 um2                   11,105 um2
utilization                67.6%                        67.6%
static IR drop             2.33%                        2.33%
========================== ============================ ============================

What is open
------------

- Setup at SS (-36.5 ps, 30 endpoints) and one slew pin at SS, under
  their pending rows, which still name R30's figures.
- ``make own-checks`` on R32's top (flat timing among them) did not run
  this session; runs, Sixteenth pass, has it.
- The ECO's window on the late side, which could count from the mean
  over every register alone, as sign-off does, and give setup 19 ps more
  room for leaf delays.
