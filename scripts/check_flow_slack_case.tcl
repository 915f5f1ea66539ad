# A stage's figures with one test-mode hold miss, judged with and without a
# pending row: the check must fail on exactly that figure, and pass it once
# the stage's key is listed.
source flow/slack_checks.tcl
set file [open tests/cases/flow_figures_bad.txt]
set figures [dict create]
foreach line [split [read $file] "\n"] {
  if {[llength $line] == 2} {
    dict set figures {*}$line
  }
}
close $file

set missed 0
lassign [judge_slacks $figures "" flow_route_srg eco3] slacks failures
if {[llength $failures] != 1 || ![string match "hold_wns_capture_ns -0.003 ns after eco3 *" [lindex $failures 0]]} {
  puts "flow slack case: expected one failure on hold_wns_capture_ns, got: $failures"
  set missed 1
}
if {[llength $slacks] != 12} {
  puts "flow slack case: expected six figures judged, got: $slacks"
  set missed 1
}
lassign [judge_slacks $figures "flow_route_srg  listed\n" flow_route_srg eco3] slacks failures
if {[llength $failures] != 0} {
  puts "flow slack case: a listed miss still failed: $failures"
  set missed 1
}
lassign [judge_slacks [dict create level srg hold_wns_shift_ns nan] "" flow_route_srg eco3] slacks failures
if {[llength $failures] != 2} {
  puts "flow slack case: a figure with no number passed: $failures"
  set missed 1
}
if {$missed} {
  exit 1
}
puts "flow slack case: failed as expected on hold_wns_capture_ns"
