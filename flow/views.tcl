source [file join [file dirname [info script]] setup.tcl]
read_db $level_dir/final.odb
source $platform_dir/setRC.tcl

# VIEW CONSTRAINTS
# The clock port's driving cell would be counted into every arc, and the
# derates would be paid twice once the next level applies its own, so both
# go. Case analysis goes too, so that the scan arcs are in the model.
set flow_sdc [open $::env(FLOW_SDC)]
set view_sdc [open $level_dir/final_view_$corner.sdc w]
foreach line [split [read $flow_sdc] "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_timing_derate|set_case_analysis)} $line]} {
    puts $view_sdc $line
  }
}
close $flow_sdc
close $view_sdc
set ::clock_tree_built 1
read_sdc $level_dir/final_view_$corner.sdc
set_propagated_clock [all_clocks]

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/${level}_$corner.spef
read_spef $level_dir/${level}_$corner.spef

# REGISTER LATENCY
# The timing model gives only the earliest and latest register behind each
# clock port, so the mean, which the level above compares its own registers
# with, is written here for each clock (ps).
set latency [open $level_dir/${level}_${corner}_latency.txt w]
foreach clock [all_clocks] {
  puts $latency [format "%s %.1f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
close $latency

# TIMING MODEL
write_timing_model -library_name ${level}_$corner -cell_name $level $level_dir/${level}_$corner.lib

# LAYOUT VIEWS
# These do not change with the corner, so the slow session writes them. The
# finish stage has written the netlist.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/$level.lef
  write_sdc $level_dir/final.sdc
}
