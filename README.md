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

![The lane after placement and timing repair](doc/images/lane_placed.png)

The lane after placement and timing repair (run R3, commit 5887b86), 170.64 x
120.96 um with its spine edge at the bottom: the two tile-buffer SRAMs stand
at the west and east sides and the metadata SRAM beside the west one. The
picture is drawn by `make lane-picture`.

**Status: not signed off.** Both levels are at full size, pass the bench
and meet setup at SS after placement: the lane by +27.7 ps (run R3) and, with
its scan chains and clock tree, +0.3 ps (R7), and the top by +1.2 ps with
the lane's views after its tree (R6). The lane is routed globally with no
overflow and its detailed routing is the open step. The top has its
scripted H-tree, but after the tree it misses setup by 352 ps and hold by
299 ps, and its global routing overflows by 410,852 on the spine's
horizontal layers (R8). `signoff/pending` lists every check that has not
passed yet, with its figure or reason.

## Targets and measured results

Figures come from the runs named; runs/README.rst has the table of runs.

| target | specification | measured | run |
|---|---|---|---|
| engine clock, lane | 1.125 GHz (888.89 ps) at SS | setup WNS +0.3 ps after the clock tree, +1.9 ps at global route (placement parasitics, then global-route parasitics); hold +21.2 ps SS, +9.7 ps FF | R7 |
| engine clock, top | 1.125 GHz (888.89 ps) at SS | setup WNS +1.2 ps after placement; -352.3 ps after the clock tree (open) | R6, R8 |
| matched throughput | at least 60 B a cycle | 62.66 B a cycle | bench workload, a6e329e |
| mismatched throughput | at most 72 cycles a tile | 100.33 cycles a tile at 6 lanes (open, see below) | bench workload, a6e329e |
| lane utilization | 56% | 54.2% after placement and repair | R7 |
| lane cells | 24,000 planned, 72,000 at most | 49,500 synthesized | R1 |
| top cells | 14,000 planned, 42,000 at most | 32,547 synthesized (6 lanes) | R1 |
| channels between lanes | at most 8 um | 7.776 um by construction | R3 outline |
| layers | lane M1 to M5, top to M7, M8 and M9 for power | lane routed globally on M2 to M5 | R7 |
| read data to the farthest tile buffer | at most 5 cycles | 4 cycles (3 register stages and the SRAM write), `make check-read-latency` on R8's top and R7's lane | R7, R8 |
| ring hops flop to flop | no logic | no logic cell on any of 786 hop bits, `make check-ring-hops` on the same data | R7, R8 |
| hold buffers | under 10% of cell area | lane 3.86% at global route, top 7.95% after its tree (`make check-cells`) | R7, R8 |
| SLVT | at most 35% of cells | lane 11.67%, top 4.97% (`make check-cells`) | R7, R8 |
| clock tap spread, skew, insertion | 25 ps, 100 ps, 595 ps | tap spread 13.2 ps; taps at 385 ps and top registers up to 980 ps (open) | R8 |
| static IR drop | 0.5% lane, 2.5% top | not run yet; the top's feed points are the bumps' M9 strap points | |
| bench | all runs pass, under 40 s together | 12 of 12 pass in 10.3 s of simulation | signoff bench, de3ff4c |
| four-state reset | no control output unknown after reset | 0 of 12 lane and 0 of 9 top control outputs unknown | `make check-four-state`, 69f8f03 |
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

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's tests, `signoff run --only lock,design,bench,mutants`
at both levels, the lane's flow through global placement with its checks of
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
| `make top-placed`, `make top-cts`, `make top-route`, `make top-final` | the top through placement with the lane's abstract, its H-tree, routing and GDS |
| `make signoff` | every level from RTL to GDS, `signoff run` at each level, then `make own-checks` |
| `make own-checks` | the project's own checks: scan shift, four-state reset, flat timing, H-tree tap spread, SLVT share, hold buffers, ring hops and read latency; `make own-checks-demo-fail` shows each failing on a bad input |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC for chip integration in build/handoff |
| `make bumps` | writes the top's bump feed points for the drop analysis from the die size |
| `make routed-pictures` | draws the routed lane and top for this README (needs `xvfb-run`) |

`build/` is where every run writes; make it a link to a folder under
/var/cache. Each flow stage runs again when the content of its inputs changes.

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
