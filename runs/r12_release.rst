r12: the release run
====================

Commit bf8f70f, in a clean checkout with an empty build folder:
``RELEASE=1 make signoff`` (125 min). It rebuilt the first stepping of
every level to GDS and views, made the second stepping by ECO, ran the
sign-off command with ``--release`` on all six configurations, whose record
check compared each run's figures with runs/signoff.csv (the partitions'
rows from r08, the top's from r10), and ran the own checks of both
steppings, the ECO count, the R5 run and the hand-off views.

The partitions' routed databases of both steppings equal r08's byte for
byte. The top differs from r10 and r11 only from its post-route hold repair
on, which now aims at 12 ps (commit bf8f70f).

Verdicts
--------

Sign-off with ``--release``::

    SIGNOFF PASS order_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS xbar: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS quad_xbar: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS order_slice_s2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS xbar_s2: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS quad_xbar_s2: 31 passed; not applicable: antenna, rebuilt, faults

Steps::

    PASS layout (722 s)
    PASS eco (863 s)
    PASS signoff_order_slice (1708 s)
    PASS signoff_order_slice_s2 (2370 s)
    PASS signoff_xbar (2028 s)
    PASS signoff_xbar_s2 (2616 s)
    PASS signoff_quad_xbar (1865 s)
    PASS signoff_quad_xbar_s2 (2216 s)
    PASS own_checks (786 s)
    PASS r5 (567 s)
    PASS own_checks_s2 (838 s)
    PASS eco_count (14 s)
    PASS handoff (235 s)
    0 failed
    0 failed

The own checks
--------------

Flat timing across the levels, from the hand-off SDC's reference pins::

    first stepping (5 ps)
    flat func SS setup_wns 46.2 ps hold_wns 27.4 ps unannotated 0
    flat func FF setup_wns 265.8 ps hold_wns 5.5 ps unannotated 0
    flat shift SS setup_wns 4107.1 ps hold_wns 27.4 ps unannotated 0
    flat shift FF setup_wns 4558.3 ps hold_wns 5.5 ps unannotated 0
    second stepping (10 ps)
    flat func SS setup_wns 46.2 ps hold_wns 23.0 ps unannotated 0
    flat func FF setup_wns 266.2 ps hold_wns 0.7 ps unannotated 0
    flat shift SS setup_wns 4107.1 ps hold_wns 23.0 ps unannotated 0
    flat shift FF setup_wns 4558.3 ps hold_wns 0.7 ps unannotated 0

Shares, from the databases::

    first stepping
    order_slice: SLVT 856 cells, 4.5% of cells (at most 35%)
    order_slice: hold buffers 1422, 117.8 um2, 4.22% of cell area (under 8%)
    PASS: order_slice meets the SLVT and hold-buffer targets
    xbar: SLVT 1303 cells, 4.8% of cells (at most 35%)
    xbar: hold buffers 1532, 139.3 um2, 3.02% of cell area (under 8%)
    PASS: xbar meets the SLVT and hold-buffer targets
    quad_xbar: SLVT 261 cells, 2.2% of cells (at most 35%)
    quad_xbar: hold buffers 1175, 98.8 um2, 6.30% of cell area (under 8%)
    PASS: quad_xbar meets the SLVT and hold-buffer targets and the channel width
    second stepping
    order_slice: SLVT 893 cells, 4.6% of cells (at most 35%)
    order_slice: hold buffers 1422, 117.8 um2, 4.19% of cell area (under 8%)
    PASS: order_slice meets the SLVT and hold-buffer targets
    xbar: SLVT 1304 cells, 4.8% of cells (at most 35%)
    xbar: hold buffers 1532, 139.3 um2, 3.02% of cell area (under 8%)
    PASS: xbar meets the SLVT and hold-buffer targets
    quad_xbar: SLVT 285 cells, 2.4% of cells (at most 35%)
    quad_xbar: hold buffers 1194, 100.1 um2, 6.38% of cell area (under 8%)
    PASS: quad_xbar meets the SLVT and hold-buffer targets and the channel width

Scan shift, four-state reset and the floorplan check on the routed layout
passed at every level of both steppings.

The top's hold repair
---------------------

The first stepping's post-route repair at the top, timed at 12 ps: 143 ends
below 0 in round 1 (worst -5.4 ps), where it grew 67 hold cells and added
76; 3 ends in round 2 (worst -0.008 ps), one grown and two added; none in
round 3 (worst +0.003 ps at 12 ps). Sign-off reads the first stepping's top
at +7.0 ps of hold at 5 ps (``re2_data[69]``).

The second stepping's ECO
-------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup before / after (ps)
     - Hold before / after (ps, sign-off at 5 / 10 ps)
     - Hold ends before
     - Slow nets before / after
     - Rounds
     - Added + resized (limit)
     - Moved
     - Hold cells of cell area
   * - order_slice
     - +42.7 / +7.8
     - +10.1 / +5.2
     - 0
     - 235 / 0
     - 6
     - 198 + 88 = 286 (575)
     - 0
     - 4.19%
   * - xbar
     - +46.2 / +46.2
     - +8.1 / +2.7
     - 0
     - 9 / 0
     - 4
     - 9 + 2 = 11 (820)
     - 0
     - 3.02%
   * - quad_xbar
     - +84.6 / +85.1
     - +7.0 / +2.0
     - 0
     - 70 / 0
     - 3
     - 19 + 80 = 99 (356)
     - 0
     - 6.38%

The partitions' ECO is r08's, byte for byte (runs/r08_release.rst). At the
top, round 1 sized 68 drivers for 70 slow nets (limit 80 ps, aim 79 ps) and
left two kept nets; that sizing took 27 ends below the ECO's aim of 12 ps,
which round 2 mended by growing 8 hold cells and adding 19, beside sizing 4
drivers; round 3 found nothing. ``make eco-count``::

    eco count: base cells 19169, limit 575 (3%), added 198, resized 88, removed 0, moved 0
    eco count: hold cells 4.19% of cell area (0 by master HB*, 1422 by name)
    PASS
    eco count: base cells 27352, limit 820 (3%), added 9, resized 2, removed 0, moved 0
    eco count: hold cells 3.02% of cell area (0 by master HB*, 1532 by name)
    PASS
    eco count: base cells 11884, limit 356 (3%), added 19, resized 80, removed 0, moved 0
    eco count: hold cells 6.38% of cell area (1193 by master HB*, 1193 by name)
    PASS

R5 against the ECO
------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Hold ends projected
     - Slow nets projected
     - Projected changes (limit)
     - Made (added + resized)
     - Hold cells projected, made
   * - order_slice
     - 0
     - 236
     - 236 (575)
     - 286
     - 4.22%, 4.19%
   * - xbar
     - 0
     - 9
     - 9 (820)
     - 11
     - 3.02%, 3.02%
   * - quad_xbar
     - 0
     - 70
     - 70 (356)
     - 99
     - 6.30%, 6.38%

The projection counts one edit for each end that misses at 10 ps and each
slow net. The top's ECO made more than projected because it aims hold at
12 ps, and the sizing of its first round took ends below that aim.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - quad_xbar
     - quad_xbar_s2
   * - Setup slack, worst (func SS)
     - +84.6 ps (``u_slice0/scan_out[2]`` to ``scan_out[2]``)
     - +85.1
   * - Hold slack, worst (FF)
     - +7.0 ps at 5 ps (``re2_data[69]``)
     - +2.0 at 10 ps
   * - Worst data transition (SS)
     - 97.8 ps of 120
     - 79.0 ps of 80
   * - Port skew, clk (func SS)
     - 39.7 ps of 47.2
     - 40.0 ps of 47.2
   * - Static drop, VDD / VSS
     - 0.73% / 0.62% of 1%
     - 0.73% / 0.63% of 1%
   * - Power
     - 147.7 mW
     - 147.8 mW
   * - Cell area (top cells only)
     - 1,568.0 um2
     - 1,569.2
   * - Placed cells (top)
     - 11,884
     - 11,903

The partitions' figures are r08's (runs/r08_release.rst): setup +42.7 and
+46.2 ps, hold +10.1 and +8.1 ps in the first stepping; +7.8 and +46.2 ps,
+5.2 and +2.7 ps in the second; power 30.2 mW a slice and 15.0 mW the
crossbar.

Release
-------

Release 1.0 is tagged v1.0 on commit bf8f70f, the commit that this run
built. The tag had stood on 0677a44 (r09), with the top's second stepping
not signed off under the rule for a target that misses after three
attempts; it was moved to bf8f70f now that all six configurations and the
own checks of both steppings pass.

Pictures: r12_order_slice_routed.png, r12_xbar_routed.png and
r12_quad_xbar_routed.png, the first stepping's routed layouts.
