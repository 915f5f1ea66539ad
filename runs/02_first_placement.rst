First placements
================

The flow placed both levels at full size, on scan-stitched netlists, with 5% derates and the locked uncertainty at the slow corner and ideal clocks. The runs used scratch build folders on the working tree between commits 597d2f8 and 99f2e3d, while the RTL was still being edited. The slice repeated byte for byte on a second run.

Slice
-----

The slice is 102.384 x 180.09 um, sized from the synthesized area. It placed 48,785 cells at 58.8% of the free rows with setup met by 19 ps (TNS 0). Eight chains hold 817 to 818 flops. The trial route found 352 crowded places and called the slice routable.

The first-order slice width in the plan (132 um) came from an estimate of 9,100 um2 of synthesized logic. The real figure is 5,785 um2, so the slice is narrower and the die shrinks to about 569 um. The utilization target of 63% is met on the routed layout, where the tree and repair add their cells.

Top
---

The top placed at -0.28, -0.46, -1.05 and -1.28 ns on four successive RTL snapshots. The trial route overflowed every time (9% of the die over capacity at best). The reports showed three causes:

.. code-block:: text

   Startpoint: rst_n (input port)
   ...  50.77  446.23 v _052390_/Y (AO222x2_ASAP7_75t_SL)
   ... 1138.68   data arrival time
   -455.36   slack (VIOLATED)   u_window.g_bank[1].u_bank.entry_pins[1][0]/D

   -402.38  u_slice0 -> u_window.track[3][27]
   -380.28  u_window.g_bank[1].u_bank.entry_valid[1] -> ...entry_pins[7][0]
   -361.00  u_slice3 -> scan_out[28]

* The reset synchronizer's test bypass was a behavioural mux. Synthesis mapped it to an AO222 whose consensus term passes ``rst_n`` past the ``test_mode`` case analysis, so the port reached the whole synchronous reset tree. The bypass is now built from an inverter and an AO22 cell (commit 99f2e3d), like the clock muxes before it (commit 894ec0a).
* The scan outputs were held to 40% of the core period in mission mode, from slice 3 across the die. Nothing samples them in mission mode, so they are now timed in the shift and capture modes only (commit 4742932).
* The arrival results of slices 0 and 1 travel about 550 um to the window unit, which uses them in logic in the same cycle, and the window unit's in-flight table has long paths once placed. These call for RTL changes in the window unit: register every slice-facing input first, and restructure the table.

The congestion comes from the slice buses in the 12 um channels, which have about 750 horizontal tracks each. The north channel carried about 650 record and find nets at the east end, and the south channel about 550. A fourth 11.664 um channel between slice 3 and the east region took the overflow from 24% to 9% of the die. The record bus is being narrowed (header fields carried in the range fields, 10-bit lengths), which takes about 220 nets out of the north channel.

Early grid analysis
-------------------

.. list-table::
   :header-rows: 1

   * - Level
     - VDD drop
     - VSS drop
     - Share of the budget
   * - srg_slice
     - 2.0%
     - 2.0%
     - 0.6%
   * - srg
     - 2.74%
     - 3.57%
     - 1.8%

These figures come from the flow's own analysis at placement, at the slow corner, with estimated activity, SRAMs at their estimated 3 and 6 mW, and each slice fed into the top at one point with 118 mW. They are estimates and pessimistic against sign-off's typical corner, but they are over both shares, so the grids need more metal or more feed points (review finding R9). It runs at placement rather than at the first floorplan, because the cells have no positions before that.
