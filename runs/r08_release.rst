r08: both steppings in one whole run
====================================

Commit aefba62, in a clean checkout with an empty build folder. The run was
meant as the release run, ``RECORD=1 RELEASE=1 make signoff``. That built
the first stepping of every level to GDS and views (synthesis included), and
its ECO step made the second stepping, but the sign-off command refused each
configuration: "CI and releases compare figures with the record; write it in
a run of your own". Two partial runs of the partitions' first stepping
(``--only`` bench, size, placement, routing, slack, constrained and power,
with ``--record``) were then made in the same checkout, toward a record for a
later release run. The same checkout's whole run was then started again with
``RECORD=1`` alone. Its layout and ECO steps found their products up to date
(the stages are redone only when their inputs' content changes) and reused
what the first start had built; it signed off all six configurations with
``--record``, whose rows replaced the partial ones, and ran the own checks of
both steppings, the ECO count, the R5 run and the hand-off views. The RTL is the frozen one
of 32bddfb. The release run that followed is r09.

What changed since r06 and r07, and why
---------------------------------------

r07 left the second stepping's slew open in the slice (two pins) and at the
top (20 pins). Three causes lay in the base, which the ECO may not change,
and one in the ECO's own list:

- The slice's macro clock branch left the clock port through one spine
  buffer whose wire ran along the whole macro row; the far pair's buffer read
  84.4 ps at SS. Sign-off's limit check holds that pin to the data limit
  (80 ps), though the timer counts it as clock network (the reason was not
  traced), while the ECO's list had left every clock-network pin to the
  base.
- The slices' depth outputs were BUFx2 cells; at the top their nets read up
  to 94 ps, and a buffer of the ECO at the pin could not shorten the wire
  inside the slice's view.
- The top's output ports were driven by BUFx2 cells, which read up to 85.5 ps
  at the port's load.
- The ECO read each pin's slew property. The limit check classes pins as
  data or clock network and gives their slews as sign-off reads them.

Changes:

- Base (flow/cts.tcl, flow/settings/order_slice.tcl): the slice's spine now
  drives one buffer at the middle of each half of the macro row
  (``macro_spine_groups``), and those drive the pair buffers.
- Base: the slice's output ports are driven by BUFx6f, the top's by BUFx4.
- ECO (flow/eco_timing.tcl): the slow pins come from the limit check itself,
  with the data limit set to the aim; clock-network pins over 80 ps are
  listed apart for the base to mend.
- ECO (flow/post_route_eco.tcl): behind a driver that can't be sized (a
  register's output, a partition's pin) the buffer stands beside the driver
  and takes every load; a slew buffer that costs more setup than its path has
  is kept when faster thresholds on the worst path through its driver win the
  slack back; each net left slow is logged with its reason.
- The ECO routes at 4 threads whatever the layout ran at, so that it repeats
  exactly.

Attempts on the way
-------------------

Each was judged on the ECO's own rounds, which read as sign-off does.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Attempt
     - Result
     - Outcome
   * - The new list from the limit check, on r06's base (slice only)
     - slow nets 231, 25, 10, 8, 6, 1, 0 over seven rounds; the macro pair's
       buffer stays at 82.5 to 84.4 ps
     - the list reads what sign-off reads; the clock branch needs the base
   * - Two spine buffers of their own on the slice's clock port
     - the port's wire grew to the far spine: ``clk`` 101.0 ps,
       ``clkbuf_0_clk/A`` 106.2 ps, the spines' inputs 106.2 and 114.5 ps
     - taken back
   * - One spine driving a buffer for each half of the row
     - no clock pin over 80 ps in the slice
     - kept
   * - The ECO on that base, without the threshold swaps
     - slice: slow nets 235, 46, 13, 7, 2, 2, 1; the last (98.5 ps) lies on
       an input port's path round the corner above the macro row, whose
       router detour made a 26 um net 96.5 um long, and every buffer on it
       was taken out for setup (27.5 ps of slack at the driver). Crossbar:
       9, 4, 1, 0. Top: 126 hold ends and 122 slow nets in the first round,
       one net left (a slice output at 86 ps, on the top's worst output
       path); 132 cells added and 120 resized of 396, none moved, hold cells
       6.11%
     - the threshold swaps were added for the two nets
   * - Letting the ECO's own buffers grow where they did not fit, legalized
     - slice: slow nets 235, 46, 15, 7, 6, 7, 4; each move rerouted
       neighbours, and nets near the limit drifted over it
     - taken back
   * - A scan net behind a register output (old base, first list)
     - seven buffers in a row, one a round, each for the far loads while the
       near load stayed on the register
     - a buffer beside such a driver now takes every load

The top's hold ends at 10 ps rose from 1 (r07) to 126 on the new base. They
are the raster links' input registers (in the first round's lists of both
modes, 170 of 252 entries are link 3's data registers, the rest links 0 to
2), not registers behind the slices' outputs. The cause in the top's new
tree was not traced; the ECO's hold cells cover them within both bars.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup / hold slack (ps)
     - Slew, worst at SS (limit)
     - Power (mW)
     - Drop (VDD)
     - Cells
     - Mutants (all, control)
   * - order_slice
     - SIGNOFF PASS
     - +42.7 / +10.1
     - 119.7 ps (120)
     - 30.2
     - 0.24%
     - 19,169
     - 29 of 30, 19 of 20
   * - xbar
     - SIGNOFF PASS
     - +46.2 / +8.1
     - 101.1 ps (120)
     - 15.0
     - 0.12%
     - 27,352
     - 26 of 30, 20 of 20
   * - quad_xbar
     - SIGNOFF PASS
     - +61.1 / +0.001
     - 102.5 ps (120)
     - 149.4 (all levels)
     - 0.73%
     - 13,117
     - 29 of 30, 18 of 20
   * - order_slice_s2
     - SIGNOFF PASS
     - +7.8 / +5.2
     - 79.9 ps (80)
     - 30.2
     - 0.24%
     - 19,367
     - 29 of 30, 19 of 20
   * - xbar_s2
     - SIGNOFF PASS
     - +46.2 / +2.7
     - 79.6 ps (80)
     - 15.0
     - 0.13%
     - 27,361
     - 26 of 30, 20 of 20
   * - quad_xbar_s2
     - SIGNOFF FAIL (frozen, electrical)
     - +39.7 / +0.05
     - 106.7 ps (80), 33 pins over
     - 149.5 (all levels)
     - 0.73%
     - 13,638
     - 29 of 30, 18 of 20

Slack is the worst of every mode and corner: setup at SS, hold at FF. The
second stepping's hold uncertainty is 10 ps. Every check not named passed.

Report lines::

    order_slice     SIGNOFF PASS order_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    xbar            SIGNOFF PASS xbar: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    quad_xbar       SIGNOFF PASS quad_xbar: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    order_slice_s2  SIGNOFF PASS order_slice_s2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    xbar_s2         SIGNOFF PASS (frozen: 9 added, 2 resized, 0 moved, 49 nets rerouted)
    quad_xbar_s2    SIGNOFF FAIL quad_xbar_s2 (not signed off): 28 passed; failed: frozen, electrical; not applicable: antenna, rebuilt, faults, record
      fail slew/func/SS: 33 pins over; worst eco_slew12341/A 0.1067 ns (at most 0.08), eco_slew12361/A 0.1064 ns (at most 0.08)
      fail placement: 1 changes: output8279 (was 213.894 4.05 R180, is 213.894 3.51 R180)
    quad_xbar       clocks  port_skew/func/SS/clk 0.040916 ns (at most 0.04715), 0 of 1676 port registers over
    quad_xbar       ir      drop/VDD 0.73457 % (at most 1), 5.14 mV at u_xbar (24.336, 137.43)
    order_slice     ir      drop/VDD 0.23771 % (at most 2), 1.66 mV at macro_clock_group7072 (127.548, 21.87)

The record check is not applicable in a run with ``--record``; each run
wrote its figures to runs/signoff.csv, which now holds a row set for all six
configurations.

The second stepping by ECO
--------------------------

Before is the base timed with the second stepping's figures in the ECO's
first round; after is sign-off. Slow nets are those over 80 ps in the limit
check's own list.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup before / after (ps)
     - Hold before / after (ps)
     - Hold ends before
     - Slow nets before / after
     - Rounds
     - Added + resized (limit)
     - Moved
     - Hold cells of cell area
   * - order_slice
     - +42.7 / +7.8
     - +5.1 / +5.2
     - 0
     - 235 / 0
     - 6
     - 198 + 88 = 286 (575)
     - 0
     - 4.19%
   * - xbar
     - +46.2 / +46.2
     - +3.1 / +2.7
     - 0
     - 9 / 0
     - 4
     - 9 + 2 = 11 (820)
     - 0
     - 3.02%
   * - quad_xbar
     - +61.1 / +39.7
     - -5.0 / +0.05
     - 499
     - 172 / 17
     - 7
     - 521 + 149 = 670 (393)
     - 1
     - 6.80%

The slice's setup fell by 35 ps, to +7.8 ps: its slow nets took buffers and
larger drivers on its worst paths, each edit held to a setup floor of 0. In
round 2 one buffer that cost more setup than its path had was kept after a
faster threshold on the path won the slack back. The rounds read 235, 46,
9, 4, 2 and 0 slow nets; some of the later ones had been under the limit and
drifted over it as their neighbours were routed again.

The top's 499 hold ends are the raster links' input registers, each with its
own port, so each takes its own hold cell. With them the top's ECO is over
the 3% bar, though its hold cells stay at 6.80% of cell area. Its 17 slow
nets are slice depth outputs: the pins lie on the top core's east edge, and
the ECO's buffer at the pin was legalized 16 to 50 um away (for example
``eco_slew12341`` at (214.4, 8.1) um for ``u_slice3/out_data[62]`` at
(215.4, 24.0) um, 77.5 um of routed wire), so its input reads up to
106.7 ps.

R5 projection against the ECO:

.. list-table::
   :header-rows: 1

   * - Level
     - Hold ends
     - Slow nets
     - Projected changes (limit)
     - Made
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
     - 499
     - 172
     - 671 (393): FAIL
     - 670
     - 7.40%, 6.80%

The projection counts one edit a failing end or slow net. The slice's ECO
made 50 more, since rerouted neighbours drifted over the limit in later
rounds; the top's matched it to one.

The share check read the first stepping's slice at 4.22%; the ECO added no
hold cell there and 198 other cells, so the second stepping's count reads
4.19%.

Own checks
----------

Both steppings, each on its own databases and sign-off runs
(``make own-checks`` and ``make own-checks-s2``); every check passed.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Check
     - First stepping
     - Second stepping
   * - check-scan
     - slice 4 chains, 1,295 shift cycles; crossbar 4 chains, top 23 chains
       through the partitions, 2,070 cycles; pass
     - the same, pass
   * - check-xstate
     - 50, 37 and 42 control output bits known; pass
     - the same, pass
   * - check-shares (SLVT, hold cells)
     - 4.5%, 4.22%; 4.8%, 3.02%; top 4.2%, 5.21%; pass
     - 4.6%, 4.19%; 4.8%, 3.02%; top 4.3%, 6.80%; pass
   * - check-floorplan on the routed database
     - pass at every level
     - pass at every level
   * - check-flat-timing (all levels as one design)
     - setup +40.9 ps (func SS), hold +27.4 ps (SS), +8.2 ps (FF), both
       modes, pass
     - setup +40.8 ps (func SS), hold +23.0 ps (SS), +3.3 ps (FF) at 10 ps,
       both modes, pass

``make eco-count`` passed the slice (286 of 575, hold cells 4.19%) and the
crossbar (11 of 820, 3.02%) and failed the top (670 of 393, hold cells
6.80%, one cell moved). ``make r5`` failed the top's projection on the same
bar (671 of 393).

Misses and what was not done
----------------------------

- quad_xbar_s2 fails frozen and electrical, and its ECO is over the 3% bar
  (signoff/pending; causes above). The frozen table lists no moved cell: the
  top's global placement did not repeat between r08 and an earlier build of
  the same stage inputs at the same thread count (its timing-driven repair
  gave 200.562 and 200.854 um2 in the two runs, and every stage after
  differed), so the name of the cell that legalization moves can't be known
  before the run. The partitions repeated byte for byte.
- The top's hold margin at the first stepping's raster-link inputs differs
  between the two top builds: 126 ends under 5 ps in the earlier build, 499
  in r08. r06's base had one. The cause was not traced.
- The release run: refused, as above. The release run is r09, at the
  commit that holds r08's figures.
- Pictures: r08_order_slice_routed.png, r08_xbar_routed.png and
  r08_quad_xbar_routed.png, the first stepping's routed layouts.
