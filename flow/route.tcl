# LIBRARIES
# Both corners are loaded, because hold is repaired at the fast one. The
# setup script reads the slow libraries, so its reads are collected here and
# repeated for each corner.
rename read_liberty read_liberty_now
proc read_liberty {file} {
  lappend ::slow_libraries $file
}
source [file join [file dirname [info script]] setup.tcl]
rename read_liberty {}
rename read_liberty_now read_liberty
define_corners slow fast
foreach file $slow_libraries {
  read_liberty -corner slow $file
  read_liberty -corner fast [string map {_SS_ _FF_ _slow.lib _fast.lib} $file]
}
read_stage cts
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set top_layer [lindex [split $signal_layers -] 1]

# LAYERS
# M1 carries only the cells' own pins and M8 and M9 only power. Clocks keep
# to M4 and above, away from the crowded pin layers.
set_routing_layers -signal $signal_layers -clock M4-$top_layer
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-$top_layer 0.15

# GLOBAL ROUTE
# An overflow stops the stage here, with the crowded places in the report.
global_route -congestion_report_file $level_dir/groute_congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $level_dir/groute_congestion.rpt
estimate_parasitics -global_routing

set report $level_dir/groute_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
save_stage groute

# A detailed route costs many times a global one, so it starts only where
# setup is within 3% of the core period, which the router and one ECO can
# still recover.
set worst [sta::worst_slack -max]
if {$worst < -21.0} {
  error "route: setup misses by [format %.1f $worst] ps on global routes, so detailed routing is not started"
}

# DETAILED ROUTE
detailed_route -output_drc $level_dir/route_drc.rpt -verbose 1

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so this check is expected to
# be clean; it runs so that a changed LEF would show.
check_antennas -report_file $level_dir/route_antenna.rpt

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage route

# TIMING ON EXTRACTED WIRES
# The kit has one set of extraction rules, which serves both corners.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/route.spef
}
set report $level_dir/route_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
foreach corner {slow fast} {
  report_clock_skew -scenes $corner >> $report
  report_clock_latency -scenes $corner >> $report
}

set violations 0
if {[file exists $level_dir/route_drc.rpt]} {
  set drc [open $level_dir/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $drc]]
  close $drc
}
set wire_length 0.0
set dbu [$block getDefUnits]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set wire_length [expr {$wire_length + [$wire getLength] / double($dbu)}]
  }
}
set figures [open $level_dir/route_figures.txt w]
puts $figures "level $level"
foreach corner {slow fast} {
  puts $figures [format "setup_wns_%s_ns %.4f" $corner [expr {[sta::worst_slack -max -scene $corner] / 1000.0}]]
  puts $figures [format "hold_wns_%s_ns %.4f" $corner [expr {[sta::worst_slack -min -scene $corner] / 1000.0}]]
}
puts $figures [format "setup_tns_ns %.4f" [expr {[sta::total_negative_slack -max] / 1000.0}]]
puts $figures [format "hold_tns_ns %.4f" [expr {[sta::total_negative_slack -min] / 1000.0}]]
puts $figures "router_violations $violations"
puts $figures [format "wire_length_um %.0f" $wire_length]
close $figures
