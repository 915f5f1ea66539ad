set check_mode $::env(MODE)
set check_corner $::env(CORNER)
set top_module $::env(TOP)
set slice_module $::env(SLICE)
set lib_dir $::env(ASAP7_LIB_DIR)
set output_prefix $::env(CHECK_DIR)/flat_timing_${check_mode}_$check_corner
set_thread_count $::env(CHECK_THREADS)

foreach name {TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF SDC} {
  if {![file exists $::env($name)]} {
    error "flat timing: $::env($name) is missing"
  }
}

source [file join [file dirname [info script]] check_result.tcl]

# LIBRARIES
# One corner per session, as sign-off times them. The macro views are
# typical only and serve both corners.
set corner_code [dict get {slow SS fast FF} $check_corner]
foreach vt {RVT LVT SLVT} {
  foreach group {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SIMPLE_*_211120.lib.gz SEQ_*_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list * ${vt}_${corner_code}_nldm] $group]
  }
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}

# NETLISTS
# The slice's Liberty view is not read, so every slice instance links to the
# routed slice netlist and the design is timed flat.
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(SLICE_NETLIST)
link_design $top_module
set slice_instances [lsort [lmap cell [get_cells -filter "ref_name == $slice_module" *] {get_full_name $cell}]]
if {[llength $slice_instances] == 0} {
  error "flat timing: no instance of $slice_module in $top_module"
}

# PARASITICS
read_spef $::env(TOP_SPEF)
foreach slice $slice_instances {
  read_spef -path $slice $::env(SLICE_SPEF)
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# A SPEF that missed its level leaves tens of thousands of drivers without
# parasitics, which would be timed with no wire at all. Tie cells and
# unloaded outputs account for the few that are normal.
with_output_to_variable annotation {report_parasitic_annotation}
set unannotated 0
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
set nets [llength [get_nets -hierarchical *]]
if {$unannotated > 0.01 * $nets} {
  error "flat timing: $unannotated of $nets nets have no parasitics"
}
puts "NOTE parasitics: $unannotated of $nets nets have none"

# SLACK
set report $output_prefix.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $report

# Failing endpoints by the levels of the worst path's two ends, the top or
# one slice instance
proc level_of {name} {
  set level [lindex [split $name /] 0]
  if {$level ni $::slice_instances} {
    set level $::top_module
  }
  return $level
}

proc failing_endpoints {side} {
  with_output_to_variable text [list report_checks -path_delay $side -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1 -format summary]
  set levels [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+) \([^)]*\)\s+(\S+) \([^)]*\)\s+(-?[0-9.]+)\s*$} $line -> start end slack] && $slack < 0} {
      dict incr levels [list [level_of $start] [level_of $end]]
    }
  }
  return $levels
}

set figures [open $output_prefix.txt w]
puts $figures "mode $check_mode"
puts $figures "corner $check_corner"
foreach {check side} {setup max hold min} {
  set wns [sta::worst_slack -$side]
  set tns [sta::total_negative_slack -$side]
  set levels [failing_endpoints $side]
  puts $figures [format "%s_wns_ps %.1f" $check $wns]
  puts $figures [format "%s_tns_ps %.1f" $check $tns]
  dict for {ends count} $levels {
    puts $figures "${check}_failing_endpoints $ends $count"
  }
  set where [join [lmap {ends count} $levels {format "%s to %s %d" {*}$ends $count}] ", "]
  result $check [expr {$wns >= 0.0}] [format "%s %s WNS %.1f ps, TNS %.1f ps%s" $check_mode $check_corner $wns $tns \
    [expr {[dict size $levels] ? ", failing endpoints: $where" : ""}]]
}

# SHIFT PHASES
# A scan flop's phase is its clock arrival, midway between early and late,
# less the mean over slice 0. Slice k must shift k tester steps later, and
# the top with slice 0.
if {$check_mode eq "shift"} {
  set step $::env(PHASE_STEP_PS)
  set tolerance [expr {$step * $::env(PHASE_TOLERANCE_PCT) / 100.0}]
  set expected [dict create $top_module 0]
  set reference_level {}
  foreach slice $slice_instances {
    regexp {(\d+)$} $slice -> index
    dict set expected $slice $index
    if {$index == 0} {
      set reference_level $slice
    }
  }

  set arrivals [dict create]
  set flops [dict create]
  set unclocked [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![string match $::env(SCAN_FLOPS) [get_property $cell ref_name]]} {
      continue
    }
    set level [level_of [get_full_name $cell]]
    dict incr flops $level
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set found 0
    foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
      dict lappend arrivals $level [expr {($early + $late) / 2.0}]
      set found 1
    }
    if {!$found} {
      dict incr unclocked $level
    }
  }

  if {![dict exists $arrivals $reference_level]} {
    error "flat timing: no clocked scan flop in $reference_level"
  }
  set reference_times [dict get $arrivals $reference_level]
  set reference [expr {[tcl::mathop::+ {*}$reference_times] / [llength $reference_times]}]
  puts $figures [format "phase_reference_ps %.1f" $reference]
  foreach level [lsort [dict keys $expected]] {
    set wanted [expr {[dict get $expected $level] * $step}]
    set missing [expr {[dict exists $unclocked $level] ? [dict get $unclocked $level] : 0}]
    if {![dict exists $arrivals $level]} {
      result "phase $level" 0 "no clocked scan flop, $missing without a clock"
      continue
    }
    set phases [lmap time [dict get $arrivals $level] {expr {$time - $reference}}]
    set earliest [tcl::mathfunc::min {*}$phases]
    set latest [tcl::mathfunc::max {*}$phases]
    puts $figures [format "phase %s %d %.1f %.1f %d" $level [dict get $flops $level] $earliest $latest $missing]
    set ok [expr {$missing == 0 && $earliest >= $wanted - $tolerance && $latest <= $wanted + $tolerance}]
    result "phase $level" $ok [format "%d scan flops %.1f to %.1f ps after slice 0's mean, %d without a clock, wanted %d +- %.0f ps" \
      [dict get $flops $level] $earliest $latest $missing $wanted $tolerance]
  }
}
close $figures

puts "flat timing $check_mode $check_corner: $passed passed, $failed failed"
exit [expr {$failed > 0}]
