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

![quad_xbar routed (run r06): xbar strip west, four slices east, the pass-through bus on M7 over the slices with its repeaters in the channels](runs/pictures/r06_quad_xbar_routed.png)

## Targets and results

The first stepping's figures come from commit 27614db (run r06: one
`RECORD=1 make signoff` from a clean checkout with an empty build folder,
which rebuilt every level to GDS and views, signed each off and ran the own
checks and the R5 run). The second stepping's come from run r07, `make eco`
on the routed databases of an earlier whole run at 32dbd73, which r06
rebuilt byte for byte. runs/runs.rst has
the table of runs and a record of each.

First stepping: `order_slice`, `xbar` and `quad_xbar` are signed off
(SIGNOFF PASS at every level in one whole run), and the project's own checks
pass. Second stepping: not signed off. The crossbar passes every check but its
record (the runs were not recorded), and the
slice and the top meet their timing after the ECO, but slew misses 80 ps on a
few pins, most of which only the base can mend (signoff/pending).

| Target | Specification | First stepping (r06) | Second stepping (r07) |
|---|---|---|---|
| Core clock, SS, 5% OCV, 28 ps setup uncertainty | 0.943 ns | setup slack +25.9 ps (slice), +46.2 ps (xbar), +66.4 ps (top, timed with the partitions' views) | +31.3 ps, +46.2 ps (sign-off); +66.4 ps (top, the ECO's own timing, which reads as sign-off does) |
| Hold at FF | slack >= 0 at 5 ps (first), 10 ps (second) | +10.3 ps, +8.1 ps, +0.8 ps | +2.5 ps, +2.8 ps (sign-off); +0.06 ps (top, the ECO's own timing) |
| Flat timing across the levels, SS and FF, both modes | slack >= 0 | setup +42.8 ps (func SS), hold +5.9 ps (FF) | not run |
| Data max transition | 120 ps (first), 80 ps (second) | met at every level (worst 98.4 ps at the top) | open: 2 pins in the slice (84.4 ps worst) and 20 at the top (94.2 ps worst); met in the crossbar |
| ECO changes | at most 3% of each level's instances | | 268 of 567, 11 of 820, 114 of 398 (added and resized, counted from the databases) |
| Slice throughput, sustained workload | 1.0 quad per cycle | 1.0000 | same RTL |
| Port-to-queue write | at most 7 cycles | 6 cycles (RTL, held by assertions) | same RTL |
| Credit return | at most 4 cycles | 3 edges (RTL) | same RTL |
| Select and pop | one cycle | one cycle; the slice's worst path, met | same RTL |
| Cells placed, all levels | about 108,000 | 116,275 after routing (4 x 18,912 + 27,352 + 13,275, taps and fill excluded) | 116,978 |
| Outline | locked die area per level | 9,783.24, 9,627.93, 59,256.85 um2 (goals pass); top 217.728 x 272.160 um (1.25:1) | frozen |
| Utilization (standard cells with taps, plus macros, over the core) | slice 52%, crossbar 50% | 53.1%, 50.3% after routing (50.1%, 45.0% placed) | |
| Top channels | at most 12 um | widest 10.80 um | frozen |
| SLVT share | at most 35% of cells | 4.5%, 4.8%, 5.5% | |
| Hold buffers | under 8% of cell area | 3.96%, 3.02%, 5.61% | 3.93%, 3.02%, 5.61% (counted from the databases) |
| Port skew at the top | 5% of the period (47.2 ps) from the mean | 41.5 ps (SS) | frozen tree |
| Static IR drop, at about 3.0 mW a macro | 2% in a partition, 1% on the top grid | 0.39%, 0.13%, top 0.73% (VDD) | 0.38%, 0.13% (top not finished) |
| Layers | partitions M1-M5, top M1-M7 | routed so; sign-off routing passes at every level | |
| DRC, LVS | clean | sign-off drc and lvs pass at every level | pass in the slice and the crossbar (top not finished) |
| Equivalence, netlist to RTL | proved | every level's final netlist (sign-off equiv and rtl) | slice and crossbar pass |
| Mutants caught | 26 of 30, 14 of 20 in control | 29, 26, 29 of 30; 19, 20, 18 of 20 | 29 and 26 of 30 in the slice and the crossbar |
| Second stepping projected on the first's base (R5) | within 3% of instances, hold cells under 8% | 233 of 567, 9 of 820, 115 of 398 projected changes; top hold cells 5.61% after | 268, 11 and 114 made |

The drop analysis charges each macro its Liberty power plus 1.5 mW, about
3.0 mW a macro on the workload, twice the specification's 1.5 mW, so it is
the stricter of the two.

## Status

The RTL is frozen at commit 32bddfb; doc/plan.rst (section RTL freeze) gives
each level's outline.

Closed:

- Specification, interface, design review table and integration notes (doc/).
  The second review's cases are rows R9 to R14 of the design review.
- The whole RTL, with the project's own macro model and assertions of the three
  architectural limits.
- The self-checking top-level testbench with the reference model: the twelve
  runs that the sign-off allows, each passing, the workload at 1.0000.
- The Murphi models (`make model`, outside CI).
- Constraints by mode (func, shift) for every level, in ps, with the port
  budgets counted from the mean clock arrival.
- The layout flow from synthesis to GDS and partition views at every level
  (`make layout`, about 15 minutes), with hold at the top repaired at the
  fast corner alone and a post-route stage that times each corner as
  sign-off does (doc/plan.rst, section Flow and sign-off timing).
- The first stepping, signed off at every level in one whole `make signoff`
  (run r06), with the own checks (scan shift, four-state reset, shares and
  channels, flat timing, floorplan on the routed layout) and the R5 run.
- The second stepping's ECO (`make eco`, eco/ and flow/post_route_eco.tcl),
  its count against the 3% bar (`make eco-count`) and its sign-off
  configurations (signoff/LEVEL_s2.toml).
- Hand-off views of both steppings (`make handoff`), listed in
  doc/integration.rst.

Open:

- The second stepping is not signed off. In the slice the macro clock branch
  reaches 84.4 ps, and the ECO may not change the clock tree. At the top
  20 pins stay above 80 ps, most of them behind the slices' depth outputs,
  whose output buffers only the base can size. Both need a base change and a
  new base run.
- The second stepping's whole sign-off, its own checks and the release
  (`make signoff` does not yet build the second stepping).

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
| `make own-checks` | the project's own checks of the final databases: scan shift, four-state reset, shares, flat timing and the floorplan on the routed layout |
| `make handoff` | the hand-off views of both steppings into build/handoff/s1 and s2 (`make handoff-s1` for the first) |
| `make r5` | each level's routed base timed with the second stepping's figures, and the ECO that it needs projected against 3% of the instances and 8% of cell area in hold cells |
| `make cell-breakdown` | each level's cells by group after synthesis and after routing, and the partitions' utilization, as tables in build/cell_breakdown.rst |
| `make eco` | the second stepping by ECO on each level's routed base, into build/s2/ (partitions first; `make eco-LEVEL` for one) |
| `make eco-count` | cells added, resized and moved by the ECO against 3% of each level's cells, and the hold cells' share |
| `make signoff` | every level of the first stepping to GDS, sign-off of each, the own checks and the R5 run (`RECORD=1` writes runs/signoff.csv) |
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
