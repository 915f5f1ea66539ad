First synthesis and the choice of STAGES
========================================

Both levels were synthesized at full size with ``STAGES`` = 4 at the slow corner (709 ps, RVT, LVT and SLVT libraries), on the RTL of commit 597d2f8 with the working tree's first top-level fixes. The top was synthesized with the slice as a black box. The same slice RTL was then synthesized with ``STAGES`` 1 to 3 to see what the parameter buys.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Cell area (um2)
     - SLVT share
   * - srg_slice, STAGES 4 (first run)
     - 48,365
     - 7,055
     - 6,072
     - 9.3%
   * - srg_slice, STAGES 4 (after the slice's last edits)
     - 45,948
     - 6,543
     - 5,785
     - 7.4%
   * - srg_slice, STAGES 3
     - 43,649
     - 6,453
     - 5,518
     - 7.0%
   * - srg_slice, STAGES 2
     - 40,931
     - 6,367
     - 5,270
     - 7.6%
   * - srg_slice, STAGES 1
     - 37,835
     - 6,278
     - 4,963
     - 8.3%
   * - srg
     - 49,113
     - 12,461
     - 7,328
     - 7.0%

The plan's estimate of 70,000 cells per slice, and of about 120,000 cells saved by a single stage, does not hold. The cascade costs about 2,300 to 2,900 cells a stage, because each missing bit carries one rank for both its run's start and end, kept per bit pair inside 16-bit chunks. One stage saves 8,100 cells per slice, 32,000 over the design.

Every value of ``STAGES`` lies below 70,000, so 4 comes nearest and stays the default (review finding R12). No slice comes near the 110,000 cells at which sign-off would not fit the machine. The top is 40% over the plan's 35,000. The build unit alone is about 25,000 cells, of which 1,024 flops are the four row accumulators and about 1,100 the output queue. Both levels lie well under the locked ceilings (140,000 and 70,000, with 1.5 times allowed in the synthesized netlist).

The top's 12,630 flops need at least 13 chains of 1,000. The top now has 14 (commit 7f9706a).
