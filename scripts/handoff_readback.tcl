set top $::env(TOP)
set slice $::env(SLICE)
set top_views $::env(TOP_VIEWS)
# The mode SDCs set slice_views (the slices' Liberty cells) when they are read, so the
# folder of the slice's views has another name here.
set slice_view_dir $::env(SLICE_VIEWS)
set signoff_dir $::env(SIGNOFF_DIR)
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $::env(ASAP7_LIB_DIR)
set mode $::env(MODE)
set corners $::env(CORNERS)
set tolerance $::env(TOLERANCE_PS)
set view_checks $::env(VIEW_CHECKS)
set_thread_count $::env(CHECK_THREADS)

source [file join [file dirname [info script]] check_result.tcl]
suppress_message STA 1212

# INPUTS
set corner_codes {slow SS fast FF typical TT}
set top_files [list $top_views/$top.v $top_views/$top.lef]
set slice_files [list $slice_view_dir/$slice.lef]
foreach corner $corners {
  lappend top_files $top_views/${top}_$corner.lib $top_views/${top}_$corner.spef
  lappend slice_files $slice_view_dir/${slice}_$corner.lib
}
lappend top_files $top_views/${top}_$mode.sdc
foreach corner $corners {
  lappend top_files $signoff_dir/timing/$mode/[dict get $corner_codes $corner]/sta.tsv
}
foreach file [concat $top_files $slice_files $signoff_dir/report.json] {
  if {![file exists $file]} {
    error "read-back: $file is missing"
  }
}

# Sign-off's figures must be of the build whose views are read here, which
# the digest of the top's GDS in its report shows.
package require json
set report [open $signoff_dir/report.json]
set inputs [dict get [json::json2dict [read $report]] inputs]
close $report
set signed_gds [dict get $inputs build/$top/final.gds]
set handed_gds [lindex [exec sha256sum $top_views/$top.gds] 0]
result "build" [expr {$signed_gds eq $handed_gds}] "sign-off report in $signoff_dir [expr {$signed_gds eq $handed_gds ? "is" : "is not"}] of this $top.gds"

# LAYOUT VIEWS
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform_dir/lef/$macro.lef
}
read_lef $slice_view_dir/$slice.lef

# TIMING VIEWS
# Each corner given is read into the session, and each scene names its own
# files. The macros have a typical view only, which serves every corner.
set corner_libs [dict create]
foreach corner $corners {
  set code [dict get $corner_codes $corner]
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SIMPLE_*_211120.lib.gz SEQ_*_220123.lib} {
      lappend files $lib_dir/asap7sc7p5t_[string map [list * ${vt}_${code}_nldm] $group]
    }
  }
  foreach macro $::env(MACROS) {
    lappend files $lib_dir/$macro.lib
  }
  lappend files $slice_view_dir/${slice}_$corner.lib
  dict set corner_libs $corner $files
}
foreach file [lsort -unique [concat {*}[dict values $corner_libs]]] {
  read_liberty $file
}

# NETLIST
read_verilog $top_views/$top.v
link_design $top
# The top's own timing views are only compared with its ports below. They
# are read before the scenes exist, since a library read later must name
# a scene.
foreach corner $corners {
  read_liberty $top_views/${top}_$corner.lib
}

set slice_instances [lsort [lmap cell [get_cells -filter "ref_name == $slice" *] {get_full_name $cell}]]
if {[llength $slice_instances] == 0} {
  error "read-back: no instance of $slice in $top"
}

# PARASITICS
# One extraction per corner, shared by that corner's scenes
foreach corner $corners {
  read_spef -name $corner $top_views/${top}_$corner.spef
}

# SCENES
# Sign-off times one mode and corner per session, as OCV with recovery,
# removal and clock gating checks, and its SDC finds the port budgets'
# reference register from the propagated tree. A session holds one mode:
# the port budgets look up every clock that reaches a register in the mode
# being read, and stop at the clocks of a mode read before it.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set ::clock_tree_built 1
set_mode $mode
foreach corner $corners {
  define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libs $corner] -spef $corner
}
read_sdc -mode $mode $top_views/${top}_$mode.sdc
set_propagated_clock [all_clocks]

# The port budgets count from the register nearest the mean. With several
# corners in one session that is one register for all of them, where
# sign-off takes the nearest at its only corner, and a port path then moves
# by the difference between the two registers' latencies. The make target
# therefore gives each session one corner.
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts "NOTE reference $clock: $pin"
}
set generated [lmap clock [all_clocks] {expr {[$clock is_generated] ? [get_name $clock] : [continue]}}]
puts "NOTE clocks $mode: [lsort [lmap clock [all_clocks] {get_name $clock}]], generated: [expr {[llength $generated] ? $generated : "none"}]"

# SLACK
# Each scene's worst setup and hold, and those of the paths into and out
# of the slices, which a wrong slice view moves even where the worst paths
# of the top lie between its own registers. An endpoint counts with its
# worst path, as in sign-off's list, and a path from or to a port of the
# top is left out of the slices' figures, since its budget counts from the
# reference register (above).
proc slice_group {start end start_is_port end_is_port} {
  set pattern "^([join $::slice_instances |])/"
  if {[regexp $pattern $end] && !$start_is_port} {
    return into
  }
  if {[regexp $pattern $start] && !$end_is_port} {
    return out
  }
  return ""
}

proc keep_worst {figures_var side group slack} {
  upvar $figures_var figures
  if {![dict exists $figures $side $group] || $slack < [dict get $figures $side $group]} {
    dict set figures $side $group $slack
  }
}

proc session_figures {scene} {
  set figures [dict create]
  foreach side {max min} {
    dict set figures $side all [sta::worst_slack -$side -scene $scene]
    foreach end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 10000000 -endpoint_path_count 1] {
      set start [get_property $end startpoint]
      set end_pin [get_property $end endpoint]
      set group [slice_group [get_full_name $start] [get_full_name $end_pin] \
        [$start is_top_level_port] [$end_pin is_top_level_port]]
      if {$group ne ""} {
        keep_worst figures $side $group [get_property $end slack]
      }
    }
  }
  return $figures
}

# Sign-off's figures from its endpoint slacks (ns), in ps. An instance pin
# carries the hierarchy divider and a port does not.
proc signoff_figures {file} {
  set figures [dict create]
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    lassign $fields kind side
    if {$kind eq "worst"} {
      dict set figures $side all [expr {1000.0 * [lindex $fields 2]}]
    } elseif {$kind eq "slack"} {
      lassign [lrange $fields 3 6] end_is_port slack end start
      set group [slice_group $start $end [expr {[string first / $start] < 0}] $end_is_port]
      if {$group ne ""} {
        keep_worst figures $side $group [expr {1000.0 * $slack}]
      }
    }
  }
  close $stream
  return $figures
}

set worst [dict create]
foreach corner $corners {
  set scene ${mode}_$corner
  set code [dict get $corner_codes $corner]
  set signed [signoff_figures $signoff_dir/timing/$mode/$code/sta.tsv]
  set figures [session_figures $scene]
  set lines {}
  set ok 1
  foreach {check side} {setup max hold min} {
    foreach group {all into out} {
      set own [expr {[dict exists $figures $side $group] ? [dict get $figures $side $group] : ""}]
      set theirs [expr {[dict exists $signed $side $group] ? [dict get $signed $side $group] : ""}]
      if {$own eq "" || $theirs eq ""} {
        set ok 0
        lappend lines "$check $group [expr {$own eq "" ? "none" : [format %.2f $own]}] / [expr {$theirs eq "" ? "none" : [format %.2f $theirs]}]"
        continue
      }
      if {abs($own - $theirs) > $tolerance} {
        set ok 0
      }
      lappend lines [format "%s %s %.2f / %.2f" $check $group $own $theirs]
    }
    set all [dict get $figures $side all]
    if {![dict exists $worst $check] || $all < [lindex [dict get $worst $check] 0]} {
      dict set worst $check [list $all [dict get $signed $side all] $corner]
    }
  }
  result "scene $scene" $ok "[join $lines ", "] ps, read-back / sign-off $code"
}

foreach check {setup hold} {
  lassign [dict get $worst $check] own theirs corner
  result "$check $mode" [expr {abs($own - $theirs) <= $tolerance}] \
    [format "worst %.2f ps at %s, sign-off %.2f ps, tolerance %.1f ps" $own $corner $theirs $tolerance]
}

if {!$view_checks} {
  puts "read-back $mode: $passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# PORTS OF THE TOP'S VIEWS
# An integrator instantiates the block from its abstract and timing views,
# so both must carry exactly the netlist's ports with their directions.
set netlist_ports [dict create]
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getSigType] ni {POWER GROUND}} {
    dict set netlist_ports [$port getName] [string tolower [$port getIoType]]
  }
}

proc compare_ports {view ports} {
  set missing {}
  set extra {}
  set turned {}
  dict for {name direction} $::netlist_ports {
    if {![dict exists $ports $name]} {
      lappend missing $name
    } elseif {[dict get $ports $name] ne $direction} {
      lappend turned $name
    }
  }
  dict for {name direction} $ports {
    if {![dict exists $::netlist_ports $name]} {
      lappend extra $name
    }
  }
  set ok [expr {[llength $missing] + [llength $extra] + [llength $turned] == 0}]
  result "ports $view" $ok [format "%d ports against the netlist's %d, %d missing%s, %d extra%s, %d with another direction%s" \
    [dict size $ports] [dict size $::netlist_ports] \
    [llength $missing] [expr {[llength $missing] ? " ([lrange $missing 0 4])" : ""}] \
    [llength $extra] [expr {[llength $extra] ? " ([lrange $extra 0 4])" : ""}] \
    [llength $turned] [expr {[llength $turned] ? " ([lrange $turned 0 4])" : ""}]]
}

# The abstract: every signal pin has a shape on a routing layer, and the
# block carries obstructions
read_lef $top_views/$top.lef
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  error "read-back: $top.lef has no macro $top"
}
set lef_ports [dict create]
set bare {}
set pin_layers {}
foreach pin [$master getMTerms] {
  if {[$pin getSigType] in {POWER GROUND}} {
    continue
  }
  dict set lef_ports [$pin getName] [string tolower [$pin getIoType]]
  set shapes [concat {*}[lmap access [$pin getMPins] {$access getGeometry}]]
  if {[llength $shapes] == 0} {
    lappend bare [$pin getName]
  }
  foreach shape $shapes {
    dict incr pin_layers [[$shape getTechLayer] getName]
  }
}
compare_ports $top.lef $lef_ports
result "pin shapes $top.lef" [expr {[llength $bare] == 0}] \
  "[llength $bare] signal pins without a shape, shapes on [lsort [dict keys $pin_layers]]"
set obstructions [dict create]
foreach shape [$master getObstructions] {
  dict incr obstructions [[$shape getTechLayer] getName]
}
result "obstructions $top.lef" [expr {[dict size $obstructions] > 0}] \
  "[llength [$master getObstructions]] shapes on [lsort [dict keys $obstructions]]"

# The timing views: the netlist's ports, and the operating conditions of the
# corner's own cells, for the top's views and the slice's alike
proc nominal_conditions {file} {
  set stream [open $file]
  if {[string match *.gz $file]} {
    zlib push gunzip $stream
  }
  set head [read $stream 20000]
  close $stream
  set conditions {}
  foreach name {nom_voltage nom_temperature} {
    if {![regexp "$name\\s*:\\s*(\[-0-9.\]+)" $head -> value]} {
      error "read-back: $file gives no $name"
    }
    lappend conditions [expr {double($value)}]
  }
  return $conditions
}

foreach corner $corners {
  set code [dict get $corner_codes $corner]
  set expected [nominal_conditions $lib_dir/asap7sc7p5t_INVBUF_RVT_${code}_nldm_220122.lib.gz]
  foreach file [list $top_views/${top}_$corner.lib $slice_view_dir/${slice}_$corner.lib] {
    set conditions [nominal_conditions $file]
    result "conditions [file tail $file]" [expr {$conditions eq $expected}] \
      "[lindex $conditions 0] V [lindex $conditions 1] C, the $code cells [lindex $expected 0] V [lindex $expected 1] C"
  }
  set cell [lindex [get_lib_cells ${top}_$corner/$top] 0]
  if {$cell eq ""} {
    error "read-back: ${top}_$corner.lib has no cell $top"
  }
  set lib_ports [dict create]
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set direction [sta::liberty_port_direction $port]
    if {$direction in {power ground internal}} {
      continue
    }
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        dict set lib_ports [get_name [$members next]] $direction
      }
      $members finish
    } else {
      dict set lib_ports [get_name $port] $direction
    }
  }
  $ports finish
  compare_ports ${top}_$corner.lib $lib_ports
}

puts "read-back $mode: $passed passed, $failed failed"
exit [expr {$failed > 0}]
