r13: one extraction for the views and the hand-off, recorded
=============================================================

Commit fdf8baa, in a clean checkout with an empty build folder:
``RECORD=1 make signoff``. It rebuilt every level of the first stepping to
GDS and views, made the second stepping by ECO, signed off all six
configurations with ``--record`` (their figures are the rows of
runs/signoff.csv), and ran the own checks of both steppings, the ECO count,
the R5 run and the hand-off with its read-back held to sign-off.

The sign-off command refuses ``--record`` together with ``--release`` ("CI
and releases compare figures with the record; write it in a run of your
own"), as it did in r08, so the release run is a run of its own on these
figures (r14).

What changed
------------

- The finish stage and the second stepping's ECO extract the DEF in OpenROAD
  as sign-off does, with the kit's rules and per-cut via resistances
  (``flow/extract.tcl``). The partitions' timing views are written from that
  SPEF, one corner a session, and the hand-off carries it. Up to r12 both
  came from the place-and-route tool's extraction of its database.
- The hand-off SDC is written for each mode and corner in the timer that
  sign-off runs, with the reference pins resolved at that corner alone. The
  read-back runs in the same timer, one mode and corner a session, and
  ``make handoff-compare`` holds its worst setup and hold to sign-off's.
- Every stamp covers the kit's files, the partitions' abstracts and timing
  views at the top, the scripts that a stage runs and, for synthesis, the
  RTL and Liberty; drafts of stamps are private to each make.
- The GDS stream carries no dates, the hand-off SDC drops the writer's date
  line and the SPEF's date is left empty, so a layout built again gives the
  same bytes.
- The top's pass-through repeaters are ``BUFx6f`` and the inverters between
  the stages ``INVx6`` (they were ``BUFx4`` and ``INVx4``), and the second
  stepping's DEF names its stepping in a comment (below).

Trial build before the run
--------------------------

The working build, r12's folder brought up to date by the stamps, was built
first.

- The partitions' routed databases of both steppings came out equal to
  r12's byte for byte: the extraction changes nothing before the finish
  stage. Their views changed with the SPEF (for example the first entry of the crossbar's
  ``link00_end`` clock-to-output table at SS: 447.2 ps against 444.1 ps).
- The top, laid out anew against those views, differs from global placement
  on. With ``BUFx4`` repeaters its second stepping's ECO resized 78 cells
  (Vt swaps of the repeaters) and left two pass-through nets at 93.95 and
  83.20 ps, above 80 ps: no larger size fitted in place beside the
  neighbours, and a kept net is not buffered. Sign-off's electrical check
  failed on them (``--only slack,electrical``). ``BUFx6f`` and ``INVx6``
  (the plan's "sized for 80 ps") then gave a first stepping that meets the
  second's figures: the ECO found no hold end, setup end or slow net and
  changed nothing.
- A record run of the two tops on that build failed twice. ``levels``: the
  partitions' GDS, streamed again without dates, had no sign-off run of its
  own in that folder. ``frozen`` at ``quad_xbar_s2``: "frozen.start is the
  final layout itself", since an ECO without a change wrote a DEF equal to
  the first stepping's. The ECO's recipe now writes a comment that names the
  stepping below the DESIGN line (OpenROAD's DEF reader refuses a HISTORY
  statement), so the two files differ there alone and the frozen check
  compares them.
- The hand-off of that build, read back in sign-off's timer, gave the same
  worst setup and hold as sign-off runs of the same layouts
  (``--only slack,electrical``) at all 72 figures, to 0.000 ps.

Two builds
----------

The working build, brought to commit fdf8baa's files by its stamps (``make
layout eco`` then ran no stage), and r13's clean build were compared file
by file: every stage's database of every level of the first stepping
(``1_floorplan.odb`` to ``final.odb``), and of both steppings ``final.odb``,
``final.def``, ``final.v``, ``final.spef``, ``final.gds``, the three timing
views and the abstract. All are equal byte for byte, the top's global
placement included.

Verdicts
--------

Sign-off with ``--record``::

    SIGNOFF PASS order_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xbar: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS quad_xbar: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS order_slice_s2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xbar_s2: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS quad_xbar_s2: 30 passed; not applicable: antenna, rebuilt, faults, record

The partitions' rows of runs/signoff.csv came out as r08 wrote them; the
top's rows are new.

Steps::

    PASS layout (702 s)
    PASS eco (710 s)
    PASS signoff_order_slice (1545 s)
    PASS signoff_xbar (1744 s)
    PASS signoff_quad_xbar (1409 s)
    PASS signoff_order_slice_s2 (1881 s)
    PASS signoff_xbar_s2 (2164 s)
    PASS signoff_quad_xbar_s2 (1703 s)
    PASS own_checks (548 s)
    PASS r5 (394 s)
    FAIL own_checks_s2 (640 s)
    PASS eco_count (24 s)
    PASS handoff (1009 s)
    PASS handoff_compare (0 s)
    1 failed

The hand-off's read-back against sign-off::

    PASS: 72 figures of the read-back agree with sign-off, within 0.000 ps, none below zero

The top
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r12
     - r13
   * - setup at SS, first and second stepping (ps)
     - +84.6, +85.1
     - +139.2, +139.2
   * - hold at FF, first (5 ps) and second (10 ps) stepping (ps)
     - +7.0, +2.0
     - +7.2, +2.2
   * - worst data transition, first and second stepping (ps)
     - 97.8, 79.0
     - 79.2, 79.2
   * - port skew at SS (ps, bar 47.2)
     - 39.7
     - 45.7
   * - cells, cell area (um2)
     - 11,884, 1,568.0
     - 11,944, 1,657.0
   * - hold cells of cell area
     - 6.30%, 6.38%
     - 5.29%, 5.29%
   * - second stepping's ECO (added and resized, limit)
     - 99 (356)
     - 0 (358)
   * - power of all levels at TT (mW)
     - 147.7
     - 148.5

The post-route repair met 12 ps of hold after one round (89 ends below it,
45 hold cells grown and 44 added). The second stepping's ECO, timed at 12 ps
with 0.5 ps of margin and an 80 ps slew limit, found no end and no net to
mend.

The own checks
--------------

Flat timing across the levels::

    first stepping (5 ps)
    flat func SS setup_wns 46.2 ps hold_wns 27.4 ps unannotated 0
    flat func FF setup_wns 261.2 ps hold_wns 0.6 ps unannotated 0
    flat shift SS setup_wns 4108.3 ps hold_wns 27.4 ps unannotated 0
    flat shift FF setup_wns 4555.3 ps hold_wns 0.6 ps unannotated 0
    second stepping (10 ps)
    flat func SS setup_wns 46.2 ps hold_wns 23.0 ps unannotated 0
    flat func FF setup_wns 261.3 ps hold_wns -4.1 ps unannotated 0
    flat shift SS setup_wns 4108.3 ps hold_wns 23.0 ps unannotated 0
    flat shift FF setup_wns 4555.3 ps hold_wns -4.1 ps unannotated 0

The second stepping's flat hold fails at ``scan_in[18]`` into the crossbar
(-4.1 ps) and at about 3 ps below zero at the raster-link input registers
(``re2_data``, ``re3_data``). Scan shift, four-state reset, shares and the
floorplan check passed on both steppings, and the flat timing's setup.

Cause. Flat timing reads the top's committed SDC, whose port budgets count
from the register nearest the mean clock arrival of all the registers that
it sees: in the flat design the partitions' 24,000 registers with the top's
1,800. The top's own SDC, as sign-off and the hand-off read it, counts from
the top's registers alone. At FF the first register arrives 6.3 ps before
the second, so every input of the top reads 6.3 ps less hold flat (1.3 ps in
r12, whose tree lay otherwise). With the second stepping's hand-off SDC
instead (``FLAT_SDC``, added after the run), flat timing of r13's sign-off
netlists and parasitics reads +2.2 ps at the same end, as sign-off does with
the partitions' views::

    flat func FF setup_wns 258.2 ps hold_wns 2.2 ps unannotated 0

Fix. The top's post-route repair now aims hold at 18 ps (commit eed24e0),
the second stepping's 10 ps and 8 ps more, as r12 aimed 2 ps above 10 ps
against the 1.3 ps of then. A trial build of that commit, timed as above
from sign-off runs with ``--only slack,electrical`` of its top and r13's
partition runs: flat hold +6.4 ps (first stepping) and +1.7 ps (second);
sign-off hold of the top's first stepping +13.0 ps, setup +139.2 ps; hold
cells 6.10% of the top's cell area; the ECO again changed nothing. It needs a
record run and the release run.
