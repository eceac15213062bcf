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

![The routed top](doc/images/top_routed.png)

The routed top of run R32, 624.672 x 312.39 um,
with the M8 and M9 supply mesh hidden: the buses on M6 along the 79.92 um
spine, the six lanes above and below it, and the 89.4 um west strip at the
left, whose pins stand on the west edge. `make routed-pictures` draws it.

## Targets and measured results

Every figure names the run or commit that gave it. R28 is `make signoff`'s
stages in a clean clone, finished at commit f9b99e3 (runs, Twelfth pass):
its lane (R28L) equals R24L's and R25L's and is signed off. R32 is the top
that `make top-final` builds at the head: both levels built again from an
empty build folder, which repeated R28 through the top's first ECO, and
the second ECO of commit 81d47e8 (runs, Fifteenth pass; its own checks in
runs, Sixteenth pass). It is the top layout that this README reports.
The other runs are older layouts, named only in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| engine clock, lane | 1.125 GHz (888.89 ps) at SS | setup +5.6 ps at SS, hold +6.8 ps at FF, at the frozen outline; `signoff run` passes (29 checks) | R28L |
| engine clock, top | 1.125 GHz (888.89 ps) at SS | missed (open): in sign-off, setup -36.5 ps at SS (30 endpoints, `axi_rvalid` into the read arbiter's `beat_lane`); output setup, setup at TT (+46.7 ps) and FF and hold at every corner (+8.0 ps at FF) met | R32 |
| matched throughput | at least 60 B a cycle | 62.66 B a cycle | bench workload, `make function` at f9b99e3 |
| mismatched throughput | at most 96 cycles a tile at six lanes (72 at eight) | missed (open): 105.20 cycles a tile on the workload's copy of 64 tiles, whose source tiles hold 96 stored rows (code 2 in every block) | bench workload, `make function` at f9b99e3 |
| die area | at most 195,142 um2 (624.672 x 312.39 um), fixed at RTL freeze | 624.672 x 312.39 um (195,141 um2) | R32 |
| lane die area | at most 20,113 um2 (173.232 x 116.1 um), fixed at RTL freeze | 20,112.2 um2 (173.232 x 116.1 um) | R28L |
| lane utilization | 56% | 55.7% after placement and repair and 59.1% routed, cells and macros over the 20,065 um2 core (`make check-floorplan`: the routed figure misses the 56% +/- 2 that the check allows) | R28L |
| lane cells | 24,000 planned, 72,000 at most | 48,897 synthesized | R28L |
| top cells | 14,000 planned, 42,000 at most | 39,734 synthesized | R28, R32 |
| channels between lanes | at most 8 um | 7.776 um, by construction | R32 |
| layers | lane M1 to M5, top to M7, M8 and M9 for power | lane routed on M2 to M5 and top on M2 to M7, both with no violation (sign-off's routing check) | R28L, R32 |
| read data to the farthest tile buffer | at most 5 cycles | 5 cycles, at the limit: a beat's low row is written on the fourth edge after the port and its high row on the fifth; `make check-read-latency` counts the register stages from `axi_rdata` to the SRAM's data pins on the routed netlists (3 in every lane) and adds the SRAM write, so it sees the low row only | R32 |
| ring hops flop to flop | no logic | no logic cell on any of 786 hop bits, `make check-ring-hops` on the routed netlists; flat hold at FF (`make check-flat-timing`) met on every hop, +40.6 ps at the worst (hop 0 to 1) | R32 |
| scan shift | every chain shifts | lane 4 of 4 chains (11,428 flops), top 29 of 29 chains (82,683 flops, through the lanes' chains) on the routed netlists (`make check-scan-shift`) | R32 |
| hold buffers | under 10% of cell area | lane 3.58% (4,246), top 3.37% (4,849), after the top's second ECO (`make check-cells`) | R28L, R32 |
| SLVT | at most 35% of cells | lane 9.34%, top 6.21% (`make check-cells`) | R28L, R32 |
| clock tap spread, skew, insertion | 25 ps, 100 ps, 595 ps | with the specification's BUFx2 at the clock port: taps spread by 19.3 ps at SS and 22.7 ps at FF (`make check-tap-spread`, pass); flat insertion 724.5 ps and skew 145.9 ps at SS (`make check-flat-timing`, open), skew 98.1 ps and insertion 454.6 ps at FF | R32 |
| static IR drop | 0.5% lane, 2.5% top | lane 0.38%, top 2.33%, the worst net of each, fed at the bumps' M9 strap points, each lane at the power of its own sign-off (sign-off's ir) | R28L, R32 |
| bench | all runs pass, under 40 s together | 12 of 12 pass, in 19.3 s of RTL simulation at the top and 13.7 s at the lane | `make function` at f9b99e3 |
| four-state reset | no control output unknown after reset | 0 of 12 lane and 0 of 9 top control outputs unknown (`make check-four-state`, on the RTL) | `make own-checks` at 3ff21db |
| coverage | 90% of lines and branches | top 99.75% lines (1,622 of 1,626), 99.71% branches (694 of 696); lane 100% and 100% | `make function` at f9b99e3 |
| mutants, top | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20; survivors 8, 9, 21, 97 and 108 change no output (Kuusamo-CE verification) | `make function` at f9b99e3 |
| mutants, lane | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20; survivors 5, 23 and 105 change no output (Kuusamo-CE verification) | `make function` at f9b99e3 |

At six lanes the mismatched goal is 96 cycles a tile, which gives each lane
576 cycles a tile. A trace of the workload run at 4fd917d showed where a
tile's time went beyond its buffer cycles: the buffer stood idle for most of
the metadata round trip, because the next fill arrives one beat every three
cycles at most, and the packer's three entries filled up in the second pass.
The second pass now starts at the metadata grant and holds its payload until
the OKAY, and the packer offers each beat as it completes (Kuusamo-CE lane,
sections Mismatched tiles and Write beats and responses).

## What is signed off

The lane is signed off at the frozen outline: R28's lane passed `signoff
run`, SIGNOFF PASS with 29 checks, with the figures of R24 and R25, and
R32's lane, built again from an empty build folder, passed with the same
figures.

The top is not. R32's top routed with no violation. Its whole `signoff
run` reads SIGNOFF OPEN: 25 checks passed (bench, coverage, mutants,
equiv, lvs, clocks, ir and the rest), and five are open, each on its row
of `signoff/pending`: slack (setup -36.5 ps at SS), electrical (one lane
pin over its slew limit at SS, 0.0837 ns against 0.08 ns), the
mismatched throughput goal, record (its figures are R22's) and drc, on
the two rules that the tool counts inside the lanes' SRAMs (930 and 6
markers, all inside them by `make check-nested-markers`, which stands
in). Clocks pass, with the port registers within 40.8 ps of the mean at
SS against 44.4 ps. Of the project's own checks (`make own-checks` on
R32), flat timing fails at SS on setup (-21.0 ps), insertion (724.5 ps)
and skew (145.9 ps), and the routed lane's utilization fails its check
(59.1% against 56% +/- 2); tap spread, ring hops, read latency, scan
shift, four-state reset, hold buffers, SLVT, the nested drc markers and
the placed lane's and the top's floorplan pass. No top layout has SIGNOFF
PASS, and release 1.0 has not been cut. `signoff/pending` lists every check
that has not passed with its figure or reason, and Kuusamo-CE integration,
section Known limitations, gives the figures of each. runs, Fifteenth pass
and Sixteenth pass, have the details, and runs, Sixteenth pass, has run
R33, whose later bound on the port registers gave setup -19.2 ps at SS
and failed port skew, so the head does not build it.

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which
judges every level; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts
in `$FLOW_HOME` with OpenROAD and Yosys (with `read_slang`), KLayout, which
the flow runs to write the GDS, Verilator 5, Icarus Verilog, Python 3.11
with pytest, `rumur` for `make model`, and `xvfb-run` (Debian `xvfb`) for
`make lane-picture` and `make routed-pictures`.

## Use

The test command, which CI runs through `.ci/run` with `JOBS` and the flow's
threads set from the machine's cores:

    make -k -j 3 ci

It runs the reference model's tests, `signoff run --only
lock,design,bench,coverage,mutants` at both levels one after the other, and
beside them the lane's flow through global placement with its checks of
constraints, macros and supplies, `signoff run --early` on both levels, and
`scripts/check_floorplan.py` on the placed lane.

| target | what it does |
|---|---|
| `make signoff` | every level from RTL to GDS, `signoff run` at each level, then `make own-checks`; the top is built to its detailed routing on the lane's views after its tree while the lane routes, in a second make process, and takes the routed lane's views from its GDS on |
| `make handoff` | GDS, LEF, the lane's Liberty, netlists, sign-off's SPEF of each corner and the SDC of each mode in build/handoff, with a manifest (Kuusamo-CE integration, What you receive); `RUN=name` names the run |
| `make own-checks` | the project's own checks: scan shift, four-state reset, flat timing, H-tree tap spread, SLVT share, hold buffers, ring hops and read latency; `make own-checks-demo-fail` shows each failing on a bad input |
| `make cases` | writes the bench's cases in tests/cases from the reference model |
| `make model` | model-checks the ring link and the dependency tracker (outside CI) |
| `make bench` | the bench at both levels through `signoff` |
| `make lane-placed`, `make lane-report`, `make lane-check` | the lane through placement and timing repair, its timing report and its floorplan and scan checks |
| `make lane-cts`, `make lane-route`, `make lane-final`, `make lane-eco`, `make lane-abstract` | the lane's clock tree, routing and GDS, the repair of the routed lane on its extracted parasitics, and its abstract and timing views for the top |
| `make top-placed`, `make top-cts`, `make top-route`, `make top-eco`, `make top-final`, `make top-abstract` | the top through placement with the lane's abstract, its H-tree, routing and GDS; the first ECO, on the flow's extraction of the routed top by the lane's ECO script; the second ECO, in two rounds, each on sign-off's extraction of the layout before it (flow variants `signoff_eco_1` and then `signoff_eco`, whose final files are the top's) (`top-final` includes both ECOs); and the top's abstract |
| `make bumps` | writes the top's bump feed points for the drop analysis from the die size |
| `make routed-pictures` | draws the routed lane and top for this README (needs `xvfb-run`) |

`build/` is where every run writes; make it a link to a folder under
/var/cache. Each flow stage runs again when the content of its inputs
changes. The thread count of each stage is pinned in flow/flow.mk,
flow/lane.mk and flow/top.mk. `make signoff` exits 2 while the top's
sign-off or an own check fails.

## Contents

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking top-level bench, and the four-state benches of the own checks |
| model/ | the reference model, the case generator and the protocol models |
| tests/cases/ | the bench's cases, generated by model/make_cases.py |
| constraints/ | SDC for each level and mode |
| flow/ | ORFS settings and the project's floorplan, power-grid, scan and report scripts |
| scripts/ | the floorplan and scan check, the own checks beyond sign-off, the bump generator and the hand-off |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | plan, interface, lane, protocol models, verification, design review, integration |
| runs/ | the table of runs, the status and the run records |
