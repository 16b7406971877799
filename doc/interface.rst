=======================================
Quad crossbar: interface specification
=======================================

The quad crossbar takes quads from four raster engines over credit links on
its west edge and delivers them to four depth slices over valid/ready on its
east edge, each slice in primitive order. A 576-bit bus of another block
passes through it from north to south with two flop stages. Configuration and
status sit behind an APB3 port on the south edge. All ports except the APB
port are on the core clock ``clk`` (0.943 ns), and the APB port is on
``pclk`` (10 ns), asynchronous to it. The quad record and the tile steering
are defined in the specification (sections Quad record and Tile steering).

Top-level ports
===============

Engine *s* and slice *k* run from 0 to 3. Reset values are those held while
the domain of the port is in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 8 15 42

   * - Port
     - Dir
     - Width
     - Clock
     - Reset value
     - Description
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     -
     - APB clock
   * - ``presetn``
     - in
     - 1
     - async
     -
     - APB reset, active low
   * - ``scan_en``
     - in
     - 1
     -
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     -
     - static, 0 in functional mode. 1 in scan test only, where it bypasses
       the reset synchronizers and holds every clock gate open, so the block
       carries no traffic.
   * - ``scan_in``
     - in
     - 23
     - clk, pclk
     -
     - scan chain inputs, see section Scan
   * - ``scan_out``
     - out
     - 23
     - clk, pclk
     - don't care
     - scan chain outputs, meaningful only in shift mode
   * - ``re<s>_valid``
     - in
     - 1
     - clk
     -
     - the beat carries a quad
   * - ``re<s>_end``
     - in
     - 1
     - clk
     -
     - the beat ends a primitive
   * - ``re<s>_data``
     - in
     - 128
     - clk
     -
     - quad record, only ``seq`` meaningful in a marker-only beat
   * - ``re<s>_credit``
     - out
     - 1
     - clk
     - 0
     - one-cycle pulse, one engine credit
   * - ``ds<k>_valid``
     - out
     - 1
     - clk
     - 0
     - a quad is offered to depth slice *k*
   * - ``ds<k>_data``
     - out
     - 128
     - clk
     - don't care
     - quad record as received, don't care while ``ds<k>_valid`` is low
   * - ``ds<k>_ready``
     - in
     - 1
     - clk
     -
     - depth slice *k* accepts
   * - ``pt_in``
     - in
     - 576
     - clk
     -
     - pass-through bus in
   * - ``pt_out``
     - out
     - 576
     - clk
     - follows ``pt_in``
     - pass-through bus out
   * - ``apb_psel``
     - in
     - 1
     - pclk
     -
     - APB3 select
   * - ``apb_penable``
     - in
     - 1
     - pclk
     -
     - APB3 enable
   * - ``apb_pwrite``
     - in
     - 1
     - pclk
     -
     - APB3 write
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     -
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     -
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - 0
     - read data, valid with ``apb_pready`` on a read, and 0 otherwise
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - 0
     - transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - 0
     - error, valid with ``apb_pready`` and 0 otherwise

The raster ports enter on the west edge, the depth slice ports leave on the
east edge, ``pt_in`` enters on the north edge, and ``pt_out``, the APB port,
the clocks, the resets and the scan and test ports are on the south edge.

Port timing
===========

The budgets are the delays outside the block, counted from the mean clock
arrival at the registers. Inputs are taken as driven by a
``BUFx4_ASAP7_75t_R``, and outputs drive the load in the table.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 14 14 16

   * - Ports
     - Clock
     - Input max (ns)
     - Output max (ns)
     - Min (ns)
     - Load (fF)
   * - ``re<s>_*``
     - clk
     - 0.51
     - 0.51
     - 0.0
     - 15
   * - ``pt_in``, ``pt_out``
     - clk
     - 0.42
     - 0.42
     - 0.0
     - 15
   * - ``ds<k>_*``
     - clk
     - 0.33
     - 0.33
     - 0.0
     - 5
   * - ``apb_*``
     - pclk
     - 5.0
     - 5.0
     - 0.0
     - 5
   * - ``scan_in``, ``scan_out`` in shift mode, and bit 22 in both modes
     - clk, pclk
     - 5.0
     - 5.0
     - 0.0
     - 5
   * - ``scan_in[21:0]``, ``scan_out[21:0]`` in functional mode
     - clk
     - 0.35
     - 0.35
     - 0.0
     - 5
   * - other ports
     -
     -
     -
     -
     - 5

The following cycle timings are architectural. Cycle *n* is the cycle in which
a beat is presented at a port and captured at the next edge.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Event in cycle *n*
     - Result
     - Cycle
   * - raster beat accepted
     - the credit for its skid entry on ``re<s>_credit``
     - *n* + 6 at the earliest
   * - quad into an idle block with ``ds<k>_ready`` high, every other
       source's bound in slice *k* newer than its sequence (the first quad
       after a core reset, from engine 0)
     - ``ds<k>_valid`` high with the quad
     - *n* + 9
   * - ``pt_in``
     - ``pt_out``
     - *n* + 2

Raster link
===========

A beat is a cycle with ``re<s>_valid`` or ``re<s>_end`` set.

.. list-table::
   :header-rows: 1
   :widths: 12 12 56 20

   * - valid
     - end
     - Beat
     - Engine credit
   * - 0
     - 0
     - no beat
     - none
   * - 1
     - 0
     - a quad
     - one
   * - 1
     - 1
     - the last quad of its primitive
     - one
   * - 0
     - 1
     - marker-only beat, ending a primitive without quads
     - one

Credits:

- After a core reset the engine holds no credit. Once the reset has ended the
  block returns ``SKID_DEPTH`` (8) credits, one per cycle, and then one credit
  for each skid entry that it frees.
- A credit is a one-cycle pulse on ``re<s>_credit``, at most one per cycle.
  The engine counts them and spends one on each beat.
- Every beat, a marker-only beat included, takes one engine credit and one
  skid FIFO entry, and its credit is returned when it leaves the skid FIFO.
  Only the marker-only beats that the crossbar passes on to the slices take
  no link credit. The testbench asserts at each raster port that no beat is
  sent without a credit.
- The engine's turnaround is one cycle. It samples ``re<s>_credit`` at an
  edge and may launch a beat that uses that credit at the next edge. The block's
  skid depth is sized for exactly this turnaround.

Sequence rules:

- Engine *e* owns the primitives whose ``seq[1:0]`` is *e*, sends them in
  increasing wrapped sequence, and after a core reset starts with primitive
  *e*.
- Every primitive is ended exactly once. A primitive with quads is ended by
  its last quad (``valid`` and ``end`` set), and a primitive without quads by a
  marker-only beat.

The engines need not watch how far ahead of the oldest unissued primitive
they run. The block passes a beat on from its skid FIFO only while the beat's
sequence is at most 2044 past the oldest bound of the four slices, as the
specification describes (section Span hold). A beat further ahead waits at
the head of its FIFO without returning its credit. Its engine stalls once it
has spent its credits and goes on when the slices catch up.

A beat without a credit, or a beat presented while the core is in reset, is a
protocol violation. Beats during a core reset are dropped. The block does not
detect a beat without a credit, and its behaviour after one is undefined.

Depth slice
===========

``ds<k>_valid`` stays high with stable ``ds<k>_data`` until ``ds<k>_ready`` is
sampled high at a clock edge, and the transfer takes place at that edge.
``ds<k>_ready`` may be held low for any time, and the block fills its queues up
to their credits and then stops returning engine credits. Delivery resumes when
``ready`` returns. ``ds<k>_ready`` drives only register enables in the block.

Slice *k* delivers all quads steered to it, in primitive order by wrapped
sequence, and the quads of one primitive in the order the engine sent them.
Markers are never delivered.

Pass-through bus
================

``pt_out`` is ``pt_in`` delayed by exactly two ``clk`` cycles, on all 576
bits and in every cycle. The block gives no bit a meaning. The two stages are
plain flops, neither clock-gated nor reset, so the bus passes through a core
reset or an APB reset unchanged, and ``pt_out`` is unknown only for the first
two ``clk`` cycles after power-up. The pass-through flops are on scan chains,
so ``pt_out`` toggles during scan shift.

APB port and registers
======================

The port is an APB3 slave. All registers are 32 bits wide at byte addresses,
and ``apb_paddr[1:0]`` is ignored. Registers in the ``pclk`` domain complete in
the first access cycle, with ``apb_pready`` high together with
``apb_penable``. Core registers go through the request and acknowledge
crossing and take wait states.

.. list-table::
   :header-rows: 1
   :widths: 11 19 12 9 16 33

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - pclk
     - RO
     - 0x5158_0100
     - block identifier and version
   * - 0x004
     - ``SCRATCH``
     - pclk
     - RW
     - 0, by ``presetn``
     - software scratch
   * - 0x008
     - ``TILE_SIZE``
     - pclk holding
     - RW [1:0]
     - 0, by core reset
     - tile size code for the next copy
   * - 0x00C
     - ``SLICE_MAP``
     - pclk holding
     - RW
     - 0x934E_39E4, by core reset
     - slice table for the next copy
   * - 0x010
     - ``COPY``
     - core
     - WO
     -
     - A write copies ``TILE_SIZE`` and ``SLICE_MAP`` into the active
       registers once the core is idle, then completes. A read returns 0 at
       once without a crossing.
   * - 0x014
     - ``STATUS``
     - core
     - RO
     -
     - idle flags, see below
   * - 0x018
     - ``ACTIVE_TILE_SIZE``
     - core
     - RO [1:0]
     - 0
     - tile size code in use
   * - 0x01C
     - ``ACTIVE_SLICE_MAP``
     - core
     - RO
     - 0x934E_39E4
     - slice table in use
   * - 0x020 + 4k
     - ``ISSUED_k``
     - core
     - RO
     - 0
     - quads delivered on ``ds<k>``, wrapping

Bits not listed read 0 and ignore writes. The data written to ``COPY`` is
ignored. The reset values of the core registers are set by the core reset.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - STATUS bit
     - Meaning
   * - [0]
     - ``xbar`` idle, its ``stat_idle``
   * - [1 + k]
     - slice *k* idle, its ``stat_idle``
   * - [5]
     - core idle, set when bits [4:0] are set and the four top raster link
       flops hold no beat

Core register accesses
----------------------

For a read of ``STATUS``, ``ACTIVE_*`` or ``ISSUED_k`` the core side captures
the value in one core cycle, so the 32 bits of a counter are consistent. The
flags and counters come from registers, so they lag the ports by a cycle or
two. A write to ``COPY`` completes only after the copy, and the copy waits
until the core is idle. Software stops the engines first, because while beats
keep coming the copy waits and the APB transfer stays incomplete. The copy
loads both active registers in the same core cycle.

The APB side starts a core access only after the acknowledge of the previous
one has fallen, so a core access that follows another closely takes extra
wait states.

Resets
======

``rst_n`` and ``presetn`` are asynchronous and may be asserted at any time.
Both must be asserted at power-up with both clocks running.

Core reset
----------

- ``rst_n`` must stay low for at least 6 ns with both clocks running, which
  spans six ``clk`` edges. With ``test_mode`` at 0, a pulse shorter than a
  ``pclk`` period still resets the core and is still seen by the APB side.
- The reset reaches the core logic by the fourth ``clk`` edge after ``rst_n``
  falls, or the fifth when ``rst_n`` falls just before an edge, through the
  top's pipeline flop and the partitions' own reset flops. From then until it ends, ``re<s>_credit`` and ``ds<k>_valid`` are
  low, no beat on a raster link is accepted, and the active registers and
  ``ISSUED_k`` are at their reset values. The pass-through bus runs on. Before
  that edge the block runs on. A ``ds<k>`` transfer in those cycles is an
  ordinary transfer, and a credit pulse in them is void, because the engine
  restarts without credit.
- The link side of each engine is reset with the core. While ``rst_n`` is low
  an engine presents no beat and clears its credit count to 0. Each engine
  takes ``rst_n`` through a synchronizer of its own and must be out of reset
  by the fourth ``clk`` edge after ``rst_n`` rises, where edge 1 is the first
  rising edge after it, so that it counts every credit sampled from edge 5
  on. It presents no beat until its first credit and restarts at sequence 0.
- The core leaves reset a few ``clk`` edges after ``rst_n`` rises, through the
  two synchronizer flops, the top's pipeline flop and the partitions' own
  flops. It then returns the credits of the raster links. The first credit
  must not be high at edges 1 to 4, and the engines sample it at edge 7.
- In the ``pclk`` domain a core-reset flag is set through a reset
  synchronizer that ``rst_n`` clears asynchronously, and its pipeline flop.
  The flag rises at the first ``pclk`` edge after ``rst_n`` falls, or the
  second when ``rst_n`` falls just before an edge, and falls at the third or
  fourth edge after ``rst_n`` rises. Registers act on it from the edge after
  each of these. While the flag is high, ``TILE_SIZE`` and ``SLICE_MAP`` are
  held at their reset values and writes to them are refused with an error
  (section Requests that meet). The core is always out of reset before the
  flag falls. Even a pulse on ``rst_n`` shorter than a ``pclk`` cycle leaves
  the flag high at two ``pclk`` edges or more.
- ``ID``, ``SCRATCH`` and the APB port work throughout.

APB reset
---------

- ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0 from the fall of
  ``presetn`` until the third or fourth ``pclk`` edge after it rises, so no
  transfer completes.
- The APB registers take the reset from a pipeline flop, which takes it at the
  first ``pclk`` edge after ``presetn`` falls (the second when ``presetn``
  falls just before an edge). The block decides an access at the edge that
  ends its setup phase. If that is the first edge after ``presetn`` falls,
  the access can still start, and a core access raises its request. From the
  second edge on no access starts until the APB side runs again, at the
  fourth or fifth edge after ``presetn`` rises.
- An access started while the APB side is still in reset waits and is served
  normally once the reset has ended, including an access whose access phase
  is already under way.
- ``SCRATCH`` returns to 0. ``TILE_SIZE``, ``SLICE_MAP``, the crossing's
  request and operation, the active registers and all traffic are not
  affected. A write to ``TILE_SIZE`` or ``SLICE_MAP`` cut by ``presetn`` may
  or may not take effect.

With ``test_mode`` at 1 the synchronizers are bypassed, and each reset reaches
its registers through its pipeline flop, one edge of their clock after the
port. A reset must then be low across a rising edge of each clock.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Four sources send to one slice in one cycle
     - All four beats are taken. Each source has its own link input flop and
       its own queue, and the four are written or counted at the same edge.
       The slice issues by sequence, so the arrival order between sources
       does not matter.
   * - A quad and its ``end`` in one beat
     - The quad is counted and ``marker[u]`` takes its sequence at the same
       edge. The source's bound then follows the quad itself, so the marker
       cannot let a newer quad of another source pass it. The other three
       slices receive marker-only beats in the same cycle.
   * - A marker-only beat beside quads of other sources to the same slice in
       one cycle
     - The marker and the quads are counted at the same edge, and the
       eligibility from the next cycle uses all of them. The result is the
       same whichever link delivers first.
   * - A macro read and a write to the same address in one cycle
     - Cannot happen. A quad is read no earlier than the edge after it was
       written and counted, and an address is written again only after the
       quad stored there has issued, because that quad holds one of the
       link's 128 credits until then.
   * - An APB access during a core reset
     - While the flag is high, an access to a core register (a ``COPY``
       write, or a read of ``STATUS``, ``ACTIVE_*`` or ``ISSUED_k``) and a
       write to ``TILE_SIZE`` or ``SLICE_MAP`` complete in their first access
       cycle with ``apb_pslverr`` 1, ``apb_prdata`` 0 and no effect. ``ID``,
       ``SCRATCH``, a ``COPY`` read and reads of ``TILE_SIZE`` and
       ``SLICE_MAP``, which return their reset values, are served as usual.
       A read of them decided at the first edge at which the registers act
       on the flag still returns the value from before the reset.
   * - A core access waiting on the crossing when a core reset starts
     - It completes with ``apb_pslverr`` 1, with ``apb_pready`` high within
       three ``pclk`` cycles of the fall of ``rst_n``, and drops its request.
       This holds for an ``rst_n`` pulse shorter than a ``pclk`` cycle too. A
       ``COPY`` cut this way may or may not have loaded the active registers,
       which the reset returns to their defaults in either case. One access
       ends otherwise: if its acknowledge is already seen at the flag's first
       edge, it completes there with ``apb_pslverr`` 0, because the core
       served it before the reset (a ``COPY`` then loaded the table, and the
       reset returned it to the defaults). No write lands after the reset.
       A request raised at the flag's first edge is dropped there, and the
       core side, which after its reset waits to see the flag rise and fall,
       never serves it.
   * - A core access in the first cycles after a core reset
     - Until the flag falls it completes with ``apb_pslverr`` 1, and software
       repeats it. After the flag falls it is served normally. The core
       side acts on a request only after it has seen the flag rise and fall
       since its own reset, and then the request low.
   * - An APB reset during a copy
     - The copy completes with the values written before the reset. The
       active registers hold either the old or the new table, never a mix.
       A ``COPY`` whose setup phase ends at the first ``pclk`` edge after
       ``presetn`` falls still raises its request and is carried out. If the
       transfer was cut by ``presetn``, the APB side drops the request when
       the acknowledge arrives. A read cut the same way ends without effect.
       Traffic is not affected.
   * - A write to ``TILE_SIZE`` or ``SLICE_MAP`` while the request of a
       ``COPY`` cut by an APB reset is still open
     - The write gets wait states until the APB side has seen the copy's
       acknowledge and dropped the request, which happens once the core has
       loaded the active registers. The holding registers therefore cannot
       change under the copy. If the core-reset flag rises meanwhile, the write
       completes with ``apb_pslverr`` 1 and no effect. Reads of the holding
       registers do not wait.
   * - A configuration copy during traffic
     - The copy waits until the core is idle. Each quad is steered once, at
       its skid write, by one table, and both active registers change in the
       same cycle, so each quad is steered wholly by the old or wholly by
       the new table.
   * - A write to a read-only register (``ID``, ``STATUS``, ``ACTIVE_*``,
       ``ISSUED_k``)
     - Completes in the first access cycle with ``apb_pslverr`` 0 and is
       ignored.
   * - An unmapped address (0x030 to 0xFFC)
     - Completes in the first access cycle with ``apb_pslverr`` 1,
       ``apb_prdata`` 0 and no effect.
   * - ``ds<k>_ready`` low while quads keep arriving
     - The queues for that slice fill up to their link credits. A skid FIFO
       whose head is a quad for that slice then stops, and its engine runs
       out of credits. No quad is lost or reordered.
   * - ``ds<k>_ready`` low while the engines go on with primitives that are
       empty or touch only the other slices
     - The oldest bound of slice *k* stays at or before its oldest waiting
       quad. Every skid FIFO stops once its head is more than 2044 sequences
       past it, and the engines run out of credits. Delivery resumes in order
       when ``ready`` returns.

Partition ports
===============

Each partition port is driven by a flop and captured by a flop, apart from
clock, reset and static test pins. All partition ports are on ``clk``. Their
budgets are derived in the specification (section Port budgets).

xbar
----

.. list-table::
   :header-rows: 1
   :widths: 26 6 7 11 50

   * - Port
     - Dir
     - Width
     - Reset value
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     -
     - synchronous active-low reset from the top's reset pipeline flop
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - as at the top
   * - ``scan_in``
     - in
     - 4
     -
     - scan chains
   * - ``scan_out``
     - out
     - 4
     - don't care
     - scan chains
   * - ``re<s>_valid``, ``re<s>_end``
     - in
     - 1
     -
     - from the top link flops
   * - ``re<s>_data``
     - in
     - 128
     -
     - from the top link flops
   * - ``re<s>_credit``
     - out
     - 1
     - 0
     - from the crossbar credit flop
   * - ``link<s><k>_valid``, ``link<s><k>_end``
     - out
     - 1
     - 0
     - link from source *s* to slice *k*, driven every cycle
   * - ``link<s><k>_data``
     - out
     - 128
     - don't care
     - quad record, only ``seq`` meaningful in a marker-only beat
   * - ``link<s><k>_credit``
     - in
     - 1
     -
     - from ``src<s>_credit`` of slice *k*, one pulse per issued quad
   * - ``slice<k>_oldest``
     - in
     - 12
     -
     - from ``stat_oldest`` of slice *k*, captured by a port flop. The
       oldest of the four limits every skid pop.
   * - ``cfg_tile_size``
     - in
     - 2
     -
     - from the active register in the top
   * - ``cfg_slice_map``
     - in
     - 32
     -
     - from the active register in the top
   * - ``stat_idle``
     - out
     - 1
     - 1
     - registered, high when the ingress flops, skid FIFOs and link output
       flops are empty and every link credit counter is at 128

order_slice
-----------

.. list-table::
   :header-rows: 1
   :widths: 26 6 7 11 50

   * - Port
     - Dir
     - Width
     - Reset value
     - Description
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - as for ``xbar``
   * - ``scan_in``
     - in
     - 4
     -
     - scan chains
   * - ``scan_out``
     - out
     - 4
     - don't care
     - scan chains
   * - ``src<s>_valid``, ``src<s>_end``
     - in
     - 1
     -
     - from ``link<s><k>_valid`` and ``_end`` of ``xbar``
   * - ``src<s>_data``
     - in
     - 128
     -
     - from ``link<s><k>_data``
   * - ``src<s>_credit``
     - out
     - 1
     - 0
     - one pulse per issued quad of source *s*
   * - ``out_valid``
     - out
     - 1
     - 0
     - to ``ds<k>_valid``
   * - ``out_data``
     - out
     - 128
     - don't care
     - to ``ds<k>_data``
   * - ``out_ready``
     - in
     - 1
     -
     - from ``ds<k>_ready``, drives register enables only
   * - ``stat_idle``
     - out
     - 1
     - 0
     - registered, high when all four occupancies are 0 and the link input
       flops and the output buffer are empty
   * - ``stat_issued``
     - out
     - 32
     - 0
     - registered count of transfers at ``out`` (valid and ready), wrapping
   * - ``stat_oldest``
     - out
     - 12
     - 0
     - registered oldest of the four bound registers by wrapped sequence,
       two edges behind them, never moving backward

In the top, ``link<s><k>_*`` of ``xbar`` connect straight to ``src<s>_*`` of
slice *k*, ``src<s>_credit`` to ``link<s><k>_credit``, ``stat_oldest`` of
slice *k* to ``slice<k>_oldest``, and ``out_*`` of slice *k* to ``ds<k>_*``,
with no flops between them.

Scan
====

Full scan uses the ``SDFH`` flops, with chains kept per clock domain and per
level. Synchronizer flops and reset synchronizer flops are not scanned. In
shift mode ``scan_en`` is 1 and both clocks run at 10 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - ``scan_in`` and ``scan_out`` bits
     - Clock
     - Chains
   * - [4k+3:4k], k = 0 to 3
     - clk
     - slice *k*, its ports ``scan_in[3:0]`` and ``scan_out[3:0]``
   * - [19:16]
     - clk
     - ``xbar``
   * - [21:20]
     - clk
     - top flops in the core domain
   * - [22]
     - pclk
     - top flops in the APB domain
