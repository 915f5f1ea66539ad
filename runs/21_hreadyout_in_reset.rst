ahb_hreadyout during the fabric reset, and the top laid out again
=================================================================

The register of ``ahb_hreadyout`` took ``hresetn`` as a synchronous set, so ``ahb_hreadyout`` stayed low up to the next ``hclk`` edge after ``hresetn`` fell, where AHB-Lite (Reset) requires it high during reset. This record gives the bench case, the mend and the layouts of the top that hold it. The slice's inputs are unchanged since 7b19dc2. This session ran on a new machine, whose build folder started empty: the slice was rebuilt, and its whole recorded sign-off run gave the same figures as in record 20.

The bench case
--------------

The bench has a fabric reset monitor (45e76f5): ``ahb_hreadyout`` must be high 0.1 ns after each fall of ``hresetn`` and at each ``hclk`` edge while ``hresetn`` stays low. A new case of the resets run drops ``hresetn`` 0.5 ns after an ``hclk`` edge at the three points where ``ahb_hreadyout`` is low: while a counter read waits in its data phase, and in the first and in the second cycle after a release. It fails if a fall did not meet ``ahb_hreadyout`` low, so that it cannot pass without reaching its state.

On the RTL of 388b314 the resets run (Poppy, 4 threads) fails on all three falls, 0.1 ns after each and at the next ``hclk`` edge, and in the older cases that reset the fabric in each cycle of a counter read:

.. code-block:: text

   ERROR [1514.350 ns, cycle 2133] ahb_hreadyout low 0.1 ns after hresetn fell
   ERROR [1516.250 ns, cycle 2136] ahb_hreadyout low at an hclk edge with hresetn low
   RESETS hresetn falls 0.5 ns after an hclk edge in a counter read's data phase: ahb_hreadyout was low before the fall
   ...
   BENCH FAIL: too many errors

The mend
--------

The register now takes ``hresetn`` as an asynchronous set, as the fabric reset synchronizer's flops take it, and the rest of its expression is unchanged (34a5a52). Synthesis maps it to DFFASRHQNx1, which has no scan twin, so it leaves the fabric registers' scan chain. All twelve bench runs pass on the mended RTL (Poppy), the resets run with the new case.

The release of the set stays synchronous to ``hclk``. Sign-off times it as the removal and recovery of the register's set pin within the AHB-Lite input budget (50% of the ``hclk`` period, minimum 0). In a scratch OpenSTA session on one such register, a path from the set pin through the register to an output was timed only once preset and clear arcs were enabled, which they are not by default, and sign-off's timing passed without a new exception, so the constraints got none: their comments, the crossing entry for these registers and the specification and integration notes now say that ``ahb_hreadyout`` is high while ``hresetn`` is low.

The top laid out on 8343128
---------------------------

The top was synthesized and laid out again with the mend. Synthesis gave 54,966 cells (55,173 before). The east region is sized from its synthesized cells, so it came to 113.670 um for 7,739.9 um2, and the die to 566.838 x 203.85 um, 115,550 um2. The die's centre, and with it the bump lattice, moved 0.189 um west against the slices; the bump feed points for sign-off were regenerated from the grid stage.

.. list-table:: The top's flow on the layout of 8343128: setup at SS / worst hold at FF over the three modes (ps)
   :header-rows: 1

   * - Stage
     - Figures
   * - clock tree
     - +8.5 / +10.0
   * - global route
     - -92.6 / +0.8
   * - detailed route
     - -82.0 / +1.9
   * - first ECO round
     - -2.6 / +2.9
   * - second ECO round
     - -5.2 / +8.7
   * - third ECO round
     - 0.0 / +9.2
   * - flow check, finish stage
     - +6.1 / +9.2

After routing the worst setup paths ran from ``grant_valid`` into the grant queue (-82.0 ps) and from ``pt_in_valid`` into stage 1's valid register (-80.6 ps), and the ECO rounds closed them. The project's own checks on this layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flow check, finish stage
     - passes (setup +6.1 ps at SS, hold +9.2 ps at FF)
   * - Flat timing, every mode and corner
     - passes: setup +5.3 ps at SS in mission mode, hold +9.1 ps at FF in every mode; the top's scan flops within 56 ps of k x 1.25 ns
   * - Reset simulation, RTL and netlists of both levels
     - passes
   * - Scan simulation, both levels
     - passes (flush and both capture cases; phases within 0.125 ns)
   * - Layout targets
     - pass: slice hold buffers 1.24% of cell area, SLVT 12.6%, utilization 64.1%; top hold buffers 2.90%, SLVT 13.9%

The slice's whole recorded run on its rebuilt layout passed, and its shift-power variant read 0.073% on VDD and 0.078% on VSS:

.. code-block:: text

   SIGNOFF PASS srg_slice-func: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.023538 hold_slack_ns=0.009597 power_mw=79.768 cell_area_um2=6686

The top's whole recorded run failed one check:

.. code-block:: text

   SIGNOFF FAIL srg-func (not signed off): 29 passed; failed: clocks
   setup_slack_ns=0.004652 hold_slack_ns=0.009068 power_mw=390.91 cell_area_um2=10810 die_area_um2=1.1555e+05
   pass removal/func/FF: 0.017486 ns, hresetn to u_fabric_reset_sync.second_stage$_DFF_PN0_/RESETN
   pass drop/VDD: 1.4863 % (at most 1.8), 10.4 mV at u_slice3 (392.04, 100.527)
   pass drop/VSS: 1.7579 % (at most 1.8), 12.3 mV at u_slice1 (170.856, 100.143)
   fail port_skew/func/SS/core_clk: 0.046771 ns (at most 0.03545), u_pass_stage2.g_lane[4].lane_data[59]$_DFF_P_/CLK at 0.4569, mean 0.4101; 129 of 1842 port registers over
   fail port_skew/func/TT/core_clk: 0.044117 ns; 128 of 1842 over
   fail port_skew/func/FF/core_clk: 0.044522 ns; 128 of 1842 over

The run took 110 minutes, its drc check 84 of them. Its bench, mutants (86.7%, 85%), coverage, equivalence, crossings, gate-level simulation, drc and lvs passed.

Stage 2's lanes 4 and 5 came about 30 ps after its lanes 0 to 3 (our own reading of the routed layout at SS without derates: 455 and 453 ps against 417 to 427 ps). The tree builder had left lane 4's clock gate further than 60 um from its driver, and the tree stage's far-load step joined it to the net of the nearest gate with a tree of its own, lane 5's, 21 um away. That net's driver, a leaf buffer at x = 281 um, then fed the gates of lanes 4, 5 and 7 from 67 um west to 44 um east of it: 39 fF, 45 ps of slew at the buffer and 71 ps at lane 4's gate, 18 ps of wire. A far load now joins a gate's net only where that net's driver also lies within clock_wire_limit of it.

The top laid out on e813ad3
---------------------------

With the far-load step changed (e813ad3), the top was laid out again in a second build folder; its synthesis, floorplan and placement gave the same files as on 8343128 (compared byte for byte), so the layouts part at the clock tree stage. The step now left lane 4's gate on the net of its own driver, a leaf buffer 66 um west of it, which the tree builder had balanced with that gate among its loads. The slice's cts stage ran again on the changed script and gave the same database, so its later stages found their inputs unchanged.

.. list-table:: The top's flow on the layout of e813ad3: setup at SS / worst hold at FF over the three modes (ps)
   :header-rows: 1

   * - Stage
     - Figures
   * - clock tree
     - +10.1 / +10.0
   * - global route
     - -53.6 / +0.8
   * - detailed route
     - -39.6 / +1.3
   * - first ECO round
     - -7.8 / +1.9
   * - second ECO round
     - +2.7 / +9.2
   * - third ECO round
     - -0.6 / +9.2
   * - flow check, finish stage
     - +4.8 / +9.2

After routing the worst setup paths ran from ``grant_valid`` into the grant queue (-39.6 ps), and the ECO rounds closed them. Our own reading of the clock arrivals at SS without derates put stage 2's lanes 0 to 7 between 421 and 442 ps at their latest registers (lane 6), where the layout of 8343128 had lanes 4 and 5 at 457 and 454 ps.

.. list-table:: The project's own checks on the layout of e813ad3
   :header-rows: 1

   * - Check
     - Result
   * - Flow check, finish stage
     - passes (setup +4.8 ps at SS, hold +9.2 ps at FF)
   * - Flat timing, every mode and corner
     - passes: setup +1.9 ps at SS in mission mode, hold +9.1 ps at FF in every mode; the top's scan flops within 38 ps of k x 1.25 ns
   * - Reset simulation, RTL and netlists of both levels
     - passes
   * - Scan simulation, both levels
     - passes (flush and both capture cases; phases within 0.125 ns)
   * - Layout targets
     - pass: slice as above; top hold buffers 3.09% of cell area, SLVT 17.2%
   * - Hand-off read-back
     - passes: all nine scenes within 1 ps of sign-off's run on this build

The slice's release run on its rebuilt layout passed, with every recorded figure held:

.. code-block:: text

   SIGNOFF PASS srg_slice-func: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       23 of 23 items passed

The top's whole recorded run on this layout:

.. code-block:: text

   SIGNOFF FAIL srg-func (not signed off): 28 passed; failed: clocks, electrical
   setup_slack_ns=0.002553 hold_slack_ns=0.009119 power_mw=391.4 cell_area_um2=10877 die_area_um2=1.1555e+05
   pass removal/func/FF: 0.017201 ns, hresetn to u_fabric_reset_sync.second_stage$_DFF_PN0_/RESETN
   pass drop/VDD: 1.4863 % (at most 1.8), 10.4 mV at u_slice3 (392.04, 100.527)
   pass drop/VSS: 1.7579 % (at most 1.8), 12.3 mV at u_slice1 (170.856, 100.143)
   fail port_skew/func/SS/core_clk: 0.036249 ns (at most 0.03545), u_pass_stage2.g_lane[6].lane_data[33]$_DFF_P_/CLK at 0.4419, mean 0.4057; 1 of 1842 port registers over
   pass port_skew/func/TT/core_clk: 0.031293 ns; pass port_skew/func/FF/core_clk: 0.029851 ns
   fail slew/func/SS, slew/shift/SS, slew/capture/SS: 1 pins over; worst u_pass_stage2.g_lane[1].lane_data[7]$_DFF_P_/D 0.3258 ns (at most 0.32)

The run took about 107 minutes, its drc check 92 of them, beside the slice's release run and CI. Its bench, mutants (86.7%, 85%), coverage (98.6% of lines, 98.4% of branches), equivalence, crossings, gate-level simulation, drc, lvs and goals passed. The top's shift-power variant read 0.295% on VDD and 0.378% on VSS.

The skew limit is missed by 0.8 ps at SS on one register, which our own reading puts 4.7 ps after the mean of its lane. Stage 2's lanes 4 to 7 still hang on leaf buffers along the north edge, where no rows lie, and lane 4's gate stands 66 um from its driver: the far-load step found no gate with a tree of its own whose driver lay within reach, so it left the gate where the builder had put it.

The slew miss is on the held M7 net from stage 1's ``lane_data[7]`` of lane 1 to its stage 2 register, driven by a CKINVDCx20. The ECO's held-net step counted it in each round ("2 held loads within 5% of the slew limit") but sizes only INV and BUF drivers and routes again only the nets that it has sized, so this net stayed as routed. The layout of 8343128 had the same net under the limit.

Both misses stand in signoff/pending with their figures. No later layout of the top was made in this session, so the top is not signed off on any layout that holds the mend, and no release run of the top was made. A mend of the held-net step, which would route again a held net over the limit whatever its driver, is not in the tree, since no layout of it was signed off.
