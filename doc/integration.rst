Integration of haboob-srg
=========================

haboob-srg is delivered as one hard block, ``srg``, which contains four hardened ``srg_slice`` blocks and 39 SRAM macros. It runs at 1.41 GHz at the ASAP7 SS corner (0.63 V, 100 C). The SoC carries two instances, one per carrier group. The instances share nothing, so each gets its own clocks, resets, bumps and scan ports, and everything below applies to each of them.

The ports, registers and transfer rules are in the interface document, and the design inside is in the specification. Each figure here names the run record that produced it. Records 11 and 13 hold the recorded sign-off runs of the slice and the top.

Outline and pins
----------------

.. list-table:: Outline
   :header-rows: 1

   * - Level
     - Width x height
     - Area
     - Limit
   * - ``srg``
     - 566.838 x 203.85 um
     - 115,550 um2
     - 115,700 um2
   * - ``srg_slice``
     - 98.928 x 180.09 um
     - 17,816 um2
     - 17,900 um2

The block is a rectangle with its long side east-west. The four slices stand in one row, west to east in bearer order, between a narrow west region (AHB-Lite slave, fabric reset) and the east region (window state, STATUS builder, three SRAMs). Channels of 11.664 um separate them, and 11.88 um channels run along the north and south edges (record 02). Only the top's pins face the chip. The slices' pins sit on their own north and south edges on M5, inside the block.

.. list-table:: Top pins
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Count
   * - South
     - M5
     - ``pt_in_*``, spread from the west region to the last slice and split around ``clk``. ``clk`` at the middle of the edge. ``rst_n`` just inside the east region.
     - 523
   * - North
     - M5
     - ``pt_out_*``, each bit facing its input pin across the die
     - 521
   * - East
     - M4
     - ``pdu_*``, ``grant_*`` (with ``grant_req_*``) and ``status_*``, south to north
     - 380
   * - West
     - M4
     - ``test_mode``, ``scan_en``, ``test_clk0`` to ``test_clk3`` and the scan ports at the south end, then ``hclk``, ``hresetn`` and ``ahb_*``
     - 189

Pins on the east and west edges lie between the two edge channels, 11.88 um from each corner. The LEF abstract holds every pin's exact place.

Layers
~~~~~~

The slices route M1 to M6. The top routes signals on M2 to M7 and keeps M8 and M9 for power alone. Over the slices the top has only M7, which runs north-south and carries the 520 wires of the pass-through bus between its two register stages, at twice the normal spacing. M8 and M9 carry the block's own grid, in 2 um straps that cover most of both layers.

The chip can route no signal over the block. The LEF abstract obstructs M1 to M9 over the whole outline, and the chip's only connection on the upper layers is its bumps on the M9 straps.

Power grid and bumps
--------------------

The block has one supply pair, ``VDD`` and ``VSS``. The grid is layered as follows:

* M9: for each bump column, a group of seven 2 um straps of one net, 1.25 um apart, so that a bump's 16 um pad lands on five of them.
* M8: 2 um straps that alternate between ``VDD`` and ``VSS`` every 3 um, so that each M9 group and M7 strap meets both nets every 6 um.
* M7: 0.544 um straps at a 5.4 um pitch over the whole die, which land on each slice's M6 power pins.
* M1 to M6: rails and straps of the top's channels and regions, and the slices' own grids.

Bumps sit on M9 at a 50 um pitch for each rail. The ``VSS`` lattice is offset from the ``VDD`` lattice by 25 um in x and in y, and the combined lattice stands 2.8 um west of the die's centre, so that no slice's middle lies midway between two columns of one rail, with every pad at least 4.5 um inside the die edge. Sign-off feeds each rail at these bump positions, and the drop figures below hold only for bumps placed there.

.. list-table:: Bump centres on the 566.838 x 203.85 um outline
   :header-rows: 1

   * - Rail
     - x (um)
     - y (um)
     - Bumps
   * - ``VDD``
     - 18.119 + 50 i, i = 0 to 10
     - 14.425 + 50 j, j = 0 to 3
     - 44
   * - ``VSS``
     - 43.119 + 50 i, i = 0 to 10
     - 39.425 + 50 j, j = 0 to 3
     - 44

Note that the LEF abstract gives ``VDD`` and ``VSS`` pins only as 0.04 um strips where the straps reach the die edge, and puts the M9 straps over the block inside its obstruction. The bump table and the GDS are the reference for the bump connection (see Errata).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Setup / hold uncertainty
     - Mode
   * - ``core_clk``
     - ``clk``
     - 709 ps (1.41 GHz)
     - 21.3 ps / 8 ps
     - mission
   * - ``fabric_clk``
     - ``hclk``
     - 2.5 ns (400 MHz)
     - 75 ps / 8 ps
     - mission
   * - ``shift_clk0`` to ``shift_clk3``
     - ``test_clk0`` to ``test_clk3``
     - 5 ns (200 MHz), rising at 0, 1.25, 2.5 and 3.75 ns
     - 150 ps / 8 ps
     - shift
   * - ``capture_clk``
     - ``test_clk0``
     - 5 ns, one pulse
     - 150 ps / 8 ps
     - capture

``clk`` and ``hclk`` are asynchronous to each other. Every crossing between them passes a two-flop synchronizer on a request/acknowledge handshake, so the chip may run them from unrelated sources. Both must run while a reset is applied (see Resets).

``clk`` enters at the middle of the south edge, where the clock muxes of the core and of the four slices stand together, so that slice and top registers see the same mean arrival at SS. The port budgets count from that mean arrival at the block's registers. The Liberty models carry the latency from each clock port to the earliest and latest register behind it at each corner. On the release build (run record 14) the mean register arrival lies 408 ps after the ``clk`` pin at SS in mission mode, and the slices lie within 5.5 ps of the top's own mean there. The latest of the top's 1,842 port registers, a pass-through stage 2 register on the north edge, lies 46.1 ps after that mean, over the 35.45 ps limit (see Errata).

The four test clocks enter at the south end of the west edge and run to the clock muxes beside ``clk`` on delay-matched routes. The 1.25 ns offsets in shift come from the tester, and the block adds no delay line. At the flops each phase must lie within 125 ps (10%) of k x 1.25 ns. On the release build (run record 15) the slices' scan flops lie within 24 ps of their phases and the top's within 55 ps of slice 0's mean, at both corners. In the test modes the registers see the test clocks about 170 to 220 ps later than they see ``clk`` in mission mode at SS, because the test clocks travel about 290 um from the west edge to the muxes (specification, Clocks and test).

Test
----

Full scan uses the kit's scan flops. Reset and crossing synchronizers, and the register of ``ahb_hreadyout``, which ``hresetn`` sets and for which the kit has no scan flop, stay off the chains. ``test_mode`` is static for a whole test session and selects the clocks below. ``scan_en`` selects between shift and capture.

.. list-table:: Clock of each part
   :header-rows: 1

   * - Logic
     - Mission mode
     - Shift (``scan_en`` = 1)
     - Capture (``scan_en`` = 0)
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

In capture every register of the block runs on ``test_clk0``, so capture hold does not depend on the four test clocks arriving together. The tester may pulse ``test_clk1`` to ``test_clk3`` with it, but nothing behind them is clocked then.

The tester must keep these rules:

1. Set ``test_mode`` and raise ``scan_en`` while all four test clocks are stopped.
2. Shift with the four test clocks at 200 MHz, ``test_clk``\ k 1.25 ns x k after ``test_clk0``. ``rst_n`` and ``hresetn`` stay high.
3. Stop all test clocks for at least one shift period (5 ns) after the last shift pulse, lower ``scan_en``, and wait one more shift period.
4. Give one capture pulse on ``test_clk0`` and stop all test clocks again for at least one shift period.
5. Raise ``scan_en`` and unload while loading the next pattern.

``scan_en``, ``rst_n`` and ``hresetn`` change only while all test clocks are stopped. In test mode both reset synchronizers are bypassed to their ports, the four core readies and ``ahb_hreadyout`` follow a reset at once, and the tester samples outputs only after the next capture pulse. In mission mode the chip holds ``test_mode``, ``scan_en`` and all scan inputs low. The test clocks and scan outputs carry nothing then and are not timed.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Ports
     - Shift clock
     - Phase
     - Flops from the ports
   * - 0 to 7 (slice 0)
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``test_clk0``
     - 0
     - 804 to 805
   * - 8 to 15 (slice 1)
     - ``scan_in[15:8]``, ``scan_out[15:8]``
     - ``test_clk1``
     - 1.25 ns
     - 804 to 805
   * - 16 to 23 (slice 2)
     - ``scan_in[23:16]``, ``scan_out[23:16]``
     - ``test_clk2``
     - 2.5 ns
     - 804 to 805
   * - 24 to 31 (slice 3)
     - ``scan_in[31:24]``, ``scan_out[31:24]``
     - ``test_clk3``
     - 3.75 ns
     - 804 to 805
   * - 32 to 47 (top)
     - ``scan_in[47:32]``, ``scan_out[47:32]``
     - ``test_clk0``
     - 0
     - 896 to 897 (chains 32 to 46), fewer on chain 47

There are 48 chains. Each slice holds eight chains of 803 to 804 flops, balanced within the slice, and the top puts one register on the slice's own clock in front of each, so seen from the ports a slice chain is one flop longer. The top's 16 chains run on ``test_clk0``. Fifteen hold 896 to 897 flops, and chain 47 holds only the fabric registers (chain figures from the release build). No chain crosses a phase, and none holds more than 1,000 flops. A pattern therefore needs 897 shift cycles. Every ``scan_in`` and ``scan_out`` of a slice's chains is timed against that slice's own test clock, and the top's against ``test_clk0``.

Resets
------

``rst_n`` (core) and ``hresetn`` (fabric) are active low. Both are asserted asynchronously and released through a two-flop synchronizer in their own domain. ``hresetn`` must rise synchronously to ``hclk``, as AHB-Lite requires, because the AHB-Lite slave's address-phase registers take it without a synchronizer.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What the chip sees
   * - ``rst_n`` alone
     - 12.5 ns (5 ``hclk`` cycles, about 18 ``clk`` cycles), with both clocks running
     - ``pdu_ready``, ``grant_ready``, ``grant_req_valid`` and ``status_valid`` fall as soon as ``rst_n`` falls, since the port itself gates them. After release the block initializes every bearer and keeps the readies low until that is done (``STATE`` bit 0). Fabric registers keep their values.
   * - ``hresetn`` alone
     - 10 ns (4 ``hclk`` cycles), with ``clk`` running
     - ``ahb_hreadyout`` is high from the fall of ``hresetn`` and for as long as it stays low, so the block must not be addressed then. It may be addressed from the first ``hclk`` edge after ``hresetn`` rises, and a transfer in the first two ``hclk`` cycles waits in its data phase with ``ahb_hreadyout`` low until the third edge after the release. The core keeps its state.
   * - both
     - the longer of the two
     - as both of the above

``rst_n`` must be free of glitches, because it gates the four core handshakes without a register. In mission mode ``rst_n`` is bounded at one ``clk`` period from the port, with no hold requirement. ``hresetn`` is an AHB-Lite input and takes that interface's budget, 50% of the ``hclk`` period with a minimum delay of 0, with hold checked, because the address-phase registers take it as a synchronous clear and the register of ``ahb_hreadyout`` as an asynchronous set, whose release is checked for recovery and removal. Its fall sets ``ahb_hreadyout`` high without an ``hclk`` edge, as AHB-Lite allows the assertion of reset to be asynchronous. In the test modes they follow the tester's rules above.

Port budgets
------------

Each budget is the share of its clock period that the chip uses outside the block. The block meets the rest of the period from the same reference. Budgets count from the mean clock arrival at the block's registers, and all minimum input and output delays are 0 from that mean. The budgets assume a ``BUFx4_ASAP7_75t_R`` driving each input and a load of 10 fF on each output.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Mission mode
     - Shift
     - Capture
   * - Pass-through
     - ``pt_in_*``, ``pt_out_*``
     - ``clk``, 45% (319.1 ps)
     - ``test_clk0``, 45% (2.25 ns)
     - ``test_clk0``, 45% (2.25 ns)
   * - Descriptors
     - ``pdu_*``
     - ``clk``, 50% (354.5 ps)
     - ``test_clk0``, 50% (2.5 ns)
     - ``test_clk0``, 50% (2.5 ns)
   * - Grants and grant requests
     - ``grant_*``
     - ``clk``, 50% (354.5 ps)
     - ``test_clk0``, 50% (2.5 ns)
     - ``test_clk0``, 50% (2.5 ns)
   * - STATUS
     - ``status_*``
     - ``clk``, 40% (283.6 ps)
     - ``test_clk0``, 40% (2.0 ns)
     - ``test_clk0``, 40% (2.0 ns)
   * - AHB-Lite
     - ``ahb_*``
     - ``hclk``, 50% (1.25 ns)
     - ``test_clk0``, 50% (2.5 ns)
     - ``test_clk0``, 50% (2.5 ns)
   * - Scan data
     - ``scan_in*``, ``scan_out*``
     - held low, not timed
     - own phase, 40% (2.0 ns)
     - ``test_clk0``, 40% (2.0 ns)
   * - Scan enable
     - ``scan_en``
     - held low
     - held high
     - ``test_clk0``, 40% (2.0 ns)
   * - Test mode
     - ``test_mode``
     - held low
     - held high
     - held high
   * - Resets
     - ``rst_n``, ``hresetn``
     - ``rst_n``: one ``clk`` period, no hold; ``hresetn``: ``hclk``, 50% (1.25 ns), hold checked
     - held high
     - 2.5 ns, no hold

The mode SDCs set these budgets with ``at_mean_arrival``, a procedure of the sign-off installation that refers each budget to the register whose latency lies nearest the mean. A chip flow that reads the SDCs without it needs the same reference from the Liberty models' latency.

Inside the block, sign-off applies 5% on-chip variation (0.95 early, 1.05 late) and a 10% derate on the SRAM macros. The Liberty models carry these derates, on their setup and hold arcs too, because those arcs hold clock and data delays inside the block that no derate outside it reaches. The chip therefore gives the block's instance a derate of 1.0 and derates its own cells and nets as usual.

Timing results
~~~~~~~~~~~~~~

.. list-table:: Worst slack on the build of e813ad3 (run record 21)
   :header-rows: 1

   * - Check
     - ``srg_slice``
     - ``srg``
   * - Setup, SS, mission mode (sign-off)
     - +23.5 ps
     - +2.6 ps
   * - Hold, FF, all modes (sign-off)
     - +9.6 ps
     - +9.1 ps
   * - Flat timing across the hierarchy
     -
     - setup +1.9 ps at SS in mission mode; hold +9.1 ps at FF in every mode

Power and IR drop
-----------------

Power is taken by sign-off at the typical corner, on the final netlist with extracted parasitics, for two loads. The functional load is the loss burst of the workload run, with all four slices scanning gap-filled windows at the full arrival rate. The shift load has about half the flops toggling and the SRAMs idle.

.. list-table:: Power at the typical corner (estimates)
   :header-rows: 1

   * - Load
     - ``srg_slice``
     - ``srg`` with its four slices
     - Run
   * - Loss burst
     - 79.77 mW
     - 391.4 mW
     - record 21
   * - Shift
     - 15.8 mW
     - 81.4 mW
     - record 17

Two instances in a loss burst at once draw twice the top's figure.

The static drop limit is 3% of the supply per rail at 1.25 times each load, so 2.4% at the simulated load. The drops of the top and of a slice add, so we share the budget as 1.8% for the top (bumps to slice pins and top cells) and 0.6% for a slice (slice pins to its cells). The top gets the larger share because its M8 and M9 carry power only and can be wide. The drop counts from the bumps, so the package and the chip's side of the bumps lie outside it.

.. list-table:: Static drop at the simulated load (estimates)
   :header-rows: 1

   * - Load
     - ``srg_slice`` (limit 0.6%)
     - ``srg`` (limit 1.8%)
     - Run
   * - Loss burst
     - 0.389% ``VDD``, 0.389% ``VSS``
     - 1.486% ``VDD`` (10.4 mV), 1.758% ``VSS`` (12.3 mV)
     - record 21
   * - Shift
     - 0.073% ``VDD``, 0.078% ``VSS``
     - 0.295% ``VDD``, 0.378% ``VSS``
     - record 21

The worst drop from a bump to a slice cell is therefore at most about 1.76% + 0.39% = 2.15% at the loss burst, against 2.4%.

Every power and drop figure is an estimate on a typical-only SRAM model, and it overstates the SRAMs. Sign-off adds each SRAM instance's estimate from the power configuration (3 mW for each 256x64 and 128x64 and 6 mW for the 64x256 output buffer at the loss burst, 0.2 mW for each in shift) to the power that the macro's Liberty view already gives for the same activity. The Liberty view gives about 3.8 mW for an active SRAM at 1.41 GHz (record 11), so an active 256x64 counts about 6.8 mW where the specification's estimate alone is 3 mW. In the top's figures each slice counts its own sign-off power, 79.77 mW at the loss burst and 15.8 mW in shift. The SRAM timing views are typical only, which is why their cells take the 10% derate.

Hand-off views
--------------

``make handoff`` builds each level's views into ``build/handoff/srg/`` and ``build/handoff/srg_slice/``. The chip needs the top's set. The slice's set is there for gate-level simulation and for checks inside the block.

.. list-table::
   :header-rows: 1

   * - View
     - Comes from
     - Notes
   * - GDS
     - gds stage
     - The top's GDS includes the four slices' GDS.
   * - LEF abstract
     - views stage, on the final layout's extraction
     - Obstructs M1 to M9 over the whole outline.
   * - Liberty, slow, fast and typical
     - views stage, on the final layout's extraction
     - Timing models written from the flow's constraints with their derates and without driving cell or case analysis, so that the scan arcs are in them. They are written with no transition at the clock ports.
   * - Verilog netlist
     - finish stage
     - The final netlist after the last ECO round. It instantiates ``srg_slice`` and the SRAM macros as cells. Simulation models of the three SRAMs are in the repository's ``macros/`` folder.
   * - SPEF, one for each extraction corner
     - views stage, on the final layout's extraction
     - The kit has one set of extraction rules, so the three files hold the same parasitics.
   * - SDC, one for each mode (func, shift, capture)
     - ``constraints/``
     - The constraints that the block was signed off with.

The views stage also writes, for each corner, a table of the mean register latency behind each clock port at clock-port transitions from 0 to 200 ps. The Liberty models give only the earliest and latest register, so this table is the way to the mean that the budgets count from.

Errata
------

.. list-table::
   :header-rows: 1

   * - No.
     - Item
     - Effect on the chip
   * - E1
     - A delayed poll (poll bit set, SN at or above RX_Highest_Status and inside the window) raises its grant request only when RX_Highest_Status reaches RX_Next_Highest or at the next t-Reassembly expiry. This is later than TS 38.322 section 5.3.4 asks when RX_Highest_Status passes the polled SN but stops short of RX_Next_Highest, because the window word has no room for the polled SN (review finding S4, open).
     - The STATUS report for such a poll can wait until the next t-Reassembly expiry.
   * - E2
     - Each SRAM counts both its Liberty power and the specification's estimate in the power and drop figures (record 11).
     - Power and drop are overstated. They are estimates on a typical-only SRAM model.
   * - E3
     - The SRAM timing views are typical only. Sign-off derates them by 10% in all modes and corners.
     - SRAM paths are not checked against a real slow or fast SRAM view.
   * - E4
     - The top is not signed off on the build of e813ad3: one register of pass-through stage 2 (``lane_data[33]`` of lane 6) lies 36.2 ps after the mean of the port registers at SS against 35.45 ps, and the D pin of lane 1's ``lane_data[7]`` in stage 2 reads 0.3258 ns of slew at SS against the Liberty limit of 0.32 ns (run record 21).
     - The ports meet their budgets in sign-off's timing, which counts that register's clock arrival; the skew limit itself is not met. That one pass-through bit switches slower than the cell's limit at SS, and its setup and hold are met in sign-off's timing at that slew.
   * - E5
     - A bearer has one segment entry. A segment of a second SDU while the entry is in use, or one that neither overlaps nor touches the stored range, is dropped and counted (``CNT_SEG_DROPPED``), and the sender repeats it after the NACK. A dropped segment still moves RX_Next_Highest and runs the t-Reassembly rules, so that NACK follows.
     - More retransmissions under heavy segmentation than a receiver that keeps all segments.
   * - E6
     - The LEF abstract gives ``VDD`` and ``VSS`` pins only as 0.04 um strips where the straps meet the die edge, and the M9 straps over the block lie inside the obstruction.
     - The chip's bump connection must follow the bump table and the GDS, not the abstract's pins.
   * - E7
     - The three SPEF files are one extraction, since the kit has one set of rules.
     - Corner-specific wire resistance and capacitance are not represented.

Figures in these notes come from the build of e813ad3 (run record 21) unless a row names another record. The slice passed sign-off and its release run there (SIGNOFF PASS); the top failed sign-off on the two misses of erratum E4 and passed every other check.
