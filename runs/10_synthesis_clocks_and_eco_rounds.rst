Synthesis clocks, test-clock latency and a second ECO round
===========================================================

This round took the top's misses of record 09 (setup -31.1 ps, hold -9.2 ps in the test modes, slew at 9 pins, placed WNS -130.4 ps) one cause at a time, on full top builds, and ends with a recorded run of the top on the build of commit 6daddab. Trial builds were judged by the sign-off command's slack and electrical checks run alone, each in its own folder. The slice was rebuilt with every change of the flow and came out byte for byte as before (final DEF, netlist and slow view). Its GDS was merged again from that DEF late in the round, and a new recorded run of the slice judged it (below).

Synthesis of the top
--------------------

The top's synthesis log said that its clock was out of reach by 124 ps, and that synthesis then aims only at what is in reach, so that every path may miss by as much as the worst. Its estimate of the layout named the paths: it adds the whole clock tree (about 160 ps) to the launch of every port path, so the outputs to ``status_*`` and the reset port's paths through the reset bypass missed by 100 to 124 ps. Our port budgets count from the mean clock arrival, where the tree cancels. Timed with ideal clocks, the top's synthesis meets its aim by 17 ps on its own estimate, and the entry cut of the build unit (``u_build.u_classify`` into ``u_build.u_entries``), which had come out as ripple chains of full adders, is built faster.

.. list-table::
   :header-rows: 1

   * - Top synthesis
     - Cells
     - Synthesis estimate
     - Placed WNS
     - Placed TNS
   * - Record 09
     - 56,484
     - -124 ps
     - -130.4 ps
     - -1.96 ns
   * - Ideal clocks
     - 54,274
     - +17 ps
     - -28.6 ps
     - -0.20 ns

The slice's synthesis met its aim before, and placed within 2 ps of its old figure with the same setting (+18.4 ps against +16.8 ps), so it keeps its signed-off netlist.

Trial builds
------------

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Sign-off slack and electrical run alone
   * - 1
     - synthesis with ideal clocks; ``test_mode`` slew repaired with its case analysis lifted; a second ECO round on OpenROAD's extraction of the first, with a 5 ps setup guard on hold repair
     - setup -7.5 ps (245 endpoints, TNS -0.70 ns); hold -17.7 ps in shift and capture at SS (``grant_bytes`` into the grant queue); slew at 4 pins, 0.357 ns at the pass-through's stage-2 inputs; the ``test_mode`` slews are gone
   * - 2
     - SLVT clock tree and test routes; no setup guard in the ECO; double M7 spacing on the wires over the slices
     - setup -1.8 ps (12 endpoints); hold -13.4 ps at FF (4 endpoints); slew at 13 pins, 0.383 ns
   * - 3
     - wires over the slices kept to M7; delay cells on what hold repair leaves; ECO setup margin 5 ps
     - electrical passes; hold met in every mode (+1.2 ps); setup -18.2 ps on 5 endpoints (slice 0's records into the merge)
   * - 4
     - via resistance in the flow's extraction
     - setup +1.1 ps; hold -4.1 ps at FF in shift and capture (6 endpoints, ``grant_bytes`` into the grant queue); electrical passes
   * - 5
     - a BUFx2 as the smallest pad (build of 6daddab)
     - setup +3.7 ps; hold -0.66 ps at FF in shift and -0.54 ps in capture (6 and 5 endpoints, TNS -2.1 ps, ``grant_bytes`` into the grant queue); electrical passes

Causes and fixes
----------------

* **Slew on the test controls.** The layout tool gives a net that case analysis holds constant no slew, and so its repairs never saw ``test_mode`` (0.46 ns at the slices' pins), while sign-off times its slew all the same. The top now names ``test_mode`` in ``held_ports``, and the tree and global-route stages run one more electrical repair with its case analysis lifted.
* **Test-clock latency.** Every port path pays the 5% derates on the whole clock latency at both ends. The test routes from the west edge to the muxes beside the clk pin cost about 330 ps at the slow corner, so in shift and capture a port input needed some 125 ps of path at SS to meet hold. With SLVT buffers on the test routes and in the top's tree, the test clocks were padded to 218 ps behind the functional clock instead of 285 ps.
* **Hold against setup at the grant port.** Hold repair pads the nets next to an endpoint, whose setup slack the mission paths from ``grant_valid`` had used, and left the last misses in place (RSZ-0064). The ECO now puts a buffer or delay cell on each path that is still short, at the input pin along it with the most setup slack, where that slack covers the cell at the slow corner.
* **Slew over the slices.** A wire over a slice runs some 190 um on M7 with no room for a buffer, and 45 of its 52 fF were coupling to its neighbours. Double spacing on M7 alone made it worse: the router sent some of these nets down 185 um of M3 in a channel (7.7 kohm). Kept to M7 with the spacing, the wires pass.
* **Extraction.** The flow's OpenROAD extraction left the via resistance out, which the technology LEF does not give. OpenSTA with sign-off's parasitics read -18.21 ps on build 3's worst path, as sign-off did, and -10.28 ps with the views' extraction, while the ECO had seen it met. The extraction now sets each cut layer to the platform's value before it runs, and the ECO then found and repaired the path.

Recorded runs
-------------

Top (build of 6daddab, run at commit 490df5d):

.. code-block:: text

   SIGNOFF FAIL srg-func (not signed off): 28 passed; failed: levels; open: slack;
                not applicable: frozen, antenna, faults, record
   OPEN  slack        hold/shift/FF: -0.000662 ns, grant_bytes[4] to u_build.u_admit.u_grants.ring[58];
                      6 of 28268 endpoints miss, by 0.002099 ns in all
                      hold/capture/FF: -0.00054 ns, the same path; 5 of 41904 endpoints
   FAIL  levels       srg_slice: no run of its own has judged this GDS
   PASS  electrical   19 of 19
   PASS  clocks       27 of 27; port_skew/func/SS/core_clk 0.025086 ns (at most 0.03545)
   PASS  ir           VDD 1.1706 %, VSS 1.0737 % (at most 1.8)
   PASS  gatesim      24 of 24

.. list-table::
   :header-rows: 1

   * - Figure
     - Record 09
     - This run
   * - Setup slack (SS, func) / hold slack (FF, func)
     - -31.1 ps / +9.1 ps
     - +3.7 ps / +9.8 ps
   * - Hold slack in shift / capture (FF)
     - -9.2 ps / -9.2 ps
     - -0.66 ps / -0.54 ps
   * - Slew over the limit
     - 9 pins at SS, 1 at TT
     - none
   * - Port skew (SS, func) / clock slew (TT)
     - 34.9 ps / 30.5 ps
     - 25.1 ps / 36.3 ps
   * - Static drop at the workload
     - 1.30% VDD, 1.70% VSS
     - 1.17% VDD, 1.07% VSS
   * - Power at the workload
     - 378.4 mW
     - 64.9 mW
   * - Synthesized cells / routed cell area
     - 56,484 / 10,628 um2
     - 54,274 / 10,538 um2
   * - Lines / branches covered, mutants caught (all / control)
     - 99.31% / 98.93%, 86.7% / 75.0%
     - the same

The ``levels`` check failed because the slice's GDS was merged again during this round (its stamp had changed with the make file), with the same layout and new time stamps, after the slice's recorded run of record 09. A new recorded run of the slice on that GDS followed (SIGNOFF PASS, 27 checks, run at commit 9eef1d7), and the top's levels check, run alone after it, passed.

The power at the workload fell from 378.4 mW to 64.9 mW with every pin annotated. We have not found why, and the static drop follows it.

The project's own checks on this layout: equivalence with the RTL passes; the scan shift simulation of the slice passes, and each of the top's three parts passed on the stitched netlist of this layout (unchanged since trial build 3), though not all in one run: flush and capture_at_2 side by side (flush in 19 minutes), capture_at_0 alone with an hour's limit. Under the load of the sign-off runs two parts ran past their 30 minutes, and one later flush run made no progress in 70 minutes and was stopped, which we have not explained; flat timing passes the shift phases (slices within 83 ps) and misses setup by 33.8 ps and test-mode hold by up to 24.0 ps within the top (``flat_timing``); hold buffers 2.56% and SLVT 12.8% of the top's cells. The layout picture of the routed top is doc/images/srg_routed.png.

Not checked here: the hand-off views' SPEF and Liberty still come from the layout tool's extraction, without via resistance, so the slice's Liberty that the top reads may be a few ps optimistic on long wires.

The shift-power variant's ir check alone (build of 6daddab) passes at 1.17% (VDD) and 1.07% (VSS), the same drop as the workload, at the same clock buffer, as in record 09. We have not found why the two agree.
