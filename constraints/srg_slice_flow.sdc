# CLOCKS
set core_period 709
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 21.3 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]
# The top's channel route loads a slice output with about 22 fF before its
# first repeater, so the layout sizes the output drivers for 25 fF. Sign-off
# keeps the specification's 10 fF.
set_load 25 [get_ports -filter "direction == output" {rec_* arr_done_* req_ready cfg_init_ready}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so they take a 10% derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# PORT BUDGETS
# The shares follow srg_slice_func.sdc
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set budget [expr {0.50 * $core_period}]

# ARRIVALS
set arrival_inputs [get_ports {arr_valid arr_bearer* arr_sn* arr_si* arr_so* arr_len* arr_keep* arr_rx_next*}]
set_input_delay {*}$core -max $budget $arrival_inputs
set_input_delay {*}$core -min 0 $arrival_inputs
set_output_delay {*}$core -max $budget [get_ports arr_done_*]
set_output_delay {*}$core -min 0 [get_ports arr_done_*]

# REQUESTS AND FIND RESULTS
set request_inputs [get_ports {req_valid req_kind req_bearer* req_from* req_to* req_rx_next* req_tag*}]
set request_outputs [get_ports {req_ready rec_find_*}]
set_input_delay {*}$core -max $budget $request_inputs
set_input_delay {*}$core -min 0 $request_inputs
set_output_delay {*}$core -max $budget $request_outputs
set_output_delay {*}$core -min 0 $request_outputs

# RECORDS
set record_outputs [get_ports {rec_valid rec_tag* rec_kind rec_last rec_count* rec_offset* rec_length*}]
set_input_delay {*}$core -max $budget [get_ports rec_ready]
set_input_delay {*}$core -min 0 [get_ports rec_ready]
set_output_delay {*}$core -max $budget $record_outputs
set_output_delay {*}$core -min 0 $record_outputs

# INITIALIZATION
set init_inputs [get_ports {cfg_init_valid cfg_init_bearer* cfg_init_rx_next*}]
set_input_delay {*}$core -max $budget $init_inputs
set_input_delay {*}$core -min 0 $init_inputs
set_output_delay {*}$core -max $budget [get_ports cfg_init_ready]
set_output_delay {*}$core -min 0 [get_ports cfg_init_ready]

# RESET
set_input_delay {*}$core -max $budget [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# TEST CONTROLS AND SCAN
# scan_en and the scan inputs stay free and are timed against the core clock, so that synthesis
# and placement repair the shift paths and give scan_en a buffer tree. Mission mode holds them
# still, and shift and capture time them against the test clocks, so here they arrive at the
# clock edge and only that tree and the hold repair matter.
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core -max 0 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
# Scan outputs carry nothing in mission mode; shift mode times them at 40% of its period.
# Here they only keep their hold repair.
set_output_delay {*}$core -max 0 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
