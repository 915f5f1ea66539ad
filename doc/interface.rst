Interface of haboob-srg
=======================

The block has one core clock domain (``clk``), one fabric domain (``hclk``) and four test clocks. Every port below is sampled or driven on the rising edge of its clock. Multi-bit values are unsigned, and bit 0 is the least significant bit.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - core
     - south
     - Core clock, 1.41 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - Core reset, active low
   * - ``hclk``
     - in
     - 1
     - fabric
     - west
     - Fabric clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - async
     - west
     - Fabric reset, active low
   * - ``pt_in_valid``, ``pt_in_tag[7:0]``, ``pt_in_data[511:0]``
     - in
     - 521
     - core
     - south
     - Pass-through bus from the RLC transmit path
   * - ``pt_out_valid``, ``pt_out_tag[7:0]``, ``pt_out_data[511:0]``
     - out
     - 521
     - core
     - north
     - Pass-through bus to the MAC, two cycles after the input
   * - ``pdu_valid``, ``pdu_ready``, ``pdu_desc[63:0]``
     - in, out, in
     - 66
     - core
     - east
     - Arrival descriptors
   * - ``grant_valid``, ``grant_ready``, ``grant_bearer[8:0]``, ``grant_bytes[11:0]``
     - in, out, in, in
     - 23
     - core
     - east
     - Downlink grants for STATUS PDUs
   * - ``grant_req_valid``, ``grant_req_ready``, ``grant_req_bearer[8:0]``
     - out, in, out
     - 11
     - core
     - east
     - Requests for a grant (poll, t-Reassembly expiry)
   * - ``status_valid``, ``status_ready``, ``status_data[255:0]``, ``status_last``, ``status_bearer[8:0]``, ``status_len[11:0]``
     - out, in, out, out, out, out
     - 280
     - core
     - east
     - STATUS PDUs, one 32-byte row per transfer
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - 51
     - fabric
     - west
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     - 34
     - fabric
     - west
     - AHB-Lite slave outputs
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - Test mode, held for a whole test session
   * - ``scan_en``
     - in
     - 1
     - test
     - west
     - Scan shift enable
   * - ``scan_in[47:0]``, ``scan_out[47:0]``
     - in, out
     - 96
     - test
     - west
     - Scan chains: 8 for each slice (slice k owns bits 8k to 8k+7, each starting in one register of the top on the slice's clock), 16 for the top (bits 32 to 47)
   * - ``test_clk0`` to ``test_clk3``
     - in
     - 4
     - test
     - west
     - Test clocks

All valid/ready pairs transfer when both are high at a rising edge. A source holds its valid and payload until the transfer. The block never drops valid once raised.

Arrival descriptors
-------------------

``pdu_desc`` holds one RLC AM data PDU header as seen by the receive side.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 8:0
     - bearer
     - Bearer 0 to 511. Slice ``bearer[8:7]`` owns it.
   * - 26:9
     - SN
     - 18-bit sequence number
   * - 28:27
     - SI
     - 00 whole SDU, 01 first segment, 10 last segment, 11 middle segment
   * - 44:29
     - SO
     - Byte offset of the segment in its SDU (0 for SI 00 and 01)
   * - 60:45
     - length
     - Bytes of SDU data in this PDU, at least 1
   * - 61
     - poll
     - Poll bit
   * - 63:62
     - spare
     - Ignored

``pdu_ready`` is low in the three cycles after each accepted descriptor, so at most one descriptor is accepted every four cycles. It is also low while the core reset or the initialization sweep after it is in progress, while a bearer initialization is pending, while the top's table of arrivals in flight is full (which needs arrivals of one bank to wait on grant, find or sweep slots), and while the grant-request queue is full (the MAC taking no requests) once four descriptors wait behind it.

An accepted descriptor is in the window when ``(SN - RX_Next) mod 2^18 < 1024``. RX_Next is the value that the window state holds when the descriptor's window word is read, two cycles after acceptance. An advance is in the window word once its arrival result, and the find that continues it past a 512-SN word end, have been applied. Until then later descriptors of the bearer are judged against the older RX_Next. Descriptors accepted while that find is out are taken after the advance, so RX_Next and RX_Highest_Status end at the first SN above them that is not complete. For t-Reassembly they count as received before the advance: the timer that the find result starts takes RX_Next_Highest as they leave it. Builds read the same window word, so the RX_Next used is never older than that of a STATUS PDU already built, and only SNs that a peer following TS 38.322 cannot yet send are affected. A descriptor outside the window is counted (``CNT_OUT_OF_WINDOW``) and changes nothing else apart from its poll bit (see Poll), and so is a duplicate below RX_Next. A descriptor below RX_Next but inside the lagging window is a duplicate of a received SDU and changes nothing.

A descriptor in the window is handled as TS 38.322 section 5.2.3.2 says. A descriptor whose bytes were all received before is discarded and changes nothing. That is the case when its SN is complete, and for a segment whose range lies inside the range that the segment entry holds for its SN. Every other descriptor in the window is placed:

* SI 00 sets the SN's receive bit. If the bearer's segment entry holds the same SN, the entry is freed.
* A segment goes to the bearer's one segment entry. If the entry is free, it takes the SN and the byte range ``[SO, SO+length)``. If it holds the same SN and the new range overlaps or touches the stored one, the ranges are joined. A last segment (SI 10) marks the end as known. Once the stored range starts at byte 0 and the end is known, the SDU is complete: the receive bit is set and the entry is freed. A segment for another SN while the entry is in use, or one whose range neither overlaps nor touches the stored one, is dropped and counted (``CNT_SEG_DROPPED``). The sender repeats it after the NACK. A dropped segment still counts as placed for RX_Next_Highest and t-Reassembly, and its SDU as having missing byte segments.
* RX_Next_Highest becomes SN + 1 when the SN is at or above it.
* When the SDU is complete and SN equals RX_Next, RX_Next moves to the first SN above it that is not complete. When SN equals RX_Highest_Status, RX_Highest_Status moves the same way.
* t-Reassembly is stopped and started as section 5.2.3.2.3 says, with the one segment entry standing for "missing byte segments".

Two descriptors of one bearer are handled in acceptance order. Descriptors of different bearers are independent.

Poll
~~~~

A descriptor with the poll bit set raises a grant request for its bearer at once when its SN is below RX_Highest_Status as the descriptor leaves it, when it is outside the window, or when the descriptor is discarded. Otherwise the poll is held in the bearer's window word (one pending flag) and a grant request is raised as soon as RX_Highest_Status equals RX_Next_Highest (at once if it already does), or at the next t-Reassembly expiry, whichever comes first.

Grant requests
--------------

``grant_req_valid`` asks the MAC for a downlink grant for ``grant_req_bearer``. A bearer has at most one outstanding request: a second trigger while its request waits is merged into it. Requests leave in the order in which they were raised. Triggers are a poll (above) and t-Reassembly expiry. The request of an expiry is raised once RX_Highest_Status has moved for it, so a grant taken after the request is built from the new value. A descriptor accepted between the expiry and its request is taken after the expiry: the timer has stopped, so the descriptor's start rule applies, and RX_Highest_Status ends at the first SN at or above the old RX_Next_Status_Trigger that is not complete when the request is raised.

Grants and STATUS PDUs
----------------------

A grant names a bearer and a byte budget ``grant_bytes`` (3 to 4,095). A grant below 3 bytes is served as 3. ``grant_ready`` is high while the grant queue has room and no bearer initialization is pending.

For each grant the block builds one STATUS PDU (TS 38.322 section 6.2.2.5, 18-bit SN) of at most ``grant_bytes`` bytes from the bearer's state when the build starts. The scan covers ``[RX_Next, RX_Highest_Status)``. Each run of missing SNs gives one NACK_SN entry, with E3 and a NACK range when the run is longer than one SN, split every 255 SNs. A piece of one SN is a NACK_SN without E3. The SN held in the segment entry, if it lies in the scanned range and is not complete, is given instead by NACK_SN entries with E2 and SOstart/SOend: ``0`` to ``lo-1`` when bytes before the stored range are missing, and ``hi`` to ``0xFFFF`` when the end is not known. Entries are taken in ascending SN order while they fit. ACK_SN is the NACK_SN of the first entry that does not fit, or RX_Highest_Status when all fit. E1 of the header and of each entry tells whether another entry follows.

PDUs leave on the STATUS port in grant order. A PDU is sent as ``ceil(status_len / 32)`` rows. Byte ``k`` of the PDU is ``status_data[8*(k mod 32) +: 8]`` of row ``k / 32``, and the first bit on air is bit 7 of byte 0. Bytes past ``status_len`` in the last row are zero. ``status_bearer`` and ``status_len`` hold for the whole PDU, and ``status_last`` marks its last row.

A build reserves ``min(ceil(max(grant_bytes, 3) / 32), 49)`` rows of the 64-row output buffer. Grants are admitted in order while their reservation fits and their slice has no other build in flight, so up to four builds (one per slice) run at once.

Pass-through
------------

``pt_out_*`` equals ``pt_in_*`` two ``clk`` cycles earlier. When ``pt_in_valid`` is low the data and tag registers keep their values; ``pt_out_valid`` follows exactly.

Registers (AHB-Lite, ``hclk``)
------------------------------

Only word accesses (``ahb_hsize`` = 2) are defined. Every other size, and any address not listed, reads 0 and ignores writes with an OKAY response.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - RO
     - 0x53524701
     - Block identifier
   * - 0x004
     - ``T_REASSEMBLY``
     - RW
     - 0x00000010
     - Bits 7:0: t-Reassembly in ticks (1 to 255, 0 is taken as 1). A timer started during tick n expires at the start of tick n+T, after T-1 to T ticks (with T = 1, possibly a small part of a tick), and the sweep sees the expiry within 1,024 cycles while the grant-request queue has room and the slice's find queue has a place (see the specification, t-Reassembly).
   * - 0x008
     - ``TICK_DIV``
     - RW
     - 0x000007FF
     - Bits 23:0: core cycles per tick, minus one (at least 2,047)
   * - 0x010
     - ``INIT_CMD``
     - RW
     - 0
     - Write: bit 31 starts initialization of bearer bits 8:0. Read: bit 31 is 1 while a command is in progress.
   * - 0x014
     - ``INIT_SN``
     - RW
     - 0
     - Bits 17:0: RX_Next after initialization. A command takes ``INIT_SN`` as it stood at its ``INIT_CMD`` write.
   * - 0x020
     - ``CNT_ACCEPTED``
     - RO
     - 0
     - Descriptors accepted
   * - 0x024
     - ``CNT_OUT_OF_WINDOW``
     - RO
     - 0
     - Descriptors outside the window
   * - 0x028
     - ``CNT_SEG_DROPPED``
     - RO
     - 0
     - Segments dropped
   * - 0x02C
     - ``CNT_STATUS_SENT``
     - RO
     - 0
     - STATUS PDUs sent
   * - 0x030
     - ``CNT_EXPIRED``
     - RO
     - 0
     - t-Reassembly expiries
   * - 0x040
     - ``STATE``
     - RO
     - 0
     - Bit 0: the core is out of reset and its initialization sweep is done

Counters are 32 bits, wrap, and are cleared by a core reset. ``T_REASSEMBLY``, ``TICK_DIV`` and ``INIT_SN`` are held on the fabric side and copied to the core by a request/acknowledge handshake. A write to ``INIT_CMD`` while a command is in progress is ignored.

The open detail of the register crossings, resets and their minimum lengths is settled in the specification (section Resets).

Slice ports (internal to the project)
-------------------------------------

Each ``srg_slice`` owns 128 bearers (``bearer[6:0]``). All slice ports are on ``clk`` of the slice. Cycle numbers below count rising edges from the edge at which the slice first sees a valid.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Slice clock (after the top's test mux); synchronous reset, active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - Test controls
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8
     - Scan chains
   * - ``arr_valid``, ``arr_bearer[6:0]``, ``arr_sn[17:0]``, ``arr_si[1:0]``, ``arr_so[15:0]``, ``arr_len[15:0]``
     - in
     - 60
     - Arrival, forwarded in the cycle after the top accepts the descriptor. At most one every four cycles.
   * - ``arr_keep_valid``, ``arr_keep``, ``arr_rx_next[17:0]``
     - in
     - 20
     - Verdict, three cycles after ``arr_valid``: ``arr_keep`` allows the write; ``arr_rx_next`` is the window base.
   * - ``arr_done_valid``, ``arr_done_bearer[6:0]``, ``arr_done_sn[17:0]``, ``arr_done_set``, ``arr_done_seg_drop``, ``arr_done_hole``, ``arr_done_run_lo[17:0]``, ``arr_done_run_hi[17:0]``, ``arr_done_lo_open``, ``arr_done_hi_open``
     - out
     - 67
     - Arrival result, one per verdict, in order
   * - ``req_valid``, ``req_ready``, ``req_kind``, ``req_bearer[6:0]``, ``req_from[17:0]``, ``req_to[17:0]``, ``req_rx_next[17:0]``, ``req_tag[1:0]``
     - in, out, in, in, in, in, in, in
     - 66
     - Find or build request
   * - ``rec_find_valid``, ``rec_find_bearer[6:0]``, ``rec_find_tag[1:0]``, ``rec_find_sn[17:0]``
     - out
     - 28
     - Find result (one cycle, no back-pressure)
   * - ``rec_valid``, ``rec_ready``, ``rec_tag[1:0]``, ``rec_kind``, ``rec_last``, ``rec_count[2:0]``, ``rec_offset[39:0]``, ``rec_length[39:0]``
     - out, in, out, out, out, out, out, out
     - 89
     - Build records (header or ranges, see Records)
   * - ``cfg_init_valid``, ``cfg_init_ready``, ``cfg_init_bearer[6:0]``, ``cfg_init_rx_next[17:0]``
     - in, out, in, in
     - 27
     - Bearer initialization

Arrival
~~~~~~~

The top drives ``arr_*`` from its descriptor register in cycle 0. The slice loads the bitmap address ``{arr_bearer, arr_sn[9]}`` and the segment address ``arr_bearer`` in its own registers at edge 1. Both SRAMs read at edge 2, and their outputs are registered at edge 3. In cycle 3 the verdict is on ``arr_keep_valid``, ``arr_keep`` and ``arr_rx_next``, and the slice merges: the receive bit ``arr_sn[8:0]`` of the word gets ``arr_sn[10]`` when the SDU is complete and ``arr_keep`` is high. The merged word and segment entry are registered at edge 4 and written at edge 5. An arrival therefore uses the bitmap port in cycle 1 (read) and cycle 4 (write).

With window base ``B = arr_rx_next``, the bit at 10-bit position ``p = {word, bit}`` stands for ``z = B + ((p - B[9:0]) mod 1024)``, and it reads received when it equals ``z[10]``.

``arr_done_*`` follows within four cycles of the write, once for each verdict and in arrival order. Three bits give the outcome of the arrival, and all three are low when ``arr_keep`` was low.

.. list-table::
   :header-rows: 1

   * - ``set``
     - ``seg_drop``
     - ``hole``
     - Outcome
   * - 1
     - 0
     - 0
     - The PDU completed its SDU, and its receive bit was written.
   * - 0
     - 0
     - 0 or 1
     - The segment was stored in the segment entry. ``hole`` says that the entry, after the merge, holds ``arr_sn`` with missing bytes before its highest received byte.
   * - 0
     - 1
     - 1
     - The segment was dropped, because the entry holds another SN or a range that the segment neither overlaps nor touches.
   * - 1
     - 1
     - 0
     - All bytes of the PDU were received before: its SN reads received, or it is a segment inside the range that the entry holds for its SN. The PDU is discarded, and the bitmap word and the entry are written back unchanged.

When ``arr_done_set`` is high, ``[run_lo, run_hi)`` is the run of received SNs in the merged word that contains ``arr_sn``, or that ends at it when ``arr_sn`` reads missing, cut at the ends of its piece (see Scan order). ``lo_open`` and ``hi_open`` say that the run reached the piece's start or end, so that it may go on. ``run_hi`` is the first SN at or above ``arr_sn`` that reads missing, or the piece's end.

Requests
~~~~~~~~

A slice takes requests in order. A find may finish while the records of an earlier build are still being sent. The top drives the same request fields to all four slices and raises ``req_valid`` for one slice at a time. ``req_ready`` is high when it can take one, and low in the cycle after each transfer. ``cfg_init_ready`` is low in the cycle after each transfer too.

* A find (``req_kind`` = 0) returns on ``rec_find_*`` the first SN in ``[req_from, req_to)`` that reads missing, or ``req_to`` if none does. ``req_to - req_from`` is 1 to 1,024, and ``req_to`` is at most ``req_rx_next + 1,024``.
* A build (``req_kind`` = 1) scans ``[req_from, req_to)`` and sends a header record and then range records, all with ``req_tag``. ``req_from`` equals the window base, and an empty range (``req_to = req_from``) sends the header alone with ``rec_last`` set.

Both use the window base ``req_rx_next``. Scan reads take the bitmap port only in cycles that no arrival uses, so arrivals never wait.

Scan order
~~~~~~~~~~

With ``s = req_from[9:0]``, a window of up to 1,024 SNs covers up to three pieces: the start word ``s[9]`` from bit ``s[8:0]`` up, then the other word, then the start word below bit ``s[8:0]``. The scan reads them in that order and keeps the start word in a register for its third piece. Each piece is normalized to a missing mask, limited to ``[req_from, req_to)``, before the cascade.

Records
~~~~~~~

A build sends one header record (``rec_kind`` = 0) and then its range records (``rec_kind`` = 1) on the same ports. ``rec_last`` marks the build's last record. The slice holds a record while ``rec_ready`` is low.

A range record carries ``rec_count`` ranges, 0 to STAGES. Range ``i`` starts ``rec_offset[10*i +: 10]`` SNs after ``req_from`` and is ``rec_length[10*i +: 10]`` SNs long. A range never leaves its piece, so its length is 1 to 512. Slots at and above ``rec_count`` carry no range. Ranges come in ascending SN order. Runs that meet at a piece boundary may come as two ranges, and the receiver joins them.

The header record has ``rec_count`` = 0 and carries the bearer's segment entry in the range fields. The received bytes of the entry's SDU are ``[lo, hi)``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``rec_offset[17:0]``
     - SN
     - SN held by the segment entry
   * - ``rec_offset[18]``
     - valid
     - The entry holds an SN
   * - ``rec_offset[19]``
     - last
     - The end of the SDU is known
   * - ``rec_length[15:0]``
     - lo
     - First received byte
   * - ``rec_length[31:16]``
     - hi
     - Byte after the last received byte
   * - ``rec_offset[39:20]``, ``rec_length[39:32]``
     - 
     - Zero

Initialization
~~~~~~~~~~~~~~

``cfg_init`` writes both bitmap words of the bearer with the complement of the lap parities of the window based at ``cfg_init_rx_next``, so every SN reads missing, and frees its segment entry. The top sends it only while no arrival or request of that slice is in flight.
