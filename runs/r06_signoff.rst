r06: the first stepping closed at every level in one whole run
==============================================================

Commit 27614db. One ``RECORD=1 make signoff`` from a clean checkout with an
empty build folder rebuilt every level to GDS and views, signed each off and
ran the project's own checks and the R5 run. The RTL is the frozen one of
32bddfb. The locked limits now hold each level's outline as a goal on its die
area.

What changed, and why
---------------------

The top's open hold end of r05 (scan_in[18] into the crossbar, -0.53 ps at
sign-off) had been read by the flow's final report at -8.3 ps, not met. Three
differences between the flow's timing and sign-off's lay behind it, each
found by timing the same end in sessions that differed in one thing:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Session at FF, end u_xbar/scan_in[2]
     - Reference arrival (ps)
     - Hold slack (ps)
   * - slow and fast loaded, flow's SPEF
     - 206.5
     - -8.31
   * - fast alone, flow's SPEF
     - 212.1
     - -2.67
   * - fast alone, sign-off's SPEF
     - 216.9
     - -0.49
   * - sign-off
     - 216.8
     - -0.53

- The flow's extraction priced every via at 0 ohm, since the technology LEF
  gives the cut layers no resistance. Sign-off sets the kit's per-cut figures
  first. Extraction now does the same (2.2 ps on this end).
- With the slow and fast corners in one session, the SDC picks the port
  budgets' reference register for both, and at the top it sat 5.6 ps before
  the fast corner's mean. Every input's hold read that much worse than
  sign-off and was padded. The top now repairs hold at the fast corner alone,
  in a session of its own, after the clock tree and after global route.
- The post-route loop chose the reference register before the wires were
  extracted and judged hold as met. A new post-route stage times each mode
  and corner in a session of its own on sign-off's extraction and mends only
  the ends below 1 ps. On the top it found one end (-0.73 ps), added one hold
  cell, and read +0.84 ps, which sign-off then gave.

The one-corner repair needed a new margin before routing. At +5 ps (the
second stepping's extra uncertainty) the top carried 2,178 hold cells (9.14%)
and sign-off read +12.1 ps worst, so the global route's estimate reads hold
about 7 ps worse than the routed layout at the inputs. At -2 ps the top
carries 1,119 hold cells (5.6%) and its inputs stand about 5 ps above
sign-off's limit.

Clocking the input registers ahead of the mean was tried too. A first
version moved their leaf
buffers one tree level up. It made the tree uneven between corners (groups
up to 16 ps late at FF and early at SS) and after routing a slew buffer in
the tree put some input registers 52 ps after the reference, so hold
repair grew to 4,813 cells. A second version gave the 1,096 input registers
a tree of their own from the clock port and held the main root back. It was
clean (2.7 ps of skew), but the input registers are 62% of the top's
registers, so a lead of L moves the others L x 1.6 behind the mean, and the
47 ps port-skew bar stopped the lead at 7 ps at FF, what the late output
stage already gives. Neither version was kept.

The testbench gained three checks for surviving mutants of the top: the APB
outputs at 0 as soon as presetn falls, STATUS with one source's skid FIFO
held at the span, and skid FIFOs holding quads of 2044 to 2047 with markers
of 2048 on. They catch mutants 17, 18 and 27, and the top rose from 26 to 29
of 30.

Flow and sign-off
-----------------

The plan (section Flow and sign-off timing) has the table of each level's
worst setup and hold ends as the flow's two-corner report, the post-route
stage and sign-off read them. The post-route stage reads sign-off's figures
exactly, so its 1 ps margin covers only the nets that its own edits route
anew.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup / hold slack (ps)
     - Power (mW)
     - Drop (VDD)
     - Utilization
     - Cells
     - Mutants caught (all, control)
   * - order_slice
     - SIGNOFF PASS
     - +25.9 / +10.3
     - 30.0
     - 0.39%
     - 53.1%
     - 18,912
     - 29 of 30, 19 of 20
   * - xbar
     - SIGNOFF PASS
     - +46.2 / +8.1
     - 15.0
     - 0.13%
     - 50.3%
     - 27,352
     - 26 of 30, 20 of 20
   * - quad_xbar
     - SIGNOFF PASS
     - +66.4 / +0.84
     - 148.5 (all levels)
     - 0.73%
     - channels only
     - 13,275
     - 29 of 30, 18 of 20

Report lines::

    quad_xbar  PASS  slack        figures: setup_slack_ns=0.066384 hold_slack_ns=0.000844
    quad_xbar  PASS  clocks       port_skew/func/SS/clk pass 0.041476 ns (at most 0.04715), 0 of 1676 port registers over
    quad_xbar  PASS  ir           drop/VDD pass 0.73457 % (at most 1), 5.14 mV at u_xbar (24.336, 137.43)
    quad_xbar  PASS  electrical   slew/func/SS pass 0 pins over; worst output7934/A 0.09835 ns (at most 0.12)
    quad_xbar  PASS  mutants      all pass 96.667 % (at least 85), 29 of 30 caught

The first whole run of the same databases, at commit 32dbd73, passed every
check of the partitions and every check of the top but one: the slack check
failed because signoff/pending still held the row for the top's hold end,
which the run had closed ("nothing fails under the pending row
quad_xbar:slack: remove the row"). The row was removed and the whole run was
repeated from a clean checkout at 27614db. Both runs built byte-identical
databases, netlists and views. Their GDS files have the same size and differ
in 834 to 2,466 bytes, presumably the date records of the cells; that was
not checked.

Own checks and R5
-----------------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Check
     - order_slice
     - xbar
     - quad_xbar
   * - check-scan
     - 4 chains, 1,295 shift cycles, pass
     - 4 chains, 2,070 cycles, pass
     - 23 chains through the partitions, 2,070 cycles, pass
   * - check-xstate
     - 50 control bits known, pass
     - 37, pass
     - 42, pass
   * - check-shares (SLVT, hold cells)
     - 4.5%, 3.96%, pass
     - 4.8%, 3.02%, pass
     - 5.5%, 5.61%, channels, pass
   * - check-floorplan on the routed database
     - pass (53.1%)
     - pass (50.3%)
     - pass
   * - check-flat-timing (all levels as one design)
     - setup +42.8 ps (func SS), +278.0 ps (func FF); hold +25.7 ps (SS),
       +5.9 ps (FF), both modes, pass
     -
     -

The R5 run times each level's routed base with 10 ps of hold uncertainty and
80 ps of data transition, counts the failing ends and slow nets, and projects
the ECO from the delay that the level's own hold cells give at FF:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 18 20 18

   * - Level
     - Hold ends
     - Slow nets
     - Delay a hold cell (ps)
     - Projected changes (limit)
     - Hold cells now, after
   * - order_slice
     - 0
     - 233
     - 14.87
     - 233 (567)
     - 3.96%, 3.96%
   * - xbar
     - 0
     - 9
     - 14.41
     - 9 (820)
     - 3.02%, 3.02%
   * - quad_xbar
     - 1
     - 114
     - 28.49
     - 115 (398)
     - 5.61%, 5.61%

The ECO on these databases (run r07) changed 268, 11 and 114 instances and
left the hold cells at 3.93%, 3.02% and 5.61%.

Before and after, for the top:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r05
     - r06
   * - hold at FF, sign-off
     - -0.53 ps
     - +0.84 ps
   * - hold cells, share of cell area
     - 7.31% (2,029 cells)
     - 5.61% (1,120 cells)
   * - second stepping's hold ends (R5)
     - 116
     - 1
   * - projected hold cells after the ECO
     - 7.70%
     - 5.61%
   * - cells
     - 13,988
     - 13,275
   * - mutants caught
     - 26 of 30
     - 29 of 30

Mutants that survive
--------------------

Each survivor was worked through its RTL, and none can be seen at the ports
while the block is used as the interface allows:

- order_slice 10: a head file that idles fills to five entries instead of
  six. The refill loop needs four, so a source still pops every cycle. An
  exhaustive search over both versions of the head file, for every write and
  issue pattern with up to 128 queued quads, found no difference (3,222
  states), and a wrong variant showed one.
- order_slice 101: source 1's ``fill_valid_q`` loses its reset and copies
  ``read_enable_q``, which the first reset edge clears, so it is 0 after two
  edges. The slice sees at least two reset cycles in functional mode through
  the top's synchronizer and pipeline flop.
- xbar 12 and quad_xbar 12: a clock gate's test enable stuck at 0 matters
  only with scan_en or test_mode high, and the RTL has no scan chains.
- xbar 14 and 17: link data changes only in cycles with no valid or end bit,
  which the slice ignores.
- xbar 26 and quad_xbar 105: the pop term of the owed engine credits matters
  only if a pop meets a non-zero owed count, which the eight-edge credit loop
  excludes for engines that keep the interface.
- quad_xbar 91: whenever ``waiting_q`` is 1, ``request_q`` or the
  acknowledge is high too, which already blocks a new request.

Mutants 91 and 101 rest on this reasoning alone; no proof was run.

Not run or not done
-------------------

- The second stepping's ECO and sign-off (run r07).
- Pictures: r06_order_slice_routed.png, r06_xbar_routed.png and
  r06_quad_xbar_routed.png.
