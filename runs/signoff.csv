name,figure,value
srg-func,bench_burst_end_ns,10089
srg-func,bench_burst_start_ns,7778
srg-func,bench_cycles,15890
srg-func,bench_cycles_per_arrival,4
srg-func,bench_lone_build_cycles,233
srg-func,bench_lone_build_first_row_cycles,173
srg-func,bench_nack_ranges_per_cycle,4
srg-func,bench_peak_builds,4
srg-func,bench_r11_latency_cycles,42
srg-func,cell_area_um2,10876.8
srg-func,core_area_um2,115550
srg-func,die_area_um2,115550
srg-func,excepted_endpoints,3360
srg-func,exceptions,19
srg-func,hold_slack_ns,0.009119
srg-func,max_delays_ns,4.627
srg-func,period_ns,0.709
srg-func,power_mw,391.398
srg-func,setup_slack_ns,0.002553
srg-func,synth_cells,54966
srg-func,timed_endpoints,103079
srg-func,wire_length_um,887259
srg_slice-func,bench_burst_end_ns,10089
srg_slice-func,bench_burst_start_ns,7778
srg_slice-func,bench_cycles,15890
srg_slice-func,bench_cycles_per_arrival,4
srg_slice-func,bench_lone_build_cycles,233
srg_slice-func,bench_lone_build_first_row_cycles,173
srg_slice-func,bench_nack_ranges_per_cycle,4
srg_slice-func,bench_peak_builds,4
srg_slice-func,bench_r11_latency_cycles,42
srg_slice-func,cell_area_um2,6685.99
srg_slice-func,core_area_um2,17069.9
srg_slice-func,die_area_um2,17815.9
srg_slice-func,excepted_endpoints,8
srg_slice-func,exceptions,5
srg_slice-func,hold_slack_ns,0.009597
srg_slice-func,period_ns,0.709
srg_slice-func,power_mw,79.7684
srg_slice-func,setup_slack_ns,0.023538
srg_slice-func,synth_cells,45657
srg_slice-func,timed_endpoints,47575
srg_slice-func,wire_length_um,453076
