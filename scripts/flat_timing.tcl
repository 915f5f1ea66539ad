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

# PORT BUDGET REFERENCE
# The port budgets count from the mean clock arrival over all registers,
# the slices' included, and a register at that arrival stands for it. The
# SDC's own search may take a slice register, which lies on another branch
# of the tree from the root on: it then shares almost no clock path with a
# port path's register, and the 5% derates on both latencies cost that path
# about 24 ps at SS (run record 18). Here the reference is the top's
# register nearest the mean over all registers, as sign-off takes one of
# the top's registers at this level. Clock gates are no registers here.
proc in_top {pin} {
  expr {[lindex [split [get_full_name $pin] /] 0] ni $::slice_instances}
}

proc register_arrivals {clock} {
  set head "($clock ^) r "
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      dict set arrivals $pin [expr {($early + $late) / 2.0}]
    }
  }
  return $arrivals
}

set reference_figures {}
proc flat_reference {clock} {
  set_propagated_clock [all_clocks]
  set arrivals [register_arrivals $clock]
  if {[dict size $arrivals] == 0} {
    error "flat timing: $clock reaches no register"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set reference ""
  set gap 0.0
  dict for {pin time} $arrivals {
    if {[in_top $pin] && ($reference eq "" || abs($time - $mean) < $gap)} {
      set reference $pin
      set gap [expr {abs($time - $mean)}]
    }
  }
  if {$reference eq ""} {
    error "flat timing: $clock reaches no register of the top"
  }
  lappend ::reference_figures [list $clock $mean [dict get $arrivals $reference] [get_full_name $reference]]
  return [list -clock $clock -reference_pin $reference]
}

# CONSTRAINTS
# The SDC is read with its reference search replaced by the one above. An
# SDC that sources another of the project's is read as one text.
proc sdc_text {file} {
  set stream [open $file]
  set lines {}
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced] && [file pathtype $sourced] eq "relative"} {
      lappend lines [sdc_text $sourced]
    } else {
      lappend lines $line
    }
  }
  close $stream
  return [join $lines "\n"]
}
set sdc_text [sdc_text $::env(SDC)]
if {[string first at_mean_arrival $sdc_text] < 0} {
  error "flat timing: $::env(SDC) sets no port budget against the mean arrival"
}
set flat_sdc $output_prefix.sdc
set sdc_copy [open $flat_sdc w]
puts $sdc_copy [string map {at_mean_arrival flat_reference} $sdc_text]
close $sdc_copy
set ::clock_tree_built 1
read_sdc $flat_sdc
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
foreach entry $reference_figures {
  lassign $entry clock mean arrival pin
  puts $figures [format "reference %s %.1f %.1f %s" $clock $mean $arrival $pin]
  puts [format "NOTE reference %s: mean arrival %.1f ps over all registers, %.1f ps at %s" $clock $mean $arrival $pin]
}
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
