Runs
====

Each run names the commit whose files it built. Up to r03, timing is setup
slack at the slow corner with ideal clocks as the placement stages report it,
with no hold, overflow or DRC figures. From r04, slack is the sign-off's, on
extracted parasitics at the worst corner, and DRC is the router's count.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - r01
     - caa861c
     - order_slice (HEAD_DEPTH 3 to 6)
     - synthesis
     - met by estimate
     - 0
     - not run
     - not run
     - not run
     - 7,239 to 11,982
     -
   * - r03
     - b03dd46
     - order_slice
     - detailed placement
     - +75.5
     - 0
     - not run
     - not run
     - not run
     - 15,518
     - 4,761 with macros
   * - r03
     - b03dd46
     - xbar
     - detailed placement
     - +136.1
     - 0
     - not run
     - not run
     - not run
     - 21,010
     - 3,973
   * - r03
     - b03dd46
     - quad_xbar
     - detailed placement
     - +138.8
     - 0
     - not run
     - not run
     - not run
     - 11,097
     - top cells only

   * - r04
     - f62547b
     - order_slice
     - sign-off (PASS)
     - +16.4
     - 0
     - +9.7
     - none
     - 0
     - 18,795
     - 2,737.6
   * - r04
     - f62547b
     - xbar
     - sign-off (PASS)
     - +97.2
     - 0
     - +8.1
     - none
     - 0
     - 25,980
     - 4,382.2
   * - r04
     - f62547b
     - quad_xbar
     - sign-off (FAIL: crossings, ir)
     - +107.5
     - 0
     - +14.1
     - none
     - 0
     - 12,910
     - top cells only
   * - r05
     - c8533a6
     - order_slice
     - sign-off (PASS)
     - +34.8
     - 0
     - +8.8
     - none
     - 0
     - 18,889
     - 2,767.9
   * - r05
     - c8533a6
     - xbar
     - sign-off (PASS)
     - +46.2
     - 0
     - +8.1
     - none
     - 0
     - 27,352
     - 4,612.5
   * - r05
     - c8533a6
     - quad_xbar
     - sign-off (OPEN: one hold end)
     - +57.4
     - 0
     - -0.53
     - none
     - 0
     - 13,988
     - 1,717.8 top cells only
   * - r06
     - 27614db
     - order_slice
     - sign-off (PASS)
     - +25.9
     - 0
     - +10.3
     - none
     - 0
     - 18,912
     - 2,765.3
   * - r06
     - 27614db
     - xbar
     - sign-off (PASS)
     - +46.2
     - 0
     - +8.1
     - none
     - 0
     - 27,352
     - 4,612.5
   * - r06
     - 27614db
     - quad_xbar
     - sign-off (PASS)
     - +66.4
     - 0
     - +0.84
     - none
     - 0
     - 13,275
     - 1,735.7 top cells only
   * - r07
     - 32dbd73, ECO
     - order_slice
     - second stepping (FAIL: electrical)
     - +31.3
     - 0
     - +2.5 (10 ps)
     - none
     - 0
     - 19,082
     - see r07
   * - r07
     - 32dbd73, ECO
     - xbar
     - second stepping
     - +46.2
     - 0
     - +2.8 (10 ps)
     - none
     - 0
     - 27,361
     - see r07
   * - r07
     - 32dbd73, ECO
     - quad_xbar
     - second stepping (open: slew)
     - +66.4
     - 0
     - +0.06 (10 ps)
     - none
     - 0
     - 13,289
     - see r07
   * - r08
     - aefba62
     - order_slice
     - sign-off (PASS)
     - +42.7
     - 0
     - +10.1
     - none
     - 0
     - 19,169
     - 2,791.8
   * - r08
     - aefba62
     - xbar
     - sign-off (PASS)
     - +46.2
     - 0
     - +8.1
     - none
     - 0
     - 27,352
     - 4,612.5
   * - r08
     - aefba62
     - quad_xbar
     - sign-off (PASS)
     - +61.1
     - 0
     - +0.001
     - none
     - 0
     - 13,117
     - 1,692.3 top cells only
   * - r08
     - aefba62
     - order_slice, second stepping
     - sign-off (PASS)
     - +7.8
     - 0
     - +5.2 (10 ps)
     - none
     - 0
     - 19,367
     - 2,812.7
   * - r08
     - aefba62
     - xbar, second stepping
     - sign-off (PASS)
     - +46.2
     - 0
     - +2.7 (10 ps)
     - none
     - 0
     - 27,361
     - 4,613.5
   * - r08
     - aefba62
     - quad_xbar, second stepping
     - sign-off (FAIL: frozen, electrical)
     - +39.7
     - 0
     - +0.05 (10 ps)
     - none
     - 0
     - 13,638
     - 1,723.7 top cells only
   * - r09
     - 0677a44
     - all six configurations
     - release sign-off (five PASS; quad_xbar_s2 FAIL: frozen, electrical)
     - as r08
     - 0
     - as r08
     - none
     - 0
     - as r08
     - as r08
   * - r10
     - c3680ab
     - quad_xbar
     - sign-off, top only, with ``--record`` (PASS)
     - +84.6
     - 0
     - +5.0
     - none
     - 0
     - 11,834
     - 1,564.4 top cells only
   * - r10
     - c3680ab
     - quad_xbar_s2
     - sign-off, top only, with ``--record`` (PASS)
     - +85.1
     - 0
     - +0.005 (10 ps)
     - none
     - 0
     - 11,837
     - 1,564.6 top cells only
   * - r11
     - a940293
     - all six configurations
     - release sign-off (six PASS); own checks of the second stepping FAIL (flat hold -1.3 ps)
     - as r08 (partitions), r10 (top)
     - 0
     - as r08, r10
     - none
     - 0
     - as r08, r10
     - as r08, r10
   * - r12
     - bf8f70f
     - all six configurations
     - release sign-off (six PASS), own checks of both steppings PASS
     - as r08 (partitions); top +84.6, +85.1
     - 0
     - as r08 (partitions); top +7.0, +2.0 (10 ps)
     - none
     - 0
     - as r08 (partitions); top 11,884, 11,903
     - top 1,568.0, 1,569.2
   * - r13
     - fdf8baa
     - all six configurations
     - recorded sign-off (six PASS); own checks of the second stepping FAIL (flat hold -4.1 ps)
     - as r08 (partitions); top +139.2, +139.2
     - 0
     - as r08 (partitions); top +7.2, +2.2 (10 ps)
     - none
     - 0
     - as r08 (partitions); top 11,944, 11,944
     - top 1,657.0, 1,657.0
   * - r14
     - f5f12e2
     - all six configurations
     - recorded sign-off (six PASS), own checks of both steppings PASS
     - as r08 (partitions); top +139.2, +139.2
     - 0
     - as r08 (partitions); top +13.0, +8.0 (10 ps)
     - none
     - 0
     - as r08 (partitions); top 12,156, 12,156
     - top 1,671.3, 1,671.3
   * - r15
     - eeecfad
     - all six configurations
     - release sign-off (six PASS), own checks of both steppings PASS; equal to r14 byte for byte
     - as r14
     - 0
     - as r14
     - none
     - 0
     - as r14
     - as r14
   * - r16
     - b5150bd
     - all six configurations
     - recorded sign-off (six PASS), own checks of both steppings PASS; the top laid out again from the mended APB registers, the second stepping's 80 ps on every net
     - as r08 (partitions, first stepping); slice +3.8 (second); top +156.6, +156.6
     - 0
     - as r08 (partitions, first stepping); slice +5.2 (second); top +13.0, +8.0 (10 ps)
     - none
     - 0
     - as r08 (partitions, first stepping); slice 19,373 (second); top 12,531, 12,532
     - slice 2,813.2 (second); top 1,685.0, 1,685.1
   * - r17
     - f679811
     - all six configurations
     - release sign-off (six PASS), own checks of both steppings PASS; equal byte for byte to r16's build brought to f679811
     - as r16; slice +1.6 (second)
     - 0
     - as r16; slice +5.1 (second)
     - none
     - 0
     - as r16; slice 19,367 (second)
     - as r16; slice 2,812.7 (second)

r02 is a testbench and mutant run and has no layout figures. Records:

- r01_synthesis.rst: first synthesis of every level and the choice of HEAD_DEPTH
- r02_bench_mutants.rst: the testbench and mutants on the first RTL
- r03_placement.rst: every level through detailed placement
- r04_signoff.rst: every level routed and signed off whole
- r05_signoff.rst: the second review's fixes, and sign-off of every level
- r06_signoff.rst: the first stepping closed at every level in one whole run
- r07_eco.rst: the second stepping by ECO on the first stepping's routed base
- r08_release.rst: both steppings in one whole run; the release run was refused
- r09_release.rst: the release run, which rebuilt r08's databases byte for byte
- r10_top.rst: the top rebuilt with rows beside its depth pins, both steppings signed off with ``--record``
- r11_release.rst: a release run with all six configurations signed off and the second stepping's flat hold at -1.3 ps
- r12_release.rst: the release run of v1.0
- r13_record.rst: views and hand-off on sign-off's extraction, the top rebuilt against them, all six configurations recorded
- r14_record.rst: the top's hold aimed at 18 ps, all six configurations recorded, own checks of both steppings passing
- r15_release.rst: the release run of v1.1, and two builds of its commit equal byte for byte
- r16_record.rst: the mended APB registers and the second stepping's 80 ps on every net, all six configurations recorded
- r17_release.rst: the release bars on the same layouts, and two builds of its commit equal byte for byte
