source [file join [file dirname [info script]] setup.tcl]
read_db $level_dir/place.odb
source $platform_dir/setRC.tcl

# VIEW CONSTRAINTS
# The clock port's driving cell would be counted into every arc, and the
# derates would be paid twice once the top applies its own, so both go.
set flow_sdc [open $::env(FLOW_SDC)]
set view_sdc [open $level_dir/view_$corner.sdc w]
foreach line [split [read $flow_sdc] "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_timing_derate)} $line]} {
    puts $view_sdc $line
  }
}
close $flow_sdc
close $view_sdc
read_sdc $level_dir/view_$corner.sdc

# VIEWS
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner -cell_name $level $level_dir/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/$level.lef
}
