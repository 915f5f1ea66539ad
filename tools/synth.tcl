set top $::env(LEVEL)
set out $::env(LEVEL_DIR)
set lib_dir $::env(ASAP7_LIB_DIR)

# LIBRARIES
# Standard cells come first because the first file sets the units (ps, fF).
# Macro views follow, in ns and pF.
set cell_libs {}
foreach vt $::env(SYNTH_VT) {
  foreach group {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SIMPLE_*_211120.lib.gz SEQ_*_220123.lib} {
    set pattern [string map [list * ${vt}_SS_nldm] $group]
    lappend cell_libs $lib_dir/asap7sc7p5t_$pattern
  }
}
foreach lib $cell_libs {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

set_thread_count $::env(THREADS)

# CELL CHOICE
# Only flops with a scan twin (DFFHQNx1 to x3 become SDFHx1 to x3 after the floorplan).
# DFFASRHQNx1 stays free for the reset synchronizers and the register of ahb_hreadyout, the only
# asynchronous registers.
# ICGx1 is barred from inference but kept where the clock gate wrapper instantiates it.
set_dont_use [concat $::env(DONT_USE) $::env(SYNTH_DONT_USE)]
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set read_options [list -top $top]
foreach box $::env(SYNTH_BLACKBOX) {
  lappend read_options -blackbox $box
}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend read_options -parameter $parameter
}
read_rtl {*}$read_options {*}$::env(RTL_FILES)
# The constraints source the sign-off helper for port budgets.
read_sdc -read_dir /opt/signoff $::env(FLOW_SDC)

# IDEAL CLOCKS
# Port budgets count from the mean clock arrival, where the layout has one.
# The estimate would otherwise add the whole clock tree to each port path,
# which at the top put the clock out of reach and relaxed every path.
if {$::env(SYNTH_IDEAL_CLOCKS)} {
  set_layout_estimate -figures {latency 0}
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/synth_stages

# REPORTS
report_results > $out/synth_results.rpt
report_cell_usage -flat > $out/synth_cells.rpt
report_checks -path_count 20 -format end > $out/synth_timing.rpt
report_wns > $out/synth_wns.rpt

write_netlist $out/synth.v

# CELL COUNTS
# Macros and black boxes are left out of the cell count and the SLVT share.
set cells 0
set flops 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set report [open $out/synth_cells.rpt]
foreach line [split [read $report] "\n"] {
  if {![regexp {^\s+(\d+)\s+([0-9.]+)\s+(\S+)$} $line -> count area name] || $name eq "cells"} {
    continue
  }
  if {![string match *_ASAP7_75t_* $name]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells $count
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(DFF|SDF)} $name]} {
    incr flops $count
  }
  if {[string match *_SL $name]} {
    incr slvt $count
  }
}
close $report
set counts [open $out/synth_counts.txt w]
puts $counts "level $top"
puts $counts "synth_cells $cells"
puts $counts "flops $flops"
puts $counts "cell_area_um2 [format %.1f $cell_area]"
puts $counts "macro_area_um2 [format %.1f $macro_area]"
puts $counts "slvt_share_pct [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]]"
close $counts
