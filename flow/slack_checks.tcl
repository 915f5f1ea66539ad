# Judges every setup and hold figure that a stage wrote. Returns the figures
# as name value pairs and a list of failures, each a negative figure that the
# pending text does not list under stage_key.
proc judge_slacks {figures pending_text stage_key reached} {
  set slacks {}
  set failures {}
  set listed [regexp -line "^$stage_key\\s" $pending_text]
  foreach name [lsort [dict keys $figures]] {
    if {![regexp {^(wns|setup_wns_\w+|hold_wns_\w+)_ns$} $name]} {
      continue
    }
    set value [dict get $figures $name]
    if {![regexp {^-?[0-9]+(\.[0-9]+)?([eE][-+]?[0-9]+)?$} $value]} {
      lappend failures "$name has no number after $reached: $value"
      continue
    }
    lappend slacks $name $value
    if {$value < 0 && !$listed} {
      lappend failures [format "%s %.3f ns after %s is not listed in signoff/pending as %s" $name $value $reached $stage_key]
    }
  }
  if {[llength $slacks] == 0} {
    lappend failures "no slack figure after $reached"
  }
  return [list $slacks $failures]
}
