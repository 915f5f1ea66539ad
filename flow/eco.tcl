# Hold is repaired at the fast corner, so both are loaded
set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

# ROUNDS
# Each round reads the layout before it with OpenROAD's extraction of that
# layout (<input>_rcx.spef) and writes its own stage.
set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
read_stage $eco_input
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_test_modes

set block [ord::get_db_block]
set top_layer [lindex [split $signal_layers -] 1]
set_routing_layers -signal $signal_layers -clock M4-$top_layer

file delete $level_dir/${eco_output}_drc.rpt $level_dir/${eco_output}_antenna.rpt

# TIMING ON EXTRACTED WIRES
read_parasitics $level_dir/${eco_input}_rcx.spef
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

# BLOCK CLOCK BALANCE
# How far each hardened block's registers lie from the mean arrival of the
# level's own registers, with the block's mean register latency from its
# views. Flat timing counts the port budgets from the mean over both.
proc clock_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return {}
}

if {[info exists balance_clock]} {
  set level_mean [mean_clock_arrival $balance_clock slow]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match fakeram* [$master getName]]} {
      continue
    }
    set channel [open $::env(SLICE_DIR)/[$master getName]_slow_latency.txt]
    set latency_figures [read $channel]
    close $channel
    set latency {}
    foreach {clock time} $latency_figures {
      if {$clock eq $balance_clock} {
        set latency $time
      }
    }
    set pin_arrival [clock_arrival [sta::find_pin [$inst getName]/clk] $balance_clock slow]
    if {$latency eq "" || $pin_arrival eq ""} {
      error "eco: no latency or clock arrival for [$inst getName]"
    }
    puts [format "eco: %s registers %.1f ps after the level's mean at the slow corner" [$inst getName] [expr {$pin_arrival + $latency - $level_mean}]]
  }
}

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
  # The wires are extracted here, so hold repair may keep a smaller guard
  # of setup slack than before routing (eco_hold_setup_guard).
  if {[info exists eco_hold_setup_guard]} {
    set ::hold_setup_guard $eco_hold_setup_guard
  }

  # Area is cheap this late, and a higher price of period lets the repair
  # also move clock arrivals for misses of up to 8% of the period. It aims
  # 5 ps past zero, since sign-off read paths that met here 2 ps short.
  set_opt_config -area_per_period 10
  repair_timing -setup -setup_margin 5
  repair_hold 5

  # LEFT HOLD MISSES
  # Hold repair leaves some port paths of the test modes short (RSZ-0064):
  # it pads the nets next to the endpoint, whose setup slack the mission
  # paths have used. Each such path gets a pad at the input pin along it
  # with the most setup slack. The pads are tried from the fastest up, each
  # timed in place, and the first that meets hold with 2 ps to spare is
  # kept, or else the slowest that leaves setup its margin. A fixed guard of
  # 15% of a pad's delay had refused BUFx2 on 22 ps of setup slack, and left
  # 0.7 ps of hold short in shift and capture.
  set pad_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}
  set pad_hold_margin 2.0
  set pad_setup_margin 5.0
  set pads 0
  unset_dont_use [get_lib_cells */HB*]
  for {set round 0} {$round < 3} {incr round} {
    set padded [dict create]
    foreach scene [sta::scenes] {
      foreach path [find_timing_paths -path_delay min -scene [$scene name] -slack_max $pad_hold_margin -group_path_count 200 -endpoint_path_count 1] {
        set endpoint [get_property $path endpoint]
        if {[get_property $endpoint slack_min] >= $pad_hold_margin} {
          continue
        }
        set best {}
        set best_slack $pad_setup_margin
        foreach point [get_property $path points] {
          set pin [get_property $point pin]
          if {[get_property $pin direction] ne "input" || [get_property $pin is_port]} {
            continue
          }
          set slack [get_property $pin slack_max]
          if {$slack > $best_slack} {
            set best $pin
            set best_slack $slack
          }
        }
        if {$best eq "" || [dict exists $padded [get_full_name $best]]} {
          continue
        }
        set pad [insert_buffer -load_pins $best -buffer_cell [lindex $pad_cells 0] -buffer_name hold_pad_$pads -net_name hold_pad_net_$pads]
        set name [get_full_name $pad]
        set kept {}
        foreach cell $pad_cells {
          replace_cell [get_cells $name] $cell
          if {[get_property [get_pins $name/A] slack_max] < $pad_setup_margin} {
            break
          }
          set kept $cell
          if {[get_property $endpoint slack_min] >= $pad_hold_margin} {
            break
          }
        }
        if {$kept eq ""} {
          remove_buffers [get_cells $name]
          continue
        }
        replace_cell [get_cells $name] $kept
        dict set padded [get_full_name $best] 1
        puts "eco: $name ($kept) at [get_full_name $best], hold at [get_full_name $endpoint] [format %.1f [get_property $endpoint slack_min]] ps"
        incr pads
      }
    }
    if {[dict size $padded] == 0} {
      break
    }
  }
  set_dont_use [get_lib_cells */HB*]
  puts "eco: $pads delay cells on hold misses that repair left"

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
  global_route -end_incremental -congestion_report_file $level_dir/${eco_output}_congestion.rpt
  detailed_route -output_drc $level_dir/${eco_output}_drc.rpt -verbose 1
  check_antennas -report_file $level_dir/${eco_output}_antenna.rpt
}

save_stage $eco_output

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/$eco_output.spef
read_parasitics $level_dir/$eco_output.spef
set report $level_dir/${eco_output}_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set violations 0
foreach file [list $level_dir/${eco_output}_drc.rpt $level_dir/eco_drc.rpt $level_dir/route_drc.rpt] {
  if {[file exists $file]} {
    set drc [open $file]
    set violations [regexp -all -line {^\s*violation type} [read $drc]]
    close $drc
    break
  }
}
set figures [open $level_dir/${eco_output}_figures.txt w]
puts $figures "level $level"
slack_figures $figures
puts $figures [format "setup_tns_ns %.4f" [expr {[sta::total_negative_slack -max] / 1000.0}]]
puts $figures [format "hold_tns_ns %.4f" [expr {[sta::total_negative_slack -min] / 1000.0}]]
puts $figures "router_violations $violations"
close $figures
