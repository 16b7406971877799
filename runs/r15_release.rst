r15: the release run of v1.1
============================

Commit eeecfad, in a clean checkout with an empty build folder:
``RELEASE=1 make signoff``, from 12:26 to 14:38 (132 minutes). It rebuilt
every level of the first stepping to GDS and views, made the second stepping
by ECO, signed off all six configurations with ``--release`` against the
record that r14 wrote (runs/signoff.csv), and ran the own checks of both
steppings, the ECO count, the R5 run and the hand-off with its read-back held
to sign-off. Release 1.1 is this commit, tagged v1.1.

The sign-off command refuses ``--record`` together with ``--release`` ("CI
and releases compare figures with the record; write it in a run of your
own"), so one run cannot do both: r14 (runs/r14_record.rst) is the record
run, on commit f5f12e2, and r15 the release run on the commit that added
r14's figures. Between the two commits only runs/signoff.csv, the build
comparison (``make compare-builds``) and its bad-input cases changed; no
stage reads them.

Verdicts
--------

Sign-off with ``--release``::

    SIGNOFF PASS order_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS xbar: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS quad_xbar: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS order_slice_s2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS xbar_s2: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS quad_xbar_s2: 31 passed; not applicable: antenna, rebuilt, faults

The record check passed in all six: every figure within its tolerance of
r14's, and each report's figures equal r14's but the RTL simulation's run
time.

Steps::

    PASS layout (1450 s)
    PASS eco (1049 s)
    PASS signoff_order_slice (1828 s)
    PASS signoff_order_slice_s2 (2004 s)
    PASS signoff_xbar (2114 s)
    PASS signoff_xbar_s2 (2373 s)
    PASS signoff_quad_xbar (1449 s)
    PASS signoff_quad_xbar_s2 (1760 s)
    PASS own_checks (617 s)
    PASS r5 (421 s)
    PASS own_checks_s2 (587 s)
    PASS eco_count (14 s)
    PASS handoff (688 s)
    PASS handoff_compare (0 s)
    0 failed

The layout took longer than in r14 (811 s) since CI ran beside it, at a
lower priority.

The hand-off's read-back against sign-off::

    PASS: 72 figures of the read-back agree with sign-off, within 0.000 ps, none below zero

Flat timing across the levels (own checks)::

    first stepping (5 ps)
    flat func SS setup_wns 46.2 ps hold_wns 27.4 ps unannotated 0
    flat func FF setup_wns 261.2 ps hold_wns 6.4 ps unannotated 0
    flat shift SS setup_wns 4108.3 ps hold_wns 27.4 ps unannotated 0
    flat shift FF setup_wns 4555.3 ps hold_wns 6.4 ps unannotated 0
    second stepping (10 ps)
    flat func SS setup_wns 46.2 ps hold_wns 23.0 ps unannotated 0
    flat func FF setup_wns 261.3 ps hold_wns 1.7 ps unannotated 0
    flat shift SS setup_wns 4108.3 ps hold_wns 23.0 ps unannotated 0
    flat shift FF setup_wns 4555.3 ps hold_wns 1.7 ps unannotated 0

ECO count::

    eco count: base cells 19169, limit 575 (3%), added 198, resized 88, removed 0, moved 0
    eco count: hold cells 4.19% of cell area (0 by master HB*, 1422 by name)
    eco count: base cells 27352, limit 820 (3%), added 9, resized 2, removed 0, moved 0
    eco count: hold cells 3.02% of cell area (0 by master HB*, 1532 by name)
    eco count: base cells 12156, limit 364 (3%), added 0, resized 0, removed 0, moved 0
    eco count: hold cells 6.10% of cell area (1358 by master HB*, 1357 by name)

Two builds
----------

r14's build folder, brought to commit eeecfad by its stamps (``make -j2
layout eco`` and ``make -j6 handoff`` then ran no stage and rewrote no
product), and r15's clean build, compared by ``make compare-builds
OTHER_BUILD=...`` in r15's checkout::

    PASS order_slice s1: 22 files equal byte for byte
    PASS xbar s1: 22 files equal byte for byte
    PASS quad_xbar s1: 22 files equal byte for byte
    PASS order_slice s2: 9 files equal byte for byte
    PASS xbar s2: 9 files equal byte for byte
    PASS quad_xbar s2: 9 files equal byte for byte
    PASS hand-off: 92 files equal byte for byte
    0 failed

The first stepping's files are, at each level, the synthesized netlist and
its two SDC files, every stage's database from ``1_floorplan.odb`` to
``9_post_route.odb``, the finished database, DEF, netlist, SPEF and GDS,
the three timing views and the abstract; the second stepping's are the ECO's
finished layout and views; the hand-off's are every file of both steppings
with their manifests. The top's global placement, which did not repeat once
in r08, repeated here. The layout picture of r15 equals r14's.

Figures
-------

Every figure of the six sign-off reports equals r14's (runs/r14_record.rst,
section The top, for the top; the partitions' are r08's). In short, at SS
setup and at FF hold, first and second stepping:

.. list-table::
   :header-rows: 1

   * - Level
     - setup (ps)
     - hold (ps)
     - hold cells
     - ECO changes (limit)
   * - order_slice
     - +42.7, +7.8
     - +10.1, +5.2
     - 4.22%, 4.19%
     - 286 (575)
   * - xbar
     - +46.2, +46.2
     - +8.1, +2.7
     - 3.02%, 3.02%
     - 11 (820)
   * - quad_xbar
     - +139.2, +139.2
     - +13.0, +8.0
     - 6.10%, 6.10%
     - 0 (364)

Power of all levels at TT on the workload: 148.5 mW (first stepping),
148.7 mW (second). Static drop on the top's VDD grid: 0.73%.
