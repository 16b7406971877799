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

![quad_xbar after detailed placement (run r03): xbar strip west, four slices east, top flops in the channels](runs/pictures/r03_quad_xbar_placed.png)

## Targets and results

Figures come from commit b03dd46 and the runs named; runs/runs.rst has the table
of runs and a record of each.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 28 ps setup uncertainty | 0.943 ns | placement WNS +75.5 ps (slice), +136.1 ps (xbar), +138.8 ps (top), ideal clocks | r03 |
| Hold at FF, 5 ps uncertainty | slack >= 0 | not run | |
| Slice throughput, sustained workload | 1.0 quad per cycle | 1.0000 (10,000 quads in 10,000 cycles per slice) | r02 |
| Port-to-queue write | at most 7 cycles | 6 cycles (RTL, held by assertions) | r02 |
| Credit return | at most 4 cycles | 3 edges (RTL) | r02 |
| Select and pop | one cycle | one cycle, worst placed path of the slice, +75.5 ps | r03 |
| Cells placed, all levels | about 108,000 | 94,179 (4 x 15,518 + 21,010 + 11,097, taps excluded) | r03 |
| Outline | 1.25:1, long side north-south | 217.728 x 272.160 um (1.25:1) | r03 |
| Utilization | slice 52%, crossbar 50% | 49.9%, 47.7% at detailed placement, before clock tree and repair | r03 |
| Top channels | at most 12 um | 12 um at most by construction (floorplan check passes) | r03 |
| SLVT share | at most 35% of cells | 0.1%, 0.0%, 4.3% | r03 |
| Data max transition | 120 ps | not measured | |
| Hold buffers | under 8% of cell area | not run | |
| Static IR drop | 3% per rail (2% partition, 1% top) | not run | |
| Layers | partitions M1-M5, top M1-M7 | set in the flow; routing not run | |
| Equivalence, netlist to RTL | proved | synthesized netlists of all three levels and the placed slice netlist: equivalent | r01, r03 |

## Status

Closed:

- Specification, interface, design review table and integration notes (doc/).
- The whole RTL, with the project's own macro model and assertions of the three
  architectural limits.
- The self-checking top-level testbench with the reference model: all twelve
  runs pass at every level; the workload gives 1.0000. Mutants pass at every
  level (slice 29, crossbar 26, top 28 of 30 caught; r02).
- Constraints by mode (func, shift) for every level, in ps, with the port budgets
  counted from the mean clock arrival.
- Synthesis, floorplan, power grid, scan flop swap, global placement, scan
  stitching by location and detailed placement of every level, with partition
  abstracts feeding the top; every level meets the placement timing target.
- `signoff run --early` passes (PARTIAL) on every level.
- The Murphi models of the messages and of the slice pipeline (`make model`,
  about 11 minutes, outside CI): credits, data, order and drain hold at their
  sizes; their counterexamples are replayed by the testbench from tests/cases.
- Coverage: the twelve runs reach the 90% line and branch bars at every level.

Open:

- Clock trees, routing, GDS, the partitions' Liberty views by corner and the
  whole sign-off of every level; nothing is signed off.
- Hold, slew, IR drop, hold-buffer share and shift-mode timing are unmeasured.
- The second stepping's figures (hold uncertainty 10 ps, transition 80 ps) and
  the ECO.
- Coverage in CI, which joins at RTL freeze.

## Building and testing

The project needs the `signoff` command, which is its sign-off and must be on
the PATH, and the synthesis, place-and-route, simulation and equivalence tools
listed in tools/README.rst with their versions. Open tools (OpenROAD for
pictures, Verilator, KLayout) come from the machine.

| Command | What it does |
|---|---|
| `make test` | the checks of every landing: testbench, design rules and mutants of every level; synthesis; the slice through placement; equivalence of its netlist; the floorplan check; early sign-off of every level |
| `make synth` | synthesis of every level into build/LEVEL/synth/ |
| `make place LEVEL=quad_xbar` | every level through detailed placement (partitions first) |
| `make check_floorplan LEVEL=order_slice` | the floorplan and scan targets on a placed level |
| `make equivalence-placed LEVEL=order_slice` | equivalence of the placed, stitched netlist with the RTL |
| `make bench TEST=workload` | one testbench run in the simulator |
| `make model` | the protocol models (outside CI) |
| `signoff run signoff/LEVEL.toml` | sign-off of a level |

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
| runs/ | run table, records and pictures |
| tests/cases/ | test inputs written by the project |
