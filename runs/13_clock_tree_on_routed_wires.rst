The top's clock tree on its routed wires
========================================

Record 12 left the slices' clock balance at commit 499b886 (build C), taken back because the top's recorded sign-off run failed port-register skew (100.6 ps against 35.45 ps) and missed slack by a few ps. This round found where the tree builder's estimate misses the routed wires, and why the slices that met the top's mean at SS came early at FF. It changed the top's tree bounds and the slices' clock cells, and gave the top's input ports more hold at the fast corner. On the build of commit 913aa4a (build D4) flat timing across the hierarchy passes in every mode and corner for the first time, and both levels pass their recorded sign-off runs (SIGNOFF PASS at each; the top's setup +6.7 ps, hold +10.0 ps and port-register skew 25.4 ps).

Every build here ran the top from its placement, which is the same in all of them: that of build C, synthesized again in record 12 once the slice's views moved to OpenROAD's extraction (54,267 cells at synthesis, placed WNS +19.9 ps on ideal clocks). The slice is unchanged from record 11 (its layout and GDS are the same bytes). Figures are from the project's scratch timing sessions on each build's layout with OpenROAD's extraction (the ECO's and sign-off's), from the flow's own figures, and from the project's flat timing check on the build's final netlists and views.

Where the tree's estimate missed
--------------------------------

On build C, each load of every clock net was timed twice at SS in mission mode: on the tree stage's estimate and on the routed layout before the ECO (route stage, OpenROAD's extraction). The difference of (load arrival minus driver output arrival) between the two is the error of that net's wire, by the distance from driver to load:

.. list-table::
   :header-rows: 1

   * - Driver to load
     - Loads
     - Mean error
     - Largest error
   * - under 25 um
     - 14,264
     - 0.0 ps
     - 4.1 ps
   * - 25 to 50 um
     - 62
     - 0.5 ps
     - 4.9 ps
   * - 50 to 75 um
     - 23
     - 5.3 ps
     - 22.8 ps
   * - 75 to 100 um
     - 8
     - 9.9 ps
     - 22.8 ps
   * - 100 to 125 um
     - 10
     - 9.6 ps
     - 28.8 ps
   * - 125 to 150 um
     - 6
     - 28.0 ps
     - 58.5 ps
   * - 150 um and more
     - 2
     - 37.1 ps
     - 51.6 ps

Positive is later on the routed wires. They were later on average in every band, and the long ones by far: the worst net, a leaf buffer at (10, 67) driving the stage 2 tag gate at the north-west corner and the lane 0 gate at the south edge, ran 295 um (251 um of it on M7, down to the south edge and back up) for a Manhattan distance of 136 um, and gave its north-west load 242 ps of slew. That one net made the pass-through's north-west port registers 100 ps late, and the lane 0 registers at the south edge 108 ps late at FF in shift, for which hold repair had put about 290 ps of hold cells on the lane 0 inputs. Slice 3's trunk (173 um, 129 um of it on M4) was the second worst, at 51.6 ps. Extracted, the tree's wires of over 50 um carried 31.8 ohm per um against M5's 19.3, with their vias and stretches on M3 and M4.

Why the slices came early at FF
-------------------------------

On build C the slices met the top's mean within 1.5 ps at SS (but for slice 3), yet at FF flat timing put them 13 to 30 ps before it in mission mode and 18 to 41 ps in capture. Their clock muxes were AO22x1 in RVT, and the ECO had trimmed their delay cells towards RVT and LVT; both lose more delay from SS to FF than the SLVT tree and its wires. The slice with the most such cells (slice 2, four delay cells, one RVT) came earliest. With SLVT muxes and delay cells (build D4) the slices still come 9 to 22 ps before the top's registers at FF in mission mode and 13 to 25 ps in capture, since a delay cell's delay still falls more than a wire's; this is what the port hold margin below covers.

What changed
------------

* The top's tree builder takes ``-distance_between_buffers 60`` (``clock_wire_limit``). It still built branches of up to 150 um, but the worst wire error fell to 24 ps (build D1).
* The top's tree aims at 40 ps of slew, where the flow's bound is 60 ps (``CLOCK_SLEW_LIMIT`` in ``flow/backend.mk``). With 60 ps the drivers of the long branches to the north edge passed 68 to 77 ps of slew once routed.
* The upper half of the top tree's levels take the tree builder's non-default rule (``clock_ndr half``).
* The clock muxes take the tree's threshold voltage (SLVT) after the tree stage's electrical repair, and are held from later repairs once the test routes have their pads; the slices' delay cells are BUFx4f in SLVT, and every ECO round changes the threshold voltage of only the delay cell nearest each mux.
* The ECO keeps 18 ps of hold on the paths from the input ports at the fast corner (``port_hold_margin``), by the delay cells it already puts on what hold repair leaves, within the same 5 ps of setup margin.
* An ECO round also routes again the nets that the layout before it left with router violations. On build D3 one signal net to slice 3 kept a cut-spacing violation from the route stage through every round, since a round had routed only the nets that it touched; run again with this, the same build ended with none.
* The slices' clock balance of record 12 comes back with all of the above: the slices' muxes held beside the ``clk`` pin while the tree is built, delay cells behind them trimmed on the routed wires, the latency table against clock-pin slew, the views on OpenROAD's extraction, and the third ECO round.

Builds
------

Flat timing is the project's check on the build's final netlists and views (setup at SS in mission mode, hold at FF in shift and capture; failing endpoints in brackets). Port registers is the latest of the top's port registers after the mean of its registers at SS in mission mode, on the finished layout with OpenROAD's extraction (sign-off's limit 35.45 ps). The flow's setup is the last ECO round's own figure.

.. list-table::
   :header-rows: 1

   * - Build
     - Flat: setup func SS / hold shift FF / hold capture FF
     - Port registers
     - Flow's setup
   * - C (499b886, record 12)
     - -7.0 (71) / -9.7 (71) / -14.9 (83)
     - +100.5 (sign-off: 100.6)
     - -7.5
   * - D1: C with ``clock_wire_limit`` 60
     - +2.6 / -0.1 (1) / -12.0 (83)
     - +40.2
     - +1.8
   * - D2: D1 with SLVT muxes and delay cells
     - +0.6 / -1.9 (3) / -10.7 (28)
     - +42.3 (route stage)
     - -6.7
   * - D2 with the port hold margin
     - -0.0 (1) / +3.7 / -4.9 (4)
     - +42.3
     - -6.7
   * - D2 with the non-default rule
     - +2.2 / +1.4 / -4.6 (8)
     - +45.6
     - -2.7
   * - D3: D2 with the port hold margin and 40 ps of slew
     - +8.9 / +3.6 / -2.9 (7)
     - +26.3
     - +2.7, with one router violation
   * - D4: D3 with the non-default rule
     - +8.5 / +9.4 / +2.8
     - +25.5
     - +6.0

At SS in mission mode the slices lie 4.3, 0.4, -1.2 and -1.4 ps from the top's mean on build D4 (finished layout, OpenROAD's extraction). Flat timing also passes the shift phases: every slice's scan flops within 13 ps of its k x 1.25 ns at both corners, and the top's own within 32 ps of slice 0's mean.

Tried and not kept:

* The clock wires' estimate with the extracted resistance and capacitance per um (``set_wire_rc -clock``): the tree builder built the same tree, to the ps.
* ``clock_wire_limit`` 40: port registers 61.9 ps after the mean at the route stage.
* The non-default rule on build C alone: port registers 72.4 ps after the mean at the route stage.
* The core's clock mux held half way up the channel between slices 1 and 2, so that its trunks to the north and south edges are alike: the east registers came so late that setup missed by 223 ps on global routes (the window's request bus into slice 0), and the run stopped there.
* A first tree build with nothing held, to find where the tree builder puts the core's mux: on this placement it leaves it beside the ``clk`` pin.
* Each slice's clock pin on a way of its own from its mux (a buffer at the mux and one at the pin) instead of the tree: the unrepeated trunks, up to 220 um, left the slices -42 to +27 ps from the mean at the route stage.
* The ECO making the tree buffers on the way to late port registers the strongest cell: their long nets, routed again, ran otherwise, and the port registers went from 45.6 to 71.7 ps after the mean.
* The tree builder seeing M4 to M7 1.6 times as resistive: port registers within 27.4 ps at the route stage, but the mean latency 100 ps longer, which the port paths pay in derates.

Recorded runs on the build of 913aa4a
-------------------------------------

The slice's at commit 913aa4a and the top's at e0d5d16, which adds only the layout picture, each level whole, in all three modes, and each level's shift-power variant (its ir check alone).

.. code-block:: text

   SIGNOFF PASS srg_slice-func: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS srg-func: 30 passed; not applicable: frozen, antenna, faults, record
   PASS  clocks       27 of 27 items passed
         pass port_skew/func/SS/core_clk: 0.025401 ns (at most 0.03545), u_pass_stage2.g_lane[6].lane_data[61]$_DFF_P_/CLK at 0.4156, mean 0.3902; 0 of 1842 port registers over
   PASS  slack        60 of 60 items passed
         pass setup/func/SS: 0.006664 ns (at least 0), grant_bytes[11] to u_build.u_admit.u_grants.head[2]$_DFFE_PP_/D
         pass hold/capture/FF: 0.009969 ns (at least 0), u_build.u_fit.remaining[31]$_DFFE_PP_/QN to u_build.u_fit.remaining[30]$_DFFE_PP_/SI
   PASS  ir           2 of 2 items passed
         pass drop/VDD: 1.3251 % (at most 1.8), 9.28 mV at u_slice2 (289.872, 100.527)
         pass drop/VSS: 1.7357 % (at most 1.8), 12.1 mV at u_slice0 (62.64, 100.143)
   SIGNOFF PARTIAL srg-shift (not signed off): 1 passed (ir: 0.28486 % VDD, 0.34414 % VSS)

The slice's figures are those of record 11 (setup +33.3 ps, hold +5.1 ps, 79.47 mW); its shift variant, run again at this commit too, reads 0.068% (VDD) and 0.078% (VSS). The top reads setup +6.7 ps at SS and hold +10.0 ps at FF in every mode, 390.2 mW over the loss burst, a worst static drop of 1.74% of the supply (VSS, at slice 0's centre), clock-pin slew of 24.5 ps at TT, and port-register skew of 25.4 ps at SS in mission mode (0 of 1,842 port registers over 35.45 ps). In the shift variant the drop is 0.28% (VDD) and 0.34% (VSS) against 1.17% and 1.08% on the build of 55e1014, at 81.6 mW against 80.9 mW: the worst point then was a buffer of the ``clk`` net's root tree, which this build's tree rebuilt; we did not look further into the difference.

Before these, a scratch run of sign-off's slack, electrical and clocks checks on the same layout (a copy of the build made from the flow of this commit's tree, byte for byte the same final DEF) passed all three: setup +6.7 ps, hold +10.0 ps. The first whole run of the top stopped when the disk holding the build folders filled. The second failed LVS: the build folder had been copied from an earlier build, and ``make LEVEL=srg views``, which the rebuild had followed, does not make the GDS, so the run judged that earlier build's GDS against this layout. ``make LEVEL=srg gds`` made it, and the run started again. The project's own checks on this build: flat timing passes in all six mode and corner pairs, the scan shift simulation and the four-state reset simulation pass at both levels, and the layout targets pass (top SLVT 19.9% of cells, hold buffers 2.16% of cell area).

Noticed and left alone
----------------------

* The top's SLVT share rose from 12.8% (build of 55e1014) to 19.9% of its cells (limit 32%); we did not trace which repairs took them.
* Flat hold in capture at the fast corner passes by 2.8 ps, on the grant inputs, whose setup in mission mode leaves the ECO's hold pads no room there.
* The port hold margin is one figure for every input port and mode. On build D4 the mean over all registers lies 8.8 ps (mission mode), 8.7 ps (shift) and 12.3 ps (capture) before the top's own mean at FF; the margin of 18 ps was set from the group means of build D2, where the setting's comment gives 10 to 15 ps.
* The core's clock mux stays beside the ``clk`` pin on this placement; the tree builder moved it to the north edge on the placement of 55e1014. Neither place was chosen by the flow.
