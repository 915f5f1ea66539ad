Sign-off runs of both routed levels
===================================

The sign-off command ran whole three times in this round, with 8 cores, one run at a time: the top's first run on the layout of record 07's run 11 (working tree on 0f2e567), and then the slice and the top on the build from the tree of commit 7d06956 (RTL frozen at 77027fa), both with ``--record`` (runs/signoff.csv).

Top, first run
--------------

The run took 65 minutes, most of it in the timing audit of the test modes (21 minutes for each mode, on one core).

.. code-block:: text

   PASS  lock  rebuilt  size  design  bench  coverage  mutants  goals
   OPEN  structure    10 unread inputs (ahb_htrans[0], ahb_hwdata[30:24], pdu_desc[63:62]), ahb_hresp constant
   OPEN  crossings    scan_out[47] takes u_regs_fabric.init_sn with no qualifier
   OPEN  gatesim      final/test=shift: srg_slice.sv:400: Assertion failed in srg_tb.dut.u_u_slice0
   OPEN  electrical   slew 0.68 ns at a pass-through stage 2 SI; 67 ports with no buffer
   OPEN  slack        setup/func/SS -75.6 ps, u_build.u_runs.head[93] to u_build.u_entries.cut_seg_distance[9]
                      hold/shift/SS -1.07 ns, scan_in[14] to u_slice1/scan_in[6]
                      hold/capture/SS -0.557 ns, ahb_hwdata[12] to u_regs_fabric.tick_div[12]
   OPEN  clocks       port skew 83 ps (func, pass-through tags), 407 ps (shift, fabric registers)
   OPEN  ir           drop/VSS: 3.6003 % (at most 1.8), 25.2 mV at (515.0, 2.7)
   FAIL  equiv, rtl, lvs, placement, grid, parasitics, corners, power, macros, drc, exceptions,
         constrained, sdc, routing: only "nothing fails under the pending row", so each of these passed

What followed, one fix each: reasons for the unread and constant ports in the configuration; the fabric chain's scan output as a crossing of scheme other in mission mode; the slice's contract assertions resting in test mode; scan stages on each slice's clock in front of its chains (the scan inputs had been timed against the ideal edge of clocks that reach no register of the top); delay cells only in hold repair (slew repair had put them on the test clock route to the fabric registers); port buffers kept; scan jumps across the slices repaired; test clock routes kept from placement's repairs and the clock tree stage's walk passing inverters.

Slice, recorded run
-------------------

.. code-block:: text

   SIGNOFF PASS srg_slice-func: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack (SS) / hold slack (FF)
     - +33.3 ps / +5.1 ps
   * - Clock skew / port skew / clock slew
     - 21.2 ps / 13.4 ps / 34.0 ps
   * - Static drop at the workload
     - 0.389% (2.7 mV), limit 0.6%
   * - Power at the workload
     - 78.5 mW
   * - Synthesized cells / cell area
     - 45,514 / 6,583 um2
   * - Lines / branches covered
     - 99.58% / 99.57%
   * - Mutants caught (all / control)
     - 86.7% / 85.0%

Top, recorded run
-----------------

The run took about 80 minutes while CI shared the machine.

.. code-block:: text

   SIGNOFF FAIL srg-func (not signed off): 25 passed; failed: gatesim, electrical;
                open: ir, slack, clocks; not applicable: frozen, antenna, faults, record
   FAIL  gatesim      final/test=shift: srg_slice_port.sv:210: Assertion failed in srg_tb.dut.u_u_slice0.u_port
   FAIL  electrical   slew/func/SS: 13 pins over; worst load_slew65927/A 0.4588 ns (at most 0.32)
   OPEN  slack        setup/func/SS: -0.012459 ns, u_slice1/rec_length[18] to u_build.u_merge.captured_length[58]
                      hold/shift/SS: -0.063098 ns, grant_bytes[9] to u_build.u_admit.u_grants.ring[58]
                      output_hold/capture/FF: -0.064174 ns, u_regs_fabric.ready to ahb_hreadyout
   OPEN  clocks       port_skew/func/SS/core_clk: 0.059602 ns (at most 0.03545), u_window.arr_len[4]
   OPEN  ir           drop/VDD: 4.006 % (at most 1.8), 28 mV at u_slice2 (289.872, 100.527)
                      drop/VSS: 6.8566 % (at most 1.8), 48 mV at u_slice0 (62.64, 100.143)

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack (SS, func) / hold slack (FF, func)
     - -12.5 ps / +3.6 ps
   * - Hold slack in shift / capture (worst corner)
     - -63.7 ps / -64.2 ps
   * - Clock skew / port skew / clock slew
     - 235 ps / 153 ps / 35.5 ps
   * - Static drop at the workload
     - 6.86% (48 mV), limit 1.8%
   * - Power at the workload
     - 378.4 mW, 337.7 mW of it in the slices and SRAMs
   * - Synthesized cells / placed cells / cell area
     - 56,484 / 70,561 / 10,687 um2
   * - Router violations / DRC beyond a stock block's
     - 0 / 0
   * - Lines / branches covered
     - 99.31% / 98.93%
   * - Mutants caught (all / control)
     - 86.7% / 75.0%

Causes, where known. The test-mode hold misses come from the test clocks reaching the top's registers up to about 125 ps apart while the flow repairs hold only against its mission-mode constraints. The setup miss sits on slice 1's record outputs into the merge's capture registers. The slew misses are long channel nets after repair. The IR figures rose from 3.60% (VSS only, east region) on the first run to 4.01% and 6.86% at the centres of slices 2 and 0; we have not analysed why. The gate-level shift run stopped on an internal assertion of the slice, which the top's scan chains violate at will, as the slice's contract checks did on the first run.

The shift-power variant of the top ran its ir check alone and could not compute a drop: its shift workload on the final netlist stopped on the same slice assertion. The slice's shift variant passes ir at 0.078%.

The layout pictures of both routed levels are doc/images/srg_routed.png and doc/images/srg_slice_routed.png.
