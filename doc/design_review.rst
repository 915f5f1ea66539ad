Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, each working concrete cases through it. Findings R1 to R12 come from that round and were fixed in the plan. Findings S1 to S6 come from a second reading of the plan and the requirements. Findings C1 to C7 come from a reading of the repository at commit 5fa3ea4, with no flow or sign-off run. The last two columns name the test or run that covers each finding and its result on the RTL of commit 03eb19e and the layouts in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 26 20 16

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Result
   * - R1
     - RX_Next 1300 and RX_Next_Highest 2100: scanning the start word once emits SN 2058 before SN 1324, so 1324 is never NACKed.
     - high
     - Scan up to three pieces in SN order, holding the start word for the third. Join runs across piece boundaries.
     - Bench run ``windows`` (RX_Next 700 and 1300, random windows with RX_Next[8:0] != 0).
     - Passes (bench, all runs).
   * - R2
     - In-order SNs one every four cycles: the advance for n returns after n+1 and n+2 compared against a stale RX_Next, so RX_Next freezes.
     - high
     - Each arrival returns the run around its SN from its own merged word; the top moves RX_Next forward only when the run contains it, and writes the arrival and its advance in one read-modify-write.
     - Bench run ``inorder`` (4,096 in-order SNs on one, two and three bearers).
     - Passes. The message model fails the plan's original advance in 1,213 states.
   * - R3
     - SNs 100 to 104 and 106 received, 105 late: scanning to RX_Next_Highest NACKs 105 during normal reordering.
     - high
     - Keep RX_Highest_Status, RX_Next_Status_Trigger and a t-Reassembly start time per bearer; builds scan to RX_Highest_Status.
     - Bench run ``reorder``, before and after expiry.
     - Passes.
   * - R4
     - A gap-filled window has 512 runs; a recirculating cascade emits about one range per cycle.
     - high
     - Rank a piece's runs once with chunked prefix counts; stage k selects run STAGES x p + k.
     - Bench run ``lone_build`` (``nack_ranges_per_cycle``); first synthesis with timing at 709 ps.
     - Passes: 4.0 ranges per cycle. The routed slice meets 709 ps by 31.1 ps.
   * - R5
     - A bearer initialized while one of its descriptors or its build is in flight gets a late write.
     - high
     - Initialization is a barrier that waits until nothing is in flight anywhere, then writes bitmap, segment entry and window word.
     - Bench run ``init`` (initialization at cycles 0 to 7 after a descriptor, and mid-build).
     - Passes.
   * - R6
     - SRAMs power up random; a stale busy segment entry blocks every later segmented SDU.
     - high
     - Initialize every bearer after a core reset before raising the readies; the entry's valid flag is the busy test.
     - Bench run ``segments``; gate-level runs from random and all-ones starts (sign-off gatesim).
     - Bench passes. Gate-level runs from random and all-ones starts: 23 of 24 pass on the slice; the shift run stopped on an assertion since moved.
   * - R7
     - A 4,095-byte grant reserving its full size is never admitted.
     - medium
     - Reserve min(grant, 49 rows); admit in order while the reservation fits.
     - Bench run ``grants`` (one 4,095-byte grant per slice); ``peak_builds`` from the workload.
     - Passes; four builds in flight.
   * - R8
     - ``scan_en`` falling 2.0 ns after the phase-0 edge, with shift clocks running, captures slices 2 and 3 early.
     - medium
     - All test clocks stop for a shift period around capture; ``scan_en`` changes only while stopped; capture times ``scan_en``.
     - Scan shift simulation on the final netlists with ``scan_en`` switching at 0 and 2.0 ns.
     - Passes on the final netlists of both levels (flush, ``scan_en`` at 0 and at 2.0 ns); every scan flop of slice k takes its shift edges k x 1.25 ns after the phase-0 edge, and the top's with slice 0. Flat timing of the routed levels (build of 913aa4a) puts every slice's scan flops within 27 ps of their phases, and the top's within 32 ps of slice 0's, at both corners (limit 125 ps).
   * - R9
     - A 1.6% top and 0.8% slice split of the IR budget does not match the expected drops.
     - medium
     - Split top 1.8% and slice 0.6%; wide M8/M9 straps; early grid analysis at the top floorplan.
     - Early ``analyze_power_grid`` of the top floorplan; sign-off ir in both power modes at both levels.
     - Slice passes at 0.389% (workload) and 0.078% (shift) after its grid change. The top read 4.01% (VDD) and 6.86% (VSS) with one M9 strap per bump column; with groups of seven M9 straps and M8 every 3 um it passed at 1.30% (VDD) and 1.70% (VSS) on the recorded run of the build of c273687, passed at 1.32% (VDD) and 1.74% (VSS) on that of the build of 55e1014, with the power taken over the loss burst, and at 1.17% (VDD) and 1.08% (VSS) in the shift variant, and passes at 1.33% (VDD) and 1.74% (VSS) on that of the build of 913aa4a, and at 0.28% (VDD) and 0.34% (VSS) in its shift variant (record 13). The run of the build of 6daddab (1.17% and 1.07%) had left the slices' current out, since their GDS had been merged again after the slice's own run.
   * - R10
     - Die width summed wrongly, and a slice sized on synthesized area sits near 70% once placed.
     - medium
     - Size slices on the placed area (about 132 um, die about 636 x 204 um); measure 63% on the routed layout.
     - Floorplan check in CI on the placed slice; runs table with synthesized, placed and routed area.
     - Slice at 63.6% on the routed layout (run record 14, 60.0% before); the floorplan check passes.
   * - R11
     - Advance scans of eight in-order bearers take every scan slot and starve a ninth bearer's build.
     - medium
     - Answered by the R2 fix: an advance needs a bitmap read only when a run reaches a piece end.
     - Bench run ``inorder`` (ninth-bearer grant latency, ``r11_latency_cycles``); RTL assertion on bitmap port use.
     - Ninth-bearer latency 42 cycles; the assertion holds in every run.
   * - R12
     - A 150,000-cell slice passes the size ceiling and then exhausts the machine in sign-off.
     - high
     - No change to the ceiling; STAGES is set at the first synthesis, below its range if a slice exceeds about 110,000 cells.
     - First-synthesis record in runs/.
     - 45,587 cells at STAGES = 4, the nearest to 70,000 (runs/01).
   * - S1
     - A fully missing 1,024-SN window joins two 512-SN runs into one of 1,024, which a 10-bit length wraps to 0, so 1,023 lost SDUs are acknowledged.
     - high
     - Run lengths are 11 bits from the join through the packer.
     - Bench run ``windows`` (one segment of SN 1023, then expiry and a grant).
     - Passes.
   * - S2
     - The segment entry's busy test needed the bitmap bit of its SN, which can lie in the word the arrival does not read.
     - high
     - The entry has a valid flag, cleared when its SN completes whole or by segments; valid alone is the busy test.
     - Bench run ``segments`` (RX_Next 50, entry on SN 600, SN 600 resent whole, then SN 50 in segments).
     - Passes on all four slices.
   * - S3
     - In-order traffic on one window bank used every bank slot (read, write, and a second read-modify-write for the advance), starving grants and the timer sweep.
     - high
     - An arrival and its advance share one read-modify-write; grants, finds, sweep and initialization share the two free slots in round robin.
     - Bench run ``inorder`` with a grant and a running timer in the loaded bank.
     - Passes.
   * - S4
     - A poll for an SN at or above RX_Highest_Status has no storage, so its report is never triggered.
     - medium
     - A pending-poll flag in the window word; the report is raised when RX_Highest_Status reaches RX_Next_Highest or at the next expiry. This can be later than TS 38.322 section 5.3.4 asks, because the polled SN itself has no room in the word; it is listed as open.
     - Bench run ``grants`` (delayed poll).
     - Open, as the fix column says.
   * - S5
     - SN equal to RX_Highest_Status arriving above a gap does not move RX_Highest_Status, so ACK_SN lags.
     - high
     - The arrival's run moves RX_Highest_Status as it moves RX_Next, continuing by a find at a piece end.
     - Bench run ``reorder``.
     - Passes.
   * - S6
     - In capture the top and slice 3 run on separate test clocks, so a 40 ps offset between them breaks hold on paths that signed off.
     - medium
     - In capture every slice is clocked by ``test_clk0``, selected by ``scan_en``, which changes only while the clocks are stopped.
     - Capture-mode timing at both levels; scan shift simulation.
     - Capture timing of the routed slice passes. The routed top missed capture hold by 64 ps at sign-off while the flow repaired hold in mission mode only; since run record 11 the flow repairs hold in every mode, and capture passes at sign-off.
   * - C1
     - The top's routing or GDS breaks, and CI still passes: ``ci-flow`` excused the top's flow, and the checks judged whatever stage it reached.
     - high
     - ``ci-flow`` fails when either level stops before its GDS and views; the checks still judge both levels first.
     - Scratch runs on a copy of an earlier build: one with the top's route stage made to fail, one with the top's final DEF cut short.
     - Both fail (exit 2, "srg: the flow stopped before its GDS and views"). With the old recipe the cut DEF passed (exit 0).
   * - C2
     - Sign-off judges a stale layout: ``make views`` does not make the GDS, so one run compared an earlier build's GDS with the layout.
     - high
     - ``make signoff`` takes both levels through their GDS and views in one run of the flow before the sign-off command runs, and runs no sign-off if the flow does not finish.
     - ``make signoff`` from a clean checkout (run record 14).
     - The clean run of 4bad375 made both levels through GDS and views first. The run of 6717e7a stopped at the flow's check, and ran no sign-off on that build.
   * - C3
     - The core clock mux stood where the tree builder left it, beside ``clk`` on one placement and at the north edge on another.
     - medium
     - The top's floorplan places it, found by name, 7 um east of ``clk`` in the middle of the south channel, and it is held while the tree is built. Its loads are the top's own registers, which span the die; the slices hang on their own muxes beside ``clk``.
     - Run record 14: the slices' offset from the top's mean and port-register skew.
     - The top's tree came about 50 ps faster, and the slices came up to 28 ps late; with delay cells behind the core mux they lie within 5.5 ps of the top's mean at SS. Port-register skew reads 46.1 ps on the release build (limit 35.45 ps), on pass-through stage 2 registers, and fails (open).
   * - C4
     - The thinnest margins are on the grant inputs, and the port hold margin was one figure set from an earlier build.
     - medium
     - The margin is set by mode (14, 14 and 18 ps in mission, shift and capture mode), from the offsets that run record 13 measured, plus the 5 ps that the ECO's hold repair aims past zero. The ECO's hold repair and pads keep 8 ps of setup, since sign-off reads the top flat.
     - Run record 14: the grant paths and the offsets on the closing build.
     - Sign-off passes the grant inputs (setup +1.3 ps, hold +8.0 ps). Flat hold at FF misses by 0.6 ps in shift and 9.4 ps in capture, since the slices come 17 to 29 ps before the top's registers at FF; the closing build's offsets are 13.1, 11.1 and 16.5 ps, larger than the margin's basis (open). A scratch build with the slices' trees in SLVT passes flat timing.
   * - C5
     - The top's SLVT share rose from 12.8% to 19.9% with no trace of where.
     - low
     - Count the cells of each threshold voltage at every stage (``make LEVEL=srg vt-stages``), and time each SLVT cell that a repair added at LVT and RVT on the finished layout.
     - Run record 14.
     - On the build of 913aa4a, the setup repair after the tree added 8,049 of the SLVT cells, and 11,239 of the 11,329 that repairs left met setup at RVT (run record 14).
   * - C6
     - The flow walks every instance three times for the clock muxes, repeats the threshold-voltage pattern, and keeps a one-element loop.
     - low
     - One list of the level's clock muxes, taken once; the footprint procedure in ``flow/clocks.tcl``, used by the mux swap; a first-match search for the delay cell nearest a mux.
     - Both levels through the flow and sign-off (run record 14).
     - Done at commit 0dd0f70; the release build's flow ran with it.
   * - C7
     - Each SRAM counts its Liberty power and the specification's estimate, about 3.8 mW plus 3 mW when active.
     - low
     - Said plainly in the specification's power section, the README and the run record; the figures are marked as estimates on a typical-only SRAM model.
     - Reading of the documents.
     - Done.
