# CLOCKS
set core_period 709
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 21.3 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# TEST CONTROLS
# Mission mode holds test_mode and scan_en low
set_case_analysis 0 [get_ports {test_mode scan_en}]
# The top holds the scan inputs low outside test mode, where they carry no function
set_case_analysis 0 [get_ports scan_in*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so they take a 10% derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# PORT BUDGETS
# Every slice port talks to a register of the top's east region through the south or north
# channel, and slice 0 is the farthest, about 500 um away. At SS a DFFHQNx1 and its first
# BUFx12f take 134 ps, and the channel route on M6 with LVT BUFx12f repeaters every 100 um
# takes 41 ps per 100 um, 205 ps in all. With the 5% late derate that is 356 ps, half the
# period, so each port gets 50% outside the slice and the slice keeps 333 ps after
# uncertainty for its own flop or logic to or from the pin. The same share holds in the test
# modes. The top's flat timing checks the split once both levels are placed.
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

# SCAN
set_output_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
# Mission mode holds scan_en low, so the scan outputs only show the last flop of each chain
# and nothing downstream samples them; shift and capture time them against the test clocks.
set_false_path -to [get_ports scan_out*]
