# Hold is repaired at the fast corner, so both are loaded
set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
read_stage cts
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_test_modes
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set top_layer [lindex [split $signal_layers -] 1]

# LAYERS
# M1 carries only the cells' own pins and M8 and M9 only power. Clocks keep
# to M4 and above, away from the crowded pin layers.
set_routing_layers -signal $signal_layers -clock M4-$top_layer
routing_adjustments

# The wires over the slices keep to M7 (place.tcl)
set crossing_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "crossing_spacing"} {
    lappend crossing_nets [$net getName]
  }
}
if {[llength $crossing_nets] > 0} {
  keep_net_layers [get_nets $crossing_nets] M7
}
puts "route: [llength $crossing_nets] wires over the slices kept to M7"

# CONGESTION
# Places over the layers' adjusted capacity, as counted in the router's
# report. Some of them still have free tracks, so only an error of the
# router means overflow.
proc congestion_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set report [open $file]
  set markers [regexp -all -line {^violation type} [read $report]]
  close $report
  return $markers
}

# GLOBAL ROUTE
# A route with overflow stops the stage before repair, but its report,
# figures and database are kept so that the crowded places can be studied.
file delete $level_dir/groute_congestion.rpt
set overflow [catch {global_route -congestion_report_file $level_dir/groute_congestion.rpt} message]

# REPAIR ON GLOBAL ROUTES
# The paths as global routing left them are kept beside those after repair.
if {!$overflow} {
  estimate_parasitics -global_routing
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $level_dir/groute_before_repair.rpt
  global_route -start_incremental
  repair_design
  repair_held_nets
  if {[info exists wide_late_nets]} {
    set_opt_config -wide_late_nets $wide_late_nets
  }
  repair_timing -setup -setup_margin 5
  repair_hold 10
  detailed_placement
  set overflow [catch {global_route -end_incremental -congestion_report_file $level_dir/groute_congestion.rpt} message]
}
if {$overflow} {
  puts "route: $message"
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}
set markers [congestion_markers $level_dir/groute_congestion.rpt]

set report $level_dir/groute_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
save_stage groute

set figures [open $level_dir/groute_figures.txt w]
puts $figures "level $level"
slack_figures $figures
puts $figures [format "setup_tns_ns %.4f" [expr {[sta::total_negative_slack -max] / 1000.0}]]
puts $figures "overflow $overflow"
puts $figures "congestion_markers $markers"
close $figures

if {$overflow} {
  error "route: global routing overflows in $markers places, see groute_congestion.rpt"
}

# A detailed route costs many times a global one, so it starts only where
# setup is within the level's route_start_slack of the period (3% for the
# slice, which the router and one ECO can still recover).
set worst [sta::worst_slack -max]
if {![info exists route_start_slack]} {
  set route_start_slack -21.0
}
if {$worst < $route_start_slack} {
  error "route: setup misses by [format %.1f $worst] ps on global routes, so detailed routing is not started"
}

# DETAILED ROUTE
# A call that ends with violations leaves its wires, and a further call goes
# on from them. Up to two further calls are made; what still remains stops
# the stage at extraction, which refuses shorts.
proc route_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set drc [open $report]
  set count [regexp -all -line {^\s*violation type} [read $drc]]
  close $drc
  return $count
}
detailed_route -output_drc $level_dir/route_drc.rpt -verbose 1
for {set call 2} {$call <= 3 && [route_violations $level_dir/route_drc.rpt] > 0} {incr call} {
  puts "route: [route_violations $level_dir/route_drc.rpt] violations left, detailed routing call $call"
  detailed_route -output_drc $level_dir/route_drc.rpt -verbose 1
}

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so this check is expected to
# be clean; it runs so that a changed LEF would show.
check_antennas -report_file $level_dir/route_antenna.rpt

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage route

# TIMING ON EXTRACTED WIRES
# The kit has one set of extraction rules, which serves every corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/route.spef
read_parasitics $level_dir/route.spef
set report $level_dir/route_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
foreach corner {slow fast} {
  report_clock_skew -scenes $corner >> $report
  report_clock_latency -scenes $corner >> $report
}

set violations [route_violations $level_dir/route_drc.rpt]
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
slack_figures $figures
puts $figures [format "setup_tns_ns %.4f" [expr {[sta::total_negative_slack -max] / 1000.0}]]
puts $figures [format "hold_tns_ns %.4f" [expr {[sta::total_negative_slack -min] / 1000.0}]]
puts $figures "router_violations $violations"
puts $figures [format "wire_length_um %.0f" $wire_length]
close $figures
