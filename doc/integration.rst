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
views of the first stepping, made from the databases of run r12.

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
- ``test_mode`` and ``scan_en`` are 0 in functional mode. ``test_mode`` at 1
  bypasses the reset synchronizers.

Both resets are asynchronous at the port and have no hold check. The SDC
bounds ``rst_n`` to one core period (943 ps) and ``presetn`` to 10 ns from the
port to their synchronizers, without clock latency. With those bounds
``rst_n`` has 727.3 ps of slack at SS and ``presetn`` 4,712.3 ps. Every path
between ``clk`` and ``pclk`` is bounded to one core period in the same way.

Changing the tile table
=======================

The active tile size and slice table change only through a copy, which waits
until the core is idle. Software changes them as follows:

#. Stop the raster engines after a complete primitive, so that every
   primitive sent has been ended.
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
that pin's propagated arrival as the edge for the port delays. The pins were
resolved at the fast corner, where hold binds.

The chip's clock must reach ``clk`` so that the block's mean arrival lines up
with the registers outside it. The table gives the arrival from the ``clk``
and ``pclk`` pins of ``quad_xbar``, each register counted at the midpoint of
its early and late arrival.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 22 20 22

   * - Clock
     - Corner
     - Mean (ps)
     - Port registers from the mean (ps)
     - Reference pin from the mean (ps)
     - Output stage of ``pt_out`` from the mean (ps)
   * - ``clk``
     - SS
     - 313.1
     - -22.6 to +42.8
     - -13.8
     - +29.3 to +42.8
   * - ``clk``
     - TT
     - 240.6
     - -19.2 to +31.1
     - -9.4
     - +20.0 to +31.1
   * - ``clk``
     - FF
     - 201.6
     - -18.2 to +25.1
     - -7.2
     - +13.7 to +25.1
   * - ``pclk``
     - SS
     - 57.6
     - -1.0 to +2.0
     - -0.2
     -
   * - ``pclk``
     - TT
     - 43.7
     - -0.7 to +2.3
     - -0.1
     -
   * - ``pclk``
     - FF
     - 36.6
     - -0.9 to +2.4
     - 0.0
     -

The 576 registers of the second pass-through stage are clocked late on
purpose (specification, section Hold at the top's inputs), +29.3 to +42.8 ps
after the mean at SS. The reference pin of ``clk``
(``u_raster_link2.end_q``) is 7.2 ps before the mean at FF and 13.8 ps
before it at SS. The hand-off SDC names this pin. Port delays must be counted from
it, not from the mean itself, or the inputs gain that much hold and lose as
much setup.

Inside the partitions the registers lie close around the mean, and each
reference pin is within 3.5 ps of it.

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
     - 231.5
     - -8.7 to +7.2
     - -0.6
   * - xbar
     - FF
     - 151.9
     - -6.2 to +4.6
     - 0.0
   * - order_slice
     - SS
     - 230.2
     - -19.2 to +5.6
     - +3.5
   * - order_slice
     - FF
     - 135.0
     - -10.7 to +6.6
     - -0.1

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
     - +148.1
     - +3.6
   * - ``re<s>_credit`` out
     - 0.51
     - +156.0
     - +51.3
   * - ``pt_in`` in
     - 0.42
     - +307.5
     - +11.1
   * - ``pt_out`` out
     - 0.42
     - +233.9
     - +80.1
   * - ``ds<k>_ready`` in
     - 0.33
     - +163.3
     - +24.0
   * - ``ds<k>_valid``, ``_data`` out
     - 0.33
     - +235.9
     - +42.1
   * - ``apb_*`` in
     - 5.0
     - +4,088.4
     - +15.6
   * - ``apb_*`` out
     - 5.0
     - +4,445.9
     - +59.0
   * - ``scan_in`` in, 0.35 ns for bits 21 to 0 and 5.0 ns for bit 22
     - 0.35, 5.0
     - +177.5
     - +4.1
   * - ``scan_out`` out, as ``scan_in``
     - 0.35, 5.0
     - +58.7
     - +52.3

No end is below 0. In ``shift`` mode the scan ports have 5 ns and
+4,506.5 ps of setup slack, with the same hold.

These figures come from the router's timer on the hand-off files alone.
Two differences from sign-off matter at the chip:

- The SPEF comes from the router's extractor. Against sign-off's extraction of
  r05 (not measured again since) its nets carry 9.0% (``order_slice``), 7.8% (``xbar``) and 2.1%
  (``quad_xbar``) more capacitance and 1.1 to 1.6% less resistance in all.
  In r05 one hold end read -2.7 ps here and -0.5 ps with sign-off's SPEF.
- For an output check, sign-off's timer (OpenSTA) takes the reference pin's
  late arrival, and the router's timer takes its early arrival and credits the
  common clock path. At SS that was 37 ps at the top's outputs in r08, where
  sign-off read +75.7 ps at ``ds<k>_data`` and the table gave +38.7 ps. In
  r05, OpenSTA on the same hand-off files read what sign-off read there to
  0.7 ps, and the worst hold at FF agreed between the two timers to 0.1 ps.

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
     - +135.0
     - +13.0
   * - xbar ``link<s><k>_*`` out, ``link<s><k>_credit`` in
     - 0.565
     - +49.2
     - +17.7
   * - xbar ``slice<k>_oldest``, ``cfg_*``, ``rst_n`` in, ``stat_idle`` out
     - 0.565
     - +97.5
     - +15.9
   * - order_slice ``src<s>_*`` in and out
     - 0.565
     - +42.7
     - +14.2
   * - order_slice ``stat_*`` out, ``rst_n`` in
     - 0.565
     - +114.9
     - +23.3
   * - order_slice ``out_*``
     - 0.39
     - +127.0
     - +16.4
   * - scan ports of both, ``func``
     - 0.565
     - +112.5
     - +8.7

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V (0.63 V at SS
and 0.77 V at FF). The top grid on M6 and M7 feeds each partition's M5 grid
from above. Sign-off ran the sustained workload on the final netlists of run
r08 for the partitions and r12 for the top (first stepping; the second reads within 0.1 mW at each level). Its power and static drop on ``VDD`` are given below.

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
     - 0.12%
     - 2%
   * - quad_xbar grid
     - 147.7 for all levels (estimate)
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
``make handoff-s2`` one each. They take each level's routed database and
views from the layout flow, ``build/LEVEL/`` for the first stepping (after
``make layout``) and ``build/s2/LEVEL/`` for the second (after the ECO), and
rebuild none of them. A missing input stops the hand-off. Each product is
made again only when the content of its inputs changes.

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
       0 C), one corner per file
     - copied from the layout flow
   * - ``LEVEL_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics of the routed layout, each corner extracted in a session of
       its own with the kit's per-cut via resistances
     - extracted for the hand-off
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - stand-alone constraints of each mode, written from the mode's SDC on
       the routed netlist with propagated clocks
     - written for the hand-off

The kit has one set of extraction rules, so the three SPEF files of a level
carry the same parasitics. The committed SDC finds each mean arrival through a
Tcl procedure of the sign-off installation. The hand-off SDC holds the
resolved reference pins instead and needs nothing else. Before the manifest is
written, each mode is read back from the hand-off files alone, linked from
Liberty as a timer at the chip would read it. Its SDC must read without a
warning, every loaded net must have parasitics at every corner, and its slack
at FF must match the session that wrote the SDC to 0.05 ps. Taps and fill have
no timing view and are the only cells allowed without one.

``HANDOFF_THREADS`` sets the threads of each session (4 by default), and
``make -j`` runs sessions side by side. In run r12, ``make handoff`` wrote
both steppings (513 MB and 515 MB) in 235 s.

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
     - First stepping (r12)
     - Second stepping (r12)
   * - hold uncertainty, every clock
     - 5 ps
     - 10 ps
   * - maximum data transition
     - 120 ps
     - 80 ps
   * - instances added or resized (order_slice, xbar, quad_xbar)
     - none
     - 286, 11, 99 (limits 575, 820, 356), none moved
   * - setup slack at SS, sign-off (order_slice, xbar, quad_xbar)
     - +42.7, +46.2, +84.6 ps
     - +7.8, +46.2, +85.1 ps
   * - hold slack at FF, sign-off (order_slice, xbar, quad_xbar)
     - +10.1, +8.1, +7.0 ps
     - +5.2, +2.7, +2.0 ps
   * - setup slack at SS from the hand-off
     - +42.7, +39.8, +58.7 ps
     - +2.5, +39.8, +59.2 ps
   * - hold slack at FF from the hand-off
     - +10.2, +8.7, +3.7 ps
     - +5.4, +4.0, -1.0 ps
   * - mean arrival of ``clk`` at the top, SS and FF
     - 313.1, 201.6 ps
     - the same (the tree is frozen)
   * - ``clk`` reference pin of the top
     - ``u_raster_link2.end_q``
     - the same
   * - sign-off verdict
     - SIGNOFF PASS at every level, with ``--release``
     - SIGNOFF PASS at every level, with ``--release``

The hand-off figures are timed by the place-and-route tool on the hand-off
files. At the top's outputs that timer takes the reference register's early
arrival for setup where sign-off takes the late one, and its extraction reads
hold about 1 ps lower than sign-off's, so sign-off's figures rule: the top's
second stepping reads -1.0 ps of hold at ``re<s>_data`` there, +2.0 ps in
sign-off and +0.7 ps in the project's flat timing across the levels. The
partitions' figures are r08's, whose databases r12 rebuilt byte for byte.
The R5 run of r12 projected the ECO from the first stepping's routed layout
at 236, 9 and 70 changes (limits 575, 820, 356), with no hold end at 10 ps.
The Liberty views of each stepping are written from its own layout, and its
SDC carries its own figures.

The macro views inside the slices come from the ASAP7 kit's
``fakeregfile_128x64``, whose Liberty has a typical view only, so timing and
power at the macros are estimates at all corners.
