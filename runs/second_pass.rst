Second pass: the misses of the first full pass
==============================================

The first full pass (first_pass.rst, runs R9 and R10) left the lane open on
setup, slew and static drop, and the top on routing, drop, slack, clocks and
slew. This pass takes the causes found there into the flow, at both levels.

R11: lane with a fanout cap, repair margins and wider straps
------------------------------------------------------------

Changes against run R9, at commits e9defab and 71200ea:

- The flow's constraints cap the fanout at 24, and repair keeps margins of
  20% on slew and capacitance and 20 ps on setup. R9's 146 slew misses and
  its 78 ps setup miss sat on nets of 94 to 111 pins in the packer and the
  tile buffer, whose routed wires were longer than placement's estimates
  (0.25 ns of wire delay on one branch).
- The SRAM clock buffers stand centred on a pair of M5 straps at least 1 um
  out from the macro. In R9 they stood 1 um from the macro's edge, up to
  2.7 um of 18 nm rail from the nearest strap, and gave the lane's worst
  drop (4.47 mV on VDD at clkbuf_sram_2).
- The M5 straps of both levels are 0.216 um wide (0.12 in R9), the next
  width in M5's table. The lane's straps are its supply pins, which the
  top's drop analysis counts as wires: on R10's routed top, with each
  layer's resistance halved alone, the worst VSS drop at the lanes went
  from 22.4 mV to 14.7 mV for M5, 20.1 mV for M8 and M9 and 20.6 mV for
  the cuts of V5 to V7. The straps now take 9.3% of M5 (5.8% before).

The lane was built from synthesis with ``make lane-abstract
FLOW_THREADS=8``::

   Placed (3_6)        setup WNS +2.7 ps at SS, hold met
   Clock tree (4_cts)  corner slow: setup WNS +15.2 ps, hold WNS 24.7 ps
                       corner fast: setup WNS 80.9 ps, hold WNS 9.8 ps
                       11,427 registers 235.1 to 313.1 ps at SS, spread 78.0 ps
   Global route        corner slow: setup WNS +20.6 ps, hold WNS 29.6 ps
                       corner fast: setup WNS 83.2 ps, hold WNS 9.6 ps
                       overflow 0

Detailed routing converged: its passes left 23,643, 4,292, 3,288, 142, 27,
3, 3 and 0 violations, in 1 h 40 min at 8 threads (24.5 GB at the peak),
and check_antennas found no net over the limit. The routed lane on its
extracted parasitics, as its views were written (one corner a session)::

   corner slow   setup WNS -9.5 ps, TNS -9.5 ps; hold WNS 30.0 ps
                 u_crossbar.choice[16] to u_tile_buffer.g_macro[0] wd_in[111]
   corner fast   setup WNS 85.7 ps; hold WNS 5.1 ps
   11,427 registers 191.9 to 276.8 ps at SS, spread 84.9 ps

A first sign-off of the routed lane (``signoff run --only
slack,electrical,ir,clocks``) passed electrical, ir (VDD 0.22%, VSS 0.27%,
against R9's 0.638% and 0.551%) and clocks, and left slack open on that one
endpoint (-9.5 ps at SS, 1 of 23,241). The pending rows for electrical and
ir went.

The ECO stage (``make lane-eco``) now repairs only what misses: slew without
margins and hold without its margin. It changed 16 cells, and routes again
the nets of those and of the cells within 0.3 um of them (325 nets). Its
first try stopped with DRT-1231 on u_recompress.pack_data[79]/SE, a pin
that the ECO had not touched; the stage now reads the pin from the log,
takes that net's wires too and routes again. The second try, in the same
session, ran past that point, but its first pass reported 12,703
violations at 80% of the die, as if far more than those nets were being
routed again.

Trials of the top's placement density
-------------------------------------

R10's overflow was all horizontal, in the spine's west third, where its
cells packed at the common density of 0.62. Two trials from the same
synthesis and floorplan (on R9's lane views, 4 to 6 threads) spread them
wider, and neither routed better::

   density                   0.30                 0.45                 0.62 (R12)
   placed (3_6) setup        -20.6 ps             -24.9 ps             +0.7 ps
   after the tree, setup     -119.3 ps            -125.6 ps            -137.5 ps
   after the tree, hold      -346.5 ps            +6.6 ps              +7.9 ps
   hold buffers at the tree  8,403                7,200                1,808
   registers at SS           165.9 to 1,015.1 ps  118.7 to 703.3 ps    114.7 to 752.7 ps
   global route overflow     2,538                3,276                (see R12)

The trial at 0.30 ran R10's tree with the corrected delay chains below; the
one at 0.45 and R12's first tree also keep registers on port paths off the
lanes' columns. At 0.30 a scan retiming register between
scan_in[8] and lane 2 hung on lane 2's column buffer while it stood far
west of it, and arrived 450 ps after the mean; its input port then missed
hold by 346 ps. The density stays at 0.62.

R12: the top with whole rails, corrected delay chains and a repeated west branch
---------------------------------------------------------------------------------

Changes against run R10:

- The spine's first and last rows end at the first lane like the rows of
  the lane bands. R10's rails at y = 117.45 and 171.45 ran across the die
  on the lanes' edges and had 8 via stacks each (107 on a rail inside the
  spine), so the cells of those rows hung on 300 um of 18 nm rail.
- The delay buffers ahead of a branch keep their strongest one next to the
  branch. In R10 a BUFx4 drove the gates' branch and its copies, 65 fF,
  and took 195 ps at FF.
- Registers on port paths, and registers that face one lane from outside
  its width, hang on the root's or the strip's branch, not on the lane's
  column.
- Port leaves are delayed by 25 ps at most (R10: 120 ps), since the
  registers on port paths must stay within 44 ps of the mean arrival.
- Repair keeps margins of 20% on slew and capacitance, and the flow's
  constraints cap the fanout at 24.
- The branch from the root to the west strip is repeated every 40 um
  (HTREE_WEST_STEP). With one buffer half way, R12's first tree had 128 of
  its 150 ps in wire at FF: the strip's registers came 84 ps after the
  cell-heavy root branch at FF while 45 ps ahead of it at SS, and hold
  repair at FF put ten buffers on each AXI read-data input, which cost 137
  ps of setup at SS (axi_rdata[354] to u_read_return.edge_data[354]).

The top was synthesized again on the views of R11's lane after its tree
(written one corner a session), by the ORFS steps of flow/top.mk, at 6
threads.

Placement repair ended at +0.7 ps of setup and met hold (48 hold buffers).
The tree (commit 47dfab6)::

   H-tree: 8 buffers from the root to the west strip
   H-tree: 1,637 registers on port paths
   Leaves: 454 delay buffers on 277 of 576 leaf buffers
   Port leaves: 54 delay buffers of 20.8 ps on 54 leaf buffers
   repair_timing -setup: final WNS -61.4 ps (RSZ-0062)
   repair_timing -hold: 3,568 hold buffers, WNS +7.6 ps at FF
   taps 405.0 to 411.3 ps at SS (spread 6.3 ps), 237.3 to 242.0 ps at FF
   10,783 registers of both clocks 114.7 to 768.5 ps at SS, mean 701.5 ps
   worst setup -60.1 ps at SS (u_write_bus.axi_wdata[10]/D), hold +7.6 ps

Global routing, ten rounds and no repair as in R10, left more overflow than
R10 (3,776 against 2,581), again all horizontal in the spine's west third::

   Layer   Resource     Demand    Usage    Overflow
   M2      1,113,023    585,987   52.65%     967
   M3      1,408,180    472,559   33.56%       1
   M4      1,117,614    585,829   52.42%   1,173
   M5      1,035,931    234,895   22.67%      18
   M6      2,145,628    571,965   26.66%   1,606
   M7      4,032,773    146,651    3.64%      11
   Total  10,853,149  2,597,886   23.94%   3,776

Detailed routing with DETAILED_ROUTE_END_ITERATION = 5, at 12 threads,
left 61,081, 25,703, 25,280, 11,175, 7,831 and 6,154 violations after its
six passes (1 h 10 min, 15.2 GB), against R10's 18,428 after two. Of the
6,154, 5,525 lie between x = 100 and 150 um, the spine beside lane column
0, and most are on M2 to M4 (2,549 on M2, 1,598 on M4, 1,198 on M3): the
spine's hot spot, which neither density nor the rows' ends changed, is the
next floorplan decision. ORFS's own final report gives 1.60% and 1.61% of
static drop (R10: over 20%).

A sign-off of the routed top (``signoff run signoff/kuusamo.toml --only``
size, structure, crossings, placement, macros, grid, routing, antenna,
power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions and levels, at commit 47dfab6's configuration, 15
minutes at 4 jobs; drc, the bench, mutants, gatesim, equiv and rtl were left
out for time) passed size, placement, structure, grid, crossings, macros,
parasitics, corners, power, sdc, constrained and exceptions, and left these
open or failed::

   ir          VDD 0.95%, VSS 1.32% against 2.5% at the bumps' M9 strap
               points (R10: 21.6% and 3.2%); the check reported FAIL only
               on its pending row, under which nothing failed, and the row
               went
   routing     the router's violations above
   lvs         372 shorts in the GDS (R10: 918)
   slack       setup -432.4 ps at SS, rret_data[310] to lane 3, 2,574
               endpoints; hold -160.9 ps at FF, the splitter's job data,
               and -134.0 ps at SS, lane 0's wreq_data[37] into a write
               bus slot
   clocks      port skew 120.4 ps at SS against 44.4 (R10: 175), 952 of
               1,515 port registers over; clock slew 105.5 ps at TT on 9
               pins against 60 (R10: 176 ps on 27)
   electrical  852 pins over the slew limit at SS, worst 0.765 ns (R10:
               1,135, worst 0.847 ns)
   levels      the lane's own sign-off is open on its one setup endpoint

Setup now misses on the same read-return path as in R10, and by more: the
mid-spine register drives rret_data to six lanes across the congested
spine, and no repair ran after global routing. The hold misses at SS are
lane outputs into the write bus's slots, whose clocks come through the
gates' branch and the slots' clock gates in the spine's hot spot.

The recorded sign-off of R11's lane (``signoff run
signoff/kuusamo_lane.toml --record``, 40 minutes at 3 jobs, at commit
f6b3637's configuration) ended in SIGNOFF OPEN: 26 checks passed, drc, lvs,
ir, clocks, electrical, bench, mutants and gatesim among them, and only
slack stayed open, on its one endpoint. The ECO's second routing try was
killed by the kernel for memory (21.8 GB) while that run, the top's and the
own checks shared the machine, so the lane's views and GDS are those of the
routed lane without the ECO.

The project's own checks on the final layouts of R11 and R12
(``make own-checks``)::

   read_latency     PASS 4 cycles to the farthest tile buffer (limit 5)
   ring_hops        PASS 0 of 786 hop bits with logic
   slvt_share       PASS lane 11.40%, top 6.63% (limit 35%)
   hold_buffers     PASS lane 3.67%, top 6.70% (limit under 10%; R10 10.55%)
   tap_spread       FAIL 96.9 ps at SS, 82.9 ps at FF (limit 25 ps; 6.3 ps
                    after the tree)
   flat_timing      FAIL at SS func: boundary setup -479.4 ps, hold -158.6 ps,
                    insertion 935.8 ps, skew 373.9 ps; at FF func: setup
                    -147.0 ps, hold -160.9 ps
   scan_shift       PASS lane 4 of 4 chains, top 29 of 29 chains (79,322 flops)
   four_state_reset PASS 0 of 12 lane and 0 of 9 top control outputs unknown

The taps spread by 97 ps where the tree builder's estimate had 6.3: the
H-tree's nets are routed with the others, through the spine's congestion,
and are not held to M6 and M7 as the plan asks. That, and a spine that
routes without overflow, come before any further repair of the top's
timing.
