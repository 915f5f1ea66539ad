Runs
====

One row for each run that decided something. Slack is at the slow corner (setup) and at the fast corner (hold), in ps. Overflow is the share of global-route edges over capacity. Area is standard-cell area in um2: synthesized, placed and routed where the run reached them.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Source
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - :doc:`01_first_synthesis`
     - srg_slice
     - 597d2f8
     - synthesis
     - met (estimate)
     -
     -
     -
     -
     - 6,072
   * - :doc:`01_first_synthesis`
     - srg
     - 597d2f8
     - synthesis
     - met (estimate)
     -
     -
     -
     -
     - 7,328
   * - :doc:`02_first_placement`
     - srg_slice
     - working tree, 597d2f8 to 99f2e3d
     - placement
     - +19
     - 0
     -
     - routable (trial)
     -
     - 6,490
   * - :doc:`02_first_placement`
     - srg
     - working tree, 597d2f8 to 99f2e3d
     - placement
     - -1,282
     - -180,206
     -
     - 9% of the die
     -
     - 9,249
   * - :doc:`03_slice_back_end`
     - srg_slice
     - working tree of cda8307
     - finish, GDS, views
     - +20.7
     - 0
     - +9.7
     - 0
     - 0
     - 6,490 placed
   * - :doc:`04_top_timing`
     - srg
     - window rounds on 4742932 and later
     - placement
     - -276 to -557
     - -13.0 ns to -96.9 ns
     -
     -
     -
     -
   * - :doc:`05_top_route`
     - srg
     - 26fa808, main build
     - global route (overflow)
     - -218 placed, -188 after the tree
     - -4.7 ns after the tree
     - +3.8
     - 8,913 places, about 4%
     -
     - 10,264 placed
   * - :doc:`05_top_route`
     - srg_slice
     - 26fa808, main build
     - finish, GDS, views
     - +28.6
     - 0
     - +9.6
     - 0
     - 0
     - 5,718 / 6,426 / 6,638
   * - :doc:`06_slice_signoff`
     - srg_slice
     - 03eb19e, main build
     - whole sign-off run
     - +24.7
     - 0
     - +9.5
     - 0
     - 0
     - 6,673 routed
   * - :doc:`07_top_route`
     - srg
     - working tree on 80cb03f to 0f2e567, main build
     - finish, GDS, views (run 11)
     - -155 placed, -83.5 after the ECO
     - -11.0 ns after the ECO
     - +3.2
     - 0
     - 0
     - 10,040 placed
   * - :doc:`07_top_route`
     - srg
     - tree of abce8a9, main build
     - finish, GDS, views
     - +20.4 placed, -5.1 after the ECO
     -
     - +4.6
     - 0
     - 0
     -
   * - :doc:`08_signoff_both_levels`
     - srg_slice
     - tree of 7d06956, main build
     - whole sign-off run, recorded (SIGNOFF PASS)
     - +33.3
     - 0
     - +5.1
     - 0
     - 0
     - 6,583 routed
   * - :doc:`08_signoff_both_levels`
     - srg
     - tree of 7d06956, main build
     - whole sign-off run, recorded (FAIL)
     - -12.5
     - -84 ps over 12 endpoints
     - -64.2 (test modes), +3.6 (func)
     - 0
     - 0
     - 10,687 routed
   * - :doc:`09_test_modes_and_grid`
     - srg
     - trial builds A to F, trees between 639035a and 0204c53, main build
     - sign-off's slack, electrical, clocks and ir checks alone
     - -19.2 to -67.9
     -
     - -3.7 to -17.3 (test modes)
     - 0
     - 0
     -
   * - :doc:`09_test_modes_and_grid`
     - srg_slice
     - tree of 0204c53, main build (layout as in record 08)
     - whole sign-off run, recorded (SIGNOFF PASS)
     - +33.3
     - 0
     - +5.1
     - 0
     - 0
     - 6,583 routed
   * - :doc:`09_test_modes_and_grid`
     - srg
     - tree of c273687, main build
     - whole sign-off run, recorded (SIGNOFF OPEN)
     - -31.1
     - -244 ps over 24 endpoints
     - -9.2 (test modes), +9.1 (func)
     - 0
     - 0
     - 10,628 routed
   * - :doc:`10_synthesis_clocks_and_eco_rounds`
     - srg
     - trial builds 1 to 5, trees between 19ee31a and 6daddab, main build
     - sign-off's slack and electrical checks alone
     - -18.2 to +3.7
     -
     - -17.7 to -0.7 (test modes)
     - 0
     - 0
     -
   * - :doc:`10_synthesis_clocks_and_eco_rounds`
     - srg
     - tree of 6daddab, main build
     - placement
     - -28.6
     - -0.20 ns
     -
     -
     -
     - 9,930 placed
   * - :doc:`10_synthesis_clocks_and_eco_rounds`
     - srg
     - tree of 490df5d (layout of 6daddab), main build
     - whole sign-off run, recorded (SIGNOFF FAIL on levels; slack open)
     - +3.7
     - 0
     - -0.66 (test modes), +9.8 (func)
     - 0
     - 0
     - 10,538 routed
   * - :doc:`10_synthesis_clocks_and_eco_rounds`
     - srg_slice
     - tree of 9eef1d7, main build (layout as in record 08, GDS merged again)
     - whole sign-off run, recorded (SIGNOFF PASS)
     - +33.3
     - 0
     - +5.1
     - 0
     - 0
     - 6,583 routed
   * - :doc:`11_test_mode_hold_power_and_slice_clocks`
     - srg_slice
     - layout as in record 08, GDS merged without time stamps, run at 7ca9b09
     - whole sign-off run, recorded (SIGNOFF PASS)
     - +33.3
     - 0
     - +5.1
     - 0
     - 0
     - 6,583 routed
   * - :doc:`11_test_mode_hold_power_and_slice_clocks`
     - srg
     - build of 55e1014, run at 295dacf
     - whole sign-off run, recorded (SIGNOFF PASS)
     - +2.8
     - 0
     - +1.9 (capture), +2.1 (shift), +9.8 (func)
     - 0
     - 0
     - 10,537 routed
   * - :doc:`11_test_mode_hold_power_and_slice_clocks`
     - srg
     - attempt 1 (ECO mux move), not committed
     - flow's last stage
     - -8.9 (flow)
     - -0.41 ns
     - +2.9
     - 0
     - 0
     -
   * - :doc:`11_test_mode_hold_power_and_slice_clocks`
     - srg
     - attempt 2 (long clock nets on M6 and M7), not committed
     - flow's last stage
     - -11.3 (flow)
     - -0.70 ns
     - +7.9
     - 0
     - 0
     -
   * - :doc:`11_test_mode_hold_power_and_slice_clocks`
     - srg
     - attempt 3 (mux move at the tree stage), not committed
     - detailed route, stopped in the ECO
     - -60.3 (flow)
     - -1.92 ns
     - -1.6 (shift)
     - 0
     - 0
     -
   * - :doc:`11_test_mode_hold_power_and_slice_clocks`
     - srg
     - attempt 4 (clock muxes held during the tree), not committed
     - flow's last stage
     - -5.4 (flow)
     - -0.07 ns
     - +3.5
     - 0
     - 0
     -
   * - :doc:`11_test_mode_hold_power_and_slice_clocks`
     - srg
     - attempt 5 (as 4, delay at the slices' pins), not committed
     - flow's last stage
     - -8.1 (flow)
     - -0.05 ns
     - +5.2
     - 0
     - 0
     -
   * - :doc:`11_test_mode_hold_power_and_slice_clocks`
     - srg
     - attempt 6 (as 4, delay behind the slices' muxes), not committed
     - flow's last stage
     - +1.0 (flow)
     - 0
     - +3.7
     - 0
     - 0
     -
   * - :doc:`12_slice_clock_balance`
     - srg
     - build A (every clock mux held during the tree), not committed
     - sign-off slack check
     - -15.7 (sign-off)
     -
     - met (sign-off)
     - 0
     - 0
     -
   * - :doc:`12_slice_clock_balance`
     - srg
     - build B (as 499b886 without the third ECO round), not committed
     - sign-off slack check
     - -1.2 (sign-off)
     -
     - -4.1 (sign-off, shift)
     - 0
     - 0
     -
   * - :doc:`12_slice_clock_balance`
     - srg
     - 499b886, taken back at 5e76b87 (port skew 100.6 ps at sign-off)
     - GDS, views and sign-off
     - -1.3 (sign-off), -7.5 (flow)
     - -0.21 ns (flow)
     - -4.1 (sign-off, shift)
     - 0
     - 0
     - 10,899 (routed)
   * - :doc:`13_clock_tree_on_routed_wires`
     - srg
     - builds D1 to D3 and the trials of record 13, none committed
     - flow's last stage and flat timing
     - +0.6 to +8.9 (flat), -6.7 to +2.7 (flow)
     -
     - -12.0 to +3.7 (flat, test modes)
     - 0
     - 0 to 1
     -
   * - :doc:`13_clock_tree_on_routed_wires`
     - srg
     - 913aa4a (build D4) with an earlier build's GDS left in the build folder
     - whole sign-off run, stopped after LVS failed (the GDS was stale); an earlier attempt had stopped when the disk filled
     -
     -
     -
     -
     -
     -
   * - :doc:`13_clock_tree_on_routed_wires`
     - srg
     - 913aa4a (build D4)
     - GDS, views and whole sign-off run, recorded (SIGNOFF PASS)
     - +6.7 (sign-off), +8.5 (flat)
     - 0
     - +10.0 (sign-off), +2.8 (flat, capture)
     - 0
     - 0
     - 10,844 (routed)
   * - :doc:`13_clock_tree_on_routed_wires`
     - srg_slice
     - 913aa4a (layout as in record 11)
     - whole sign-off run, recorded (SIGNOFF PASS)
     - +33.3
     - 0
     - +5.1
     - 0
     - 0
     - 6,583 (routed)
   * - :doc:`14_outline_and_clean_signoff`
     - srg
     - 0dd0f70, clean clone
     - stopped at the route stage: setup -275.5 ps on global routes
     - -277.6 (placed)
     - -63.9 (placed)
     -
     - 0
     -
     - 10,066 (placed)
   * - :doc:`14_outline_and_clean_signoff`
     - srg
     - 6717e7a, clean clone
     - GDS and views; the flow check stopped ``make signoff`` (setup -6.4 ps on the layout tool's extraction)
     - -1.4 (sign-off slack check alone), -12.6 (flat)
     -
     - +9.0 (flat)
     - 0
     - 0
     -
   * - :doc:`14_outline_and_clean_signoff`
     - srg
     - scratch builds of 846f825, 77cdd7b and 9f98b31, none committed
     - views; sign-off's slack check alone, and flat timing
     - -3.0 to passing (sign-off), -2.9 to +3.3 (flat)
     -
     - -9.4 to +6.3 (flat, test modes)
     - 0
     - 0
     -
   * - :doc:`14_outline_and_clean_signoff`
     - srg_slice
     - 4bad375, clean clone (release 1.0)
     - ``make signoff``: whole sign-off run, recorded (SIGNOFF PASS), and the release run (SIGNOFF PASS)
     - +32.9
     - 0
     - +8.1
     - 0
     - 0
     - 6,640 (routed)
   * - :doc:`14_outline_and_clean_signoff`
     - srg
     - 4bad375, clean clone (release 1.0)
     - ``make signoff``: whole sign-off run, recorded (SIGNOFF FAIL: port-register skew 46.1 ps, drop 3.48% VDD)
     - +1.3 (sign-off), +3.3 (flat)
     - 0
     - +8.0 (sign-off), -9.4 (flat, capture)
     - 0
     - 0
     - 10,550 (routed)
   * - :doc:`15_shift_phases`
     - srg
     - 4bad375
     - scan shift simulation on the final netlists
     -
     -
     -
     -
     -
     -
   * - :doc:`16_release_1_0`
     - srg
     - 4bad375
     - release 1.0: ``make signoff``, the slice's release run, ``make handoff``
     -
     -
     -
     -
     -
     -
   * - :doc:`17_functional_repairs_and_relayout`
     - srg
     - 899a986 with SLVT slice trees, scratch
     - GDS; sign-off's slack, clocks and drop checks, flat timing
     - +10.7 (sign-off), +13.3 (flat)
     - 0
     - +9.8 (sign-off), +7.0 (flat, capture)
     - 0
     - 0
     -
   * - :doc:`17_functional_repairs_and_relayout`
     - srg
     - repaired RTL with the derived slice width, scratch
     - GDS (slice 100.224 um, over its outline goal)
     - -11.1 (flow)
     - -37 (flow)
     - +1.5 (flow)
     - 0
     - 0
     -
   * - :doc:`17_functional_repairs_and_relayout`
     - srg_slice
     - 152462e, clean clone
     - ``make signoff``: whole sign-off run, recorded (SIGNOFF PASS)
     - +25.3
     - 0
     - +10.1
     - 0
     - 0
     - 6,697 (routed)
   * - :doc:`17_functional_repairs_and_relayout`
     - srg
     - 152462e, clean clone
     - whole sign-off run, stopped after its failures (slew 0.3221 ns on a pass-through lane, drop 1.8159% VDD)
     - +8.1 (flow)
     - 0
     - +9.8 (flow)
     - 0
     - 0
     -
   * - :doc:`17_functional_repairs_and_relayout`
     - srg
     - e3f2c54, top rebuilt from its grid stage in the clean build folder
     - whole sign-off run, recorded (SIGNOFF PASS)
     - +6.4 (sign-off), -8.4 (flat)
     - 0
     - +9.9 (sign-off), -1.0 (flat, capture)
     - 0
     - 0
     - 10,675 (routed)
   * - :doc:`18_window_finds_and_level_budgets`
     - srg
     - scratch clone of d5d0536 with derated slice views
     - GDS and views, flat timing
     - +1.1 (flow), +0.2 (flat)
     - 0
     - -6.3 (flat, capture)
     - 0
     - 0
     - 10,747 (routed)
   * - :doc:`18_window_finds_and_level_budgets`
     - srg
     - the same, slice outputs sized for 25 fF, flat timing with the top's reference register
     - GDS and views, flat timing
     - +3.5 (flow), +7.4 (flat)
     - 0
     - +9.6 (flat)
     - 0
     - 0
     - 10,699 (routed)
   * - :doc:`18_window_finds_and_level_budgets`
     - srg_slice
     - 7b19dc2, empty build folder
     - whole sign-off run, recorded (SIGNOFF PASS)
     - +23.5 (sign-off)
     - 0
     - +9.6 (sign-off)
     - 0
     - 0
     - 6,686 (routed)
   * - :doc:`18_window_finds_and_level_budgets`
     - srg
     - b545e94, port hold margins of 20 and 30 ps
     - GDS and views
     - -13.6 (flow, grant inputs)
     - -0.09
     - +1.5 (flow)
     - 0
     - 0
     - 10,812 (routed)
   * - :doc:`18_window_finds_and_level_budgets`
     - srg
     - 85f2991, top from its placement in the build folder of 7b19dc2
     - GDS and views (flow only)
     - -13.9 (flow, grant inputs)
     - -0.09
     - +1.5 (flow)
     - 0
     - 0
     -
   * - :doc:`18_window_finds_and_level_budgets`
     - srg
     - a666862, 40 ps more on the grant inputs before the tree (taken back)
     - second ECO round, stopped
     - -3.9 (flow)
     - -0.03
     - -32.9 (flow, shift)
     - 0
     - 12
     -
   * - :doc:`19_fabric_reset_budget_and_port_hold`
     - srg_slice
     - 8536d91, rebuilt from an empty folder (inputs of 7b19dc2)
     - sign-off, SIGNOFF PASS
     - +23.5
     - 0
     - +9.6
     - 0
     - 0
     - 6,686 (routed)
   * - :doc:`19_fabric_reset_budget_and_port_hold`
     - srg
     - 5fe8694, ECO rounds on the layout of record 18
     - GDS and views (flow only)
     - -1.3 (flow, slice arcs 4% late)
     -
     - +9.6 (flow)
     - 0
     - 0
     -
   * - :doc:`19_fabric_reset_budget_and_port_hold`
     - srg
     - fc65949, new layout for the fabric reset's budget
     - GDS and views (flow only)
     - +0.6 (flow)
     - 0
     - -4.1 (flow, shift and capture)
     - 0
     - 0
     -
   * - :doc:`19_fabric_reset_budget_and_port_hold`
     - srg
     - 0458756, delay-cell trades and held-net reroutes
     - sign-off, SIGNOFF FAIL (goals, ir, clocks, sdc, exceptions)
     - +7.4
     - 0
     - +9.2
     - 0
     - 0
     - 10,925 (routed)
   * - :doc:`19_fabric_reset_budget_and_port_hold`
     - srg
     - 0458756 with the east region held to the die goal (not kept)
     - sign-off slack and electrical only
     - -11.5 (flow); sign-off slack passed
     - -0.02
     - -11.6 (flat, capture)
     - 0
     - 0
     -
   * - :doc:`20_die_goal_bumps_and_port_skew`
     - srg_slice
     - 7b19dc2 inputs, rebuilt on 70c0058
     - sign-off, SIGNOFF PASS
     - +23.5
     - 0
     - +9.6
     - 0
     - 0
     - 6,686 (routed)
   * - :doc:`20_die_goal_bumps_and_port_skew`
     - srg
     - be8fe61 with a 60 um bound on sink clusters (not kept)
     - GDS and views (flow only)
     - -1.5 (flow)
     - 0
     - +9.8 (flow)
     -
     - 0
     -
   * - :doc:`20_die_goal_bumps_and_port_skew`
     - srg
     - 70c0058, west region, bump lattice, small gated branches, far clock loads
     - sign-off, SIGNOFF FAIL (ir, clocks)
     - +6.1
     - 0
     - +9.3
     - 0
     - 0
     - 10,783 (routed)
   * - :doc:`20_die_goal_bumps_and_port_skew`
     - srg
     - c8ced6b, outer rows cut, far loads onto gates with trees of their own
     - sign-off, SIGNOFF FAIL (clocks: the pending row matched nothing); the second run's result was not read
     - +8.5
     - 0
     - +9.2
     - 0
     - 0
     - 10,824 (routed)
   * - :doc:`21_hreadyout_in_reset`
     - srg_slice
     - 7b19dc2 inputs, rebuilt on 8343128 and e813ad3
     - sign-off and release run, SIGNOFF PASS
     - +23.5
     - 0
     - +9.6
     - 0
     - 0
     - 6,686 (routed)
   * - :doc:`21_hreadyout_in_reset`
     - srg
     - 8343128, ``ahb_hreadyout`` set by ``hresetn``
     - sign-off, SIGNOFF FAIL (clocks: port-register skew 46.8 ps)
     - +4.7
     - 0
     - +9.1
     - 0
     - 0
     - 10,810 (routed)
   * - :doc:`21_hreadyout_in_reset`
     - srg
     - e813ad3, far clock loads only within reach of the net's driver
     - sign-off, SIGNOFF FAIL (clocks: port-register skew 36.2 ps; electrical: one pin at 0.3258 ns of slew)
     - +2.6
     - 0
     - +9.1
     - 0
     - 0
     - 10,877 (routed)
   * - :doc:`22_window_end_behind_advance`
     - srg_slice
     - 8975404, bench case of a descriptor judged against the RX_Next before an advance
     - sign-off's function checks (lock, design, bench, mutants, coverage): all pass
     -
     -
     -
     -
     -
     -
   * - :doc:`22_window_end_behind_advance`
     - srg
     - 8975404, the same bench
     - sign-off's function checks (lock, design, bench, mutants, coverage): all pass
     -
     -
     -
     -
     -
     -
