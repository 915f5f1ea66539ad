Functional repairs, SLVT slice trees and the relayout
=====================================================

The RTL frozen at 77027fa had nine functional and flow faults, each reported with its input. We mended them together, with the slices' clock trees in SLVT, and laid both levels out once more from a clean checkout. This record gives the tests that show each fault, the scratch builds that decided the layout changes, and the clean build's sign-off.

Repairs and their tests
-----------------------

Every test below was run against the RTL and macro models of 77027fa (``git archive 77027fa rtl macros``, with the bench of the repair) and against the repaired RTL, in the simulator with the kit's cell models. Each case sits in one of the existing twelve bench runs.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run, case
     - On 77027fa
     - Repaired
   * - Window unit deadlock: a timer check in the holding register waits for a find-queue place that only the pinned find result behind it can free
     - windows: 48 bearers with T_REASSEMBLY 1 (input A); 16 bearers of two slices whose advances cross a word end at full rate, with running timers beside them (input B)
     - ``t-Reassembly of bearer 59 did not raise a request in time`` ... ``BENCH FAIL: too many errors`` (A); ``pdu_ready low for 256 cycles while arrivals wait for finds`` (B)
     - BENCH PASS; A locked the old RTL on all 10 seeds tried and B on all 20
   * - A PDU whose bytes were all received before is kept: a segment of a received SN holds the segment entry, a repeated SDU starts the timer, a poll on it waits
     - segments: inputs C, D and E (a), (b), (c), bearers 80 to 84
     - ``bearer 80: status_len 7, model 13``, ``unexpected grant request for bearer 81``, ``poll of bearer 82 not answered at once`` (and 83, 84)
     - BENCH PASS
   * - A dropped segment moves neither RX_Next_Highest nor the timer, so its bearer gets no report
     - segments: input F, bearer 85
     - ``t-Reassembly of bearer 85 did not raise a request in time``, ``bearer 85: status_len 3, model 13``
     - BENCH PASS
   * - State between an update and its find is used as final: the expiry's request before RX_Highest_Status moves (G), a timer started at a word end (H), a build reading a word end as RX_Next (I)
     - grants: grants 0 to 40 cycles after an expiry's request (G, bearers 96 to 100), grants 8 to 24 cycles after x during its find (I, bearers 101 to 109); segments: input H, bearer 86
     - ``bearer 96: status_len 3, model 6`` (delays 0, 3 and 10), ``grant 8 cycles after x: ACK_SN 512, neither x nor the first missing SN`` (every delay), ``bearer 86: status_len 15, model 7``
     - BENCH PASS
   * - The core reset alone clears the pass-through valid flops
     - resets: the bus at 90% through core resets of 12.5 and 40 ns
     - ``677 beats, 76 lost``
     - 677 beats, 0 lost, 0 wrong
   * - An AHB-Lite address phase in the first or second ``hclk`` cycle after ``hresetn`` rises is lost
     - resets: a write of T_REASSEMBLY and a counter read at both edges, after fabric resets of 10 and 17.5 ns, with ``ahb_hready`` from a modelled interconnect
     - every write read back 0x10, every counter read returned 0 (8 errors)
     - writes take effect, reads return the count
   * - A counter read that meets a core reset reloads its value from the cleared counters while the fabric may capture it
     - resets: a core reset of 12.5 ns 0 to 19 core cycles into a read
     - ``counter read met by a core reset returns 0, 2 hclk edges after the fall`` (offsets 10, 11, 13 to 16)
     - the count when the read ends 2 or 3 edges after the fall, 0 from 4 edges on
   * - The flow check judges only mission-mode slack
     - ``make check-fail-flow-slack``: a stage's figures with capture hold at -3.2 ps
     - the old list of names passed it
     - fails on ``hold_wns_capture_ns``, passes once the stage's key is listed

A simulation cannot show a torn counter value, so the counter-read case checks the bound that the repair gives (a read that ends by the third ``hclk`` edge after ``rst_n`` falls returns the count). The grants run's grant-during-find cases first used one bearer for every delay; sign-off's mutant check at the top then caught 25 of 30, because a mutant that wrote new entries of the advance table into the wrong slots survived on the entry left by the previous case. With a bearer for each delay the grants run fails on that mutant and passes on the design.

The top's shift-power configuration counted each slice at 15.7 mW from an older build. It now takes the slice's shift figure of the clean build below.

Scratch build with SLVT slice trees
-----------------------------------

A scratch clone of 899a986 with ``set clock_vt SL`` in the slice's settings went through the flow and three of sign-off's top-level checks, and the project's flat timing.

.. code-block:: text

   PASS  slack        60 of 60 items passed       setup +10.7 ps, hold +9.8 ps
   PASS  clocks       port_skew/func/SS/core_clk 0.024639 ns (at most 0.03545), 0 of 1842 port registers over
   PASS  ir           drop/VDD 1.3056 % (at most 1.8), drop/VSS 1.2654 %, at clkbuf_5_1_0__014793_ (222.858, 99.09)
   PASS setup: func slow WNS 13.3 ps      PASS hold: func fast WNS 9.1 ps
   PASS hold: shift fast WNS 9.1 ps       PASS hold: capture fast WNS 7.0 ps

The release build's two top failures (port skew 46.1 ps and ``VDD`` 3.48% at the north edge) did not recur, nor the flat hold misses on the grant inputs. At the fast corner the mean over all registers now lies close to the top's own mean, since both trees are SLVT:

.. list-table:: Mean clock arrival of all registers before the top's own, FF (ps)
   :header-rows: 1

   * - Clock
     - Record 13
     - Record 14 (LVT slice trees)
     - SLVT slice trees
   * - ``core_clk``, mission mode
     - 8.8
     - 13.1
     - 6.5
   * - ``shift_clk0``
     - 8.7
     - 11.1
     - 1.7
   * - ``capture_clk``
     - 12.3
     - 16.5
     - 7.6

The port hold margins (14, 14 and 18 ps) stay, since they cover these offsets with the 5 ps that the ECO aims past zero. The north-edge ``VDD`` drop of the release build was not traced further.

Trial build of the repaired RTL
-------------------------------

The repaired RTL synthesizes to 45,859 slice cells (5,815 um2) against 45,523 (5,718 um2) on the scratch build above. The floorplan derived the slice width from that area and gave 100.224 um, 18,049 um2, over the slice's goal of 17,900 um2, and a top of 570.834 um (116,365 um2, over 115,700). That trial reached its GDS with the top 11.1 ps short at SS on the grant inputs (``grant_bytes[8]`` to ``u_build.u_admit.u_grants.head[5]``, with two hold buffers on the path) and on the AHB read data path.

The outline is part of the frozen design, so the slice keeps its width of 98.928 um. Its rows take the extra cells at about 65% of the free rows, inside the band that the layout targets hold (63 +- 3%).

Clean build
-----------

A fresh clone of 152462e with an empty build folder ran ``make signoff``. Both levels reached their GDS and views with the flow's checks passing (top: setup +8.1 ps at SS and hold +9.8 ps at FF in every mode on the flow's own timing). The die is 566.136 x 203.85 um, since the east region's logic grew to 7,617 um2 and the region to 112.104 um.

.. code-block:: text

   SIGNOFF PASS srg_slice-func: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   srg_slice-shift: drop/VDD 0.084 %, drop/VSS 0.082857 % (at most 0.6)
   srg-func, stopped after these verdicts:
   FAIL  electrical   slew/func/SS: 1 pins over; worst u_pass_stage2.g_lane[1].lane_data[48]$_DFF_P_/D 0.3221 ns (at most 0.32)
   FAIL  ir           drop/VDD: 1.8159 % (at most 1.8), 12.7 mV at u_slice2 (282.312, 100.527)
   PASS  slack, clocks, drc, lvs, equiv, crossings, bench, coverage, gatesim, power and the rest reported

The committed bump feed points had first to be renewed (31de8fe), since the wider die changed them. Two causes followed from the top's failures:

* The slew miss is on a held pass-through net over slice 1. The ECO sized such drivers only when its own session read the load over the limit, and OpenROAD's extraction read this one just under it. The ECO now sizes every held driver whose load comes within 5% of the limit (22a3397). On the rebuilt top its first round sized three drivers, and the later rounds found none left.
* The lattice rule took a 23rd bump position on the 566.136 um die, with pads 0.068 um from the east and west edges, which moved every ``VDD`` column 12.5 um and left slice 2's supply pins midway between two of them. A pad now keeps half the gap between pads (4.5 um) from the die edge (56c56c7), which gives the 22 positions of the scratch build.

The slice's sign-off run above and its shift variant stand: the ECO change reran the slice's ECO rounds, which wrote the same layout (identical digests of ``final.gds`` and ``final.def``), so no later slice stage ran again. The top was rebuilt from its grid stage in a copy of the clean build folder, where each stage is redone when its inputs' content changes, and signed off on e3f2c54.

Sign-off and own checks
-----------------------

.. code-block:: text

   signoff run signoff/srg.toml --record (02:45 to 03:44 UTC on the tree of e3f2c54)
   SIGNOFF PASS srg-func: 30 passed; not applicable: frozen, antenna, faults, record
   slack        setup/func/SS 0.006425 ns, pt_in_data[165] to u_pass_stage1.g_lane[2].lane_data[37]/D
                hold/shift/FF 0.009873 ns, grant_bytes[9] to u_build.u_admit.u_grants.head[4]/D
   electrical   slew/func/SS worst u_pass_stage2.g_lane[5].lane_data[53]/D 0.2925 ns (at most 0.32)
   ir           drop/VDD 1.5154 % at u_slice2 (282.312, 100.527); drop/VSS 1.7934 % at u_slice1 (171.72, 100.143)
   clocks       port_skew/func/SS/core_clk 0.026301 ns (at most 0.03545)
   mutants      all 26 of 30, control 17 of 20

.. list-table::
   :header-rows: 1

   * - Check
     - Before (release 1.0, record 14)
     - This build
   * - Top setup, SS (sign-off)
     - +1.3 ps
     - +6.4 ps
   * - Top hold, FF, every mode (sign-off)
     - +8.0 ps
     - +9.9 ps
   * - Port-register skew, top
     - 46.1 ps (fails)
     - 26.3 ps
   * - Top drop, loss burst
     - 3.48% VDD (fails), 1.78% VSS
     - 1.515% VDD, 1.793% VSS
   * - Slice setup / hold (sign-off)
     - +32.9 / +8.1 ps
     - +25.3 / +10.1 ps
   * - Flat timing
     - hold -0.6 ps (shift), -9.4 ps (capture)
     - setup -8.4 ps (mission, SS), hold -1.0 ps (capture, FF)

The project's own checks on the same build: the four-state reset simulation passes on the RTL and the final netlists of both levels, the scan shift simulation passes with each slice on its own phase, the layout targets pass (slice 64.19% of free rows, SLVT 11.78% and 13.95%, hold buffers 1.11% and 3.31% of cell area), and each level's final netlist is proved equal to its RTL. Flat timing fails on two paths:

.. code-block:: text

   FAIL setup: func slow WNS -8.4 ps, TNS -15.9 ps, failing endpoints: srg to u_slice0 1, srg to srg 1
   FAIL hold: capture fast WNS -1.0 ps, TNS -1.0 ps, failing endpoints: srg to srg 1

The setup path runs from ``u_window.arr_sn[15]`` through 519 ps of the top's repeaters across the die and then the slice's input buffer and a 104 ps hold buffer that the slice's own repair put on ``u_arrival.stage1_sn[15]``. Each level's sign-off passes its half of the path within its budget, and flat timing sees the halves together. The hold miss is on ``grant_bytes[9]`` to ``u_build.u_admit.u_grants.head[4]``, the endpoint that sign-off passes by 9.9 ps in shift and capture. The 10.9 ps between the two readings is more than the 7.6 ps offset of the means that the scratch build showed in capture, and was not traced. Neither miss was mended: both stand in signoff/pending under flat_timing.

The top's shift-power variant, with each slice at 15.8 mW, passes its drop check (0.391% ``VDD``, 0.357% ``VSS``), and its cells and SRAM views draw 17.6 mW, 81.4 mW with the slices and the SRAM estimates. ``make handoff`` copied both levels' views and read the top's back: every scene of shift and capture and the slow and fast scenes of mission mode lie within 1 ps of sign-off, and shift hold now matches it (9.87 ps both). One scene misses:

.. code-block:: text

   FAIL scene func_typical: setup all 102.54 / 104.85, setup into 180.71 / 180.71, setup out 197.32 / 197.32, ... ps, read-back / sign-off TT

Its cause was not traced. It stands in signoff/pending under handoff_readback.

Not run on this build: the release runs of either level, the slice's sign-off run on the final tree (its layout is unchanged, but the grants run gained cases after 152462e), and ``make model``, since rumur is not installed on this machine.
