Top routed, first layouts without overflow
==========================================

The top's global routing overflowed in 8,913 places in the last record (05). This record covers the runs that took it to a detailed route with no router violation, a GDS and views. Every run used the main build folder and the slice of the same commit, with 8 threads. Runs 1 to 9 ran on the working tree between commits 80cb03f and 0f2e567, run 10 and 11 on the tree that became commit 0f2e567 plus the M6 offset in its last row. A top run from synthesis to views takes about six minutes.

Causes and fixes
----------------

* **Request buses.** Each slice had its own 66-bit request bus, all four side by side in the south channel. One shared set of request registers with a valid per slice took about 130 nets out of the channel over the last slice. Overflow fell from 8,913 places to 1,005.
* **Pass-through stage 2.** With the north channel open to them, routability-driven placement moved stage 2 flops an average of 40 um (up to 177 um) from their pins, towards the gaps between the slices, and about 290 of the 1,000 nets that crossed the die at x = 340 um were pass-through bits running along a channel. One region per lane of 64 bits over the lane's pins removed them, and global routing finished with no overflow.
* **Rows along the last slice.** Cutting the channel rows over the whole last slice, and ending the pass-through pins there, moved the crowded spot 20 um west at first (1,469 places). Together with the lane regions it stays.
* **Layer ranges.** Keeping every net longer than 60 um, and every net to a slice pin, on M4 to M7 gave the best placed timing (+22.7 ps) and global route (-80 ps), but detailed routing then left 107,000 to 124,000 violations, 80% of them shorts on M6 in the channels: the channels have 432 tracks on M4 and M6 for over 500 nets. The ranges were dropped, and the router then left 2 violations.
* **Crosstalk buffers.** The layout tool buffers the inputs of hardened blocks and the wires over them against crosstalk unless told not to. With this off, slew and timing buffers in the south channel fell from 7,795 to 2,438.
* **Hold at the pass-through inputs.** The lane flops sit behind their clock gates, about 38 ps after the mean register arrival from which the port budgets count, and with buffers alone each input took six to eight hold buffers (4,196 in the south channel). The kit's HB delay cells, freed for repair, cut the hold buffers after the tree from 3,395 to 1,608.
* **Reset port.** From the west edge the gating of the east handshakes by ``rst_n`` missed by 158 to 188 ps, because its wire crossed the die through a shared inverter beside the synchronizer. ``rst_n`` now enters on the south edge under the east region, and the drivers of the east output ports pull their gates into the east region.
* **Crossings into the core registers.** The counter copy missed by up to 540 ps on global routes, because its acknowledge register also fed the fabric's synchronizer 470 um away and repair hung the local logic on the far end of the buffer chain. The acknowledges now leave from registers of their own.
* **M6 straps.** The remaining 2 violations were a top M6 strap 0.039 um below a slice's corner. An offset of 0.441 left 0.11 um that the router filled with wires (266 violations), and 0.3 leaves 0.25 um (0 violations).

.. list-table:: Figures of the top runs (setup WNS at SS in ps)
   :header-rows: 1

   * - Run
     - Change
     - Placed
     - After the tree
     - Global route
     - Routed, after ECO
     - Overflow / router violations
   * - 1
     - shared request bus, rst_n south
     - -269
     - -248
     - -1,162
     -
     - 1,005 places
   * - 3
     - lane regions, rows cut along the last slice
     - -214
     - -224
     - -458
     -
     - 0 / not routed
   * - 7
     - M4 to M7 for long nets, crosstalk buffers off, status queue
     - +22.7
     - +9.3
     - -80
     -
     - 0 / 107,637
   * - 9
     - layer ranges dropped, HB delay cells
     - -129
     - -75
     - -159
     - -150, -30.8
     - 0 / 2
   * - 11
     - M6 straps clear of the slices
     - -155
     - -154
     - -124
     - -112, -83.5
     - 0 / 0

Run 11 is the layout of the first sign-off run of the top (record 08). After it, the delay cells were kept to hold repair (slew repair had put them on the test clock route to the fabric registers), the port buffers were kept through the repairs, scan jumps across the slices were repaired like other nets, and scan stages were put in front of the slices' chains. The build from the tree of commit abce8a9 then placed at +20.4 ps, met setup after the tree (+2.6 ps), read -51 ps on global routes and -45 ps when routed, and ended at -5.1 ps after the ECO, with hold met (+4.6 ps at the fast corner) and no router violation. Its remaining setup misses after the ECO are logic paths in the east region: a ripple adder in the build unit's entry cut (-83 ps) and the window bank's port index into the SRAM address (-50 ps). Placement puts 155 ps of miss on the status queue's ring enables, which the later stages recover. Placed timing swings by about 100 ps between runs that change nothing on those paths, so the placed figure alone no longer decides.

Not checked here: the flow's own early IR estimate of the top reads 2.7% to 3.9% at placement (slow corner, default activity) against the top's 1.8% share. The sign-off run measures the real figure.
