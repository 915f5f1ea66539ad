haboob-srg specification
========================

haboob-srg records which RLC AM sequence numbers have arrived on 512 uplink bearers and builds the STATUS PDUs of TS 38.322 (sections 5.2.3, 5.3.4 and 6.2.2.5, 18-bit SN) for the downlink. It runs at 1.41 GHz (709 ps) at the ASAP7 SS corner (0.63 V, 100 C). Four identical slices hold the receive bitmaps and find the runs of missing SNs. The top holds the window state, turns runs into NACK entries, packs them within the MAC's grant and sends the PDU. The SoC carries two instances, one per carrier group.

The ports, registers and transfer rules are in the interface document (doc/interface.rst). This document covers how the block works inside, its floorplan, clocks, test and power, and the sizes behind them.

The RTL is frozen at commit 77027fa. A later change to it needs a reason from a report, a review or a failing test, and names it. Changes since the freeze:

* The slice's bitmap port and run cascade take ``test_mode``, and their internal assertions rest in test mode, as the slice's contract checks already did. Reason: the top's gate-level shift run on the recorded sign-off run (build of 7d06956) stopped on the bitmap port's slot assertion, because the top's scan chains drive the slice's inputs at will while it shifts. The slice's netlist is unchanged.
* A check of a running timer takes its place in its slice's find queue before it enters the holding register that it shares with find results, and keeps it until it issues. Reason: in the windows run, running timers and finds that crowded one slice locked the window unit, so expiries stopped and ``pdu_ready``, ``grant_ready`` and ``INIT_CMD`` stayed stuck until a core reset.
* The arrival rules of TS 38.322 sections 5.2.3.2.2 to 5.2.3.2.4 and 5.3.4. A PDU whose bytes were all received before is discarded, a dropped segment counts as placed, an expiry raises its request with its find result, a timer starts only once an advance is final, and a build does not read the word of a bearer whose advance waits for a find. The slice's ports keep their widths, and its arrival result gives the discard as ``set`` with ``seg_drop``. Reason: bench cases that failed on the frozen RTL. In the segments run, a segment of a received SN held the segment entry for good, a repeated SDU started the timer, polls on discarded PDUs waited, a bearer whose segments were dropped got no report, and a timer started at a word end. In the grants run, a grant just after an expiry's request, or during an advance's find, reported the state from before the expiry or a word end as ACK_SN.
* The pass-through stages have no reset, so the bus carries every beat through a core reset. Reason: with the valid flops cleared by the core reset, the bench's resets run lost 76 of 677 beats over core resets of 12.5 and 40 ns.
* The AHB-Lite slave's address-phase registers are cleared by ``hresetn`` itself rather than by its synchronizer, so an address phase in the first cycle after ``hresetn`` rises is taken and waits in its data phase. Reason: with ``ahb_hready`` from an interconnect, the resets run lost a write of ``T_REASSEMBLY`` at the first and at the second ``hclk`` edge after ``hresetn`` rose, and a counter read there returned 0.
* ``ahb_hreadyout`` comes from a register that ``hresetn`` sets asynchronously, rather than from gates that ``hresetn`` reached within the cycle, and the set is released synchronously to ``hclk``. Reason: with ``hresetn`` timed as the AHB-Lite input that it is, 50% of the ``hclk`` period in and ``ahb_hreadyout``'s 50% out, the path through those gates had no time left; and AHB-Lite requires HREADYOUT high during reset, which a register that ``hresetn`` cleared synchronously left low up to the next ``hclk`` edge after ``hresetn`` fell.
* A dropped segment of another SN keeps the hole bits 61 and 62 of the window word. Reason: in the segments run, t-Reassembly stopped with the dropped SDU at RX_Next missing bytes, so no expiry and no NACK came.
* A find result takes the arrivals applied while its find was out, and every find runs to the window end. Reason: in the grants run, an advance whose find met the arrival of the next word's first missing SN left RX_Next and ACK_SN on that received SN. An expiry whose find met the arrival of RX_Next_Highest has the same cause.
* The core takes no counter value while in reset. Reason: the reset cleared the core's held flag while the fabric's request was still up, so ``count_value`` reloaded from the cleared counters while the fabric could still capture it, and the resets run read 0 two and three ``hclk`` edges after ``rst_n`` fell.

Function
--------

Bearers and slices
~~~~~~~~~~~~~~~~~~

Bearer ``b`` (0 to 511) belongs to slice ``b[8:7]``, which keeps for it a 1,024-SN receive bitmap in two 512-bit words, ``{b[6:0], 0}`` and ``{b[6:0], 1}``, and one segment entry. The top keeps one 64-bit window word per bearer.

.. list-table:: Window word
   :header-rows: 1

   * - Bits
     - Field
   * - 17:0
     - RX_Next
   * - 28:18
     - RX_Next_Highest - RX_Next
   * - 39:29
     - RX_Highest_Status - RX_Next
   * - 50:40
     - RX_Next_Status_Trigger - RX_Next
   * - 51
     - t-Reassembly running
   * - 59:52
     - t-Reassembly start tick
   * - 60
     - delayed poll pending
   * - 61
     - the SDU just below RX_Next_Highest has a missing byte segment before its last received byte
   * - 62
     - the same for the SDU just below RX_Next_Status_Trigger

.. list-table:: Segment entry
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - valid (the entry holds a partial SDU)
   * - 62
     - end known (the last segment has arrived)
   * - 61:44
     - SN
   * - 43:28
     - lo, first received byte
   * - 27:12
     - hi, one past the last received byte

The offsets are 11 bits because each variable can lie from 0 to 1,024 SNs above RX_Next. An entry is busy exactly while valid is set. Valid is cleared whenever its SN completes, whole or by segments, and by initialization. A PDU whose bytes were all received before is discarded, so the entry never takes an SN that is complete. RX_Next never passes an SN that is not complete, so a valid entry always lies in the window and the busy test needs no bitmap read.

Lap parity
~~~~~~~~~~

Each bitmap bit stores ``SN[10]`` of the last SN written to it. With window base ``B`` (RX_Next), the bit at 10-bit position ``p`` stands for ``z = B + ((p - B[9:0]) mod 1024)`` and reads received when it equals ``z[10]``. A bit written for ``z - 1024`` holds the other parity and reads missing, so RX_Next can advance with no write to the bitmap. In AM every SN below RX_Next is complete, so no bit can be older than ``z - 1024`` and a stale bit never reads received. Initialization writes the complement of the new window's parities, so the whole window reads missing.

Arrivals
~~~~~~~~

The top accepts at most one descriptor every four cycles. In the cycle after acceptance it forwards the descriptor to its slice and reads the bearer's window word in the same cycle, so the slice reads the bitmap while the verdict is still being formed.

.. list-table:: Arrival pipeline (edges after acceptance)
   :header-rows: 1

   * - Edge
     - Top
     - Slice
   * - 0
     - Descriptor registered, window SRAM address
     - ``arr_*`` on the slice ports
   * - 1
     - Window SRAM reads
     - Bitmap and segment addresses registered
   * - 2
     - Window word registered, verdict formed
     - Bitmap and segment SRAMs read
   * - 3
     - Verdict registered, on ``arr_keep*``
     - SRAM outputs registered, merge in the following cycle
   * - 4
     -
     - Merged word and entry registered
   * - 5
     -
     - Bitmap and segment entry written
   * - 6 to 8
     - Arrival result merged into the window word
     - Run around the SN found, ``arr_done`` sent

An arrival uses the bitmap port in cycles 1 (read) and 4 (write). The next arrival reads in cycle 5 at the earliest, after the write, so two arrivals never overlap and the arrival itself never needs forwarding. Descriptor acceptance to bitmap write is five cycles, inside the limit of six.

The verdict allows the write when the SN lies in ``[RX_Next, RX_Next + 1024)``. The window word used is the one read at edge 1, merged with the updates still in flight in the top. An advance is in it once its arrival result, and the find that continues it past a word end, have been applied, so a later descriptor of the same bearer may be judged against the older RX_Next. The only effect is that an SN just below the new RX_Next is written again, which is harmless because that bit already holds its parity, and that an SN up to 1,024 above a lagging RX_Next is counted out of window. A sender cannot send such an SN before it has received a STATUS PDU built after the advance.

The arrival result carries the run of received SNs around the arrival's SN in the merged word, cut at the ends of its piece. The top moves RX_Next to the run's end when the run contains RX_Next, and RX_Highest_Status the same way. This works in any arrival order because each arrival's merge sees every earlier arrival's bit (review finding R2). When the run reaches the end of its piece, the top sends the slice a find from the run's end. The top writes the arrival's own changes and the advance in one read-modify-write, so an arrival costs one read and one write of its window bank.

Window-state bank slots
~~~~~~~~~~~~~~~~~~~~~~~

Each window bank is single-ported. Arrivals take at most two cycles in four of one bank, one for the read and one for the write. Grants (build start), find results, the t-Reassembly sweep and initialization share the other two in round robin, so each gets at least one slot in 16 cycles under any arrival pattern.

t-Reassembly
~~~~~~~~~~~~

A tick is ``TICK_DIV + 1`` core cycles and the time base is an 8-bit tick count. Each bearer stores its running flag and start tick. A sweep reads every bearer's word in idle slots. A bank has 256 words and gets at least one slot in four, so a sweep takes at most 1,024 cycles while the grant-request queue has room. A check of a running timer may send a find, so it also waits for a place in its slice's find queue, and finds that keep that queue full stretch the sweep. The sweep checks a timer against the ``T_REASSEMBLY`` in force at that check, and a new ``TICK_DIV`` takes effect at the next tick. With ``TICK_DIV`` at least 2,047 a timer is seen expired within one tick of its expiry while the grant-request queue has room and the slice's find queue has a place. Expiry runs TS 38.322 section 5.2.3.2.4. A find gives the new RX_Highest_Status, the timer restarts if RX_Next_Highest is still above it (plus one), and the grant request is raised only then.

Starting and stopping follow section 5.2.3.2.3, with the segment entry standing for the missing byte segments. A dropped segment counts as placed, and its SDU as having missing bytes, because the sender repeats its bytes only after a NACK. A discarded PDU runs no timer rule. While a find continues an advance, RX_Next stands at a word end, so the timer can stop there but starts only when the find result is written. Bits 61 and 62 of the window word keep whether the SDU just below RX_Next_Highest, and the one just below RX_Next_Status_Trigger, has such a hole. Only an arrival of an SDU's own SN changes that SDU, so each bit takes the hole of every placed arrival of its SN and keeps its value for any other arrival. A dropped segment of another SN leaves a hole of its own and does not clear either bit. The stop rule uses the trigger's bit, and the start and restart rules use the other. A timer that has been running for 256 ticks or more cannot be told from a fresh one, which is why ``T_REASSEMBLY`` is limited to 255 ticks.

Poll
~~~~

A poll for an SN below RX_Highest_Status or outside the window, or on a discarded PDU, raises a grant request at once. Otherwise the pending flag in the window word is set. The request is raised when RX_Highest_Status reaches RX_Next_Highest, or at the next expiry. This is later than section 5.3.4 asks when RX_Highest_Status passes the polled SN but stops short of RX_Next_Highest. The exact rule needs the polled SN, and the window word has no room for it. This difference is listed as an open item.

Scans
~~~~~

A build scans ``[RX_Next, RX_Highest_Status)``. With ``s = RX_Next[9:0]`` the window covers up to three pieces, read in SN order: the start word from bit ``s[8:0]`` up, the other word, and the start word below bit ``s[8:0]``. The start word is kept in a register for the third piece, so a build reads at most two words (review finding R1). Each piece is turned into a missing mask by the lap parity and the range limit before the cascade.

The cascade ranks a piece's runs once. Run starts and run ends are counted in 16-bit chunks, and the chunk counts are summed across the word. In each output cycle stage ``k`` selects run ``STAGES * p + k`` by comparing every start's and every end's rank with that number, and encodes the selected positions. A lone build therefore emits ``STAGES`` ranges per cycle in ascending order, with no recirculation (review finding R4). Runs that meet at a piece boundary come as two ranges, and the packer joins them.

A find uses the same reads and returns the first missing SN at or above its start, or its end when none is missing. Scan reads use only the bitmap cycles that arrivals leave free, and a read whose word an arrival has written since is replaced by the written word (the one-cycle in-flight merge).

STATUS build
~~~~~~~~~~~~

A grant is queued, and admitted in order when its slice has no build in flight and its reservation fits in the output buffer. The reservation is ``min(ceil(bytes / 32), 49)`` rows. The largest PDU of a 1,024-SN window is one header and 512 single-SN NACKs, 3 + 512 x 3 = 1,539 bytes. The segment entry's two SO entries can add 14 bytes, which gives 1,553 bytes, still 49 rows, so no grant can wait forever (review finding R7). The byte budget is capped at 49 rows (1,568 bytes), so a build never writes past its rows. Four builds of up to 512 bytes (16 rows each) fit at once.

The top reads the bearer's window word and sends the build request with RX_Next and RX_Highest_Status. The slice answers with a header record (the segment entry) and range records. The merge takes one slice's record per cycle, round robin. The packer joins ranges that meet, splits runs over 255 SNs, replaces the segment entry's SN by its SO entries, and packs entries in SN order into 32-byte rows of the reservation. Run lengths are 11 bits wide from the join on, so a fully missing 1,024-SN window is NACKed whole. The packer stops at the first entry that does not fit the grant, and ACK_SN is that entry's NACK_SN, or RX_Highest_Status when all fit. The row with the header is written last, and PDUs leave in grant order.

Initialization
~~~~~~~~~~~~~~

After a core reset the top initializes every bearer (RX_Next 0, both bitmap words, the segment entry, the window word). Until then the SRAMs may hold anything, and nothing reads them. Each ready rises when the sweep or a command is done, ``grant_ready`` up to one cycle before ``pdu_ready``. An ``INIT_CMD`` written after the core leaves reset but before its sweep ends runs once the sweep is done.

An initialization command is a barrier. The top holds ``pdu_ready`` and ``grant_ready`` low, waits until no arrival, find or build is in flight in any slice (a build counts until its rows are written, and a PDU that waits on the STATUS port does not hold the command), writes the bitmap words, the segment entry and the window word with the new RX_Next, drops the bearer's pending grant request, and releases the readies (review finding R5). Because nothing is in flight, no late result can reach the new session.

Pass-through
~~~~~~~~~~~~

The 521-bit bus passes through exactly two registers. Each stage's data and tag registers are clocked through a clock gate enabled by that stage's valid input.

Unit details
~~~~~~~~~~~~

Window state (``srg_window``):

* Each bank keeps a table of eight words in flight. An accepted arrival pins an entry. Its result, a find result or a timer check passes through a four-stage read-modify-write pipeline and is written back. Reads merge with the table, so a later arrival of the same bearer sees the newest values.
* The window SRAM address, enable and write pins pass a registered-select 2:1 mux after their registers: the descriptor register in an arrival's cycle, the port register otherwise. This takes ``pdu_valid`` off the long paths, and it is the one place where a macro input does not come straight from a register.
* RX_Next and RX_Highest_Status move to a run's end when the run contains them, forward only. A run that ends below RX_Next is ignored.
* An advance that reaches a piece end sends a find over ``[run_hi, RX_Next + 1024)`` when ``run_hi`` is below RX_Next_Highest. Expiry has two phases: the sweep stops the timer, counts the expiry and sends a find over ``[trigger, RX_Next + 1024)``; the find result moves RX_Highest_Status, restarts the timer when RX_Next_Highest is above RX_Highest_Status + 1, and raises the grant request. When that range is empty, the sweep does all of it.
* A build does not take the window word of a bearer while a find that continues an advance of that bearer is out, since RX_Next and RX_Highest_Status may then stand at a word end. A read that overlaps such a find is repeated. The bearers of these finds are kept per slice, in the order in which the slice answers them.
* The four slices share one set of request registers, each with its own ``req_valid``, which takes about 130 nets out of the south channel over the last slice. A request is loaded only for a slice that showed ``req_ready`` at the last edge with no transfer, so it transfers at the next edge and never holds the bus while another slice waits. Slices take turns in round robin, so the bus carries one request every two cycles.
* Every find runs to ``RX_Next + 1024``, so it sees every arrival written before it reads the word. An arrival written after that read may be applied before the find result. A result is an SN that read missing, so the first stage of each arrival that completes an SDU compares its SN with the bearer's pending find results, and on a match moves the result to the end of the arrival's run. A run that ends at a piece end leaves the result open. An advance then stops at that piece end and continues with a find, as an arrival's advance does, and an expiry keeps RX_Highest_Status and its request back and finds again from there. This relies on the slice returning a find result eight cycles after the read of its last piece, while an arrival written after that read reaches the first update stage ten or more cycles after it.
* A slice has one find from its launch until its result is written, and a find that continues a find result leaves from the same register without a place in the queue. Within a slice finds go first, but a build never waits behind more than one find.
* ``pdu_ready`` is also low while the arrival tracker or a bank table is full.
* Every input from a slice passes a plain register before any logic, and every output to a slice comes straight from a register, because slice 0 sits about 480 um from the east region. The verdict still reaches the slice in its cycle 3. An arrival result reaches the window table at edge 14 at the earliest for an arrival accepted at edge 0, so the third later descriptor of the same bearer is the first that can see its advance.
* The window unit takes the core reset through one more register, so it enters and leaves reset one cycle after the rest of the core. During the reset sweep each bank takes an initialization write at most every second cycle.
* The grant-request queue holds 32 bearers. A request already offered on the port stays valid through an initialization of its bearer.

Slice (``srg_slice``):

* An arrival always writes the bitmap word and the segment entry in its slot. With ``arr_keep`` low it writes them back unchanged, which keeps the verdict off the write enables.
* After a ``cfg_init`` transfer in cycle h, no arrival of that bearer may be on ``arr_valid`` in cycle h or h+1. The top meets this because it raises ``pdu_ready`` only after the transfer. An RTL assertion checks it.
* A scan sees every arrival whose ``arr_valid`` came no later than the request's transfer. Later arrivals of the same bearer may or may not be seen.
* ``arr_done`` comes three cycles after the write (cycle 8).

Cascade (``srg_cascade``):

* Each missing bit carries the count of run ends below it. That rank names the bit's run, so one compare serves the start and the end. Chunk sums pass three register levels.
* A piece is ranked while it waits in the slice's register, and taken when its ranking is done. The first group leaves six cycles after the piece is offered, and groups leave back to back across pieces.

Build (``srg_build``):

* Any free tag of the four is used. A tag is freed when the last row of its PDU leaves, so a slice can start its next build while the previous PDU waits.
* The segment entry counts only inside ``[RX_Next, RX_Highest_Status)``. Its SO entry for bytes ``0`` to ``lo-1`` comes before the one for ``hi`` to ``0xFFFF``. If only the first fits, ACK_SN is the segment's SN.
* For a PDU of one row the header is included when the row is written. For longer PDUs row 0 is written without it and rewritten after the last row.

The core port handshakes (``pdu_ready``, ``grant_ready``, ``grant_req_valid``, ``status_valid``) are gated by the ``rst_n`` port itself, so no transfer completes once the reset is asserted, ahead of the synchronous clear at the next edge. The registers behind them are clear when the port releases, so the release cannot raise them.

Registers and clock crossings
-----------------------------

The AHB-Lite slave and the register file run on ``fabric_clk``. Values for the core (``T_REASSEMBLY``, ``TICK_DIV``, the initialization command) and counter reads cross by a request/acknowledge handshake: the request and acknowledge are levels, each passes a two-flop synchronizer, and the data is held stable while the request is up.

Resets
------

``rst_n`` and ``hresetn`` are asserted asynchronously and released through a two-flop synchronizer in their own domain. All other registers use synchronous resets, except the register of ``ahb_hreadyout``, which ``hresetn`` sets asynchronously, so that ``ahb_hreadyout`` is high from the fall of ``hresetn`` and for as long as it stays low, as AHB-Lite requires. The AHB-Lite slave's address-phase registers take ``hresetn`` itself as a synchronous clear, and the register of ``ahb_hreadyout`` takes it as its set, so that they can take an address phase before the synchronizer releases. ``hresetn`` rises synchronously to ``hclk``, as AHB-Lite requires, so their release needs no synchronizer: it meets their setup and hold, or the set's recovery and removal, like any other AHB-Lite input, within that interface's budget. In test mode the synchronizers are bypassed to the reset ports.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
     - Minimum length
   * - ``rst_n`` alone
     - Clears the core logic, the counters and every transfer in flight in the core. ``pdu_ready``, ``grant_ready``, ``status_valid`` and ``grant_req_valid`` fall as soon as ``rst_n`` falls. The initialization sweep runs again, and the readies stay low until it is done. The fabric registers keep their values and are copied to the core again as soon as the fabric sees the core out of reset. A pending ``INIT_CMD`` is cancelled. The pass-through bus has no reset and carries every beat through, two cycles after it entered.
     - 12.5 ns (5 ``hclk`` cycles, about 18 ``clk`` cycles), with both clocks running
   * - ``hresetn`` alone
     - Returns the fabric registers to their reset values and copies them to the core. The block must not be addressed while ``hresetn`` is low, because ``ahb_hreadyout`` is high from the fall of ``hresetn`` and for as long as it stays low. It may be addressed from the first ``hclk`` edge after ``hresetn`` rises. A transfer taken before the synchronizer releases (two ``hclk`` edges) waits in its data phase, with ``ahb_hreadyout`` low, until the fabric logic has left reset. ``ahb_hreadyout`` comes from a register, so that no clocked input reaches it within a cycle; ``hresetn`` sets that register asynchronously. The core keeps its state, and a command that the core has already taken runs to completion.
     - 10 ns (4 ``hclk`` cycles), with ``clk`` running
   * - both
     - As both of the above
     - the longer of the two

The core reset's length covers the fabric's view of it: the fabric synchronizes the core-in-reset flag, and a counter read that is already waiting must end (within 4 ``hclk`` cycles) before the core leaves reset. The copy of the configuration after a core reset needs ``hclk`` running.

A fabric read of a counter while the fabric sees the core in reset completes at once with 0 and an OKAY response, and ``INIT_CMD`` writes are ignored then. The core holds a count that it has taken unchanged through its reset, so a counter read that meets a core reset returns that count or 0, never a mix. The fabric sees the core in reset two ``hclk`` edges after ``rst_n`` falls at the earliest, so a read that ends by the third edge returns the count.

Floorplan
---------

The die is long east-west, about 2.8:1, and its size follows from the regions below. Four slices stand in one row, west to east in bearer order, with 11.664 um channels between them and between the last slice and the east region, and 11.88 um channels along the north and south edges. The east region holds the descriptor, grant and STATUS logic, the two window SRAMs, the output buffer, the merge, the packer and the core half of the register block. A 10.8 um west region holds the AHB slave with the fabric registers, and the fabric reset synchronizer, some 120 um2 of cells.

* Slice: the eight bitmap SRAMs (16.72 x 42 um each) stand in two columns of four, along the west edge (mirrored) and the east edge, with their pins facing the cascade in the middle. The segment SRAM sits near the south edge beside the arrival logic. Four macros and their gaps set the height at 180.09 um.
* Slice width: the routed cell area is the synthesized area plus scan, the clock tree, repair and the ECO rounds, 1.151 times on the slice of run record 13 (6,583 um2 for 5,718 um2), and the flow keeps 1.15. The rows must hold that at 63% utilization beside the macros. The macros stand against the core edges, so each takes its 1.08 um halo only inside the core, and a row is lost over a macro's whole width once the halo reaches into it. These rows come to 6,629 um2, which gives a slice 98.928 um wide, a multiple of 0.432 um so that its M5 pins land on the top's tracks, and 17,816 um2 of area. Counting full halos all round had given 101.952 um and a routed utilization of 60.0% (run record 13). The plan's first estimate of 132 um assumed 9,100 um2 of cells. Utilization is measured on the routed layout (review finding R10).
* East region: sized from the area of its logic at 45% utilization, 113.670 um wide for the 7,739.9 um2 of synthesized cells in its group, the gates that join it by their neighbours included.
* Die: 10.8 + 4 x 98.928 + 4 x 11.664 + 113.670 = 566.838 um wide, and 180.09 + 2 x 11.88 = 203.85 um high, 115,550 um2. With an 11.664 um west region the die was 115,803 um2, over its goal (run record 19).
* Slice pins sit on the north edge (records) and the south edge (arrivals, requests, clock, test), since the west and east edges hold macros. The slice routes M1 to M6 with its pins on M5.
* East-west wiring runs only in the channels, on M2, M4 and M6. Over a slice the top has only M7, which runs north-south. The north and south channels along the last slice, and both ends of the east channel, hold no rows, so the buses that funnel there, and the last slice's own pins, keep their layers. West of those mouths the outermost row along the north and south edges is cut too: beside the pass-through pins the grid finds no room for the via stack from an M5 strap to that row's outer rail, and cells on a rail fed only at a few stacks read up to 3.25% of VSS drop (run record 20). Global routing reserves 10% of M2, 25% of M3 and 5% of M4 to M7 at the top, and 35%, 25% and 15% in the slice.
* Pass-through: each bit's input pin on the south edge faces its output pin on the north edge, from the west region to the last slice. Stage 1 sits in the south channel and stage 2 in the north channel, so the cycle between them crosses a slice on M7. Each stage is held in one region per lane of 64 bits, over that lane's pins, because with the whole channel open the placer moved stage 2 flops up to 170 um sideways and their wires then ran along the north channel. The wires over the slices are left unbuffered, because repair otherwise sent them into the channels and back; where such a wire's far end is over the slew limit on the routed layout, the ECO makes its driver stronger in place. They keep to M7 with twice its spacing, since most of their load was coupling to the wires beside them, and their far ends reached 0.36 ns of slew with the normal spacing.
* The core reset synchronizer stands in a 20 um region in the middle of the south channel, beside the clock pin, so its reset reaches both ends of the die within a cycle.
* ``rst_n`` enters on the south edge under the east region, beside the four east handshakes that it gates within the cycle. From the west edge, the wire across the die alone took about 460 ps of the 354 ps that the port budgets leave (placed timing of the top). Its way back to the synchronizer is bounded by a whole period.

Clocks and test
---------------

``core_clk`` enters at the middle of the south edge. The floorplan places the clock muxes of the four slices together beside the ``clk`` pin, and the core's mux 7 um east of the pin. The core's mux drives the top's own registers, which span the die (the pass-through stages along both channels, the window state and STATUS logic in the east region), so the middle of the die keeps the ends of both channels about equally far. All five muxes keep their places while the tree is built, so that the functional clock reaches each of them at once. Left free, the tree builder had kept the core's mux beside the pin on one placement and moved it to the north edge on another (run record 13). A slice's registers lie about 160 ps behind its clock pin at SS, more as the pin's slew grows (167 ps at 40 ps of slew), and the tree builder counts the slice's latest register (183 ps) in their place, so each slice gets delay cells (BUFx4f) right behind its mux, as many as bring its registers nearest the mean arrival of the core registers on the tree stage's estimate. The muxes, the delay cells and the slices' own trees are SLVT like the top's tree, so that their delay falls from SS to FF as the tree's does; with RVT muxes and delay cells trimmed to RVT and LVT, slices that met the mean at SS came up to 41 ps before it at FF. Routing moves each slice by some ps from the estimate, so the first ECO round adds or takes out delay cells beside the mux on the routed wires, and every round changes the threshold voltage of the delay cell nearest each mux, which keeps its wires. The tree's estimate misses most on its longest wires, which routed came up to 58 ps later than estimated; so the top's tree aims at 40 ps of slew, bounds the way between its cells and gives its upper levels a non-default rule (run record 13). Clock gates that drive 16 registers or fewer get their buffer before the tree is built, so that the tree builder balances the branch with it, and a gate or leaf buffer that the builder leaves further than that bound from its driver joins the clock net of the nearest clock gate with a tree of its own, within twice that bound, whose branch the builder balanced for a gate and one level below it, where that net's driver also lies within the bound of the load (run records 20 and 21); otherwise it stays where the builder put it. The slice's timing views carry its 5% derates, since their setup and hold arcs hold clock and data delays inside the slice that no derate at the top reaches, and the top gives the slice instances no derate of its own. Each level's own sign-off counts the port budgets from its own registers. Flat timing of the whole block counts them from the mean over all registers, with the top's register nearest that mean as the reference, so that a port path pays no derate on a slice's branch of the tree. The README says which of these ran on the present build. ``fabric_clk`` serves only the west region, and its mux stands beside the ``hclk`` pin.

.. list-table:: Clock selection
   :header-rows: 1

   * - Logic
     - Functional
     - Shift (``test_mode`` = 1, ``scan_en`` = 1)
     - Capture (``test_mode`` = 1, ``scan_en`` = 0)
   * - Slice k
     - ``clk``
     - ``test_clk``\ k
     - ``test_clk0``
   * - Top core logic
     - ``clk``
     - ``test_clk0``
     - ``test_clk0``
   * - Fabric logic
     - ``hclk``
     - ``test_clk0``
     - ``test_clk0``

In capture every register runs on ``test_clk0``, so capture hold does not depend on four external clocks arriving together. ``scan_en`` selects the shift phase and changes only while all test clocks are stopped.

The test sequence is:

1. Set ``test_mode``, raise ``scan_en`` with all test clocks stopped.
2. Shift: the tester drives the four test clocks at 200 MHz, slice k 1.25 ns x k after slice 0, so the tester supply never sees every chain switch at once.
3. Stop all test clocks for at least one shift period, lower ``scan_en``, wait one shift period.
4. Capture: one pulse on the test clocks (only ``test_clk0`` is used), then stop for at least one shift period.
5. Raise ``scan_en`` and unload while loading the next pattern.

Full scan uses ASAP7 scan flops, which have only QN and no asynchronous reset. Each slice has eight chains and the top sixteen, each with its own ``scan_in`` and ``scan_out`` port on the west edge. No chain crosses a phase: every chain lies in one slice or in the top. Chains are balanced within each slice and hold at most 1,000 flops. Reset synchronizer and crossing synchronizer flops, and the register of ``ahb_hreadyout``, which ``hresetn`` sets and for which the kit has no scan flop, stay off the chains. Clock gates take ``scan_en`` on their test enable.

At the top, each slice's eight scan inputs pass a register on that slice's clock before they enter the slice, so seen from the ports a slice chain is one flop longer. The tester's scan input budgets count from the mean arrival of the registers that take them, and a slice's own registers cannot be seen at the top. Without these registers the top's first sign-off run missed hold in shift by up to 1.07 ns.

The phase at the flops must lie within 125 ps (10%) of k x 1.25 ns at every corner. The four test clocks run from the west edge to the muxes beside the ``clk`` pin on delay-matched routes of BUFx12f repeaters, and the phase offsets come from the tester, not from delay lines. The top's tree and the test routes use SLVT buffers. Since the muxes stand 290 um from the west edge, the test clocks reach what lies behind the muxes 35 to 205 ps after the functional clock at SS before they are matched, and about 170 to 220 ps after it once matched, so the test modes carry that much more clock latency than mission mode. The pads that match them are BUFx2 in SLVT, whose delay falls from SS to FF about as the SLVT tree's does; they are matched at SS on the tree stage's estimate and not trimmed again on the routed wires. Every port path pays the 5% derates on the whole latency at both of its ends, so in shift and capture a port input needs a longer path to meet hold than in mission mode, whose setup wants the same path short. The flow repairs hold in all three modes at once, keeps 15 ps of setup slack while it does before routing and none in the ECO, and puts a delay cell on what repair leaves where the path's pins have setup slack to spare. At the fast corner the ECO keeps 14 ps of hold on the paths from the input ports in mission mode and shift, and 18 ps in capture, since flat timing counts their budgets from the mean over all registers, which lay 9 to 12 ps before the top's own mean there with LVT slice trees (run record 13) and lies 2 to 8 ps before it with SLVT slice trees (run record 17).

Power
-----

M8 and M9 carry power only, with wide straps. Bumps sit on M9 at a 50 um pitch for each rail, and the VDD and VSS arrays are offset by 25 um. The combined array stands 2.8 um west of the die's centre, with each pad at least half the gap between pads (4.5 um) inside the die edge, so that the pads of abutting blocks keep that gap too. The slices repeat every 110.592 um, so no lattice puts every slice near a column of both rails. Centred, slice 1's middle lay midway between its two VSS columns and read the top's worst VSS drop, 1.80% against 1.23% or less at the other slices, while its VDD drop was the lowest (run record 19). On the present die (566.838 um) the shifted lattice leaves slice 1's middle 22.3 um from a VSS column, 2.5 um nearer than the centred lattice of run record 19 did, and no slice's middle but slice 3's further than 13.3 um from a VDD column; slice 3's VDD drop had been the lowest of the other three. On the layout of run record 21 the worst points are slice 1 on VSS (1.76%) and slice 3 on VDD (1.49%). The top's M7 straps land on each slice's M6 power pins. Slice grids use M1/M2 rails and M5/M6 straps, and M5 crosses the SRAMs' M4 power pins. In the slice the M5 straps are centred between the two macro columns, so that the SRAM clock buffers at the row ends sit near a strap, a strap pair stands just inside the rows on both sides of the segment SRAM, and that SRAM has M5 straps of its own at half the pitch. With the first grid the slice's drop was 0.664% against its 0.6% share, and it is 0.423% on the release build's recorded sign-off run (an estimate, as the end of this section explains). The top's M6 straps keep 0.25 um clear of the slices' edges.

The static drop limit is 3% at 1.25 times the load, so 2.4% at the simulated load. The drops of the two levels add, and we share the budget as 1.8% for the top (bumps to slice pins and top cells) and 0.6% for a slice (slice pins to cells). The top gets the larger share because its M8 and M9 can be widened (review finding R9). Each level is analyzed at two loads:

* the workload, a loss burst with all four slices scanning gap-filled windows and arrivals at the full rate, with SRAMs at 3 mW active (6 mW for the output buffer);
* shift with half the flops toggling and SRAMs idle at 0.2 mW.

Both are fed at the bump positions.

M8 and M9 straps are 2 um wide, the most the rule deck allows. M9 runs a group of seven straps of one net, 1.25 um apart, through each bump column, so a bump's 16 um pad lands on five of them. M8 alternates VDD and VSS every 3 um, so every M9 group and every M7 strap meets both nets every 6 um. With one M9 strap per bump column and two M8 straps per bump pitch, the top read 4.01% (VDD) and 6.86% (VSS). Most of what remains lies where the slices' current enters their M6 pins.

Every power and drop figure of the block is an estimate on a typical-only SRAM model, and it overstates the SRAMs. Sign-off adds each SRAM instance's figure from the level's power configuration (``macro_mw``: 3 mW for each 256x64 and 128x64 and 6 mW for the 64x256 at the workload, 0.2 mW for each in shift) to the power that the macro's Liberty view already gives for the same activity. That view gives about 3.8 mW for an active SRAM at 1.41 GHz (run record 11), so an active 256x64 counts about 6.8 mW where the estimate above is 3 mW. The top counts each slice at the power of the slice's own recorded sign-off run, and in shift at the slice's shift figure (15.8 mW). The SRAMs' timing views are typical only too, and their cells take a 10% derate in every mode for that reason.

.. list-table:: Power and static drop at the typical corner, build of run record 17 (estimates)
   :header-rows: 1

   * - Load
     - srg_slice
     - srg with its four slices
   * - Workload (loss burst)
     - 79.75 mW, 0.439% VDD, 0.420% VSS
     - 390.4 mW, 1.515% VDD, 1.793% VSS
   * - Shift
     - 15.8 mW, 0.084% VDD, 0.083% VSS
     - 81.4 mW, 0.391% VDD, 0.357% VSS

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - Period
     - 709 ps
     - 1.41 GHz
   * - Setup uncertainty
     - 21.3 ps
     - 3% of the period
   * - Arrival rate
     - one per 4 cycles
     - two bitmap cycles per arrival, two for scans
   * - Lone build
     - 128 cycles of output for 512 runs
     - 512 / STAGES with STAGES = 4
   * - Largest PDU
     - 1,553 bytes, 49 rows
     - 3 + 512 x 3 bytes, plus two SO entries
   * - Output buffer
     - 64 rows of 32 bytes
     - four builds of 16 rows, or one of 49
   * - Macros
     - 39
     - 4 x (8 + 1) in slices, 3 at the top

The plan's estimates are 70,000 cells per slice and 35,000 at the top. ``STAGES`` (1 to 4, set in the slice) is chosen after the first synthesis to come nearest 70,000 cells per slice.

Protocol models
---------------

Two Murphi models check the protocol at the smallest size at which requests collide. ``make model`` runs them with rumur (outside CI). Each finishes in under a minute.

* ``model/window_messages.m`` holds one bearer's window state in the top and its bitmap in a slice, with a window of four SNs in two words of two bits, so that a window covers three pieces and two laps of SN. Descriptors are accepted in any order, including duplicates and SNs just outside the window. Two arrivals and their results, and one find and its result, can be in flight. t-Reassembly expiry and bearer initialization (after the barrier) happen at any point. It checks that the bitmap agrees with what was received for every SN of the window, that RX_Next passes only complete SNs, and that RX_Next is current whenever nothing is in flight. It explores 7.6 million states in about 30 s.
* ``model/bitmap_port.m`` holds a slice's bitmap port cycle by cycle: the arrival's read in cycle 1 and write in cycle 4, scan reads in the free cycles, and the one-cycle in-flight merge. It checks that the port has one user per cycle, that arrivals never wait, and that every scan sees the words as written before its merge. It explores 4,877 states.

What the models left out: the segment entry (a segment is modelled as a whole SDU), the contents of build records beyond their agreement with the bitmap, the poll, the output buffer, and timing between the top and the slices other than order.

What the models found, and what we decided while writing them:

* The plan's advance, which started only when the verdict said that the SN equalled RX_Next, leaves RX_Next stale after in-order arrivals (the model shows it in 1,213 states, as review finding R2 says). The top now applies each arrival's run when the run contains RX_Next at the time the result is applied.
* A run computed against an older window base can end below the current RX_Next. Applying it to RX_Highest_Status then moves RX_Highest_Status out of the window. The top ignores a run whose end lies below RX_Next, and RX_Highest_Status never moves backward.
* When a run contains both RX_Next and RX_Highest_Status, RX_Highest_Status moves with RX_Next, and only one find continues the search at a piece end.
* Without the in-flight merge, a scan read issued between an arrival's read and its write returns the old word (the pipeline model shows it).
