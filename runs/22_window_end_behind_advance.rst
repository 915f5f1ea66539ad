A descriptor judged against the RX_Next before an advance
=========================================================

One line of the slice's arrival pipeline, the compare that puts an arrival in the third piece of its window, could take ``stage4_base[8:1]`` in place of ``stage4_base[8:0]`` and still pass every bench run. This record gives the bench case that the fault fails, and sign-off's function checks at both levels on the bench with it. No RTL, constraint or flow file changed, so the layouts and figures of run record 21 stand.

The fault
---------

With the fault, an arrival whose position in the word of RX_Next lies between half of RX_Next's position and RX_Next's own is not taken as a third-piece arrival, so its run is not cut at the window's end. By a reading of the RTL: while the window base that the slice gets is current, the bit of RX_Next itself reads missing and stops the run at the same place, and only the flag that says the run reached its piece's end differs. That flag then reserves a place in the slice's find queue, and sends no find, since a find from the window's end would cover nothing. The run differs when the base lags: the top may judge a descriptor against the RX_Next from before an advance whose arrival result has not yet been applied (the specification's Arrivals section). The bits from that older RX_Next up then read received in the lap below, and the faulted run carries on over them.

The bench case
--------------

The windows run has a case on one bearer of each slice (bearers 24, 152, 280 and 408, 8975404). RX_Next is B, with B[8:0] drawn from 2 to 471. B+1022 and B+1 to B+k (k from 1 to 20) are received, and t-Reassembly expires, which takes RX_Highest_Status to B+1023. Then B is sent, and B+1023 as soon as the design takes it. B's advance takes RX_Next to B+k+1, and the slice judges B+1023 against B. Its run must stop at B+1024, so RX_Highest_Status moves to B+1024. After the next expiry a grant's STATUS PDU is checked against the model, and a hand-worked expectation holds the model to ACK_SN B+1024 with four NACK entries, the first from B+k+1 over 255 SNs.

The case fails unless B+1023 is accepted within six cycles of B (f62bb91), so that it cannot pass without reaching the state it is for. On the design B+1023 is taken four cycles after B, and a probe in a scratch copy of the bench saw B's arrival result leave slice 0 eight cycles after B entered it.

The bench was built with Verilator 5.046 (``--binary --timing``) in scratch copies of the tree, with the fault written into ``rtl/srg_slice_arrival.sv``, ``STAGES`` set to 1 in ``rtl/srg_slice.sv``, or a wait put between the two descriptors, as each row says:

.. list-table::
   :header-rows: 1

   * - RTL
     - Bench
     - Windows run
   * - faulted, STAGES 4
     - fc78cdf
     - BENCH PASS
   * - faulted, STAGES 4
     - 8975404
     - BENCH FAIL, on all four bearers
   * - faulted, STAGES 1
     - 8975404
     - BENCH FAIL, on all four bearers
   * - as committed, STAGES 4
     - 8975404
     - BENCH PASS (and the other eleven runs)
   * - as committed, STAGES 1
     - 8975404
     - BENCH PASS
   * - faulted, STAGES 4, B+1023 six cycles after B
     - f62bb91
     - BENCH FAIL, on all four bearers (PDU lengths)
   * - as committed, STAGES 4, B+1023 seven cycles after B
     - f62bb91
     - BENCH FAIL, on all four bearers ("accepted 7 cycles after ...; the case needs it within 6")
   * - as committed, STAGES 4
     - f62bb91 with the bound at four cycles and the probe
     - BENCH PASS

The faulted design's STATUS PDU is four bytes longer than the model's, which is one more NACK entry, as the reading above expects of an RX_Highest_Status carried past B+1024 over SNs that were never received; the PDUs' bytes were not decoded here:

.. code-block:: text

   ERROR [22856.320 ns, cycle 32192] bearer 24: status_len 23, model 19
   ERROR [22898.210 ns, cycle 32251] bearer 152: status_len 23, model 19
   ERROR [22940.100 ns, cycle 32310] bearer 280: status_len 23, model 19
   ERROR [22981.990 ns, cycle 32369] bearer 408: status_len 23, model 19
   BENCH FAIL: 4 errors

The windows run grows from 36,851 to 43,316 cycles, and from 5.7 s to 6.8 s on this machine.

Sign-off's function checks on 8975404
-------------------------------------

``signoff run signoff/<level>.toml --only lock,design,bench,mutants,coverage`` at each level, as CI runs it (top with 8 threads, slice with 6, side by side):

.. code-block:: text

   srg:       PASS lock, design, bench (20 of 20), coverage, mutants
              lines 98.6%, branches 98.4%; mutants 86.7% of 30, 85% of 20 in control logic
              note: the runs took 48 s in all; over 40 s makes gatesim and mutants slow
   srg_slice: PASS lock, design, bench (15 of 15), coverage, mutants
              lines 99.6%, branches 99.6%; mutants 86.7% of 30, 90% of 20 in control logic
              note: the runs took 51 s in all; over 40 s makes gatesim and mutants slow

Both runs end in SIGNOFF PARTIAL, as every ``--only`` run does. The top's run took 26 minutes and the slice's 18. CI on f62bb91, which adds the six-cycle bound (``bash .ci/run`` from a fresh clone with an empty HOME; it passed in 96 minutes), ran the same checks one level after the other with 8 threads each, and every one passed with the same mutant and coverage figures; there its bench's runs took 53 s (top) and 54 s (slice) in all. The bench's twelve runs take 48 to 54 s together in sign-off's bench check, over the 40 s that the sign-off command advises; run one after another in one thread each with the bench's own Verilator build, the twelve runs took 43.4 s before the case and 43.7 s with it on this machine, where single runs vary by up to a second between sittings. The slice's control-logic figure reads 90% against 85% in run record 21; which mutant of the draw the bench now catches was not traced.

The survivors that the runs list are answered by no test of this record: at the top four of the 30 (a clock mux's test-mode select, a loop bound of the window unit's advance table, a constant bit of the find unit's chunk index, the join's advance) and three of the 20 in control logic; at the slice four of the 30 and two of the 20.
