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

**Status: not signed off.** This is the trial-netlist stage. Both levels are
at full size and pass the bench. The lane is placed with timing met at SS; the
top is placed but misses setup by 342 ps (runs/top_placement.rst gives the
paths and the fixes that follow). Nothing is routed, and `signoff/pending`
lists every check that has not passed yet, with its reason.

## Targets and measured results

Figures come from the runs named; runs/README.rst has the table of runs.

| target | specification | measured | run |
|---|---|---|---|
| engine clock, lane | 1.125 GHz (888.89 ps) at SS | setup WNS +27.7 ps after placement, estimated parasitics | R3 |
| engine clock, top | 1.125 GHz (888.89 ps) at SS | setup WNS -342.2 ps after placement (open) | R4 |
| matched throughput | at least 60 B a cycle | 62.66 B a cycle | bench workload, 5887b86 |
| mismatched throughput | at most 72 cycles a tile | 100.14 cycles a tile at 6 lanes (open, see below) | bench workload, 5887b86 |
| lane utilization | 56% | 54.3% after placement and repair | R3 |
| lane cells | 24,000 planned, 72,000 at most | 49,500 synthesized | R1 |
| top cells | 14,000 planned, 42,000 at most | 32,547 synthesized (6 lanes) | R1 |
| channels between lanes | at most 8 um | 7.776 um by construction | R3 outline |
| layers | lane M1 to M5, top to M7, M8 and M9 for power | lane placed with M5 as its top layer | R3 |
| read data to the farthest tile buffer | at most 5 cycles | 5 cycles by construction (port, spine and lane registers, two row writes) | RTL |
| hold buffers | under 10% of cell area | not measured yet | |
| SLVT | at most 35% of cells | not measured yet | |
| clock tap spread, skew, insertion | 25 ps, 100 ps, 595 ps | not built yet | |
| static IR drop | 0.5% lane, 2.5% top | not built yet | |
| bench | all runs pass | 12 of 12 pass, 21 s of simulation | make function, this commit |
| coverage | 90% of lines and branches | 99.7% lines, 99.6% branches (top, 8 lanes, before ad1900c) | |
| mutants, top | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | make function, this commit |
| mutants, lane | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | make function, this commit |

The mismatched goal assumes eight lanes. At six lanes the plan's own bound is
520 / 6 = 86.7 cycles a tile, and the lane's tile time is about 600 cycles
against the planned 520, because the recompressor holds one tile's statistics
at a time. The requirements let this throughput scale with the lane count, so
the goal stands open in `signoff/pending` with that reason.

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which
judges every level; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts
in `$FLOW_HOME` with OpenROAD and Yosys (with `read_slang`), Verilator 5,
Icarus Verilog, Python 3.11 with pytest, `rumur` for `make model`, and
`xvfb-run` (Debian `xvfb`) for `make lane-picture`.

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
| `make lane-placed`, `make lane-report`, `make lane-check` | the lane through placement and timing repair, its timing report and its floorplan checks |
| `make top-placed` | the top through placement with the lane's abstract |

`build/` is where every run writes; make it a link to a folder under
/var/cache. Each flow stage runs again when the content of its inputs changes.

## Contents

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking top-level bench |
| model/ | the reference model, the case generator and the protocol models |
| tests/cases/ | the bench's cases, generated by model/make_cases.py |
| constraints/ | SDC for each level and mode |
| flow/ | ORFS settings and the project's floorplan, power-grid, scan and report scripts |
| scripts/ | the floorplan and scan check |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | plan, interface, lane, protocol models, design review, integration notes |
| runs/ | the table of runs and their records |
