Seventh pass: make signoff in one command, and the ECO's barred cells
=====================================================================

The Sixth pass left R21's top routed with no violation, an ECO whose
rerouting left 7 violations at one spot of the spine, and ``make signoff``
never run as one command. This pass found why the ECO's worst path had a
0.47 ns slew, ran ``make signoff`` from a clean checkout, and ran the ECO
again on the same routed top.

What R21's ECO did wrong
------------------------

After R21's ECO, sign-off's worst setup path ran from lane 3's
``scan_out[1]`` through ``wire40311``, an HB1xp67 delay cell that the ECO's
slew repair had put on the wire as a repeater: 245 ps with a 0.47 ns slew
at SS. The flow bars every ``*xp*`` cell, but the database keeps no
dont-use list, and lane_eco.tcl never set one. Counted by a scratch
OpenROAD script on R21's databases::

   after the tree, at global route and routed   HB4xp67 40, NOR2x1p5 4
   after the ECO                                HB4xp67 425, HB1xp67 4, NOR2x1p5 20

The 40 HB4xp67 of the stages before the ECO are hold buffers from the
stock flow's timing repair after placement (3_6), which sets no dont-use
list either; the lane has 187 from the same stage. Those were left alone:
the lane is signed off with them, and they are hold buffers, not
repeaters.

Three changes to the ECO followed, the last two taken back by commit
ffa7c54 (below):

- commit 7c54452: lane_eco.tcl sets the flow's dont-use list, and the top's
  ECO may route up to 20 passes (R21's, capped at 10, left 13, 12, 12 and
  7 violations in its last passes, still falling);
- commit 216a939: the SLVT swaps take the worst path of all path groups.
  ``find_timing_paths -group_path_count 1`` gave one path a group in group
  order, so R21's ECO swapped 7 cells on the reset's recovery path, which
  met timing (slack +141.6 ps), and stopped there;
- commit 7aa0de5: the top may swap up to 250 cells to their SLVT twins,
  where the lane's 50 stay.

The sign-off of R21 before its ECO read a power of 41.3 mW. Its power check
counted every lane at 0 mW (``macro_power_mw`` 0.0, and the note "the power
of kuusamo_lane is only what Liberty and power.macro_mw state"), since the
folder that ran it held no sign-off of the lane; after the ECO, with the
lane's sign-off linked, each lane counted with the 33.11 mW of its own run
(198.66 mW for six). The drop figures of that run (0.67% and 0.98%) also
left the lanes' current out. The README's drop row took them; it now
takes R22's.

R22: make signoff from a clean checkout
---------------------------------------

``make signoff JOBS=10`` in a fresh clone of commit 7c54452, with ``build``
a link to an empty folder, as one command. Timeline (logs' times)::

   00:53  lane synthesis                01:10  lane views after its tree
   01:11  top synthesis (beside the lane's routing)
   01:23  lane global route done        01:27  top placed
   01:36  top tree done                 02:00  top global route done
   02:32  lane detailed route done      02:36  top detailed route done
   02:41  lane ECO, GDS and views done  02:49  top GDS before its ECO
   03:49  top ECO and GDS done          04:03  lane sign-off done
   05:03  top sign-off done, then make own-checks

The lane's stages and figures equal R19's: router passes 23,643, 4,292,
3,288, 142, 27, 3, 3 and 0, the same ECO swap (_68284_, setup -9.5 to
+10.5 ps). Its sign-off ended **SIGNOFF PASS**, 28 checks passed, the
record check among them (every figure equal to runs/signoff.csv).

The top reproduced R21 up to its ECO: 6,237 hold buffers after the tree,
setup -130.43 ps and hold +9.02 ps there, and the router's passes 28,512,
7,210, 6,170, 668, 118, 61, 1, 1 and 0 (759,649 vias), the same counts as
R21's. Its detailed routing took 36 minutes at 14 threads (peak 15.2
GB). Its ECO, at commit 7c54452, stopped once on a pin without an access
point (DRT-1231, ``u_splitter.job_data[100]``), which R21's ECO had
not, and the second try routed 7,415 nets again around 865 changed cells
(444 hold buffers among them). Its router's passes left 14,531, 1,407,
932, 150, 50, 18, 13, 13 and 0 violations: it reached 0 at pass 8, within
the old cap of 10 too.

The top's sign-off (``signoff run signoff/kuusamo.toml -j 10`` from the
recipe, 60 minutes) ended **SIGNOFF FAIL**, 23 checks passed::

   PASS  lock, size, structure, placement, crossings, design, equiv, grid,
         bench, macros, parasitics, coverage, corners, gatesim, rtl, power,
         exceptions, clocks, constrained, sdc, ir, mutants, levels
   FAIL  routing, lvs   only "nothing fails under the pending row": R21's rows
   FAIL  drc            the same for M4.AUX.3; M4.W.3 1,744 and M4.S.2 10
                        markers (the 'tool:' rows)
   OPEN  slack          setup/func/SS -80.5 ps, axi_arready to u_read_arbiter.port_address[7];
                        92 of 27,628 endpoints, -2.197 ns in all; setup/func/TT -3.4 ps (10);
                        hold/func/FF and hold/shift/FF -4.1 ps, u_read_return.edge_data[502]
                        to rret_data[502] (12 endpoints)
   OPEN  electrical     slew at SS in both modes: 8 pins over, worst place25829/Y 0.3468 ns
   OPEN  goals          mismatched throughput, as before
   OPEN  record         cell area 8,482.8 um2, synthesized cells 36,651, timed endpoints
                        56,704, wire 1.5702e6 um and setup -80.5 ps against R14's figures

Power read 240.21 mW with each lane at the 33.11 mW of its own run, and ir
passed. Sign-off's setup misses at SS, grouped by a scratch script over its
timing table::

   axi_arready into the read arbiter's port registers   37 endpoints, worst -80.5 ps
   lane 5's wreq_valid into the write bus's slot gates   7, -60.6 ps
   the read return's R register into lane 3              44, -37.0 ps
   the job bus into the lanes                             3, -15.0 ps
   lane 4's wreq_valid into the write bus's column        1, -1.1 ps

On the axi_arready path the port register captures 40 ps before the
register whose clock pin the input delay counts from (591.6 against 631.6
ps at SS, both with their derates), behind 387 ps of input buffers, the
port's free and load logic and the fanout to the 37 port registers. The
slot gates' enables come from lane 5 through the column merge, and a gate's clock pin stands about 180 ps
ahead of the registers behind it (sign-off's path of R21 after its ECO,
on the same tree). Both are RTL matters: the port stage and
the slot gates take their enables in the same cycle as the inputs that
steer them.

Routing, lvs and the M4.AUX.3 row were removed from signoff/pending, the
slack and electrical rows renewed, and the moved figures recorded (below).

Own checks and the record
-------------------------

``make own-checks`` from the recipe, on R22's final layouts (35 minutes)::

   four_state_reset     lane 0 of 12, top 0 of 9 control outputs unknown   PASS
   slvt_share           lane 11.40%, top 5.41% (2,924 of 54,084 cells)      PASS
   hold_buffers         lane 3.67%, top 5.95% (6,909 buffers)                PASS
   ring_hops            0 of 786 hop bits with logic                         PASS
   read_latency         4 cycles                                             PASS
   scan_shift           lane 4 of 4 chains, top 29 of 29 (79,901 flops)      PASS
   nested_markers       1,754 markers, all inside the lanes' SRAMs           PASS
   flat_timing          SS func: setup -117.6 ps (at the lane boundary), hold -24.5 ps
                        (boundary +22.0 ps), insertion 679.2 ps, skew 156.4 ps;
                        FF func: setup +50.2 ps, hold -4.2 ps, insertion 415.9 ps, skew 94.6 ps;
                        shift: hold -9.4 ps at SS, -4.1 ps at FF                  FAIL
   tap_spread           34.8 ps at SS, 28.5 ps at FF (limit 25)              FAIL

``make signoff`` then exited 2, as its recipe does when a level or an own
check fails. Flat timing reads setup from the top into lane 3 at -117.6
ps (679 endpoints) and into lane 2 at -104.2 ps, where sign-off on the
lane's views reads -37.0 ps into lane 3 and misses into lane 2 only on two
bits of the job bus (-15.0 ps at worst over the job bus); the flat
run also counted 4,631 drivers without parasitics among its 7 problems.
That gap was not traced in this pass, and until it is, the lane's views
may be optimistic for setup at the boundary.

The top's figures that had moved since R14 were then recorded from R22's
build folder: ``signoff run signoff/kuusamo.toml --only
size,placement,routing,slack,constrained --record -j 10`` (12 minutes,
SIGNOFF PARTIAL, slack open as above) wrote cell area 8,482.76 um2,
synthesized cells 36,651, timed endpoints 56,704, wire 1.57019e6 um, setup
-0.08052 ns and hold -0.004083 ns to runs/signoff.csv, which signoff
generates. Power (240.21 mW) lay within 2% of R14's 237.628 and was not
renewed.

R22E: the ECO with sorted swaps on the same routed top
------------------------------------------------------

The ECO of commits 216a939 and 7aa0de5 (the swaps on the worst path of
all groups, up to 250 at the top) ran on copies of R21's routed top, which
equals R22's (the same router counts and hold buffers), with each try in
its own session as the flow runs it. Sign-off after it, not recorded::

   ECO                                   swaps  setup at SS           hold at FF          slew pins at SS
   7c54452 (R22)                             7  -80.5 ps (92)         -4.1 ps (12)        8
   216a939, 50 swaps sorted (slack and      50  -85.5 ps (80)         -9.6 ps (17)        9
   electrical only)
   7aa0de5, 250 allowed (R22E, stopped      66  -85.3 ps (86)         -9.5 ps (17)        9, and 1 at TT
   in drc)

The sorted swaps took setup from -112.0 to -53.9 ps (50) and -46.1 ps (66)
on the extracted parasitics before the repair, and gained nothing after
it: the worst path after each ECO,
from axi_arready, had no cell left to swap (a scratch session on the
216a939 layout found every cell between the port and the register SLVT;
on the worst hold path the launching register had no slower twin with the
same pins, and the inverter was of the slowest threshold already).
Commit ffa7c54 took the flow back to 7c54452's ECO, so that HEAD rebuilds
R22. Its swap loop still takes the first path group's worst path, which at
the top is the reset's recovery path (slack +141.6 ps): it swaps 6 hold
buffers and the reset's input buffer to SLVT and stops. That stays listed
as a weakness of the ECO script.

A try of the ECO at 216a939 also showed that a flow script must not be
edited while a run reads it: a change to lane_eco.tcl made during the
run left what looks like a fragment of the script's tail to run after its
last line (``invalid command name "nets"``), once the database had been
written; the try counted as failed, and its final report was run by
hand. Scratch runs since use a worktree of their own.
