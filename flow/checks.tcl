source [file join [file dirname [info script]] setup.tcl]
read_stage place
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures {}

# UNCONSTRAINED ENDPOINTS
check_setup -verbose -unconstrained_endpoints > $level_dir/checks_setup.rpt
set report [open $level_dir/checks_setup.rpt]
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} [read $report] -> unconstrained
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
# Negative setup slack fails unless signoff/pending lists it under
# flow_setup_<level>.
estimate_parasitics -placement
set wns [expr {[sta::worst_slack -max] / 1000.0}]
set listed 0
if {[file exists signoff/pending]} {
  set pending [open signoff/pending]
  set listed [regexp -line "^flow_setup_$level\\s" [read $pending]]
  close $pending
}
if {$wns < 0 && !$listed} {
  lappend failures [format "setup slack %.3f ns at placement is not listed in signoff/pending as flow_setup_%s" $wns $level]
}

# VERDICT
set verdict [open $level_dir/checks.rpt w]
foreach failure $failures {
  puts $verdict "FAIL $failure"
}
puts $verdict [format "wns_ns %.4f" $wns]
puts $verdict [format "slvt_share_pct %.1f" $slvt_share]
puts $verdict "unconstrained_endpoints $unconstrained"
close $verdict
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  error "$level: [llength $failures] flow checks failed"
}
puts "$level: flow checks passed"
