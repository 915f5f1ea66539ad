# FLOORPLAN
# Widths in x are multiples of 0.432 um, so that every slice stands on the
# site grid and its M5 pins on the top's M5 tracks. Heights are whole rows.
set channel 11.664
# The west region holds the fabric registers and their synchronizer, some
# 120 um2 of cells, so it is the strip that gives way when the east region
# grows. At 11.664 um the die was 115,803 um2 against its goal of 115,700
# (run record 19).
set west_region 10.8
set edge_channel 11.88
# The east logic sends some 1,600 nets into the north and south channels. A
# channel beside the east region lets them turn there on M3 to M6 rather than
# on M7 over the last slice.
set east_channel 11.664
set east_region 60.048
set core_margin 0
set placed_area_factor 1.15
set east_utilization 0.45
set west_pattern {^u_(regs_fabric|fabric_reset_sync)\.}
set reset_span 20.0
set macro_halo 1.08
set pin_layer_vertical M5
set pin_layer_horizontal M4

# POWER BUMPS
# Per rail on M9 at a 50 um pitch, VSS offset from VDD by 25 um in x and y.
set bump_pitch 50.0
set bump_offset 25.0
set bump_size 16.0
# The lattice stands 2.8 um west of the die's centre. Centred, slice 1's
# middle lay 24.8 um from both of its VSS columns and read the worst VSS drop
# (12.6 mV against 7.6 mV or less at the other slices), while slice 2's middle
# lay 10.8 um from a VDD column and read the worst VDD drop (9.9 mV, run
# record 19). The shift brings the first within 22.5 um of a VSS column and
# leaves the second 13.2 um from a VDD column.
set bump_shift -2.8

# SCAN
set scan_ports {32 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47}
set scan_max_flops 1000

# ROUTING
# Over the slices only M7 is free, so M2 to M6 serve the channels and the two
# regions alone. The channels carry straight buses and few cells, which the
# router fills nearly to the last track, so every layer keeps only a small
# reserve.
set signal_layers M2-M7
set layer_adjustments {M2 0.10 M3 0.25 M4-M7 0.05}
# Global routes of the top read 100 to 130 ps worse than the routed and
# extracted layout after its ECO (-159 ps against -31 ps), so its detailed
# route starts within 200 ps.
set route_start_slack -200.0
# Long late nets, such as the slices' records to the merge 400 um away, get a
# rule in repair on global routes that keeps their neighbouring tracks free.
set wide_late_nets 1

# PLACEMENT
set placement_density 0.60
set over_block_masters {srg_slice}

# TEST MODES
# The test clocks run on routes of their own, so hold is repaired in the
# sign-off's shift and capture modes too. Their latency lies about 300 ps
# over the functional one at the slow corner, since they enter at the west
# edge and the functional clock in the middle of the south edge, so hold in
# these modes asks for delay on port paths that mission mode needs short.
# Hold repair keeps 15 ps of setup slack: without it, its buffers at
# grant_bytes left setup 68 ps short in mission mode.
set test_modes {shift capture}
set hold_setup_guard 15
# Sign-off times the top flat, with the port budgets counted from the mean
# over the slices' registers too, and read the grant inputs' setup 5.6 and
# 5.8 ps worse than the ECO's own session on two scratch builds of run
# record 14. So the ECO's repairs and pads leave 8 ps of setup, 2 ps more
# for what sign-off reads short elsewhere, and hold buffers on paths with
# less come out.
set eco_hold_setup_guard 8

# Hold kept on the paths from the input ports at the fast corner, by mode
# (ps). Sign-off counts the port budgets from the mean over the top's and
# the slices' registers, the ECO from the top's own mean. On the build of
# run record 13 the first came 8.8 ps (mission mode), 8.7 ps (shift) and
# 12.3 ps (capture) before the second at the fast corner, and each margin
# adds the 5 ps that the ECO's hold repair aims past zero. With the slices'
# trees in SLVT the offsets fell to 6.5, 1.7 (first test clock) and 7.6 ps
# (run record 17), inside these margins.
set port_hold_margin {func 14 shift 14 capture 18}

# CLOCK TREE
# Each port path pays the 5% derates on the whole clock latency at both of
# its ends, about 45 ps in mission mode and 77 ps in shift at the slow
# corner, where the test route adds its 330 ps. The top's tree and test
# routes take SLVT buffers to shorten both.
set clock_vt SL

# The tree builder's bound on the way between two cells of the tree (um).
# On the routed build of run record 12 the estimate of a tree wire came
# within 5 ps of the extracted one up to 50 um from driver to load, and
# missed by 10 to 58 ps beyond 100 um, where the routed wires detoured;
# two such wires left the pass-through's north-west port registers 100 ps
# after the mean and slice 3 25 ps late.
# With 60 um the worst such miss fell to 24 ps and those registers to 40 ps
# after the mean, though branches of up to 150 um remained (run record 13).
set clock_wire_limit 60
# Clock gates that drive this many registers or fewer get their buffer before
# the tree is built, so that the tree builder counts it. Added after the
# tree, it put pass-through stage 2's tag registers 16 ps later than the tree
# had balanced them (run record 19).
set clock_branch_registers 16

# The upper half of the tree's levels take the tree builder's non-default
# rule, wider and further apart. With it, flat hold at the fast corner came
# from -2.9 to +2.8 ps in capture and from +3.6 to +9.4 ps in shift (run
# record 13).
set clock_ndr half

# Each ECO round reports how far the slices' registers lie from the top's
# mean arrival of this clock.
set balance_clock core_clk
# The cell that clocks the top's own registers, which takes delay cells when
# a slice comes late without any of its own, and how far before the top's
# mean the tree aims the slices (ps)
set level_clock_cell u_core_clock_mux.u_cell
set block_clock_lead 10

# ELECTRICAL REPAIR
# test_mode runs from the west edge to the slices and to the clock muxes
# beside the clk pin. Its slew is repaired with the case analysis lifted.
set held_ports {test_mode 0}
