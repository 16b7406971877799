r10: the top rebuilt for its second stepping
============================================

Commit c3680ab, built in the working build folder, where the partitions'
databases of both steppings equal r08's byte for byte (the final database of
each); only the top was rebuilt, then its second stepping by ECO. The
sign-off command ran whole on ``quad_xbar`` and ``quad_xbar_s2`` with
``--record``, and its figures for the two are the top's rows in
runs/signoff.csv from commit a940293 on. The own checks, the R5 run and the
hand-off views were not run here; the release run r11 runs all of them on
every level from a clean checkout.

What changed, and why
---------------------

r08 left the top's second stepping open on three counts (runs/r08_release.rst):

- electrical: 33 pins on 17 nets over 80 ps, all between the slices' depth
  outputs and the top's ``ds<k>_*`` ports. The slices' east edges stood
  2.3 um from the top's pins, inside the 2.16 um halo of every partition, so
  no row lay beside the pins and the top's buffers for those ports stood up
  to 50 um away in the channels;
- frozen: one of those buffers grew in the ECO where it did not fit and was
  moved 0.54 um;
- the ECO count: 670 changes against 393, of which 499 were hold cells for
  raster-link input ends that met the first stepping's 5 ps of hold
  uncertainty by less than 5 ps.

Three changes answer them:

- Floorplan (doc/plan.rst, section Channels): the slice column moves 2.16 um
  west, the link channel narrows to 2.16 um, which the crossbar's halo alone
  covers, and the slices keep a halo of 0.54 um. 1.73 um of rows then lie
  beside the ds pins, and all 516 of the top's ds output buffers stand there
  (x 213.9 to 215.1 um).
- Post-route hold repair at the top times hold against the second
  stepping's 10 ps already, so the input ends carry the second stepping's
  margin from the first stepping on.
- The post-route repair grows the hold cell in front of an end, where it
  fits, before adding a new one (HB1xp67 to HB2xp67 adds 0.015 um2, a new
  HB1xp67 0.058 um2).

An attempt between r09 and this run took the top's ds buffers out and let
the slices' output buffers drive the ports. Its ECO closed (104 changes of
11,013, no slow net), but sign-off failed electrical on all 516 ports: the
top reads a partition as a block, and each switching port needs a buffer or
pad of the top's own (port_buffers). It was taken back.

The first stepping's post-route repair
--------------------------------------

On the routed first stepping, timed at 10 ps of uncertainty: 50 hold ends, worst
-3.4 ps. Round 1 grew 22 hold cells and added 28; round 2 found none, worst
+0.029 ps at 10 ps.

The second stepping's ECO
-------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup before / after (ps)
     - Hold before / after (ps, at 10 ps)
     - Hold ends before
     - Slow nets before / after
     - Rounds
     - Added + resized (limit)
     - Moved
     - Hold cells of cell area
   * - quad_xbar
     - +84.6 / +85.1
     - +0.029 / +0.005
     - 0
     - 70 / 0
     - 3
     - 3 + 73 = 76 (355)
     - 0
     - 6.10%

The rounds read 70, 4 and 0 slow nets (limit 80 ps, aim 79 ps). Round 1
sized 68 drivers up; two nets were left for round 2 because their drivers
are kept (``_05122_`` and ``pass_repeater2726``: a kept net that no size
served). Resizing moved four hold ends below 0 (worst -0.34 ps), which round
2 mended by growing one hold cell and adding three. Hold before and after is
the ECO's own reading of the worst end at 10 ps; sign-off's is +5.0 ps at
5 ps for the first stepping and +0.005 ps at 10 ps for the second.

``make eco-count-quad_xbar``::

    eco count: base cells 11834, limit 355 (3%), added 3, resized 73, removed 0, moved 0
    eco count: hold cells 6.10% of cell area (1127 by master HB*, 1127 by name)
    PASS

Sign-off
--------

Both whole, with ``--record``::

    SIGNOFF PASS quad_xbar: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS quad_xbar_s2: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - quad_xbar
     - quad_xbar_s2
   * - Setup slack, worst (func SS)
     - +84.6 ps (``u_slice0/scan_out[2]`` to ``scan_out[2]``)
     - +85.1 ps
   * - Hold slack, worst (FF)
     - +5.0 ps at 5 ps (``re3_data[10]``)
     - +0.005 ps at 10 ps (``re3_data[40]``)
   * - Worst data transition (SS)
     - 97.8 ps of 120
     - 79.0 ps of 80
   * - Port skew, clk (func SS)
     - 39.7 ps of 47.2
     - 40.0 ps of 47.2
   * - Static drop, VDD / VSS
     - 0.73% / 0.62% of 1%
     - 0.73% / 0.63% of 1%
   * - Power
     - 147.7 mW
     - 147.8 mW
   * - Cell area (top cells only)
     - 1,564.4 um2
     - 1,564.6 um2
   * - Wire length
     - 224,010 um
     - 224,081 um

The frozen table of ``quad_xbar_s2`` found no change in ports, pins, pin
order, outline, clock tree, logic or placement, so it lists no exception.
The two pending rows of the top's second stepping were removed, since
nothing failed under them. Against r08 the top's wire length fell by a
quarter (299,975 um), since the ds nets no longer detour to the channels.

Picture: r10_quad_xbar_routed.png, the first stepping's routed top; the ds
buffers are the column of cells along the east edge beside each slice's
depth pins.
