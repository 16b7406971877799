r09: the release run
====================

Commit 0677a44, in a clean checkout with an empty build folder:
``RELEASE=1 make signoff``. It rebuilt the first stepping of every level to
GDS and views, made the second stepping by ECO, ran the sign-off command
with ``--release`` on all six configurations, whose record check compared
each run's figures with r08's rows in runs/signoff.csv, and ran the own
checks of both steppings, the ECO count, the R5 run and the hand-off views.

Every routed database of both steppings equals r08's byte for byte (the
final DEF of each level), the top's global placement included, which had not
repeated between r08 and an earlier build of the same stage inputs.

Verdicts
--------

Sign-off with ``--release``::

    order_slice     SIGNOFF PASS order_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    xbar            SIGNOFF PASS xbar: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    quad_xbar       SIGNOFF PASS quad_xbar: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    order_slice_s2  SIGNOFF PASS order_slice_s2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    xbar_s2         SIGNOFF PASS xbar_s2: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    quad_xbar_s2    SIGNOFF FAIL quad_xbar_s2 (not signed off): 29 passed; failed: frozen, electrical; not applicable: antenna, rebuilt, faults

The record check passed in all six runs: every figure lay within 2% of
r08's row (a slack within 2% of the period). The figures are r08's
(runs/r08_release.rst). quad_xbar_s2 fails as in r08, on the same two
checks, listed in signoff/pending with their causes.

Steps of the run::

    PASS layout (850 s)
    PASS eco (1404 s)
    PASS signoff_order_slice (1950 s)
    PASS signoff_order_slice_s2 (2275 s)
    PASS signoff_xbar (2142 s)
    PASS signoff_xbar_s2 (2542 s)
    PASS signoff_quad_xbar (1695 s)
    FAIL signoff_quad_xbar_s2 (1748 s)
    PASS own_checks (665 s)
    FAIL r5 (441 s)
    PASS own_checks_s2 (647 s)
    FAIL eco_count (11 s)
    PASS handoff (207 s)
    3 failed

What this release is
--------------------

The run took about 2 h 7 min. Its three failed steps are the top's second
stepping: its sign-off (frozen, electrical), the ECO count (670 cells added
or resized against 393) and the R5 run, whose projection fails on the same
bar (671 of 393). The own checks passed on both steppings, and the hand-off
views of both were built and read back.

Release 1.0 is tagged v1.0 on commit 0677a44. Following the rule for a
target that still misses after three well-founded attempts, it goes on with
the top's second stepping as built here, not signed off, and that stepping's
misses stand in signoff/pending with their best figures and causes
(runs/r08_release.rst, Misses). Every other configuration is signed off with
the release bars. The databases and views are those of ``make signoff`` at
that commit; none is committed.
