r03: every level through detailed placement
===========================================

Commit b03dd46. ``make place LEVEL=quad_xbar`` builds both partitions and
their abstracts, then the top. Scan flops are swapped in after the floorplan
and the chains stitched by location after global placement. Timing is at the
slow corner with ideal clocks, 5% derates and 28 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Utilization
     - Cells (no taps)
     - WNS global / detailed (ps)
     - TNS
     - SLVT
   * - order_slice
     - 166.212 x 58.860
     - 49.9%
     - 15,518
     - +111.8 / +75.5
     - 0
     - 0.1%
   * - xbar
     - 34.128 x 253.260
     - 47.7%
     - 21,010
     - +103.4 / +136.1
     - 0
     - 0.0%
   * - quad_xbar
     - 217.728 x 272.160
     - channels only
     - 11,097
     - +36.3 / +138.8
     - 0
     - 4.3%

Every level is inside the trial target of 5% of the period (WNS at or above
-47 ps). The slice's worst path is the select-and-pop loop, from one bound
register through the wrapped comparisons and the eligibility AND to another::

    Startpoint: u_issue_select.bound_q[16]$_DFFE_PP_
    Endpoint: u_issue_select.bound_q[8]$_DFFE_PP_
                                 806.3   data arrival time
                                 881.8   data required time

The crossbar's worst path ends at a link data port under its 565 ps budget,
and the top's at a slice scan output that runs 200 um to the south edge
under the 350 ps functional-mode scan budget.

The floorplan check passes on every level (slice: 4 macro pairs facing
their channels, 4 chains of 1,031 to 1,033 flops; about 5,000 buffers of
room in each macro channel). It fails, as it should, on a settings file with
the depth outputs on the wrong edge (tests/cases) and on a slice DEF with one
macro turned the wrong way.

The core sizes differ from the plan's estimates because they follow the
measured cell area at the utilization targets: the slice is 166 x 59 um
against about 172 x 60, the crossbar 34 x 253 against 33 x 257, and the top
218 x 272 (1.25:1) against about 223 x 279.

Pictures (``make picture``; the crossbar and top scaled with ImageMagick):
r03_quad_xbar_placed.png, r03_order_slice_placed.png and
r03_xbar_placed.png in runs/pictures/. The top shows the partitions as their
abstracts and its own flops in the channels.

Not run: clock trees, routing, hold, shift-mode timing, IR drop and the whole
sign-off. The top's timing rests on partition views written from placed,
ideal-clock databases and on a macro with a typical view only, so its figures
are estimates.
