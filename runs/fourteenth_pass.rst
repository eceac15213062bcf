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

Second ECO, first round
-----------------------

The first round (flow variant ``signoff_eco_1``) started from sign-off's
extraction of the first ECO's layout, which read as R29's did:

.. code-block:: text

   ECO before: corner slow, setup WNS -98.9 ps, TNS -830.3 ps; hold WNS 6.8 ps
   ECO before: corner fast, setup WNS 41.7 ps, TNS 0.0 ps; hold WNS -8.3 ps
   Signoff ECO: 3 leaves split for slew, 44 delay buffers; mean arrival 600.6 ps at SS
   Signoff ECO: 35 long wires repeated
   [INFO RSZ-0032] Inserted 319 hold buffers.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   ECO: 408 cells changed, 408 cells near them, 186 scan-enable nets near them, 0 pins of earlier tries, 987 nets to route again
   Signoff ECO: 1 nets with changed pins lose their wires; of the nets without wires, 582 with route guides connected again and 406 without made anew
   ECO after: corner slow, setup WNS -9.2 ps, TNS -18.1 ps; hold WNS -36.9 ps
   ECO after: corner fast, setup WNS 98.8 ps, TNS 0.0 ps; hold WNS -52.8 ps

The 406 nets made anew are the hold cells' nets and others that the repair
made before incremental global routing began, which R29B left without a
route. Detailed routing ended with no violation. The "after" lines are
estimates from the global route of the changed nets. The flow's final
report, on OpenROAD's own extraction and not sign-off's, read setup
-37.5 ps (TNS -575.0 ps, 70 endpoints), hold +1.6 ps and 6 slew pins, where
it read -86.6 ps, -767.8 ps, -13.1 ps and 4 on the first ECO's layout.

Sign-off's extraction of the round (``signoff run --only parasitics``,
which the second round starts from) passed its parasitics check, 3 of 3
items, so every net has whole parasitics, where R29B's failed on 407 nets.

``signoff run signoff/kuusamo.toml --only lock,parasitics,slack,electrical,clocks
-j 4 -D top_layout=<first round>`` then read (clocks had not finished when
this record was written):

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 349 s
         fail slew/func/SS: 6 pins over; worst place49490/A 0.3439 ns (at most 0.32), place49354/A 0.3329 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 353 s
   OPEN  slack        40 of 42 items passed, 355 s
         fail setup/func/SS: -0.037484 ns (at least 0), u_read_return.g_column[2].column_data_n[19]$_DFF_P_/QN to g_lane[3].u_lane/rret_data[19]; 69 of 33185 endpoints miss, by 0.544 ns in all
         fail output_setup/func/SS: -0.036399 ns (at least 0), u_read_arbiter.u_port.read_pointer$_SDFFE_PN0P_/QN to axi_araddr[23]; 1 of 722 endpoints miss, by 0.0364 ns in all

Hold now passes at every corner (R30: -13.7 ps at FF), but setup at SS is
worse than R30's in its sum (69 endpoints, 544 ps, against 16 and 192 ps)
and its worst path moved to the read-return columns' drive into lane 3.
The second round started from this extraction; its ECO read the same
setup (-37.5 ps, TNS -577.6 ps) and hold +15.6 ps at SS and +4.8 ps at FF.

What is open
------------

- Setup at SS and slew on the first round's layout, clocks on it, and the
  second round's result.
- A whole ``signoff run`` of R31's top and ``make own-checks`` on it. The
  README reports R30 until then.
- ``make signoff`` waits for the lane's whole sign-off (50 minutes here)
  before the top's first ECO, which needs only the lane's views and GDS;
  this run stopped the make process after the top's route and ran the
  top's stages by hand.
