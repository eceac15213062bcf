Fourteenth pass: run R31
========================

R31 built both levels again from committed files on a new machine, whose
build folder began empty, and took the top through the second ECO of
commit 3dbb0a0. That ECO estimates the nets that it changes from
placement, where R29 and R30 kept them on the wire-load model, and runs in
two rounds, each on sign-off's extraction of the round before.

Run R31: both levels again
--------------------------

``make signoff TOP_THREADS=10 FLOW_THREADS=4 JOBS=4``, the threads of R28,
started at commit 3814cbd, whose inputs to every stage up to the first
ECO are R28's. Once the top had routed and the lane had its views, the
make process was stopped and the top's stages went on by hand
(``make`` of the first round's final database, then of its extraction),
beside the lane's ``signoff run -j 4`` that the stopped process had
started, so that the top did not wait the 40 minutes of the lane's
sign-off. Commit 3dbb0a0 changed only the second ECO's script and rules
before the first round began.

The flow's own logs give each stage's time:

========================== ================ ================
stage                      lane (4 threads) top (10 threads)
========================== ================ ================
synthesis                  1 min            1 min
floorplan                  2 min            1 min
placement and repair       11 min           12 min
clock tree                 3 min            6 min
global route and repair    12 min           76 min
detailed route             163 min          56 min
========================== ================ ================

The lane's detailed routing at 4 threads is the longest stage, and the top
waits for it: the top routed at 15:37 and the lane's views were written at
16:16. Both stages repeat R28 exactly, as far as their logs show:

.. code-block:: text

   Top repair at global route, before: 51 slew and 0 capacitance misses, setup WNS -35.6 ps, hold WNS 6.2 ps
   Taps at global route before balance: 369.5 to 415.6 ps at SS, 5 lanes early by more than 14.0 ps
   Top repair at global route, after tap balance: 0 slew and 0 capacitance misses, setup WNS -43.8 ps, hold WNS -20.1 ps
   Taps arrival_max_rise at global route: 402.8 to 427.4 ps, spread 24.7 ps
   ECO before: corner slow, setup WNS -86.3 ps, TNS -8811.1 ps; hold WNS -22.8 ps
   ECO before: corner fast, setup WNS 77.5 ps, TNS 0.0 ps; hold WNS -23.7 ps
   ECO: 546 cells changed, 546 cells near them, 164 scan-enable nets near them, 0 pins of earlier tries, 1370 nets to route again

The lane's and top's detailed routes left no violation, as R28's did, and
the first ECO's detailed routing ended with none after its passes.

The lane (R31L) then passed its ``signoff run -j 4`` (50 minutes) with
R28L's figures:

.. code-block:: text

   figures: bench_matched_bytes_per_cycle=62.66 bench_mismatched_cycles_per_tile=105.2 synth_cells=48897 cell_area_um2=8638.83954 utilisation_pct=59.13971922907917 wire_length_um=486856.607 power_mw=33.36940794506854 setup_slack_ns=0.005582 hold_slack_ns=0.006764 ir_drop_pct=0.38257142857142856 timed_endpoints=48062
   SIGNOFF PASS kuusamo_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

(the figures line is cut to the figures that R28L's record gives). The
own four-state reset check passed at both levels (``unknown_controls 0 of
12`` in the lane, ``0 of 9`` at the top).
