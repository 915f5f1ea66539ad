# INPUTS
set level $::env(LEVEL)
set def_file $::env(PLACED_DEF)
set chain_file $::env(SCAN_CHAINS)
set settings_file $::env(SETTINGS)
set platform_dir $::env(PLATFORM_DIR)
source $settings_file

# The target holds for the routed layout. A placed one has yet to grow by the
# clock tree and repair, so it may lie as far below as the flow's growth factor.
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
set utilization_band 3.0
# Channels and macro grids snap to the site and row grids
set snap 0.06

set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
  lappend lefs $platform_dir/lef/$macro.lef
}
if {$level eq "srg"} {
  lappend lefs $::env(SLICE_LEF)
}
foreach lef $lefs {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDefUnits]
source [file join [file dirname [info script]] check_result.tcl]

proc um {value} {
  expr {$value / double($::dbu)}
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3}
}

proc grow {box margin} {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

# Length of the union of intervals {start end}
proc covered {intervals} {
  set total 0.0
  set reach -1e9
  foreach interval [lsort -real -index 0 $intervals] {
    lassign $interval start end
    if {$start > $reach} {
      set total [expr {$total + $end - $start}]
      set reach $end
    } elseif {$end > $reach} {
      set total [expr {$total + $end - $reach}]
      set reach $end
    }
  }
  return $total
}

lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set die_middle [expr {($die_x0 + $die_x1) / 2}]
puts [format "%s die %.3f x %.3f um" $level [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]

# CELLS AND MACROS
set macros {}
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  lappend cells $inst
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

set unplaced {}
foreach inst [concat $macros $cells] {
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced [$inst getName]
  }
}
result placed [expr {![llength $unplaced]}] "[llength $unplaced] unplaced instances [lrange $unplaced 0 4]"

# UTILIZATION
# Standard-cell area over the row area outside the macros and their halos
set halo_boxes {}
foreach macro $macros {
  lappend halo_boxes [grow [box_um [$macro getBBox]] $macro_halo]
}
set row_area 0.0
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] x0 y0 x1 y1
  set blocked {}
  foreach box $halo_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$by0 < $y1 - 1e-3 && $y0 < $by1 - 1e-3 && $bx0 < $x1 && $x0 < $bx1} {
      lappend blocked [list [expr {max($x0, $bx0)}] [expr {min($x1, $bx1)}]]
    }
  }
  set row_area [expr {$row_area + ($x1 - $x0 - [covered $blocked]) * ($y1 - $y0)}]
}
set utilization [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]
set figure [format "%.1f%% (%.0f um2 of cells in %.0f um2 of free rows)" $utilization $cell_area $row_area]
if {$level eq "srg_slice"} {
  set target [expr {100.0 * $target_utilization}]
  set lowest [expr {$target - $utilization_band}]
  if {$stage eq "placed"} {
    set lowest [expr {$target / $placed_area_factor - $utilization_band}]
  }
  set highest [expr {$target + $utilization_band}]
  result utilization [expr {$utilization >= $lowest && $utilization <= $highest}] \
    [format "%s, target %.0f%%, %.1f%% to %.1f%% when %s" $figure $target $lowest $highest $stage]
} else {
  puts "NOTE utilization: $figure"
}

# MACRO KEEP-OUTS
set outside {}
set crossing {}
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
foreach macro $macros {
  lassign [box_um [$macro getBBox]] x0 y0 x1 y1
  if {$x0 < $core_x0 - 1e-3 || $y0 < $core_y0 - 1e-3 || $x1 > $core_x1 + 1e-3 || $y1 > $core_y1 + 1e-3} {
    lappend outside [$macro getName]
  }
  foreach other $macros {
    if {$other ne $macro && [overlap [box_um [$macro getBBox]] [box_um [$other getBBox]]]} {
      lappend crossing [$macro getName]
    }
  }
}
result macros_in_core [expr {![llength $outside]}] "[llength $outside] macros outside the core [lrange $outside 0 4]"
result macros_apart [expr {![llength $crossing]}] "[llength $crossing] macros overlap another [lrange $crossing 0 4]"

set intruders {}
foreach cell $cells {
  set box [$cell getBBox]
  set x0 [um [$box xMin]]
  set x1 [um [$box xMax]]
  set y0 [um [$box yMin]]
  set y1 [um [$box yMax]]
  foreach halo $halo_boxes {
    lassign $halo hx0 hy0 hx1 hy1
    if {$x0 < $hx1 - 1e-3 && $hx0 < $x1 - 1e-3 && $y0 < $hy1 - 1e-3 && $hy0 < $y1 - 1e-3} {
      lappend intruders [$cell getName]
      break
    }
  }
}
result halos [expr {![llength $intruders]}] \
  [format "%d cells inside a %.2f um macro halo %s" [llength $intruders] $macro_halo [lrange $intruders 0 4]]

# MACRO ORIENTATION
# All fakeram pins are on the macro's west edge, so MY turns them east.
set wrong {}
foreach macro $macros {
  set master [[$macro getMaster] getName]
  set orient [$macro getOrient]
  lassign [box_um [$macro getBBox]] x0 y0 x1 y1
  set west_half [expr {($x0 + $x1) / 2 < $die_middle}]
  switch -glob "$level $master" {
    "srg_slice fakeram_256x64" { set wanted [expr {$west_half ? "MY" : "R0"}] }
    "srg_slice fakeram7_128x64" { set wanted R0 }
    "srg fakeram*" { set wanted MY }
    default { set wanted R0 }
  }
  if {$orient ne $wanted} {
    lappend wrong "[$macro getName] $orient (wanted $wanted)"
  }
}
result orientation [expr {![llength $wrong]}] "[llength $wrong] macros misoriented [lrange $wrong 0 3]"

# CHANNELS
if {$level eq "srg"} {
  set slices [lsort -real -index 1 [lmap macro $macros {
    if {[[$macro getMaster] getName] ne "srg_slice"} continue
    list $macro {*}[box_um [$macro getBBox]]
  }]]
  set widths {}
  foreach left [lrange $slices 0 end-1] right [lrange $slices 1 end] {
    lappend widths [expr {[lindex $right 1] - [lindex $left 3]}]
  }
  foreach slice $slices {
    lappend widths [expr {[lindex $slice 2] - $die_y0}] [expr {$die_y1 - [lindex $slice 4]}]
  }
  set widest [tcl::mathfunc::max {*}$widths]
  result channels [expr {[llength $slices] == 4 && $widest <= 12.0 + $snap}] \
    [format "%d slices, widest channel %.2f um (at most 12)" [llength $slices] $widest]
}

# PIN SIDES
if {$level eq "srg"} {
  set sides {
    {^pt_in_} south {^(clk|rst_n)$} south {^pt_out_} north
    {^(pdu|grant|status)_} east
    {^(ahb_|hclk$|hresetn$|test_|scan_)} west
  }
} else {
  set sides {
    {^rec_} north
    {^(arr_|req_|cfg_|clk$|rst_n$|test_mode$|scan_)} south
  }
}
set misplaced {}
set pin_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted {}
  foreach {pattern side} $sides {
    if {[regexp $pattern $name]} {
      set wanted $side
      break
    }
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  lappend pin_layers [[$box getTechLayer] getRoutingLevel]
  lassign [box_um $box] x0 y0 x1 y1
  set gaps [dict create west [expr {$x0 - $die_x0}] east [expr {$die_x1 - $x1}] south [expr {$y0 - $die_y0}] north [expr {$die_y1 - $y1}]]
  set side [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
  if {$wanted eq "" || $side ne $wanted} {
    lappend misplaced "$name on $side (wanted [expr {$wanted eq {} ? {no rule} : $wanted}])"
  }
}
result pin_sides [expr {![llength $misplaced]}] "[llength $misplaced] pins off their edge [lrange $misplaced 0 3]"

# ROUTING LAYERS
set signal_limit [dict get {srg_slice 6 srg 7} $level]
set supply_limit [dict get {srg_slice 6 srg 9} $level]
regexp {M(\d+)$} $signal_layers -> flow_top
set highest_pin [tcl::mathfunc::max 0 {*}$pin_layers]
set highest_supply 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set highest_supply [expr {max($highest_supply, [[$wire getTechLayer] getRoutingLevel])}]
    }
  }
}
result layers [expr {$flow_top <= $signal_limit && $highest_pin <= $signal_limit && $highest_supply <= $supply_limit}] \
  "signals routed up to M$flow_top and pins up to M$highest_pin (at most M$signal_limit), supply up to M$highest_supply (at most M$supply_limit)"

# SCAN CHAINS
# A flop's clock root is the first net up its clock path that no buffer,
# inverter or clock gate drives.
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

set ::root_of [dict create]
proc clock_root {net} {
  set name [$net getName]
  if {![dict exists $::root_of $name]} {
    dict set ::root_of $name [trace_root $net]
  }
  return [dict get $::root_of $name]
}

proc trace_root {net} {
  set iterm [driver $net]
  if {$iterm eq ""} {
    return [$net getName]
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV|HB|ICG)} $master]} {
    return [$net getName]
  }
  set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
  if {[$input getNet] eq "NULL"} {
    return [$net getName]
  }
  return [clock_root [$input getNet]]
}

# The instance that drives a scan input, through buffers and inverters, or the port
proc scan_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set iterm [driver $net]
    if {$iterm eq ""} {
      return {}
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

set chains [dict create]
set port {}
set stream [open $chain_file]
while {[gets $stream line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> port]} {
    dict set chains $port {}
  } elseif {[regexp {^\s+(\S+)} $line -> name] && $port ne ""} {
    dict lappend chains $port $name
  }
}
close $stream

set wanted_ports [lsort -integer $scan_ports]
result chain_ports [expr {[lsort -integer [dict keys $chains]] eq $wanted_ports}] \
  "chains on scan ports [lsort -integer [dict keys $chains]] (wanted $wanted_ports)"

set lengths {}
set faults {}
set chained [dict create]
dict for {port names} $chains {
  lappend lengths [llength $names]
  set roots {}
  set previous "scan_in\[$port\]"
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "chain $port: $name is not in the layout"
      set previous {}
      continue
    }
    dict set chained $name $port
    if {![string match SDFH* [[$inst getMaster] getName]] || [regexp {sync.*stage} $name]} {
      lappend faults "chain $port: $name is no scan flop or is a synchronizer stage"
    }
    lappend roots [clock_root [[$inst findITerm CLK] getNet]]
    set source [scan_source [[$inst findITerm SI] getNet]]
    if {$previous ne "" && $source ne $previous} {
      lappend faults "chain $port: $name shifts from $source, not $previous"
    }
    set previous $name
  }
  set out [$block findBTerm "scan_out\[$port\]"]
  if {$out ne "NULL" && $previous ne "" && [scan_source [$out getNet]] ne $previous} {
    lappend faults "chain $port: scan_out\[$port\] is not driven by $previous"
  }
  set roots [lsort -unique $roots]
  if {[llength $roots] > 1} {
    lappend faults "chain $port: flops on [llength $roots] clock roots $roots"
  }
}
set longest [tcl::mathfunc::max 0 {*}$lengths]
set shortest [tcl::mathfunc::min $longest {*}$lengths]
result chain_length [expr {$longest <= $scan_max_flops}] "longest chain $longest flops (at most $scan_max_flops)"
if {$level eq "srg_slice"} {
  set spread [expr {max(1, int(ceil(0.01 * $longest)))}]
  result chain_balance [expr {$longest - $shortest <= $spread}] \
    "chains hold $shortest to $longest flops (spread at most $spread)"
}
result chain_structure [expr {![llength $faults]}] "[llength $faults] faults [lrange $faults 0 3]"

set loose {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    lappend loose [$inst getName]
  }
}
result chain_coverage [expr {![llength $loose]}] "[llength $loose] scan flops on no chain [lrange $loose 0 4]"

puts "floorplan check $level: $passed passed, $failed failed"
exit [expr {$failed > 0}]
