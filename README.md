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

![quad_xbar routed (run r16): xbar strip west, four slices east, the pass-through bus on M7 over the slices with its repeaters in the channels, the depth-port buffers along the east edge](runs/pictures/r16_quad_xbar_routed.png)

## Targets and results

The figures come from run r17 (commit f679811), one `RELEASE=1 make signoff`
in a clean checkout with an empty build folder, which rebuilt every level of
the first stepping to GDS and views, made the second stepping from those
routed databases by ECO, signed off all six configurations with the release
bars (SIGNOFF PASS with `--release`), compared with the record, and ran the
project's own checks on both steppings, the ECO count, the R5 run and the
hand-off with its read-back. The record in runs/signoff.csv was written by
run r16, `RECORD=1 make signoff` on commit b5150bd. Between the two, a fix
to the ECO's listing (f679811) changed the order in which the ECO repairs
the slice's slow nets, so the slice's second stepping differs slightly from
r16's and lies within the record's bars. r16's build, brought to f679811 by
its stamps, and r17's clean build are equal byte for byte at every stage,
level and stepping and in the hand-off (`make compare-builds`).
runs/r17_release.rst has the release run, runs/r16_record.rst the record,
and runs/runs.rst the table of runs.

| Target | Specification | First stepping (r17) | Second stepping (r17) |
|---|---|---|---|
| Core clock, SS, 5% OCV, 28 ps setup uncertainty | 0.943 ns | setup slack +42.7 ps (slice), +46.2 ps (xbar), +156.6 ps (top, timed with the partitions' views) | +1.6 ps, +46.2 ps, +156.6 ps |
| Hold at FF | slack >= 0 at 5 ps (first), 10 ps (second) | +10.1 ps, +8.1 ps, +13.0 ps | +5.1 ps, +2.7 ps, +8.0 ps |
| Hand-off read back in sign-off's timer | worst setup and hold of every level, mode and corner within 0.5 ps of sign-off, none below zero | all 72 figures equal to sign-off's (0.000 ps), none below zero | the same |
| Flat timing across the levels, SS and FF, both modes | slack >= 0 | setup +46.2 ps (func SS), hold +9.8 ps (FF), both modes, pass | setup +46.2 ps (func SS), hold +4.8 ps (FF, at 10 ps), both modes, pass |
| Max transition | 120 ps on data (first), 80 ps on every net (second) | met at every level (worst 119.7, 101.1 and 85.7 ps) | met at every level (worst 79.6, 79.6 and 79.4 ps; on no clocked path 78.1, 70.9 and 67.2 ps) |
| ECO changes | at most 3% of each level's instances | | 284 of 575, 11 of 820, 1 of 375 (added and resized, counted from the databases); no cell moved |
| Slice throughput, sustained workload | 1.0 quad per cycle | 1.0000 | same RTL |
| Port-to-queue write | at most 7 cycles | 6 cycles (RTL, held by assertions) | same RTL |
| Credit return | at most 4 cycles | 3 edges (RTL) | same RTL |
| Select and pop | one cycle | one cycle; met | same RTL |
| Cells placed, all levels | about 108,000 | 116,559 after routing (4 x 19,169 + 27,352 + 12,531, taps and fill excluded) | 117,361 (4 x 19,367 + 27,361 + 12,532) |
| Outline | locked die area per level | 9,783.24, 9,627.93, 59,256.85 um2 (goals pass); top 217.728 x 272.160 um (1.25:1) | frozen (frozen check) |
| Utilization (standard cells with taps, plus macros, over the core) | slice 52%, crossbar 50% | 53.3%, 50.3% after routing | 53.6%, 50.3% |
| Top channels | at most 12 um | widest 10.80 um | frozen |
| SLVT share | at most 35% of cells | 4.5%, 4.8%, 2.8% | 4.6%, 4.8%, 2.8% |
| Hold cells | under 8% of cell area | 4.22%, 3.02%, 7.63% | 4.19%, 3.02%, 7.63% (counted from the databases) |
| Port skew at the top | 5% of the period (47.2 ps) from the mean | 40.5 ps (SS) | frozen tree |
| Static IR drop, at about 3.0 mW a macro | 2% in a partition, 1% on the top grid | 0.24%, 0.13%, top 0.73% (VDD) | 0.24%, 0.13%, top 0.73% |
| Layers | partitions M1-M5, top M1-M7 | routed so; sign-off routing passes at every level | the same |
| DRC, LVS | clean | sign-off drc and lvs pass at every level | the same |
| Equivalence, netlist to RTL | proved | every level's final netlist (sign-off equiv and rtl) | the same |
| Mutants caught | 26 of 30, 14 of 20 in control | 29, 26, 29 of 30; 19, 20, 18 of 20 | the same RTL and bench |
| Second stepping projected on the first's base (R5) | within 3% of instances, hold cells under 8% | 236 of 575, 9 of 820, 1 of 375 projected changes (no hold end at 10 ps); hold cells 4.22%, 3.02%, 7.63% after | 284, 11 and 1 made |

The drop analysis charges each macro its Liberty power plus 1.5 mW, about
3.0 mW a macro on the workload, twice the specification's 1.5 mW, so it is
the stricter of the two. Power on the workload at TT: 30.2 mW a slice,
15.0 mW the crossbar, 148.7 mW all levels (r17, first stepping).

## Status

The RTL was frozen at commit 32bddfb (doc/plan.rst, section RTL freeze,
gives each level's outline). Since then one repair has changed it: a
`TILE_SIZE` or `SLICE_MAP` write that the APB side refuses while the
core-reset flag is high no longer lands when the flag falls before the write
completes (commit dd72db1, with the testbench's `flag_fall_write`). The top
was laid out again from it; the partitions' RTL is unchanged.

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
  (`make layout`), with hold at the top repaired at the fast corner alone and
  a post-route stage that times each corner as sign-off does (doc/plan.rst,
  section Flow and sign-off timing).
- The first stepping, signed off at every level with the release bars in
  r17 (recorded in r16), with the own checks (scan shift, four-state reset
  from the shortest legal reset, shares and channels, flat timing, floorplan
  on the routed layout) and the R5 run.
- The second stepping of every level: made by `make eco` (eco/ and
  flow/post_route_eco.tcl) within the 3% and 8% bars, with no cell moved,
  and signed off (signoff/LEVEL_s2.toml) with the release bars in r17, its
  own checks passing, flat timing across the levels included (hold +4.8 ps
  at 10 ps). Its 80 ps transition limit is set on the design
  (eco/stepping2.sdc), so it holds every net, those on no clocked path (the
  `scan_en` and `test_mode` trees and the reset ports' nets) included, in the
  ECO's repair and in sign-off. The timer takes the tightest limit at a pin,
  so the frozen clock network is held to 80 ps as well, and meets it as
  built.
- One extraction for every timing figure: the finish stage and the ECO
  extract the DEF as sign-off does, the partitions' timing views are written
  from that SPEF, and the hand-off carries it with an SDC for each mode and
  corner. The hand-off's read-back in sign-off's timer agrees with sign-off
  at all 72 figures of r17 (doc/integration.rst, sections Hand-off views and
  Steppings; tools/README.rst names the tool of each step).
- Content stamps over every input of every stage, synthesis included, and
  the kit's files; two builds of commit f679811 (r16's, brought to it by its
  stamps, and r17's clean build) are equal byte for byte at every stage and
  level of both steppings and in the hand-off (`make compare-builds`,
  runs/r17_release.rst).
- `make signoff` builds, signs off and checks both steppings; `make handoff`
  builds the hand-off views of both and reads them back, listed in
  doc/integration.rst.

Releases (each tagged vVERSION as well):

| Version | Commit | Run | What changed |
|---|---|---|---|
| 1.0 | bf8f70f | r12 | both steppings of every level signed off with `--release`; hand-off views of both steppings |
| 1.1 | eeecfad | r15 | views and hand-off on sign-off's extraction, the read-back held to sign-off at every level, mode, corner and stepping, the top rebuilt against the new views with its hold aimed at 18 ps (flat hold of the second stepping +1.7 ps), builds that repeat byte for byte |

Release 1.1 carries the refused holding write that lands. r17 passed the
release bars on commit f679811, which has no version yet.

Open:

- Nothing in signoff/pending, and no listed miss.

Left as they are:

- The top's hold cells are 7.63% of its cell area, under the 8% bar and
  above the plan's 6% aim (r15: 6.10%). With the new RTL the global-route
  estimate put one end at -9.8 ps, below the -2 ps margin, and the
  place-and-route tool's hold repair then also padded the ends that met the
  margin narrowly, 349 cells at that stage (runs/r16_record.rst). The flow
  was not changed.
- The top's port skew is 40.5 ps at SS against its 47.2 ps bar, and the
  second stepping's worst transitions are 79.6, 79.6 and 79.4 ps against
  80 ps. The slice's second-stepping setup slack is +1.6 ps, since its ECO's
  slew buffers lie on the input ports' paths.
- The routing stage's own repair rounds estimate on the place-and-route
  tool's extraction of its database; no figure is reported from them.

## Building and testing

The project needs the `signoff` command, which is its sign-off and must be on
the PATH, and the synthesis, place-and-route, simulation and equivalence tools
listed in tools/README.rst with their versions. Open tools (OpenROAD for
pictures, Verilator, KLayout) come from the machine.

| Command | What it does |
|---|---|
| `make test` | the checks of every landing: testbench, design rules and mutants of every level; synthesis; the slice through placement; equivalence of its netlist; the floorplan check; early sign-off of every level; the bad-input cases of the hand-off comparison and the build comparison |
| `make synth` | synthesis of every level into build/LEVEL/synth/ |
| `make layout` | every level from synthesis to GDS and partition views (partitions first); each stage runs again only when the content of what it reads changes |
| `make place LEVEL=quad_xbar` | every level through detailed placement |
| `make check_floorplan LEVEL=order_slice` | the floorplan and scan targets on a placed level |
| `make equivalence-placed LEVEL=order_slice` | equivalence of the placed, stitched netlist with the RTL |
| `make bench TEST=workload` | one testbench run in the simulator |
| `make bench_power_up` | the power-up run from random register start states, in the simulator and in Verilator |
| `make model` | the protocol models (outside CI) |
| `make own-checks` | the project's own checks of the final databases: scan shift, four-state reset, shares, flat timing and the floorplan on the routed layout |
| `make handoff` | the hand-off views of both steppings into build/handoff/s1 and s2 (`make handoff-s1` for the first), each mode and corner read back from the hand-off files alone in sign-off's timer |
| `make handoff-compare` | the read-back's worst setup and hold of every level, stepping, mode and corner against the sign-off runs' (0.5 ps, none below zero); `make handoff-compare-cases` shows it failing on bad inputs |
| `make compare-builds OTHER_BUILD=folder` | this build folder against another build of the same commit, byte for byte: every stage's database of each level, the finished layouts and views of both steppings and the hand-off, naming the first product that differs; `make compare-builds-cases` shows it failing on bad inputs |
| `make r5` | each level's routed base timed with the second stepping's figures, and the ECO that it needs projected against 3% of the instances and 8% of cell area in hold cells |
| `make cell-breakdown` | each level's cells by group after synthesis and after routing, and the partitions' utilization, as tables in build/cell_breakdown.rst |
| `make eco` | the second stepping by ECO on each level's routed base, into build/s2/ (partitions first; `make eco-LEVEL` for one) |
| `make eco-count` | cells added, resized and moved by the ECO against 3% of each level's cells, and the hold cells' share |
| `make signoff` | both steppings of every level: layout, the ECO, sign-off of all six configurations, the own checks of both, the ECO count, the R5 run and the hand-off views (`RECORD=1` writes runs/signoff.csv, `RELEASE=1` applies the release bars) |
| `make own-checks-s2` | the own checks on the second stepping's databases and sign-off runs, into build/checks/s2 |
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
