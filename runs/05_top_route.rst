Top global routing
==================

With the back end joined to the flow, the top reads the routed slice's views and runs through the clock tree to global routing. Global routing overflowed in every run, so detailed routing was never started. All runs used the main build folder or scratch copies of it, on RTL that was still changing, so the comparison between rows is loose.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS
     - WNS after the tree
     - Die over capacity
   * - first placements
     - trial route at placement
     - -1,282 ps
     -
     - 9%
   * - 1
     - reset synchronizer and pass-through regions take only their own cells and the gates beside them
     - -418 ps
     -
     - 7% (2,632 nets for 2,053 tracks)
   * - 2
     - pass-through wires over the slices left unbuffered with a x4 driver, since repair had sent them into the channels and back
     -
     -
     - 7% (2,265 nets for 2,063 tracks)
   * - 3
     - M2 reserve 0.15
     - -346 ps
     - -273 ps
     - 5%
   * - final, RTL of 26fa808
     - channel mouths cleared of rows, M2 reserve 0.10
     - -218 ps
     - -188 ps
     - about 4% (8,913 places)

.. code-block:: text

   Error: route.tcl, 76 route: global routing overflows in 8913 places, see groute_congestion.rpt
   setup_wns_slow_ns -0.1883   hold_wns_slow_ns 0.0133   hold_wns_fast_ns 0.0038   (after the tree)
   hold_buffer_area_pct 4.37   test_clock_spread_ps 15.4

The cause is track demand in the channels. About 1,160 nets leave the east region through the two channel mouths, and the south channel carries about 650 slice nets over slices 2 and 3, where M2, M4 and M6 give about 600 tracks. Three other ideas did not help: leaving the gates beside the slice pins ungrouped (13% over), balancing the slice's south pins around ``clk`` (no change), and moving the fabric register block east (the tree's WNS went to -141 ps, but the overflow rose to 4 to 5%).

What comes next: the request bus to the slices is still one bus per slice (66 nets each). Broadcasting it, with a valid per slice, takes about 160 nets out of the south channel, which is about the overflow. That is an RTL change in the window unit and the slice ports.

The remaining setup miss after the tree is in the reset port's gating of the east-side readies (-158 to -188 ps) and in slice 0's arrival and request inputs (-85 to -106 ps under the slice's 50% input budget).

The four test clocks reach the slice clock pins within 15.4 ps of each other in shift, with 143 delay buffers, against the rule of 125 ps.
