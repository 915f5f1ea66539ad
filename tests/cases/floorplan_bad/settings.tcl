set target_utilization 0.63
set macro_halo 1.08
set scan_ports {0 1 2 3 4 5 6 7}
set scan_max_flops 1000
set signal_layers M2-M7
set placed_area_factor 1.15
