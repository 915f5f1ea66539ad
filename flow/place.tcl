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

# CONGESTION
# A short trial global route on a copy; the crowded places go to the report.
set routable [check_routability -allow_congestion -congestion_iterations 5 -report_file $level_dir/place_congestion.rpt]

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
puts $figures "routable $routable"
puts $figures [format "power_mw %.2f" [expr {1000.0 * [lindex $power 3]}]]
puts $figures [format "ir_load_mw %.2f" $ir_load_mw]
foreach {net worst} $drops {
  puts $figures [format "ir_drop_%s_mv %.2f" $net [expr {1000.0 * $worst}]]
  puts $figures [format "ir_drop_%s_pct %.3f" $net [expr {100.0 * $worst / 0.63}]]
}
set markers 0
if {[file exists $level_dir/place_congestion.rpt]} {
  set congestion [open $level_dir/place_congestion.rpt]
  set markers [regexp -all -line {^violation type} [read $congestion]]
  close $congestion
}
puts $figures "congestion_markers $markers"
close $figures

save_stage place
write_verilog $level_dir/place.v
