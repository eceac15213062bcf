Twelfth pass: run R28
=====================

Two faults of the register events, both against Kuusamo-CE interface,
Registers ("No event is lost"), changed the top's RTL, so both levels were
built again from a clean clone in run R28, on a new machine whose build
folder began empty. The workload run now measures a copy of 96-row source
tiles, and the mismatched goal is missed on it.

What changed
------------

================================ =========================================== =========================================
figure                           cause                                       change
================================ =========================================== =========================================
``ERROR`` read 0 after error     ``ERROR`` was held at 0 in every cycle with  the fabric reset clears ``ERROR`` in its
responses and a refused          ``hresetn`` low, and the event pulses of     first cycle and then records events; an
descriptor inside a fabric       those cycles were dropped                    engine reset seen during it clears it
reset, where 0x5 was due                                                      (``kuusamo_ahb_regs.sv``)
a completion shown 4 to 5        the event counters cleared, and the flag     the flag rises 6 cycles after the reset
cycles after ``rst_n`` fell,     rose, on the edge after the leaf fell,       leaf falls and the counters keep
and errors taken up to 3         while the units still updated, so the        counting until then; the spine's error
cycles before it, were lost      fabric side saw count and flag in one        pulses pass without a reset
                                 sample and dropped the count                 (``kuusamo_event_sync.sv``,
                                                                              ``kuusamo_status_collect.sv``)
the mismatched figure, 95.31,    the workload's gradient data held about 64   the workload's copy reads code 2 in every
held for one favourable data     stored rows a tile                           block, 96 stored rows a tile
set                                                                           (``make_cases.py``)
ECO tries at the top stopped     a scan flop's ``SE`` pin next to a changed   the first try routes again the
on DRT-1231, one or two pins a   cell lost its access point while its net     scan-enable nets of the scan flops
try                              kept its wires                               within 0.3 um of a changed cell
                                                                              (``lane_eco.tcl``, ``top_eco.tcl``)
================================ =========================================== =========================================

The bench's ``fabric_reset`` and ``engine_reset`` runs check both faults
from the ports: they count ``desc_done`` pulses and error handshakes and
compare ``DONE_COUNT`` and ``ERROR`` with them. On the RTL before the
change they failed:

.. code-block:: text

   BENCH FAIL: fabric_reset: ERROR reads 0 (OKAY) 30 hclk cycles after a fabric reset, expected 5, since the port showed 38 read error responses and 2 refused completions while hresetn was low (cycle 17583)
   BENCH FAIL: engine_reset: refused descriptor taken 1.970 ns after hclk rose, rst_n low inside cycle 5 after: DONE_COUNT reads 01000500 (OKAY), expected 01000501, since the port showed 1 completions after 01000500 was written (cycle 12158)
   BENCH FAIL: engine_reset: one-tile copy, rst_n low inside cycle 0 after its read error response (1.772 ns after hclk rose): ERROR reads 0 (OKAY), expected 1, ...

Both pass on the new RTL. With the flag's delay cut from 5 to 2 cycles,
in a scratch copy, the sweep failed 6 times, and with 3 it passed.

The later flag leaves the event counters unknown for longer after power-up.
In runs of the bench from random register values (Verilator's
``+verilator+rand+reset+2``), ``ERROR`` read 3 or 7 after 23 of 24
power-ups in which both resets were low for only 8 ``clk`` cycles, and
after 8 of 12 at 12 cycles (the earlier RTL: 4 of 12 at 8 cycles); at 14
and 16 cycles every one read 0. ``ERROR`` is cleared only where the fabric
side sees the cleared counters while ``hresetn`` is low, about 16 ns after
``rst_n`` falls, so Kuusamo-CE integration, Clocks and resets, now keeps
``hresetn`` low until 9 ``hclk`` cycles after ``rst_n`` falls. The bench
powers up for 16 cycles from zeros and does not see this case.

Run R28: both levels from a clean clone
---------------------------------------

R28 ran ``make signoff``'s stages by hand in a clean clone, in its order,
with ``TOP_THREADS=10 FLOW_THREADS=4 JOBS=4``, and its build folder began
empty. ``make lane-cts-views`` and ``make lane-abstract`` started at commit
8865979, whose lane inputs are those of the later commits. The checkout
moved to commit f24ffc1 before ``make top-route`` and before the lane's
ECO, which the new ECO script leaves as it was at the lane, and to commit
f9b99e3 before the lane's ``signoff run -j 4``, ``make top-final`` and the
top's sign-off. The commits between change the top's RTL, the ECO scripts,
the bench, the cases and documents, each before the first stage that reads
them.

The lane (R28L) routed clean in its detailed routing at 4 threads, went
through its ECO and views and passed its ``signoff run`` with R25L's
figures; only the power moved, with the new workload:

.. code-block:: text

   figures: bench_matched_bytes_per_cycle=62.66 bench_mismatched_cycles_per_tile=105.2 synth_cells=48897 die_area_um2=20112 core_area_um2=20065 cell_area_um2=8638.8 wire_length_um=4.8686e+05 power_mw=33.369 period_ns=0.88889 setup_slack_ns=0.005582 hold_slack_ns=0.006764 timed_endpoints=48062 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS kuusamo_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's global route took 69 minutes with its repairs and left 45
overflows, against R25's 146. The tap balance gave lanes 3 and 4 two
delay buffers and lanes 0, 2 and 5 one:

.. code-block:: text

   Top repair at global route, before: 51 slew and 0 capacitance misses, setup WNS -35.6 ps, hold WNS 6.2 ps
   Taps at global route before balance: 369.5 to 415.6 ps at SS, 5 lanes early by more than 14.0 ps
   Top repair at global route, after tap balance: 0 slew and 0 capacitance misses, setup WNS -43.8 ps, hold WNS -20.1 ps
   Taps arrival_max_rise at global route: 402.8 to 427.4 ps, spread 24.7 ps

Detailed routing took 45 minutes at 10 threads and left no violation. The
ECO repaired 19 slew misses, 321 setup endpoints (408 cells resized, 21
swapped to SLVT) and 425 hold endpoints (405 HB delay cells and 11
buffers). Of 546 changed cells, 185 twins kept their wires, and the first
try routed 1,370 nets again, among them 164 scan-enable nets near the
changes, with no DRT-1231 and no violation after its eighth pass, in 21
minutes. No later try was needed.

.. code-block:: text

   ECO before: corner slow, setup WNS -86.3 ps, TNS -8811.1 ps; hold WNS -22.8 ps
   ECO before: corner fast, setup WNS 77.5 ps, TNS 0.0 ps; hold WNS -23.7 ps
   ECO: 546 cells changed, 546 cells near them, 164 scan-enable nets near them, 0 pins of earlier tries, 1370 nets to route again
   ECO after: corner slow, setup WNS -128.6 ps, TNS -352.6 ps; hold WNS -88.5 ps
   ECO after: corner fast, setup WNS 30.5 ps, TNS 0.0 ps; hold WNS -58.7 ps

The "after" lines are estimates from the global route of the changed nets.
The final report's extraction read setup -86.6 ps (TNS -767.9 ps).

R28's top sign-off
~~~~~~~~~~~~~~~~~~

The top's sign-off ran at commit f9b99e3 as three runs: ``make function``
(lock, design, bench, coverage and mutants pass), ``signoff run --only``
every layout and timing check (``-j 8``), and ``signoff run --only
lock,drc``. A run of drc at 4 jobs beside the others was stopped after 77
of its 404 windows and started again at 13. The goals' bench figures need
the bench in the same run, so ``--only lock,design,bench,goals`` ran as
well: matched 62.66 B a cycle passes and mismatched 105.2 is open. The
layout and timing run:

.. code-block:: text

   FAIL  clocks       13 of 16 items passed, 1030 s
         fail port_skew/func/SS/clk: 0.046561 ns (at most 0.044444), u_desc_queue.g_entry[0].stored[70]$_DFF_P_/CLK at 0.5534, mean 0.6; 57 of 2147 port registers over
         fail slew/func/TT: 88.698 ps (at most 60), u_write_bus.g_column[0].east_beat[9]$_DFF_P_/CLK; 2 of 14138 pins over
   OPEN  electrical   7 of 13 items passed, 454 s
         fail slew/func/SS: 4 pins over; worst g_lane[4].u_lane/job_data[151] 0.1415 ns (at most 0.08), g_lane[2].u_lane/job_data[69] 0.1377 ns (at most 0.08)
   OPEN  slack        37 of 42 items passed, 457 s
         fail setup/func/SS: -0.098455 ns (at least 0), axi_rvalid to u_read_arbiter.beat_lane[2]$_SDFF_PN0_/D; 35 of 33185 endpoints miss, by 0.739 ns in all
         fail output_setup/func/SS: -0.042104 ns (at least 0), u_read_arbiter.u_port.read_pointer$_SDFFE_PN0P_/QN to axi_araddr[23]; 5 of 722 endpoints miss, by 0.0863 ns in all
         fail setup/func/TT: -0.006462 ns (at least 0), axi_rvalid to u_read_arbiter.beat_lane[2]$_SDFF_PN0_/D; 4 of 33185 endpoints miss, by 0.01084 ns in all
         fail hold/func/FF: -0.008345 ns (at least 0), u_read_return.edge_data[126]$_DFF_P_/QN to u_read_return.g_column[0].column_data_n[126]$_DFF_P_/D; 11 of 33164 endpoints miss, by 0.0157 ns in all
   figures: synth_cells=39734 die_area_um2=1.9514e+05 core_area_um2=1.9514e+05 cell_area_um2=11038 wire_length_um=2.1444e+06 power_mw=252.44 period_ns=0.88889 setup_slack_ns=-0.098455 hold_slack_ns=-0.008345 timed_endpoints=67818 exceptions=8 excepted_endpoints=3088 max_delays_ns=10.889
   SIGNOFF FAIL kuusamo (not signed off): 21 passed; failed: clocks, goals; open: slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults; not run: bench, coverage, mutants, drc

The drc run, at 13 jobs, took 37 minutes and is open only on the two rules
of the tool's rows:

.. code-block:: text

   OPEN  drc          3 of 5 items passed, 2216 s
         fail rule/M4.S.2: 6 of 'Min. horizontal spacing between M4 : 40nm' at (119.46, 273.01) in kuusamo, (119.49, 273.01) in kuusamo, (232.61, 11.96) in kuusamo and 3 more; stock blocks have none
         fail rule/M4.W.3: 930 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (454.37, 5.73) in kuusamo, (454.66, 6.11) in kuusamo, (454.45, 6.11) in kuusamo and 927 more; stock blocks have none
   nested_markers: PASS 936 markers, all inside the lanes' SRAMs

Lock, size, placement, design, structure, equiv, crossings, grid,
parasitics, corners, macros, rtl, power, gatesim, lvs, ir (2.33%),
routing, exceptions, constrained, sdc and levels passed. Goals failed in
that run only because it left out the bench. Clocks passed in R26F, and its
two misses here were not traced.

========================== ============================ ============================
figure                     R26F (R25's top, its ECO)    R28
========================== ============================ ============================
setup, SS                  -53.7 ps, 37 endpoints       -98.5 ps, 35 endpoints
output setup, SS           passes                       -42.1 ps, 5 endpoints
hold, SS / FF              -21.8 / -28.7 ps             passes / -8.3 ps
hold endpoints at FF       31                           11
slew pins over, SS         40                           4
clocks                     passes                       port skew 46.6 ps, 2 clock
                                                        pins at 88.7 ps at TT
ECO routing tries          5 (every net in the last)    1
hold buffers, top          3.13% (4,598)                3.10% (4,530)
SLVT, top                  6.28%                        6.11%
========================== ============================ ============================

Own checks on R28
~~~~~~~~~~~~~~~~~

``make own-checks`` ran in the clone after ``make top-final``. Flat
timing, tap spread and the floorplan checks ran beside it into a folder of
their own, to have their results sooner, and ``make own-checks`` was
stopped in its second flat-timing run, which had repeated the first's
figures, to give the drc run the cores.

.. code-block:: text

   flat_timing_SS_func: FAIL flat_timing SS func: boundary setup -61.4 ps, hold 3.1 ps, insertion 724.7 ps, skew 146.1 ps, whole design setup -76.2 ps, hold 3.1 ps, 7 problems
   flat_timing_SS_shift: FAIL flat_timing SS shift: boundary setup 5411.6 ps, hold 3.1 ps, insertion 724.7 ps, skew 146.1 ps, whole design setup 5411.6 ps, hold 3.1 ps, 2 problems
   flat_timing_FF_func: FAIL flat_timing FF func: boundary setup 286.0 ps, hold 3.7 ps, insertion 454.6 ps, skew 102.0 ps, whole design setup 36.5 ps, hold -8.3 ps, 1 problems
   flat_timing_FF_shift: FAIL flat_timing FF shift: boundary setup 5995.7 ps, hold 3.7 ps, insertion 454.6 ps, skew 102.0 ps, whole design setup 5995.7 ps, hold -8.3 ps, 1 problems
   tap_spread_SS: PASS tap_spread SS 19.7 ps (limit 25 ps, 6 taps, insertion 336.0 to 399.6 ps)
   tap_spread_FF: PASS tap_spread FF 22.7 ps (limit 25 ps, 6 taps, insertion 209.3 to 259.2 ps)
   ring_hops: PASS ring_hop_bits_with_logic 0 of 786 on 6 hops
   read_latency: PASS read_cycles 4 (3 register stages and the write edge), limit 5 cycles, 6 lanes, worst bit of axi_rdata
   scan_shift_kuusamo: PASS scan_chains_shifting 29 of 29 (82683 flops in all, longest 3473, 0 problems)
   floorplan_lane_routed: FAIL floorplan kuusamo_lane 6_final.odb: 18 passed, 1 failed, utilization 59.1%
   floorplan_top_routed: PASS floorplan kuusamo 6_final.odb: 17 passed, 0 failed

The lane's scan shift (4 of 4 chains), both four-state runs, hold buffers,
SLVT and the placed lane's floorplan pass too.

What is open
------------

- The top's setup at SS on ``axi_rvalid`` into ``beat_lane`` and on the AR
  port's pointer into ``axi_araddr``, hold at FF on column 0's return
  registers, the lanes' job inputs over their slew limit, and the two
  clock misses: a second ECO round on sign-off's parasitics is next.
- Flat insertion and skew at SS.
- The mismatched goal, by the cause in signoff/pending.
- The routed lane's utilization.
- Power-up with ``hresetn`` released before the event counters are seen
  cleared leaves ``ERROR`` non-zero; Kuusamo-CE integration now forbids that
  bring-up, and the bench does not power up that way.
- An engine reset inside a fabric reset clears ``ERROR``, including error
  events recorded earlier in that fabric reset, as Kuusamo-CE interface,
  Registers states. The bench has no run of that case.
