Third pass: the spine's capacity, the clock balance and the lane's last endpoint
================================================================================

The second pass (second_pass.rst) left the top's spine overflowing beside
lane column 0, the taps spread by 97 ps once routed, and the lane open on
one setup endpoint. This pass widens the spine, routes the clock's upper
levels on M6 and M7, balances the west strip's branch, and closes the lane
by a threshold swap.

R13: the top on a 79.92 um spine
--------------------------------

R12's global route overflowed where the most nets cross the spine. On its
placement, counted from the pins of each net::

   cut at x (um)          40     80    120    160    200    300    400    500
   nets across the cut  1,905  2,364  2,697  2,122  1,813  2,214  1,672  1,127

At x = 120 um, inside lane column 0, the spine's 54 um gave about 2,500
horizontal tracks on M2, M4 and M6 after the router's reserve. That column's
write stage merges its north and south lane, whose write pins lie at
opposite ends of the column (the south lane is turned), and the write bus
from the other columns and the read return pass through it. Changes against
R12, at commit d077b7b:

- The spine is 296 rows (79.92 um), about 48% more horizontal tracks. The
  lanes keep their size, so the west strip grows to 1,568 sites (84.672 um)
  to keep the die 2:1, and the die is 628.99 x 314.55 um.
- Global routing holds the clock's non-leaf nets (the H-tree and the tree
  builder's upper levels) to M6 and M7.
- Repair runs again after global routing.

The top was built from synthesis on the routed views of R11's lane, by the
ORFS steps of flow/top.mk at 8 threads. Placement repair ended at -0.5 ps
with 95 hold buffers. The tree: setup -72.6 ps, hold +2.8 ps. Global
routing took 109 s (R12: 20 min) and left no overflow::

   Layer   Resource     Demand    Usage    Overflow
   M2      1,978,556    792,682   40.06%   0
   M4      1,959,878    631,447   32.22%   0
   M6      2,912,139    450,869   15.48%   0
   Total  15,903,306  2,693,847   16.94%   0

Repair at global route ended at -62.8 ps of setup (TNS -30.0 ns), hold met.
The misses, grouped by start and end::

   axi_wready to the write bus's W register    574 endpoints   -62.8 ps
   the splitter's job data to the lanes         62 endpoints   -49.4 ps
   axi_rdata to the R register                  58 endpoints   -47.4 ps
   the mid-spine return register to the lanes  105 endpoints   -47.1 ps

The arrivals at the registers of each branch, at global route, showed why
the port paths lost: the west strip's gated registers (5,402 of 10,783)
came 75 to 80 ps after the root's and the strip's other registers::

   branch              registers   SS mean    FF mean
   htree_west_gates        5,402   746.9 ps   386.9 ps
   htree_root_branch       3,228   672.3 ps   344.8 ps
   htree_west_branch       1,240   667.1 ps   351.4 ps
   htree_root_gates          703   656.0 ps   340.4 ps
   all registers                   708.7 ps   366.8 ps

Port budgets count from the mean, so the R register at 581 ps (early
derate) lost 128 ps of its input budget. The balance after the tree only
adds delay, and cannot bring the strip's gated branch forward: the run from
the root to the strip had eight BUFx24 at 40 um steps, 265 ps at SS.

Detailed routing converged towards zero (25,586, 5,864, 5,100, 785, 487,
411, 392, 384, 384, 384, 314, 265, 210, 209, 199, 198 and 171 violations in
17 passes, 50 minutes at 8 threads, 11.7 GB), and was stopped there for R14.

R14: the west strip's branch balanced
-------------------------------------

Changes against R13, at commit ea63e18, from R13's placement:

- The run to the west strip is repeated every 80 um (four BUFx24).
- The tree builder and the balance estimate the top's clock wires on M6.
- Global routing is resistance-aware, for the job bus and the read return,
  which cross up to 450 um of spine in one cycle and took 630 ps of
  repeaters and wire to lane 3 in R13.

After the tree: setup -80.4 ps, hold -5.5 ps (RSZ-0064), taps 457.6 to
462.0 ps at SS. Global routing, resistance-aware, took 504 s and left no
overflow. Repair at global route ended at **-11.3 ps** of setup (TNS -0.22
ns) with hold met, and the branches now lie within 14 ps of each other::

   branch              registers   SS mean    FF mean
   htree_west_gates        5,402   667.2 ps   343.4 ps
   htree_root_branch       3,228   670.3 ps   342.4 ps
   htree_west_branch       1,240   681.3 ps   357.6 ps
   htree_root_gates          703   675.1 ps   348.8 ps
   all registers                   670.3 ps   345.1 ps
   lane taps                       367.2 to 372.4 ps (spread 5.2 ps)

The lane ECO on R11
-------------------

The second routing try of the old ECO, in a session of its own with the
first try's pin taken up front, passed that point but stopped again with
DRT-1231, on three other scan-enable pins that the ECO had not touched
(u_ring_receive.g_entry[5].data[59], u_metadata.meta_address[24] and
u_recompress.g_block[8].low[6]), after 45 minutes at 23.6 GB.

The ECO now swaps threshold voltages first (commit d2f56be). One swap closed
the lane, and no wire changed::

   ECO before: corner slow, setup WNS -9.5 ps, TNS -9.5 ps; hold WNS 28.4 ps
   ECO before: corner fast, setup WNS 85.6 ps, TNS 0.0 ps; hold WNS 5.1 ps
   ECO: _68284_ from OA211x2_ASAP7_75t_R to OA211x2_ASAP7_75t_SL
   ECO after: corner slow, setup WNS 10.5 ps, TNS 0.0 ps; hold WNS 28.4 ps
   ECO after: corner fast, setup WNS 85.6 ps, TNS 0.0 ps; hold WNS 5.1 ps

The views were written again from the new final layout, one corner a
session (slow: setup +10.5 ps, hold +30.0 ps; fast: setup +85.7 ps, hold
+5.1 ps; typical: setup +64.5 ps, hold +14.9 ps).

The lane's recorded sign-off (``signoff run signoff/kuusamo_lane.toml
--record``, 47 minutes at 3 jobs, at commit e8ea216's configuration) ended
in **SIGNOFF PASS**: 27 checks passed, none open. Setup is +10.5 ps at SS
(u_unpack.second to the tile buffer's wd_in[110]) and hold +6.1 ps at FF;
drc, lvs, ir, clocks, electrical, bench, mutants and gatesim all pass. An
earlier run of the same layout had failed only on slack's pending row,
under which nothing failed any more, and the row went.

R14 routed
----------

Detailed routing converged with no cap: 29,292, 6,973, 6,499, 537, 95, 33,
33 and 0 violations in 8 passes, 44 minutes at 8 threads (13.0 GB at the
peak), against R12's 6,154 left after six capped passes. ORFS's final
report gives setup WNS -50.4 ps and TNS -7.2 ns at SS on the extracted
layout, against -11.3 ps at global route.

A sign-off of the routed top without drc and the function checks
(``signoff run --only``, 19 minutes at 4 jobs) passed routing, lvs, clocks,
ir, grid, placement, macros, power, parasitics, corners, crossings, sdc,
constrained and exceptions, and left these open::

   slack       setup -57.3 ps at SS, axi_wready to the write bus's W
               register, 685 of 26,470 endpoints (R12: -432.4 ps on
               2,574); hold -9.6 ps at FF in both modes, column 0's east
               beat into a write bus slot, 31 endpoints (R12: -160.9 ps)
   electrical  33 pins over the slew limit at SS, worst 0.546 ns (R12:
               852, worst 0.765 ns); no capacitance miss
   clocks      passes: port skew 34.8 ps at SS against 44.4 (R12: 120.4),
               clock slew 59.2 ps at TT against 60 (R12: 105.5 ps)
   ir          passes: VDD 0.93%, VSS 1.04% against 2.5%
   lvs         passes (R12: 372 shorts)

The worst setup path counts its input budget from the mean clock arrival
(653 ps late at SS), and its W register's clock arrives at 593 ps with the
early derate; the path itself is 350 ps of SLVT logic and one hold buffer,
since axi_wready enables all 685 bits of the W register and its skid
FIFO's read. A threshold swap has nothing left to swap there; the fix is
the RTL's, a W register with one spare entry behind it, as the AR register
has, so that axi_wready loads only the port.

The project's own checks on the final layouts of the ECO'd R11 lane and
R14 (``make own-checks``)::

   read_latency     PASS 4 cycles to the farthest tile buffer (limit 5)
   ring_hops        PASS 0 of 786 hop bits with logic
   slvt_share       PASS lane 11.40%, top 6.89% (limit 35%)
   hold_buffers     PASS lane 3.67%, top 6.84% (limit under 10%)
   tap_spread       FAIL 37.0 ps at SS, 30.2 ps at FF (limit 25 ps; R12
                    96.9 and 82.9 ps)
   flat_timing      FAIL at SS func: setup -134.2 ps, hold -25.6 ps
                    (boundary +17.6 ps), insertion 738.6 ps, skew 213.4 ps;
                    at FF func: hold -21.0 ps, insertion 444.8 ps, skew
                    120.5 ps (R12: setup -479.4 ps, hold -158.6 ps,
                    insertion 935.8 ps, skew 373.9 ps)
   scan_shift       PASS lane 4 of 4 chains, top 29 of 29 chains (79,322 flops)
   four_state_reset PASS 0 of 12 lane and 0 of 9 top control outputs unknown

The taps spread by 37 ps once routed, where global routing's estimate had
5 ps: the south lanes 4 and 5 come 22 to 37 ps after the north ones, so
the two row branches are no longer matched once extracted. The flat
insertion of 739 ps is the H-tree's 290 to 360 ps and the lane's own tree
on top; the plan's 595 ps is not met by this tree.

The top's recorded sign-off (``signoff run signoff/kuusamo.toml --record``,
96 minutes at 4 jobs, at commit 03d52e8's configuration) ended in SIGNOFF
OPEN: 25 checks passed, levels among them now that the lane passes, and
four stayed open::

   slack       setup -57.3 ps at SS, hold -9.6 ps at FF, as above
   electrical  33 pins over the slew limit at SS, as above
   drc         M4.W.3: 1,944 markers, M4 width an even multiple of its
               minimum (first at 458.69, 5.71); WELL.S.2: 70, at x = 84.64,
               where the west strip's rows end at the lanes' edge; M4.S.2:
               10 (at 114.70, 292.81). The other rule items pass.
   goals       mismatched throughput, 100.33 cycles a tile at six lanes

The drc markers were not traced to their shapes in this pass. Counted by
window, every M4.W.3 and M4.S.2 marker lies inside a lane's outline, in both
rows and all three columns, where the top has no M4 of its own, and the
WELL.S.2 markers lie in the south end of the west strip, at the lanes'
west edge. The lane's own drc, which passed, ran on 44 of its 216 windows
and found no M4.W.3 marker there, and a second draw of 44 windows
(``signoff run signoff/kuusamo_lane.toml --only drc --seed 2``, 4 minutes
at 8 jobs) passed with none either. The markers therefore come with the
top's assembly of the lane rather than from the lane's sampled layout, as
far as two draws can show.
