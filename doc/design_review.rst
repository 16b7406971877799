=============
Design review
=============

The plan was worked through concrete cases, and it was corrected for each
fault found. Each row gives the failing case, its severity, the fix and what
covers it. The testbench runs are named by their plusargs, the tests that a
run joins by their own names, the RTL assertions by their labels, and the
runs of the Murphi models ``model/message.m`` and ``model/slice_pipeline.m``
by their names in ``make model`` and ``make model-variants``. A variant takes
one part of the fix away and must fail. The traces in ``tests/cases`` are
written from the models' counterexamples at full size, and the specification
(section Protocol models) gives the sizes and results.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 31 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After source 0 sends only markers up to 2180, quad 2184 enters an
       empty queue, the bound falls back to the last issued 100 for three
       cycles, and quad 2185 issues before 2184.
     - high
     - A floor register per source, loaded with the sequence of a quad
       counted into an empty queue and with each issued sequence, so the
       bound never moves backward. The bound register that holds the floor
       is loaded from next-state values.
     - ``+test=stale_bound``, which replays ``stale_bound_overtake.txt``
       against the reference model, and ``+test=head_run``, which replays
       ``bound_register_lag.txt``. The assertions ``head_bound``,
       ``fill_bound``, ``beat_bound`` and ``bound_forward`` in
       ``issue_select``. The model runs ``slice_pipeline``,
       ``slice_pipeline_head1`` (the full refill gap after each pop) and
       ``slice_pipeline_three``, and the variants ``no_floor``,
       ``bound_from_registers`` and ``refill_lag_two``, which fail.
   * - R2
     - Engines 1 to 3 end culled primitives up to 2047 while primitive 0
       waits, every slice holds ``bound[3] = 2051``, ``older(0, 2051)`` is
       false, and quad 0 never issues.
     - high
     - The span is kept at 2044 or less, with the primitive that each
       engine has open counted even when it has sent nothing. The crossbar
       keeps it (R9).
     - ``span_limit`` in ``+test=span_limit,span_hold``, which stalls one
       depth slice until the crossbar stops the engines at the span limit,
       with a watchdog on the outputs, and replays
       ``span_limit_deadlock.txt`` (the legal case at 2044, which must
       drain) and ``marker_race.txt``. ``span_hold`` in the same run, which
       holds an early quad in slice 0 while engines with no span rule of
       their own send 3000 primitives that avoid it. The model runs
       ``message`` and ``message_two_quads`` with the crossbar's hold at the
       scaled limit and liveness checked, and the variants ``no_hold`` and
       ``hold_past_limit``, which fail.
   * - R3
     - With a marker as a beat of its own, a primitive of *Q* quads costs
       *Q* + 1 beats, which caps one-quad primitives at 0.5 quads a cycle a
       slice.
     - high
     - The marker rides on the last quad as the ``end`` bit, only a
       primitive without quads costs a beat, and the crossbar sends the
       other slices their markers in the same cycle.
     - ``+test=workload``, one to eight quads a slice per primitive,
       measured over at least 10,000 cycles in steady state
       (``FIGURE slice_quads_per_cycle``, goal 1.0).
   * - R4
     - A macro clock 50 ps later than its launching registers leaves about
       -60 ps of hold at FF on each of the 640 timed macro inputs of a
       slice, about 2,560 buffers.
     - high
     - Macro clock pins about 30 ps earlier than the registers that launch
       into them. The write path pays in setup, where it has about 500 ps,
       and the read path gains.
     - Fast-corner hold at the macro pins after clock tree synthesis, and
       the hold-buffer share. In run r05 the macro clock pins of a slice
       arrive 26 to 31 ps before the mean register arrival at FF, the
       slice's worst hold path at sign-off is not at a macro, and hold
       cells take 3.89% of its cell area.
   * - R5
     - With the clock tree frozen, about 576 macro inputs a slice fail at
       10 ps of hold uncertainty against an ECO cap of 570 instances, and
       the pass-through repeaters would need 2,304 resizes against 330
       allowed at the top.
     - high
     - The first stepping meets the second's figures where the ECO cannot
       reach. The macro offset covers 10 ps, the repeaters are sized for
       80 ps, and the base flow repairs slew toward 80 ps and hold with 5 ps
       of extra margin where cheap.
     - ``make r5``: the routed base timed with the second stepping's
       figures, with the failures of each level counted against 3% of its
       instances (run r05).
   * - R6
     - A status read waiting on the crossing when the synchronized core
       reset flag rises never completes, and the stalled processor cannot
       release the reset.
     - medium
     - A waiting access ends with ``apb_pslverr`` when the flag rises, and
       after its reset the core side acts on a request only once it has
       seen it low. Writes to ``TILE_SIZE`` and ``SLICE_MAP`` while the flag
       is high also end with ``apb_pslverr``.
     - ``apb_core_reset`` in
       ``+test=apb_core_reset,short_core_reset,reset_copy_race``, reads and
       writes swept over ``pclk`` offsets around a core reset, reaching
       every outcome. ``short_core_reset`` in the same run, a waiting
       ``COPY`` and a 6 ns core reset at eight offsets over the ``pclk``
       period. ``core_reset`` in ``+test=core_reset,engine_reset``, a core
       register access in the first cycle after the reset ends.
   * - R7
     - ``presetn`` during a copy clears the tile table and tile size, so the
       core copies defaults or a mix of old and new bits.
     - medium
     - ``presetn`` clears neither the holding registers nor the request, so
       a requested copy completes with the written values. A write to
       ``TILE_SIZE`` or ``SLICE_MAP`` gets wait states while that request is
       open.
     - ``+test=copy_apb_reset``, ``presetn`` swept over core-cycle offsets
       from two ``pclk`` periods before a copy, reaching both the old and
       the new table. ``apb_reset`` in ``+test=apb_reset,pass_through``, an
       APB access in the first cycle after the reset ends.
   * - R8
     - The macro Liberty charges 1.345 pJ on each edge of ``rclk`` and
       ``wclk``, about 5.7 mW a macro ungated, against the 1.5 mW that the
       drop limit assumes.
     - medium
     - ``wclk`` and ``rclk`` gated by their enables through ``clock_gate``,
       with the gate's delay counted in the R4 offset.
     - Sign-off power on the sustained workload and static drop at that
       power. In run r05 a slice's eight macros draw 24.0 mW on the workload
       (3.0 mW each with their data pins, twice the plan's figure), and the
       slice's drop is 0.41% at that power, against its 2%.
   * - R9
     - Engines cannot keep the span, since their only feedback is the skid
       credit. With ``ds0_ready`` low and slice 0 holding quad 8, the engines
       go on with empty primitives and primitives for other slices, whose
       markers need no link credit. After about 514 beats ``bound[1]`` in
       slice 0 is 2057, ``older(8, 2057)`` is false, and a quad 2057 sent
       to slice 0 issues before 8.
     - high
     - Each slice reports the oldest of its bounds on ``stat_oldest``, the
       crossbar registers the oldest of the four as *G*, and each ingress
       holds its skid head while it is more than 2044 past *G*.
     - The assertions ``span_kept`` and ``head_seq_kept`` in ``ingress``,
       ``oldest_forward`` in ``xbar`` and ``order_slice``, and
       ``single_oldest`` in ``issue_select``, in every testbench run.
       ``span_hold`` in ``+test=span_limit,span_hold`` (3000 primitives that
       avoid a stalled slice 0, which fails on the RTL without the hold) and
       ``span_limit`` in the same run, whose engines keep no span and stall
       on the crossbar's hold. ``span_limit`` also holds *G* at sequence
       2047 as a quad in a stalled slice and at sequence 0 as a primitive
       that its engine has not started. Each engine must then have sent
       exactly ``SKID_DEPTH`` beats past the limit and hold no credit, so a
       beat let go past the limit or held inside it fails, and ``STATUS``
       must show the crossbar busy with the slices idle.
       ``span_hold`` ends with skid heads that wait on link credit 2041 to
       2044 past *G* and must leave once their slice runs again. The full
       queues of ``+test=head_run`` make skid heads wait on link credit at
       sequences with four patterns of bits 2 to 11.
   * - R10
     - ``rst_n`` is low for 6 ns between two ``pclk`` edges while a
       ``COPY`` waits on the crossing. The core resets fully, but a plain
       two-flop synchronizer never samples the pulse, so the access is not
       ended, the core then waits to see the request low, and
       ``apb_pready`` stays low for good.
     - high
     - The core-reset flag in the ``pclk`` domain comes from a reset
       synchronizer that ``rst_n`` clears asynchronously, with one pipeline
       flop behind it, so any pulse is seen at two ``pclk`` edges or more.
       The waiting access ends with ``apb_pslverr`` and its request is
       dropped.
     - ``short_core_reset`` in
       ``+test=apb_core_reset,short_core_reset,reset_copy_race``, a waiting
       ``COPY`` and a 6 ns pulse at eight offsets over the ``pclk`` period,
       which fails on the RTL with the plain synchronizer.
       ``reset_copy_race`` in the same run, a ``COPY`` decided at the last
       ``pclk`` edge before ``rst_n`` falls, at the first edge after it or
       at the second, with pulses of 0.5 to 8 ns falling at 20 offsets over
       the ``pclk`` period for the first edge and 10 for the others. Once
       the flag has fallen the active registers must read their defaults,
       and a later ``COPY`` must be served. It fails on the RTL whose core
       side, once out of a short reset, serves a request raised at the
       ``pclk`` edge where the flag rises.
   * - R11
     - At power-up the crossing's request flop settles at 1 and the holding
       registers at random values, since ``presetn`` clears neither. The
       first core-register access then hangs, or a ``COPY`` after writing
       only ``TILE_SIZE`` copies a random slice table.
     - medium
     - Already so in the RTL: the request and holding registers are reset
       from the core-reset flag with the shadow registers' defaults, and
       both resets are asserted at power-up with both clocks running. No
       change.
     - ``power_up`` in ``+test=power_up,registers``, and
       ``make bench_power_up``, which runs it from random register start
       states (four seeds in each simulator) and fails with a request flop
       that has no reset.
   * - R12
     - An engine holding 8 credits when ``rst_n`` asserts either sends 8
       beats that are lost, or keeps them and gets 8 more after the reset,
       and overflows the skid at the next stall. An engine that leaves reset
       after the crossbar starts paying credits misses them.
     - medium
     - The specification now says that the core reset also resets each
       engine's link side: it sends nothing while ``rst_n`` is low and
       clears its count, and it leaves reset by the fourth ``clk`` edge
       after ``rst_n`` rises. The first credit after reset comes at edge 7,
       against a bound of not before edge 5. No RTL change.
     - ``engine_reset`` in ``+test=core_reset,engine_reset``, core resets in
       mid-traffic with each engine leaving reset at edges 1 to 4, checking
       the first credit's edge and that no engine holds more credits than
       skid entries. Each round ends with a core reset for which every
       engine has its next primitives queued, so that it sends from its
       first credit on, and once idle every engine must hold exactly
       ``SKID_DEPTH`` credits.
   * - R13
     - "A marker needs no link credit" can be read as covering the raster
       link too. An engine at zero credits then sends an empty primitive's
       marker while every skid entry is taken, and the marker is lost, so
       the slices wait on that source.
     - medium
     - The specification now says that every raster beat, marker-only beats
       included, takes an engine credit and a skid entry. Only the
       crossbar's marker-only beats to the slices need no link credit. The
       RTL already worked so.
     - A port monitor in the testbench that fails any beat sent without a
       credit, and ``marker_credit`` in
       ``+test=backpressure,marker_credit``, an engine at zero credits with
       an empty primitive to end while a slice's queue is full.
   * - R14
     - The pass-through stages were gated on ``pt_in[575]`` as if it were a
       valid, but the bus has none. With the crossbar idle and new words on
       ``pt_in`` every cycle, the stages keep old data and words are lost.
     - high
     - Both stages are plain flops of all 576 bits, neither gated nor reset,
       so ``pt_out`` follows ``pt_in`` two ``clk`` edges later in every
       state of the block. The skid, head-prefetch and macro clocks stay
       gated.
     - ``pass_through`` in ``+test=apb_reset,pass_through``, random words in
       all 576 bits every cycle through a core reset, an APB reset and
       traffic, which fails on the gated stages.
