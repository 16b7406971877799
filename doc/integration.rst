================================
Quad crossbar: integration notes
================================

The quad crossbar sits between the four raster engines, which connect on its
west edge, and the four depth slices, which connect on its east edge beside
the slice partition that serves each of them. The 576-bit return bus of
another block passes through it from the north edge to the south edge. The
APB port, clocks, resets and scan ports are on the south edge. The block runs
on ``clk`` at 1.06 GHz and its APB unit on ``pclk`` at 100 MHz. Ports,
protocols, budgets and registers are specified in the interface
specification.

The block is handed off as two steppings of the same layout. The second is
reached by an ECO on the first and differs only in its timing figures
(section Steppings). Unless a figure says otherwise, it comes from the hand-off
views of the first stepping, made from the databases of run r17.

Raster engines
==============

- Each engine keeps a credit count that starts at zero after a core reset,
  adds one for each pulse on ``re<s>_credit`` and spends one on each beat,
  including a marker-only beat. A beat without a credit is a protocol
  violation that the block does not detect.
- The skid FIFO of eight entries covers the credit loop of eight cycles when
  the engine spends a credit on the edge after the one at which it samples it,
  a turnaround of one cycle. A slower engine is still correct, but each cycle
  of extra turnaround lengthens the loop by one, so a turnaround of two cycles
  gives eight beats in nine cycles.
- Each engine sends only the primitives whose ``seq[1:0]`` is its own number,
  in increasing wrapped sequence, ends each one exactly once, and after a
  core reset starts again at its own number.
- The engines need no view of which primitives have issued. When they run
  too far ahead of a slice that waits, the block stops returning their
  credits (interface specification, section Raster link).
- An engine presents no beat while the core is in reset, and its beats must
  come from flops that meet the raster link budget.

Depth slices
============

- Each depth slice takes quads over valid/ready at the slice's own port
  ``ds<k>``. ``ds<k>_ready`` may stay low as long as needed. The other
  slices go on until a skid FIFO holds a quad for the stalled slice at its
  head, or until the block's span hold stops the engines. The block makes
  progress only while each depth slice eventually raises ``ready`` again.
- ``ds<k>_ready`` drives only register enables inside the block, so it may
  come late in the cycle within its budget. ``ds<k>_valid`` and
  ``ds<k>_data`` come straight from the output flops of the slice partition.
- After a core reset the quads that were in the block are lost. A depth slice
  should be reset with the block.

Pass-through bus
================

The bus belongs to another block and only passes through. ``pt_out`` repeats
all 576 bits of ``pt_in`` two ``clk`` cycles later, in every cycle, and the
block reads no bit of it. The driving block must launch ``pt_in`` from flops
on ``clk`` within the pass-through budget, and the receiving block must
capture ``pt_out`` within the same budget on its side. Neither reset touches
the bus, so a word is never lost to a core reset, and during scan shift
``pt_out`` toggles.

The bus crosses the die on M7 over the slice column.

Clocks and resets
=================

- ``clk`` and ``pclk`` are asynchronous. In scan shift both run at 10 ns.
- At power-up, assert ``rst_n`` and ``presetn`` with both clocks running, and
  release them in either order.
- ``rst_n`` must stay low for the minimum time given in the interface
  specification (section Resets), with both clocks running, because the
  reset takes effect through synchronizer flops.
- Reset the raster engines and the depth slices together with ``rst_n``. The
  engines restart at sequence 0 and wait for the block's first credits.
- ``presetn`` may be asserted alone at any time. Traffic, the active
  configuration and a copy already requested are not affected, and the APB
  master should be reset with it.
- ``test_mode`` and ``scan_en`` are 0 in functional mode. ``test_mode`` is 1
  in scan test only. It bypasses the reset synchronizers, so a reset must then
  be low across a rising edge of each clock, and it holds every clock gate
  open, so the block carries no traffic.

Both resets are asynchronous at the port and have no hold check. The SDC
bounds ``rst_n`` to one core period (943 ps) and ``presetn`` to 10 ns from the
port to their synchronizers, without clock latency. With those bounds
``rst_n`` has 777.3 ps of slack at SS and ``presetn`` 4,648.6 ps. Every path
between ``clk`` and ``pclk`` is bounded to one core period in the same way.

Changing the tile table
=======================

The active tile size and slice table change only through a copy, which waits
until the core is idle. Software changes them as follows:

#. Stop the raster engines so that every primitive up to the newest one sent
   has been sent and ended.
#. Read ``STATUS`` until bit 5 (core idle) is set. The copy would wait by
   itself, but it holds the APB bus while it waits.
#. Write ``TILE_SIZE`` and ``SLICE_MAP``.
#. Write ``COPY``. The transfer completes once both active registers are
   loaded.
#. Read ``ACTIVE_TILE_SIZE`` and ``ACTIVE_SLICE_MAP`` if a check is wanted.
#. Restart the engines.

A core reset returns the holding and active registers to their defaults, so
software programs the table again after one. A core register access, or a
write to ``TILE_SIZE`` or ``SLICE_MAP``, that ends with ``apb_pslverr`` around
a core reset is repeated once the reset is over. After an APB reset that cut a
``COPY``, a write to ``TILE_SIZE`` or ``SLICE_MAP`` waits until that copy is
done, and like any copy it needs the core idle.

Scan
====

The block has 23 scan chains on ``scan_in[22:0]`` and ``scan_out[22:0]``,
shifted with ``scan_en`` at 1 and ``test_mode`` at 1 throughout test. Each
slice partition and the crossbar partition have four chains, and the top has
two chains on ``clk`` and one on ``pclk``. The bit of each chain is given in
the interface specification (section Scan). Synchronizer flops are not on
the chains. Chains are stitched by location after placement, so their order
changes with the layout.

Pins and layers
===============

Every port of a level is a pin on the edge that the specification gives
(section Pins). Pins on the west and east edges are on M4, and pins on the
north and south edges are on M5. Each level's abstract closes every layer
that the level routes on over its whole area, so a level above it routes
across only on higher layers. The chip may therefore route over the block on
M8 and above.

.. list-table::
   :header-rows: 1
   :widths: 13 17 14 16 12 14 14

   * - Level
     - Outline (um)
     - West
     - East
     - North
     - South
     - Layers
   * - quad_xbar
     - 217.728 x 272.160
     - ``re<s>_*``
     - ``ds<k>_*``
     - ``pt_in``
     - ``pt_out``, APB, clocks, resets, scan, test
     - M1 to M7
   * - xbar
     - 38.016 x 253.260
     - ``re<s>_*``
     - ``link<s><k>_*``, ``slice<k>_oldest``
     - none
     - clock, reset, scan, test, ``cfg_*``, ``stat_idle``
     - M1 to M5
   * - order_slice
     - 166.212 x 58.860
     - ``src<s>_*``, ``stat_oldest``
     - ``out_*``
     - none
     - clock, reset, scan, test, ``stat_*``
     - M1 to M5

The supply pins of ``quad_xbar`` are its M7 straps, 0.544 um wide at a pitch
of 5.4 um, running north to south over the whole die. Those of the
partitions are their M5 straps (0.312 um in ``xbar``, 0.12 um in
``order_slice``, both at 5.4 um), which the top's M6 grid lands on.

Clock arrival
=============

The top's clock tree drives the ``clk`` pin of each partition and is balanced
against the partitions' own insertion delay, so that the port registers of
all three levels share one mean arrival. Every port budget counts from that
mean. In the hand-off SDC each clock's budgets are given against one register
clock pin near the mean (``-reference_pin``), and a timer at the chip takes
that pin's propagated arrival as the edge for the port delays. The register
nearest the mean differs from corner to corner, so each mode has one SDC for
each corner, whose pins were resolved at that corner alone, as sign-off
resolves them (section Hand-off views).

The chip's clock must reach ``clk`` so that the block's mean arrival lines up
with the registers outside it. The table gives the arrival from the ``clk``
and ``pclk`` pins of ``quad_xbar``, each register counted at the midpoint of
its early and late arrival, and the reference pin of each corner's SDC.

.. list-table::
   :header-rows: 1
   :widths: 10 10 12 20 18 30

   * - Clock
     - Corner
     - Mean (ps)
     - Port registers from the mean (ps)
     - Output stage of ``pt_out`` from the mean (ps)
     - Reference pin, and its arrival from the mean (ps)
   * - ``clk``
     - SS
     - 323.6
     - -28.1 to +40.5
     - +26.9 to +40.5
     - ``u_apb_regs.read_holding_q[21]``, -9.3
   * - ``clk``
     - TT
     - 246.6
     - -21.4 to +30.2
     - +18.5 to +30.2
     - ``u_apb_regs.read_holding_q[21]``, -5.0
   * - ``clk``
     - FF
     - 205.8
     - -19.3 to +24.5
     - +13.7 to +24.5
     - ``u_raster_link0.data_q[22]``, -2.9
   * - ``pclk``
     - SS
     - 66.1
     - -0.8 to +1.6
     -
     - ``u_apb_regs.scratch_q[1]``, 0.0
   * - ``pclk``
     - TT
     - 49.2
     - -1.1 to +2.5
     -
     - ``u_apb_regs.slice_map_q[4]``, 0.0
   * - ``pclk``
     - FF
     - 40.5
     - -1.3 to +3.2
     -
     - ``u_apb_regs.scratch_q[2]``, 0.0

The 576 registers of the second pass-through stage are clocked late on
purpose (specification, section Hold at the top's inputs), +26.9 to +40.5 ps
after the mean at SS. They pull the mean of ``clk`` up, and at SS no other
register arrives later than 9.3 ps before it, so the reference pin of
``clk`` lies 9.3 ps before the mean at SS, 5.0 ps at TT and 2.9 ps at FF.
Those of ``pclk`` lie at the mean. Port delays must be counted from the pin
that the corner's SDC names, not from the mean itself, or the inputs gain
that much hold and lose as much setup.

Inside the partitions the registers lie close around the mean, and each
reference pin is within 0.1 ps of it.

.. list-table::
   :header-rows: 1
   :widths: 20 12 16 26 26

   * - Partition
     - Corner
     - Mean (ps)
     - Port registers from the mean (ps)
     - Reference pin from the mean (ps)
   * - xbar
     - SS
     - 231.3
     - -8.7 to +7.1
     - 0.0
   * - xbar
     - FF
     - 152.6
     - -6.4 to +4.2
     - 0.0
   * - order_slice
     - SS
     - 230.0
     - -19.0 to +6.3
     - 0.0
   * - order_slice
     - FF
     - 135.2
     - -10.7 to +6.3
     - 0.0

Port timing
===========

The budgets of the interface specification (section Port timing) are the
delays outside the block, and the SDC sets them as input and output delays
against the reference pin, with every minimum at 0. The table gives the
worst slack inside the block with those budgets, setup at SS and hold at FF,
for the ``func`` mode.

.. list-table::
   :header-rows: 1
   :widths: 40 14 16 16

   * - Ports of ``quad_xbar``
     - Budget (ns)
     - Setup slack, SS (ps)
     - Hold slack, FF (ps)
   * - ``re<s>_valid``, ``_end``, ``_data`` in
     - 0.51
     - +156.6
     - +13.0
   * - ``re<s>_credit`` out
     - 0.51
     - +228.2
     - +55.4
   * - ``pt_in`` in
     - 0.42
     - +268.2
     - +13.0
   * - ``pt_out`` out
     - 0.42
     - +216.5
     - +73.5
   * - ``ds<k>_ready`` in
     - 0.33
     - +161.5
     - +13.2
   * - ``ds<k>_valid``, ``_data`` out
     - 0.33
     - +266.5
     - +63.1
   * - ``apb_*`` in
     - 5.0
     - +4,099.2
     - +15.4
   * - ``apb_*`` out
     - 5.0
     - +4,523.6
     - +76.8
   * - ``scan_in`` in, 0.35 ns for bits 21 to 0 and 5.0 ns for bit 22
     - 0.35, 5.0
     - +160.5
     - +16.4
   * - ``scan_out`` out, as ``scan_in``
     - 0.35, 5.0
     - +183.3
     - +69.5

No end is below 0. In ``shift`` mode the scan ports have 5 ns and
+4,567.5 ps of setup slack, with the same hold.

These figures come from the hand-off's read-back: the timer that sign-off
runs (OpenSTA in OpenROAD), on the hand-off files alone, one mode and corner
a session. Its worst setup and hold agree with sign-off's at every level,
mode, corner and stepping (section Steppings).

The partition ports have the budgets derived in the specification (section
Port budgets), and the top meets them with the partitions' own views.

.. list-table::
   :header-rows: 1
   :widths: 40 14 16 16

   * - Ports of a partition
     - Budget (ns)
     - Setup slack, SS (ps)
     - Hold slack, FF (ps)
   * - xbar ``re<s>_*`` in, ``re<s>_credit`` out
     - 0.565
     - +139.4
     - +13.0
   * - xbar ``link<s><k>_*`` out, ``link<s><k>_credit`` in
     - 0.565
     - +75.9
     - +17.1
   * - xbar ``slice<k>_oldest``, ``cfg_*``, ``rst_n`` in, ``stat_idle`` out
     - 0.565
     - +124.9
     - +16.0
   * - order_slice ``src<s>_*`` in and out
     - 0.565
     - +42.7
     - +14.0
   * - order_slice ``stat_*`` out, ``rst_n`` in
     - 0.565
     - +131.8
     - +22.6
   * - order_slice ``out_*``
     - 0.39
     - +133.5
     - +15.9
   * - scan ports of both, ``func``
     - 0.565
     - +131.3
     - +8.1

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V (0.63 V at SS
and 0.77 V at FF). The top grid on M6 and M7 feeds each partition's M5 grid
from above. Sign-off ran the sustained workload on the final netlists of run
r17 (first stepping; the second reads within 0.2 mW at each level). Its power
and static drop on ``VDD`` are given below.

.. list-table::
   :header-rows: 1
   :widths: 22 20 18 18

   * - Level
     - Power (mW)
     - Static drop
     - Limit
   * - order_slice
     - 30.2 (estimate)
     - 0.24% (estimate)
     - 2%
   * - xbar
     - 15.0
     - 0.13%
     - 2%
   * - quad_xbar grid
     - 148.7 for all levels (estimate)
     - 0.73% (estimate)
     - 1%

The specification allows 1.5 mW for each ``fakeregfile_128x64``. Sign-off's
drop analysis adds 1.5 mW to each macro on top of the macro's own Liberty
power, which the specification puts at about 1.5 mW (section Power grid), so
each of the 32 macros counts about 3.0 mW. The drops above are therefore
taken at about twice the specification's macro power, and the drop at
1.5 mW a macro is at most these figures. The analysis was not run at
1.5 mW itself. The macro's Liberty is a typical view only, which makes every
figure that contains macro power an estimate.

Hand-off views
==============

``make handoff`` writes both steppings, and ``make handoff-s1`` and
``make handoff-s2`` one each. They take each level's routed database,
extraction and views from the layout flow, ``build/LEVEL/`` for the first
stepping (after ``make layout``) and ``build/s2/LEVEL/`` for the second (after
the ECO), and rebuild none of them. A missing input stops the hand-off. Each
product is made again only when the content of its inputs changes.
``make handoff-compare`` then holds the read-back to the sign-off runs.

Each stepping's files go to ``build/handoff/s1/`` or ``build/handoff/s2/``,
one folder for each level, with ``MANIFEST.sha256`` listing every file and its
checksum (``sha256sum -c MANIFEST.sha256`` in that folder checks them).

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - File in LEVEL/
     - Contents
     - Source
   * - ``LEVEL.gds``
     - full layout with the standard cells, and in ``quad_xbar`` the
       partitions, merged in. The kit's register file macro has no layout and
       stays an empty cell.
     - copied from the layout flow
   * - ``LEVEL.v``
     - Verilog of the routed layout, scan chains, taps and fill included
     - copied from the layout flow
   * - ``LEVEL.lef``
     - abstract with pins, supply pins and obstructions on every routing
       layer of the level
     - copied from the layout flow
   * - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V,
       0 C), one corner per file, each written in a session of its own from
       the SPEF below
     - copied from the layout flow
   * - ``LEVEL_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics of the routed layout, extracted from its DEF as sign-off
       extracts it, with the kit's rules and per-cut via resistances
     - copied from the layout flow (the finish stage, or the ECO)
   * - ``LEVEL_func_slow.sdc`` and so on, one for each mode (``func``,
       ``shift``) and corner (``slow``, ``typical``, ``fast``)
     - stand-alone constraints of the mode, written from the mode's SDC on
       the routed netlist with propagated clocks, with the reference pins
       resolved at that corner
     - written for the hand-off

The kit has one set of extraction rules, so the three SPEF files of a level
are the same extraction, the one that sign-off reads and that the level's
timing models were written from. The committed SDC finds each mean arrival
through a Tcl procedure of the sign-off installation. The hand-off SDC holds
the resolved reference pins instead and needs nothing else; it is written in
the timer that sign-off runs, one mode and corner a session.

Before the manifest is written, each mode and corner is read back from the
hand-off files alone in that timer: the kit's LEF and Liberty, the level's
netlist, parasitics and SDC, and the partitions' abstracts and timing views
from the same hand-off, timed with on-chip variation and with recovery,
removal and clock gating checks, as sign-off times them. Its SDC must read
without a warning, every loaded net must have parasitics, every cell but taps
and fill must have a timing view, and its worst setup and hold must match the
session that wrote the SDC to 0.05 ps. ``make handoff-compare`` then requires
the worst setup and hold of every level, stepping, mode and corner to agree
with the sign-off run's to 0.5 ps and none to be below zero
(``build/handoff/work/compare.txt``); ``make handoff-compare-cases`` shows it
failing on a read-back 0.6 ps off sign-off and on one below zero.

``HANDOFF_THREADS`` sets the threads of each session (2 by default), and
``make -j`` runs sessions side by side. In run r17, ``make -j6 handoff``
wrote and read back both steppings in 771 s.

Steppings
=========

The second stepping is reached by an ECO on the routed first stepping. It
keeps the clock tree, macros, pins, outline and power grid, and may add or
resize at most 3% of each level's instances. Its SDC is each mode's SDC of
the first stepping followed by ``eco/stepping2.sdc``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First stepping (r17)
     - Second stepping (r17)
   * - hold uncertainty, every clock
     - 5 ps
     - 10 ps
   * - maximum transition
     - 120 ps
     - 80 ps on every net, the clock network and nets on no clocked path
       (``scan_en``, ``test_mode``, the resets) included
   * - worst transition on no clocked path (order_slice, xbar, quad_xbar)
     - 107.8, 70.9, 67.2 ps
     - 78.1, 70.9, 67.2 ps
   * - instances added or resized (order_slice, xbar, quad_xbar)
     - none
     - 284, 11, 1 (limits 575, 820, 375), none moved
   * - ``clk`` reference pins of the top's SDC
     - one for each corner (section Clock arrival)
     - the same (the tree is frozen)
   * - sign-off verdict
     - SIGNOFF PASS at every level (run with ``--release``)
     - SIGNOFF PASS at every level (run with ``--release``)

Each stepping's timing is given three ways: sign-off, the read-back of the
hand-off files in sign-off's timer (section Hand-off views), and flat timing
across the levels, where the partitions' netlists and parasitics from their
own sign-off runs stand in for their views. Setup is at SS and hold at FF,
in ``func`` mode; ``shift`` mode reads the same hold and more setup.

First stepping (r17), 5 ps of hold uncertainty:

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Level
     - Check
     - Sign-off (ps)
     - Read-back (ps)
     - Flat timing (ps)
   * - order_slice
     - setup, SS
     - +42.7
     - +42.7
     - see all levels
   * - order_slice
     - hold, FF
     - +10.1
     - +10.1
     - see all levels
   * - xbar
     - setup, SS
     - +46.2
     - +46.2
     - see all levels
   * - xbar
     - hold, FF
     - +8.1
     - +8.1
     - see all levels
   * - quad_xbar
     - setup, SS
     - +156.6
     - +156.6
     - see all levels
   * - quad_xbar
     - hold, FF
     - +13.0
     - +13.0
     - see all levels
   * - all levels, flat
     - setup, SS
     -
     -
     - +46.2
   * - all levels, flat
     - hold, FF
     -
     -
     - +9.8

Second stepping (r17), 10 ps of hold uncertainty:

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Level
     - Check
     - Sign-off (ps)
     - Read-back (ps)
     - Flat timing (ps)
   * - order_slice
     - setup, SS
     - +1.6
     - +1.6
     - see all levels
   * - order_slice
     - hold, FF
     - +5.1
     - +5.1
     - see all levels
   * - xbar
     - setup, SS
     - +46.2
     - +46.2
     - see all levels
   * - xbar
     - hold, FF
     - +2.7
     - +2.7
     - see all levels
   * - quad_xbar
     - setup, SS
     - +156.6
     - +156.6
     - see all levels
   * - quad_xbar
     - hold, FF
     - +8.0
     - +8.0
     - see all levels
   * - all levels, flat
     - setup, SS
     -
     -
     - +46.2
   * - all levels, flat
     - hold, FF
     -
     -
     - +4.8

The read-back agrees with sign-off at every level, mode, corner and stepping
(72 figures) to 0.000 ps, none below zero (``build/handoff/work/compare.txt``
of r17). Flat timing counts the port budgets from the mean clock arrival of
all the registers of the flat design, the partitions' included, and at FF
the register nearest that mean can arrive several picoseconds before the
top's own reference register, which the hand-off SDC names (6.3 ps in run
r13). The top's post-route repair therefore aims hold at 18 ps, 8 ps above
the second stepping's 10 ps. In r17 the worst flat hold end lies inside the
crossbar (``g_source[1].u_ingress``), at +9.8 ps in the first stepping and
+4.8 ps in the second, and no input of the top is among the ten worst
``clk`` ends. ``make flat-timing-func-FF FLAT_SUFFIX=_s2
FLAT_SDC=build/handoff/s2/quad_xbar/quad_xbar_func_fast.sdc`` reads the
top's ports with the hand-off SDC instead.
The R5 run of r17 projected the ECO from the first stepping's routed layout
at 236, 9 and 1 changes (limits 575, 820, 375), with no hold end at 10 ps.
The Liberty views of each stepping are written from its own layout, and its
SDC carries its own figures.

The macro views inside the slices come from the ASAP7 kit's
``fakeregfile_128x64``, whose Liberty has a typical view only, so timing and
power at the macros are estimates at all corners.
