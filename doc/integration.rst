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

The bus crosses the die on M7 over the slice column, and the block uses all
layers up to M7. The chip may route over the block on M8 and above only.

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

Hand-off views
==============

Each view is built by the Makefile from a clean checkout, for each of the
three levels (``order_slice``, ``xbar`` and ``quad_xbar``) and for each
stepping.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - full layout, with the standard cells and the macros merged in
   * - LEF
     - abstract with pins, obstructions up to the top routing layer, and
       supply pins
   * - Liberty
     - timing model at SS (0.63 V, 100 C), FF (0.77 V, 0 C) and TT (0.7 V,
       25 C), one corner per file
   * - Netlist
     - Verilog of the routed layout, scan chains included
   * - SPEF
     - extracted parasitics of the routed layout
   * - SDC
     - constraints for the ``func`` and ``shift`` modes

The two steppings differ in their timing figures. The first uses a hold
uncertainty of 5 ps and a maximum data transition of 120 ps, and the second,
reached by an ECO on the first, uses 10 ps and 80 ps, with the same clock
tree, macros, pins, outline and power grid. The SDC and Liberty views of each
stepping carry its own figures.

The macro views inside the slices come from the ASAP7 kit's
``fakeregfile_128x64``, whose Liberty has a typical view only, so timing and
power at the macros are estimates at all corners.
