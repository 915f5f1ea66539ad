# CLOCKS
# The tester drives the four test clocks 1.25 ns apart, so no two slices shift on the same edge
set shift_period 5000
create_clock -name shift_clk0 -period $shift_period -waveform {0 2500} [get_ports test_clk0]
create_clock -name shift_clk1 -period $shift_period -waveform {1250 3750} [get_ports test_clk1]
create_clock -name shift_clk2 -period $shift_period -waveform {2500 5000} [get_ports test_clk2]
create_clock -name shift_clk3 -period $shift_period -waveform {3750 6250} [get_ports test_clk3]
set shift_clocks [get_clocks {shift_clk0 shift_clk1 shift_clk2 shift_clk3}]
set_clock_uncertainty -setup 150 $shift_clocks
set_clock_uncertainty -hold 8 $shift_clocks

# TEST CONTROLS
# Shift holds test_mode and scan_en high, so slice k runs on test_clk<k> and the rest on test_clk0
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so they take a 10% derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
# The slices' timing views carry their own derates, since a setup or hold arc
# holds clock and data delays inside the slice that no derate here reaches.
# Their arcs are therefore not derated again. Flat timing links the slice
# netlist instead of its view, and its cells keep the derates above.
set slice_views [get_lib_cells -quiet */srg_slice]
if {[llength $slice_views] > 0} {
  set_timing_derate -cell_delay -early 1.0 $slice_views
  set_timing_derate -cell_delay -late 1.0 $slice_views
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set top [at_mean_arrival shift_clk0]

# FUNCTIONAL PORTS
set inputs [get_ports {pt_in_* pdu_valid pdu_desc* grant_valid grant_bearer* grant_bytes* grant_req_ready status_ready}]
set_input_delay {*}$top -max [expr {0.45 * $shift_period}] [get_ports pt_in_*]
set_input_delay {*}$top -max [expr {0.50 * $shift_period}] [get_ports {pdu_valid pdu_desc* grant_valid grant_bearer* grant_bytes* grant_req_ready}]
set_input_delay {*}$top -max [expr {0.40 * $shift_period}] [get_ports status_ready]
set_input_delay {*}$top -min 0 $inputs
set outputs [get_ports {pt_out_* pdu_ready grant_ready grant_req_valid grant_req_bearer* status_valid status_data* status_last status_bearer* status_len*}]
set_output_delay {*}$top -max [expr {0.45 * $shift_period}] [get_ports pt_out_*]
set_output_delay {*}$top -max [expr {0.50 * $shift_period}] [get_ports {pdu_ready grant_ready grant_req_valid grant_req_bearer*}]
set_output_delay {*}$top -max [expr {0.40 * $shift_period}] [get_ports {status_valid status_data* status_last status_bearer* status_len*}]
set_output_delay {*}$top -min 0 $outputs

# AHB-LITE
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$top -max [expr {0.50 * $shift_period}] $ahb_inputs
set_input_delay {*}$top -min 0 $ahb_inputs
set_output_delay {*}$top -max [expr {0.50 * $shift_period}] $ahb_outputs
set_output_delay {*}$top -min 0 $ahb_outputs

# SCAN CHAINS
# Chains 8k to 8k+7 belong to slice k and shift on its phase, chains 32 to 47 on the top's
foreach phase {0 1 2 3} {
  set chains [lmap bit {0 1 2 3 4 5 6 7} {expr {8 * $phase + $bit}}]
  set scan_inputs [get_ports [lmap chain $chains {format {scan_in[%d]} $chain}]]
  set scan_outputs [get_ports [lmap chain $chains {format {scan_out[%d]} $chain}]]
  set slice [at_mean_arrival shift_clk$phase]
  set_input_delay {*}$slice -max [expr {0.40 * $shift_period}] $scan_inputs
  set_input_delay {*}$slice -min 0 $scan_inputs
  set_output_delay {*}$slice -max [expr {0.40 * $shift_period}] $scan_outputs
  set_output_delay {*}$slice -min 0 $scan_outputs
}
set top_chains [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {expr {32 + $bit}}]
set top_scan_inputs [get_ports [lmap chain $top_chains {format {scan_in[%d]} $chain}]]
set top_scan_outputs [get_ports [lmap chain $top_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$top -max [expr {0.40 * $shift_period}] $top_scan_inputs
set_input_delay {*}$top -min 0 $top_scan_inputs
set_output_delay {*}$top -max [expr {0.40 * $shift_period}] $top_scan_outputs
set_output_delay {*}$top -min 0 $top_scan_outputs

# RESETS
# The tester holds rst_n and hresetn inactive while it shifts. Capture mode times them.
set_case_analysis 1 [get_ports {rst_n hresetn}]
