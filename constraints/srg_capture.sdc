# CLOCKS
# The tester pulses the four test clocks together for capture
set capture_period 5000
create_clock -name capture_clk -period $capture_period [get_ports {test_clk0 test_clk1 test_clk2 test_clk3}]
set_clock_uncertainty -setup 150 [get_clocks capture_clk]
set_clock_uncertainty -hold 8 [get_clocks capture_clk]

# TEST CONTROLS
# Test mode is static for a whole session. scan_en stays free here and is timed as data.
set_case_analysis 1 [get_ports test_mode]
# scan_en also selects each slice's shift clock. It changes only while every test clock is
# stopped for a shift period and is low for the capture pulse, so the muxes hold their
# capture select here and meet no clock gating check against capture_clk. The values sit
# on the mux cells' own select pins, since placement may merge the three select inverters.
foreach slice {1 2 3} {
  set_case_analysis 0 [get_pins u_slice${slice}_shift_clock_mux.u_cell/A2]
  set_case_analysis 1 [get_pins u_slice${slice}_shift_clock_mux.u_cell/B2]
}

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
set capture [at_mean_arrival capture_clk]

# FUNCTIONAL PORTS
set inputs [get_ports {pt_in_* pdu_valid pdu_desc* grant_valid grant_bearer* grant_bytes* grant_req_ready status_ready}]
set_input_delay {*}$capture -max [expr {0.45 * $capture_period}] [get_ports pt_in_*]
set_input_delay {*}$capture -max [expr {0.50 * $capture_period}] [get_ports {pdu_valid pdu_desc* grant_valid grant_bearer* grant_bytes* grant_req_ready}]
set_input_delay {*}$capture -max [expr {0.40 * $capture_period}] [get_ports status_ready]
set_input_delay {*}$capture -min 0 $inputs
set outputs [get_ports {pt_out_* pdu_ready grant_ready grant_req_valid grant_req_bearer* status_valid status_data* status_last status_bearer* status_len*}]
set_output_delay {*}$capture -max [expr {0.45 * $capture_period}] [get_ports pt_out_*]
set_output_delay {*}$capture -max [expr {0.50 * $capture_period}] [get_ports {pdu_ready grant_ready grant_req_valid grant_req_bearer*}]
set_output_delay {*}$capture -max [expr {0.40 * $capture_period}] [get_ports {status_valid status_data* status_last status_bearer* status_len*}]
set_output_delay {*}$capture -min 0 $outputs

# AHB-LITE
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$capture -max [expr {0.50 * $capture_period}] $ahb_inputs
set_input_delay {*}$capture -min 0 $ahb_inputs
set_output_delay {*}$capture -max [expr {0.50 * $capture_period}] $ahb_outputs
set_output_delay {*}$capture -min 0 $ahb_outputs

# SCAN
set_input_delay {*}$capture -max [expr {0.40 * $capture_period}] [get_ports {scan_en scan_in*}]
set_input_delay {*}$capture -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$capture -max [expr {0.40 * $capture_period}] [get_ports scan_out*]
set_output_delay {*}$capture -min 0 [get_ports scan_out*]

# RESETS
# The tester changes rst_n and hresetn only while the test clocks are stopped. In test mode
# they bypass their synchronizers, so half a capture period bounds them and hold means nothing.
set_max_delay -ignore_clock_latency [expr {0.50 * $capture_period}] -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]
# rst_n also gates the four core readies at once. The tester applies a reset with the
# clocks stopped and samples outputs only after the next capture pulse, at least one shift
# period later, so these port-to-port paths carry no capture timing.
set_false_path -from [get_ports rst_n] -to [get_ports {pdu_ready grant_ready grant_req_valid status_valid}]
