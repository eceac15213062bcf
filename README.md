# Kuusamo-CE

Kuusamo-CE is the compression-aware copy and blit engine of the GPU's copy
processors. It moves compressed surfaces between memory layouts: matched copies
move the payload unchanged and re-tile only the metadata, and mismatched copies
decompress, re-tile through a sector crossbar and recompress each 4 KB tile.
It is built in ASAP7 at 1.125 GHz as a top level, `kuusamo`, that holds the
descriptor queue, the tile-job splitter, the AHB-Lite registers and the AXI
arbiters, and `LANES` copies of a hardened lane, `kuusamo_lane`, each with
two 256x128 tile-buffer SRAMs and one 256x32 metadata SRAM. Trial synthesis
set `LANES` to 6.

![The routed lane](doc/images/lane_routed.png)

The routed lane of run R11 (commits e9defab and 71200ea), 176.256 x 117.18
um with its spine edge at the bottom (its ECO, commit d2f56be, changed one
cell's threshold voltage and nothing drawn here):
the two tile-buffer SRAMs stand at the west and east sides and the metadata
SRAM beside the west one, under the M5 straps and wires. `make
routed-pictures` draws it; `make lane-picture` draws the placed lane.

![The routed top](doc/images/top_routed.png)

The routed top of run R22 (`make signoff` at commit 7c54452) after its ECO,
628.99 x 314.55 um, with the M8 and M9 supply mesh hidden: the buses on M6
along the 79.92 um spine, the six lanes above and below it, and the
84.672 um west strip at the left, whose 1,470 pins stand over 180 um of
the west edge.

**Status: the lane is signed off; the top is not.** Both levels are at full
size and pass the bench. The lane passes its sign-off, SIGNOFF PASS: R11
with its ECO was recorded (27 checks), and its rebuilds from clean
checkouts on new machines (R16, and R19 with 28 checks) gave the same
figures: setup +10.5 ps at SS, hold +6.1 ps at FF, drop 0.22% and 0.27%
against 0.5%.

`make signoff` ran whole from a clean checkout as run R22 (commit 7c54452,
runs, Seventh pass): both levels from RTL to GDS in 2 h 56 min, their
sign-off runs and `make own-checks`. The lane came out as R19 and ended
SIGNOFF PASS, 28 checks. The top routes with no violation after its ECO and
passes routing, lvs, clocks, ir, power and gatesim; its sign-off ended
SIGNOFF FAIL with 23 checks passed, and open on slack and slew: setup
-80.5 ps at SS (92 endpoints: axi_arready into the read arbiter's port
registers, the write bus's slot gates enabled from lane 5, the read return
into lane 3, the farthest), hold -4.1 ps at FF (12 endpoints) and 8
pins at SS over the slew limit, worst 0.3468 ns. Its routing, lvs and drc failed only on
three pending rows of R21's ECO that no longer matched, now removed; drc
is otherwise open only on the two 'tool:' rules below. Its moved figures
were then recorded in runs/signoff.csv. The remaining setup misses are a
late input (axi_arready) that steers 37 registers, a lane output that
enables the write bus's clock gates, and the read return's registers, each
driving its bit to every lane, all in one cycle; they call for RTL changes
(runs, Seventh pass). Earlier ECOs took barred delay cells as repeaters
(commit 7c54452 bars them), and the read of 41.3 mW of R21's sign-off
before its ECO counted the lanes at 0 mW, since that folder held no
sign-off of the lane.
R22's figures are the last recorded for the top. `signoff/pending` lists
every check that has not passed yet, with its figure or reason. Two of the
drc rows are the tool's: every M4.W.3 and M4.S.2 marker of R14, R21 and R22 lies inside
an SRAM nested in a lane, whose cell the top's drc reads from the lane's
GDS as empty, while the lane's own drc takes the SRAMs as black boxes.
`make check-nested-markers` stands in for those two rules: it fails on any
marker of a failed rule outside an SRAM's outline.

## Targets and measured results

Figures come from the runs named; runs/README.rst has the table of runs.

| target | specification | measured | run |
|---|---|---|---|
| engine clock, lane | 1.125 GHz (888.89 ps) at SS | routed: setup WNS +10.5 ps at SS after the ECO's one SLVT swap (-9.5 ps before it), hold +6.1 ps; sign-off passes | R11 and its ECO |
| engine clock, top | 1.125 GHz (888.89 ps) at SS | -130.4 ps after the tree, -12.8 ps at global route; routed, before the ECO: setup -112.0 ps at SS, hold -18.8 ps at FF (R21, the same layout); after the ECO: setup -80.5 ps at SS (92 endpoints), -3.4 ps at TT, hold -4.1 ps at FF (open) | R22 |
| matched throughput | at least 60 B a cycle | 62.66 B a cycle | bench workload, a6e329e |
| mismatched throughput | at most 72 cycles a tile | 100.33 cycles a tile at 6 lanes (open, see below) | bench workload, a6e329e |
| lane utilization | 56% | 54.5% after placement and repair, 57.9% routed (cells and macros over the 20,606 um2 core) | R11 |
| lane cells | 24,000 planned, 72,000 at most | 49,500 synthesized | R1 |
| top cells | 14,000 planned, 42,000 at most | 32,547 synthesized (6 lanes) | R1 |
| channels between lanes | at most 8 um | 7.776 um by construction | R3 outline |
| layers | lane M1 to M5, top to M7, M8 and M9 for power | lane routed on M1 to M5 and top on M2 to M7, both with no violation; the top's clock nets above the leaves on M6 and M7 | R11, R19, R22 |
| read data to the farthest tile buffer | at most 5 cycles | 4 cycles (3 register stages and the SRAM write), `make check-read-latency` on the routed netlists | R22 |
| ring hops flop to flop | no logic | no logic cell on any of 786 hop bits, `make check-ring-hops` on the routed netlists | R22 |
| scan shift | every chain shifts | lane 4 of 4 chains (11,427 flops), top 29 of 29 chains (79,901 flops, through the lanes' chains and their retiming registers) on the routed netlists (`make check-scan-shift`) | R22 |
| hold buffers | under 10% of cell area | lane 3.67%, top 5.95% (6,909 buffers) on the routed layouts (`make check-cells`) | R22 |
| SLVT | at most 35% of cells | lane 11.40%, top 5.41% on the routed layouts (`make check-cells`) | R22 |
| clock tap spread, skew, insertion | 25 ps, 100 ps, 595 ps | taps spread by 34.8 ps at SS and 28.5 ps at FF routed; flat at SS, insertion 679.2 ps and skew 156.4 ps, at FF 415.9 ps and 94.6 ps (open, `make check-tap-spread`, `make check-flat-timing`) | R22 |
| static IR drop | 0.5% lane, 2.5% top | lane 0.22% VDD, 0.27% VSS (R11, and R22 alike); top 1.60% VDD, 2.25% VSS, fed at the bumps' M9 strap points, each lane at the power of its own sign-off (the 0.67% and 0.98% of R21 before its ECO counted the lanes at 0 mW) | R11, R22 |
| bench | all runs pass, under 40 s together | 12 of 12 pass in 10.3 s of simulation | signoff bench, de3ff4c |
| four-state reset | no control output unknown after reset | 0 of 12 lane and 0 of 9 top control outputs unknown | `make check-four-state`, 9548cf3 |
| coverage | 90% of lines and branches | 99.7% lines, 99.6% branches (top, 8 lanes, before ad1900c) | |
| mutants, top | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20; the four survivors change no output (Mutant survivors below) | signoff mutants, de3ff4c |
| mutants, lane | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20; the four survivors change no output (Mutant survivors below) | signoff mutants, de3ff4c |

The mismatched goal assumes eight lanes. At six lanes the plan's own bound is
520 / 6 = 86.7 cycles a tile, and the lane's tile time is about 600 cycles
against the planned 520, because the recompressor holds one tile's statistics
at a time. The requirements let this throughput scale with the lane count, so
the goal stands open in `signoff/pending` with that reason.

## Mutant survivors

The survivors of the last runs at both levels are taken as equivalent by the
reasoning below, not by proof: the mutants check proved none of them equal.
For top survivors 8, 9 and 96, a monitor of the invariant in a scratch copy
of the RTL ran through all 12 bench runs without a violation, which supports
the reasoning and proves nothing. The read-spacing check covers only the
payload reads of mismatched copies, since the interface does not say which
lane takes a matched run or a metadata read.

| level | survivor | why it changes no output |
|---|---|---|
| top | 8, `token_pop` without `enable & ~token_received` | a token reaches the head of the ring FIFO only after its tile's foreign halves (8 x o, at least 32) have left it, which they do only while the job is in its first pass with its token not yet taken, and the pass cannot end before the token is taken |
| top | 9, `code_tile[4]` at 0 in `code_tile < staged` | each metadata line is requested once the line before it is staged, ahead of the beats of that line's tiles; read data returns in request order, and the fill runs at most three tiles ahead of the data it has, so it never reaches a tile whose line, 16 tiles on, is not staged |
| top | 96, no reset of `block_code` | every pass that reads the codes belongs to an own job whose first cycle clears them |
| top | 108, `g_entry[2].new_here` on every allocation | it only writes the tag and address of the top entry while that entry holds no row, and an entry's tag is written again when it takes one |
| lane | 5, 23, 31, the ring receiver's `queue` at reset and at `start` | both set `queue_count` to 0, and the queue is read only below `queue_count` |
| lane | 105, bit 3 of `halves_left - 1` inverted | `halves_left` is only compared with 0, and from every multiple of 16 the changed count still takes as many steps to reach it |

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which
judges every level; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts
in `$FLOW_HOME` with OpenROAD and Yosys (with `read_slang`), Verilator 5,
Icarus Verilog, Python 3.11 with pytest, `rumur` for `make model`, and
`xvfb-run` (Debian `xvfb`) for `make lane-picture` and `make routed-pictures`.

## Use

The test command, which CI runs through `.ci/run` with `JOBS` and the flow's
threads set from the machine's cores:

    make -k -j 3 ci

It runs the reference model's tests, `signoff run --only
lock,design,bench,coverage,mutants` at both levels one after the other, and
beside them the lane's flow through global placement with its checks of
constraints, macros and supplies, `signoff run --early` on both levels, and
`scripts/check_floorplan.py` on the placed lane.

Other targets:

| target | what it does |
|---|---|
| `make cases` | writes the bench's cases in tests/cases from the reference model |
| `make model` | model-checks the ring link and the dependency tracker (outside CI) |
| `make bench` | the bench at both levels through `signoff` |
| `make lane-placed`, `make lane-report`, `make lane-check` | the lane through placement and timing repair, its timing report and its floorplan and scan checks |
| `make lane-cts`, `make lane-route`, `make lane-final`, `make lane-eco`, `make lane-abstract` | the lane's clock tree, routing and GDS, the repair of the routed lane on its extracted parasitics, and its abstract and timing views for the top |
| `make top-placed`, `make top-cts`, `make top-route`, `make top-final`, `make top-eco` | the top through placement with the lane's abstract, its H-tree, routing and GDS, and the repair of the routed top on its extracted parasitics by the lane's ECO script (`top-final` includes it) |
| `make signoff` | every level from RTL to GDS, `signoff run` at each level, then `make own-checks`; the top is built to its detailed routing on the lane's views after its tree while the lane routes, in a second make process, and takes the routed lane's views from its GDS on |
| `make own-checks` | the project's own checks: scan shift, four-state reset, flat timing, H-tree tap spread, SLVT share, hold buffers, ring hops and read latency; `make own-checks-demo-fail` shows each failing on a bad input |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC for chip integration in build/handoff |
| `make bumps` | writes the top's bump feed points for the drop analysis from the die size |
| `make routed-pictures` | draws the routed lane and top for this README (needs `xvfb-run`) |

`build/` is where every run writes; make it a link to a folder under
/var/cache. Each flow stage runs again when the content of its inputs changes.
The lane's stages run at 4 threads, its detailed routing at 12, and the
top's stages at 8, its detailed routing at 14, each pinned in flow/flow.mk,
flow/lane.mk and flow/top.mk.
`make signoff` ran whole from a clean checkout as run R22, with `build` a
link to an empty folder and `JOBS=10` (runs, Seventh pass): 2 h 56 min to
both GDS, 4 h 10 min to the end of the sign-off runs, then the own checks
(35 minutes), of which flat timing and tap spread fail as listed in
`signoff/pending`. It exits 2, since the top's sign-off and those two checks
fail.

## Contents

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking top-level bench, and the four-state benches of the own checks |
| model/ | the reference model, the case generator and the protocol models |
| tests/cases/ | the bench's cases, generated by model/make_cases.py |
| constraints/ | SDC for each level and mode |
| flow/ | ORFS settings and the project's floorplan, power-grid, scan and report scripts |
| scripts/ | the floorplan and scan check, the own checks beyond sign-off and the bump generator |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | plan, interface, lane, protocol models, design review, integration notes |
| runs/ | the table of runs and their records |
