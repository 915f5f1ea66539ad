Shift on four phases, on the final netlists
===========================================

The requirements accept the scan design only when the shift simulation shows each slice shifting on its own phase. This record gives that simulation on the final netlists of the release build (commit 4bad375, the clean run of run record 14), with the flat timing of the same netlists for the times at which the edges reach the flops.

The simulation
--------------

``make scan-sim`` loads, captures and unloads every chain of both levels through the final netlists (``build/<level>/final.v``, with the clock trees, hold buffers and ECO cells), in three parts: a flush, and capture with ``scan_en`` falling at 0 and at 2.0 ns after the phase-0 edge. The tester drives ``test_clk0`` to ``test_clk3`` with slice k's edge k x 1.25 ns after the phase-0 edge, and capture on ``test_clk0`` alone. The simulation watches the clock pin of every scan flop and gives, for each slice and for the top's own chains, the earliest and latest shift edge at its flops after the phase-0 edge of the tester cycle. The cells run without timing, so these are the tester's edges as each flop receives them through its clock muxes; the delay from the pins to the flops is in the flat timing below.

.. code-block:: text

   =========  ===============  ======  ======  =============  ===========  =============  =====  ===============  =====
   Netlist    Logic            Chains  Flops   Earliest (ns)  Latest (ns)  Expected (ns)  Phase  Load and unload  Parts
   =========  ===============  ======  ======  =============  ===========  =============  =====  ===============  =====
   srg_slice  srg_slice alone  8       6,431   0.000          0.000        0.000          pass   pass             3
   srg        slice 0          8       6,439   0.000          0.000        0.000          pass   pass             3
   srg        slice 1          8       6,439   1.250          1.250        1.250          pass   pass             3
   srg        slice 2          8       6,439   2.500          2.500        2.500          pass   pass             3
   srg        slice 3          8       6,439   3.750          3.750        3.750          pass   pass             3
   srg        top              16      13,614  0.000          0.000        0.000          pass   pass             3
   =========  ===============  ======  ======  =============  ===========  =============  =====  ===============  =====
   scan-sim slice: PASS
   scan-sim top: PASS
   scan-sim phases: PASS (within 0.125 ns of k x 1.250 ns)

A slice's row at the top counts 8 more flops than the slice alone: the top's scan-stage register in front of each chain, on the slice's own test clock. Every chain of both levels loads and unloads without a mismatch in all three parts.

The check was seen to fail once, on the build of 913aa4a: with ``test_clk1`` and ``test_clk2`` swapped at the top's ports, slices 1 and 2 fail their phase (2.500 and 1.250 ns against 1.250 and 2.500 ns), slice 2 also fails its load by 764 bits, and the other rows pass (``make check-fail-scan-sim``).

The phases at the flops
-----------------------

Flat timing of the same netlists with their extracted parasitics puts each scan flop's clock arrival, the mean of early and late, against the mean over slice 0's scan flops:

.. list-table:: Phase at the flops, ps after slice 0's mean (limit 125 ps either side of k x 1,250 ps)
   :header-rows: 1

   * - Logic
     - Flops
     - Expected
     - SS
     - FF
   * - slice 0
     - 6,431
     - 0
     - -6.8 to +14.0
     - -7.6 to +14.5
   * - slice 1
     - 6,431
     - 1,250
     - 1,252.7 to 1,273.5
     - 1,245.7 to 1,267.8
   * - slice 2
     - 6,431
     - 2,500
     - 2,487.2 to 2,507.9
     - 2,480.6 to 2,502.7
   * - slice 3
     - 6,431
     - 3,750
     - 3,740.7 to 3,761.2
     - 3,740.9 to 3,762.7
   * - top
     - 13,614
     - 0
     - -22.5 to +44.6
     - -36.3 to +54.7

Every slice's flops lie within 24 ps of their phase, and the top's within 55 ps of slice 0's mean, at both corners. The same flat timing run misses hold at FF in shift by 0.6 ps on four paths from the grant inputs (run record 14); the phases are not affected.

Not checked: the simulation carries no cell or wire delay, so it does not show the edges' arrival times itself; a timed simulation with SDF from the extracted parasitics was not run.
