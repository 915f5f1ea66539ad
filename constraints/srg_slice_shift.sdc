# CLOCKS
set shift_period 5000
create_clock -name shift_clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 150 [get_clocks shift_clk]
set_clock_uncertainty -hold 8 [get_clocks shift_clk]

# TEST CONTROLS
# Shift holds test_mode and scan_en high
set_case_analysis 1 [get_ports {test_mode scan_en}]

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
# The shares follow srg_slice_func.sdc
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival shift_clk]
set budget [expr {0.50 * $shift_period}]
set data_inputs [get_ports {arr_valid arr_bearer* arr_sn* arr_si* arr_so* arr_len* arr_keep* arr_rx_next*
  req_valid req_kind req_bearer* req_from* req_to* req_rx_next* req_tag* rec_ready
  cfg_init_valid cfg_init_bearer* cfg_init_rx_next* rst_n}]
set data_outputs [get_ports {arr_done_* req_ready rec_find_* rec_valid rec_tag* rec_kind rec_last rec_count*
  rec_offset* rec_length* cfg_init_ready}]
set_input_delay {*}$shift -max $budget $data_inputs
set_input_delay {*}$shift -min 0 $data_inputs
set_output_delay {*}$shift -max $budget $data_outputs
set_output_delay {*}$shift -min 0 $data_outputs

# SCAN
set_input_delay {*}$shift -max [expr {0.40 * $shift_period}] [get_ports scan_in*]
set_input_delay {*}$shift -min 0 [get_ports scan_in*]
set_output_delay {*}$shift -max [expr {0.40 * $shift_period}] [get_ports scan_out*]
set_output_delay {*}$shift -min 0 [get_ports scan_out*]
