# Hold is repaired at the fast corner, so both are loaded
set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clocks.tcl]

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

# HARDENED BLOCKS' OUTPUT ARCS
# Flat timing read the slice's clock-to-output arcs longer than its view:
# 344.6 ps from slice 0's clock pin to rec_length[3] against the view's
# 332.4 ps at SS, which left eight paths into the merge and the window
# 4.7 ps short there while the view gave them 8.1 ps (run record 19). The
# ECO therefore times the late arcs of hardened blocks 4% longer in mission
# mode, so that it repairs the level's half of such paths for flat timing.
# Sign-off's constraints take the views as they are.
set block_masters [lsort -unique [lmap inst [hardened_blocks] {[$inst getMaster] getName}]]
foreach master $block_masters {
  set_timing_derate -cell_delay -late 1.04 [get_lib_cells */$master]
}

set block [ord::get_db_block]
set top_layer [lindex [split $signal_layers -] 1]
set_routing_layers -signal $signal_layers -clock M4-$top_layer

file delete $level_dir/${eco_output}_drc.rpt $level_dir/${eco_output}_antenna.rpt

# TIMING ON EXTRACTED WIRES
read_parasitics $level_dir/${eco_input}_rcx.spef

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


# BLOCK CLOCK BALANCE
# How far each hardened block's registers lie from the mean arrival of the
# level's own registers, with the block's mean register latency from its
# views. Flat timing counts the port budgets from the mean over both. The
# wires to the slices' clock pins carried up to 1.5 times the capacitance
# that the tree was built on, and the tree builder counts a block's latest
# register where the mean is wanted, so the delay cells behind each block's
# clock mux are trimmed here on the extracted wires. The first round
# (ECO_CLOCK_CELLS = 1) may add up to four cells of the tree stage's kind
# beside the mux, on short nets of their own, as many as bring the block
# nearest the mean, or take out all but one of them while that brings a
# late block nearer. Every round then changes the threshold voltage of the
# delay cell nearest the mux, SLVT, LVT or RVT, while a change brings the
# block at least 0.5 ps nearer; such a change moves no wire. The trunk to
# the block's pin is never touched, since routed again it ran other ways
# (run record 11).
#
# The global router follows the edits from the start of its incremental
# mode on, so a round that may add cells starts it here.
set clock_cells_changed 0
set add_cells [expr {[info exists ::env(ECO_CLOCK_CELLS)] && $::env(ECO_CLOCK_CELLS)}]
set incremental 0
if {$add_cells} {
  global_route -start_incremental
  set incremental 1
}
if {[info exists balance_clock]} {
  set level_mean [mean_clock_arrival $balance_clock slow]
  # A block that comes late with no delay cell of its own is met by delay
  # cells behind the level's own clock cell, as in the tree stage.
  if {$add_cells && [info exists level_clock_cell]} {
    set level_cell [$block findInst $level_clock_cell]
    set level_cells 0
    while {$level_cells < 4} {
      set latest [tcl::mathfunc::max {*}[lmap inst [hardened_blocks] {block_gap $inst $balance_clock $level_mean}]]
      if {$latest <= 0.5} {
        break
      }
      add_block_clock_delay $level_cell $::block_delay_cell
      incr level_cells
      incr clock_cells_changed
      set level_mean [mean_clock_arrival $balance_clock slow]
    }
    puts [format "eco: %d delay cells behind %s, latest block %.1f ps after the level's mean" $level_cells $level_clock_cell $latest]
  }
  foreach inst [hardened_blocks] {
    set first_gap [block_gap $inst $balance_clock $level_mean]
    set added 0
    set removed 0
    if {$add_cells} {
      set added [add_block_clock_delays $inst $balance_clock $level_mean 4 0]
      set removed [remove_block_clock_delays $inst $balance_clock $level_mean]
      incr clock_cells_changed [expr {$added + $removed}]
    }
    set gap [block_gap $inst $balance_clock $level_mean]
    # Only the delay cell nearest the mux changes its threshold voltage, so
    # that the others keep the tree's fall in delay from the slow corner to
    # the fast one.
    set delay {}
    foreach buffer [lindex [block_clock_path $inst] 1] {
      if {[string match block_clock_delay_* [$buffer getName]]} {
        set delay $buffer
        break
      }
    }
    set swaps 0
    while {$delay ne "" && abs($gap) > 0.5 && $swaps < 24} {
      set best {}
      set best_gap $gap
      set cell [get_cells [$delay getName]]
      set master [[$delay getMaster] getName]
      foreach vt {SL L R} {
        set other [string cat [footprint $master] _ASAP7_75t_ $vt]
        if {$other eq $master} {
          continue
        }
        unset_dont_touch $cell
        replace_cell $cell $other
        set trial [block_gap $inst $balance_clock $level_mean]
        replace_cell $cell $master
        set_dont_touch $cell
        if {abs($trial) < abs($best_gap) - 0.5} {
          set best $other
          set best_gap $trial
        }
      }
      if {$best eq ""} {
        break
      }
      unset_dont_touch $cell
      replace_cell $cell $best
      set_dont_touch $cell
      set gap $best_gap
      incr swaps
    }
    puts [format "eco: %s registers %.1f ps after the level's mean at the slow corner, %.1f ps after %d delay cells added, %d taken out and %d threshold swaps on %s" \
      [$inst getName] $first_gap [block_gap $inst $balance_clock $level_mean] $added $removed $swaps [expr {$delay eq "" ? "no delay cell" : [$delay getName]}]]
  }
}

# HELD NETS
# The pass-through lanes cross the slices on M7 as dont_touch nets, which
# repair_design leaves as they are, and with the vias' resistance two of
# them ended over the slew limit (0.37 ns against 0.32 at SS). The driver of
# each held net whose load comes within 5% of its limit is made stronger,
# timed in place, to the first cell of its kind (a faster threshold voltage,
# then a larger size) that leaves 5% of that. Sign-off read one such load
# 2 ps over the limit where this session read it under (run record 17).
# Where the strongest driver leaves a load over that, the net's wire is
# taken out and routed again, with the wires over the slices kept to M7 as
# in the route stage. The route stage had run one lane bit of lane 3 down
# the channel beside slice 1 with 238 um of wire, 174 um of it on M5, to
# 350 ps at its load behind an INVx13; routed again it came to 249 ps
# (run record 19).
# The cells' Liberty limit (ps)
set held_slew_limit 320
set held_reroutes {}

# Loads of held nets within 5% of the limit, each with the limit judged
proc held_slew_loads {} {
  set_max_transition [expr {0.95 * $::held_slew_limit}] [current_design]
  with_output_to_variable text {report_check_types -max_slew -violators}
  set_max_transition $::held_slew_limit [current_design]
  set loads {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)} $line -> name limit slew slack]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq "" || ![[[ord::get_db_block] findNet [get_full_name $net]] isDoNotTouch]} {
      continue
    }
    lappend loads [list $name $limit]
  }
  return $loads
}

proc size_held_drivers {} {
  set sized 0
  foreach load [held_slew_loads] {
    lassign $load name limit
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    set master [get_name [get_lib_cells -of_objects $cell]]
    if {![regexp {^(INV|BUF)x([0-9]+)[a-z]*_(ASAP7_75t_(?:SL|L|R))$} $master -> kind size suffix]} {
      continue
    }
    # Stronger cells in order: faster threshold voltages of the same size,
    # then each larger size from the same threshold voltage up
    set vts {ASAP7_75t_R ASAP7_75t_L ASAP7_75t_SL}
    set candidates {}
    foreach next [dict get {INV {4 5 6 8 11 13} BUF {4 5 6f 8 10 12f 16f 24}} $kind] {
      if {[scan $next %d] < $size} {
        continue
      }
      foreach vt [lrange $vts [lsearch $vts $suffix] end] {
        if {"${kind}x${next}_$vt" ne $master} {
          lappend candidates ${kind}x${next}_$vt
        }
      }
    }
    foreach candidate $candidates {
      replace_cell $cell $candidate
      if {[get_property $pin slew_max] <= 0.95 * $limit} {
        break
      }
    }
    puts [format "eco: held net %s: %s sized from %s to %s, slew %.1f ps" [get_full_name $net] [get_full_name $cell] \
      $master [get_name [get_lib_cells -of_objects $cell]] [get_property $pin slew_max]]
    if {[get_property $pin slew_max] > 0.95 * $limit} {
      lappend ::held_reroutes [get_full_name $net]
    }
    incr sized
  }
  return $sized
}

# MISSES
# Timing, and slew or capacitance over their limits, which the routed
# wires can bring and sign-off measures
set misses {}
foreach scene [sta::scenes] {
  foreach side {max min} {
    set slack [sta::worst_slack -$side -scene [$scene name]]
    if {$slack < 0} {
      lappend misses "$side [$scene name] [format %.1f $slack] ps"
    }
  }
}
# A level may keep more hold on the paths from its input ports at the fast
# corner, by mode (port_hold_margin, ps). Flat timing counts the port
# budgets from the mean over the slices' registers too, and at the fast
# corner these come before the top's own: their delay cells lose more delay
# from the slow corner to the fast one than the tree's wires do.
if {![info exists port_hold_margin]} {
  set port_hold_margin {}
}
proc fast_scene {name} {
  expr {$name eq "fast" || [string match *_fast $name]}
}
# The mission mode's scenes are named by their corner alone
proc port_margin {scene} {
  if {![fast_scene $scene]} {
    return 0
  }
  set mode [expr {$scene eq "fast" ? "func" : [string range $scene 0 end-5]}]
  expr {[dict exists $::port_hold_margin $mode] ? [dict get $::port_hold_margin $mode] : 0}
}
proc port_hold_short {} {
  set short 0
  foreach scene [sta::scenes] {
    set margin [port_margin [$scene name]]
    if {$margin > 0} {
      incr short [llength [find_timing_paths -path_delay min -scene [$scene name] -from [all_inputs] \
        -slack_max $margin -group_path_count 1000 -endpoint_path_count 1]]
    }
  }
  return $short
}
set port_short [port_hold_short]
if {$port_short > 0} {
  lappend misses "$port_short port paths under the port hold margin"
}
# Nets that the router left with violations in the layout before, which
# the round routes again. One such net, from the route stage on, had stayed
# through every round, since a round routes only the nets that it touches.
set drc_nets {}
if {[file exists $level_dir/${eco_input}_drc.rpt]} {
  set channel [open $level_dir/${eco_input}_drc.rpt]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $channel]] {
    lappend drc_nets $name
  }
  close $channel
  set drc_nets [lsort -unique $drc_nets]
}
if {[llength $drc_nets] > 0} {
  lappend misses "[llength $drc_nets] nets with router violations"
}
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$electrical > 0} {
  lappend misses "$electrical slew or capacitance violations"
}
set held_loads [llength [held_slew_loads]]
if {$held_loads > 0} {
  lappend misses "$held_loads held loads within 5% of the slew limit"
}
puts "eco: misses before: [expr {[llength $misses] ? [join $misses {, }] : {none}}]"

if {[llength $misses] > 0 || $clock_cells_changed > 0} {
  # HOLD BUFFERS ON LATE PATHS
  # Hold repair before routing padded some port stems that routing then made
  # late: grant_bytes fed the whole grant queue through 70 ps of them. Those
  # on paths with less setup slack than the ECO's guard come out, and hold is
  # repaired again on the routed wires, where the guard can see what the path
  # has left.
  set late_slack [expr {[info exists eco_hold_setup_guard] ? $eco_hold_setup_guard : 0}]
  with_output_to_variable late_paths {
    report_checks -path_delay max -slack_max $late_slack -group_path_count 1000 -endpoint_path_count 1 -format full
  }
  set late_holds {}
  set port_holds {}
  foreach name [lsort -unique [regexp -all -inline {\mhold[0-9]+(?=/Y)} $late_paths]] {
    set inst [$block findInst $name]
    if {[llength [[[$inst findITerm A] getNet] getBTerms]] == 0} {
      lappend late_holds $name
      continue
    }
    # One that a port drives comes out only where its one load is a buffer,
    # the port's input buffer, which then takes the port itself; any other
    # would leave the logic behind it hanging on the port. Such a buffer
    # delays every path of the port: on grant_bytes[8] one of 40.8 ps stood
    # ahead of the grant queue's six levels of reservation logic, and left
    # it 13.9 ps short of setup at SS (run record 18).
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      lappend port_holds $name
    }
  }
  puts "eco: [llength $late_holds] hold buffers on paths that miss setup taken out, and [llength $port_holds] that a port drives"

  # REPAIR
  if {!$incremental} {
    global_route -start_incremental
  }
  if {$electrical > 0} {
    repair_design
  }
  size_held_drivers

  if {[llength $late_holds] > 0} {
    remove_buffers {*}[get_cells $late_holds]
  }
  foreach name $port_holds {
    set port_net [get_full_name [get_nets -of_objects [get_pins $name/A]]]
    set stem [get_full_name [get_nets -of_objects [get_pins $name/Y]]]
    set load [get_full_name [get_pins -of_objects [get_nets $stem] -filter "direction == input"]]
    disconnect_pin $stem $load
    disconnect_pin $stem $name/Y
    disconnect_pin $port_net $name/A
    delete_instance $name
    delete_net $stem
    connect_pin $port_net $load
    puts "eco: $name taken out, $load on $port_net"
  }
  # The wires are extracted here, so hold repair may keep a smaller guard
  # of setup slack than before routing (eco_hold_setup_guard).
  if {[info exists eco_hold_setup_guard]} {
    set ::hold_setup_guard $eco_hold_setup_guard
  }

  # Area is cheap this late, and a higher price of period lets the repair
  # also move clock arrivals for misses of up to 8% of the period. It aims
  # 5 ps past zero, since sign-off read paths that met here 2 ps short, or
  # as far as the ECO's guard where that is more.
  set setup_margin [expr {max(5.0, [info exists ::hold_setup_guard] ? $::hold_setup_guard : 0)}]
  set_opt_config -area_per_period 10
  repair_timing -setup -setup_margin $setup_margin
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
  #
  # Where no pad fits, the register at the endpoint may take another size
  # or threshold voltage of its scan flop: on grant_bytes[3] to the grant
  # queue the reservation logic left no input pin with setup slack for a
  # pad (27 ps, and a BUFx2 took 23 ps of it), while SDFHx4 in place of
  # SDFHx1 gave the same flop 4.7 ps more hold at no cost to its setup
  # (run record 19). A variant is kept only if it leaves the flop's own
  # setup slack and the setup and hold slack of the paths that it launches
  # at least at the margins, or no worse where they were below them.
  proc size_register_for_hold {endpoint setup_margin hold_margin} {
    set cell [get_cells -of_objects $endpoint]
    set master [get_name [get_lib_cells -of_objects $cell]]
    if {![regexp {^(SDFH)x[0-9]+_ASAP7_75t_(R|L|SL)$} $master -> kind]} {
      return 0
    }
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set floors [list \
      [expr {min([get_property $endpoint slack_max], $setup_margin)}] \
      [expr {min([get_property $output slack_max], $setup_margin)}] \
      [expr {min([get_property $output slack_min], $hold_margin)}]]
    set best $master
    set best_hold [expr {[get_property $endpoint slack_min] + 0.5}]
    foreach size {1 2 3 4} {
      foreach vt {R L SL} {
        set other ${kind}x${size}_ASAP7_75t_$vt
        if {$other eq $master || [get_lib_cells -quiet */$other] eq ""} {
          continue
        }
        replace_cell $cell $other
        set hold [get_property $endpoint slack_min]
        lassign $floors setup_floor launch_setup_floor launch_hold_floor
        if {$hold > $best_hold && [get_property $endpoint slack_max] >= $setup_floor \
              && [get_property $output slack_max] >= $launch_setup_floor && [get_property $output slack_min] >= $launch_hold_floor} {
          set best $other
          set best_hold $hold
        }
      }
    }
    replace_cell $cell $best
    if {$best eq $master} {
      return 0
    }
    puts "eco: [get_full_name $cell] sized from $master to $best, hold [format %.1f [get_property $endpoint slack_min]] ps"
    return 1
  }
  # An RVT delay cell buys hold at the fast corner dearly at the slow one.
  # On the pass-through inputs of lane 1, whose registers sit behind their
  # clock gate on long tree wires and so come late at the fast corner, an
  # HB4xp67 in RVT took 105 ps at SS for 34 ps at FF. Its LVT twin gave
  # back 29 ps of setup for 6 ps of hold, and a BUFx2 pad in SLVT behind it
  # bought 7 ps of hold for 14 ps of setup (run record 19). Where no pad
  # fits and no register size helps, each RVT delay cell along the path
  # that drives one load is tried in LVT with such a pad behind it, and the
  # pair is kept where the endpoint gains hold and the pad keeps the setup
  # margin; the search's later rounds can then pad the setup slack freed.
  proc trade_delay_cell {path endpoint setup_margin name} {
    set traded 0
    set pins [lmap point [get_property $path points] {get_property $point pin}]
    foreach pin $pins {
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_name [get_lib_cells -of_objects $cell]]
      if {![regexp {^(HB[1-4]xp67)_ASAP7_75t_R$} $master -> kind]} {
        continue
      }
      set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
      if {[llength $loads] != 1} {
        continue
      }
      set hold [get_property $endpoint slack_min]
      replace_cell $cell ${kind}_ASAP7_75t_L
      set pad [insert_buffer -load_pins $loads -buffer_cell BUFx2_ASAP7_75t_SL -buffer_name ${name}_$traded -net_name ${name}_net_$traded]
      set pad_name [get_full_name $pad]
      if {[get_property $endpoint slack_min] > $hold + 0.5 && [get_property [get_pins $pad_name/A] slack_max] >= $setup_margin} {
        puts "eco: [get_full_name $cell] from $master to ${kind}_ASAP7_75t_L with $pad_name (BUFx2_ASAP7_75t_SL) behind it, hold at [get_full_name $endpoint] [format %.1f [get_property $endpoint slack_min]] ps"
        incr traded
      } else {
        remove_buffers [get_cells $pad_name]
        replace_cell $cell $master
      }
    }
    return $traded
  }
  set pad_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}
  set trades 0
  set pad_hold_margin 2.0
  set pad_setup_margin $setup_margin
  set pads 0
  set sized [dict create]
  unset_dont_use [get_lib_cells */HB*]
  for {set round 0} {$round < 3} {incr round} {
    set padded [dict create]
    foreach scene [sta::scenes] {
      set search_margin [expr {max($pad_hold_margin, [port_margin [$scene name]])}]
      # The port paths are searched on their own too: among the 200 worst
      # hold paths of a test mode's scene, those under the port margin were
      # left out (capture: grant_bytes[3] to the grant queue kept 1.5 ps
      # against 18 ps, and flat timing missed it by 7.1 ps; run record 18).
      set paths [find_timing_paths -path_delay min -scene [$scene name] -slack_max $search_margin -group_path_count 200 -endpoint_path_count 1]
      if {[port_margin [$scene name]] > $pad_hold_margin} {
        lappend paths {*}[find_timing_paths -path_delay min -scene [$scene name] -from [all_inputs] -slack_max [port_margin [$scene name]] -group_path_count 200 -endpoint_path_count 1]
      }
      foreach path $paths {
        set endpoint [get_property $path endpoint]
        set hold_margin $pad_hold_margin
        if {[get_ports -quiet [get_full_name [get_property $path startpoint]]] ne ""} {
          set hold_margin [expr {max($pad_hold_margin, [port_margin [$scene name]])}]
        }
        if {[get_property $endpoint slack_min] >= $hold_margin} {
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
        if {$best ne "" && ![dict exists $padded [get_full_name $best]]} {
          set pad [insert_buffer -load_pins $best -buffer_cell [lindex $pad_cells 0] -buffer_name hold_pad_$pads -net_name hold_pad_net_$pads]
          set name [get_full_name $pad]
          set kept {}
          foreach cell $pad_cells {
            replace_cell [get_cells $name] $cell
            if {[get_property [get_pins $name/A] slack_max] < $pad_setup_margin} {
              break
            }
            set kept $cell
            if {[get_property $endpoint slack_min] >= $hold_margin} {
              break
            }
          }
          if {$kept eq ""} {
            remove_buffers [get_cells $name]
          } else {
            replace_cell [get_cells $name] $kept
            dict set padded [get_full_name $best] 1
            puts "eco: $name ($kept) at [get_full_name $best], hold at [get_full_name $endpoint] [format %.1f [get_property $endpoint slack_min]] ps"
            incr pads
          }
        }
        if {[get_property $endpoint slack_min] < $hold_margin && ![dict exists $sized [get_full_name $endpoint]]} {
          dict set sized [get_full_name $endpoint] 1
          if {[size_register_for_hold $endpoint $pad_setup_margin $pad_hold_margin]} {
            dict set padded [get_full_name $endpoint] 1
          }
        }
        if {[get_property $endpoint slack_min] < $hold_margin} {
          set traded [trade_delay_cell $path $endpoint $pad_setup_margin hold_trade_pad_${round}_$trades]
          if {$traded > 0} {
            incr trades $traded
            dict set padded [get_full_name $endpoint] 1
          }
        }
      }
    }
    if {[dict size $padded] == 0} {
      break
    }
  }
  set_dont_use [get_lib_cells */HB*]
  puts "eco: $pads delay cells on hold misses that repair left, and $trades RVT delay cells traded for LVT with a pad"

  # Only new and resized cells may move; the rest are locked meanwhile and
  # given back their placed status after legalization.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [footprint [lindex [dict get $before $name] 0]] eq [footprint [[$inst getMaster] getName]]} {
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
  # is routed again; a cell that changed its threshold voltage alone keeps
  # them.
  set touched [dict create]
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    set changed 1
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location
      set changed [expr {[footprint $master] ne [footprint [[$inst getMaster] getName]] || $location ne [$inst getLocation]}]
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
  foreach name $drc_nets {
    dict set touched $name 1
  }
  foreach name $held_reroutes {
    dict set touched $name 1
  }
  if {[llength $held_reroutes] > 0} {
    puts "eco: [llength $held_reroutes] held nets over the slew limit routed again: [join $held_reroutes {, }]"
  }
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
