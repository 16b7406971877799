# welshite-XBAR: primitive-order quad crossbar

The quad crossbar carries 128-bit quad records from the four raster engines of a
desktop GPU to its four screen-interleaved depth slices, and hands each slice its
quads in primitive order, one quad per cycle per slice. It is built in ASAP7 at
1.06 GHz as three levels: the crossbar partition `xbar`, the slice partition
`order_slice` (placed four times, eight 128x64 SRAM macros each) and the top
`quad_xbar` with the raster link flops, a 576-bit pass-through bus, the APB3
registers and the reset synchronizers. The specification is doc/plan.rst, the
ports and registers are in doc/interface.rst, and doc/integration.rst has the
notes for chip integration.

![quad_xbar routed (run r05): xbar strip west, four slices east, the pass-through bus on M7 over the slices with its repeaters in the channels](runs/pictures/r05_quad_xbar_routed.png)

## Targets and results

Figures come from commit c8533a6 (run r05: every level rebuilt with `make
layout` and signed off whole by `make signoff`) and the earlier runs named;
runs/runs.rst has the table of runs and a record of each. `order_slice` and `xbar` are signed off (SIGNOFF PASS); `quad_xbar` is not: one hold end misses by 0.53 ps at FF and stands in signoff/pending for the ECO.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS, 5% OCV, 28 ps setup uncertainty | 0.943 ns | setup slack +34.8 ps (slice), +46.2 ps (xbar), +57.4 ps (top, timed with the partitions' views) | r05 |
| Hold at FF, 5 ps uncertainty | slack >= 0 | +8.8 ps, +8.1 ps, -0.53 ps at one end (open) | r05 |
| Flat timing across the levels, SS and FF, both modes | slack >= 0 | setup met at SS and FF in both modes (worst +46.2 ps, func SS); hold -0.2 ps at FF in both modes at the same top input end (open), +26.8 ps at SS | r05 |
| Slice throughput, sustained workload | 1.0 quad per cycle | 1.0000 (10,000 quads in 10,000 cycles per slice) | r05 |
| Port-to-queue write | at most 7 cycles | 6 cycles (RTL, held by assertions) | r02 |
| Credit return | at most 4 cycles | 3 edges (RTL) | r02 |
| Select and pop | one cycle | one cycle; the slice's worst path, met | r03, r05 |
| Cells placed, all levels | about 108,000 | 116,896 after routing (4 x 18,889 + 27,352 + 13,988, taps and fill excluded) | r05 |
| Outline | 1.25:1, long side north-south | 217.728 x 272.160 um (1.25:1) | r03 |
| Utilization | slice 52%, crossbar 50% | 53.1%, 50.3% after routing | r05 |
| Top channels | at most 12 um | widest 10.80 um | r05 |
| SLVT share | at most 35% of cells | 4.5%, 4.8%, 2.3% | r05 |
| Hold buffers | under 8% of cell area | 3.89%, 3.02%, 7.31% | r05 |
| Data max transition | 120 ps | met at every level (sign-off electrical) | r05 |
| Static IR drop | 2% in a partition, 1% on the top grid | 0.41%, 0.13%, top 0.73% (VDD) | r05 |
| Layers | partitions M1-M5, top M1-M7 | routed so; sign-off routing passes at every level | r05 |
| DRC, LVS | clean | router DRC 0; sign-off drc and lvs pass at every level | r05 |
| Equivalence, netlist to RTL | proved | every level's final netlist (sign-off equiv and rtl) | r05 |
| Second stepping on the first's routed base (R5) | failing endpoints within 3% of instances | 226 of 566 (slice), 9 of 820 (xbar), 274 of 419 (top), all slow data nets or, at the top, hold ends | r05 |

## Status

The RTL is frozen at commit 32bddfb; doc/plan.rst (section RTL freeze) gives
each level's outline.

Closed:

- Specification, interface, design review table and integration notes (doc/).
  The second review's cases are rows R9 to R14 of the design review.
- The whole RTL, with the project's own macro model and assertions of the three
  architectural limits. The crossbar holds a skid head that runs more than
  2044 sequences past the oldest bound of the slices, so the engines keep no
  span of their own.
- The self-checking top-level testbench with the reference model: eighteen
  tests in the twelve runs that the sign-off allows, each run passing, the
  workload at 1.0000. Mutants, coverage (90% of lines and branches) and the
  netlist simulations pass in every level's sign-off run.
- The Murphi models of the messages and of the slice pipeline (`make model`,
  about 7 minutes, outside CI), with the crossbar's span hold; their
  counterexamples are replayed by the testbench from tests/cases.
- Constraints by mode (func, shift) for every level, in ps, with the port budgets
  counted from the mean clock arrival.
- The layout flow from synthesis to GDS and partition views at every level
  (`make layout`, about 10 minutes), with scan stitched by location, the macro
  clock pins clocked ahead of their launching registers, the top's output
  stage clocked after the mean, and the top assembled from the partitions'
  views.
- `make signoff`: every level to GDS, the sign-off command on each level, the
  project's own checks (scan shift, four-state reset, shares and channels,
  flat timing) and the R5 run. In r05 the partitions passed as its first
  steps; the top was rebuilt after that and signed off alone (open on one hold
  end), so no single `make signoff` has yet run on the final files.
- CI adds coverage to the function checks.

Open:

- `quad_xbar` hold at FF: one end (scan_in[18] into the crossbar's scan
  input) misses by 0.53 ps at sign-off and by 0.2 ps in flat timing. A
  post-route hold margin of 1 ps cured it but took the top's hold cells to
  10.01% against 8%, so it is left to the ECO (one hold cell).
- Flat timing stays open with that end.
- The ECO of the second stepping and the hand-off views of both steppings.

## Building and testing

The project needs the `signoff` command, which is its sign-off and must be on
the PATH, and the synthesis, place-and-route, simulation and equivalence tools
listed in tools/README.rst with their versions. Open tools (OpenROAD for
pictures, Verilator, KLayout) come from the machine.

| Command | What it does |
|---|---|
| `make test` | the checks of every landing: testbench, design rules and mutants of every level; synthesis; the slice through placement; equivalence of its netlist; the floorplan check; early sign-off of every level |
| `make synth` | synthesis of every level into build/LEVEL/synth/ |
| `make layout` | every level from synthesis to GDS and partition views (partitions first) |
| `make place LEVEL=quad_xbar` | every level through detailed placement |
| `make check_floorplan LEVEL=order_slice` | the floorplan and scan targets on a placed level |
| `make equivalence-placed LEVEL=order_slice` | equivalence of the placed, stitched netlist with the RTL |
| `make bench TEST=workload` | one testbench run in the simulator |
| `make bench_power_up` | the power-up run from random register start states, in the simulator and in Verilator |
| `make model` | the protocol models (outside CI) |
| `make check-scan check-xstate check-shares check-flat-timing` | the project's own checks of the final databases |
| `make r5` | each level's routed base timed with the second stepping's figures, and the ECO that it needs projected against 3% of the instances and 8% of cell area in hold cells |
| `make cell-breakdown` | each level's cells by group after synthesis and after routing, and the partitions' utilization, as tables in build/cell_breakdown.rst |
| `make eco` | the second stepping by ECO on each level's routed base, into build/s2/ (partitions first; `make eco-LEVEL` for one) |
| `make eco-count` | cells added, resized and moved by the ECO against 3% of each level's cells, and the hold cells' share |
| `make signoff` | every level to GDS, sign-off of each, the own checks and the R5 run (`RECORD=1` writes runs/signoff.csv) |
| `signoff run signoff/LEVEL.toml` | sign-off of a level |
| `signoff run signoff/LEVEL_s2.toml` | sign-off of a level's second stepping |

`build/` holds every built file and is not committed.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | RTL by level, shared wrappers in rtl/common, the macro model in rtl/macros |
| tb/ | testbench and reference model |
| model/ | Murphi protocol models |
| constraints/ | SDC by level and mode |
| flow/ | layout scripts and per-level settings |
| tools/ | everything that names a tool of the flow |
| signoff/ | sign-off configurations and the locked limits |
| doc/ | specification and notes |
| eco/ | the second stepping's constraints, settings and make include |
| runs/ | run table, records and pictures |
| tests/cases/ | test inputs written by the project |
