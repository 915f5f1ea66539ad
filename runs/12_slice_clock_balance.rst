The slices' clock balance on the routed wires
=============================================

Record 11 left flat timing across the hierarchy open: the slices' registers met the top's mean arrival of ``core_clk`` only on the tree builder's estimate, and came 19 to 47 ps after it once routed. This round found the rest of the error, moved the balance onto the routed wires, and timed the views on the extraction that the ECO and sign-off use. On the build of commit 499b886 three slices lie within 1.5 ps of the top's mean at SS and the fourth 24.9 ps after it, and flat setup in mission mode misses by 7.0 ps where it missed by 31.6. But the top's recorded sign-off run on that build failed port-register skew (100.6 ps against 35.45 ps) and missed slack by a few ps, where the build of 55e1014 passes both, so the flow was taken back to 9ed076a (commits 5e76b87 and ad7a7d9). The build of 55e1014 (record 11) stays the signed-off layout; the attempt's flow stands at commit 499b886 for the next round.

Where the balance went wrong
----------------------------

Each figure here was read in a scratch timing session on the build named, from the ECO's log, or from the project's flat timing check.

* The tree builder counts a hardened block's latest register (183 ps in the slice's view) where the mean (about 160 ps) is wanted. With the slices' muxes held beside the ``clk`` pin, the slices came 25 to 27 ps before the top's registers on the estimate (first build of this round, tree stage).
* A slice's mean register latency grows with the slew at its clock pin. On the slice's final layout it is 160.3 ps at no slew, 167.2 ps at 40 ps and 173.6 ps at 100 ps of slew at SS. The top drives the slices' pins with 36 to 111 ps of slew, and the views gave the latency at none. On the first build of this round the ECO put the slices within 4 ps of the top's mean, and flat timing found them 10 to 21 ps after it.
* The views were timed on the layout tool's own extraction, which leaves the vias' resistance out. We checked that setting the cuts' resistance in the database does not change that extraction (same SPEF to the byte). The ECO and sign-off time OpenROAD's extraction, which has it.
* Routing moved each slice's arrival by -24 to +40 ps from the estimate, and differently in each build. The tree builder joins each slice's pin to the tree of the eight scan-stage registers in front of that slice, which stand up to 125 um from the slice's pin, and on the build of 499b886 it drove slice 3's pin from a buffer 61 um off it, behind a 177 um trunk, with 111 ps of slew at the pin.
* In capture, the test routes were padded at SS with BUFx2 in RVT, whose delay halves from SS to FF (23.3 ps a pad at SS, 11.6 at FF in the layout of 55e1014) where the SLVT tree keeps about two thirds: 14 such pads clocked slice 0 63 ps before the core registers at FF.

What the attempt changed (commits 99eb992 and 499b886, taken back)
------------------------------------------------------------------

* The clock muxes of the four slices keep their places beside the ``clk`` pin while the tree is built. The core's and the fabric's are left free to move, as before; with the core's mux held too (first build), the top's own setup at sign-off fell to -15.7 ps.
* After the tree stage's electrical repair, each slice gets BUFx4f delay cells in LVT right behind its clock mux, as many as bring its registers nearest the top's mean on the estimate, so that the functional and test clocks move alike.
* The first ECO round, on OpenROAD's extraction of the routed layout, may add up to four such cells beside the mux, or take all but one out; every round then changes the threshold voltage of single delay cells (SLVT, LVT or RVT) while that brings the slice at least 0.5 ps nearer. The three flavours have the same outline and pins, so such a change keeps its wires, and the ECO now keeps them.
* The slice's views write its mean register latency at clock-pin transitions of 0 to 200 ps, and the tree stage and the ECO read it at the slew that each slice's pin sees.
* A new stage, ``final-extract``, runs OpenROAD's extraction with the vias' resistance on the finished layout, and the views (Liberty, SPEF and latency) are timed on it. The slice's Liberty views changed with it, so the top was built again from synthesis; the slice's layout and GDS did not change.
* The test routes' pads are BUFx2 in SLVT.
* Slew or capacitance over its limit now starts an ECO round, which repairs it and makes the driver of a dont_touch pass-through net stronger in place. Two lanes had read 0.37 ns of slew against 0.32 ns at sign-off in the first build. On build C the first round took two such drivers from INVx13 in RVT to SLVT; its own timing still read 337 and 329 ps at their loads after the change, and sign-off's electrical check passes on the finished layout.
* A third ECO round repairs what the second round's routing moved.
* The two copies of the procedure that reads a clock arrival became one, with the other clock procedures, in ``flow/clocks.tcl``.

The slices against the top's mean
---------------------------------

Positive is later, ps, at SS in mission mode, with each slice's latency at its pin's slew. Build of 499b886.

.. list-table::
   :header-rows: 1

   * - Stage
     - u_slice0
     - u_slice1
     - u_slice2
     - u_slice3
   * - Tree stage, estimate (delay cells)
     - -0.9 (2)
     - +1.5 (2)
     - +0.7 (3)
     - +6.3 (2)
   * - Routed, before the first ECO round
     - +7.8
     - -13.4
     - -23.5
     - +46.2
   * - After the first round's trim
     - -1.2 (2 swaps)
     - -0.5 (1 added, 1 swap)
     - -0.1 (1 added, 1 swap)
     - +25.0 (1 taken out, 1 swap)
   * - Finished layout, OpenROAD's extraction
     - +0.8
     - +1.5
     - -0.5
     - +24.9

Slice 3 keeps one delay cell, in SLVT, and no change that keeps the wires makes it earlier.

Builds
------

Each build ran from the tree stage or from synthesis in a folder of its own, with the slice built by the same flow (its layout came out unchanged each time). Flat timing is the project's check on the build's final netlists and views; sign-off is the sign-off command's slack and electrical checks run alone.

.. list-table::
   :header-rows: 1

   * - Build
     - Flat timing: setup SS func / hold FF shift / hold FF capture
     - Sign-off slack and electrical
   * - 55e1014 (record 11)
     - -31.6 (622) / -0.4 (3) / -16.2 (138)
     - passes: setup +2.8, hold +2.1 and +1.9
   * - A: every mux held beside ``clk``, delay cells trimmed, latency at no slew, views on the layout tool's extraction
     - -29.3 (616) / met / met
     - setup -15.7 (104 endpoints); slew 0.373 ns at 2 pass-through inputs
   * - B: as A with the core's mux free, the latency at the pin's slew, the views on OpenROAD's extraction, held drivers sized
     - -8.2 (71) / -10.0 (72) / -15.3 (83)
     - setup -1.2 (15); hold -4.1 in shift and -3.9 in capture; electrical passes
   * - C: as B with a third ECO round (commit 499b886)
     - -7.0 (71) / -9.7 (71) / -14.9 (83)
     - setup -1.3 (16); hold -4.1 in shift and -3.7 in capture; electrical passes

Figures in ps, failing endpoints in brackets. In every build flat hold is met at SS and in mission mode at FF, and flat setup is met in the test modes. On build C every slice's scan flops lie within 37 ps of its phase at both corners, and the top's own within 117 ps of theirs (limit 125 ps).

Where flat timing still misses
------------------------------

* Mission-mode setup at SS misses by 7.0 ps on 71 endpoints; the three worst that the check reports are the pass-through's lane 0 inputs (``pt_in_data``). Slice 3's 24.9 ps moves the mean over all registers about 4 ps later than the top's own, and the top's own setup on these paths is short by 1.3 ps.
* Hold at FF in shift (-9.7 ps) and capture (-14.9 ps) falls on the pass-through's lane 0 inputs (``pt_in_data``). The delay cells move the test clocks with the functional one, but the test routes' pads were matched at the tree stage, at SS, and were not trimmed again on the routed wires. In capture at FF, flat timing puts slices 0 to 2 17.9, 25.6 and 40.8 ps before the top's registers and slice 3 13.0 ps after them.

The next steps are to trim the test routes' pads on the routed wires at FF in the ECO, as the delay cells are trimmed at SS, to give each slice's pin a buffered way of its own from its mux, apart from the scan-stage registers' tree, and to hold the top's port registers to the skew limit (below).

The top's own sign-off
----------------------

The three ECO rounds chase the same few endpoints: the pass-through's lane 0 inputs carry four hold cells (about 290 ps at SS) for hold in the test modes at FF, and their setup at SS is then short by about as much as the last round's routing moves them. The third round on build C read setup -0.5 ps and hold -2.9 and -3.6 ps before its repairs, and sign-off read -1.3, -4.1 and -3.7 ps after them. These misses stood in ``signoff/pending`` as ``srg:slack`` for the recorded run, and went with the flow.

Noticed and left alone
----------------------

* The top's SLVT share rose from 12.8% (build of 55e1014) to 23.2% of its cells (limit 32%); its placed netlist had 8.8%. We did not trace which repairs took them.
* The top's own scan flops shift up to 117 ps after their phase in flat timing (limit 125 ps), against 88 ps on the build of 55e1014.
* The slice's SIGNOFF PASS and its figures are unchanged: its layout and GDS are the same bytes as in record 11, and only its views changed.

Recorded runs on the build of 499b886
-------------------------------------

Both at commit 499b886, each level whole, in all three modes. The slice's shift variant was not run again, since its layout did not change; the top's was stopped once the run below had failed.

.. code-block:: text

   SIGNOFF PASS srg_slice-func: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF FAIL srg-func (not signed off): 28 passed; failed: clocks; open: slack; not applicable: frozen, antenna, faults, record
   FAIL  clocks       24 of 27 items passed
         fail port_skew/func/SS/core_clk: 0.10059 ns (at most 0.03545), u_pass_stage2.out_tag[1]$_DFF_P_/CLK at 0.5191, mean 0.4185; 82 of 1842 port registers over
   OPEN  slack        57 of 60 items passed
   PASS  electrical   19 of 19 items passed
   PASS  ir           2 of 2 items passed

The slice's figures are those of record 11 (setup +33.3 ps, hold +5.1 ps, 79.47 mW). The top read 388.96 mW over the loss burst, a worst static drop of 1.74% of the supply, and clock-pin slew of 35.7 ps at TT. The port registers over the skew limit hang on the core tree's branch to the north-west corner of the north channel, 100 ps after the mean at SS: with the slices' muxes held at the ``clk`` pin, the core's mux stayed beside them at the south edge (on the build of 55e1014 the tree builder had moved it among the core registers in the north-east), and the branch to that corner runs some 600 um from it, through seven tree buffers, a clock gate and a buffer of its own. The project's own checks on this build: scan shift simulation and four-state reset simulation pass at both levels, the layout targets pass (top hold buffers 2.70%, SLVT 23.2%), and CI passed from a clean clone, whose build gave the same final DEF and slice GDS to the byte.
