r01: first synthesis and HEAD_DEPTH
===================================

Commit caa861c for the slice, c89b76c for the crossbar and the top. Slow
corner, all three Vt flavours, flops with scan twins only, no scan insertion
yet. The slice was synthesized from copies of the package with HEAD_DEPTH set
to 3, 4, 5 and 6 (``make synth-head-depth``).

.. list-table::
   :header-rows: 1

   * - HEAD_DEPTH
     - order_slice cells
     - registers
     - four slices, xbar and top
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

The crossbar came out at 15,782 cells (7,144 registers) and the top's own
logic at 4,091 (1,868 registers), against plan estimates of 21,000 and
11,000. The slice at 6 is 11,982 against 19,000.

Decision: HEAD_DEPTH = 6, the value of the accepted range nearest the planned
108,000 cells. Even so the synthesized total is about 40,000 short. Scan
flops, repair buffers and tie buffers bring the placed total to 94,179 (r03).
No logic was added to reach a size.

Synthesis log lines of the chosen size::

    [FLOW-040] 11982 cells, 4130 of them registers ... the clock of 943 ps is met
    [FLOW-040] 15782 cells, 7144 of them registers, area 2908.0; the clock of 943 ps is met with 58 ps to spare
    [FLOW-040] 4096 cells, 1868 of them registers, area 670.9; the clock of 943 ps is met with 100 ps to spare

Each synthesized netlist was proved equal to its RTL by the equivalence
checker (exit 0, scan_en and test_mode held at 0, macros and partitions
compared at their pins).
