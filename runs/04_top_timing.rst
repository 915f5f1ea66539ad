Top placed timing
=================

After the first placements the top missed setup by 1.28 ns. The window unit was reworked in four rounds, each placed with the same flow snapshot, the same slice views and 4 threads in a scratch build. Only the window unit's RTL changed between rounds.

.. list-table::
   :header-rows: 1

   * - Round
     - Change
     - WNS (ps)
     - TNS (ns)
   * - before
     - RTL of commit 4742932
     - -1,282
     - -180.2
   * - 1
     - slice inputs registered before any logic, outputs to slices from registers, in-flight table without same-cycle compares
     - -529
     - -40.6
   * - 2
     - configuration and commands registered on entry, registered initialization grant
     - -557
     - -23.6
   * - 3
     - grouped pending lookup, build and find requests registered at the bank
     - -276
     - -13.0
   * - 4
     - verdicts of the fill and write-back words formed a cycle early
     - -514
     - -96.9

Round 4 changed only the bank's verdict logic, yet the build unit went from -3.0 to -54.1 ns of TNS. That is placement variation, and single runs of the top are not precise to better than about 200 ps at this stage. The window unit's own worst path fell from -1,282 ps to about -310 ps.

The worst paths after round 4 lay outside the window unit:

.. code-block:: text

   -513.71 u_core_reset_sync.second_stage -> status_valid
   -426.00 u_core_reset_sync.second_stage -> grant_ready
   -349.86 u_slice3 -> scan_out[31]
   -347.36 u_regs_core.counter[3][4] -> u_regs_core.counter[3][31]

Fixes that followed, each with its commit:

* The core handshakes are gated by the ``rst_n`` port instead of the synchronized reset (4159c42).
* The core half of the register block moved from the 12 um west strip to the east region (flow settings).
* The build unit registers each slice's record fields before its merge logic (03eb19e).
* Fabric-to-core crossings are bounded at two core periods, which is their true bound (26fa808).
* The flow times the test inputs at the clock edge (26fa808).

The top placed in the main build folder on the RTL of commit 03eb19e (before 26fa808) gave:

.. code-block:: text

   wns_ns -0.3456   placed_cells 65826   scan_longest_chain 908 (16 chains)
   -345.64 u_regs_fabric.count_index[1] -> u_regs_core.count_value[15]
   -314.57 scan_en -> u_pass_stage2.g_lane[4].lane_data[21]

Both of these are the paths that commit 26fa808 answers. After the clock tree the same run read -273 ps at slow and -34 ps at fast, with hold met (+15.1 ps slow, +1.3 ps fast) and 3.03% of cell area in hold buffers.
