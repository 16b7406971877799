r11: release run, all six configurations signed off, one own check missed
=========================================================================

Commit a940293, in a clean checkout with an empty build folder:
``RELEASE=1 make signoff`` (107 min). It rebuilt the first stepping of every
level to GDS and views, made the second stepping by ECO, ran the sign-off
command with ``--release`` on all six configurations, and ran the own checks
of both steppings, the ECO count, the R5 run and the hand-off views.

The partitions' routed databases of both steppings equal r08's byte for
byte, and the top's of both steppings equal r10's (the final DEF of each), so
every figure of r10 (runs/r10_top.rst) and of r08's partitions stands for
this run too.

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

    PASS layout (736 s)
    PASS eco (944 s)
    PASS signoff_order_slice (1694 s)
    PASS signoff_order_slice_s2 (2036 s)
    PASS signoff_xbar (2000 s)
    PASS signoff_xbar_s2 (2386 s)
    PASS signoff_quad_xbar (1679 s)
    PASS signoff_quad_xbar_s2 (1722 s)
    PASS own_checks (572 s)
    PASS r5 (371 s)
    FAIL own_checks_s2 (486 s)
    PASS eco_count (9 s)
    PASS handoff (151 s)
    1 failed

The miss
--------

The second stepping's flat timing across the levels, at 10 ps of hold
uncertainty::

    flat func SS setup_wns 46.2 ps hold_wns 23.0 ps unannotated 0
    flat func FF setup_wns 266.2 ps hold_wns -1.3 ps unannotated 0
    FAIL: negative slack in func at FF
    flat shift SS setup_wns 4107.1 ps hold_wns 23.0 ps unannotated 0
    flat shift FF setup_wns 4558.3 ps hold_wns -1.3 ps unannotated 0
    FAIL: negative slack in shift at FF

The worst end is ``re3_data[40]`` into ``u_raster_link3.data_q[40]``, where
sign-off of the top alone read +0.005 ps. Flat timing counts the port's
delay from the hand-off SDC's reference pin, whose fast-corner arrival puts
the raster-link inputs about 1.3 ps worse than sign-off's own reference. The
first stepping's flat hold, at 5 ps, read +3.6 ps at the same kind of end,
and every other own check of both steppings passed.

The top's post-route repair had aimed hold at exactly the second stepping's
10 ps. Commit bf8f70f aims it at 12 ps, and the release run r12 rebuilds
everything from that commit. This run's databases are not the release.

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
     - 70 (355)
     - 76
     - 6.09%, 6.10%

The projection counts one edit a failing end or slow net. At the top the
ECO made six more: round 1's resizing took four hold ends below 0, which
round 2 mended with four hold-cell edits, and round 2 sized four drivers for
its four slow nets where round 1 had left two.
