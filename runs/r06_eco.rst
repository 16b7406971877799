r06: the second stepping by ECO on the first stepping's routed base
==================================================================

Branch eco. The second stepping takes hold uncertainty to 10 ps and the data
transition limit to 80 ps. ``make eco`` changed each level's routed base
(build/LEVEL/final.odb of r05) into build/s2/LEVEL, partitions first, with
``flow/post_route_eco.tcl`` and the figures of eco/settings.tcl, and the top's
ECO read the partitions' new views and GDS. Each level was then judged by its
own configuration, signoff/LEVEL_s2.toml.

How the ECO works
-----------------

Each round writes the layout as DEF. OpenROAD extracts it with the kit's via
resistances, as sign-off does, and four sessions time it, one mode (func,
shift) and one corner a session: hold at FF, setup and slew at SS. The repair
session reads the same parasitics and judges every edit by the change that it
makes to its own slack, added to what the one-corner sessions read:

- a slow net's driver takes a faster threshold or a larger size that fits
  where it stands; otherwise a buffer drives the far half of the loads from
  the middle of the global route, or sits beside the driver on a net under
  10 um, or right at the pin of a partition's output
- an end that misses hold gets the smallest hold cell (HB1 to HB4) that lifts
  it 1 ps past 0 (0.5 ps at the top), taken back if it would take setup below
  0, and a hold cell of an earlier round on a path that now misses setup is
  taken out
- an end that misses setup gets its worst path's cells swapped to a faster
  threshold, slowest stage first
- every cell of the base is locked for the legalizer, so only new cells move,
  and drivers that grew where they did not fit (output buffers at the top)
- the changed nets lose their wires, and the router routes them again
  (incremental global route, then detailed route)

The rounds stop when nothing breaks the limits, or after six. Fill is laid
again at the end, and the supplies joined.

Correlation
-----------

The first version timed inside the place-and-route tool on its own
extraction. On the top's base, that read the worst hold end
(u_xbar/scan_in[2]) at -2.68 ps where sign-off reads -0.53 ps, and the worst
setup end (ds0_data[50]) at +19.8 ps where sign-off reads +57.4 ps. The
extraction accounts for the hold gap (2.1 ps, with the via resistances set
alike), and the tool's timer for the setup gap: it takes the early arrival at
an output's reference pin for setup, where sign-off takes the late one.
With OpenROAD's extraction of the DEF and its timer, the ECO reads what
sign-off reads: -0.529 ps and +57.411 ps at the top, +46.171 ps at the
crossbar, and the SPEF matches sign-off's to the byte.

Timing in one corner a session matters at the top: with the slow and fast
corners loaded together the port budgets count from another reference
register, and input hold reads 5.6 ps too pessimistic.

Attempts that failed
--------------------

- Drivers sized up wherever a larger cell gave the slew, and legalized. On
  the slice the resized cells in the west strip moved up to 11 um (median
  1.6 um), their nets were routed anew, and 280 slow nets (above 77 ps) fell
  only to 136 and then 119. Drivers now grow only in place.
- A buffer at the middle of the straight line between driver and loads. On
  nets round the slice's macro row it was legalized below the row and the
  nets got slower. The middle of the global route fixes that.
- Mending every end and net below the aim (1 ps, 77 ps) rather than below
  the limits: at the top 212 hold ends and 247 nets, over the 419 edits
  allowed, and each round found ends that had drifted below the aim as
  neighbours were routed again (30 more hold cells in the second round).
- The top's hold cell at the crossbar's pin scan_in[2] went to the middle of
  the crossbar's outline and was legalized far away: the net reached 403 ps
  and setup -20.6 ps, and the cell was taken back. Hold cells now go to the
  pin itself.
- The top's pass-through repeaters, their nets and the port registers are
  kept from repair by the flow, which refused 149 hold cells and every size
  change on them. The ECO lets go of them for one edit at a time.
- On the slice, sizing an inverter up slowed the scan flop's net before it
  from 90 to 126 ps, and a buffer before the far load did not help, round
  after round. A driver now grows only while its own inputs stay under the
  aim, and a short net gets its buffer beside the driver.

Results
-------

Figures before are the base timed with the second stepping's figures in
the ECO's first round, after are sign-off's (setup at SS, hold at FF, both
modes). Slow nets are those above 80 ps in the ECO's own list.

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
     - +34.8 / +3.5
     - +3.8 / +2.4
     - 0
     - 226 (worst 114.5 ps) / 0
     - 6
     - 170 + 94 = 264 (566)
     - 0
     - 3.86%
   * - xbar
     - +46.2 / +46.2
     - +3.1 / +2.8
     - 0
     - 9 (worst 101.1 ps) / 0
     - 3
     - 9 + 2 = 11 (820)
     - 0
     - 3.02%
   * - quad_xbar
     - +57.4 / +25.0
     - -5.5 / +0.005
     - 116
     - 152 (worst 100.6 ps) / 11 (worst 94.7 ps)
     - 6
     - 152 + 138 = 290 (419)
     - 3
     - 7.72% (7.31% before)

``make eco`` took 27 minutes for the three levels with their views and GDS,
8 threads. The top's hold ends were pass-through inputs (``pt_in`` to
``u_pass_through.stage1_data_q``, 114 of them), one scan input of the
crossbar and one scan input of a second-stage flop. Each took one HB cell,
and 16 ends that the routing of the first round pushed below 0 took one in
the second: 132 in all. The slew repairs were mostly faster thresholds at the same size.
Setup at the slice fell to +3.5 ps where slew buffers went onto paths from
its link inputs.

Cells are counted as sign-off counts them: standard cells without fill,
taps, decaps, macros or partitions (``make eco-count``). Hold cells are the
kit's HB cells and the cells that a hold repair named (hold* in the flow,
eco_hold* in the ECO).

Sign-off (``--only slack,electrical,frozen,clocks,placement,routing -j 4``,
signoff/LEVEL_s2.toml, output in build/so_s2/LEVEL):

.. code-block:: text

   order_slice  PASS  slack, clocks, placement, routing, frozen
   order_slice  FAIL  electrical  fail slew/func/SS: 1 pins over; worst macro_clock_pair7071/A 0.08261 ns (at most 0.08)
   xbar         PASS  slack, electrical, clocks, placement, routing, frozen
   quad_xbar    PASS  slack, clocks, placement, routing, frozen
   quad_xbar    FAIL  electrical  fail slew/func/SS: 23 pins over; worst ds3_data[33] 0.09978 ns (at most 0.08), pass_repeater1649/A 0.09467 ns (at most 0.08)

The partitions' first runs also failed frozen on an except entry (FILLER*)
that matched no change, since fill laid again counts as none; it was taken
out and frozen passed alone. Sign-off's slack figures equal the ECO's own
last round to the 0.001 ps (+3.512 and +2.403 ps at the slice, +25.019 and
+0.005 ps at the top).

What failed or was not checked
------------------------------

- The slice's electrical check fails on one pin of the frozen macro clock
  branch, macro_clock_pair7071/A at 82.6 ps, which the timer holds to the
  data limit of 80 ps. The ECO, like the R5 count, leaves clock-network pins
  to the base's 120 ps, and it may not size the clock tree.
- The top's electrical check fails on 23 pins. Six slice outputs reach the
  top's buffer, placed at the pin, above the limit, because the slices'
  own output drivers are sized for their 5 fF port load and the nearest rows
  are in the channels up to 22 um away. Three pass-through nets have fixed
  middle cells that cannot grow in place without slowing the nets before
  them. Six output ports are over, of which the ECO's list held two: it
  reads a port's slew from the pin's own property, and the limit check reads
  it otherwise. Both items stand in signoff/pending.
- Not run: drc, lvs, antenna, equiv, rtl, sdc, ir, power and the project's
  own checks on build/s2. The sdc check, which would show that the tightened
  clock entries (0.010 ns of hold uncertainty) bind, ran past ten minutes in
  a trial and was stopped. The locked limits set max_slew_ns, and a second
  value is refused (SIGNOFF ERROR: timing.max_slew_ns is already set), so
  the 80 ps come from eco/stepping2.sdc alone.
- The top's hold cells take 7.72% of its cell area, 0.28 points under the
  limit, with margins of 0.5 ps and 1 ps against the partitions' 1 and
  3 ps.
