r17: the release bars on the mended APB registers and the 80 ps on every net
============================================================================

Commit f679811, in a clean checkout with an empty build folder:
``RELEASE=1 make signoff``, from 01:10 to 03:14 (124 minutes). It rebuilt
every level of the first stepping to GDS and views, made the second stepping
by ECO, signed off all six configurations with ``--release`` against r16's
record (runs/signoff.csv of e955a04), and ran the own checks of both
steppings, the ECO count, the R5 run and the hand-off with its read-back.

f679811 differs from r16's commit b5150bd in the ECO's listing alone: the
vanishing data-path limit, set to tell the pins on no clocked path, is lifted
again before the listing at the aim (it had listed every clocked pin as well).
The repair takes only nets over the limit, and those were the same, but the
ECO repairs them in the order of the listing, so the slice's second stepping
came out differently from r16's (284 changes against 292). The first
stepping of every level and the second stepping of the crossbar are r16's.

Verdicts
--------

Sign-off with ``--release``::

    SIGNOFF PASS order_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS xbar: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS quad_xbar: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS order_slice_s2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS xbar_s2: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS quad_xbar_s2: 30 passed; not applicable: lock, antenna, rebuilt, faults

The lock check has nothing to compare in a checkout outside the project's
working folder; it passed in r16, in the project's own checkout.

Steps::

    PASS layout (992 s)
    PASS eco (914 s)
    PASS signoff_order_slice (1542 s)
    PASS signoff_order_slice_s2 (1862 s)
    PASS signoff_xbar (1651 s)
    PASS signoff_xbar_s2 (2217 s)
    PASS signoff_quad_xbar (1421 s)
    PASS signoff_quad_xbar_s2 (1850 s)
    PASS own_checks (686 s)
    PASS r5 (465 s)
    PASS own_checks_s2 (738 s)
    PASS eco_count (17 s)
    PASS handoff (771 s)
    PASS handoff_compare (1 s)
    0 failed

The hand-off's read-back against sign-off::

    PASS: 72 figures of the read-back agree with sign-off, within 0.000 ps, none below zero

Two builds of f679811
---------------------

r16's build folder, brought to f679811 by ``make layout``, ``make eco`` and
``make handoff`` (the post-route stages and the ECOs ran again, since the
listing script is among their inputs), against r17's clean build::

    PASS order_slice s1: 22 files equal byte for byte
    PASS xbar s1: 22 files equal byte for byte
    PASS quad_xbar s1: 22 files equal byte for byte
    PASS order_slice s2: 9 files equal byte for byte
    PASS xbar s2: 9 files equal byte for byte
    PASS quad_xbar s2: 9 files equal byte for byte
    PASS hand-off: 92 files equal byte for byte
    0 failed

Before it was brought to f679811, r16's build already equalled r17's at
every file of the first stepping and in the crossbar's second stepping. The
slice's second stepping differed from its ``final.odb`` on, and the top's
second stepping from its GDS, which merges the slice's.

Figures that differ from r16
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure, slice second stepping
     - r16
     - r17
   * - setup at SS, hold at FF (ps)
     - +3.8, +5.2
     - +1.6, +5.1
   * - ECO changes (added, resized, of 575)
     - 204, 88
     - 198, 86
   * - worst transition, every pin and on no clocked path (ps)
     - 79.8, 77.8
     - 79.6, 78.1
   * - cells, cell area (um2)
     - 19,373, 2,813.2
     - 19,367, 2,812.7

Flat timing of the second stepping reads +4.8 ps of hold at FF as in r16,
+22.5 ps at SS (r16: +22.9) and setup +46.2 ps at SS. The first stepping's
figures and the crossbar's second stepping are r16's (runs/r16_record.rst),
since their files are the same. The top's second stepping reads +156.6 ps
of setup, +8.0 ps of hold and 79.4 ps of worst transition, as in r16.

What was not run
----------------

- ``make lvs`` of the flow, which does not work as installed; LVS is
  sign-off's.
