The slices at 63%, and one sign-off run from a clean checkout
=============================================================

Record 13 closed both levels on the build of 913aa4a, with the slice at 60.0% of its free rows, where the specification asks for 63%, and with the two recorded sign-off runs made at different commits. This round narrowed the slice to the outline goal, closed both levels again on the new outline, and ran ``make signoff`` once from a clean clone. The RTL is unchanged (frozen at 77027fa). Builds named "scratch" below ran the top from copies of the clean builds' synthesis netlists and slice views, with the flow of the working tree at the time; each is the same, stage for stage, as a clean build of the commit that followed it, since every stage is stamped by the content of its inputs.

The outline
-----------

The slice's floorplan script sized its rows from the synthesized cell area grown by 1.15 and counted a full 1.08 um halo on every side of every macro. The growth factor was right: the routed slice of record 13 held 1.151 times its synthesized area (6,583 um2 for 5,718 um2). The macro area was not. The bitmap columns stand against the core edges, so their outer halos lie outside the rows, and a row is lost over a macro's whole width once a halo reaches into it. The script now counts exactly those rows (6,629 um2 where it had assumed 7,169 um2), and the width falls from 101.952 um to 98.928 um.

.. list-table::
   :header-rows: 1

   * - Level
     - Goal
     - Record 13
     - This round
   * - srg_slice
     - at most 17,900 um2
     - 18,360.5 um2 (101.952 x 180.09 um)
     - 17,816.0 um2 (98.928 x 180.09 um)
   * - srg
     - at most 115,700 um2
     - 117,740 um2 (577.584 x 203.85 um)
     - 115,352 um2 (565.866 x 203.85 um)

The east region is 111.834 um wide for the 7,591 um2 of synthesized cells in its group, which now takes the gates that join it by their neighbours (below); it was 111.456 um for 7,565 um2.

What the narrower slices broke, and the fixes
----------------------------------------------

**Top placement (commit 0dd0f70, -278 ps).** The first clean build placed the top 278 ps short of the period, where record 13's placement had met it by 19.9 ps. Global placement alone had put six gates west of the last slice, up to 110 um from every load: synthesized buffers with up to 509 loads and the window banks' 64-bit read selects. None of them belonged to a region, because the walk that assigns gates to the east region skips nets of more than 64 pins, and the east region kept them out. A scratch placement with only the core clock mux changed read -152 ps, so the old placement had been a fortunate one. Such a gate now joins the east or west group when every grouped cell beside it is there and it touches no port or slice (201 gates). Placed WNS came back to +19.9 ps on two different synthesis netlists (commit 337f836).

**Slices late (commit 6717e7a).** The core's clock mux is now placed by the floorplan, 7 um east of ``clk`` in the middle of the south channel (review finding C3), and held while the tree is built. The top's tree came about 50 ps faster than in record 13 (register mean 357 ps at SS against 390 ps), and the slices came 6 to 28 ps after the top's mean on the routed wires, with no delay cell left to take out. Flat setup missed by 12.6 ps (271 endpoints) and sign-off's setup by 1.4 ps. The tree stage now aims the slices 10 ps before the mean, since routing made them 3 to 12 ps later than its estimate, and puts delay cells behind the core's mux while a slice would still come late; the first ECO round does the same on the routed wires (commit 846f825).

**Crossings (commit 6717e7a).** The fabric's scan chain ended on the request register of the fabric-to-core handshake, so that register also drove ``scan_out[47]``, and sign-off's crossings check refused the synchronized crossing. The chain stitching now moves a flop that launches a crossing back from the end of its chain (commit 846f825).

**The flow's own check (commit 6717e7a).** The flow check read the last ECO round's setup, which the layout tool times on its own extraction: -6.4 ps on the top, where OpenROAD's extraction of the same layout, which the ECO rounds and sign-off use, read +5.0 ps. ``make signoff`` stopped there, before any sign-off run. The check now times the finished layout on ``final_rcx.spef`` (commit 846f825).

**The grant inputs (commits 77cdd7b and 9f98b31).** Sign-off times the top flat, so the port budgets count from the mean over the slices' registers as well, and it read the grant inputs' setup 5.6 and 5.8 ps worse than the ECO's own session on two scratch builds. A hold pad of 83 ps (HB3) on ``grant_valid`` had been chosen by the pad loop, which kept only 5 ps of setup. The ECO's hold repair, setup repair and pads now keep 8 ps of setup, and hold buffers on paths with less come out and are repaired again.

.. list-table:: Scratch and clean builds of the top (ps; flat timing is the project's own check)
   :header-rows: 1

   * - Build
     - Slices from the top's mean, SS
     - Sign-off setup
     - Flat setup, func SS
     - Flat hold FF, shift / capture
   * - 6717e7a (clean)
     - +6.0 to +28.3
     - -1.4 (16 endpoints)
     - -12.6 (271)
     - +9.0 / +9.0
   * - scratch: late-slice fix, chain ends (846f825)
     - -2.3 to +5.2
     - -3.0 (9), ``grant_valid``
     - -2.9 (6)
     - +6.3 / -2.7 (5)
   * - scratch: guard 6 ps (77cdd7b)
     - the same
     - -0.35 (2), ``grant_valid``
     - +0.2
     - +2.8 / -5.9 (9)
   * - scratch: guard 8 ps (9f98b31)
     - the same
     - passes (60 of 60)
     - +3.3
     - -0.6 (4) / -9.4 (16)

Where the SLVT cells come from
------------------------------

``make LEVEL=srg vt-stages`` counts the cells of each threshold voltage in every stage's DEF and sorts the SLVT cells that each stage adds. On the build of 913aa4a the top went from 8.1% SLVT at synthesis to 21.5% after the tree stage, almost all of it (8,049 cells) from the setup repair after the tree resizing cells to SLVT, and ended at 19.9%. On the closing build (commit 9f98b31) the same stage resized 2,744 cells to SLVT, and the top ends at 13.1%:

.. code-block:: text

       stage     cells       RVT       LVT      SLVT    SLVT %    +clock     +hold   +buffer    +logic  +resized
       synth     54148     44977      5674      3497       6.5         0         0         0         0         0
       place     61972     44251     12023      5698       9.2         0         0      2908         3      1336
         cts     65469     46623      9520      9326      14.2      1265         0        14       129      2744
      groute     68277     48927     10477      8873      13.0         0         0      1179        66       885
         eco     68398     48995     10478      8925      13.0         3        45         0         0         8
       final     68440     49027     10477      8936      13.1         0         0         0         0         0

Each SLVT cell that a repair added or resized after synthesis, and that is still SLVT at the end, was tried alone at LVT and at RVT on the finished layout (flow constraints, OpenROAD's extraction, setup at the slow corner and hold at the fast corner in mission mode only; shift and capture were not timed), and put back. Of 6,625 such cells, 6,446 keep setup through themselves at or above zero at RVT and 170 only at LVT; 9 need SLVT. With 5 ps of setup kept, 62 need SLVT. On the build of 913aa4a the figures were 11,239 at RVT, 51 at LVT and 39 needing SLVT, of 11,329. The repairs take SLVT on cells that RVT would serve; the clock tree's 1,265 SLVT cells are SLVT by the top's setting. The scripts that made the second count are scratch scripts and are not committed; the count by stage is ``make vt-stages``.

The port hold margin
--------------------

The port hold margin is set by mode from the offsets that record 13 measured on the build of 913aa4a (the mean over all registers 8.8, 8.7 and 12.3 ps before the top's own mean at FF in mission, shift and capture mode), plus the 5 ps that the ECO's hold repair aims past zero: 14, 14 and 18 ps. On the closing build the offsets are larger, 13.1, 11.1 and 16.5 ps, because the slices come 17 to 29 ps before the top's registers at FF while they lie within 5.5 ps of them at SS (flat, mid of early and late arrival):

.. list-table::
   :header-rows: 1

   * - Corner
     - Top
     - Slice 0
     - Slice 1
     - Slice 2
     - Slice 3
     - All registers
   * - SS, mission mode
     - 403.9
     - 409.4
     - 401.8
     - 402.4
     - 408.3
     - 406.2
   * - FF, mission mode
     - 273.0
     - 254.5
     - 248.9
     - 248.0
     - 255.6
     - 259.9
   * - FF, capture
     - 378.3
     - 357.5
     - 351.2
     - 350.4
     - 353.1
     - 361.8

The slices' own trees are LVT, and their latency falls from 170 ps at SS to 104 ps at FF (their timing views, at 40 ps of slew), by 39%, while the top's SLVT tree falls by 32%. The margins were not raised to the new offsets, since sign-off's hold passes in every mode on this build and a larger margin takes setup from the grant inputs, which sign-off passes by a few ps. The project's flat timing reads the grant inputs' hold in capture 17 ps worse than sign-off does (below).

The slices' trees in SLVT, tried on a scratch build
----------------------------------------------------

The slices come early at FF because their own trees are LVT, while the top's tree and the slices' clock muxes and delay cells are SLVT. A scratch build of the working tree of commit 4bad375 with ``set clock_vt SL`` in the slice's settings, both levels built again from synthesis (the top's synthesis reads the slice's new timing view), gave:

* the slice's latency 143.3 ps at SS and 96.3 ps at FF at 40 ps of slew (it falls by 33%, the top's tree by 32%), against 170.0 and 103.9 ps with LVT;
* the slice's flow setup +18.2 ps and hold +9.3 ps at FF (+24.4 and +4.3 ps with LVT);
* the slices -2.9 to +5.8 ps from the top's mean at SS after the second ECO round;
* flat timing passing in every mode and corner: setup +13.3 ps at SS in mission mode, hold +9.1 ps (mission mode and shift) and +7.0 ps (capture) at FF;
* sign-off's slack check alone on that layout passing with setup +10.7 ps and hold +9.8 ps (60 of 60 items), where the build of this run reads +1.3 ps and +8.0 ps.
* sign-off's clocks check alone passing (27 of 27 items), port-register skew 24.6 ps at SS in mission mode; its drop check did not run, since that scratch build had no slice GDS.

This was not taken into the release. It changes the slice's layout and both levels' sign-off runs, and a whole clean run did not fit in the time left; it is the first item for the next round.

The clean run
-------------

``make signoff`` ran once in a fresh clone of commit 4bad375 with an empty build folder, from 19:51 to 21:47 UTC (1 h 56 min; the flow took about 40 min of it). It ended with exit status 2. The verdict lines:

.. code-block:: text

   SIGNOFF PASS srg_slice-func: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL srg_slice-shift (not signed off): 1 passed; failed: record; not run: ...
   SIGNOFF FAIL srg-func (not signed off): 28 passed; failed: ir, clocks; not applicable: frozen, antenna, faults, record
   SIGNOFF FAIL srg-shift (not signed off): 1 passed; failed: record; not run: ...

The slice passes, goals included. Both shift-power variants pass their drop check, and fail only the record check: ``make signoff`` asked them to record their figures, and a run of the drop check alone has none to record ("the checks that ran gave no figure"). Commit 6c73da8 takes ``--record`` off those two runs. The top fails two checks:

* ``clocks``: the latest of the top's 1,842 port registers lies 46.1 ps after their mean at SS in mission mode (limit 35.45 ps), a pass-through stage 2 register on the north edge (``u_pass_stage2.out_tag[1]``), 8 registers over; 37.6 ps at TT.
* ``ir``: the ``VDD`` drop reads 3.48% at the loss burst (limit 1.8%), 24.4 mV on the top row's rail at the north edge between x = 160 and 240 um, where 596 of the 597 cell terminals below 690 mV (a 1.4% drop) lie. The north edge holds the pass-through output pins on M5 there. We did not trace why that rail is cut off from the M5 straps on this die and was not on the 577.584 um one.

Excerpts of each level's check groups:

.. code-block:: text

   srg_slice
   slack     pass setup/func/SS: 0.032911 ns (at least 0), u_cascade.g_window[29].group_offset[2]$_DFFE_PP_/QN to u_cascade.encoded_start[1][8]$_DFFE_PP_/D
   slack     pass hold/capture/FF: 0.008138 ns (at least 0), cfg_init_bearer[2] to u_init.bearer[2]$_DFFE_PP_/D
   clocks    pass port_skew/func/SS/core_clk: 0.013356 ns (at most 0.03545); 0 of 1110 port registers over
   ir        pass drop/VDD: 0.39771 % (at most 0.6); drop/VSS: 0.42257 % (at most 0.6)
   power     pass total: 79.68 mW on the run test=workload, mode func, corner TT
   goals     pass die_area_um2: 17816 (at most 17900)
   srg_slice-shift ir pass drop/VDD: 0.080429 %, drop/VSS: 0.081 % (at most 0.6)

   srg
   slack     pass setup/func/SS: 0.001346 ns (at least 0), grant_bytes[6] to u_build.u_admit.u_grants.head[1]$_DFFE_PP_/D
   slack     pass hold/capture/FF: 0.008037 ns (at least 0), grant_bytes[1] to u_build.u_admit.u_grants.ring[31]$_DFFE_PP_/D
   clocks    fail port_skew/func/SS/core_clk: 0.046077 ns (at most 0.03545), u_pass_stage2.out_tag[1]$_DFF_P_/CLK at 0.4536, mean 0.4076; 8 of 1842 port registers over
   clocks    pass slew/func/TT: 23.618 ps (at most 60); 0 of 13666 pins over
   ir        fail drop/VDD: 3.4801 % (at most 1.8), 24.4 mV at output40841 (220.293, 203.85)
   ir        pass drop/VSS: 1.7843 % (at most 1.8), 12.5 mV at u_slice1 (171.72, 100.143)
   power     pass total: 389.7 mW on the run test=workload, mode func, corner TT
   crossings pass synchroniser/u_regs_fabric*config_request: 3 crossings
   goals     pass die_area_um2: 1.1535e+05 (at most 1.157e+05)
   lvs       pass opens: 0 of 70672 nets open; drc pass deck: ran 258 rules
   srg-shift ir pass drop/VDD: 1.2821 % (at output40841), drop/VSS: 0.37371 % (at most 1.8)

The project's own checks on the same build, in the same call:

.. code-block:: text

   reset-sim slice_rtl, top_rtl, slice_netlist, top_netlist: PASS
   scan-sim slice: PASS; scan-sim top: PASS; scan-sim phases: PASS (within 0.125 ns of k x 1.250 ns)
   PASS setup: func slow WNS 3.3 ps;    PASS hold: func fast WNS 5.9 ps
   PASS hold: shift slow WNS 19.6 ps;   FAIL hold: shift fast WNS -0.6 ps, TNS -1.5 ps, failing endpoints: srg to srg 4
   PASS setup: capture slow WNS 939.4 ps; FAIL hold: capture fast WNS -9.4 ps, TNS -70.7 ps, failing endpoints: srg to srg 16
   PASS utilization: 63.64% (6640.0 um2 of cells in 10433.4 um2 of free rows), wanted 60% to 66%
   PASS slvt_share: 8936 of 68440 cells in SLVT (13.06%, at most 32%)
   PASS hold_buffer_area: 3783 hold buffers, 283.0 of 10549.8 um2 of cells (2.68%, under 7%)

The flat hold misses are on the grant inputs (``grant_bytes`` to ``u_build.u_admit.u_grants.ring``). Flat timing counts the port budgets from the mean over all registers, which at FF lies 11 to 17 ps before the top's own (above), while sign-off counts them from the top's own registers and passes the same endpoint by +8.0 ps. The scratch build with the slices' trees in SLVT passes both.

.. list-table:: Record 13 (build of 913aa4a) against this run (build of 4bad375)
   :header-rows: 1

   * - Figure
     - Record 13
     - This run
   * - Slice outline, routed utilization
     - 18,360.5 um2, 60.0%
     - 17,816 um2, 63.6%
   * - Top outline
     - 117,740 um2
     - 115,352 um2
   * - Slice setup / hold (sign-off)
     - +33.3 / +5.1 ps
     - +32.9 / +8.1 ps
   * - Top setup / hold (sign-off)
     - +6.7 / +10.0 ps
     - +1.3 / +8.0 ps
   * - Port-register skew, top (limit 35.45 ps)
     - 25.4 ps
     - 46.1 ps (fails)
   * - Drop, slice (limit 0.6%)
     - 0.389%
     - 0.398% VDD, 0.423% VSS
   * - Drop, top (limit 1.8%)
     - 1.33% VDD, 1.74% VSS
     - 3.48% VDD (fails), 1.78% VSS
   * - Drop in shift, slice and top
     - 0.068% / 0.078%, 0.28% / 0.34%
     - 0.080% / 0.081%, 1.28% / 0.37%
   * - Power at the loss burst, slice and top (estimates)
     - 79.47 mW, 390.2 mW
     - 79.68 mW, 389.7 mW
   * - Flat timing: setup func SS / hold shift FF / hold capture FF
     - +8.5 / +9.4 / +2.8 ps
     - +3.3 / -0.6 (4) / -9.4 (16) ps
   * - SLVT share, slice and top
     - 13.7%, 19.9%
     - 13.7%, 13.1%
   * - Hold buffers, slice and top
     - 1.04%, 2.16%
     - 1.13%, 2.68%
   * - Synthesized cells, top
     - 54,267
     - 54,148

runs/signoff.csv holds the figures of the two whole runs, written by ``--record``.

Noticed and left alone
----------------------

* The top's placement is sensitive: with the old groups, a change of one cell's place in the floorplan moved placed WNS from +19.9 to -152 ps. With the wide-net gates grouped, two netlists placed at +19.9 ps, but a third draw has not been tried.
* The GDS merge wrote a GDS from a DEF cut to 2,000 bytes without an error (scratch run of review finding C1); sign-off's LVS would refuse such a GDS, and the flow does not.
* The RVT fast-corner Liberty gives no A to Y arc for XOR2 and XNOR2 (STA-1122, "passed by"), so the flow's sessions time no fast-corner hold through those RVT cells.
* The delay cells behind the core clock mux take the name of the slices' delay cells (``block_clock_delay_``).
* The port hold margin was not set again from the closing build's offsets; the offsets and the reason are given above.
* The handed-off SDCs source the sign-off command's ``sdc.tcl`` for their port budgets, which an integrator without that command cannot read.
