# Hold is repaired at the fast corner, so both are loaded
set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
read_stage route
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_test_modes

set block [ord::get_db_block]
set top_layer [lindex [split $signal_layers -] 1]
set_routing_layers -signal $signal_layers -clock M4-$top_layer

file delete $level_dir/eco_drc.rpt $level_dir/eco_antenna.rpt

# TIMING ON EXTRACTED WIRES
# The routed layout as OpenROAD's extraction reads it (route_rcx.spef)
read_parasitics $level_dir/route_rcx.spef
set misses {}
foreach scene [sta::scenes] {
  foreach side {max min} {
    set slack [sta::worst_slack -$side -scene [$scene name]]
    if {$slack < 0} {
      lappend misses "$side [$scene name] [format %.1f $slack] ps"
    }
  }
}
puts "eco: misses before: [expr {[llength $misses] ? [join $misses {, }] : {none}}]"

if {[llength $misses] > 0} {
  # SNAPSHOT
  set before [dict create]
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }

  # HOLD BUFFERS ON LATE PATHS
  # Hold repair before routing padded some port stems that routing then made
  # late: grant_bytes fed the whole grant queue through 70 ps of them. Those
  # on paths that miss setup come out, and hold is repaired again on the
  # routed wires, where the setup guard can see what the path has left.
  with_output_to_variable late_paths {
    report_checks -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 -format full
  }
  set late_holds {}
  foreach name [lsort -unique [regexp -all -inline {\mhold[0-9]+(?=/Y)} $late_paths]] {
    # One that a port drives stays, or the logic behind it would hang on the port
    if {[llength [[[[$block findInst $name] findITerm A] getNet] getBTerms]] == 0} {
      lappend late_holds $name
    }
  }
  puts "eco: [llength $late_holds] hold buffers on paths that miss setup taken out"

  # REPAIR
  global_route -start_incremental
  if {[llength $late_holds] > 0} {
    remove_buffers {*}[get_cells $late_holds]
  }
  # Area is cheap this late, and a higher price of period lets the repair
  # also move clock arrivals for misses of up to 8% of the period.
  set_opt_config -area_per_period 10
  repair_timing -setup -setup_margin 2
  repair_hold 5

  # Only new and resized cells may move; the rest are locked meanwhile and
  # given back their placed status after legalization.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # TOUCHED NETS
  # Every net of a new, resized, moved or removed cell loses its wires and
  # is routed again.
  set touched [dict create]
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    set changed 1
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location
      set changed [expr {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]}]
    }
    if {$changed} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] 1
        }
      }
    }
  }
  dict for {name entry} $before {
    if {![dict exists $present $name]} {
      foreach net [lindex $entry 2] {
        dict set touched $net 1
      }
    }
  }
  set destroyed 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: wires of $destroyed nets removed"

  # ROUTE AGAIN
  global_route -end_incremental -congestion_report_file $level_dir/eco_congestion.rpt
  detailed_route -output_drc $level_dir/eco_drc.rpt -verbose 1
  check_antennas -report_file $level_dir/eco_antenna.rpt
}

save_stage eco

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/eco.spef
read_parasitics $level_dir/eco.spef
set report $level_dir/eco_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set violations 0
foreach file [list $level_dir/eco_drc.rpt $level_dir/route_drc.rpt] {
  if {[file exists $file]} {
    set drc [open $file]
    set violations [regexp -all -line {^\s*violation type} [read $drc]]
    close $drc
    break
  }
}
set figures [open $level_dir/eco_figures.txt w]
puts $figures "level $level"
slack_figures $figures
puts $figures [format "setup_tns_ns %.4f" [expr {[sta::total_negative_slack -max] / 1000.0}]]
puts $figures [format "hold_tns_ns %.4f" [expr {[sta::total_negative_slack -min] / 1000.0}]]
puts $figures "router_violations $violations"
close $figures
