Slice back end, first pass
==========================

The back-end stages (clock tree, routing, ECO, fill, GDS, views) ran on the placed slice of the first placements, in a scratch build on the working tree of commit cda8307, with 8 threads. The whole back end took about 2 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow / fast (ps)
     - Hold WNS slow / fast (ps)
     - Notes
   * - Clock tree
     - +8.4 / +132
     - +16.2 / +10.1
     - 1,080 hold buffers (1.34% of cell area), latency 205 to 208 ps, register clock slew 48 ps at slow
   * - Detailed route, extracted
     - +20.7 / +149
     - +16.7 / +9.7
     - 0 router violations, 437 mm of wire
   * - ECO
     - unchanged
     - unchanged
     - nothing to repair
   * - Finish
     -
     -
     - hold buffers 1.95% of cell area (limit 7%)

A partial sign-off run (routing, drc, lvs, slack, clocks, electrical, antenna, placement, grid, macros, parasitics) on that layout passed all but one check. Setup slack was 21.9 ps, hold 9.7 ps, clock skew 14.7 ps, port skew 9.4 ps and clock slew 32.4 ps at typical (limit 60). DRC was judged on 42 of 209 windows, as sign-off samples them. The one failure was ``electrical: port_buffers``: 61 ports had no buffer, so placement now has to add port buffers.

The ECO stage had nothing to do. It was tried on a scratch copy with the hold target raised to 15 ps: it added 1,281 hold buffers and rerouted 196 nets to 0 violations in 17 s, with no open nets.

On the top, the clock tree stage ran (hold met, 2,961 hold buffers, 2.5% of cell area). Placement had buffered the test clock routes as data, which made the test clocks reach the slices 270 to 580 ps after the functional clock. The stage now rebuffers them as clock nets and pads each mux input, which puts the slice clock pins in shift within 65 ps of each other at slow and 43 ps at fast, inside the 125 ps rule. Global routing of the top stopped on congestion (see the first placements).
