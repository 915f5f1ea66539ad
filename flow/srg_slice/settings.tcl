# FLOORPLAN
# Width follows from the synthesized area unless given here (um). The
# outline is held since the RTL freeze. The later repairs added about
# 100 um2 of synthesized cells, which would have widened the slice by three
# steps, past its area goal, and the rows of this width take them at about
# 65%, inside the band around 63% (run record 17).
set die_height 180.09
set die_width 98.928
set core_margin 1.35
# Routed over synthesized cell area: 6,583 over 5,718 um2 on the slice of
# run record 13, from the tree, repair and the ECO rounds
set placed_area_factor 1.15
set target_utilization 0.63
set macro_halo 1.08
set macro_gap 1.08
set pin_layer M5

# SCAN
set scan_ports {0 1 2 3 4 5 6 7}
set scan_max_flops 1000

# ROUTING
set signal_layers M2-M6
set layer_adjustments {M2 0.35 M3 0.25 M4-M6 0.15}

# PLACEMENT
set placement_density 0.68

# CLOCK TREE
# SLVT buffers, as at the top. With LVT the slices' registers came 17 to
# 29 ps before the top's at the fast corner while matching them at the slow
# one, and flat hold on the grant inputs missed by up to 9.4 ps (run record
# 14). With SLVT the two trees scale alike between the corners.
set clock_vt SL
