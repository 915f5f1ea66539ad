source [file join [file dirname [info script]] setup.tcl]
read_stage eco3

set block [ord::get_db_block]

# FILL
# Plain fillers only. The decap cells carry M1 shapes that can come too close
# to wires that are already routed.
filler_placement -prefix FILLER_ {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# FINAL DATABASE
save_stage final

# CHECKS
# Fillers hold no signal pins, so the rules are checked again only to show
# that the fill broke nothing.
drt::check_drc -output_file $level_dir/final_drc.rpt
check_antennas -report_file $level_dir/final_antenna.rpt

set violations 0
if {[file exists $level_dir/final_drc.rpt]} {
  set drc [open $level_dir/final_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $drc]]
  close $drc
}

# FIGURES
# Hold buffers are counted by the name that timing repair gives them.
set dbu [$block getDefUnits]
set filler_count 0
set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} {
    incr filler_count
    continue
  }
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
}
set figures [open $level_dir/final_figures.txt w]
puts $figures "level $level"
puts $figures "fillers $filler_count"
puts $figures [format "cell_area_um2 %.1f" $cell_area]
puts $figures [format "hold_buffer_area_pct %.2f" [expr {100.0 * $hold_area / $cell_area}]]
puts $figures "router_violations $violations"
close $figures
