Fifth pass: a routed top from the routed lane's views
=====================================================

The Fourth pass left the top unrouted on this machine (R15 stalled in
detailed routing at 309 violations beside the AXI pins). This pass kept the
lane of R16 and built the top again, on the routed lane's views.

R18: the top on the routed lane's views, routing capped
-------------------------------------------------------

``make top-placed`` and ``make top-cts`` at commit 02dea2c, then the top's
global and detailed routing and final files (``6_final.gds``) with the
change of the next commit in flow/top.mk: detailed routing stops after its
pass 10 and keeps what still violates, and that stage alone runs at 14
threads. The ECO stage (``6_eco.odb``) was not run.

The lane's views: its routed views and those after its tree give it 263.6
and 264.2 ps of clock insertion at SS (178.1 and 182.1 at FF), so R15's
findings on the views after the tree hold here.

After the tree (hook of the tree stage)::

   Leaves: 630 delay buffers on 466 of 656 leaf buffers
   Port leaves: 16 delay buffers of 20.0 ps on 16 leaf buffers
   [INFO RSZ-0032] Inserted 7231 hold buffers.
   worst slack max -69.04
   worst slack min 8.66

Global routing took 47 minutes with the flow's repair and left no
overflow. The hook at global route::

   before: 53 slew and 0 capacitance misses, setup WNS -17.3 ps, hold WNS 0.4 ps
   after design repair: 0 slew and 0 capacitance misses, setup WNS -17.3 ps, hold WNS 0.4 ps
   after hold repair (16 buffers): setup WNS -50.8 ps, hold WNS 7.4 ps
   after setup repair: setup WNS -3.8 ps, hold WNS -9.9 ps

On the global route's database 4,578 of the 7,366 hold buffers stand
within 20 um of the west edge (R15: 4,465 of 7,312).

Detailed routing, at 14 threads, left 30,460, 8,381, 8,040, 2,346, 1,652,
1,416, 1,274, 1,123, 983, 658 and 568 violations in passes 0 to 10 (about
1 h 25 min), more than R15's at each pass from the fourth on; it stopped
there by the cap. The first pass took about 25 minutes, against 23 at 8
threads in R15: more threads did not shorten it.

Sign-off was run in two parts on the final files, since a whole run would
not have ended within the session: every check but drc and lvs
(``--only``, 9 jobs, folder build/signoff/r18_main) and drc with lvs (5
jobs, folder build/signoff/r18_decks). Neither is a sign-off run, and
runs/signoff.csv is unchanged. Of the first part, these results had been
written when this record was made::

   PASS  lock, size, structure, placement, crossings, design, equiv, grid,
         bench, parasitics, corners, coverage
   OPEN  electrical   11 of 13 items passed
         slew/func/SS and slew/shift/SS: 4 pins over; worst place29151/Y 0.3598 ns (at most 0.32)
   OPEN  slack        37 of 42 items passed
         setup/func/SS: -0.079499 ns, u_read_return.rret_data[103] to g_lane[3].u_lane/rret_data[103]; 310 of 27628 endpoints miss
         hold/func/TT: -0.000328 ns, axi_rdata[235] to u_read_return.edge_data[235]; 1 endpoint
         hold/func/FF: -0.015367 ns, u_read_arbiter.queue[34] to u_read_arbiter.spare_lane[0]; 111 of 27607 endpoints miss
         (shift alike)

Against R14: setup -79.5 ps (R14 -57.3 ps) on a new path, the read return
into lane 3, where the wready path is gone; hold -15.4 ps at FF (R14 -9.6
ps); 4 slew misses at SS (R14 33). The routing and drc results of this
layout, with its 568 router violations, were not read before the session
ended.

What follows
------------

The hook's last setup repair undoes its hold repair (-9.9 ps); the ECO
stage, which repairs both on the extracted layout, was not run. The input
hold of the AXI pins is still the limit on routing: the same number of
hold buffers at the west edge as R15, and more violations there. The
proposal of the Fourth pass stands: clock the registers that capture data
inputs ahead of the mean, so that those inputs need fewer buffers. An
analysis script for the input hold before repair stopped twice in the
timer (an assertion in OpenSTA, then a crash) on a database of this
configuration without hold repair, and gave no figures.

Later results of the same two runs: the first ended SIGNOFF FAIL (22
passed; failed routing, 4 of 32 items, the router's violations at x 3 to
8 um, y 196 to 203 um by the AXI pins; failed clocks, port_skew at SS, TT
and FF: u_desc_queue entries 78.7 ps after the mean at SS against 44.4 ps,
256 of 2,082 port registers over; open slack, electrical and goals). The
second's lvs found 68 shorts among axi_rdata nets at the same place; its
drc had not ended when this was written.
