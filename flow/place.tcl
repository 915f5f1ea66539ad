source [file join [file dirname [info script]] setup.tcl]
read_stage grid

# TIMING
# The SDC gives the clocks, the locked uncertainties and 5% on-chip variation
# (10% on the SRAMs) at the slow corner. Clock wires are estimated on M5.
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers

# GLOBAL PLACEMENT
# Regions guide the first placement only. Buffers that repairs add join no
# group and could then stand only outside every region, so the placer adds
# none here, and the regions are dropped before repair. Legalization keeps
# the grouped cells close to where the placer put them.
set block [ord::get_db_block]
if {[llength [$block getRegions]] > 0} {
  global_placement -timing_driven -keep_resize_below_overflow 0 -density $placement_density
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
} else {
  global_placement -timing_driven -density $placement_density
}

# SCAN CHAINS
source $flow_dir/scan.tcl

# PORT BUFFERS
# Sign-off wants a buffer at every port that switches. buffer_ports leaves
# out the inputs held by case analysis, so each of those that drives logic
# gets one here.
buffer_ports -inputs -outputs
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set held_ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || $net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R \
    -buffer_name port_buffer_$held_ports -net_name port_buffer_net_$held_ports
  incr held_ports
}
puts "port buffers: $held_ports inputs under case analysis buffered by hand"

# TEST CLOCK ROUTES
# The flow times no test clock, so placement's repairs would buffer a test
# clock route as slow data, with chains of small inverters whose delay the
# clock tree stage cannot predict once the wires are routed. The route from
# each test clock's port buffer is left alone here and buffered as a clock net
# after the tree.
set test_routes 0
foreach bterm [$block getBTerms] {
  if {![regexp {^test_clk[0-9]+$} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set output [[$iterm getInst] findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      set_dont_touch [get_nets [[$output getNet] getName]]
      incr test_routes
    }
  }
}
puts "test clock routes kept from repair: $test_routes"

# WIRES OVER THE SLICES
# A net from one edge channel to the other crosses a hardened block on M7,
# where no buffer can stand. Repair would put its buffers in the nearest
# channel and send the net there and back along the crowded channels, so
# such a net gets one strong driver and is left alone. The placement
# estimate prices it at the average wire resistance, about three times that
# of M7, so its slew is judged only on the routed wires. Scan chains that
# jump from one channel to the other are repaired as usual: a flop's output
# alone left a 0.68 ns slew at the far end, and shift timing has room for
# the detour. Such a net runs some 190 um on M7, and 45 of its 52 fF were
# coupling to the wires beside it, which gave four far ends 0.36 ns of slew
# at the slow corner. So each keeps twice the spacing on M7, and routing
# keeps it on M7 (route.tcl), where with the spacing alone the router sent
# some down 185 um of M3 in a channel.
set crossings 0
if {[info exists over_block_masters]} {
  create_ndr -name crossing_spacing -spacing {M7 *2}
  set row_bottom {}
  set row_top {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $over_block_masters} {
      set box [$inst getBBox]
      set row_bottom [expr {$row_bottom eq "" ? [$box yMin] : min($row_bottom, [$box yMin])}]
      set row_top [expr {$row_top eq "" ? [$box yMax] : max($row_top, [$box yMax])}]
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 4 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set below 0
    set above 0
    set driver {}
    set scan 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set scan 1
      }
      lassign [[$iterm getInst] getLocation] x y
      if {$y < $row_bottom} {
        set below 1
      } elseif {$y > $row_top} {
        set above 1
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {!$below || !$above || $driver eq "" || $scan} {
      continue
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(INV|BUF)x([0-9]+)[a-z]*_(ASAP7_75t_[A-Z]+)$} $master -> kind size suffix] && $size < 4} {
      replace_cell [$driver getName] [expr {$kind eq "INV" ? "INVx4" : "BUFx4f"}]_$suffix
    } elseif {[regexp {^SDFHx([0-9])_(ASAP7_75t_[A-Z]+)$} $master -> size suffix] && $size < 4} {
      replace_cell [$driver getName] SDFHx4_$suffix
    }
    $net setDoNotTouch 1
    assign_ndr -ndr crossing_spacing -net [$net getName]
    incr crossings
  }
}
puts "wires over the slices: $crossings nets kept from repair"

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report $level_dir/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $report
report_worst_slack -max >> $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose -unconstrained_endpoints > $level_dir/place_setup.rpt
report_design_area

# Utilization is cell area (no taps) over the row area, which excludes the
# macros and their halos.
set dbu [$block getDefUnits]
set cell_area 0.0
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  incr cell_count
  if {[string match *_SL [$master getName]]} {
    incr slvt_count
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu) / $dbu}]
}

# EARLY IR DROP
# Static drop at the slow corner with the default activity, so leakage counts
# about seven times its typical value. SRAMs draw their active estimates and
# each slice the power of its own placed run. The top is fed at its bumps,
# a slice over its M6 pins. M8 and M9 get the resistance of the extraction
# rules, which the platform leaves out.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set sram_mw {fakeram_256x64 3.0 fakeram7_128x64 3.0 fakeram7_64x256 6.0}
set slice_mw 0.0
if {$level eq "srg"} {
  set slice_figures [open $slice_dir/place_figures.txt]
  regexp {ir_load_mw ([0-9.]+)} [read $slice_figures] -> slice_mw
  close $slice_figures
}
set power [sta::design_power [sta::cmd_scene]]
set ir_load_mw [expr {1000.0 * ([lindex $power 3] - [lindex $power 19])}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $sram_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $sram_mw $master] / 1000.0}]
    set ir_load_mw [expr {$ir_load_mw + [dict get $sram_mw $master]}]
  } elseif {$master eq "srg_slice"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$slice_mw / 1000.0}]
    set ir_load_mw [expr {$ir_load_mw + $slice_mw}]
  }
}
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
set drops {}
foreach net {VDD VSS} {
  if {[file exists $level_dir/bumps_$net.vsrc]} {
    analyze_power_grid -net $net -vsrc $level_dir/bumps_$net.vsrc -voltage_file $level_dir/ir_$net.csv
  } else {
    analyze_power_grid -net $net -source_type STRAPS -voltage_file $level_dir/ir_$net.csv
  }
  set worst 0.0
  set voltages [open $level_dir/ir_$net.csv]
  gets $voltages
  while {[gets $voltages line] >= 0} {
    set volts [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? 0.63 - $volts : $volts}]
    set worst [expr {max($worst, $drop)}]
  }
  close $voltages
  lappend drops $net $worst
}

set figures [open $level_dir/place_figures.txt w]
puts $figures "level $level"
puts $figures [format "wns_ns %.4f" [expr {[sta::worst_slack -max] / 1000.0}]]
puts $figures [format "tns_ns %.4f" [expr {[sta::total_negative_slack -max] / 1000.0}]]
puts $figures "placed_cells $cell_count"
puts $figures [format "cell_area_um2 %.1f" $cell_area]
puts $figures [format "slvt_share_pct %.1f" [expr {100.0 * $slvt_count / max($cell_count, 1)}]]
puts $figures "scan_chains [llength $chains]"
puts $figures "scan_longest_chain $longest_chain"
puts $figures [format "row_area_um2 %.1f" $row_area]
puts $figures [format "utilization_pct %.1f" [expr {100.0 * $cell_area / $row_area}]]
puts $figures [format "power_mw %.2f" [expr {1000.0 * [lindex $power 3]}]]
puts $figures [format "ir_load_mw %.2f" $ir_load_mw]
foreach {net worst} $drops {
  puts $figures [format "ir_drop_%s_mv %.2f" $net [expr {1000.0 * $worst}]]
  puts $figures [format "ir_drop_%s_pct %.3f" $net [expr {100.0 * $worst / 0.63}]]
}
close $figures

save_stage place
