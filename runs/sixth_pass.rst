Sixth pass: both levels again on a new machine, the top beside the lane
=======================================================================

The Fifth pass left the top routed (R18) but with its router's 568
violations by the AXI pins, a sign-off run in two parts and no ECO. This
pass began on a new machine with an empty build folder: every earlier
result was gone. Commit 5b8b5eb lets make build the top on the lane's views
after its tree while the lane routes, and leads the leaves of the registers
that capture data inputs by 20 ps at SS.

R19: the lane again, from a clean checkout
------------------------------------------

``make lane-cts-views`` and then ``make lane-abstract`` at commit 5b8b5eb,
from an empty build folder (the lane's files are those of R16). Synthesis
took 1 minute, placement and the tree about 10 more, global routing 11
minutes and detailed routing 65 minutes at 12 threads (peak 26.0 GB),
beside the top's own stages. The router's passes left 23,643, 4,292,
3,288, 142, 27, 3, 3 and 0 violations, its wire is 488,374 um with 703,142
vias, and its ECO swapped the same cell as R16's, with the same figures::

   ECO before: corner slow, setup WNS -9.5 ps, TNS -9.5 ps; hold WNS 28.4 ps
   ECO before: corner fast, setup WNS 85.6 ps, TNS 0.0 ps; hold WNS 5.1 ps
   ECO after: corner slow, setup WNS 10.5 ps, TNS 0.0 ps; hold WNS 28.4 ps
   ECO after: corner fast, setup WNS 85.6 ps, TNS 0.0 ps; hold WNS 5.1 ps

The views after the tree and the routed views give the lane's clock pin
264.2 and 263.6 ps of insertion at SS (late), 182.1 and 178.1 at FF, and
their abstracts are the same file. The lane's sign-off on this build
(``signoff run signoff/kuusamo_lane.toml -j 4``, not recorded, since its
figures equal those in runs/signoff.csv) ended in **SIGNOFF PASS** with 28
checks passed; its record check found every figure within its bound.

R20: the top on the lane's views after its tree
-----------------------------------------------

``make top-route`` at commit 5b8b5eb, started once the lane's views after
its tree were written, beside the lane's routing; then ``make top-final``.
Synthesis and placement took 8 minutes, the tree 6, global routing 23 and
detailed routing 51 at 14 threads (peak 14.1 GB), beside the lane's router
for most of it.

After the tree::

   Input capture registers: 905, led by 20.0 ps
   Leaves: 749 delay buffers on 512 of 656 leaf buffers
   Port leaves: 13 delay buffers of 19.8 ps on 13 leaf buffers
   [INFO RSZ-0032] Inserted 6695 hold buffers.
   worst slack max -52.22
   worst slack min 8.22

(R18: 7,231 hold buffers, setup -69.0 ps.) Global routing left no overflow;
its hook::

   before: 33 slew and 0 capacitance misses, setup WNS -27.9 ps, hold WNS -7.1 ps
   after hold repair: setup WNS -38.4 ps, hold WNS 10.0 ps
   after setup repair: setup WNS 0.1 ps, hold WNS -11.2 ps

The router's passes 0 to 10 left 30,094, 8,623, 7,296, 1,688, 1,059, 961,
932, 870, 717, 708 and 570 violations (R18: 568 after pass 10); its wire
is 1,531,476 um. Every one of the 570 lies in x 1.4 to 9.1 um, y 196.3 to
206.5 um: 114 end-of-line keep-outs on M4, 57 on M5, 120 shorts on M2 to
M5, the rest spacing on M2 to M5 and V3 to V4. There the AXI read pins stand
on the west edge 16 to the micrometre (the 1,470 west-edge pins filled 90%
of the places on every other track of M4 and M6 over 90 um), and 15 x 22 um
beside them hold 1,589 hold buffers, 283 input buffers and 161 registers.

Where the input hold comes from
-------------------------------

A path from axi_rdata into the read return's edge register at SS, on the
tree's database (scratch report)::

   input external delay, from the mean register's clock pin   665.4 ps (early)
   axi_rdata[172] and three hold buffers, the input buffer
   and three more                                              819.8 ps
   edge_data[172]/CLK                                          752.4 ps (late)
   clock reconvergence pessimism                                 0.0 ps
   library hold time                                            -9.2 ps
   slack with its six hold buffers                              +66.6 ps

The 5% derates move the reference pin's arrival 35 ps early and the
capturing register's about 38 ps late, and an input delay earns no credit
for the shared clock path. Without its buffers the bit misses hold by
about 67 ps at SS, against about 35 ps at FF, so hold at SS sets the number
of buffers. With R20's lead of 20 ps on the capturing leaves, the read
return's 513 capturing registers stood 3.3 ps before the mean on average at
SS (19.8 before to 22.4 after): most of their leaves were not early, and a
leaf that comes late is not moved.

A trial from R20's placement (scratch folder, HTREE_INPUT_LEAD = 25, with
branches of their own for the registers that capture inputs and for their
clock gates, each balanced 25 ps ahead) moved those registers to 15.0 ps
before the mean (35.4 before to 3.8 before) and the descriptor queue's
entries to 22.9 before instead of 10.3 after. It gave 6,580 hold buffers
against 6,758 counted on R20's tree, 3,776 within 20 um of the west edge
against 3,999, 1,207 at the edge registers against 1,396, and 409 at the
read return's R register against 267, whose data from the edge registers
now leaves earlier. The change was not kept: it takes 6% of the buffers at
the edge, where spreading the pins halves their density.

R20's sign-off
--------------

``signoff run signoff/kuusamo.toml -j 6 --out build/signoff/r20`` on R20's
final files before its ECO, which was stopped (below); not recorded. It was
stopped in turn after 36 minutes, in drc (126 of its 404 windows done), to
give R21's sign-off the machine; drc, levels, mutants, goals and record had
not reported. What it had reported::

   PASS  lock, size, structure, placement, design, crossings, grid, equiv,
         parasitics, corners, macros, bench, coverage, power, clocks,
         exceptions, constrained, sdc, gatesim, ir, rtl
   OPEN  electrical   slew at SS in both modes: 16 pins over, worst _32768_/A2 0.3461 ns (at most 0.32)
   OPEN  slack        setup/func/SS: -0.096127 ns, u_read_return.rret_data[333] to g_lane[3].u_lane/rret_data[333]; 313 of 27628 endpoints miss
                      hold/func/FF and hold/shift/FF: -0.015702 ns, u_splitter.u_destination_entry.g_chunk[2].part[5] to u_splitter.job_data[140]; 240 of 27607 endpoints miss
   FAIL  lvs          72 shorts among the axi_rdata nets and their buffers
   FAIL  routing      4 of 31 items passed: 571 violations, all at x 1.4 to 9.1 um, y 196 to 207 um

The clocks check passed: the descriptor queue's port skew of R18 (78.7 ps
after the mean at SS) is gone. On the tree's database and again at global
route, the queue's entries stood 7.7 to 10.3 ps after the mean at SS.

The setup miss into lane 3 is a chain of five repeaters (BUFx3 and BUFx6f)
across the spine from the read return's R register; the last drives 56.7
fF, and the lane's pin sees a 0.42 ns slew and 125 ps of wire, against the
lane's input setup of 122 ps.

R20's ECO ran three tries: the first two stopped on pins without access
points (DRT-1231), and the third's detailed routing ran past its second
pass at about a minute a pass with 2,245 violations, since the router's
default is 64 passes. It was stopped; commit 9455fe8 caps the top's ECO
routing at the top's own pass count. Its report before repair read setup
-96.1 ps at SS and hold -22.7 ps at FF.

R21: the west-edge pins over twice the span
-------------------------------------------

Commit 92ff803 lets the west-edge pins take at most 45% of the places on
every other track of M4 and M6, where they took 90%: the 1,470 pins stand
over 180 um around the spine's centre (y = 67.41 to 247.41) instead of 90.
``make top-route`` and then ``make top-final`` in a build folder of its own
(``BUILD_DIR``), whose lane results are R19's, from synthesis on, at commit
92ff803 to detailed routing and 9455fe8 for the final files and the ECO.
Placement and the tree took 13 minutes, global routing 21 and detailed
routing 37 at 14 threads (peak 15.3 GB), beside R20's sign-off.

After the tree::

   Leaves: 609 delay buffers on 519 of 663 leaf buffers
   Port leaves: 15 delay buffers of 20.1 ps on 15 leaf buffers
   [INFO RSZ-0032] Inserted 6237 hold buffers.
   worst slack max -130.43
   worst slack min 9.02

The setup miss after the tree is axi_arready into the read arbiter's
port_address registers: a 115 ps wire from the pin's buffer to the
arbiter's logic, then a fanout to 58 registers. Global routing left no
overflow (M2 37.6%, M4 31.8%, M6 17.1% of their resources); its hook::

   before: 27 slew and 0 capacitance misses, setup WNS -14.7 ps, hold WNS 10.0 ps
   after setup repair: setup WNS -12.8 ps, hold WNS 10.0 ps

On the global route's database 3,487 of its 6,465 hold buffers stand within
20 um of the west edge (R20: 3,999 of 6,758 on its tree's database), over
twice the length of edge. Detailed routing converged: its passes left
28,512, 7,210, 6,170, 668, 118, 61, 1, 1 and 0 violations (R20: 570 after
pass 10), with 1,568,804 um of wire and 759,649 vias.

R21's ECO ran in one try at 8 threads (7,474 nets routed again, its
router's passes capped at 10 by commit 9455fe8)::

   ECO before: corner slow, setup WNS -112.0 ps, TNS -7960.5 ps; hold WNS -15.4 ps
   ECO before: corner fast, setup WNS 82.0 ps, TNS 0.0 ps; hold WNS -18.8 ps
   ECO: 7 cells swapped to SLVT, setup WNS -112.0 ps, hold WNS -18.8 ps
   ECO: 816 cells changed, 4391 cells near them, 0 pins of earlier tries, 7474 nets to route again

Its router left 14,315, 1,327, 846, 152, 56, 34, 19, 13, 12, 12 and 7
violations; the 7 stand at one spot of the spine (x 348 um, y 121 to 123
um, M2 to M4). Its "after" lines read the changed nets on estimates (setup
+60.1 ps, hold -96.1 ps at SS) and do not judge it; the flow's final
report on the extracted layout after the ECO reads setup WNS -75.9 ps, TNS
-2,158 ps, and hold -5.2 ps. That layout was not signed off.

R21's sign-off
--------------

The ECO rewrites the final files, so R21's final files before the ECO were
copied to a folder of their own, and ``signoff run signoff/kuusamo.toml -j
10 --out build/signoff/r21`` ran on them, with ``build`` pointing there,
while the ECO ran (44 minutes). Not recorded. It ended **SIGNOFF FAIL**:
24 passed; failed drc, levels and record; open slack, electrical and
goals. Results::

   PASS  lock, size, placement, structure, crossings, equiv, design, grid,
         bench, coverage, macros, parasitics, corners, rtl, power, gatesim,
         lvs, exceptions, constrained, clocks, sdc, ir, routing
   OPEN  electrical   slew at SS in both modes: 15 pins over, worst place25852/Y 0.3819 ns (at most 0.32);
                      at TT and FF one pin, place25817/A 0.3304 and 0.3273 ns
   OPEN  slack        setup/func/SS: -0.11197 ns, u_read_return.rret_data[150] to g_lane[3].u_lane/rret_data[150]; 292 of 27628 endpoints miss
                      hold/func/FF: -0.018766 ns, u_read_return.edge_data[15] to u_read_return.rret_data[15]; 378 endpoints miss
                      hold/func/TT: -0.015673 ns (17 endpoints); hold/func/SS: -0.015403 ns (3); shift alike

   FAIL  drc          M4.W.3 1,744 markers, M4.S.2 10 (the pending 'tool:' rows), and the
                      pending row of WELL.S.2 matched nothing: no WELL.S.2 marker is left
   FAIL  levels       kuusamo_lane: no run of its own has judged this GDS
   FAIL  record       cell area, synthesized cells, timed endpoints, wire, setup and power
                      differ from runs/signoff.csv (R14's)
   OPEN  goals        mismatched throughput, as before

Routing and lvs, which failed on R18 and R20 beside the AXI pins, pass:
spreading the pins removed the hotspot. The drc ran on 404 of the die's
2,016 windows, as sign-off draws them.

What followed, in the same folder:

- The WELL.S.2 row is gone from signoff/pending: the rows' new end (commit
  60e742e) left no marker in the windows drawn.
- levels looked for the lane's sign-off under the folder that ``build``
  pointed at, while it lay in the lane's build folder. With a link to it
  there, ``--only levels`` passed (1 of 1).
- ``make check-nested-markers`` on this run's drc found all 1,754 markers
  of M4.W.3 and M4.S.2 inside the lanes' SRAMs (PASS): the 'tool:' rows,
  tried again with signoff 1.6d, stand.
- record: cell area 8,443.5 um2 against 8,020.4, synthesized cells 36,651
  against 32,858, timed endpoints 56,704 against 54,388, wire 1.5688e6 um
  against 1.5323e6 and setup -112.0 ps against -57.3 ps follow the RTL and
  layout changes since R14. Power, 41.3 mW against 237.6 mW (R14) and 239.4
  mW (R18's first part), does not: no change of the design explains a fall
  of that size, and its cause was not found. The figures were not recorded,
  and signoff/pending lists the record check with that reason.
- ``make own-checks``' top scan shift passed too: 29 of 29 chains, 79,901
  flops.

Own checks on R19's lane and R21's top before its ECO, with ``build``
pointing at R21's copied final files (``make -j 4 -k`` of every own check
but the nested markers, run once the sign-off's drc had ended)::

   four_state_reset     lane 0 of 12, top 0 of 9 control outputs unknown   PASS
   slvt_share           lane 11.40%, top 4.76% (2,553 of 53,636 cells)      PASS
   hold_buffers         lane 3.67%, top 5.60% (6,465 buffers)                PASS
   ring_hops            0 of 786 hop bits with logic                         PASS
   read_latency         4 cycles                                             PASS
   scan_shift           lane 4 of 4 chains, top 29 of 29 (79,901 flops)      PASS
   nested_markers       1,754 markers, all inside the lanes' SRAMs           PASS
   flat_timing          SS func: setup -173.0 ps, hold -22.2 ps, insertion 679.9 ps, skew 157.2 ps
                        FF func: setup +103.7 ps, hold -18.8 ps, insertion 420.9 ps, skew 99.8 ps
                        shift: hold -15.4 ps at SS, -18.8 ps at FF                FAIL
   tap_spread           41.1 ps at SS, 33.8 ps at FF (limit 25)              FAIL

R21's sign-off after its ECO
----------------------------

``signoff run signoff/kuusamo.toml -j 10 --out build/signoff/r21eco`` on
R21's final files after its ECO (``build`` pointing at R21's own build
folder, with the lane's sign-off linked in), 45 minutes, not recorded. It
ended **SIGNOFF FAIL**: 23 passed (levels among them); failed routing, drc
and lvs; open slack, electrical, goals and record::

   FAIL  routing      7 violations, all at x 348.2 to 348.7 um, y 120.7 to 123.0 um (M2 to M4)
   FAIL  lvs          2 shorts there: VDD to net24633, _17686_ to u_write_bus.wreq_addr[48]
   FAIL  drc          M4.AUX.3: 2 markers there; M4.W.3 1,744 and M4.S.2 10 (the 'tool:' rows)
   OPEN  slack        setup/func/SS: -0.075883 ns, g_lane[3].u_lane/scan_out[1] to scan_retime_out[13]; 65 endpoints miss
                      hold/func/FF: -0.002475 ns, u_read_return.edge_data[502] to u_read_return.rret_data[502]; 3 endpoints
   OPEN  electrical   slew at SS: 14 pins over, worst _33523_/A2 0.494 ns; at TT and FF place25817/A 0.3247 and 0.3219 ns
   OPEN  record       cell area 8,488.8 um2, synthesized cells, timed endpoints, wire and setup moved since R14;
                      power 240.18 mW, within its bound

The ECO took setup from -112.0 to -75.9 ps and hold from -18.8 to -2.5 ps,
and its rerouting left the one spot that fails routing, lvs and drc. Its
power, 240.18 mW, agrees with R14's 237.6 and R18's 239.4; the 41.3 mW of
the run before the ECO came from a folder that held copies of the final
files only, and its cause was not found then. (runs, Seventh pass: that
folder held no sign-off of the lane, so the power check counted each lane
at 0 mW.)
