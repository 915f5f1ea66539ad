set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set slice_dir $::env(SLICE_DIR)
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $::env(ASAP7_LIB_DIR)
set flow_dir [file dirname [info script]]

set_thread_count $::env(THREADS)
source $flow_dir/$level/settings.tcl
source $::env(LAYOUT_PROCS)

# CORNERS
# A stage names its corners in the variable corners before it sources this
# file. One corner comes from CORNER, slow by default. Macro views are
# typical only and serve every corner.
if {![info exists corners]} {
  set corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
}
set corner [lindex $corners 0]
set several_corners [expr {[llength $corners] > 1}]
if {$several_corners} {
  define_corners {*}$corners
}

# LIBRARIES
# corner_libs keeps each corner's files for the scenes of further modes.
set corner_libs [dict create]
foreach corner_name $corners {
  set corner_option [expr {$several_corners ? [list -corner $corner_name] : {}}]
  set corner_code [dict get {slow SS fast FF typical TT} $corner_name]
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SIMPLE_*_211120.lib.gz SEQ_*_220123.lib} {
      lappend files $lib_dir/asap7sc7p5t_[string map [list * ${vt}_${corner_code}_nldm] $group]
    }
  }
  foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
    lappend files $lib_dir/$macro.lib
  }
  if {$level eq "srg"} {
    lappend files $slice_dir/srg_slice_$corner_name.lib
  }
  foreach file $files {
    read_liberty {*}$corner_option $file
  }
  dict set corner_libs $corner_name $files
}

set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs $::env(MACRO_LEFS)
if {$level eq "srg"} {
  lappend macro_lefs $slice_dir/srg_slice.lef
}

proc read_stage {name} {
  read_db $::level_dir/$name.odb
  layout_tool_settings
  set_mode func
  read_sdc $::env(FLOW_SDC)
  source $::platform_dir/setRC.tcl
  set_dont_use $::env(DONT_USE)
}

# The kit's delay cells fall under the bar on small cells. Hold repair alone takes
# them: with buffers alone each pass-through input took six to eight, and with the
# cells free for every repair, slew repair put them on the test clock routes.
# A level may keep setup slack from hold repair (hold_setup_guard, ps).
proc repair_hold {margin} {
  set guard [expr {[info exists ::hold_setup_guard] ? $::hold_setup_guard : 0}]
  unset_dont_use [get_lib_cells */HB*]
  repair_timing -hold -hold_margin $margin -setup_margin $guard
  set_dont_use [get_lib_cells */HB*]
}

# TEST MODES
# The test clocks reach the registers along routes of their own, so a level
# that lists test_modes in its settings also times the sign-off constraints
# of those modes, at the stage's corners, and hold repair then serves every
# mode at once. The flow's own constraints stay the mode func.
proc read_test_modes {} {
  if {![info exists ::test_modes]} {
    return
  }
  foreach mode $::test_modes {
    set_mode $mode
    foreach corner $::corners {
      define_scene ${mode}_$corner -mode $mode -liberty [lsort -unique [dict get $::corner_libs $corner]]
    }
    read_sdc [file join $::flow_dir .. constraints ${::level}_$mode.sdc]
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

# Case analysis hides the slew on the nets that it holds still, which
# sign-off measures all the same. A level may name ports with their mission
# values (held_ports) whose case analysis is lifted for one more electrical
# repair.
proc repair_held_nets {} {
  if {![info exists ::held_ports]} {
    return
  }
  dict for {port value} $::held_ports {
    unset_case_analysis [get_ports $port]
  }
  repair_design
  dict for {port value} $::held_ports {
    set_case_analysis $value [get_ports $port]
  }
}

# Setup and hold at each corner of mission mode, and hold in each further
# mode's scenes, as lines of a stage's figures file
proc slack_figures {figures} {
  foreach corner {slow fast} {
    puts $figures [format "setup_wns_%s_ns %.4f" $corner [expr {[sta::worst_slack -max -scene $corner] / 1000.0}]]
    puts $figures [format "hold_wns_%s_ns %.4f" $corner [expr {[sta::worst_slack -min -scene $corner] / 1000.0}]]
  }
  foreach scene [sta::scenes] {
    if {[$scene name] ni {slow fast}} {
      puts $figures [format "hold_wns_%s_ns %.4f" [$scene name] [expr {[sta::worst_slack -min -scene [$scene name]] / 1000.0}]]
    }
  }
}

# Extracted parasitics for every scene, each read on its own
proc read_parasitics {file} {
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $file
  }
}

proc routing_adjustments {} {
  foreach {layers share} $::layer_adjustments {
    set_global_routing_layer_adjustment $layers $share
  }
}

proc save_stage {name} {
  write_db $::level_dir/$name.odb
  write_def $::level_dir/$name.def
  write_verilog $::level_dir/$name.v
}
