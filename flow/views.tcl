source [file join [file dirname [info script]] setup.tcl]
read_db $level_dir/final.odb
source $platform_dir/setRC.tcl

# VIEW CONSTRAINTS
# The clock port's driving cell would be counted into every arc, so it goes.
# The derates stay: a setup or hold arc of the model holds the level's own
# clock and data delays, which no derate at the next level reaches, so the
# next level derates the block's instances no further. Case analysis goes
# too, so that the scan arcs are in the model.
set flow_sdc [open $::env(FLOW_SDC)]
set view_sdc [open $level_dir/final_view_$corner.sdc w]
foreach line [split [read $flow_sdc] "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_case_analysis)} $line]} {
    puts $view_sdc $line
  }
}
close $flow_sdc
close $view_sdc
set ::clock_tree_built 1
read_sdc $level_dir/final_view_$corner.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# OpenROAD's extraction of the finished layout (final_rcx.spef), which has
# the via resistance. The kit has one set of rules, so each corner's SPEF is
# a copy of it.
file copy -force $level_dir/final_rcx.spef $level_dir/${level}_$corner.spef
read_spef $level_dir/${level}_$corner.spef

# REGISTER LATENCY
# The timing model gives only the earliest and latest register behind each
# clock port, so the mean, which the level above compares its own registers
# with, is written here for each clock (ps). It grows with the slew at the
# clock port, by 7 ps at 40 ps of slew in the slice's case, so each line
# gives it at one input transition: clock, transition, mean latency. The
# model is written with the port's transition back at zero.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set latency [open $level_dir/${level}_${corner}_latency.txt w]
foreach transition {0 20 40 60 80 100 150 200} {
  set_input_transition $transition [get_ports $clock_ports]
  foreach clock [all_clocks] {
    puts $latency [format "%s %d %.1f" [get_name $clock] $transition [mean_clock_arrival [get_name $clock]]]
  }
}
set_input_transition 0 [get_ports $clock_ports]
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
