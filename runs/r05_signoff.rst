r05: the second review's fixes, and sign-off of every level
===========================================================

Commit c8533a6. The RTL took the fixes of the second design review (rows R9
to R14): each slice reports the oldest of its bounds and the crossbar holds a
skid head more than 2044 sequences past the oldest of the four, the APB side
catches any core reset through a reset synchronizer with a pipeline flop, the
core side waits for that flag after its own reset, every reset synchronizer
drives one pipeline flop, and the pass-through stages are plain flops. The
testbench grew the directed tests of those rows, folded into the twelve runs
that the sign-off allows. Every level was rebuilt with ``make layout`` and
signed off whole, one level at a time, partitions first.

What changed in the layout, and why
-----------------------------------

- Top drop. r04 gave 2.11% on VDD at the crossbar against the top's 1%. The
  sign-off analysis feeds each partition's whole current in at one point of
  its M5 supply pins, so the local spreading decides. On the top's grid stage
  with the partitions at their own sign-off power, M6 at 2.7 um and M7 at
  5.4 um (twice as dense) brought the crossbar to 1.36%, wider top straps
  helped less, and the crossbar's pins at 0.312 um (from 0.12) brought it to
  0.69%.
- Top hold cells. r04 had 21.39% of the top's cell area in hold cells against
  8%. Three causes, each mended: repair at a hold margin of exactly 0 padded
  ends that already met hold (1,911 cells at global route for 5 failing
  ends), so the margin before routing sits just under 0; slew repair and
  sizing used the hold cells as the smallest buffers (2,657 cells), so they
  are free for hold repair alone; and every input register sat at the mean
  clock arrival behind a 230 ps tree (FF) with 5% derates, so the
  pass-through output stage is now clocked about 25 to 35 ps after the mean,
  which moves the mean and leaves the input registers before it.
- Views at the top. The top's electrical check found slow pins between the
  partitions: the crossbar's oldest-bound inputs (121 ps against the view's
  84.8 ps) and one slice link input (108.7 ps against 83.5 ps). In both the
  partition had served the input from a slew buffer tens of microns inside,
  and the view showed that wire as the pin's load. Every input now has a
  dont_touch buffer at its pin, and the crossbar's oldest-bound capture
  registers are fixed beside their pins.
- A slice net ran 127 um round the macro row from a BUFx24 and reached
  122.2 ps at sign-off. Post-route slew repair now puts a buffer halfway
  along the route guides when the driver is already the largest.
- The crossbar's routed utilization was 56.4% against 50% after the span
  hold and repair. Its core grew from 33.0 to 36.9 um wide, into the west
  channel (now 6.9 um), so the link channel and the slices did not move.

Testbench and models
--------------------

Six directed tests came with the second review's cases (``span_hold``,
``short_core_reset``, ``power_up``, ``engine_reset``, ``marker_credit``,
``pass_through``), and ``reset_copy_race`` with a fault that a review of the
new reset structure found: the APB side took up a short core reset one
``pclk`` edge late, so a COPY raised at that edge could reach a core side
that had already left its reset and land while the port answered with an
error. Each new test failed on the RTL before its fix. The sign-off's design
check allows twelve runs, so ``+test`` now takes several tests in one run.

The crossbar's first whole run caught 25 of 30 mutants (83.3%, limit 85%).
Three new checks in existing runs followed: exact span stops with the
engines' held heads at sequences 4092 to 4095, skid heads that wait on link
credit at sequences across the whole range, and core resets with every engine
sending from its first credit. The crossbar then caught 26 of 30. The
survivors, reasoned from the mutated netlists:

- a clock gate's test enable stuck at 0 matters only in test mode, which
  the bench raises only while the idle core is held in reset, and the RTL has
  no scan chains
- two mutants change a link data flop only in cycles that carry no beat,
  which the slice ignores (the load enable while source 3's skid FIFO is
  empty, and bit 43 of link 1 to 2 on its hold path)
- a pop's credit that lost its place among the credits owed after a reset:
  the credit loop is exactly eight edges, so a pop's credit comes at the
  earliest on the cycle after the eighth owed credit, and engines that keep
  to the interface cannot make the two meet

The message model now holds skid heads against a lagging oldest bound in
place of the engines' span rule. ``make model`` passes every main run
(6 min 18 s in all), and the variants ``no_hold`` and ``hold_past_limit``
fail as they must.

Sign-off
--------

Each level was signed off whole and recorded (``RECORD=1``, runs/signoff.csv).
The partitions ran as the first steps of ``make signoff``. The top's first
whole run failed its port-skew item (50.5 ps against 47 ps) and the late
stage was changed (see above), so the top was rebuilt and signed off again
alone, and the project's own checks and the R5 run followed on the final
databases. That run found one hold end at -0.53 ps (FF), which the flow's
own extraction had met. A post-route hold margin of 1 ps at the top cured
it but added 884 hold cells (10.01% of the top's cell area), so the margin
went back to 0 and the end stands open in signoff/pending for the ECO.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup / hold slack (ps)
     - Power (mW)
     - Drop (VDD)
     - Utilization
     - Cells
     - Mutants caught
   * - order_slice
     - SIGNOFF PASS, 27 checks
     - +34.8 / +8.8
     - 30.0
     - 0.41%
     - 53.1%
     - 18,889
     - 29 of 30
   * - xbar
     - SIGNOFF PASS, 26 checks
     - +46.2 / +8.1
     - 15.0
     - 0.13%
     - 50.3%
     - 27,352
     - 26 of 30
   * - quad_xbar
     - SIGNOFF OPEN, 28 checks pass, slack open
     - +57.4 / -0.53
     - 148.6 (all levels)
     - 0.73%
     - channels only
     - 13,988
     - 26 of 30

Report lines of the runs that failed on the way::

    order_slice  FAIL  design  fail bench/runs: 18 runs (at most 12)
    order_slice  FAIL  electrical  fail slew/func/SS: 1 pins over; worst load_slew8389/A 0.1222 ns (at most 0.12)
    xbar         FAIL  mutants  fail all: 83.333 % (at least 85), 25 of 30 caught
    quad_xbar    FAIL  electrical  fail slew/func/SS: 5 pins over; worst u_xbar/slice0_oldest[6] 0.1211 ns (at most 0.08479)
    quad_xbar    FAIL  electrical  fail slew/func/SS: 1 pins over; worst u_slice0/src1_data[107] 0.1087 ns (at most 0.08353)
    quad_xbar    FAIL  clocks  fail port_skew/func/SS/clk: 0.050466 ns (at most 0.04715), 200 of 1676 port registers over

The project's own checks on the final databases:

.. list-table::
   :header-rows: 1

   * - Check
     - order_slice
     - xbar
     - quad_xbar
   * - check-scan
     - 4 chains, pass
     - 4 chains, pass
     - 23 chains through the partitions, pass
   * - check-xstate
     - 50 control bits known, pass
     - 37, pass
     - 42, pass
   * - check-shares (SLVT, hold cells)
     - 4.5%, 3.89%
     - 4.8%, 3.02%
     - 2.3%, 7.31%, widest channel 10.8 um
   * - floorplan check on the routed database (utilization)
     - 53.1%, pass
     - 50.3%, pass
     - pass
   * - check-flat-timing
     - setup +46.2 ps (func SS) and +274.5 ps (func FF); hold +26.8 ps at SS, -0.2 ps at FF in func and shift at scan_in[18] into the crossbar (open, the top's one hold end)
     -
     -
   * - make r5 (failing endpoints and slow data nets, limit)
     - 226 slow data nets of 566 allowed, pass
     - 9 of 820, pass
     - 116 hold ends and 158 slow data nets, 274 of 419, pass

Before and after, for the top:

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - static drop, VDD
     - 2.11%
     - 0.73%
   * - hold cells, share of cell area
     - 21.39%
     - 7.31%
   * - crossings
     - fail (presetn into APB registers)
     - pass
   * - port skew, SS
     - within limit
     - 40.8 ps (limit 47.2)

Not run or not done: the ECO and the hand-off views of both steppings.
Pictures: r05_order_slice_routed.png, r05_xbar_routed.png and
r05_quad_xbar_routed.png.
