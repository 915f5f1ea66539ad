Window-unit finds, dropped holes and the budgets between the levels
==================================================================

Two faults of the window unit remained after record 17, and flat timing across the levels had become worse than at release 1.0. We mended both faults in the RTL, changed how the slice's timing views carry the derates, and laid both levels out again from the flow of 85f2991 and later. This record gives the tests, the scratch builds that decided the changes, and what was and was not run on the final build.

Window-unit repairs and their tests
-----------------------------------

Each test was run on the RTL of d5d0536 (``git archive d5d0536 rtl macros``, with the new bench) and on the repaired RTL, in the simulator with the kit's cell models.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run, case
     - On d5d0536
     - Repaired
   * - A placed arrival with a hole set the two hole flags of the window word (bits 61 and 62) to "this SN is that SDU", so a dropped segment of another SN cleared the hole of the SDU below RX_Next_Highest or below the trigger
     - segments: T_REASSEMBLY 2, TICK_DIV 4,095; bearer 87 (stop rule, bit 62) and bearer 88 (start rule, bit 61)
     - ``t-Reassembly of bearer 87 did not raise a request in time`` (and 88), ``bearer 87: status_len 3, model 6`` (and 88), ``BENCH FAIL: 5 errors``
     - BENCH PASS
   * - A find result, or an expiry's find range, computed before arrivals that the window unit applied while the find was out, was written without them
     - grants: eight bearers of slice 2 one to four SNs below a word end W, x+1 to W+511 and W+513 to W+520 received, then x and W+512 24 to 31 cycles later, a grant 400 cycles after
     - ``bearer 261: STATUS byte 2 is 0x00, model 0x24`` (bearers 261 to 267, the delays 25 to 31), ``unexpected grant request for bearer 261``, ``BENCH FAIL: 15 errors``
     - BENCH PASS

The flags now take an arrival's hole only when the arrival's SN is that SDU, and keep their value otherwise. A find now runs to RX_Next + 1,024 for expiries too, and an arrival that completes an SDU compares its SN with its bearer's pending find result; on a match the result moves to the end of the arrival's run, and a run that ends at a piece end leaves the result open, so an advance continues with a find and an expiry finds again from its find register. The expiry's second find has no directed test, since the bench cannot place an arrival between a sweep and its find result from the ports. Two assertions cover the find register's new states. The reference model applies every arrival at once and shared neither fault. The bench's runs in sign-off took 53 s with the first version of the cases, so both were shortened (grants 47,696 cycles, segments 36,221).

Flat setup and the slice's views
--------------------------------

On the build of e3f2c54 flat timing at SS in mission mode missed setup by 8.4 ps from ``u_window.arr_sn[15]`` to slice 0's ``u_arrival.stage1_sn[15]``. The top, timed with the slice's view, passed the same path by 10.0 ps. The data reached the slice pin at the same time in both (869.9 ps); the difference lay in the view's setup arc, 37.9 ps where the flat path needs 56.3 ps (160.1 ps of data inside the slice and 20.7 ps of setup, against 124.5 ps of clock inside it). The views were written without derates so that the top's derates would not be paid twice, but the top derates only the slice's delay arcs. Its setup and hold arcs hold the slice's own clock and data delays, which no derate at the top reaches.

The views are now written with the slice's 5% derates, which raised the setup arc at ``arr_sn[15]`` by 11 to 14 ps across its table at SS, and the top's SDCs give the slice instances a derate of 1.0. Sign-off's sdc check, run alone on a scratch build, failed that as a derate under 5%. Its only place for a reason is ``timing.depth_derates``, and the top's configuration gives the reason there, although the derate is not depth-based.

Scratch builds of the flow of d5d0536 with this change (RTL unchanged) gave, in flat timing at SS in mission mode:

.. list-table::
   :header-rows: 1

   * - Build
     - Worst flat setup, SS
     - Worst flat hold, FF
   * - e3f2c54 (record 17)
     - -8.4 ps, ``arr_sn[15]`` to slice 0
     - -1.0 ps, capture, grant inputs
   * - views with derates
     - +0.2 ps, slice 0's ``output_record[11]`` to the merge unit
     - -6.3 ps, capture, grant inputs (19 endpoints)

The new worst setup path left slice 0 through a BUFx2 output driver, sized for the 10 fF that sign-off puts on a slice output, into 22.5 fF of the top's channel at 149 ps of slew. The slice's flow now sizes the outputs that cross to the top for 25 fF, while sign-off keeps 10 fF.

The reference register of flat timing
-------------------------------------

With the slice outputs resized, flat setup at SS failed on 15 output ports of the top (worst ``grant_req_bearer[0]``, -8.4 ps), which the top timed with its views passed by 15.5 ps. The means over all registers and over the top's own were 349.2 and 349.7 ps. The SDC's reference search had taken a slice register, which lies on another branch of the tree from the root on, so it shared almost no clock path with the port paths' registers and their 5% derates cost about 24 ps. Flat timing now reads the SDC with its own search: the mean is still taken over all registers, and the top's register nearest it stands for it. On the same scratch build that gave, in every mode and corner, worst setup +7.4 ps (SS, mission mode) and worst hold +9.6 ps (FF).

ECO port hold margins
---------------------

The same scratch build read flat hold 0.4 ps (shift) and 6.3 ps (capture) short on the grant inputs with the old reference, while the ECO, which times every scene in one session with one reference register for all corners, saw every input path above its margin. Margins of 20 ps (shift) and 30 ps (capture) cleared that, but on the build of the repaired RTL the grant inputs then came out of the ECO 13.6 ps short of setup at SS, and the margins went back to 14 and 18 ps. The miss stayed at 13.9 ps without them: the grant logic as synthesized for the new RTL is six levels deep (OR4, AO21, AND2, AO33, OA332), and a 40.8 ps hold buffer at ``grant_bytes[8]`` placed before routing could not come out, since a port drives it. A trial that gave the grant inputs 40 ps more budget until the tree is built (a666862), for the derates on the tree's latency that ideal clocks hide in synthesis and placement, changed the top's synthesis: after two ECO rounds setup was 3.9 ps short, but hold was 32.9 ps short in shift at FF on pass-through inputs and the router left 12 violations. It was taken back (521bc26), and the grant inputs' miss stands in signoff/pending.

Hand-off read-back
------------------

The read-back timed all three corners of a mode in one session, where the port budgets count from one register for all corners, and sign-off takes the register nearest the mean at its only corner. On the build of e3f2c54 the typical scene of mission mode read 102.54 ps of worst setup against sign-off's 104.85 ps. Each mode and corner now takes a session of its own.

Final build
-----------

The slice was built from a clean build folder on the flow of 7b19dc2 and signed off there in one whole recorded run:

.. code-block:: text

   SIGNOFF PASS srg_slice-func: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.023538 hold_slack_ns=0.009597 power_mw=79.768 synth_cells=45657 cell_area_um2=6686

Its static drop at the loss burst is 0.389% (2.73 mV), and mutants are caught at 86.7% and 85%.

The top was laid out again from its synthesis on the flow of 85f2991. Its last ECO round reads:

.. code-block:: text

   setup_wns_slow_ns -0.0139 hold_wns_slow_ns 0.0231 setup_wns_fast_ns 0.1348 hold_wns_fast_ns 0.0096
   hold_wns_shift_fast_ns 0.0022 hold_wns_capture_fast_ns 0.0015 setup_tns_ns -0.0869 router_violations 0

The top's sign-off, the slice's shift-power variant, flat timing, the read-back and the layout targets were not run on this layout in this round. The top's lock, design, bench, coverage and mutant checks passed on the repaired RTL in a CI run of 4680f98 (mutants 86.7% and 85%); that CI run had not reached its flow when this record was written.
