r14: the top's hold aimed at 18 ps, recorded
============================================

Commit f5f12e2, in a clean checkout with an empty build folder:
``RECORD=1 make signoff``, from 10:12 to 12:26 (134 minutes). It rebuilt
every level of the first stepping to GDS and views, made the second stepping
by ECO, signed off all six configurations with ``--record`` (their figures
are the rows of runs/signoff.csv, committed as eeecfad), and ran the own
checks of both steppings, the ECO count, the R5 run and the hand-off with its
read-back held to sign-off. The sign-off command refuses ``--record``
together with ``--release``, so the release run is a run of its own on these
figures (r15).

What changed since r13
----------------------

- The top's post-route repair aims hold at 18 ps instead of 12 ps (commit
  eed24e0; runs/r13_record.rst, section The own checks, gives the cause).
- Flat timing can read another SDC (``FLAT_SDC``), and ``make
  compare-builds`` compares two build folders byte for byte; neither changes
  a layout.

Verdicts
--------

Sign-off with ``--record``::

    SIGNOFF PASS order_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xbar: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS quad_xbar: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS order_slice_s2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xbar_s2: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS quad_xbar_s2: 30 passed; not applicable: antenna, rebuilt, faults, record

Steps::

    PASS layout (811 s)
    PASS eco (855 s)
    PASS signoff_order_slice (1659 s)
    PASS signoff_order_slice_s2 (2267 s)
    PASS signoff_xbar (1871 s)
    PASS signoff_xbar_s2 (2542 s)
    PASS signoff_quad_xbar (1815 s)
    PASS signoff_quad_xbar_s2 (2018 s)
    PASS own_checks (688 s)
    PASS r5 (495 s)
    PASS own_checks_s2 (685 s)
    PASS eco_count (12 s)
    PASS handoff (1104 s)
    PASS handoff_compare (0 s)
    0 failed

The hand-off's read-back against sign-off::

    PASS: 72 figures of the read-back agree with sign-off, within 0.000 ps, none below zero

The partitions' rows of runs/signoff.csv are as r08 wrote them; the top's
rows are new.

The top
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r13
     - r14
   * - setup at SS, first and second stepping (ps)
     - +139.2, +139.2
     - +139.2, +139.2
   * - hold at FF, first (5 ps) and second (10 ps) stepping (ps)
     - +7.2, +2.2
     - +13.0, +8.0
   * - flat hold at FF across the levels, first and second stepping (ps)
     - +0.6, -4.1
     - +6.4, +1.7
   * - worst data transition, first and second stepping (ps)
     - 79.2, 79.2
     - 79.2, 79.2
   * - port skew at SS (ps, bar 47.2)
     - 45.7
     - 45.7
   * - cells, cell area (um2)
     - 11,944, 1,657.0
     - 12,156, 1,671.3
   * - hold cells of cell area
     - 5.29%
     - 6.10%
   * - second stepping's ECO (added and resized, limit)
     - 0 (358)
     - 0 (364)
   * - power of all levels at TT, first and second stepping (mW)
     - 148.5
     - 148.5, 148.7
   * - static drop on VDD
     - 0.73%
     - 0.73%

The post-route repair at 18 ps took four rounds: 401 ends below the aim in
the first (worst -14.2 ps against the aim), 151 hold cells grown and 256
added over the rounds, none left. Setup stayed at +139.2 ps. The stages
before it are r13's: the clock tree and reference pins are the same, and the
clock arrivals of the hand-off moved by 0.1 ps at most. The second
stepping's ECO, timed at 10 ps with the ECO's margins and an 80 ps slew
limit, found no end and no net to mend.

The own checks
--------------

Flat timing across the levels::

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

Flat timing still counts the port budgets from the mean of all the
registers, whose nearest register arrives 6.3 ps before the top's own
reference at FF; the 18 ps aim covers that with 1.7 ps to spare in the
second stepping. Scan shift, four-state reset, shares and channels and the
floorplan check passed on both steppings.

ECO count (added, resized, of the limit) and hold cells::

    order_slice  added 198, resized 88 of 575; hold cells 4.19%
    xbar         added 9, resized 2 of 820;    hold cells 3.02%
    quad_xbar    added 0, resized 0 of 364;    hold cells 6.10%

The R5 run projected 236, 9 and 0 changes, with no hold end at 10 ps.
