Test-mode timing, the clock muxes and the top's grid
=====================================================

This round took the misses of the recorded top run (record 08) one cause at a time, on full top builds with the slice's layout unchanged. Trial builds were judged by the sign-off command's slack, electrical, clocks or ir checks run alone, each in its own folder, and by the project's own port-skew script (OpenSTA on the final netlist, against the mean of all core registers as sign-off takes it). On trial build B that script found the same 914 port registers over the limit as sign-off's clocks check. The round ends with whole recorded runs of the slice (build of commit 0204c53, layout unchanged since record 08) and of the top (build of commit c273687), below.

Static drop
-----------

The top's grid had one 2 um M9 strap per bump column and two M8 straps per bump pitch for each rail, and sign-off's drop sat at the slices' nodes (4.01% VDD, 6.86% VSS). OpenROAD's ``analyze_power_grid`` with sign-off's layer resistances, instance powers and feed points, run by hand, read 4.07% on VDD on the old layout. On the placed top with a denser grid it read 1.73% on VSS; with the slices' M6 resistance cut tenfold the same run read 0.70%, and with the V6 resistance cut tenfold 1.69%. So most of the old drop lay along M8 and M9, and most of what is left lies where the slices' current enters their M6 pins.

M9 now runs a group of seven 2 um straps under each bump column, so that each bump's 16 um pad lands on five of them, and M8 alternates VDD and VSS every 3 um. As separate stripes, pdngen dropped every other strap of a group (gaps of 1.0 and 1.5 um); as one set with 1.5 um gaps it dropped the outer two of each VSS group; with 1.25 um gaps it keeps all seven.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - Record 08 (sign-off)
     - 4.01%
     - 6.86%
   * - Groups of seven, M8 every 3 um (sign-off ir alone, trial build D, workload)
     - 1.30%
     - 1.69%
   * - Same, shift-power variant (sign-off ir alone, trial build D)
     - 1.30%
     - 1.69%

The limit is 1.8%, so VSS has 0.11 points in hand. The shift variant reads the same drop at 332 mW as the workload at 378 mW; we have not found why.

Test clocks
-----------

Record 08 missed hold by 64 ps in shift and capture. Two causes lay behind it.

* The clock muxes were named cells of no region group, so the floorplan put them in the east region. Each test clock ran from the west edge to the east region's edge and back, up to 0.9 ns at the slow corner, and every test clock was padded to match the slowest route (613 ps behind the functional clock). The derates on that latency are the 64 ps.
* The flow repaired hold in mission mode only.

The muxes of the core and the slices now have a small region beside the clk pin, and the fabric's beside hclk. The test routes take BUFx12f throughout. The layout tool times the sign-off's shift and capture constraints as modes of their own (``read_test_modes``), so hold repair serves all three modes at the slow and fast corners.

.. list-table:: Trial builds
   :header-rows: 1

   * - Build
     - Change
     - Sign-off checks run alone
   * - A
     - muxes in small regions under each slice's clk pin, clock-net repeaters every 60 um
     - setup -19.2 ps; hold -12.3 ps (test modes); slew 1 pin; port skew 154 ps, 914 of 1,842 port registers over
   * - B
     - ECO on OpenROAD's extraction, repeaters every 80 um
     - setup -19.6 ps; hold -17.3 ps (test modes)
   * - C
     - the repair's own repeater spacing again
     - not judged: the slices' trunk ran over 100 ps slower routed than estimated, so the slices were clocked after the core registers
   * - D
     - muxes together beside the clk pin
     - setup -67.9 ps (grant_bytes into the grant queue, behind 70 ps of hold buffers); hold -3.7 ps; port skew within 14 ps of the tree mean (own script); ir 1.30% and 1.69%
   * - E
     - hold buffers on late paths out in the ECO; hold repair keeps 15 ps of setup
     - setup -38.1 ps on 178 endpoints; hold -3.9 ps; slew 7 pins (0.417 ns)
   * - F
     - wide rule for long late nets at the top
     - setup -39.4 ps on 26 endpoints; hold -12.5 ps; slew 9 pins; two grant_bytes ports left driving logic beside their buffers

The repeater spacing applies to every clock net alike, and at 60 and 80 um it made the pass-through lanes' clocks up to 154 ps late. With the muxes under each slice, as the plan draws them, the trunk from clk to the slice muxes came out over 100 ps slower routed than estimated. With the muxes beside the clk pin, the functional clock reaches them at once and the tree builder balances the slices (pin at about 260 ps plus about 165 ps inside) against the core registers (about 410 ps), all at the slow corner.

The test clocks enter at the west edge and the functional clock at the middle of the south edge, so the test routes to the muxes cost 200 to 330 ps at the slow corner before they are matched. A repeater every 60 um on the routes moved that by under 15 ps on the placement estimate. The test modes therefore carry about 300 ps more latency than mission mode, and at grant_bytes their derates ask for more hold delay on the input paths than mission mode's setup leaves room for.

Flow against sign-off
---------------------

The ECO timed the routed layout with the layout tool's own extraction, which put clock arrivals up to 12 ps from sign-off's: a path that the ECO saw 12 ps inside its hold limit failed it by as much in sign-off. The ECO now reads OpenROAD's extraction of the routed DEF (``route-extract``). On build D the ECO's setup before repair (-67.6 ps) and sign-off's (-67.9 ps) agreed.

In build F the ECO took out a hold buffer that a grant_bytes port drove, which left logic on the port beside its buffer. Such a buffer now stays (commit 0204c53).

A recorded top run on the build of 0204c53 was stopped after its timing checks (setup -31.1 ps on 24 endpoints, hold -9.2 ps in the test modes, slew 9 pins): the early sign-off run in CI could not find two select inverters that the capture constraints named, which placement had merged into one. The constraints now hold the mux cells' own select pins, and the top's repair stages take the test modes' constraints as inputs (commit 2133493).

Recorded runs
-------------

Slice (unchanged layout):

.. code-block:: text

   SIGNOFF PASS srg_slice-func: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Top:

.. code-block:: text

   SIGNOFF OPEN srg-func (not signed off): 28 passed; open: slack, electrical;
                not applicable: frozen, antenna, faults, record
   OPEN  electrical   slew/func/SS: 9 pins over; worst rebuffer50659/A 0.4626 ns (at most 0.32),
                      u_slice1/test_mode 0.4611 ns; slew/func/TT: 1 pin, 0.3211 ns
   OPEN  slack        setup/func/SS: -0.031129 ns, grant_bytes[2] to u_build.u_admit.u_grants.head[1];
                      24 of 28228 endpoints miss, by 0.2441 ns in all
                      hold/shift/FF: -0.009186 ns, grant_bytes[5] to u_build.u_admit.u_grants.head[11]; 6 endpoints
                      hold/capture/FF: -0.009231 ns, the same path; 6 endpoints
   PASS  clocks       27 of 27; port_skew/func/SS/core_clk 0.03485 ns (at most 0.03545)
   PASS  ir           VDD 1.30%, VSS 1.6951% (at most 1.8)
   PASS  gatesim      24 of 24 (the shift run passes with the slice's assertions resting in test mode)

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack (SS, func) / hold slack (FF, func)
     - -31.1 ps / +9.1 ps
   * - Hold slack in shift / capture (worst corner)
     - -9.2 ps / -9.2 ps
   * - Port skew (SS, func) / clock slew (TT)
     - 34.9 ps (limit 35.45 ps) / 30.5 ps
   * - Static drop at the workload / shift variant
     - 1.30% VDD, 1.70% VSS / the same (limit 1.8%)
   * - Power at the workload
     - 378.4 mW
   * - Synthesized cells / cell area
     - 56,484 / 10,628 um2
   * - Router violations / DRC beyond a stock block's
     - 0 / 0
   * - Lines / branches covered
     - 99.31% / 98.93%
   * - Mutants caught (all / control)
     - 86.7% / 75.0%

The run took 64 minutes while CI and the shift variant's ir check shared the machine. The shift-power variant's ir check alone (build of c273687) passes at 1.30% and 1.69%. The project's own checks on the same layout: the scan shift simulation passes in all three parts at both levels (the top's capture parts ran out of their 30 minutes once while CI shared the machine, and passed when run again); flat timing passes the shift phases (every slice within 62 ps) and misses setup by 32.9 ps and test-mode hold by up to 25.3 ps at the top (``flat_timing``); hold buffers 2.74% and SLVT 10.5% of the top's cells. The top's placed timing read -130.4 ps on this build (u_build.u_classify into u_build.u_entries), where earlier builds met the 35 ps bound; that path meets at sign-off.

The layout pictures of both routed levels are doc/images/srg_routed.png and doc/images/srg_slice_routed.png.
