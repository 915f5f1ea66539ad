# Hold is repaired at the fast corner, so both are loaded
set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clocks.tcl]
read_stage place

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CLOCK WIRES
# Clock nets are estimated on M5, where the router puts the trunks. The
# platform's default estimate is nearly three times as resistive.
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock M4-[lindex [split $signal_layers -] 1]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers, and hold repair then pays for it on every
# input. Their clock pins leave the net here and join a register leaf later.
set sram_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram* [$master getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  lappend sram_pins [list $pin [$net getName]]
  $pin disconnect
}
puts "clock tree: [llength $sram_pins] SRAM clock pins taken off the tree"

# TREE
# Skew is bounded by the 30 ps that port registers may differ from the mean,
# and clock-pin slew is held to 60 ps already at the slow corner, so the
# typical corner keeps room under its limit. The make file passes both
# bounds in the layout tool's own options.
# A level may build its tree of another threshold voltage (clock_vt).
set clock_suffix ASAP7_75t_[expr {[info exists clock_vt] ? $clock_vt : "L"}]
set clock_buffers [lmap cell {BUFx12f BUFx8 BUFx6f BUFx4f} {string cat $cell _ $clock_suffix}]
set tree_bounds {}
if {[info exists ::env(CTS_BOUNDS)]} {
  set tree_bounds $::env(CTS_BOUNDS)
}
# A level may bound the way between two cells of the tree (clock_wire_limit,
# um), and give the upper half of its levels a non-default rule (clock_ndr).
if {[info exists clock_wire_limit]} {
  lappend tree_bounds -distance_between_buffers $clock_wire_limit
}

# SMALL GATED BRANCHES
# A level may give each clock gate that drives no more than
# clock_branch_registers registers its buffer before the tree is built, so
# that the tree builder balances the branch with the buffer in it.
set small_branch_gates {}
if {[info exists clock_branch_registers]} {
  set branch 0
  foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set registers 0
    set other_loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      } else {
        incr other_loads
      }
    }
    if {$other_loads > 0 || $registers == 0 || $registers > $clock_branch_registers} {
      continue
    }
    insert_buffer -net [$net getName] -buffer_cell BUFx4f_$clock_suffix \
      -buffer_name clock_small_branch_$branch -net_name clock_small_branch_net_$branch
    lappend small_branch_gates [$inst getName]
    incr branch
  }
  puts "clock tree: $branch small gated branches given a buffer ahead of the tree"
  detailed_placement
}

# The tree builder moves clock gates and muxes towards their loads, which
# took the slices' muxes from beside the clk pin to under each slice, where
# the trunks to them ran up to 42 ps later once routed than estimated. The
# slices' muxes and the core's, which the floorplan placed, keep their
# places while the tree is built. The fabric's moves, so that its tree
# starts among its registers.
set held_muxes {}
foreach inst [clock_muxes] {
  if {[regexp {^u_(slice[0-9]+|core)(_shift)?_clock_mux\.} [$inst getName]] && [$inst getPlacementStatus] in {PLACED LOCKED}} {
    $inst setPlacementStatus LOCKED
    lappend held_muxes $inst
  }
}
clock_tree_synthesis \
  -root_buf BUFx12f_$clock_suffix \
  -buf_list $clock_buffers \
  -sink_clustering_buffer BUFx4f_$clock_suffix \
  -apply_ndr [expr {[info exists clock_ndr] ? $clock_ndr : "none"}] \
  {*}$tree_bounds

foreach inst $held_muxes {
  $inst setPlacementStatus PLACED
}

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a buffer of its own on the net that feeds the register leaf
# nearest its clock pin, so it sits as deep in the tree as the registers and
# its 25 fF pin slows no leaf.
proc clock_root {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|INV)} [$master getName]]} {
      set input [[$iterm getInst] findITerm A]
      if {[$input getNet] ne "NULL"} {
        return [clock_root [$input getNet]]
      }
    }
  }
  return [$net getName]
}

set leaves [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set net [$clock_pin getNet]
  if {[dict exists $leaves [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[$driver getMaster] getName]]} {
      lassign [$iterm getAvgXY] found x y
      dict set leaves [$net getName] [list [clock_root $net] $x $y [[$driver findITerm A] getNet]]
    }
  }
}
set sram_index 0
foreach entry $sram_pins {
  lassign $entry pin root
  lassign [$pin getAvgXY] found pin_x pin_y
  set best {}
  set best_distance {}
  dict for {name leaf} $leaves {
    lassign $leaf leaf_root x y parent
    if {$leaf_root ne $root} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $parent
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set best [$block findNet $root]
    puts "Warning: no register leaf of $root for [[$pin getInst] getName], joined to the root"
  }
  $pin connect $best
  insert_buffer -load_pins [sta::find_pin [[$pin getInst] getName]/clk] -buffer_cell BUFx6f_$::clock_suffix \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name sram_clock_$sram_index -net_name sram_clock_net_$sram_index
  incr sram_index
}

# SMALL BRANCHES
# A gate or mux that drives registers with no buffer between them has been
# left without a tree, so each such net gets one buffer.
set branch 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(ICG|SDFH|DFF)} [$master getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL" || [$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
    continue
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    }
  }
  if {$driver eq "" || [regexp {^(BUF|INV)} $driver]} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell BUFx4f_$clock_suffix \
    -buffer_name clock_branch_$branch -net_name clock_branch_net_$branch
  incr branch
}
puts "clock tree: $branch unbuffered branches given a buffer"
detailed_placement

# FAR LOADS
# Where rows lie too far apart, the tree builder can leave a clock gate or a
# leaf buffer further than clock_wire_limit from the buffer that drives it.
# On the top, one buffer in the west region fed both pass-through stages' tag
# gates and the leaves of their valid registers, about 100 um north and south
# of it, and once routed those registers came 37 to 97 ps after the mean at
# SS (run record 20). Such a load joins the clock net of the nearest clock
# gate that has a tree of its own, within twice that limit, since the tree
# balanced that net for a gate and one level of buffers below it. A gate of a
# small branch is no such target: stage 2's lane 0 gate, joined to its tag
# gate's net, came 39 ps after the mean at SS in sign-off. The net's driver
# must lie within clock_wire_limit of the load too: stage 2's lane 4 gate,
# joined to the net of lane 5's gate 21 um away, hung 67 um from that net's
# driver, whose net then spanned 111 um, and lane 4's registers came up to
# 47 ps after the mean at SS in sign-off (run record 21).
proc clock_driver {pin} {
  set net [$pin getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

if {[info exists clock_wire_limit]} {
  set reach [expr {round($clock_wire_limit * $dbu)}]
  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      lappend candidates [list $inst [$inst findITerm CLK] gate]
    } elseif {[regexp {^BUF} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
          lappend candidates [list $inst [$inst findITerm A] leaf]
          break
        }
      }
    }
  }
  set gate_pins {}
  set far_loads {}
  foreach entry $candidates {
    lassign $entry inst pin kind
    set driver [clock_driver $pin]
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$pin getAvgXY] found x y
    lassign [$driver getAvgXY] found driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      lappend far_loads [list $inst $pin $x $y]
    } elseif {$kind eq "gate" && [$inst getName] ni $small_branch_gates} {
      lappend gate_pins [list $pin $x $y $driver_x $driver_y]
    }
  }
  set moved 0
  foreach entry $far_loads {
    lassign $entry inst pin x y
    set root [clock_root [$pin getNet]]
    set best {}
    set best_distance {}
    foreach gate $gate_pins {
      lassign $gate gate_pin gate_x gate_y gate_driver_x gate_driver_y
      set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
      if {$distance > 2 * $reach || ($best ne "" && $distance >= $best_distance)} {
        continue
      }
      if {[clock_root [$gate_pin getNet]] ne $root} {
        continue
      }
      if {abs($gate_driver_x - $x) + abs($gate_driver_y - $y) > $reach} {
        continue
      }
      set best $gate_pin
      set best_distance $distance
    }
    if {$best eq ""} {
      puts "clock tree: [$inst getName] has no clock gate within reach and stays"
      continue
    }
    set net [$best getNet]
    $pin disconnect
    $pin connect $net
    puts [format "clock tree: %s joins %s, %.1f um away" [$inst getName] [$net getName] [expr {$best_distance / double($dbu)}]]
    incr moved
  }
  puts "clock tree: $moved far loads moved"
}

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the mean register arrival once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report $level_dir/cts_timing.rpt
report_clock_skew > $report
report_clock_latency >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report

# ELECTRICAL REPAIR
repair_design
repair_held_nets

# BLOCK CLOCK BALANCE
# The tree builder takes a hardened block's latest register as its latency,
# 23 ps after the mean in the slice's case, so the block's registers come
# before the level's. Each block gets delay cells right behind its clock
# mux, where there is room beside the clk pin, so that the functional and
# test clocks move alike, as many as bring it nearest the level's mean on
# the placement estimate. This follows the electrical repair, which sizes
# the muxes.
# The clock muxes and the delay cells take the tree's threshold voltage,
# so that their delay falls from the slow corner to the fast one as the
# tree's does. With muxes in RVT and delay cells trimmed to RVT and LVT,
# the slices' registers that met the top's mean at the slow corner came
# 13 to 33 ps before it at the fast one, and flat timing missed hold in
# capture there (run record 13). The muxes are held from later repairs once
# the test routes have their pads.
if {[info exists balance_clock]} {
  foreach inst [clock_muxes] {
    set master [[$inst getMaster] getName]
    set tree_master [string cat [footprint $master] _ $clock_suffix]
    if {$tree_master ne $master} {
      replace_cell [get_cells [$inst getName]] $tree_master
    }
  }
  estimate_parasitics -placement

  # Routed, the slices came 3 to 12 ps later than the tree's estimate (run
  # record 14), and a block that comes late with no delay cell left cannot
  # be brought forward. So the blocks aim block_clock_lead ps before the
  # level's mean, and where one comes later than that without delay cells,
  # the level's own clock cell gets delay cells until none does.
  set lead [expr {[info exists block_clock_lead] ? $block_clock_lead : 0}]
  set level_mean [mean_clock_arrival $balance_clock slow]
  if {[info exists level_clock_cell]} {
    set level_cell [$block findInst $level_clock_cell]
    set level_cells 0
    while {$level_cells < 8} {
      set latest [tcl::mathfunc::max {*}[lmap inst [hardened_blocks] {block_gap $inst $balance_clock $level_mean}]]
      if {$latest <= -$lead} {
        break
      }
      add_block_clock_delay $level_cell $::block_delay_cell
      incr level_cells
      estimate_parasitics -placement
      set level_mean [mean_clock_arrival $balance_clock slow]
    }
    puts [format "clock tree: %d delay cells behind %s, latest block %.1f ps from the level's mean" \
      $level_cells $level_clock_cell $latest]
  }
  foreach inst [hardened_blocks] {
    set count [add_block_clock_delays $inst $balance_clock [expr {$level_mean - $lead}] 8 1]
    puts [format "clock tree: %s registers %.1f ps from the level's mean, %d delay cells" [$inst getName] \
      [block_gap $inst $balance_clock $level_mean] $count]
  }
  detailed_placement
  estimate_parasitics -placement
}

# TEST CLOCK ROUTES
# Each test clock runs from its port to the clock mux inputs as buffered
# wire, while the functional clock reaches the same muxes through the
# balanced trunk. The routes are first buffered again as clock nets, which
# placement had buffered as slow data nets. Then each test input is padded
# until the test clock reaches what lies behind its mux (a hardened block's
# clock pin, or else registers) later than the functional clock by the same
# amount everywhere. So the slices keep their tester phases in shift, and in
# capture the slices and the top keep the functional balance. Timing is at
# the slow corner with temporary clocks on the test ports, and the routes are
# kept from later repairs. The walk from a port passes the inverter pairs that
# placement's repairs may leave on a route as it passes buffers: stopping at
# them had padded the routes up to the first inverter, and left slices 1 to 3
# shifting up to 1.1 ns off their phase.
proc test_clock_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^test_clk[0-9]+$} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      create_clock -name [$bterm getName]_route -period 5000 [get_ports [$bterm getName]]
      set_propagated_clock [get_clocks [$bterm getName]_route]
      lappend ports $bterm
    }
  }
  return $ports
}

proc test_clock_sinks {net port sinks_name nets_name} {
  upvar $sinks_name sinks $nets_name nets
  lappend nets [$net getName]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      test_clock_sinks [[$inst findITerm Y] getNet] $port sinks nets
    } else {
      dict lappend sinks [list $port [$inst getName]] [$iterm getMTerm]
    }
  }
}

# Hardened blocks and registers that a cell's output clocks
proc clocked_by {inst} {
  set blocks {}
  set registers {}
  set seen [dict create]
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach output [$current getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$output getNet] getITerms] {
        set next [$iterm getInst]
        set master [$next getMaster]
        if {[$iterm isOutputSignal] || [dict exists $seen [$next getName]]} {
          continue
        }
        dict set seen [$next getName] 1
        if {[$master isBlock]} {
          if {![string match fakeram* [$master getName]]} {
            lappend blocks [$next getName]/[[$iterm getMTerm] getName]
          }
        } elseif {[$master isSequential]} {
          lappend registers [$next getName]/[[$iterm getMTerm] getName]
        } else {
          lappend queue $next
        }
      }
    }
  }
  return [list [lsort -unique $blocks] $registers]
}

# Mean arrival of one clock over pins, or nothing if it reaches none
proc mean_arrival {pins clock} {
  set arrivals {}
  foreach pin $pins {
    set arrival [clock_arrival [sta::find_pin $pin] $clock slow]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    return {}
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

estimate_parasitics -placement
set test_sinks [dict create]
set test_clock_nets {}
foreach bterm [test_clock_ports] {
  test_clock_sinks [$bterm getNet] [$bterm getName] test_sinks test_clock_nets
}
foreach name $test_clock_nets {
  unset_dont_touch [get_nets $name]
}

# Rebuffering
# The repeaters of the test routes all take the tree's strongest buffer. As
# the repair sized them, for slew alone, a route took about 2 ps per um at
# the slow corner, every test clock was padded to match the slowest route,
# and the derates on that latency cost 60 ps of hold in the test modes. The
# repair's spacing stays its own: it spaces every clock net alike, and at
# 80 um it made the pass-through lanes' clocks up to 114 ps late.
set test_route_buffer BUFx12f_$clock_suffix
set route_buffers {}
foreach name $test_clock_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      lappend route_buffers [get_cells [[$iterm getInst] getName]]
    }
  }
}
if {[llength $route_buffers] > 0} {
  remove_buffers {*}$route_buffers
  estimate_parasitics -placement
  repair_clock_nets
  set test_sinks [dict create]
  set test_clock_nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^test_clk[0-9]+$} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      test_clock_sinks [$bterm getNet] [$bterm getName] test_sinks test_clock_nets
    }
  }
  foreach name $test_clock_nets {
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        replace_cell [get_cells [$inst getName]] $test_route_buffer
      }
    }
  }
}

# Repeaters
# The repair left stretches of up to 174 um, and one such stretch to the
# muxes beside the clk pin took 140 ps at the slow corner. So each route,
# and each net from a shift mux to its slice's clock mux, which placement
# had buffered as slow data, gets a repeater 60 um towards its farthest load
# while that load is more than 90 um away. The loads that the repeater
# brings nearer move behind it. On the placement estimate this moved the
# routes' delays by under 15 ps either way: what the routes cost is mostly
# the 290 um from the west edge to the muxes.
set test_route_span 60.0
proc pin_xy {object} {
  if {[string match *BTerm* $object]} {
    set box [[lindex [$object getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$object getAvgXY] found x y
  return [list $x $y]
}
proc span {from to} {
  expr {(abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])) / double([[ord::get_db_block] getDefUnits])}
}
proc repeat_route {name} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set names {}
  set work [list $name]
  while {[llength $work] > 0} {
    set work [lassign $work name]
    lappend names $name
    set net [$block findNet $name]
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [pin_xy $iterm]
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      set driver [pin_xy $bterm]
    }
    if {$driver eq "" || [llength $loads] == 0} {
      continue
    }
    set farthest {}
    set far_span 0.0
    foreach load $loads {
      set distance [span $driver [pin_xy $load]]
      if {$distance > $far_span} {
        set farthest [pin_xy $load]
        set far_span $distance
      }
    }
    if {$far_span <= 1.5 * $::test_route_span} {
      continue
    }
    set share [expr {$::test_route_span / $far_span}]
    set place [list [expr {round([lindex $driver 0] + ([lindex $farthest 0] - [lindex $driver 0]) * $share)}] \
      [expr {round([lindex $driver 1] + ([lindex $farthest 1] - [lindex $driver 1]) * $share)}]]
    set moved {}
    foreach load $loads {
      if {[span $place [pin_xy $load]] < [span $driver [pin_xy $load]]} {
        lappend moved [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]]
      }
    }
    set index [llength [$block getInsts]]
    set buffer [insert_buffer -load_pins $moved -buffer_cell $::test_route_buffer \
      -location [list [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}]] \
      -buffer_name test_route_repeater_$index -net_name test_route_net_$index]
    lappend work [[[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] getName] $name
  }
  return [lsort -unique $names]
}
set route_nets {}
foreach name $test_clock_nets {
  lappend route_nets {*}[repeat_route $name]
}
set shift_muxes [lsearch -all -inline -regexp [lmap inst [clock_muxes] {$inst getName}] {_shift_clock_mux\.u_cell$}]
foreach name $shift_muxes {
  set inst [$block findInst $name]
  set net [[$inst findITerm Y] getNet]
  set slow_buffers {}
  while 1 {
    set next {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    lappend slow_buffers [get_cells [$next getName]]
    set net [[$next findITerm Y] getNet]
  }
  if {[llength $slow_buffers] > 0} {
    remove_buffers {*}$slow_buffers
  }
  lappend route_nets {*}[repeat_route [[[$inst findITerm Y] getNet] getName]]
}
puts "test clocks: [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] test_route_repeater_*]] route repeaters"
set test_clock_nets [lsort -unique [concat $test_clock_nets $route_nets]]

# Endpoints and their functional arrival. Registers are sampled, and are
# held to the mean of the clock with the latest registers, so that in the
# test modes every register group lines up with the core registers.
estimate_parasitics -placement
set register_mean {}
foreach clock [all_clocks] {
  if {![string match *_route [get_name $clock]]} {
    set mean [mean_clock_arrival [get_name $clock] slow]
    if {$register_mean eq "" || $mean > $register_mean} {
      set register_mean $mean
    }
  }
}
set endpoints [dict create]
set functional [dict create]
dict for {key mterms} $test_sinks {
  lassign $key port inst_name
  lassign [clocked_by [$block findInst $inst_name]] blocks registers
  if {[llength $blocks] > 0} {
    set pins $blocks
    set reference {}
    foreach clock [all_clocks] {
      if {![string match *_route [get_name $clock]] && $reference eq ""} {
        set reference [mean_arrival $pins [get_name $clock]]
      }
    }
  } else {
    set step [expr {max(1, [llength $registers] / 40)}]
    set pins {}
    for {set index 0} {$index < [llength $registers]} {incr index $step} {
      lappend pins [lindex $registers $index]
    }
    set reference $register_mean
  }
  if {[llength $pins] > 0 && $reference ne ""} {
    dict set endpoints $key $pins
    dict set functional $key $reference
  }
}

# The first test clock times capture, the others shift. The pads are BUFx2
# in SLVT, about 15 ps each at the slow corner, so an input within 8 ps of
# the target is left as it is. Their delay falls from the slow to the fast
# corner about as the SLVT tree's does. Pads in RVT, whose delay halves,
# had clocked slice 0 63 ps before the core registers in capture at the
# fast corner after 14 of them at the slow corner.
set padding 0
set delays [dict create]
if {[dict size $endpoints] > 0} {
  set_case_analysis 1 [get_ports test_mode]
}
for {set round 0} {$round < 40 && [dict size $endpoints] > 0} {incr round} {
  estimate_parasitics -placement
  set delays [dict create]
  foreach {mode scan_enable} {capture 0 shift 1} {
    set_case_analysis $scan_enable [get_ports scan_en]
    dict for {key pins} $endpoints {
      lassign $key port inst_name
      if {($port eq "test_clk0") == ($mode eq "capture")} {
        set arrival [mean_arrival $pins ${port}_route]
        if {$arrival ne ""} {
          dict set delays $key [expr {$arrival - [dict get $functional $key]}]
        }
      }
    }
  }
  if {$round == 0} {
    set first_delays $delays
    set target [tcl::mathfunc::max {*}[dict values $delays]]
  }
  set short [dict filter $delays script {key delay} {expr {$target - $delay > 8.0}}]
  if {[dict size $short] == 0} {
    break
  }
  dict for {key delay} $short {
    lassign $key port inst_name
    set inst [$block findInst $inst_name]
    lassign [$inst getLocation] x y
    for {set count 0} {$count < max(1, int(($target - $delay) / 20.0))} {incr count} {
      set pins [lmap mterm [dict get $test_sinks $key] {sta::find_pin $inst_name/[$mterm getName]}]
      set buffer [insert_buffer -load_pins $pins -buffer_cell BUFx2_ASAP7_75t_SL \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name test_clock_delay_$padding -net_name test_clock_delay_net_$padding]
      set_dont_touch $buffer
      lappend test_clock_nets [[[$inst findITerm [[lindex [dict get $test_sinks $key] 0] getName]] getNet] getName]
      incr padding
    }
  }
}
if {[dict size $endpoints] > 0} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  dict for {key delay} $first_delays {
    puts [format "test clocks: %s at %s, %.1f ps behind the functional clock before padding, %.1f ps after" {*}$key $delay [dict get $delays $key]]
  }
  puts "test clocks: $padding delay buffers"
}
if {[dict size $test_sinks] > 0} {
  foreach name [lsort -unique $test_clock_nets] {
    set net [$block findNet $name]
    set_dont_touch [get_nets $name]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set_dont_touch [get_cells [[$iterm getInst] getName]]
      }
    }
  }
  delete_clock [get_clocks *_route]
  detailed_placement
}

if {[info exists balance_clock]} {
  foreach inst [clock_muxes] {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# TIMING REPAIR
# Hold is aimed 10 ps past zero, which covers the 4 to 6 ps by which a
# slice's hold reads worse in flat timing. The test modes join here, once
# the test clocks have their final routes.
read_test_modes
repair_timing -setup -setup_margin 5
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_hold 10
detailed_placement
check_placement -verbose

# HOLD BUFFER AREA
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {![dict exists $before [$inst getName]] && [regexp {^(BUF|HB)} [$master getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}

# REPORTS
estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_skew -scenes $corner >> $report
  report_clock_latency -scenes $corner >> $report
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area

set figures [open $level_dir/cts_figures.txt w]
puts $figures "level $level"
foreach corner {slow fast} {
  puts $figures [format "setup_wns_%s_ns %.4f" $corner [expr {[sta::worst_slack -max -scene $corner] / 1000.0}]]
  puts $figures [format "hold_wns_%s_ns %.4f" $corner [expr {[sta::worst_slack -min -scene $corner] / 1000.0}]]
}
puts $figures [format "tns_ns %.4f" [expr {[sta::total_negative_slack -max] / 1000.0}]]
puts $figures [format "cell_area_um2 %.1f" $cell_area]
puts $figures "hold_buffers $hold_count"
puts $figures [format "hold_buffer_area_pct %.2f" [expr {100.0 * $hold_area / $cell_area}]]
if {[dict size $delays] > 0} {
  puts $figures "test_clock_delay_buffers $padding"
  puts $figures [format "test_clock_spread_ps %.1f" [expr {[tcl::mathfunc::max {*}[dict values $delays]] - [tcl::mathfunc::min {*}[dict values $delays]]}]]
}
close $figures

# BLOCK CLOCK PINS
# Every clock's arrival at the clock pins of the hardened blocks, beside the
# mean arrival at this level's registers. In shift each test clock is given
# too. This comes last, because the case analysis stays in the session.
set hardened {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![string match fakeram* [$master getName]]} {
    lappend hardened [$inst getName]
  }
}
proc report_block_clocks {file names pattern} {
  foreach corner {slow fast} {
    foreach name $names {
      with_output_to_variable text [list report_arrival -scene $corner -digits 1 [sta::find_pin $name/clk]]
      foreach {match clock early late} [regexp -all -inline "\\(($pattern) \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text] {
        puts $file [format "%-12s %-5s %-16s %8.1f %8.1f" $name $corner $clock $early $late]
      }
    }
  }
}
if {[llength $hardened] > 0} {
  set clocks_report [open $level_dir/cts_block_clocks.rpt w]
  foreach corner {slow fast} {
    foreach clock [all_clocks] {
      puts $clocks_report [format "%-12s %-5s %-16s %8.1f" registers $corner [get_name $clock] [mean_clock_arrival [get_name $clock] $corner]]
    }
  }
  report_block_clocks $clocks_report $hardened {[a-z_]+_clk}
  if {[dict size $test_sinks] > 0} {
    test_clock_ports
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
    report_block_clocks $clocks_report $hardened {test_clk[0-9]+_route}
  }
  close $clocks_report
}

save_stage cts
