Test-mode hold, the top's power and the slices' clock arrival
=============================================================

This round closed the top's last sign-off miss, hold in shift and capture at ``grant_bytes``, and ends with recorded runs of both levels that give SIGNOFF PASS: the slice's at commit 7ca9b09 and the top's on the build of commit 55e1014, run at commit 295dacf. It also found why the top's power had fallen in record 10, made the GDS merge repeatable, and cured the scan simulation's slow runs. The flat timing across the hierarchy still misses, and the last section gives its cause and the attempts that did not cure it.

Hold at the grant port
----------------------

In record 10 the ECO chose its hold pads from a table of delays and took one only where the path's setup slack covered the pad's slow-corner delay with 15% and 5 ps to spare. The six endpoints of the grant queue that missed by 0.7 ps had 22 ps of setup slack at their D pins, under the 34 ps that a BUFx2 in RVT needed by that rule, so no pad went in. The ECO now inserts each pad at the input pin with the most setup slack and times it in place: BUFx2 in SLVT, LVT and RVT, then HB1 to HB3, from the fastest up, keeping the first that meets hold with 2 ps to spare, or the slowest that leaves setup 5 ps. On the build of 55e1014 it put in 12 pads; the second round found nothing to repair.

.. list-table::
   :header-rows: 1

   * - Sign-off slack
     - Build of 6daddab (record 10)
     - Build of 55e1014
   * - Setup, SS, func
     - +3.7 ps
     - +2.8 ps
   * - Hold, FF, func / shift / capture
     - +9.8 / -0.66 / -0.54 ps
     - +9.8 / +2.1 / +1.9 ps
   * - The flow's own last figure (layout tool's extraction)
     - setup -4.7 ps
     - setup -2.5 ps (``flow_route_srg``)

The top's power and static drop
-------------------------------

Record 10's 64.9 mW counted no power for the four slices. Its ir scripts give each ``u_sliceN`` 0 W where record 09's gave each 78.46 mW, the slice's recorded power, and its levels check found no slice run that had judged the slice's GDS, which had been merged again, with new time stamps, after the slice's run. We read from this that the top's sign-off charges a slice its own run's power only when that run judged the same GDS; record 09's 378.4 mW held 4 x 78.46 mW of slices. The static drop of record 10 (1.17% and 1.07%) left the slices' current out for the same reason, and so did its shift variant, which is why the two variants agreed.

* The GDS merge now writes no time stamps: the slice's GDS streamed twice to the same SHA-256, so a merge run again leaves the slice's sign-off valid for the top.
* The functional power is now taken over the loss burst alone, between the workload run's ``burst_start_ns`` and ``burst_end_ns`` (2,311 ns), since the specification's heaviest functional load is the burst. Before, the whole run was averaged, fill and drain included.
* The top's shift variant charged each slice its functional power. It now charges the slice's own shift figure, 15.7 mW from the slice's shift variant.
* Each SRAM counts its Liberty power (about 3.8 mW at 1.41 GHz from its clock pin) and the specification's estimate on top of it, which overstates the SRAMs for the drop. We left that in place.

.. list-table::
   :header-rows: 1

   * - Power and drop
     - Record 10
     - This round
   * - Slice, workload
     - 78.46 mW (whole run), 0.389%
     - 79.47 mW (burst), 0.389%
   * - Slice, shift variant
     - 0.078%
     - 15.7 mW, 0.078%
   * - Top, workload
     - 64.9 mW without the slices, 1.17% VDD, 1.07% VSS
     - 387.5 mW (burst, 341.8 mW of it in the slices and SRAMs), 1.32% VDD, 1.74% VSS
   * - Top, shift variant
     - 1.17% VDD, 1.07% VSS (slices left out)
     - 80.9 mW (4 x 15.7 mW in the slices), 1.17% VDD, 1.08% VSS

The top's drop at the workload is now 1.74% on VSS against its share of 1.8%, at slice 0's centre. In the shift variant (build of 55e1014, ir check alone, run at commit 59c8ab8) the worst point is the clock buffer ``clkbuf_leaf_0_clk``, whose load is the same in both modes.

Scan simulation
---------------

The top's scan parts had taken from 19 minutes to over 70. The simulator's own trace showed it leaving its compiled forms and entering them again every 20 to 40 ns of simulated time on the four staggered test clocks, running some 40 times slower from a point that moved with the machine's load. The scan runs now take the simulator's plain event engine (tools/README.rst), and the whole check of both levels passed in about 4.5 minutes, twice, and once more on this build. A part that ignores its time limit is now killed a minute later and reported as stopped.

Recorded runs
-------------

Slice (layout unchanged since record 08, GDS merged without time stamps, run at commit 7ca9b09):

.. code-block:: text

   SIGNOFF PASS srg_slice-func: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Top (build of 55e1014, run at commit 295dacf):

.. code-block:: text

   SIGNOFF PASS srg-func: 30 passed; not applicable: frozen, antenna, faults, record
   PASS  slack        60 of 60; setup/func/SS +0.002849 ns; hold shift/FF +0.002122 ns, capture/FF +0.00191 ns
   PASS  clocks       27 of 27; port_skew/func/SS/core_clk 0.025087 ns (at most 0.03545); slew/func/TT 36.3 ps
   PASS  ir           drop/VDD 1.3249 % at u_slice2, drop/VSS 1.7356 % at u_slice0 (at most 1.8)
   PASS  levels       1 of 1
   PASS  drc          3 of 3 (3,145 s)

The project's own checks on the build of 55e1014: scan simulation of both levels passes (every chain, load, capture and unload, each slice on its phase); the four-state reset simulation passes at both levels on RTL and netlist; hold buffers 1.04% (slice) and 2.54% (top) of cell area, SLVT 13.7% and 12.8% of cells, slice utilization 60.0%. Flat timing fails, as below.

The slices' clock arrival and flat timing
-----------------------------------------

Flat timing on the build of 55e1014 (views' extraction) misses setup by 31.6 ps at SS in mission mode (622 endpoints), and hold by 0.4 ps in shift (3) and 16.2 ps in capture (138) at the fast corner, all on the top's port paths. Flat, the port budgets count from the mean over every register, and the slices hold two thirds of them. The top's sign-off counts only its own registers, as the specification's port budgets do for a hardened level. The slices' registers do not meet the top's mean. In a scratch timing session on the final netlist with the views' extraction and no derates, we took each slice's clock-pin arrival at the top plus the slice's own mean register latency from its views (159.5 ps at SS, 98.6 ps at FF), against the mean over the top's core registers.

.. list-table:: Slice registers against the top's (ps, positive is later)
   :header-rows: 1

   * - Mode, corner
     - u_slice0
     - u_slice1
     - u_slice2
     - u_slice3
   * - func, SS
     - +46.6
     - +25.9
     - +35.4
     - +19.2
   * - func, FF
     - +36.8
     - +10.6
     - +24.6
     - +8.4
   * - capture, SS
     - +32.7
     - +34.9
     - +16.8
     - +69.9
   * - capture, FF
     - -62.7
     - -29.0
     - -42.9
     - +8.3

The floorplan places the clock muxes beside the ``clk`` pin, but the tree builder moved them while it built the tree (placed at x = 283 um, y = 9 um; after the tree the core's mux stood at (349, 193) among the core registers, and the slices' muxes at x = 62, 175, 289 and 460 um near their slices' pins). It balanced each slice's clock pin against the top's registers on estimated wires, taking the slice's latest register (183 ps in its timing view) as its latency. Routed, the nets from the root to the slices' clock muxes run along the south channel, mostly on M4 with about 100 vias each (``clknet_leaf_2_clk``: 265 um of wire for 228 um of span), and carried 1.5 times the capacitance they were estimated at, where the top's own tree nets came within 10%. Slice 1's pin came 42 ps later than at the tree stage (219 ps to 261 ps at SS). In capture, the test routes were padded at the slow corner with BUFx2 in RVT, whose delay falls more from SS to FF than that of the top's SLVT tree, so the slices run early at FF.

Gaps in the attempts below were read by the ECO rounds on OpenROAD's extraction of the routed layout, with the latency of the slice's views, so they differ by a few ps from the table above. Each attempt was a full top build in a folder of its own, from one of this round's commits with the attempt's change, and the slice unchanged; only the reporting of the gaps was kept (``balance_clock``), and the attempts' own changes were not committed. Flat timing of attempts 4 to 6 ran the project's check on their final netlists.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - 1. In the first ECO round, move each slice's clock mux input up the tree to the net whose arrival best closes the gap
     - slice 0 moved one buffer up; after the ECO's reroute the slices lay +49.3, +59.6, +81.7 and +24.2 ps from the top at SS (against +43.1, +21.5, +35.7, +24.2 before): the incremental router took the long clock nets in the south channel on worse ways. Setup -8.9 ps at the flow's last stage
   * - 2. Clock nets over 100 um kept to M6 and M7
     - on the routed layout the gaps fell by 8 ps on average (+29.6, +18.7, +27.9, +14.8), but setup before the ECO fell from -22.9 to -48.5 ps; the ECO's repair, which may move clock arrivals, then moved them back (+43.2, +32.4, +41.4, +28.4), with setup -11.3 ps at the flow's last stage
   * - 3. At the tree stage, slices 0 and 2 take their functional clock one buffer further up (``clknet_1_0__f_clk``), so that routing and every repair after it see the new tree
     - on the routed layout slice 0 lay +95.8 ps from the top and slice 2 -56.9 ps: the buffer that now drove both muxes stands 220 um from slice 0's and 7 um from slice 2's, so one wire made one slice late and the other early. Setup after detailed routing -60.3 ps on the layout tool's extraction, against -19.2 ps; the build was stopped in the first ECO round
   * - 4. The clock muxes keep their places beside the ``clk`` pin while the tree is built
     - the slices now came before the top: -18.7, -39.1, -55.1 and -14.8 ps after routing, since the tree builder counts the slice's latest register (183 ps) where the mean is 160 ps. Flat timing: setup -34.2 ps at SS on 41 endpoints (output ports and paths into the slices), hold met in shift, -12.8 ps in capture at FF (110 endpoints). Setup -5.4 ps at the flow's last stage
   * - 5. As 4, and delay buffers (BUFx4f) at each slice's clock pin at the tree stage until the estimated gap lies within 10 ps (two a slice)
     - +15.2, -14.4, -29.8 and +66.5 ps after routing: no rows stand under slice 3's pin, so its buffers were legalized 53 um west of it. Flat timing: setup -16.3 ps at SS (240 endpoints), hold met in shift, -1.0 ps in capture at FF (3 endpoints). Setup -8.1 ps at the flow's last stage
   * - 6. As 4, and the delay buffers right behind each slice's clock mux beside the ``clk`` pin, where there is room (two or three a slice, estimated gaps -3.8 to -9.8 ps)
     - -1.6, -23.3, -36.9 and -15.2 ps after routing. Flat timing: setup -11.2 ps at SS (9 endpoints), hold met in shift, -9.2 ps in capture at FF (126 endpoints). Setup +1.0 ps at the flow's last stage, every hold met there

A buffer level up or down moves a slice by 40 to 100 ps depending on where the wire runs, against gaps of 20 to 45 ps, and the paths from the top into the slices have 38.5 ps of setup at SS on this build, which a balanced tree takes away. Holding the muxes beside the ``clk`` pin and delaying each slice behind its mux (attempt 6) came nearest, but the estimate still misses the routed arrival by -32 to +2 ps per slice, and capture at FF keeps the test routes' corner spread. The next step is to trim each slice's delay on the routed layout, where its cells stand on short local nets beside the mux, so that an ECO can change them without routing the trunks again, and to pad the test routes with cells that scale between corners as the top's tree does. Sign-off's slack and electrical checks alone on attempt 6 read setup -0.03 ps at one endpoint (``grant_bytes[5]`` into the grant queue) and slew up to 0.362 ns at four stage-2 inputs of pass-through lane 3 (limit 0.32 ns), so no attempt is signed off, and we kept the build of 55e1014, and flat timing stays open in ``signoff/pending`` with its figures.
