r07: the second stepping by ECO on the first stepping's routed base
==================================================================

Commit 32dbd73, on the routed databases of that commit's first whole run
(the same databases as r06, rebuilt byte for byte by r06's run at 27614db).
The second stepping takes hold uncertainty to 10 ps and the data transition
limit to 80 ps. ``make eco`` changed each level's routed base into
build/s2/LEVEL, partitions first, with ``flow/post_route_eco.tcl`` and the
figures of eco/settings.tcl, and the top's ECO read the partitions' new views
and GDS. Each level was then judged by its own configuration,
signoff/LEVEL_s2.toml, which includes the same locked limits, tightens the
hold uncertainty and carries a [frozen] table against the base.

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

Before is the base timed with the second stepping's figures in the ECO's
first round; after is the ECO's last round, which reads as sign-off does.
Slow nets are those above 80 ps in the ECO's own list.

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
     - +25.9 / +31.3
     - +5.3 / +2.5
     - 0
     - 233 / 1
     - 7
     - 170 + 98 = 268 (567)
     - 0
     - 3.93%
   * - xbar
     - +46.2 / +46.2
     - +3.1 / +2.8
     - 0
     - 9 / 0
     - 4
     - 9 + 2 = 11 (820)
     - 0
     - 3.02%
   * - quad_xbar
     - +66.2 / +66.4
     - -4.2 / +0.06
     - 1
     - 108 / 8
     - 7
     - 14 + 100 = 114 (398)
     - 1
     - 5.61%

``make eco`` took 32 minutes for the three levels with their views and GDS,
at 4 threads beside the first stepping's sign-off runs. The top's one hold
end is the crossbar's scan input behind ``scan_in[18]``, which took one hold
cell. The slew repairs were mostly faster thresholds at the same size
(pass-through repeaters at the top).

The R5 run of r06 projected the ECO from the base: 233, 9 and 115 changes
(no hold end at the partitions, one at the top), with the hold cells
unchanged at 3.96%, 3.02% and 5.61%. The ECO changed
268, 11 and 114 instances, close to the projection, since almost every
change is one slow net's driver or buffer.

Cells are counted as sign-off counts them: standard cells without fill,
taps, decaps, macros or partitions (``make eco-count``). Hold cells are the
kit's HB cells and the cells that a hold repair named (hold* in the flow,
eco_hold* in the ECO).

Sign-off of the partitions (signoff/LEVEL_s2.toml, whole):

.. code-block:: text

   order_slice_s2  SIGNOFF FAIL  28 passed; failed: electrical, record
     fail slew/func/SS: 2 pins over; worst macro_clock_pair7071/A 0.08439 ns (at most 0.08), _20236_/B 0.08205 ns (at most 0.08)
     figures: setup_slack_ns=0.0313 hold_slack_ns=0.0025 cells_added=170 cells_resized=98 cells_moved=0
   xbar_s2         SIGNOFF FAIL  28 passed; failed: record
     error run: runs/signoff.csv has no row for xbar_s2: run once with --record, and commit it
     figures: setup_slack_ns=0.046171 hold_slack_ns=0.002757 cells_added=9 cells_resized=2 cells_moved=0

Every check of the crossbar passes, frozen, slack at 10 ps, electrical at
80 ps, drc, lvs, equivalence and mutants among them; it fails only because
these runs were not recorded (they ran without ``--record``). The slice
passes all but electrical. The top's second-stepping run (-j 3) had not
finished when this record was written. By then 25 checks had passed, slack
at 10 ps among them, and two had failed::

   quad_xbar_s2  FAIL  frozen      fail placement: 1 changes: load_slew12216 (was 191.97 201.69 MX, is 167.13 202.5 R0)
                                   fail listed: 3 frozen.except names that match no change: output8006, output8155, output8158
   quad_xbar_s2  FAIL  electrical  fail slew/func/SS: 20 pins over; worst eco_slew13063/A 0.09421 ns (at most 0.08), u_slice0/out_data[91] 0.09278 ns (at most 0.08)

The frozen table named the three output buffers that legalization moved in
the trial on r05's base; it now names load_slew12216, the slew buffer that
grew in place behind a slice output here and was moved 24.8 um.

A first trial of the same scripts ran on r05's base, where the top had 116
hold ends at 10 ps: it added and resized 290 of 419 instances and took the
top's hold cells to 7.72%. With r06's base, whose top repairs hold at the
fast corner alone with a 5 ps aim, the top needed 114 changes and stays at
5.61%.

What failed or was not checked
------------------------------

- The slice's electrical check fails on two pins. ``macro_clock_pair7071/A``
  reaches 84.4 ps at SS (80.5 ps at TT) on the macro clock branch, which the
  sign-off holds to the 80 ps of eco/stepping2.sdc. The ECO, like the R5
  count, leaves clock-network pins to the base's 120 ps, and it may not
  change the clock tree, so the base must drive this branch harder (a second
  spine buffer or a stronger pair buffer). ``_20236_/B`` reaches 82.1 ps: the
  ECO's own list read that net below the limit, because it reads a pin's slew
  from its own property where the limit check reads it otherwise.
- At the top eight nets stay above 80 ps in the ECO's own list after seven
  rounds. In the trial on r05's base, sign-off found 23 pins there: slice
  outputs that reach the top's buffer at the pin above the limit from the
  slices' own output buffers, which only the base can size; pass-through
  nets whose fixed middle cells have no room to grow; and output ports that
  the ECO's list read below the limit.
- The runs were not recorded, so each fails its record check.
- Not run on build/s2: the project's own checks (scan shift, four-state,
  shares, flat timing, floorplan). The hand-off views of the second stepping
  were built (``make handoff``) and read back.
- The locked limits set max_slew_ns, and a second value is refused
  (SIGNOFF ERROR: timing.max_slew_ns is already set), so the 80 ps come from
  eco/stepping2.sdc alone. The sdc check passes with the tightened clock
  entries (0.010 ns of hold uncertainty).
