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

The routed lane of run R9 (commit c864598), 176.256 x 117.18 um with its
spine edge at the bottom: the two tile-buffer SRAMs stand at the west and
east sides and the metadata SRAM beside the west one, under the M5 straps
and wires. `make routed-pictures` draws it; `make lane-picture` draws the
placed lane.

![The top after its first detailed routing](doc/images/top_routed.png)

The top of run R10 after its first detailed routing, 576.72 x 288.63 um,
with the M8 and M9 supply mesh hidden: the buses on M6 along the spine, the
wires on M7 over lane column 0 where the spine overflows, and the west strip
at the left.

**Status: not signed off.** Both levels are at full size and pass the bench.
The lane is routed with no violation from the router and passes sign-off but
for setup (-78.2 ps at SS on the tile buffer's write data), slew on 146 pins
and static drop (0.64% against 0.5%) (R9). The top, on a die widened to
576.72 x 288.63 um for its buses, has its H-tree and meets setup after it,
misses hold by 57.6 ps on scan inputs, and its global routing leaves 2,581
of overflow at the spine beside lane column 0 (R10). Its first detailed
routing, capped at two passes, left 18,428 violations, and its GDS holds the
routed lanes. Sign-off of that layout leaves routing, lvs, drc, ir, slack,
clocks, electrical and levels open and passes the rest (runs/first_pass.rst). `signoff/pending` lists
every check that has not passed yet, with its figure or reason.

## Targets and measured results

Figures come from the runs named; runs/README.rst has the table of runs.

| target | specification | measured | run |
|---|---|---|---|
| engine clock, lane | 1.125 GHz (888.89 ps) at SS | routed: setup WNS -78.2 ps at SS (open), hold +4.0 ps at FF; +2.8 ps after the clock tree | R9 |
| engine clock, top | 1.125 GHz (888.89 ps) at SS | setup +0.3 ps after placement and +0.1 ps after the tree; routed with no repair: setup -353.1 ps at SS, hold -220.6 ps at FF (open) | R10 |
| matched throughput | at least 60 B a cycle | 62.66 B a cycle | bench workload, a6e329e |
| mismatched throughput | at most 72 cycles a tile | 100.33 cycles a tile at 6 lanes (open, see below) | bench workload, a6e329e |
| lane utilization | 56% | 54.2% after placement and repair, 57% at global route | R9 |
| lane cells | 24,000 planned, 72,000 at most | 49,500 synthesized | R1 |
| top cells | 14,000 planned, 42,000 at most | 32,547 synthesized (6 lanes) | R1 |
| channels between lanes | at most 8 um | 7.776 um by construction | R3 outline |
| layers | lane M1 to M5, top to M7, M8 and M9 for power | lane routed on M1 to M5; top routed globally on M2 to M7 | R9, R10 |
| read data to the farthest tile buffer | at most 5 cycles | 4 cycles (3 register stages and the SRAM write), `make check-read-latency` on the routed netlists | R9, R10 |
| ring hops flop to flop | no logic | no logic cell on any of 786 hop bits, `make check-ring-hops` on the routed netlists | R9, R10 |
| scan shift | every chain shifts | lane 4 of 4 chains (11,427 flops), top 29 of 29 chains (79,322 flops, through the lanes' chains and their retiming registers) on the routed netlists (`make check-scan-shift`) | R9, R10 |
| hold buffers | under 10% of cell area | lane 3.31%, top 10.55% (open) on the routed layouts (`make check-cells`) | R9, R10 |
| SLVT | at most 35% of cells | lane 11.80%, top 5.95% on the routed layouts (`make check-cells`) | R9, R10 |
| clock tap spread, skew, insertion | 25 ps, 100 ps, 595 ps | taps spread by 7.0 ps after the tree and 49.5 ps routed; flat at SS, insertion 973.6 ps and skew 432.0 ps (open, `make check-tap-spread`, `make check-flat-timing`) | R10 |
| static IR drop | 0.5% lane, 2.5% top | lane 0.638% VDD, 0.551% VSS; top 21.6% VDD at one spine row, 3.2% VSS, fed at the bumps' M9 strap points (open) | R9, R10 |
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
