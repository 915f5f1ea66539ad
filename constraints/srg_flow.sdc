# CLOCKS
set core_period 709
set fabric_period 2500
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name fabric_clk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 21.3 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

# TEST CONTROLS
# The flow holds test_mode low, so every clock mux passes clk or hclk. scan_en and the scan
# inputs stay free (below), so that the shift paths get hold repair and scan_en a buffer tree.
set_case_analysis 0 [get_ports test_mode]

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
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# PASS-THROUGH
set_input_delay {*}$core -max [expr {0.45 * $core_period}] [get_ports pt_in_*]
set_input_delay {*}$core -min 0 [get_ports pt_in_*]
set_output_delay {*}$core -max [expr {0.45 * $core_period}] [get_ports pt_out_*]
set_output_delay {*}$core -min 0 [get_ports pt_out_*]

# DESCRIPTORS
set_input_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports {pdu_valid pdu_desc*}]
set_input_delay {*}$core -min 0 [get_ports {pdu_valid pdu_desc*}]
set_output_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports pdu_ready]
set_output_delay {*}$core -min 0 [get_ports pdu_ready]

# GRANTS AND GRANT REQUESTS
set grant_inputs [get_ports {grant_valid grant_bearer* grant_bytes* grant_req_ready}]
set grant_outputs [get_ports {grant_ready grant_req_valid grant_req_bearer*}]
set_input_delay {*}$core -max [expr {0.50 * $core_period}] $grant_inputs
set_input_delay {*}$core -min 0 $grant_inputs
set_output_delay {*}$core -max [expr {0.50 * $core_period}] $grant_outputs
set_output_delay {*}$core -min 0 $grant_outputs

# STATUS
set status_outputs [get_ports {status_valid status_data* status_last status_bearer* status_len*}]
set_input_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports status_ready]
set_input_delay {*}$core -min 0 [get_ports status_ready]
set_output_delay {*}$core -max [expr {0.40 * $core_period}] $status_outputs
set_output_delay {*}$core -min 0 $status_outputs

# AHB-LITE
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$fabric -max [expr {0.50 * $fabric_period}] $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max [expr {0.50 * $fabric_period}] $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# TEST CONTROLS AND SCAN
# scan_en and the scan inputs stay free and are timed against the core clock, so that the shift
# paths get hold repair and scan_en a buffer tree. Mission mode holds them still, and shift and
# capture time them against the 5 ns test clocks with 40% outside, which leaves 3 ns to the
# flops and from the last flop of each chain to its scan output. The ports sit on the west edge
# and the top's flops reach 560 um east, which one core period does not cover, so these paths
# get that 3 ns bound here. Their hold checks stay as they are.
set test_budget [expr {0.60 * 5000}]
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core -max 0 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max 0 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
set_max_delay $test_budget -from [get_ports {scan_en scan_in*}]
set_max_delay $test_budget -to [get_ports scan_out*]

# RESETS
# rst_n asserts asynchronously and releases through a two-flop synchronizer alone, so its port
# only needs a bound of one core period and has no hold requirement.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# hresetn is an AHB-Lite input. It rises synchronously to hclk, as AHB-Lite requires, and besides
# the synchronizer the address-phase registers take it as a synchronous clear and the register of
# ahb_hreadyout as an asynchronous set. So it takes the AHB-Lite input budget, with hold checked on
# every path and the set's release checked for recovery and removal. The fall of hresetn sets
# ahb_hreadyout without an hclk edge, as AHB-Lite allows the assertion of reset to be.
set_input_delay {*}$fabric -max [expr {0.50 * $fabric_period}] [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]

# CORE AND FABRIC CROSSINGS
# Requests and acknowledges cross through srg_sync and the data they qualify is held meanwhile.
# The data leaves no later than its request, which passes two synchronizer stages before the
# receiving side captures the data one cycle later, so two periods of the receiving clock bound
# every path into the core. One fabric period bounds the way back, the tighter of the two.
# Hold between the asynchronous clocks means nothing.
set_max_delay -ignore_clock_latency [expr {2 * $core_period}] -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $fabric_period -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
