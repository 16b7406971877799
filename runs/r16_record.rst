r16: the mended APB registers and the second stepping's 80 ps on every net, recorded
==================================================================================

Commit b5150bd: ``RECORD=1 make signoff``, from 23:44 to 01:05 (81 minutes),
in a build folder that ``make layout`` and ``make eco`` had already brought to
that commit's files, so that its layout and ECO steps ran nothing. The
stamps hold each stage to the content of its inputs, and those stages had
run on the committed content of every script (an earlier post-route attempt
of the partitions stopped on a parse error of the timing script and was run
again). It signed off all six configurations with ``--record`` (their
figures are the rows of runs/signoff.csv, committed as e955a04) and ran the
own checks of both steppings, the ECO count, the R5 run and the hand-off
with its read-back. The release run, from a clean checkout of f679811, is
r17; that commit's fix to the ECO's listing changed the slice's second
stepping a little (runs/r17_release.rst).

What changed since r15
----------------------

- The APB registers take a write at completion only where the transfer was
  not refused (commit dd72db1). A ``TILE_SIZE`` or ``SLICE_MAP`` write
  decided at the flag's last edge was answered with ``apb_pslverr`` 1 but
  landed one edge later, once the flag had fallen. The testbench's
  ``flag_fall_write`` fails on the old RTL at that edge for both registers
  and passes on the new one. The top was laid out again from the new RTL.
  The partitions' RTL is unchanged.
- The second stepping's SDC sets its 80 ps on the design (commit b5150bd).
  ``-data_path [all_clocks]`` left every net on no clocked path (the
  ``scan_en`` and ``test_mode`` trees and the reset ports' nets) at the base
  constraints' 120 ps. The ECO lists and repairs with the same scope, and
  reports the worst transition on no clocked path.
- The four-state reset check requires the control outputs known from 6 ns at
  the top and from the eighth ``clk`` edge of the reset in a partition,
  instead of from 40 ns (commit 87fa67c).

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

    PASS layout (5 s)
    PASS eco (5 s)
    PASS signoff_order_slice (1301 s)
    PASS signoff_order_slice_s2 (1679 s)
    PASS signoff_xbar (1537 s)
    PASS signoff_xbar_s2 (2045 s)
    PASS signoff_quad_xbar (1296 s)
    PASS signoff_quad_xbar_s2 (1558 s)
    PASS own_checks (565 s)
    PASS r5 (416 s)
    PASS own_checks_s2 (539 s)
    PASS eco_count (11 s)
    PASS handoff (611 s)
    PASS handoff_compare (1 s)
    0 failed

The hand-off's read-back against sign-off::

    PASS: 72 figures of the read-back agree with sign-off, within 0.000 ps, none below zero

The testbench in sign-off (Verilator), the run that holds the new test::

    run/test=apb_core_reset,short_core_reset,reset_copy_race,flag_fall_write pass BENCH PASS

The first stepping's partitions give the same sign-off figures as r15, which
took them from r08. Their second stepping changed with the ECO.

Transitions on no clocked path
------------------------------

Worst transition at SS of the pins on no clocked path, from the post-route
stage (first stepping) and the ECO's last round (second stepping), each with
the number of such pins, and the worst transition of every pin from
sign-off's limit check:

.. list-table::
   :header-rows: 1

   * - Level
     - No clocked path, first stepping (120 ps)
     - No clocked path, second stepping (80 ps)
     - Every pin, sign-off, second stepping
   * - order_slice
     - 107.8 ps (clock gates' test enable), 5,657 pins
     - 77.8 ps (a scan flop's SE), 5,661 pins
     - 79.8 ps
   * - xbar
     - 70.9 ps, 8,759 pins
     - 70.9 ps, 8,759 pins
     - 79.6 ps
   * - quad_xbar
     - 67.2 ps, 4,161 pins
     - 67.2 ps, 4,161 pins
     - 79.4 ps

The slice's ECO closed in seven rounds. Its first round listed 236 slow
nets, the worst of them (107.8 ps) the clock gates' test-enable net, which
lies on no clocked path, and it made 292 changes against r15's 286 (204
added, 88 resized, of 575). The slice's second-stepping setup fell from +7.8 to +3.8 ps, since the
slew buffers lie on the input ports' paths. The top's ECO buffered one net,
a scan hop into ``u_pass_through.stage2_data_q[2]/SI`` at 85.7 ps, which
the data-path scope had left out because its path is disabled in ``func``
mode. No clock pin exceeded 80 ps in any round, and the timer holds the
propagated clock network to the design's limit as well.

The top
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r15
     - r16
   * - setup at SS, first and second stepping (ps)
     - +139.2, +139.2
     - +156.6, +156.6
   * - hold at FF, first (5 ps) and second (10 ps) stepping (ps)
     - +13.0, +8.0
     - +13.0, +8.0
   * - flat hold at FF across the levels, first and second stepping (ps)
     - +6.4, +1.7
     - +9.8, +4.8 (inside the crossbar)
   * - worst transition, first and second stepping (ps)
     - 79.2, 79.2
     - 85.7, 79.4
   * - port skew at SS (ps, bar 47.2)
     - 45.7
     - 40.5
   * - cells, cell area (um2)
     - 12,156, 1,671.3
     - 12,531, 1,685.0
   * - hold cells of cell area (bar 8%)
     - 6.10%
     - 7.63%
   * - second stepping's ECO (added and resized, limit)
     - 0 (364)
     - 1 (375)
   * - power of all levels at TT, first and second stepping (mW)
     - 148.5, 148.7
     - 148.7, 148.8
   * - static drop on VDD
     - 0.73%
     - 0.73%

The top's hold cells rose from 6.10% to 7.63%, under the 8% bar and above
the 6% aim of the plan. A build of f6c5216, r15's commit, made beside this
one at the same thread counts, repeated r15 (at global route no end missed
the -2 ps margin and none was repaired; the post-route repair found 401
ends). In r16 the global-route estimate put one end, the scan hop into
``u_raster_link3.credit_q/SI``, at -9.8 ps, and the place-and-route tool's
hold repair, once one end misses the margin, also pads the ends that meet it
narrowly: it added 349 hold cells and left the worst end at +5.6 ps. The
post-route repair then found 597 ends (362 cells added, 245 grown). The
margin of -2 ps, chosen in r04 against the same behaviour, only hides it
while no end misses. The flow was not changed here.

Each port register's clock arrival moved with the new tree. At SS the
registers outside the late output stage all arrive 9.3 ps or more before the
mean, so the reference pin that the SDC picks, the register nearest the
mean, lies 9.3 ps before it (5.0 ps at TT, 2.9 ps at FF), where r15's lay
within 1.5 ps. Sign-off and the hand-off count the port budgets from that
pin, so every figure above includes it.

The own checks
--------------

Flat timing across the levels::

    first stepping (5 ps)
    flat func SS setup_wns 46.2 ps hold_wns 27.4 ps unannotated 0
    flat func FF setup_wns 270.7 ps hold_wns 9.8 ps unannotated 0
    second stepping (10 ps)
    flat func SS setup_wns 46.2 ps hold_wns 22.9 ps unannotated 0
    flat func FF setup_wns 270.7 ps hold_wns 4.8 ps unannotated 0

The worst flat hold end is ``u_xbar/g_source[1].u_ingress`` in both
steppings. No input of the top is among the ten worst ``clk`` ends.

The four-state reset check, both steppings::

    order_slice: PASS: 50 control output bits known in all 1052 samples from 7.072 ns
    xbar:        PASS: 37 control output bits known in all 1052 samples from 7.072 ns
    quad_xbar:   PASS: 42 control output bits known in all 1482 samples from 6.000 ns

Moved to 1 ns by a copy of the script, the check failed at the top
(``ds0_valid`` to ``ds3_valid`` unknown at 1.888 ns) and at the slice (all 50
bits), on this build's netlists.

ECO count (added and resized, of the limit) and hold cells::

    order_slice  added 204, resized 88 of 575; hold cells 4.19%
    xbar         added 9, resized 2 of 820;    hold cells 3.02%
    quad_xbar    added 1, resized 0 of 375;    hold cells 7.63%

R5 projected 236, 9 and 1 changes on the first stepping's layout, with no
hold end at 10 ps. Mutants at the top: 29 of 30, 18 of 20 in control.

What was not run
----------------

- The release bars (r17).
- ``make lvs`` of the flow, which does not work as installed; LVS is
  sign-off's.

.. figure:: pictures/r16_quad_xbar_routed.png

   quad_xbar routed, first stepping (r16)
