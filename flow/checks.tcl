source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] slack_checks.tcl]
set reached $::env(REACHED)
set stage_database [dict get {place place cts cts groute groute route route eco eco eco2 eco2 eco3 eco3 finish final} $reached]
read_stage $stage_database
if {$reached ne "place"} {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures {}

# PENDING ROWS
# A level that stops at placement or at its clock tree, or misses timing
# there, may stand under flow_setup_<level>. From global routing on, what
# keeps it from a clean detailed route stands under flow_route_<level>.
set pending_text ""
if {[file exists signoff/pending]} {
  set pending [open signoff/pending]
  set pending_text [read $pending]
  close $pending
}
proc listed {key} {
  regexp -line "^$key\\s" $::pending_text
}
set routed [expr {$reached in {route eco eco2 eco3 finish}}]
set stage_key [expr {$reached in {place cts} ? "flow_setup_$level" : "flow_route_$level"}]

# UNCONSTRAINED ENDPOINTS
# Once the port budgets count from the built tree, the timer also lists
# input ports that drive nothing (spare descriptor and write-data bits).
# They end no path, so they are left out.
check_setup -verbose -unconstrained_endpoints > $level_dir/checks_setup.rpt
set report [open $level_dir/checks_setup.rpt]
set unconstrained 0
set listing 0
foreach line [split [read $report] "\n"] {
  if {[regexp {unconstrained endpoints} $line]} {
    set listing 1
    continue
  }
  set name [string trim $line]
  if {!$listing || $name eq ""} {
    continue
  }
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
    continue
  }
  incr unconstrained
}
close $report
if {$unconstrained > 0} {
  lappend failures "$unconstrained unconstrained endpoints: see checks_setup.rpt"
}

# MACROS
# Each macro is placed, lies inside the die and overlaps no other macro.
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend failures "macro [$inst getName] is not placed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro [$inst getName] lies outside the die"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# SUPPLY PINS
# Every power and ground pin of every instance sits on a supply net.
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
if {$open_supplies > 10} {
  lappend failures "[expr {$open_supplies - 10}] more supply pins off their nets"
}

# THRESHOLD VOLTAGE MIX
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_share [expr {100.0 * $slvt / max($cells, 1)}]
if {$slvt_share > 32.0} {
  lappend failures [format "SLVT share %.1f%% of cells, over 32%%" $slvt_share]
}

# SLACK
# The figures of the stage itself, since each stage times its own wires: the
# placement estimate, the tree, global routes or extracted routes.
set figures_file [dict get {place place cts cts groute groute route route eco eco eco2 eco2 eco3 eco3 finish eco3} $reached]_figures.txt
set figures [dict create]
set file [open $level_dir/$figures_file]
foreach line [split [read $file] "\n"] {
  if {[llength $line] == 2} {
    dict set figures {*}$line
  }
}
close $file
# The finished layout is judged at the slow corner on OpenROAD's extraction,
# which the ECO rounds and sign-off time. The last round's figures come from
# the layout tool's own extraction, which read setup 1 to 6 ps worse on the
# top's port paths (run record 14).
if {$reached eq "finish" && [file exists $level_dir/final_rcx.spef]} {
  read_spef $level_dir/final_rcx.spef
  dict set figures setup_wns_slow_ns [expr {[sta::worst_slack -max] / 1000.0}]
  dict set figures hold_wns_slow_ns [expr {[sta::worst_slack -min] / 1000.0}]
}
lassign [judge_slacks $figures $pending_text $stage_key $reached] slacks slack_failures
lappend failures {*}$slack_failures

# ROUTING
# A level that stopped before detailed routing fails unless that is listed.
# A routed one must have a wire on every net that joins two pins or more,
# and no violation in the router's last report.
set unrouted 0
set violations 0
if {!$routed} {
  if {![listed $stage_key]} {
    lappend failures "the flow stopped after $reached, before a detailed route, and signoff/pending lists no $stage_key"
  }
} else {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      incr unrouted
      if {$unrouted <= 5} {
        puts "unrouted net [$net getName]"
      }
    }
  }
  # The last router report: an ECO round that changed nothing wrote none
  set drc_report route_drc.rpt
  foreach round {eco eco2 eco3} {
    if {$reached in [list $round eco2 eco3 finish] && [file exists $level_dir/${round}_drc.rpt]} {
      set drc_report ${round}_drc.rpt
    }
  }
  set drc [open $level_dir/$drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $drc]]
  close $drc
  if {$unrouted > 0 && ![listed $stage_key]} {
    lappend failures "$unrouted nets without wires"
  }
  if {$violations > 0 && ![listed $stage_key]} {
    lappend failures "$violations router violations in $drc_report"
  }
}

# VERDICT
set verdict [open $level_dir/checks.rpt w]
foreach failure $failures {
  puts $verdict "FAIL $failure"
}
puts $verdict "stage $reached"
foreach {name value} $slacks {
  puts $verdict [format "%s %.4f" $name $value]
}
puts $verdict [format "slvt_share_pct %.1f" $slvt_share]
puts $verdict "unconstrained_endpoints $unconstrained"
puts $verdict "unrouted_nets $unrouted"
puts $verdict "router_violations $violations"
close $verdict
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  error "$level: [llength $failures] flow checks failed"
}
puts "$level: flow checks passed after $reached"
