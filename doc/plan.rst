=============================
Quad crossbar: specification
=============================

Design
======

The quad crossbar carries quads from the four raster engines of the GPU to its
four screen-interleaved depth slices, and hands each slice its quads in
primitive order. It is built in ASAP7 as three levels:

- ``xbar``, the crossbar partition, which captures the engine links, steers
  each quad by screen tile and holds a skid FIFO per source
- ``order_slice``, the slice partition, placed four times, which keeps a
  reorder queue per source in SRAM macros and issues the oldest quad each
  cycle
- ``quad_xbar``, the top, which holds the raster link flops, the pass-through
  bus of another block, the APB3 unit and the reset synchronizers

All three levels run on the core clock ``clk`` at 1.06 GHz (0.943 ns). The APB
unit runs on ``pclk`` at 10 ns, asynchronous to the core. Each slice delivers
one quad per cycle in steady state.

An engine sends 128-bit quad records over a credit link and marks the end of
each primitive. The crossbar keeps the quads of each source in order, sends
each one to its slice over one of sixteen links (one per source and slice) and
forwards each end of primitive to all four slices as a marker. A slice writes
each source's quads into a queue of 128 entries held in two 128x64 macros,
prefetches the oldest entries of each queue into a small head file, and each
cycle issues the oldest head by wrapped sequence into a two-entry output buffer
that feeds its depth slice over valid/ready. The markers tell a slice how far
each source has got, so a slice issues a quad as soon as no source can still
send an older one, and never earlier.

The ports and registers are specified in the interface specification, and what
the block needs from its neighbours is in the integration notes.

Parameters
==========

The parameters are constants of the package ``quad_pkg``. The partitions are
instantiated without parameter overrides.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Name
     - Value
     - Meaning
   * - ``NUM_SOURCES``
     - 4
     - raster engines
   * - ``NUM_SLICES``
     - 4
     - depth slices
   * - ``QUAD_BITS``
     - 128
     - quad record
   * - ``SEQ_BITS``
     - 12
     - primitive sequence number, wraps at 4096
   * - ``QUEUE_DEPTH``
     - 128
     - reorder queue entries per source in each slice (two 128x64 macros)
   * - ``HEAD_DEPTH``
     - 6
     - head-prefetch entries per source, the sizing parameter (3 to 6)
   * - ``SKID_DEPTH``
     - 8
     - skid FIFO entries per source in the crossbar
   * - ``LINK_CREDITS``
     - 128
     - slice credits per source and slice link at reset, equal to ``QUEUE_DEPTH``
   * - ``PT_BITS``
     - 576
     - pass-through bus
   * - ``SLICE_SCAN_CHAINS``
     - 4
     - scan chains of each ``order_slice``
   * - ``XBAR_SCAN_CHAINS``
     - 4
     - scan chains of ``xbar``
   * - ``TOP_CORE_CHAINS``
     - 2
     - top-level chains in the ``clk`` domain
   * - ``TOP_APB_CHAINS``
     - 1
     - top-level chain in the ``pclk`` domain

Quad record
===========

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Bits
     - Field
     - Meaning
   * - [127:116]
     - ``seq``
     - primitive sequence number, with ``seq[1:0]`` equal to the engine number
   * - [115:112]
     - ``target``
     - target tag
   * - [111:100]
     - ``quad_y``
     - pixel y of the quad's upper-left pixel
   * - [99:88]
     - ``quad_x``
     - pixel x of the quad's upper-left pixel
   * - [87:72]
     - ``coverage``
     - four pixels by four samples
   * - [71:0]
     - depth plane
     - three 24-bit terms

The block moves the record unchanged. A marker-only beat carries only ``seq``,
and its other bits are never delivered.

Tile steering
=============

The crossbar steers a quad once, when it is written into the skid FIFO, from
the two active configuration registers:

- ``tile_size`` (2 bits) selects tiles of 8, 16, 32 or 64 pixels
  (8 << ``tile_size``)
- ``tile_x = quad_x >> (3 + tile_size)`` and
  ``tile_y = quad_y >> (3 + tile_size)``
- ``index = {tile_y[1:0], tile_x[1:0]}`` selects one of 16 two-bit entries of
  ``slice_map``, and the slice is ``slice_map[2*index+1 : 2*index]``

The reset values are ``tile_size = 0`` (8 pixels) and
``slice_map = 32'h934E_39E4``, whose entry for tile (x, y) is (x + y) mod 4:

======  =====  =====  =====  =====
y \\ x    0      1      2      3
======  =====  =====  =====  =====
0         0      1      2      3
1         1      2      3      0
2         2      3      0      1
3         3      0      1      2
======  =====  =====  =====  =====

Each tile row and each tile column thus covers all four slices. The active
registers change only through a copy from the APB holding registers, which
waits until the core is idle and loads both registers in one cycle.

Ordering rule
=============

Primitive *i* belongs to engine *i* mod 4, so ``seq[1:0]`` names the engine.
Sequence numbers have 12 bits and wrap, and are compared as::

   older(a, b) = ((a - b) mod 4096) >= 2048

Engines and crossbar
--------------------

- An engine sends its primitives in increasing wrapped sequence, and the quads
  of one primitive in the order it wants them delivered. After a core reset
  engine *e* starts with primitive *e*.
- The end of a primitive is the ``end`` bit, carried on its last quad. A
  primitive with no quads is ended by a marker-only beat (``valid`` clear,
  ``end`` set), which carries only ``seq``. Every primitive is ended exactly
  once, and a primitive with quads in the beat of its last quad.
- When the crossbar pops a beat with ``end`` set, it sends the quad (if any) to
  its slice with ``end`` set and marker-only beats to the other slices in the
  same cycle. A marker-only entry sends marker-only beats to all four slices.
- Markers take no link credit and no queue entry.
- The crossbar keeps every beat that leaves a skid FIFO within
  ``SPAN_LIMIT`` (2044) sequences of the oldest bound in the four slices
  (section Span hold). Engines need not keep a span of their own. A held
  beat keeps its credit, so its engine stalls on credits.

Slice state
-----------

For each source *u* a slice keeps:

- ``marker[u]``, the sequence of the last marker counted from *u*, reset to
  *u* - 4 mod 4096
- ``occupancy[u]``, the number of quads of *u* counted into the queue and not
  yet issued (0 to 128)
- ``floor[u]``, which loads the sequence of a quad counted while
  ``occupancy[u]`` is 0 (also when the same edge issues the last quad), and
  loads the issued sequence on each issue from *u*
- the head file, with the oldest entry in entry 0 and its sequence
  ``head_seq[u]``

A quad is counted, and a marker (the ``end`` bit of a counted quad, or a
marker-only beat) sets ``marker[u]``, at the same pipeline edge, when the quad
is written into its macro. The bound of each source is then:

- ``marker[u] + 4`` while ``occupancy[u]`` is 0
- ``head_seq[u]`` while the head file holds an entry
- ``floor[u]`` otherwise, which covers the cycles while a quad is in the macro
  or being read into the head file

After a core reset ``bound[u]`` is *u*.

The slice keeps ``floor[u]`` in the bound register of *u*. While the head file
is empty and the queue is not, that register holds the floor value, which is
the last issued sequence or the sequence of the quad counted into an empty
queue. Bounds and markers keep only ``seq[11:2]``, since ``seq[1:0]`` is the
source.

The bound register is loaded at each edge with the bound that holds after
that edge, worked out from next-state values. The first case that applies
decides.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - At the edge
     - ``bound[u]`` loads
   * - a quad of *u* is counted into an empty queue, or into one that an issue
       from *u* empties at the same edge
     - the counted quad's sequence
   * - the queue is empty, or an issue empties it, and no quad is counted
     - ``marker[u] + 4``, from a marker counted at the same edge if there is
       one
   * - an issue from *u* leaves an entry in the head file
     - the next head
   * - a refill enters a head file that is empty or that an issue empties
     - the refilled sequence
   * - none of these
     - the value it holds, which after an issue is the issued sequence

A bound loaded from the current registers instead would keep the issued
sequence for a cycle after each pop. The next head of the same source could
then issue on that stale bound, ahead of an older primitive that is still
open.

Issue
-----

The head of source *s* is eligible when it is present and
``older(bound[s], bound[u])`` holds for every other source *u*. The bound of
*s* is then ``head_seq[s]``. Every bound of source *u* has *u* in its low two
bits, so no two bounds are equal or 2048 apart, ``older(b, a)`` is the
complement of ``older(a, b)``, and six comparisons decide all pairs. It follows
that at most one head is eligible.

A head issues when it is eligible and the output buffer has room, judged from
registered state. The pop is registered, the head file shifts toward entry 0
(or a next-head register takes over) so that the next head sequence is in a
flop, and the slice returns one credit to the crossbar for each issued quad.

Why the rule keeps order
------------------------

The rule is correct if no bound is ever newer than a quad that its source can
still deliver to the slice. The three cases of the bound follow in turn.

- ``occupancy[u]`` is 0. The last marker counted, *m*, ended a primitive of
  *u*, so every quad of *u* up to *m* was sent before or with that marker. A
  marker travels the same link as the quads of its source that went to this
  slice before it, so all of them were counted no later than the marker, and
  with the queue empty they have all issued. The next primitive of *u* is
  *m* + 4, which is the bound.
- The head file holds an entry. The queue is in send order, so the head is the
  oldest quad of *u* in the slice, and all later quads of *u* are newer.
- Otherwise ``floor[u]`` holds either the sequence of the quad counted into
  the empty queue, which is then the oldest quad of *u* in the slice, or the
  last issued sequence, which is no newer than any quad sent after it.

Without ``floor[u]`` the bound would fall back to the last issued sequence
whenever a queue restarts from empty, and a quad newer than the one just
counted could overtake it. The slice pipeline model finds this overtaking as
soon as the floor load is taken out (section Protocol models).

Why bounds never move backward
------------------------------

- ``marker[u]`` only increases, because engines end primitives in order.
- When a quad is counted into an empty queue, the bound moves from
  ``marker[u] + 4`` to the quad's sequence. That quad belongs to a primitive
  after *m*, since no quad is ever sent after its own primitive's marker, and
  the next primitive of *u* is *m* + 4 at the earliest.
- When the head file fills, the bound moves from ``floor[u]`` to the oldest
  quad of *u*, which is no older than the floor by the cases above.
- When a head issues and a newer entry follows, ``head_seq[u]`` advances, and
  if the head file empties meanwhile ``floor[u]`` holds the issued sequence.
- When an issue empties the queue, the bound becomes ``marker[u] + 4``. The
  issued quad belongs to primitive *p*, and primitive *p* - 4 of *u* was ended
  before any quad of *p* was sent, so ``marker[u]`` is at least *p* - 4 and
  the bound at least *p*.

Why markers need no credit
--------------------------

A marker holds no storage in the slice. It only updates ``marker[u]`` at the
edge where it is counted. The link from the crossbar to the slice is a fixed
pipeline without stalls, since the slice takes each beat into its link
input flop and writes or counts it at the next edge. A skid FIFO pops at most
one entry per cycle, so a link carries at most one beat per cycle, whether
quad or marker. The only storage on the way is the reorder queue, which only
quads use, and the link credits cover it. Each beat still needs one engine
credit, because it takes a skid FIFO entry.

Why the oldest quad always proceeds
-----------------------------------

Let *P* be the oldest primitive that is not yet complete, where complete means
ended and all quads issued. Let *q* be the first quad of *P*, in send order,
that has not issued, going to slice *k* from engine *s*.

*The skid FIFO drains to q.* Each beat ahead of *q* in the skid FIFO of *s*
was sent before it, so it is either a quad of a complete primitive or of *P*
ahead of *q*, and those have issued and left the FIFO, or a marker. Markers
pop without credit, one per cycle, and no beat up to *P* is held once *G* has
reached *P* (section Why the hold cannot deadlock). The engine's credits come
back as these entries leave, so *q* itself can be sent.

*The link to slice k has credit for q.* Link credits are taken at the skid pop
and returned at the issue. The quads of *s* that were popped to slice *k*
before *q* have all issued, so their credits are back or on their way, and
quads behind *q* cannot pop before it. The link counter is therefore at 128
once the returns in flight have arrived.

*q reaches the head of its queue.* All quads of *s* ahead of *q* in the queue
of slice *k* has issued, so *q* is written, counted, read into entry 0 of the
head file, and ``bound[s]`` becomes *P*.

*q becomes eligible.* Take another source *u*. Every primitive of *u* older
than *P* is complete. If it had quads, its marker was counted in every slice
at the edge when its last quad was counted. If it had none, its marker-only
beat has only markers ahead of it in the skid FIFO of *u* and reaches every
slice a few cycles after it is sent. So ``marker[u]`` reaches *P* - *d*, where
*d* is 1, 2 or 3, and with an empty queue ``bound[u]`` is *P* + 4 - *d* or
newer. If the queue of *u* is not empty, it holds only quads of primitives
newer than *P*, the head file fills within the refill loop, and ``bound[u]``
becomes the oldest of them, which is still newer than *P*. In both cases *P*
is older than ``bound[u]``. Once the output buffer has room, which needs only
that the depth slice raises ``ready`` again, *q* issues.

The same argument then applies to the next quad, so the block never
deadlocks. Both models check this at their sizes.

Span hold
---------

The window of ``older`` is half the sequence space. A beat that arrives more
than 2048 sequences past a bound of its slice compares as older than that
bound, and a ``marker[u] + 4`` that far ahead takes the bound of *u* out of
the window. An engine cannot prevent either, because the only feedback it
gets is its credit. With ``ds0_ready`` low and slice 0 holding quad 8 of
engine 0, the engines can go on with primitives that are empty or touch only
the other slices, and marker-only beats need neither link credit nor queue
entry. After about 514 beats engine 1 has ended primitive 2053, ``bound[1]``
in slice 0 is 2057 and ``older(8, 2057)`` is false, so quad 8 never issues.
If engine 1 then sends quad 2057 to slice 0, that quad is taken as older and
issues first.

The crossbar therefore limits how far a beat may run ahead of the slices:

- Each slice registers the wrapped minimum of its four bound registers, the
  values that eligibility compares, and drives it on ``stat_oldest``. The
  six pairwise comparisons of eligibility pick the oldest bound, so the
  minimum costs a 4:1 select and two flop stages, one after
  ``issue_select`` and one at the port. The reset value is 0, the minimum
  of the reset bounds.
- The crossbar captures each ``slice<k>_oldest`` in a port flop and registers
  the wrapped minimum of the four as *G*.
- Each ingress holds its skid head, quad or marker-only entry, while
  ``(head_seq - G) mod 4096 > SPAN_LIMIT``. The head's sequence sits in a
  flop loaded ahead like the head's control bits, and the hold flag is
  registered from the sequence that the head will have after the edge, so the
  pop reads one more flop. A held head is not popped, its engine credit is
  not returned, and the engine stalls once it has spent its eight credits.

*G* reaches the ingress five edges after a bound register changes: the slice's
two status flops, the crossbar's port flop, the register of *G* and the hold
flag. The ports are timed like the links (section Port budgets).

Why the hold keeps order
------------------------

Bounds never move backward (section Why bounds never move backward), so the
wrapped minimum of a slice never does, and neither does *G*. A stale *G* is
therefore at or before the current minimum over all sixteen bounds. Every
beat that leaves a skid FIFO has a sequence of at most *G* + 2044, so it is
at most 2044 past every bound in every slice, and at most 2044 past the
oldest unissued quad of any slice. Each ``marker[u] + 4`` then stays within
*G* + 2048, so every bound lies between the current minimum *m* and
*m* + 2048. Only *m* and *m* + 2048 are 2048 apart in that range, and they
share ``seq[1:0]``, so two bounds of different sources are never 2048 or more
apart, and every comparison of eligibility gives the true order.
A bound of *u* is never newer than a quad that *u* can still deliver (section
Why the rule keeps order), and the order argument holds unchanged.

The limit is tight. At 2045 a marker-only beat could end *G* + 2045, the bound
of its source would move to *G* + 2049, and ``older(G, G + 2049)`` is false,
so the oldest quad would never issue. The message model deadlocks one
sequence past its scaled limit (section Findings).

Because *G* is taken from the bound registers, it already contains every
lag of the slice: a floor that trails its queue after a pop, a marker on its
way through the pipeline, and the primitive that an engine has open, whose
sequence is ``marker[u] + 4`` wherever its queue is empty. None of them needs
a timing argument of its own, and each can only make *G* older and the hold
stricter.

Why the hold cannot deadlock
----------------------------

Every bound is at or below the oldest beat that its source can still deliver
to its slice. Take a state in which nothing moves and no refill read is in
flight, and let *P* be the oldest primitive that is not complete. All
primitives before *P* are complete, so their markers have been counted in
every slice, and every head file holds the oldest quads of its queue. Every
bound is then at *P* or newer, and the bound of the source of *P* is *P* in
the slice that still waits for a beat of *P*, so *G* = *P* once the status
flops have settled. The first beat of *P* that is still in its skid FIFO, if
any, is at the head, because every beat ahead of it belongs to a complete
primitive or to *P* and has left. ``(P - G) mod 4096`` is 0, so that beat is
not held.

While a refill read is in flight, a bound can hold a floor from an earlier
issue that is older than *P*. The refill completes without any pop, so this
ends on its own, and *G* then moves up to *P*.

Both models take the limit from the slices' bounds, as the crossbar does. The
message model has no timing, and its register of the oldest bound lags by any
number of steps. The slice pipeline model keeps the latency inside the slice
and holds its engines against the slice's own bound registers, with engines
that send in the cycle after a pop, sooner than real ones. Neither finds an
overtaking at its sizes. The edges from the port to the link input flop are
in neither model, and the testbench covers the marker case at full size with
one trace.

Pipeline
========

A beat moves through the following edges from the raster port to its queue.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Step
   * - 1
     - the raster port is captured by the top link flop (``raster_link``)
   * - 2
     - crossbar ingress flop (``ingress``)
   * - 3
     - skid FIFO write, with the destination slice computed from the ingress
       flop
   * - 4
     - the skid head is popped into the link output flop (``link_out``, one
       per source and slice)
   * - 5
     - slice link input flop (``write_port``)
   * - 6
     - macro write, the quad is counted in its queue, and ``marker[u]`` and
       ``floor[u]`` update

The architecture sets three limits, and the pipeline meets them as follows.

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - Limit
     - Design
     - Specification's limit
   * - port-to-queue write
     - 6 cycles
     - at most 7 cycles
   * - credit return from pop to crossbar counter
     - 3 edges
     - at most 4 cycles
   * - select and pop
     - 1 cycle
     - 1 cycle

The credit of a pop is registered at the pop (E0), passes the slice credit flop
that drives ``src<s>_credit`` (E1) and the crossbar credit flop (E2), and
updates the link credit counter at E3. A counter that is taken by a pop and
given a credit in the same cycle keeps its value.

Select and pop runs from registered head sequences, bounds and output buffer
state, through six 12-bit wrapped comparisons and the eligibility AND, to the
registered pop. The next head sequence must already be in a flop for the
following cycle, so the head file shifts toward entry 0 or keeps a next-head
register. It has no read multiplexer on this loop.

Head prefetch and HEAD_DEPTH
----------------------------

A pop at E0 frees a head slot, the refill read address is registered at E1,
the macro reads at E2 (``rclk``), the entry is written into the head file at E3
and can be popped at E4. The refill loop is therefore four cycles long, and
``HEAD_DEPTH`` entries cover it:

- at 4 or more, a run of quads from one source issues at one quad per cycle
- at 3, the same run gives three quads in four cycles

A refill read is requested from registered state only, while the entries in
the head file and the reads in flight leave a slot free. Interleaved sources
hide the loop, so only runs from one source show the difference. Depths of 5
and 6 add cells and no throughput, and 6 is used for size (section Sizing).

A quad that arrives while its head file has room is read at once. Its read
address is registered at edge 6, the edge that writes it into the macro, the
macro reads it at edge 7, it enters the head file at edge 8, and it can issue
into the output buffer at edge 9. The write still comes one edge before the
read. A quad into an idle block therefore reaches its depth-slice port nine
cycles after it was presented.

Engine credit loop and SKID_DEPTH
---------------------------------

The engine's turnaround is one cycle. It samples ``re<s>_credit`` at an edge
and may launch a beat that uses that credit at the next edge. The loop from
freeing a skid entry to popping the beat sent on its credit is then as
follows.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Step
   * - E0
     - skid pop frees an entry
   * - E1
     - crossbar credit flop (``xbar`` port ``re<s>_credit``)
   * - E2
     - top credit flop (``quad_xbar`` port ``re<s>_credit``)
   * - E3
     - the engine samples the credit
   * - E4
     - the engine launches a beat
   * - E5
     - top link flop
   * - E6
     - crossbar ingress flop
   * - E7
     - skid FIFO write
   * - E8
     - earliest pop of that entry

Eight cycles per credit, at one beat per cycle, need eight credits, so
``SKID_DEPTH`` is 8. After a core reset the crossbar returns its eight credits
on eight consecutive cycles, and the first credit from a pop comes back on
the cycle after the eighth at the earliest, so two credits do not meet on
one cycle.

A skid FIFO pops one entry per cycle when its head is a marker-only entry, or a
quad whose link to its destination slice has a non-zero credit counter. A quad
goes to ``link_out[s][dest]`` with its ``end`` bit, and if ``end`` is set the
other three link output flops of the source take marker-only beats in the same
cycle. The link output flops drive their links every cycle, with ``valid`` and
``end`` low when nothing is sent.

Queue and macros
----------------

Each link starts with 128 credits, as many as its queue has entries. A quad
holds its credit from the skid pop until it issues, through the link flops,
the macro and the head file, so the queue cannot overflow. The write masks are
tied to all ones.

A read and a write do not meet on one macro address at one edge. A quad is
written at edge 6 and read at edge 7 at the earliest (section Head prefetch
and HEAD_DEPTH), the edge after its write. A write reaches an address only
after the quad stored there has issued, because that quad still
holds one of the 128 credits until then. The macro model returns unknown data
for such a collision, which the simulations would show.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Level
     - Unit
     - Contents
   * - xbar
     - ``ingress`` x4
     - ingress flops, credit return toward the engine, skid FIFO of
       ``SKID_DEPTH`` entries in flops, tile steering, span hold
   * - xbar
     - ``xbar``
     - port flops of ``slice<k>_oldest`` and the register of *G*
   * - xbar
     - ``link_out`` x16
     - link output flop, link credit counter (128 at reset), marker-only beats
   * - order_slice
     - ``write_port`` x4
     - link input flop, queue write pointer, ``marker[u]``, credit return
   * - order_slice
     - ``reorder_queue`` x4
     - one ``sram_128x64x2`` wrapper (two ``fakeregfile_128x64``), read
       pointer, occupancy
   * - order_slice
     - ``head_prefetch`` x4
     - ``HEAD_DEPTH``-entry head file and refill control
   * - order_slice
     - ``issue_select``
     - bounds, which also hold ``floor[u]``, eligibility, pop, oldest bound
   * - order_slice
     - ``depth_output``
     - two-entry output buffer, so that ``ready`` drives only register enables
   * - quad_xbar
     - ``raster_link`` x4
     - link flops in both directions
   * - quad_xbar
     - ``pass_through``
     - two 576-bit flop stages
   * - quad_xbar
     - ``apb_regs``
     - APB3 slave, holding registers, the request and acknowledge crossing,
       the active registers in the core domain
   * - quad_xbar
     - ``reset_sync``
     - three reset synchronizers, each with its pipeline flop

SRAMs, clock gates and synchronizers sit behind the wrappers
``sram_128x64x2``, ``clock_gate`` and ``sync_2ff``. Each partition port is
driven by a flop and captured by a flop, apart from clock, reset and static
test pins. In the top, the links of ``xbar`` connect straight to the slices,
and the output of slice *k* connects straight to the ports ``ds<k>_*``.

Resets
======

``rst_n`` resets the core domain and ``presetn`` the APB domain. The ASAP7
scan flops have no asynchronous reset, so every register uses its reset
synchronously, and the resets reach them as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 12 22 44

   * - Synchronizer in ``reset_sync``
     - Clock
     - Reset in
     - Pipeline flop and what it resets
   * - ``u_core_sync``
     - ``clk``
     - ``rst_n``
     - ``core_reset_n_q``, the top's core logic and each partition's
       ``rst_n`` port, which the crossbar captures in one flop of its own and
       each slice in two
   * - ``u_apb_sync``
     - ``pclk``
     - ``presetn``
     - ``apb_reset_n_q``, the APB state machine, ``SCRATCH`` and the APB
       outputs
   * - ``u_apb_core_sync``
     - ``pclk``
     - ``rst_n``
     - ``apb_core_reset_n_q``, the core-reset flag of the APB side (section
       APB crossing)

Each synchronizer is a ``reset_sync_2ff``, two flops that ``rst_n`` or
``presetn`` clears asynchronously and that release on their clock. Its second
flop drives only the pipeline flop, and every register of the domain takes its
reset from that flop, so a raw reset reaches nothing but synchronizer chains.
``test_mode`` bypasses all three synchronizers and feeds the raw port to the
pipeline flop. A reset therefore needs a running clock to act. It reaches the
top's registers one edge of their clock after their synchronizer, the
crossbar's two edges after it and the slices' three.

The core side of the APB crossing waits after its own reset until it has seen
the APB side's core-reset flag rise and fall, through a two-flop synchronizer
on ``clk``. The flag is taken up by the APB side one ``pclk`` edge after
``rst_n`` falls, so a request can still rise at that edge, and a short core
reset can be over before the request reaches the core side. The flag clears
that request, so waiting for it keeps the core from serving a request whose
access the APB side ends with an error.

No port accepts a transfer while the logic behind it is in reset.

A core reset alone:

- empties the skid FIFOs, link flops, queues, head files and output buffers,
  returns all link credit counters to 128, the markers to *u* - 4 and the
  bounds to *u*, and clears ``ISSUED_k``
- holds ``re<s>_credit`` and ``ds<k>_valid`` low, drops any beat presented
  on a raster link, and returns the active and holding configuration
  registers to their defaults
- makes each APB access to a core register complete at once with an error
  while the core-reset flag in the APB domain is high, including an
  access that was already waiting on the crossing, and holds the holding
  registers at their defaults, so that a write to them also completes at once
  with an error and has no effect
- leaves ``ID``, ``SCRATCH``, the APB state machine and the pass-through bus
  running

After it ends, the crossbar returns ``SKID_DEPTH`` credits to each engine,
and the engines restart at sequence 0.

An APB reset alone resets the APB state machine, ``SCRATCH`` and the APB
outputs, and holds ``apb_pready`` low. It leaves the holding registers, the
crossing's request and operation registers, the active registers and all
traffic as they were, so a copy already requested completes with the values
written before the reset. A write to ``TILE_SIZE`` or ``SLICE_MAP`` while the
request of such a copy is still open gets wait states until the APB side has
seen its acknowledge and dropped the request, so the holding registers cannot
change under the copy.

The APB outputs are gated by ``presetn`` itself and fall with it at once. The
registers behind them see the reset only through the pipeline flop, which
takes it at the first ``pclk`` edge after ``presetn`` falls. At that edge the
APB side still runs, so an access sampled there can still start, and a core
access then raises its request. A ``COPY`` started at that edge is carried out
with the values in the holding registers like any copy that an APB reset cut,
so the active registers hold the old or the new table and never a mix. From
the second edge on nothing starts until the reset has ended.

The timing of both resets at the ports is given in the interface
specification (section Resets).

APB crossing
============

The APB side decodes all accesses in the ``pclk`` domain. ``ID``, ``SCRATCH``
and the holding registers ``TILE_SIZE`` and ``SLICE_MAP`` are ``pclk``
registers and complete without wait states. An access to a core register
(``COPY`` write, ``STATUS``, ``ACTIVE_*`` and ``ISSUED_*`` reads) uses a
four-phase request and acknowledge handshake:

#. The APB side holds the operation and raises the request, a level.
#. The core side synchronizes the request with a ``sync_2ff``. For a read it
   captures the value into a core-domain holding register. For a copy it waits
   until the core is idle and then loads both active registers in one cycle.
   It then raises the acknowledge.
#. The APB side synchronizes the acknowledge, completes the transfer with
   ``apb_pready`` (and ``apb_prdata`` from the core holding register), and
   drops the request.
#. The core side drops the acknowledge, and the APB side waits for it to fall
   before it starts the next core access.

The data that crosses (the operation, the holding registers during a copy and
the core holding register during a read) is stable from the raising of the
request or acknowledge until the other side has seen it. The constraints bound
these paths well inside the two cycles of the receiving clock that the
synchronizer takes (section Port budgets).

The APB side also keeps a core-reset flag, the pipeline flop behind
``u_apb_core_sync``. While the flag is high, core register accesses and writes
to ``TILE_SIZE`` and ``SLICE_MAP`` are refused with an error, and the request
state and the holding registers are held at their defaults. An access that is
waiting when the flag rises completes with an error and drops its request.
After its own reset the core side acts on a request only once it has seen it
low, so a request left high across the reset is never taken as a new one.

The flag must not miss a core reset. A pulse on ``rst_n`` shorter than a
``pclk`` period still resets the core, which then waits to see the request
low while the APB side waits for an acknowledge that never comes. A plain
two-flop synchronizer could miss such a pulse between two ``pclk`` edges, and
``apb_pready`` would stay low for good. The asynchronous clear of
``u_apb_core_sync`` holds its second flop low from the fall of ``rst_n`` until
the second ``pclk`` edge after it rises, so the flag is seen high at two
``pclk`` edges or more after any ``rst_n`` pulse. The first of them already
ends a waiting access and drops its request.

Core idle, for ``COPY`` and ``STATUS[5]``, means that ``xbar`` and all four
slices report idle and the four top raster link flops hold no beat. Software
stops the engines before a copy, and while beats keep coming the copy waits.

Floorplan
=========

The die is a rectangle 217.7 um wide and 272.2 um tall (1.25:1, long side
north to south). The ``xbar`` is a tall strip on the west side, and the four
slices stand in one column on the east side, slice 0 to the north. Raster links
enter the west edge beside the ``xbar``, and each slice's depth output leaves
the east edge beside it.

.. list-table::
   :header-rows: 1
   :widths: 14 20 16 14 36

   * - Level
     - Std-cell area (first synthesis)
     - Macros
     - Utilization
     - Core
   * - order_slice
     - 1,871 um2
     - 8 x 281 um2
     - 52%
     - 165.1 x 57.8 um (9,541 um2)
   * - xbar
     - 2,908 um2
     - none
     - 50%
     - 36.9 x 252.2 um (9,314 um2)
   * - quad_xbar
     - 671 um2
     - the partitions
     - channels only
     - die 217.7 x 272.2 um

Utilization is taken as standard-cell area (taps, buffers and clock tree
included, fill and decap excluded) plus macro area, over the core area. The
crossbar's target is lower because it is bound by wires. The cores are sized
from the measured cell area at these targets, not from the estimated areas.
The scan flops (``SDFHx1``, 0.073 um2 larger than the synthesized flop) add
about 300 um2 to a slice and 520 um2 to the crossbar, which gives 2,172 um2 and 3,429 um2 of standard cells. At 52% a slice core holds
4,961 um2, and less the macros (2,247 um2) and the scan netlist 542 um2 remain
for taps, buffers and clock tree. The crossbar was first sized the same way,
to a 33.0 um wide core that held 4,167 um2 at 50%. After the span hold,
repair and clock tree it carried 4,697 um2 of cells when routed (run r05),
56.4%. Its core is therefore 36.9 um wide, which holds 4,657 um2 at 50%, and
the strip grew into the west channel so that its east edge and the link
channel stayed in place. The floorplan check holds the placed design within 4
points of each target, and run r05 checks the routed one too.

Channels
--------

Across the die, 217.7 um less the crossbar's 38.0 um and a slice's 166.2 um
leaves 13.5 um. The west channel (6.9 um) holds the raster link flops, the
link channel between the crossbar and the slices is 2.2 um wide, and 4.4 um
remain at the east edge. Down the die, 272.2 um less four slices of 58.9 um
leaves 36.7 um for five horizontal channels:

- the north channel (8.1 um) holds the first pass-through stage
- the three channels between slices (5.9 um each) hold the pass-through
  repeaters
- the south channel (10.8 um) holds the second pass-through stage, the APB
  unit, the active registers and the reset synchronizers

No channel is wider than 12 um. The crossbar strip spans the slice column, so
it is 18.9 um shorter than the die and ends at the north and south channels.

Up to run r09 the link channel was 4.3 um and the east edge 2.3 um, inside
the 2.16 um halo that every partition kept, so no row lay beside the
``ds<k>_*`` pins. The top's buffers for those ports were legalized up to
50 um away in the channels, and at the second stepping's 80 ps the wires to
them and back missed the limit (r08). The slice column now stands 2.16 um
further west, so that the crossbar's halo alone covers the link channel, and
the slices keep a halo of 0.54 um (``partition_halos``). That leaves 1.73 um
of rows between each slice's east edge and the core edge, where the top's
buffers for the depth outputs stand beside their pins. The floorplan cuts the
rows round each partition by its own halo before the taps go in, and the
core grid keeps the same halos.

Slice layout
------------

The eight macros (8.36 x 33.6 um each) stand in one row along the north edge
of the slice, as four mirrored pairs, one pair for each source. The pins of a
macro are all on one edge, and each pair turns its pin edges toward a shared
channel that holds that queue's write and read logic. The head files and
``issue_select`` sit below the macro row, the link input flops at the west
edge beside their pins, and ``depth_output`` at the east edge.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 56

   * - Level
     - Edge
     - Pins
     - Contents
   * - quad_xbar
     - west
     - 524
     - ``re0_`` to ``re3_``
   * - quad_xbar
     - east
     - 520
     - ``ds0_`` to ``ds3_``, each beside its slice
   * - quad_xbar
     - north
     - 576
     - ``pt_in``
   * - quad_xbar
     - south
     - 709
     - ``pt_out``, APB, ``clk``, ``rst_n``, ``pclk``, ``presetn``, scan and
       test
   * - xbar
     - west
     - 524
     - ``re<s>_``
   * - xbar
     - east
     - 2,144
     - ``link<s><k>_`` and ``slice<k>_oldest``, those for slice *k* within
       that slice's height
   * - xbar
     - south
     - 47
     - clock, reset, scan, test, ``cfg_*``, ``stat_idle``
   * - order_slice
     - west
     - 536
     - ``src<s>_``, and ``stat_oldest`` below them
   * - order_slice
     - east
     - 130
     - ``out_*``
   * - order_slice
     - south
     - 45
     - clock, reset, scan, test, ``stat_*``

Pins on the west and east edges use a horizontal layer and those on the north
and south edges a vertical one. The 536 west pins of a slice fit its 58 um
edge on under half the M4 tracks, and each link and each bit of
``stat_oldest`` crosses the link channel straight on M4 at the same height on
both sides.

Layers
------

The partitions route on M1 to M5, with their supply pins on M5. The top routes
on M1 to M7 and joins the partition grids from M6. The sixteen links, about
2,100 wires, run east to west on M4 across the link channel. The pass-through
bus runs north to south on M7 over the slice column.

Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - ``clk``
     - ``clk``
     - 0.943 ns
     - 10 ns
   * - ``pclk``
     - ``pclk``
     - 10 ns
     - 10 ns

The two clocks are asynchronous. Scan shift runs both at 10 ns. The top's
tree drives the ``clk`` pin of each partition and is balanced against each
partition's insertion delay, so that the port registers of neighbouring levels
share one mean clock arrival.

Hold at the top's inputs
------------------------

Every input port of the top has a minimum delay of 0 from the mean register
arrival, and the top's registers sit behind a tree of about 230 ps at FF
(350 ps at SS), which it needs to match the partitions' own insertion delay.
The port's delay counts from a reference register's clock pin, which gets no
common-path credit against the capturing register, so the 5% derates on that
tree cost each input about 23 ps of hold delay when its register sits at the
mean. About 1,100 inputs took 21% of the top's cell area in hold cells in run
r04, against the 8% limit.

The second pass-through stage drives only output ports, and the bus between
the stages has setup to spare. Its clock pins are therefore clocked later than
the rest: after the tree is built, each of its leaf groups gets a delay buffer
while its latest register is less than 34 ps after the mean at SS, up to
39 ps. Since the mean counts these 576 registers too, the input registers end
up about 11 ps before it at SS. The sign-off holds every port register within
5% of the period (47 ps) of the mean at every corner.

Clocking the input registers early instead was tried, on a tree of their own
from the clock port, with the main tree's root held back until they led the
mean. The 1,096 input registers are 62% of the top's registers and pull the
mean toward themselves, so a lead of L costs about 1.6 L of lag at the rest.
At the 47 ps bar the lead reached 7 ps at FF, no more than the late output
stage gives, and the separate tree was not kept.

The larger cause lay in the flow's timing. With the slow and fast corners in
one session, the SDC picks one reference register for both, and at the top
that register's fast-corner arrival sat 5.6 ps before the fast corner's mean.
Sign-off times each corner alone and picks the register nearest that corner's
own mean. The flow therefore read every input's hold 5.6 ps worse than
sign-off and padded it. Hold is now repaired at the top in a session with
the fast corner alone, after the clock tree and after global route. The
global route's estimate reads hold about 7 ps worse than the routed layout at
the inputs, so the margin there is -2 ps, which leaves the inputs about 5 ps
above sign-off's limit, the second stepping's extra uncertainty. The hold
cells fell from 7.31% to 5.61% of the cell area, and the second stepping's
projection from 7.70% to 5.61% (see Second stepping).

We aim the top's base share at 6% or below, so that the second stepping's
repair stays below 7% with a point of room for the difference between the
flow and sign-off and for the cells that legalization and routing add.

The inputs' 5 ps did not hold from build to build. In run r08 the first
stepping left 499 input ends less than 5 ps above its limit, and another
build of the same base 126: the top's global placement shifts the input
registers' clock arrivals by a few picoseconds. Each such end cost the second
stepping's ECO a change of its own, one port a register, and r08's 499 took
the top's count past 3%. The top's post-route repair in the first stepping
therefore times hold against the second stepping's 10 ps of uncertainty.
Where an end's pin is the only load of a hold cell that has room to grow
where it stands, that cell is grown first (HB1xp67 to HB2xp67 adds
0.015 um2, a new HB1xp67 0.058 um2), and a new cell is added only where that
is not enough.

The aim lies above the 10 ps by what flat timing across the levels reads
below sign-off at the top's inputs. Flat timing counts the port budgets from
the register nearest the mean of all the registers, the partitions'
included; sign-off and the hand-off count from the top's registers alone.
The two registers arrived 1.3 ps apart at FF in run r11, and the aim became
12 ps; in run r13, with the top laid out against views from sign-off's
extraction, they arrived 6.3 ps apart and the second stepping's flat hold
read -4.1 ps, so the aim is now 18 ps. Run r15, the release run of that
aim, reads +1.7 ps of flat hold in the second stepping and +8.0 ps in
sign-off, with the top's hold cells at 6.10% of its cell area. In run r16,
the top laid out again from the mended APB registers, flat hold reads
+4.8 ps in the second stepping, with its worst end inside the crossbar, and
the hold cells take 7.63%.

The 6% aim was missed in r16 at the hold repair after global route. The
estimate there put one end, a scan hop into
``u_raster_link3.credit_q``, at -9.8 ps, below the -2 ps margin, and once
one end misses the margin the hold repair also pads the ends that meet it
narrowly: 349 hold cells at that stage, and 597 ends for the post-route
repair instead of r15's 401. The margin of -2 ps only hides this behaviour
while no end misses.

Flow and sign-off timing
------------------------

Sign-off extracts the routed layout with the kit's per-cut via resistances
and times each mode and corner in a session of its own. The flow's own
extraction once priced every via at 0 ohm, and its repair sessions load the
slow and fast corners together, which moves the port budgets' reference
register (see above). Extraction now sets the via resistances. Hold at the
top is repaired at the fast corner alone, and a post-route stage times each
mode and corner alone on sign-off's extraction and repairs only the ends
below its margins. The worst ends of run r06, as each reads them:

.. list-table::
   :header-rows: 1
   :widths: 16 14 22 16 16 16

   * - Level
     - Check
     - Worst end (sign-off)
     - Flow, two corners (ps)
     - Post-route stage (ps)
     - Sign-off (ps)
   * - order_slice
     - setup, SS
     - ``u_write_port.end_q``
     - +28.9
     - +25.9
     - +25.9
   * - order_slice
     - hold, FF
     - a head-prefetch scan input
     - +10.8
     - above its window
     - +10.3
   * - xbar
     - setup, SS
     - ``span_hold_q``
     - +39.8
     - +46.2
     - +46.2
   * - xbar
     - hold, FF
     - a skid-entry scan input
     - +8.3
     - above its window
     - +8.1
   * - quad_xbar
     - setup, SS
     - ``ds1_data`` outputs
     - +35.2
     - +66.4
     - +66.4
   * - quad_xbar
     - hold, FF
     - ``scan_in[19]`` into the crossbar
     - -1.4
     - +0.8
     - +0.8

The post-route stage reads what sign-off reads, so its hold margin of 1 ps
covers only the nets that its own edits route anew. The two-corner figures
differ by up to 31 ps. At the top's outputs the place-and-route timer takes
the reference register's early arrival for setup where sign-off takes the
late one. The partitions' differences of 3 to 6 ps were not traced. No margin
is derived from the two-corner figures; they only steer the repair before
routing.

One extraction serves every timing figure that the project reports or hands
off: the finish stage, and the second stepping's ECO at its end, extract the
DEF as sign-off does (the kit's rules, per-cut via resistances, one file for
every corner, since the kit has one set of rules). The partitions' timing
views are written from that SPEF one corner a session, so the top is laid
out, repaired and signed off against models of the partitions as sign-off
times them; the hand-off carries the same SPEF, and its read-back times each
level, mode and corner from the hand-off files in sign-off's timer, held to
sign-off's worst setup and hold to 0.5 ps. Until run r12 the views and the
hand-off SPEF came from the place-and-route tool's extraction of its
database, which carries 7.8 to 9.0% more capacitance in the partitions (run
r05): the top was closed against models of other parasitics than those
signed off, and the hand-off read 3.0 ps less hold at the top's second
stepping than sign-off (run r12). The routing stage's own repair rounds still estimate on
that extraction, and no figure is reported from them.

Clock gates
-----------

Each clock gate is an ICG cell behind the ``clock_gate`` wrapper, with its
test enable tied to ``scan_en | test_mode``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Gated flops or pins
     - Enable
   * - each skid FIFO entry
     - write of that entry
   * - each head-prefetch entry
     - load of that entry
   * - each macro ``wclk``
     - its write enable
   * - each macro ``rclk``
     - its read enable

Macro clock offset
------------------

The macro clock pins are clocked about 30 ps earlier than the registers that
launch into them. The hold slack at a macro input is the launching flop's
clock-to-output plus the path delay, less the macro's hold of 50 ps, less the
hold uncertainty, plus the offset. With a scan flop's clock-to-output at FF of
about 45 ps:

- without an offset the slack is about -10 ps plus the path at 5 ps of
  uncertainty, so each short path into the 640 timed macro inputs of a slice
  would need hold buffers
- with 30 ps it is about +20 ps plus the path at 5 ps and +15 ps at the second
  stepping's 10 ps, which leaves room for the few picoseconds that flat timing
  adds

The offset is sized for 10 ps because the clock tree is frozen during the ECO.
The offset costs setup only on the paths from flops into the macros (write
data, addresses and enables), which have about 500 ps to spare, and the read
path from ``rdata_out`` gains the same 30 ps. The clock gate in front of each
macro clock pin is counted inside the offset, since the tree is balanced to
the macro pin behind the gate.

The branch leaves the clock port through a spine buffer below the macro row,
which drives one buffer at the middle of each half of the row, and those
drive a buffer a macro pair. Sign-off's limit check holds this branch, like
every pin of the propagated clock network, to the second stepping's 80 ps.
The timer applies a clock-path limit only to the pins of an ideal clock and
takes the tightest of the limits that reach a pin, so the clock network
cannot keep a looser limit than the data. One spine wire along the whole row
gave the far pair's buffer 84.4 ps at SS (run r07), and spines of their own
on the clock port gave the port's wire up to 114 ps (run r08, section
Attempts on the way).

The kit's Liberty for ``fakeregfile_128x64`` has one typical view, which is
used at all corners, so the timing and power figures at the macros are
estimates.

Power grid
==========

The grid has one supply pair. Each partition has its own grid on M1 to M5
with supply pins on M5, which reaches the macros' M4 supply pins, and the top
grid on M6 and M7 feeds the partitions from above.

The drops of the two levels add, so the static limit of 3% per rail is split:

- 2% inside a partition, with each macro at 1.5 mW
- 1% on the top grid

The top's drop analysis takes each partition's power from that partition's own
sign-off run and feeds all of it in at one point of the partition's supply
pins. The local spreading then decides the top's drop.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 32

   * - Level
     - Layer
     - Width (um)
     - Pitch (um)
     - Role
   * - order_slice
     - M5
     - 0.12
     - 5.4
     - straps and supply pins
   * - xbar
     - M5
     - 0.312
     - 5.4
     - straps and supply pins, widened for the top's analysis
   * - quad_xbar
     - M5
     - 0.12
     - 5.4
     - straps over the channels
   * - quad_xbar
     - M6
     - 0.288
     - 2.7
     - over the whole die, onto the partitions' pins
   * - quad_xbar
     - M7
     - 0.544
     - 5.4
     - over the whole die, the top supply layer

With M6 at 5.4 um, M7 at 10.8 um and the crossbar's pins 0.12 um wide, the top
dropped 2.11% on VDD at the crossbar (run r04). Grids were compared on the top's
grid stage with the partitions at their own sign-off power: doubling the M6
and M7 density brought the crossbar to 1.36%, and widening its pins then to
0.69%. Wider top straps gained less than denser ones.

The macro clocks are gated because the Liberty charges 1.345 pJ on each edge
of ``rclk`` and ``wclk``, so an ungated macro draws about 5.7 mW at 1.06 GHz,
almost four times what the drop analysis assumes. Gated, a clock pin toggles
only on the cycles that write or read. At one quad per cycle per slice spread
over four sources, each queue is written and read on about one cycle in four,
which gives about 1.4 mW on the clock pins of a macro, with 0.13 mW of leakage
from the Liberty on top. Sign-off power on the sustained workload gives the
figure that the drop analysis is checked against.

The limits charge each macro its Liberty power plus 1.5 mW, so the drop
analysis runs at about 3.0 mW a macro on the workload, twice the 1.5 mW of this
specification. The analysis is therefore the stricter of the two, and the
drops pass at it (figures in the README and the run records).

Port budgets
============

The top's port budgets are fixed by the specification's limits and given in
the interface specification (section Port timing). The partition budgets
follow from them and from the flop at the pin of every partition port. The
cycle less the setup uncertainty leaves 943 - 28 = 915 ps for a path from a
flop in one level to a flop in another.

- On a port between two partitions, or between a partition and a register in
  the top, each partition keeps 350 ps for its own flop-to-pin or pin-to-flop
  part. The other 915 - 2 x 350 = 215 ps go to the top's wires and the clock
  skew between the levels. A partition therefore sees 350 + 215 = 565 ps
  outside it, as input delay and as output delay.
- A slice port that connects straight to a top port (``out_valid``,
  ``out_data``, ``out_ready``) takes the top's 330 ps plus 60 ps for the top's
  port buffer into 5 fF and the channel. That is 390 ps, which leaves the
  slice 525 ps.
- The scan ports of a partition take 5,500 ps in ``shift`` mode, the top's
  5 ns plus 500 ps for the run to the south edge. In ``func`` mode the chains
  still end at timed pins, so the partitions time their scan ports at 565 ps
  like the links, and the top times its ``clk`` chains at a partition's
  350 ps. The ``pclk`` chain keeps 5 ns in both modes.

Every minimum delay is 0, every partition output drives 5 fF, and every input
is taken as driven by a ``BUFx4_ASAP7_75t_R``.

.. list-table::
   :header-rows: 1
   :widths: 16 40 22 22

   * - Level
     - Ports
     - Far end
     - Max (ns)
   * - xbar
     - ``re<s>_valid``, ``_end``, ``_data``, ``rst_n``, ``cfg_*`` in
     - top flop
     - 0.565
   * - xbar
     - ``link<s><k>_credit``, ``slice<k>_oldest`` in
     - slice flop
     - 0.565
   * - xbar
     - ``re<s>_credit``, ``stat_idle`` out
     - top flop
     - 0.565
   * - xbar
     - ``link<s><k>_valid``, ``_end``, ``_data`` out
     - slice flop
     - 0.565
   * - order_slice
     - ``src<s>_valid``, ``_end``, ``_data`` in
     - xbar flop
     - 0.565
   * - order_slice
     - ``rst_n`` in
     - top flop
     - 0.565
   * - order_slice
     - ``src<s>_credit``, ``stat_oldest`` out
     - xbar flop
     - 0.565
   * - order_slice
     - ``stat_idle``, ``stat_issued`` out
     - top flop
     - 0.565
   * - order_slice
     - ``out_ready`` in
     - top port
     - 0.390
   * - order_slice
     - ``out_valid``, ``out_data`` out
     - top port
     - 0.390
   * - both
     - ``scan_in`` in, ``scan_out`` out (``shift``)
     - top port
     - 5.5
   * - both
     - ``scan_in`` in, ``scan_out`` out (``func``)
     - top port
     - 0.565

The asynchronous paths are bounded rather than budgeted. In the top,
``rst_n`` must reach its flops within one core period and ``presetn`` within
10 ns, and every path between ``clk`` and ``pclk`` within one core period.
None of them has a hold check, because each ends at a synchronizer or carries
data that a synchronized request qualifies.

These budgets are estimates until the layout measures the real clock-to-output,
wires and skew, and flat timing across the levels is the check. For slices 0
to 2 the reset and status lines run over the slice column to the south
channel, far longer than a channel. They rely on the port flops sitting at the
pins and using little of their 350 ps, which flat timing has to confirm.

Second stepping
===============

The second stepping tightens hold uncertainty to 10 ps and the transition
limit to 80 ps on every net, clocked or not, through an ECO that may add or
resize at most 3% of each level's instances. The ECO cannot move the clock tree or add a cell over a partition,
so the first stepping already meets the second's figures where the ECO cannot
reach:

- the macro clock offset covers 10 ps of hold uncertainty
- the pass-through repeaters in the channels between slices, about 65 um of M7
  apart, are sized for 80 ps: ``BUFx6f`` repeaters and ``INVx6`` between the
  stages, since ``BUFx4`` and ``INVx4`` read up to 98 ps on that wire and the
  ECO, which may only size them in place, left two nets at 94 and 83 ps in a
  trial build before run r13
- the base flow repairs slew toward 80 ps and hold with 5 ps of extra margin
  where that costs little

Row space is left beside the macro pin channels and the port flops for the
ECO. The locked limits stay at 120 ps and 5 ps. Before the first stepping is
released, its routed database is timed with the second stepping's figures and
the failing endpoints are counted against 3% of each level's instances.

The same run projects the ECO. A failing hold end takes its deficit over the
mean FF delay of the level's own hold cells, rounded up, in hold cells. A
failing setup end takes one resize and a slow data net one resize or buffer.
Ends that share a start point could share one chain of hold cells, which
gives a lower figure, but the ends are counted one by one because a chain on a
shared net also delays the ends that pass. The added hold cells take the mean
area of the level's own, and the projection fails when the changes exceed 3%
of the instances or the hold cells reach 8% of the cell area.

Sizing
======

``HEAD_DEPTH`` is set from the first synthesis of each level, at the slow
corner and before scan insertion, placement and clock tree. Only the slice
depends on it. The crossbar has 15,782 cells (7,144 registers) and the top's
own logic 4,091 cells (1,868 registers).

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - ``HEAD_DEPTH``
     - order_slice cells
     - order_slice registers
     - Four slices, xbar and top
   * - 3
     - 7,239
     - 2,582
     - 48,829
   * - 4
     - 8,817
     - 3,098
     - 55,141
   * - 5
     - 10,471
     - 3,614
     - 61,757
   * - 6
     - 11,982
     - 4,130
     - 67,801

HEAD_DEPTH is 6, the value that comes nearest 108,000 placed cells in all. Even
so the first synthesis is about 40,000 cells short of that total, because
every level came out well under its estimate (19,000 cells a slice, 21,000 for
the crossbar and 11,000 for the top). Placement, scan insertion, the clock
tree and repair buffers add cells, but 108,000 is not reached, and no logic is
added to reach a size.

The span hold came after this choice. At a depth of 6 it brings a slice to
12,066 cells (4,154 registers) and the crossbar to 16,513 cells (7,256
registers), 1,067 cells more in all.

Cells after routing
-------------------

The routed cells of run r06 by group, beside the synthesis netlist, come from
``make cell-breakdown``. Registers keep their count, and their growth in area
(303, 529 and 136 um2) is the scan flop. Repair buffers carry the names that
repair gives them, and cells resized in place stay with their group.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Group (cells)
     - order_slice synthesis
     - order_slice routed
     - xbar synthesis
     - xbar routed
     - quad_xbar synthesis
     - quad_xbar routed
   * - Logic
     - 7,862
     - 7,453
     - 9,224
     - 8,212
     - 2,222
     - 2,220
   * - Registers
     - 4,154
     - 4,154
     - 7,256
     - 7,256
     - 1,873
     - 1,873
   * - Clock tree
     - 40
     - 678
     - 32
     - 1,253
     - 0
     - 253
   * - Port buffers
     - 0
     - 704
     - 0
     - 2,705
     - 0
     - 1,744
   * - Setup repair buffers
     - 0
     - 3,119
     - 0
     - 5,580
     - 0
     - 663
   * - Slew repair buffers
     - 0
     - 834
     - 0
     - 422
     - 0
     - 3,493
   * - Hold cells
     - 0
     - 1,354
     - 0
     - 1,532
     - 0
     - 1,120
   * - Tie cells
     - 2
     - 513
     - 1
     - 1
     - 2
     - 5
   * - Other (remapped logic, wire-length buffers, pass-through repeaters)
     - 0
     - 103
     - 0
     - 391
     - 0
     - 1,904
   * - Total
     - 12,058
     - 18,912
     - 16,513
     - 27,352
     - 4,097
     - 13,275

In all, four slices, the crossbar and the top hold 116,275 cells after
routing against about 108,000 estimated, though synthesis gave only 68,842.
The estimate was wrong in its parts: the slice came to 18,912 against 19,000,
but the crossbar to 27,352 against 21,000 and the top to 13,275 against
11,000. The crossbar's growth is mostly port buffers (2,705) and setup repair
buffers (5,580), and the top's is its port buffers, the pass-through repeaters
and slew buffers. 19,000, 27,500 and 13,500 are
the planned sizes from here on, 116,500 in all.

Slew is repaired toward 80 ps with a margin of 33 ps below the 120 ps limit,
for the second stepping. The slew buffers present after detailed placement,
where slew is repaired at the 120 ps limit, are what the base needs; those
added later are the most that the margin costs, since later stages also see
better wire estimates:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Slew buffers at placement (120 ps)
     - Added later (margin, routing)
   * - order_slice
     - 231 (20.6 um2)
     - 603 (55.9 um2)
   * - xbar
     - 364 (38.9 um2)
     - 58 (6.8 um2)
   * - quad_xbar
     - 1,055 (90.2 um2)
     - 2,438 (261.6 um2)

At the top the slew buffers sit behind setup repair buffers (987), the top's
own output buffers (801) and the slices' depth outputs (about 790). They were
traced by driver only, and no search found a long wire among them that a floorplan
change would remove, so none was shortened. Resizing in place is not separable by name: 1,656, 1,624
and 753 logic cells were resized.

Utilization is the area of the standard cells with taps, without fill and
decap, plus the macros, over the core area, as the floorplan check and
sign-off count it:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Level
     - Core (um2)
     - After placement
     - After routing
     - Target
   * - order_slice
     - 9,541.3
     - 50.1%
     - 53.1%
     - 52%
   * - xbar
     - 9,314.5
     - 45.0%
     - 50.3%
     - 50%

The slice's routed figure stands 1.1 points above its target, inside the 4
points that the floorplan check allows. Its outline is frozen with the RTL, so
the target is read as the placed figure and the routed one is reported.

RTL freeze
==========

The RTL is frozen at commit 32bddfb, the last commit that changes ``rtl/``.
It carries the span hold and the reset structure that the second design
review asked for (rows R9 to R14 of the design review). A later change to the
RTL needs a reason from a report, a review or a failing test, named in its
commit. The outline of each level at freeze, with utilization measured on the
routed layout of run r05:

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 18 22

   * - Level
     - Die (um)
     - Core (um)
     - Utilization (target)
     - Note
   * - order_slice
     - 166.212 x 58.86
     - 165.132 x 57.78
     - 53.1% (52%)
     - eight macros in one row along the north edge
   * - xbar
     - 38.016 x 253.26
     - 36.936 x 252.18
     - 50.3% (50%)
     - a strip along the west side
   * - quad_xbar
     - 217.728 x 272.16 (1.25:1)
     - channels only
     - channels at most 10.8 um (12 um)
     - west 6.9, link 4.3, east 2.3, north 8.1, between slices 5.9, south
       10.8 um

Protocol models
===============

Two Murphi models check the ordering protocol at small sizes. The message
model (``model/message.m``) holds the engines, the skid FIFOs with their hold,
the crossbar's register of the oldest bound, the link credits and the slice
queues, and any message that a state does not expect is an error. The slice
pipeline model (``model/slice_pipeline.m``) follows one slice cycle by cycle,
from the link input flops through the macros, the head files and the bound
registers to the output buffer, with only the stalls and bypasses given in
this specification. ``make model`` runs both outside CI. It installs the model
checker from the Debian package ``rumur`` if needed, compiles the generated C
with ``-O2 -mcx16`` and runs it on two threads, and each run must end within
five minutes.

Sizes and results
-----------------

The models scale the sequence space to four primitives an engine (4 x
engines). The window of ``older`` is half of it, and the hold limit is the
window less the number of engines, as 2044 is 2048 less 4 at full size. With
two engines the limit is 2, so at most one primitive of each engine past the
oldest bound passes the hold.

.. list-table::
   :header-rows: 1
   :widths: 24 50 14 12

   * - Run
     - Size
     - States
     - Time (s)
   * - ``message``
     - 2 engines, 2 slices, queues of 2, skid FIFOs of 2, head files of 1,
       one quad a primitive, sequence space 8, hold limit 2, with the model
       checker's liveness check
     - 402,986
     - 43
   * - ``message_two_quads``
     - as ``message`` with skid FIFOs of 1 and up to 2 quads a primitive
     - 981,719
     - 95
   * - ``slice_pipeline``
     - 2 sources, queues of 2, head files of 2, up to 2 quads a primitive,
       sequence space 8
     - 1,385,152
     - 83
   * - ``slice_pipeline_head1``
     - as ``slice_pipeline`` with head files of 1, so that each pop opens the
       full four-cycle refill gap
     - 716,288
     - 49
   * - ``slice_pipeline_three``
     - 3 sources, queues of 1, head files of 1, one quad a primitive,
       sequence space 12
     - 468,828
     - 80

All five runs end with "No error found", in about six minutes together.
The message model does not fit skid FIFOs of 2 and primitives of two quads
into one run (section What the models leave out), so each of its runs takes
one of them.

What the models check
---------------------

- Engine and link credits are conserved. The pipeline model follows each link
  credit through the pop, the port flop (E1), the crossbar flop (E2) and the
  counter (E3).
- Each issued quad matches the record of what was sent, so no quad is lost or
  duplicated and the quads of a primitive issue in send order.
- At an issue no other engine still has an older quad in flight or an older
  primitive not yet ended. In the message model the engines run ahead of the
  hold by up to a skid FIFO, so the live sequences span more than the window.
  The model therefore orders them from the oldest incomplete primitive, which
  it keeps beside the state for the checks alone, and a run stops with an
  error if they would span more than the whole sequence space.
- No bound moves backward. In the message model neither does the oldest bound
  of a slice or the crossbar's register of it, and the register is never
  newer than any bound.
- No bound is newer than a quad of its source in the slice, which is the
  assertion of R1 in the design review.
- An unexpected message is an error. These are a beat that is not of the next
  primitive, a quad without credit, a credit overflow, a head-file overflow, a
  macro read that meets a write to the same address and a read of an
  unwritten entry.
- The pipeline model builds eligibility as a table of pairwise comparisons,
  and both models check that at most one head is eligible. The runs cover one
  comparison (two sources) and three (three sources).
- Some move toward draining is open whenever quads remain, which rules out
  deadlock. In the message model the model checker's liveness check confirms
  that every state can drain.

Modelling decisions
-------------------

The models rest on the following decisions:

- In the message model the links are atomic, because every link has the same
  fixed delay, so a skid pop writes its beats into the queues at once.
  Credits return at once, which only gives the engines more freedom, and
  there is no output buffer.
- The engines keep no span. In the message model they stop only for want of
  engine credit, while a held skid head keeps its entry.
- In the message model the crossbar's register of the oldest bound lags by
  any number of steps, and when it loads, it takes the oldest bound of that
  moment. An older mix of the slices' values, as the flops on the way give,
  holds more beats and allows no pop that this value does not.
- In the pipeline model the crossbar and the engines are folded into an
  environment that writes the link input flops directly. It holds a beat
  more than the limit past the oldest of the slice's bound registers, which is
  the loosest hold the rule allows, because the crossbar's register is never
  newer. Its engines react in the cycle after a pop, sooner than real engines
  can.
- The slice of each quad is a free choice, without a slice map.
- For the order checks a primitive is complete once it is ended and its quads
  have issued. The primitive that each engine has not yet ended is
  incomplete, even if it has sent nothing.
- ``floor[u]`` is a don't-care while the head file holds an entry or the
  queue is empty. When a quad is counted at the same edge as an issue that
  empties the queue, the floor takes the counted quad's sequence.
- Refill requests come from registered state only, and the reads in flight
  count against ``HEAD_DEPTH``.

What the models leave out
-------------------------

- scan, clock gating, the APB unit and the copy
- resets in the middle of traffic
- the pass-through bus and the status outputs other than the oldest bound
- data fields other than the sequence and the quad's index
- the contents of the output buffer, of which only the count is kept
- four sources in the pipeline model, so the six-comparison form of
  eligibility is not checked
- skid FIFOs of 2 together with primitives of two quads in the message model,
  whose run passed 6.4 million states at 300 s, still growing, and was cut
- a sequence space of 12 in the message model, and with it a hold limit that
  lets an engine more than one primitive past the oldest bound. Its run, with
  one quad a primitive, passed 5.2 million states at 300 s and was cut.
- queues of three entries in the pipeline model, whose run passed 4.8 million
  states at 300 s, still growing, and was cut
- the edges from the raster port to the link input flop, and the separate
  flops of each slice's oldest bound and of the crossbar's register, which
  the message model folds into one register

Findings
--------

``make model-variants`` takes one part of the design or of the skid hold away
in each variant, and each variant must fail. All five fail as expected, in
about half a minute together. Two of them have a trace at full size in
``tests/cases``, which the testbench replays. Without a working hold the
engines could lap the sequence space, so the two variants of the hold stop
the engines before that and look for the failure inside it. The message
model also turns its checks on bounds off in ``no_hold``, because the quads
of one engine then span more than the window at once.

.. list-table::
   :header-rows: 1
   :widths: 22 36 20 22

   * - Variant
     - Change
     - Result
     - Trace and testbench run
   * - ``no_floor``
     - no floor load on a count into an empty queue
     - a newer quad overtakes, in 6 steps
     - ``stale_bound_overtake.txt``, ``stale_bound``
   * - ``bound_from_registers``
     - bounds loaded from the current registers
     - an eligible head is not its own bound, in 7 steps
     - ``bound_register_lag.txt``, ``head_run``
   * - ``refill_lag_two``
     - head files of 1, floor lag allowed two cycles instead of three
     - a floor trails its queue past the allowed lag
     - none
   * - ``no_hold``
     - message model without the hold
     - a quad issues ahead of an open primitive, within 11 steps
     - none
   * - ``hold_past_limit``
     - message model, hold one sequence past the limit
     - the oldest bound of a slice moves backward, within 7 steps
     - none

The following is taken from them:

- The floor is needed, and with it the overtaking of R1 is not found.
- The bound registers must be loaded from next-state values (section Slice
  state), as ``issue_select`` does. ``bound_register_lag.txt`` sends two
  quads of engine 0 back to back while primitive 1 is open.
- The hold is needed. In ``no_hold`` engine 1 ends primitives 1 and 3 with
  quads for one slice and sends quad 5 to the other, while engine 0 has not
  yet ended primitive 0. There ``bound[0]`` is 0, which is more than the
  window behind quad 5, so quad 5 issues first. It is the failure of a stalled
  slice at the model's scale, with the open primitive 0 in place of the
  waiting quad.
- The hold limit is tight. In ``hold_past_limit`` the end of primitive 3
  passes the hold while the oldest bound is 0. In a slice that gets only its
  marker, ``bound[1]`` becomes 5, more than the window ahead of ``bound[0]``,
  and the oldest bound of that slice wraps backward.
- A floor trails its queue by at most three cycles after a pop, and the check
  fails at two. A trailing floor only holds *G* back.
- ``marker_race.txt`` and ``span_limit_deadlock.txt`` come from earlier runs,
  in which the engines kept the span. The testbench still replays both.

The assertion of R1 rests on the hold. A floor is a bound, and no quad enters
a slice more than the limit past the oldest bound, so no floor can trail a
quad of its own source by more than the window, whatever the engines do.
``fill_bound`` and ``beat_bound`` in ``issue_select`` should therefore hold at
full size. The models check this only at their sizes.
