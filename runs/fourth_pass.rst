Fourth pass: a new machine, the W port stage and the top's input hold
=====================================================================

The Third pass left the top open on setup at the AXI
write-ready path (R14, -57.3 ps), 33 slew misses and three drc rules. Commit
fdae465 gave the write bus a W port stage of two entries, so that wready
steers three flops; commit 60e742e ended the west strip's rows a site short
of the south lanes (70 WELL.S.2 markers in R14) and added a repair hook at
global route. This pass started on a new machine with an empty build
folder: every result of the earlier passes, R14's routed top and R11's
routed lane among them, was gone, and each level was built again from the
committed files.

R16: the lane again, from a clean checkout
------------------------------------------

``make lane-abstract`` from an empty build folder, at commit aaf7af2 for
synthesis to global routing (4 threads) and at commit 0e7109f for detailed
routing (12 threads, see below). Synthesis took 4 minutes and placement and
the tree 30 more.

The first try routed at 4 threads: the router's first pass took 69 minutes
and its second had done 30% after 27 more, at 19 to 25 GB. It was stopped
there, and the routing stage alone now runs at 12 threads (commit 0e7109f).
The router's eight passes left 23,643, 4,292, 3,288, 142, 27, 3, 3 and 0
violations, the same counts as R11's at 8 threads, with placement and the
tree at 4 threads here and at 8 in R11; they took 2 h 26 min at 12 threads,
sharing the machine with R15's routing (26.7 GB at the peak, 703,142 vias).
Its total wire length, 488,374 um, is R11's, and the ECO stage found and
did what R11's had::

   ECO before: corner slow, setup WNS -9.5 ps, TNS -9.5 ps; hold WNS 28.4 ps
   ECO before: corner fast, setup WNS 85.6 ps, TNS 0.0 ps; hold WNS 5.1 ps
   ECO: _68284_ from OA211x2_ASAP7_75t_R to OA211x2_ASAP7_75t_SL
   ECO after: corner slow, setup WNS 10.5 ps, TNS 0.0 ps; hold WNS 28.4 ps
   ECO after: corner fast, setup WNS 85.6 ps, TNS 0.0 ps; hold WNS 5.1 ps

The views, one corner a session, gave R11E's figures (slow: setup +10.5
ps, hold +30.0 ps; fast: setup +85.7 ps, hold +5.1 ps; typical: setup
+64.5 ps, hold +14.9 ps), and the abstract equals the one written from
R16's tree, so the tops R15 and R17 stand on the same LEF.

The lane's recorded sign-off on R16 (``signoff run signoff/kuusamo_lane.toml
--record``, 30 minutes at 10 jobs, started at commit c9c9320, whose lane
files are 0e7109f's) ended in **SIGNOFF PASS**: 27 checks passed, none open,
with setup +10.5 ps at SS and hold +6.1 ps at FF; its 14 figures in
runs/signoff.csv equal R11E's to the last digit. Its drc ran on 44 of the
lane's 216 windows, as sign-off draws them.

R15: the top on the lane's views after its tree
-----------------------------------------------

To judge the top's flow while the lane was routing, the top was built in a
scratch folder by the ORFS steps of flow/top.mk at 8 threads, at commit
aaf7af2's configuration (the hook at global route without its last setup
repair), on views that flow/scripts/lane_abstract.tcl wrote from R16's tree
(4_cts.odb), one corner a session.

Placement repair inserted 63 hold buffers. The tree (flow/scripts/
top_clock_tree.tcl and top_cts_repair.tcl)::

   H-tree: 4 buffers from the root to the west strip, 2,205 registers on
   port paths; leaves: 829 delay buffers on 527 of 656 leaf buffers; port
   leaves: 13 delay buffers of 19.7 ps
   setup repair: 161 endpoints, WNS -84.0 ps left (RSZ-0062)
   hold repair: 2,931 endpoints, 7,135 hold buffers (BUFx2), hold WNS +8.2 ps
   taps at SS 459.9 to 463.6 ps (spread 3.7 ps); register mean 726.1 ps

The hold buffers, grouped by the pin that each chain of them ends on
(a scratch script on 4_cts.odb)::

   ahead of an input buffer (the AXI and descriptor pins)   2,589
   the read return's edge registers, D                      1,436
   the write bus's skid slots, scan input                     542
   the descriptor queue's entries, D                          337
   the read return's R register, D                            208
   the splitter's job data, D                                 157

The registers behind the input pins come after the registers' mean arrival
at FF (edge registers 426.5 ps, R register 436.1, descriptor queue 452.4,
job data 451.1, against a mean of 413.8 ps), and the input budgets' minimum
is 0 from that mean, so each bit needs tens of picoseconds of delay, which
BUFx2 gives 13 ps at a time.

Global routing took 943 s (with the router's extra iterations) and left no
overflow; M2 36.95%, M4 32.20% and M6 17.87% of their resources. Setup
before the flow's repair was -73.1 ps (axi_rdata into the edge registers);
the flow's repair took it to +0.02 ps, and the hook then reported::

   before: 53 slew and 0 capacitance misses, setup WNS -5.1 ps, hold WNS -0.2 ps
   after design repair: 0 slew and 0 capacitance misses, setup WNS -5.1 ps
   after hold repair (14 buffers): setup WNS -17.7 ps, hold WNS +6.9 ps

The W register's wready path no longer appears among the worst. Commit
df74043 makes the hook end with a setup repair.

Detailed routing did not converge: its passes left 29,865, 8,121, 7,353,
1,378, 660, 527, 481, 455, 374, 332, 309 and 309 violations (12 passes, 2 h
at 8 threads, 11.8 GB), and it was stopped there. Of the 309 in the eleventh
pass's report, 258 lie in x 0 to 50 um, y 200 to 250 um and 48 in y 150 to
200 um, at the west edge beside the AXI pins, mostly M4 and M3 (141 end-of-
line keep-out, 69 shorts). On the global route's database, 4,465 of the
7,312 hold buffers stand within 20 um of the west edge. R14 had 748 hold
buffers after its tree and routed with no violation.

R17: one delay cell on each input that misses hold
--------------------------------------------------

At commit c9c9320, from R15's placement, on the same views: after the
tree's setup repair, each data input whose hold slack was negative got one
HB4xp67 (34 ps at FF, 67 ps at SS) between its pin and its input buffer,
ahead of the hold repair::

   inputs: 670 delay cells
   hold repair: 2,873 endpoints, 4,649 hold buffers, hold WNS +8.2 ps
   setup WNS -133.8 ps (R15: -84.0 ps)
   hold buffers and delay cells within 20 um of the west edge: 2,801 of
   5,382 (R15: 4,465 of 7,312)

Grouped as in R15, 801 BUFx2 still stand ahead of the delay cells and 713
ahead of input buffers without one, and 357 at the edge registers: one
delay cell covers about half of what each of those bits needs. Global
routing took 432 s and the pin access 668 s. Before the flow's repair,
setup was -199.0 ps on 518 endpoints (axi_rdata into the edge registers);
its repair reached +0.14 ps, removing 363 buffers, and added 226 hold
buffers. Global routing left 432 overflow (M4 195, M6 205, M2 29), where
R15's left none. The hook, now ending with a setup repair (commit
df74043)::

   before: 58 slew and 0 capacitance misses, setup WNS -11.3 ps, hold WNS -20.5 ps
   after design repair: 0 slew misses, setup WNS -11.3 ps, hold WNS -20.5 ps
   after hold repair (142 buffers): setup WNS -22.5 ps, hold WNS -3.6 ps
   after setup repair: setup WNS +0.1 ps, hold WNS -8.3 ps

At global route 2,968 of its 5,697 hold cells stood within 20 um of the west
edge. Its detailed routing was not started, and commit 9e8fa45 takes the
delay cells out again.

The delay cells halve the buffers at the west edge but cost the same input
paths their setup, since those paths need their delay at FF and pay about
twice as much at SS. The registers that capture the data inputs come 13 to
38 ps after the registers' mean at FF, the point from which the input
budgets count. The next pass should clock those capture registers (and
not the ones that drive outputs) ahead of the mean, where the tree now
delays their leaves up to their branch's target: that shortens the hold
each input needs without adding delay to its path.
