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

![quad_xbar routed (run r04): xbar strip west, four slices east, the pass-through bus on M7 over the slices with its repeaters in the channels](runs/pictures/r04_quad_xbar_routed.png)

## Targets and results

Figures come from commit f62547b (layout and sign-off, run r04) and the
earlier runs named; runs/runs.rst has the table of runs and a record of each.
`order_slice` and `xbar` are signed off (SIGNOFF PASS); `quad_xbar` is not.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS, 5% OCV, 28 ps setup uncertainty | 0.943 ns | setup slack +16.4 ps (slice), +97.2 ps (xbar), +107.5 ps (top, timed with the partitions' views) | r04 |
| Hold at FF, 5 ps uncertainty | slack >= 0 | +9.7 ps, +8.1 ps, +14.1 ps | r04 |
| Slice throughput, sustained workload | 1.0 quad per cycle | 1.0000 (10,000 quads in 10,000 cycles per slice) | r02 |
| Port-to-queue write | at most 7 cycles | 6 cycles (RTL, held by assertions) | r02 |
| Credit return | at most 4 cycles | 3 edges (RTL) | r02 |
| Select and pop | one cycle | one cycle; the slice's worst path, met | r03, r04 |
| Cells placed, all levels | about 108,000 | 114,070 after routing (4 x 18,795 + 25,980 + 12,910, taps and fill excluded) | r04 |
| Outline | 1.25:1, long side north-south | 217.728 x 272.160 um (1.25:1) | r03 |
| Utilization | slice 52%, crossbar 50% | 53%, 53% after routing | r04 |
| Top channels | at most 12 um | widest 10.80 um | r04 |
| SLVT share | at most 35% of cells | 4.6%, 4.3%, 3.3% | r04 |
| Hold buffers | under 8% of cell area | 3.79%, 2.40%, 21.39% (top: open) | r04 |
| Data max transition | 120 ps | met at every level (sign-off electrical) | r04 |
| Static IR drop | 2% in a partition, 1% on the top grid | partitions pass; top 2.11% VDD, 1.77% VSS (open) | r04 |
| Layers | partitions M1-M5, top M1-M7 | routed so; sign-off routing passes at every level | r04 |
| DRC, LVS | clean | router DRC 0; sign-off drc and lvs pass on both partitions | r04 |
| Equivalence, netlist to RTL | proved | every level's final netlist (sign-off equiv and rtl) | r04 |

## Status

Closed:

- Specification, interface, design review table and integration notes (doc/).
- The whole RTL, with the project's own macro model and assertions of the three
  architectural limits.
- The self-checking top-level testbench with the reference model, in eighteen
  runs. Four of them (span_limit, span_hold, short_core_reset, pass_through)
  check rules of the interface specification that the RTL does not meet yet
  and fail on it. The other fourteen pass, and the workload gives 1.0000.
  Mutants pass at every level (slice 29, crossbar 26, top 28 of 30 caught;
  r02), before these runs were added. Coverage reaches
  the 90% line and branch bars at every level.
- The Murphi models of the messages and of the slice pipeline (`make model`,
  about 11 minutes, outside CI): credits, data, order and drain hold at their
  sizes; their counterexamples are replayed by the testbench from tests/cases.
- Constraints by mode (func, shift) for every level, in ps, with the port budgets
  counted from the mean clock arrival.
- The layout flow from synthesis to GDS and partition views at every level
  (`make layout`, about 9 minutes), with scan stitched by location, the macro
  clock pins clocked ahead of their launching registers, and the top
  assembled from the partitions' views.
- Sign-off of `order_slice` and `xbar`: SIGNOFF PASS (r04).
- The project's own scan shift and four-state reset simulations pass at every
  level, the top's through the partitions' chains.

Open (each stands in signoff/pending with its figure):

- `quad_xbar` crossings: presetn reaches APB-side registers through the test
  bypass mux and the reset synchronizer's asynchronous assert.
- `quad_xbar` static drop: 2.11% on VDD against the top grid's 1%.
- The top's hold-buffer share: 21.39% against 8%, from hold repair on every
  input port.
- Flat timing across the levels has not been run.
- The R5 run (the routed base timed with the second stepping's figures),
  `make signoff`, RTL freeze, the ECO and the hand-off views of both
  steppings.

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
