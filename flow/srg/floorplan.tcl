# REGION MEMBERS
# Synthesis names registers and instantiated cells by their module path, but
# not the gates between them. In the east and west regions each gate joins
# the group of the nearest named cell that it feeds, found by a breadth-first
# walk backwards over nets of up to 64 pins, so that the gates in front of a
# register stay with it. The crossing from the fabric registers to the core
# registers is the case that needs this: its select gates belong beside the
# core registers. The gates that drive the east and west output ports seed
# their regions too. The pass-through stages and the core reset synchronizer
# take only the gates next to their named cells, on either side, such as the
# inverters behind the scan flops' QN. Their nets reach deep into the east
# logic, and gates pulled from there into a channel cost a cycle of wire.
# The scan stages in front of the slices have no region, so that they stand
# beside the slices' clock pins. The clock muxes have small regions of their
# own, below. Named cells of no other group belong to the
# east region, and gates that feed no named cell belong to none.
set groups [dict create west $west_pattern reset {^u_core_reset_sync\.} pass_stage1 {^u_pass_stage1\.} pass_stage2 {^u_pass_stage2\.} \
  scan_stage {^u_slice[0-9]_scan_stage\.}]
set spreading {east west}
# The core's clock mux cell is placed by hand (below)
set core_mux_pattern {^u_core_clock_mux\.u_cell$}
set group_of [dict create]
set frontier {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst isBlock] || ![string match *.* $name] && ![regexp {\$_} $name] || [regexp $core_mux_pattern $name]} {
    continue
  }
  set group east
  dict for {candidate pattern} $groups {
    if {[regexp $pattern $name]} {
      set group $candidate
      break
    }
  }
  if {[regexp {^u_(slice[0-9]|core)(_shift)?_clock_mux\.} $name]} {
    set group clock_mux_core
  } elseif {[regexp {^u_fabric_clock_mux\.} $name]} {
    set group clock_mux_fabric
  } elseif {[regexp {^u_pass_stage([12])\.g_lane\\?\[([0-9]+)\\?\]} $name -> stage lane]} {
    set group pass_stage${stage}_lane$lane
  } elseif {[regexp {^u_pass_stage([12])\.} $name -> stage]} {
    set group pass_stage${stage}_head
  }
  dict set group_of $name $group
  lappend frontier $inst
}
# Port drivers take their neighbours first, so that the gates that the core
# reset port shares between the east handshakes and its synchronizer stand
# at the east edge.
set seeded {}
foreach {pattern group} {{^(pdu|grant|status)_} east {^ahb_} west} {
  foreach bterm [$block getBTerms] {
    if {![regexp $pattern [$bterm getName]] || [$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && ![$inst isBlock] && ![dict exists $group_of [$inst getName]]} {
        dict set group_of [$inst getName] $group
        lappend seeded $inst
      }
    }
  }
}
set frontier [concat $seeded $frontier]
set depth 0
while {[llength $frontier] > 0} {
  set next {}
  foreach inst $frontier {
    set group [dict get $group_of [$inst getName]]
    if {$depth > 0 && $group ni $spreading} {
      continue
    }
    set backwards [expr {$group in $spreading}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > 64} {
        continue
      }
      if {$backwards && ![$iterm isInputSignal]} {
        continue
      }
      foreach neighbour [$net getITerms] {
        set other [$neighbour getInst]
        set other_name [$other getName]
        if {[$other isBlock] || [dict exists $group_of $other_name]} {
          continue
        }
        if {$backwards && ![$neighbour isOutputSignal]} {
          continue
        }
        dict set group_of $other_name $group
        lappend next $other
      }
    }
  }
  set frontier $next
  incr depth
}

# A gate on a net too wide for the walk, such as a synthesized buffer that
# drives 500 east registers or a window bank's read select for all 64 bits
# of a word, joins the east or west group when every grouped cell beside it
# belongs there and it touches no port or slice. Left in no group, such
# gates were kept out of the east region and placed in the channel west of
# the last slice, 110 um from every load, and the paths through them missed
# setup by 277 ps after placement.
set joined 1
while {$joined > 0} {
  set joined 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $group_of $name] || [$inst isBlock] || [[$inst getMaster] isSequential]} {
      continue
    }
    set neighbour_groups {}
    set fixed_neighbour 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        set fixed_neighbour 1
      }
      foreach neighbour [$net getITerms] {
        set other [$neighbour getInst]
        if {[$other isBlock]} {
          set fixed_neighbour 1
        } elseif {[dict exists $group_of [$other getName]]} {
          lappend neighbour_groups [dict get $group_of [$other getName]]
        }
      }
    }
    set neighbour_groups [lsort -unique $neighbour_groups]
    if {!$fixed_neighbour && [llength $neighbour_groups] == 1 && [lindex $neighbour_groups 0] in $spreading} {
      dict set group_of $name [lindex $neighbour_groups 0]
      incr joined
    }
  }
  puts "gates joined by their neighbours: $joined"
}
set members [dict create]
dict for {name group} $group_of {
  dict lappend members $group $name
}
dict for {group names} $members {
  puts "group $group: [llength $names] cells"
}

# DIE
# Four slices in one row in bearer order between a narrow west region and the
# east region, with channels between them, along the north and south edges,
# and between the last slice and the east region.
set slice_master [$db findMaster srg_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

# The east region holds the window state and the STATUS builder beside three
# SRAMs. It is widened from its planned 60 um when their synthesized area,
# grown by the placed-area factor, would fill its rows beyond the target.
set east_area 0.0
set east_macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master getName] in {fakeram_256x64 fakeram7_64x256}} {
    set east_macro_area [expr {$east_macro_area + $area + 2 * $macro_halo * ([$master getWidth] + [$master getHeight]) / double($dbu)}]
  } elseif {[dict exists $group_of [$inst getName]] && [dict get $group_of [$inst getName]] eq "east"} {
    set east_area [expr {$east_area + $area}]
  }
}
set die_height [expr {2 * $edge_channel + $slice_height}]
set east_needed [expr {($east_area * $placed_area_factor / $east_utilization + $east_macro_area) / $die_height}]
set east_region [expr {max($east_region, 0.054 * ceil($east_needed / 0.054))}]
set die_width [expr {$west_region + 4 * $slice_width + 3 * $channel + $east_channel + $east_region}]
puts [format "east region %.3f um for %.1f um2 of synthesized cells" $east_region $east_area]
puts [format "top die %.3f x %.3f um, slice %.3f x %.3f um" $die_width $die_height $slice_width $slice_height]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# SLICES
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "srg_slice"} {
    lappend slices [$inst getName]
  }
}
set index 0
foreach name [lsort -dictionary $slices] {
  set x [expr {$west_region + $index * ($slice_width + $channel)}]
  place_macro -macro_name $name -location [list $x $edge_channel] -orientation R0 -exact
  incr index
}

# EAST MACROS
# The output buffer sits in the middle of the east region with a window-state
# SRAM above and below it, all against the last channel and mirrored so that
# their pins face the east logic and the east pins.
set east_start [expr {$die_width - $east_region}]
set window_state {}
set output_buffer {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend window_state [$inst getName] }
    fakeram7_64x256 { lappend output_buffer [$inst getName] }
  }
}
set macro_x [expr {$east_start + 2 * $macro_halo}]
set buffer_y [expr {0.27 * round(($die_height - 46.8) / 2 / 0.27)}]
foreach name $output_buffer {
  place_macro -macro_name $name -location [list $macro_x $buffer_y] -orientation MY
}
set window_y [list [expr {$buffer_y - 2 * $macro_halo - 42.0}] [expr {$buffer_y + 46.8 + 2 * $macro_halo}]]
foreach name [lsort -dictionary $window_state] y $window_y {
  place_macro -macro_name $name -location [list $macro_x [expr {0.27 * round($y / 0.27)}]] -orientation MY
}

# PINS
# Pass-through: the two pins of each bit face each other across the die, on
# both sides of clk, which enters at the middle of the south edge. The pins
# end at the last slice, where the channels are kept free of cells (below).
set pass_in [concat {pt_in_valid} [ports_matching {^pt_in_tag}] [ports_matching {^pt_in_data}]]
set pass_out [concat {pt_out_valid} [ports_matching {^pt_out_tag}] [ports_matching {^pt_out_data}]]
set middle [expr {$die_width / 2}]
set mouth_start [expr {$east_start - $east_channel - $slice_width}]
set span_first $west_region
set span_last $mouth_start
set half [expr {round([llength $pass_in] * ($middle - 0.5 - $span_first) / ($span_last - $span_first - 1.0))}]
edge_pins [lrange $pass_in 0 [expr {$half - 1}]] south $span_first [expr {$middle - 0.5}] $pin_layer_vertical
edge_pins [lrange $pass_in $half end] south [expr {$middle + 0.5}] $span_last $pin_layer_vertical
edge_pins [lrange $pass_out 0 [expr {$half - 1}]] north $span_first [expr {$middle - 0.5}] $pin_layer_vertical
edge_pins [lrange $pass_out $half end] north [expr {$middle + 0.5}] $span_last $pin_layer_vertical
place_pin -pin_name clk -layer $pin_layer_vertical \
  -location [list [expr {0.012 + 0.048 * round(($middle - 0.012) / 0.048)}] 0] -force_to_die_boundary

# The core reset enters on the south edge under the east region. Its port gates
# the east handshakes within the cycle, and from the west edge that wire alone
# took half the period; the synchronizer in the middle of the south channel is
# bounded by a whole period and has room for the way back.
place_pin -pin_name rst_n -layer $pin_layer_vertical \
  -location [list [expr {0.012 + 0.048 * round(($east_start + 4.0 - 0.012) / 0.048)}] 0] -force_to_die_boundary

# Test and fabric pins on the west edge, test at the south end.
set west_pins [concat \
  [ports_matching {^(test_mode|scan_en)$}] [ports_matching {^test_clk}] \
  [ports_matching {^scan_in}] [ports_matching {^scan_out}] \
  [ports_matching {^(hclk|hresetn)$}] [ports_matching {^ahb_}]]
edge_pins $west_pins west $edge_channel [expr {$die_height - $edge_channel}] $pin_layer_horizontal

# Descriptors, grants and STATUS on the east edge, south to north.
set east_pins [concat [ports_matching {^pdu_}] [ports_matching {^grant_}] [ports_matching {^status_}]]
edge_pins $east_pins east $edge_channel [expr {$die_height - $edge_channel}] $pin_layer_horizontal

# REGIONS
# Pass-through stage 1 stays in the south channel and stage 2 in the north
# channel, so the one cycle between them crosses the slices on M7. Each stage
# is held in one region per lane of 64 bits, over the lane's pins. With the
# whole channel open to them, routability-driven placement moved the stage 2
# flops up to 170 um sideways, towards the gaps between the slices, and their
# wires then ran along the north channel. The window
# state and STATUS builder stay in the east region. The fabric register block
# and its reset synchronizer stay in the west region. The core half of the
# registers joins the east region, beside the units whose events it counts:
# its counters missed the cycle when stretched along the 12 um west strip, and
# the crossings between the halves are bounded at a full period. Other cells
# may share all of them.
proc region {name boxes} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  if {[dict exists $::members $name]} {
    foreach inst_name [dict get $::members $name] {
      $group addInst [$block findInst $inst_name]
      incr count
    }
  }
  puts "region $name: $count cells"
}

# The core reset synchronizer feeds the whole die within one cycle, so it
# stands in the middle of the south channel beside the clock pin.
set reset_west [expr {$middle - $reset_span / 2}]
set reset_east [expr {$middle + $reset_span / 2}]
set north_channel [expr {$die_height - $edge_channel}]
region reset [list [list $reset_west 0 $reset_east $edge_channel]]

# The lanes' extents come from their pins, with a margin for the clock gate.
proc pin_span {names} {
  set low {}
  set high {}
  foreach name $names {
    foreach bpin [[[ord::get_db_block] findBTerm $name] getBPins] {
      set box [$bpin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDefUnits]}]
      set low [expr {$low eq "" ? $x : min($low, $x)}]
      set high [expr {$high eq "" ? $x : max($high, $x)}]
    }
  }
  return [list $low $high]
}
set lane_margin 3.0
set lanes [list head [concat {pt_in_valid} [ports_matching {^pt_in_tag}]]]
for {set lane 0} {$lane < 8} {incr lane} {
  set names {}
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend names "pt_in_data\[[expr {64 * $lane + $bit}]\]"
  }
  lappend lanes lane$lane $names
}
foreach {lane names} $lanes {
  lassign [pin_span $names] low high
  set x0 [expr {max(0.0, $low - $lane_margin)}]
  set x1 [expr {min($mouth_start, $high + $lane_margin)}]
  set south {}
  if {$x0 < $reset_west} {
    lappend south [list $x0 0 [expr {min($x1, $reset_west)}] $edge_channel]
  }
  if {$x1 > $reset_east} {
    lappend south [list [expr {max($x0, $reset_east)}] 0 $x1 $edge_channel]
  }
  region pass_stage1_$lane $south
  region pass_stage2_$lane [list [list $x0 $north_channel $x1 $die_height]]
}
region east [list [list $east_start 0 $die_width $die_height]]
region west [list [list 0 0 $west_region $die_height]]

# The slices' clock muxes and the core's select inverter stand together
# beside the clk pin, and the fabric's mux beside the hclk pin, so that the
# functional clock reaches every mux at once and the tree builder balances
# the slices behind their muxes against the core registers. As named cells of no group they
# had joined the east region, and the test clocks then ran to its edge and
# back, up to 0.9 ns at the slow corner. Each under its own slice, they were
# fed by a trunk that ran over 100 ps slower once routed than estimated, and
# the slices were clocked that much after the core registers.
set mux_reach 6.0
foreach {owner port} {core clk fabric hclk} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set x0 [expr {max(0.0, $x - $mux_reach)}]
  set y0 [expr {max(0.0, $y - $mux_reach)}]
  region clock_mux_$owner [list [list $x0 $y0 [expr {$x0 + 2 * $mux_reach}] [expr {$y0 + 2 * $mux_reach}]]]
}

# CORE CLOCK MUX
# The core's clock mux drives the top's own registers. They span the die,
# with the pass-through stages along both channels and the window state in
# the east region, so the mux is placed at the die's middle, where the ends
# of both channels lie equally far, beside the clk pin that also feeds the
# slices' muxes, and held there until the tree is built. Left free, the tree
# builder had kept it beside the pin on one placement and moved it to the
# north edge on another (run record 13).
set core_mux {}
foreach inst [$block getInsts] {
  if {[regexp $core_mux_pattern [$inst getName]]} {
    lappend core_mux $inst
  }
}
if {[llength $core_mux] != 1} {
  error "expected one cell of the core clock mux, found [llength $core_mux]"
}
set box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set mux_x [expr {([$box xMin] + [$box xMax]) / 2 + round(($mux_reach + 1.0) * $dbu)}]
set mux_y [expr {round($edge_channel / 2 * $dbu)}]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMin] <= $mux_y && $mux_y < [$row_box yMax] && [$row_box xMin] <= $mux_x && $mux_x < [$row_box xMax]} {
    set pitch [$row getSpacing]
    set mux_x [expr {[$row_box xMin] + $pitch * (($mux_x - [$row_box xMin]) / $pitch)}]
    set inst [lindex $core_mux 0]
    $inst setOrient [$row getOrient]
    $inst setLocation $mux_x [$row_box yMin]
    $inst setPlacementStatus LOCKED
    puts [format "core clock mux %s at %.3f %.3f" [$inst getName] [expr {$mux_x / double($dbu)}] [expr {[$row_box yMin] / double($dbu)}]]
    break
  }
}
if {[[lindex $core_mux 0] getPlacementStatus] ne "LOCKED"} {
  error "no row for the core clock mux"
}

# CHANNEL MOUTHS
# Every bus between the east region and the slices funnels into the north and
# south channels above and below the last slice, where the last slice's own
# pins join them. The rows of both channels along the last slice and at both
# ends of the east channel are cut, so that no cell, tap or M2 rail takes the
# layers that these buses need.
set mouth_x0 [expr {round($mouth_start * $dbu)}]
set mouth_x1 [expr {round($east_start * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set in_channel [expr {[$box yMax] <= round($edge_channel * $dbu) || [$box yMin] >= round($north_channel * $dbu)}]
  if {!$in_channel || [$box xMax] <= $mouth_x0 || [$box xMin] >= $mouth_x1} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set pitch [$row getSpacing]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {($mouth_x0 - $x0) / $pitch}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $x0 $y $orient HORIZONTAL $west_sites $pitch
  }
  set east_first [expr {$x0 + $pitch * (($mouth_x1 - $x0 + $pitch - 1) / $pitch)}]
  set east_sites [expr {($x1 - $east_first) / $pitch}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_first $y $orient HORIZONTAL $east_sites $pitch
  }
}

# EDGE ROWS
# Along the north and south edges the grid finds no room for the via stack
# from an M5 strap to the outer rail where the pass-through pins stand beside
# the strap, so that rail was fed only where a stack fitted. On the layout of
# 70c0058 the south rail had none from 286 um to the channel mouth, and the
# input buffers there read 22.8 mV of VSS drop (3.25%). The outer rows west
# of the mouths are cut, so no cell sits on those rails.
set die_top [expr {round($die_height * $dbu)}]
set edge_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {([$box yMin] == 0 || [$box yMax] == $die_top) && [$box xMax] <= $mouth_x0} {
    odb::dbRow_destroy $row
    incr edge_rows
  }
}
puts "edge rows cut: $edge_rows"
