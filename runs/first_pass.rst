First pass to layout
====================

These runs take the six-lane design from placement towards GDS at both
levels, with the scan chains stitched, the clock trees built and the lane's
views written after its tree. They were run stage by stage with the
targets of flow/lane.mk and flow/top.mk, at 8 to 10 threads for the lane
and 4 for the top.

R7: lane, scan to routing
-------------------------

The lane was synthesized again from commit f198462 (the ring's credit
assertions changed its RTL files, not its logic) and placed as in R3. The
scan hook stitched four chains by location after the first global
placement, 2,856 to 2,857 flops each, with no flop on the falling edge and
none skipped. It traces every chain back from its ``scan_out`` before it
ends, and stops on a wrong triplet in ``SCAN_CHAINS`` or a missing port.
The tree grows from the centre pin with BUFx12f buffers, and the three
SRAM clock pins are taken off the net before the tree and hung afterwards
on a copy of the nearest ungated register leaf buffer::

   Placed (3_6)       corner slow: setup WNS  -1.0 ps, hold met
   Clock tree (4_cts) corner slow: setup WNS  +0.3 ps, TNS 0.0 ps; hold WNS 21.9 ps
                      corner fast: setup WNS +80.1 ps, TNS 0.0 ps; hold WNS  9.8 ps
   Global route       corner slow: setup WNS  +1.9 ps; hold WNS 21.2 ps
                      corner fast: setup WNS +73.2 ps; hold WNS  9.7 ps
   Global route overflow 0 on M2 to M5 (M2 54%, M3 51%, M4 45%, M5 11% used)

At SS the registers' clocks arrive between 216.8 and 279.1 ps (views
written without the port's driving cell), so the lane's insertion is
inside its 300 ps share and its spread, 62.2 ps, is 2 ps over the 60 ps
that the plan leaves it. The SRAMs' clocks arrive at 274.0 to 292.7 ps.
Hold repair left 4,512 buffers at global route, 333 um2 or 3.8% of the
cell area. Utilization after placement repair is 54.2%, and the floorplan
check passes 19 of 19 items, the four chains among them.

Detailed routing is slow on this lane. Its first pass, at 8 threads, took
48 minutes and left 27,470 violations, most of them on M2 (7,218 end-of-line
keep-out, 4,405 recheck and 2,912 shorts), while global routing had put
11% of its demand on M5. That run was stopped at its second pass, and a
second one at 10 threads, from the same global route, is the one that
this record follows.

R8: top, clock tree and global route
------------------------------------

The top was placed from commit b9bac11 (run R6), with the lane's views
after its tree, and its tree was built by flow/scripts/top_clock_tree.tcl.
The trunk runs unbuffered from the north pin to the root buffer in the
middle of the spine, and BUFx24 row, side and column buffers lead to one
tap a lane, with the middle column taken out and back so that every branch
has the same wire. The lanes' spine registers, the root's registers and
the clock gates hang on branches of their own below the tree builder::

   taps 371.8 to 385.0 ps at SS (spread 13.2 ps), 215.7 to 223.5 ps at FF
   10,783 registers 109.4 to 979.7 ps at SS, mean 641.6 ps
   repair_timing: 7,905 hold buffers, RSZ-0064 on scan_retime_in[8]

The taps meet the 25 ps spread, but the tree is not yet what the plan
sets. The trunk alone takes about 118 ps, because the port's BUFx2 drives
136 um of wire into the root, and the taps arrive near 380 ps against the
200 ps budget. The top's own registers spread over several hundred
picoseconds, well beyond the 100 ps of flat skew and the 595 ps of
insertion. After the tree, with placement parasitics::

   worst slack max -352.3 ps (TNS -31,991 ps), worst slack min -299.3 ps
   clone_1_u_read_arbiter.u_port_gate.u_icg/ENA       -352.3 ps (SS), -157.5 ps (FF)
   u_read_return.edge_data[295]/D                     -171.5 ps
   scan_retime_in[8]/SI (hold)                        -299.3 ps
   axi_araddr[23] (output, hold)                        -6.3 ps

Two causes stand out. A clock gate whose enable comes from a port
(``axi_arready`` into the AR port register's gate, and ``axi_wready`` into
the write data gate) loses the insertion of its own subtree, since the gate
is clocked ahead of the registers behind it, and the port budgets count from
the registers' mean arrival. These gates should become load enables on the
registers. The west strip's registers, the R register and the scan retiming
registers among them, take their clock from the root through the tree
builder's subtree of 3,770 sinks, late and spread, where the plan gives
them a branch balanced to the lanes.

Global routing of the top ran with congestion allowed and no repair, so
that its overflow could be read::

   M2  67.70%  overflow  48,925
   M4  75.56%  overflow  61,710
   M6  53.92%  overflow 268,255
   M7  13.26%  overflow  13,988
   Total       overflow 410,852

The congestion report's regions sum to 77,076 of overflow in both
directions, and 61,436 of it lies west of x = 200 um and nearly all of it
between y = 80 and 180 um, that is in the spine and the lane rows' first
40 um on either side, where the top's horizontal routes can use only M6
over the lanes. The nets named most often are repair buffers on the long
buses, then ``axi_rdata``, the write bus's ``wreq_data`` and merged beats,
``rret_data``, ``job_data`` and ``ring_data``. The west strip and the west
end of the spine carry both the 1,700 west-edge ports and the trunks of
the read-return and write buses, and M7, which runs north to south, stays
at 13%. The spine's height, the west strip's width and the spread of the
west-edge pins are therefore the next floorplan decisions; no flow setting
recovers this much overflow. Detailed routing of the top was not run, and
its final database and GDS from this run hold global routes only, with the
lane cell empty.

R9: lane on the wider outline, to detailed routing
---------------------------------------------------

The checkout was laid on a new machine, so the lane was built again from
synthesis, at commit c864598 with its global routing settings, on the outline
of 3,264 sites by 434 rows (176.256 x 117.18 um) that the wider spine and
west strip call for. The flow ran with ``make lane-placed``, ``make
lane-cts-views`` and ``make lane-grt`` at 8 threads and ``make lane-route``
at 11 threads with DETAILED_ROUTE_END_ITERATION = 6::

   Placed (3_6)        setup WNS +0.1 ps at SS, hold met; 11,172 um2, 54.2%
   Clock tree (4_cts)  corner slow: setup WNS +2.8 ps, hold WNS 19.4 ps
                       corner fast: setup WNS 73.7 ps, hold WNS 9.8 ps
                       11,427 registers 231.0 to 288.3 ps at SS, spread 57.3 ps
   Global route        corner slow: setup WNS -3.9 ps, hold WNS 13.9 ps
                       corner fast: setup WNS 75.0 ps, hold WNS 10.0 ps
                       11,427 registers 243.2 to 313.7 ps at SS, spread 70.5 ps

Global routing now keeps M2 at an adjustment of 0.45 and M3 at 0.30, and
lets M5 go to 0.10, where run R7 had 0.25 on every layer. Its demand moved
up the stack, with no overflow::

   Layer   Resource   Demand   Usage     R7 usage
   M2      291,891    174,780  59.88%    54%  (of a 0.25 derate)
   M3      552,823    287,445  52.00%    51%
   M4      464,275    264,450  56.96%    45%
   M5      498,276     93,656  18.80%    11%

Detailed routing converged where R7's had not. Its passes left 23,037,
3,747, 2,843, 110, 2 and 0 violations, in 59 minutes at 11 threads (25.8 GB
at the peak), and check_antennas found no net over the limit. The cap of six
passes did not bind.

The clock spread at global route, 70.5 ps, is 10 ps over the 60 ps that the
plan leaves the lane; the lane's views carry it to the top.

R10: top on the wider outline, clock tree and global route
----------------------------------------------------------

The top was synthesized again and placed on the new die (576.72 x 288.63
um, a 54 um spine and a 32.4 um west strip) with the views of run R9's lane
after its tree, at 4 threads, by the ORFS steps of flow/top.mk run by hand
so that the top could start before the lane was routed; ``make top-final``
takes the routed lane's views instead, and its final stage here did too. Placement repair ended at +0.3 ps of setup
and +0.05 ps of hold at SS, and the top's own cells take 6,950 um2 of the
spine and the strip.

The H-tree now gives the west strip a branch of its own, and the repair
after the tree delays early leaves. A first tree with only the west branch
(from commit c864598) left the AXI port registers 110 ps ahead of the mean
arrival, from which their input budgets count::

   axi_wready -> u_write_bus.axi_wdata[35]/D      -83.6 ps (SS)
   capture clock 569 ps, input delay counted from 689 ps

Delaying every leaf that arrives ahead of its branch's target took that to
-69.4 ps on ``u_write_bus.port_address[14]``, and letting the leaves of
registers that miss setup from a port go up to 120 ps late met setup. The
tree that the global route below starts from (commit d92ff85)::

   taps 412.8 to 419.7 ps at SS (spread 7.0 ps), 241.0 to 246.0 ps at FF
   10,783 registers of both clocks 109.9 to 809.9 ps at SS, mean 698.3 ps
   Leaves: 243 delay buffers on 241 of 596 leaf buffers
   Port leaves: 252 delay buffers of 21.1 ps on 52 leaf buffers
   repair_timing -setup: final WNS +0.101 ps
   repair_timing -hold: final WNS -57.598 ps, TNS -6,770.9 ps (RSZ-0064)

The skewed port leaves cost hold on the scan inputs that reach them from
unskewed neighbours, such as ``u_reset.g_lane_leaf[0].leaf_n`` into
``u_write_bus.port_address[24]/SI``, which repair could not mend. The taps
meet the 25 ps spread, but they arrive near 415 ps against the 200 ps that
the plan gives the top's tree, and the registers' clocks spread over about
700 ps, well beyond the 100 ps of skew.

Global routing with the M6 and M7 adjustments at 0.25, as in run R8, still
overflowed after ten rounds of rip-up, by 2,318 in the congestion report's
regions, all of it horizontal, and nearly all at x = 50 to 150 um and y = 90
to 180 um, which is the spine at lane column 0 and the rows beside it, where
the read-return bus turns back from the mid-spine register to lanes 0 and 5
and the write stage of column 0 merges its two lanes. At thirty rounds each
round took over four minutes, and that run was stopped at the eighteenth.

With M6 and M7 at an adjustment of 0.10 (commit 43872e7) and ten rounds,
global routing of the same tree ended with 2,581 of overflow, against
410,852 in run R8::

   Layer   Resource     Demand    Usage    Overflow
   M2      1,112,938    573,005   51.49%     514
   M3      1,465,118    491,320   33.53%       2
   M4      1,117,686    581,293   52.01%   1,093
   M5      1,077,048    226,428   21.02%      15
   M6      2,145,630    575,858   26.84%     953
   M7      4,032,723    113,169    2.81%       4
   Total   10,951,143  2,561,073  23.39%   2,581

Sign-off of the routed lane (``signoff run signoff/kuusamo_lane.toml
--record`` on this layout, at commit c292082) ended in SIGNOFF OPEN: 24
checks passed, antenna had nothing to judge (the kit has no antenna rules),
and these stayed open::

   slack       setup/func/SS -78.2 ps, head_entry[8] to the tile buffer's wd_in[86];
               74 of 23,241 endpoints miss, by 2.617 ns in all; hold +4.0 ps at FF
   electrical  slew/func/SS: 146 pins over 0.32 ns, worst 0.396 ns
   ir          VDD 0.638% and VSS 0.551% against 0.5%, at the SRAM clock
               buffers by the lane's far edge

An earlier run, before the [[allow]] entry for the lane's unread
``test_mode`` input, also failed structure on it.

The setup misses are the tile buffer's write data behind its hold buffers,
whose routed wires to the SRAM pins are longer than placement estimated.
An ECO stage on the routed lane (flow/scripts/lane_eco.tcl, ``make
lane-eco``) repairs on the extracted parasitics, legalizes only new and
resized cells and routes their nets again. Two tries did not finish::

   nets of the 198 changed cells (421)   -78.2 -> -13.6 ps before routing;
                                         detailed routing 3,204, 500, then
                                         DRT-1231 on an untouched flop's D pin
   also nets of cells within 0.3 um      16,610 violations after the first
   (4,167)                               pass, stopped for time

The lane's views and GDS for the top are therefore those of the routed lane
without the ECO, and the stage stays out of the chain to the views until
its routing converges.

Detailed routing of the top (commit 22721ad's settings, with
DETAILED_ROUTE_END_ITERATION = 1 for the first pass, at 8 threads) ran its
first two passes in 45 minutes, at 14.2 GB, and left 18,428 violations
(56,469 after the first pass). Global routing now leaves the overflow in
place (``-allow_congestion``, also in the flow's incremental routes) and
runs no repair, so these figures are a dirty first layout, not a closure
attempt.

A first sign-off of the routed top (``signoff run signoff/kuusamo.toml
--only`` every check but bench, mutants, gatesim and drc, at commit
c292082's configuration with the crossing entries) passed lock, size,
structure, crossings, placement, macros, grid, antenna (nothing to judge),
power, corners, parasitics, sdc, constrained, exceptions, equiv, rtl and
coverage, and left these open::

   routing     3,181 shorts and about 18,000 rule violations of the first
               detailed routing
   lvs         918 shorts in the GDS
   ir          VDD 21.6% at place20041 (93.5, 171.45), VSS 3.2% at lane 3
   slack       setup -353.1 ps at SS, u_read_return.rret_data[297] to
               g_lane[3].u_lane/rret_data[297], 2,852 endpoints;
               hold -220.6 ps at FF, east_beat[490] to g_slot[2].stored[490]
   clocks      port skew 175 ps against 44 ps; clock slew 176 ps at TT
   electrical  1,135 pins over the slew limit at SS, worst 0.847 ns
   levels      the lane's sign-off is open

The VDD drop and the shorts to the lanes' obstruction share one cause: the
spine's top row of cells has its VDD rail at y = 171.45, on the north lanes'
lower edge, so the rail meets the lane's obstruction and loses its vias.
The spine's rows should end one row short of the north lanes. The VSS drop
at lane 3 follows the stacks of four rows of cuts from the lanes' M5 straps
to the mesh, which the top's M6 routing asked for. The whole run with
``--record`` on the same layout (at commit ca2738f's configuration, 90
minutes at 6 jobs, most of it drc) ended in SIGNOFF OPEN: 20 checks passed,
bench, mutants, gatesim, rtl, design and macros among them, and routing, ir,
drc (21 of 24 rule items fail), lvs, slack, clocks, electrical, levels and
the mismatched goal stayed open, each under its row in signoff/pending.

The project's own checks on the final layouts of R9 and R10::

   read_latency     PASS 4 cycles to the farthest tile buffer (limit 5)
   ring_hops        PASS 0 of 786 hop bits with logic
   slvt_share       PASS lane 11.80%, top 5.95% (limit 35%)
   hold_buffers     lane PASS 3.31%, top FAIL 10.55% (limit under 10%)
   tap_spread       FAIL 49.5 ps at SS, 42.4 ps at FF (limit 25 ps)
   flat_timing      FAIL at SS func: boundary setup -415.3 ps, hold -243.5 ps,
                    insertion 973.6 ps, skew 432.0 ps
   scan_shift       PASS lane 4 of 4 chains, top 29 of 29 chains (79,322 flops)
   four_state_reset PASS 0 of 12 lane and 0 of 9 top control outputs unknown
