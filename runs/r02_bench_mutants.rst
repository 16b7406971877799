r02: testbench and mutants on the first RTL
===========================================

Commit 314307b. ``signoff run --only lock,design,bench`` on each level, then
``--only mutants``. The partitions are tested where they stand, by the
top-level testbench.

Two findings came out of the first runs, both before this commit:

- The run ``span_limit`` tripped the slice's own ``bound_forward`` assertion.
  With the engines held at exactly the 2044-sequence span, the first marker
  after the queue of the oldest source empties moves that source's bound by
  exactly 2048, which the wrapped comparison calls a step back. Ordering was
  correct; the assertion now allows a step of up to half the sequence space.
- A write to TILE_SIZE or SLICE_MAP during a core reset completed without
  error and was lost. The specification now ends such a write with pslverr,
  because no port may accept a transfer that the logic behind it can't take.

Testbench, all twelve runs (sign-off's Verilator build)::

    PASS  bench        16 of 16 items passed, 65 s
    figures: bench_slice_quads_per_cycle=1

The workload run delivered 10,000 quads to each slice in its 10,000-cycle
window (``FIGURE slice_quads_per_cycle 1.0000``).

Mutants:

.. list-table::
   :header-rows: 1

   * - Level
     - Caught, all modules
     - Verdict
     - Survivors
   * - quad_xbar
     - at least 26 of 30
     - pass
     - scan_en stuck in a clock gate's test enable; an idle term of the
       ingress; the APB side's waiting flag; the pop term of the engine
       credit count
   * - order_slice
     - at least 26 of 30
     - pass
     - one refill-ready case; the +1 of a marker bound; a reset of a fill
       flag; the slice idle flag
   * - xbar
     - 25 of 30 (83.3%, bar 85%)
     - fail
     - the links' term of the crossbar idle flag; a clock gate's test
       enable; a link data load and a link data hold bit; the pop term of
       the engine credit count; the ingress term of the idle flag

After the better tests (commit 99807b2) the crossbar catches 26 of 30
(86.7%, pass) and the slice 29 of 30; the top stays at 28 of 30. The STATUS
reads under backpressure catch the two idle-flag survivors, and a check that
back-to-back primitives of successive sources in one slice come out without
a gap catches the bound that was one primitive short.

Several of the remaining survivors change nothing that any input sequence can show: the pop
term of the engine credit count only matters if a skid entry pops while
start-up credits are still owed, which the 8-cycle engine loop rules out,
and a link's data bits are read only with its valid or end bit. The refill-ready
case only lets an idle head file fill to five entries instead of six, which
the refill loop of four cycles makes invisible at the ports; the ingress term
of the crossbar idle flag differs only for one or two cycles, because a
blocked skid FIFO always leaves a link credit below 128. Clock-gate test
enables matter only in scan or test mode.
