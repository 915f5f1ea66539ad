The die goal, the bump lattice and port-register skew on one new top layout
===========================================================================

The top's whole sign-off run of record 19 failed three checks on the layout of 0458756: the die was 103 um2 over its goal, the VSS drop 0.0037 points over its limit, and pass-through stage 2's tag registers 6.8 ps over the port-register skew limit. This record gives the cause of each, the changes, and the new layout of the top of c8ced6b with its sign-off runs. No whole SIGNOFF PASS of the top on that layout is recorded: see the end of this record. The slice's inputs are unchanged since 7b19dc2; the clock tree script changed for both levels, but the slice sets neither of the new settings, and its cts stage and every later stage gave the same files as before (checked in a second build folder, where each stage after cts found its inputs unchanged).

Die area
--------

The east region is sized from its synthesized cells, and grew to 114.048 um for the 7,768 um2 that the fabric reset's budget left. The west region held some 120 um2 of cells in 1,800 um2 of rows on the layout of 0458756 (6.8%), and the channels between the slices 37 um2 in 5,135 um2. We took 0.864 um off the west region, two steps of the 0.432 um grid that keeps the slices on the top's M5 tracks: the die is now 567.216 x 203.85 um, 115,627 um2 against the goal of 115,700 um2. Record 19's layout with the east region held to the goal had been tried and not kept.

Bump lattice
------------

Sign-off's drop on the layout of 0458756 reads one worst point per slice, at each slice's middle:

.. list-table:: Drop at the slices' middles, layout of 0458756 (mV), and the distance from each middle to the nearest bump column of the rail (um)
   :header-rows: 1

   * - Slice
     - VDD
     - to a VDD column
     - VSS
     - to a VSS column
   * - 0
     - 9.74
     - 10.4
     - 7.65
     - 14.6
   * - 1
     - 3.56
     - 0.2
     - 12.63
     - 24.8
   * - 2
     - 9.86
     - 10.8
     - 6.35
     - 14.2
   * - 3
     - 7.86
     - 21.4
     - 8.64
     - 3.6

The slices repeat every 110.592 um and each rail's columns every 50 um, so the four middles lie at four different places in the lattice. Centred on the die, the lattice put slice 1's middle on a VDD column and midway between two VSS columns, and its VSS drop was the one over the limit. For slices 0 to 2 the drop grows by about 0.55 mV for each um from the nearest column of the rail; slice 3, beside the east region, does not follow that line. The lattice now stands 2.8 um west of the centre (be8fe61). With the 0.432 um by which the die's change moved the centre against the slices, the middles move 2.4 um against the lattice: slice 1's middle lies 22.5 um from a VSS column, and slice 2's 13.1 um from a VDD column. The line above gave about 11.3 mV for both. The bump feed points for sign-off were regenerated from the grid stage.

Port-register skew
------------------

Sign-off's port-register skew compares the clock arrival at every register on a port path with their mean. On the layout of 0458756 the tag registers of pass-through stage 2 came 42.2 ps after the mean at SS and 47.4 ps at FF, where 80 registers were over. Two causes added up:

* The tree builder balances a branch behind a clock gate with what it sees there. A gate that drives its registers directly was left without a tree, and the tree stage then put a buffer behind it, 12 to 16 ps that the balance had not counted. Both tag gates drive eight registers and got such a buffer.
* Where rows lie too far apart (CTS-0945), the builder left long nets. One buffer in the west region fed both tag gates, 70 and 120 um away, and another fed stage 1's lane 0 and lane 1 gates, up to 112 um away: lane 1's gate got its clock 32 ps after that buffer's output at FF, over the wire alone.

We first gave each gate that drives at most 16 registers its buffer before the tree is built, so that the builder counts it, and bounded the sink clusters to 60 um. On that layout (be8fe61 with both settings) one buffer at the west region's middle still fed both tag gates and the leaves of both valid registers, 100 um north and south of it. Routed, stage 2's tag registers came 97 ps after the mean at SS and stage 1's 53 ps, with stage 2's valid register at 75 ps (our own reading of the routed layout without derates). Stage 1's tag inputs also took five hold delay cells for the test modes, and the route stage read setup -75.8 ps at SS on them. The bound on the clusters did not reach these nets, since the buffer lies above the leaves, and it was dropped again.

The tree stage now takes each clock gate or leaf buffer that the builder left further than clock_wire_limit (60 um) from its driver, and joins it to the clock net of the nearest clock gate within that limit, whose branch the builder balanced for a gate and one level of buffers (70c0058). On the layout of 70c0058 the builder left the tag gates near their drivers, and the step moved stage 2's lane 0 gate 8.1 um; two leaf buffers at the east region's south-west corner, 112 um from their driver, had no gate within reach and stayed. Routed, the latest port register lies 28.5 ps after the mean at SS and none lies more than 25 ps from it at FF, on the same reading.

New layout of the top
---------------------

.. list-table:: The top's flow on three layouts: setup at SS / worst hold at FF over the three modes (ps)
   :header-rows: 1

   * - Stage
     - be8fe61 with the cluster bound
     - 70c0058
     - c8ced6b
   * - global route
     -
     - -61.9 / +10.1 (mission mode; the test modes' figures were not kept)
     - -57.4 / +1.1
   * - detailed route
     - -75.8 / -0.0
     - -51.7 / +3.4
     - -59.6 / +5.7
   * - first ECO round
     - -0.9 / +6.7
     - -4.6 / +6.7
     - +0.3 / +8.6
   * - third ECO round
     - -1.5 / +9.8
     - +1.1 / +9.2
     - +0.3 / +9.4

On the layout of 70c0058 the worst setup paths after routing ran from the build unit's run table to its entry cutter (-51.7 ps) and from the grant inputs into the grant queue (-41.7 ps), and the ECO's repair closed them. The flow check at the finish stage passes (setup +8.7 ps at SS, hold +9.2 ps at FF), and flat timing passes in every mode and corner: setup +8.5 ps at SS in mission mode, hold +9.3 ps at FF in every mode, and shift phases within 44 ps of k x 1.25 ns.

Sign-off of the layout of 70c0058
---------------------------------

The slice, whose layout is unchanged, passed its whole recorded run again with the figures of record 19 (SIGNOFF PASS, 28 passed; setup +23.5 ps, hold +9.6 ps, 79.8 mW). The top's whole recorded run:

.. code-block:: text

   SIGNOFF FAIL srg-func (not signed off): 27 passed; failed: goals; open: ir, clocks
   setup_slack_ns=0.00613 hold_slack_ns=0.009344 power_mw=390.42 synth_cells=55173 cell_area_um2=10783
   pass die_area_um2: 1.1563e+05 (at most 1.157e+05)
   pass drop/VDD: 1.4796 % (at most 1.8), 10.4 mV at u_slice3
   fail drop/VSS: 3.2521 % (at most 1.8), 22.8 mV at input47549 (342.279, 0)
   fail port_skew/func/SS/core_clk: 0.039437 ns (at most 0.03545), u_pass_stage2.g_lane[0].lane_data[5]; 64 of 1842 over

The die goal is met, and the goals check failed only because the pending row for it no longer had anything under it. At the slices the lattice did what was planned: slice 1's VSS drop fell from 12.63 to 12.35 mV (1.76%), and slice 3's VDD drop rose from 7.86 to 10.36 mV, the worst VDD point. Two new faults came with the layout:

* The VSS rail along the south edge, the outer rail of the bottom row, had no via stack to the M5 straps from 286 um to the channel mouth at 342.6 um, nor from 173 to 232 um. The pass-through pins, 0.6 um apart on M5 at that edge, stand beside the straps, and the grid leaves out a stack that would break the spacing to a pin; the rail was fed at 281 um, and the input buffers near the mouth read 22.8 mV. The die's change had moved the pins against the straps, which stay on the die's origin. The north edge's outer rail, VDD, read at most 3 mV. The floorplan now cuts the outer rows west of the channel mouths along both edges, so no cell sits on those rails.
* The tree stage had joined stage 2's lane 0 gate, one of its far loads, to the net of stage 2's tag gate, the nearest gate. That net feeds a gate of a small branch, which the tree balanced for a gate and one buffer, so lane 0's registers came 39.4 ps after the mean at SS (34.3 ps at TT, 31.9 ps at FF). A far load now joins only a gate with a tree of its own, within twice the limit.

Final build
-----------

The top was laid out again on c8ced6b with the outer rows cut and far loads joined only to gates with a tree of their own. The tree stage moved five far loads: stage 1's lane 3 and lane 7 gates (43 um), stage 2's lane 7 gate (62 um), and stage 2's lane 0 and tag gates, 75 and 82 um to the net of stage 2's lane 1 gate. After routing the worst setup paths ran from ``grant_valid`` into the grant queue (-59.6 ps at SS), and the first ECO round closed them. The flow check at the finish stage passes (setup +8.5 ps at SS, hold +9.4 ps at FF in every mode).

The top's whole recorded sign-off run on this layout read:

.. code-block:: text

   SIGNOFF FAIL srg-func (not signed off): 29 passed; failed: clocks
   setup_slack_ns=0.008491 hold_slack_ns=0.009152 power_mw=390.6 cell_area_um2=10824 die_area_um2=1.1563e+05
   pass drop/VDD: 1.4796 % (at most 1.8), 10.4 mV at u_slice3
   pass drop/VSS: 1.764 % (at most 1.8), 12.3 mV at u_slice1
   pass port_skew/func/SS/core_clk: 0.03298 ns (at most 0.03545), u_pass_stage2.g_lane[0].lane_data[61]; 0 of 1842 over
   fail pending/port_skew/func/*/core_clk: nothing fails under the pending row: remove the row

The pending row had been kept for stage 2's lane 0, which our own reading put 28.7 ps after the mean, where sign-off had read 39.4 ps on the layout before for 28.5 ps; sign-off read 33.0 ps this time (30.9 ps at TT, 30.8 ps at FF). With the row taken out (the pending list is now empty, 388b314), the whole run was made again on the same layout. At 39 minutes every check up to the macros' had passed, and drc, ir, clocks, mutants, routing and goals were still running when the machine on which it ran was replaced; its result was never read and is not recorded.

The project's own checks on the layout of c8ced6b:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flow check, finish stage
     - passes (setup +8.5 ps at SS, hold +9.4 ps at FF)
   * - Flat timing, every mode and corner
     - passes: setup +7.7 ps at SS in mission mode, hold +9.2 ps at FF in every mode; the top's scan flops within 41 ps of k x 1.25 ns
   * - Reset simulation, RTL and netlists of both levels
     - passes
   * - Scan simulation, both levels
     - passes (flush and both capture cases; phases within 0.125 ns)
   * - Layout targets
     - pass: slice hold buffers 1.24% of cell area, SLVT 12.6%, utilization 64.1%; top hold buffers 3.58%, SLVT 11.0%
   * - Hand-off read-back
     - not run on this layout

The slice's whole recorded run on its unchanged layout passed (SIGNOFF PASS, 28 passed), and its shift-power variant read a static drop of 0.078%. The top's shift-power variant read 0.351% on VSS and 0.324% on VDD. No release run was made on this layout. The next layout of the top holds the mend of ``ahb_hreadyout`` (record 21).
