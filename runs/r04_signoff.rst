r04: first whole sign-off of every level
========================================

Commit f62547b (layout flow through clock trees, routing, GDS and views;
``make layout`` builds all three levels in about 9 minutes). Each level was
signed off whole with ``signoff run signoff/LEVEL.toml``, the partitions
with ``--record`` (runs/signoff.csv). A rebuild from the same files gave
byte-identical final DEF files at all three levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup / hold slack (ns)
     - Power (mW)
     - Cell area (um2)
     - Failed
   * - order_slice
     - SIGNOFF PASS, 27 checks
     - 0.016424 / 0.009673
     - 29.865
     - 2,737.6
     - none
   * - xbar
     - SIGNOFF PASS, 26 checks
     - 0.097211 / 0.008132
     - 14.843
     - 4,382.2
     - none
   * - quad_xbar
     - SIGNOFF FAIL
     - 0.10746 / 0.01413 (quick run, views as given)
     -
     -
     - structure, crossings, ir

Report lines of the top::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1]
    FAIL  crossings    7 of 9 items passed
            fail reset/rst_n: presetn to u_apb_regs.operation_q[0]: stage 1 of 2 (u_apb_regs.operation_q[0]) must feed one flip-flop of its own clock and nothing else ...
            fail synchroniser/rst_n: rst_n, u_apb_regs.u_core_reset_sync.*: matches no crossing that an earlier entry has not taken
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 2.1116 % (at most 1), 14.8 mV at u_xbar (28.032, 137.43)
            fail drop/VSS: 1.765 % (at most 1), 12.4 mV at u_xbar (27.84, 137.43)

What followed:

- The two low address bits are listed as unread, with their reason, and
  structure passes (``--only structure,crossings`` rerun).
- The rst_n synchronizer into the APB side was taken by the reset entry
  already; the separate entry is gone. The reset entry still fails: presetn
  reaches the APB-side registers through the test_mode bypass mux and the
  synchronizer's asynchronous assert, so each of them (prdata_q, request_q,
  operation_q and more) is taken as a first stage that feeds several flops.
  A registered APB reset release was tried and taken back: with it a COPY
  raised in the cycle in which presetn falls still goes through, and the R7
  sweep of the testbench no longer reaches the case in which the table
  stays old. This stays open in signoff/pending.
- The top grid drops 2.1% where it joins the crossbar strip, against the 1%
  of the top's share. Open in signoff/pending.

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
     - 38 control bits known, pass
     - 37, pass
     - 43, pass
   * - check-shares (SLVT, hold buffers)
     - 4.6%, 3.79%, pass
     - 4.3%, 2.40%, pass
     - 3.3%, 21.39%, fail
   * - channel widths
     -
     -
     - widest 10.80 um, pass
   * - check-flat-timing
     - not run
     - not run
     - not run

The top's hold buffers come from its input ports: the SDC sets their minimum
delay to 0 from the mean clock arrival and the top's registers sit behind a
343 ps tree, so hold repair buffers every input. The macro clock offset of
R4 holds: at FF the macro clock pins arrive 24.6 to 35.5 ps before the mean
register arrival, and hold at the macro inputs is at least +16.8 ps.

Pictures: r04_quad_xbar_routed.png (the pass-through bus on M7 over the
slice column, its repeaters in the channels), r04_order_slice_routed.png and
r04_xbar_routed.png.

Not run: flat timing across the levels, the R5 run with the second
stepping's figures, and the remaining checks of the top after its ir result
(the run was still going when this record was written; its later lines are
in build/ only).
