source [file join [file dirname [info script]] setup.tcl]

# NETLIST
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $level_dir/synth.v
link_design $level
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# PIN HELPERS
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Pins of one list are spread evenly along an edge, each on the nearest track.
proc edge_pins {names edge first last layer} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDefUnits]
  set step [expr {($last - $first) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$first + ($index + 0.5) * $step}]
    switch $edge {
      south { set location [list [expr {0.012 + 0.048 * round(($along - 0.012) / 0.048)}] 0] }
      north { set location [list [expr {0.012 + 0.048 * round(($along - 0.012) / 0.048)}] [expr {[$die yMax] / double($dbu)}]] }
      west { set location [list 0 [expr {0.012 + 0.048 * round(($along - 0.012) / 0.048)}]] }
      east { set location [list [expr {[$die xMax] / double($dbu)}] [expr {0.012 + 0.048 * round(($along - 0.012) / 0.048)}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# DIE, MACROS, PINS AND REGIONS
source $flow_dir/$level/floorplan.tcl

# TAPS
# The halo keeps rows, and so cells, off the macro edges.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# SCAN FLOPS
# Every DFFHQN becomes its SDFH twin with SE on scan_en, except the synchronizer
# flops, which stay off the chains, and the stages in front of a hardened block's
# chains, which are part of those chains already. SI is joined when the chains
# are stitched.
# The masters differ in pin count, so each flop is made anew under its name
# and in its placement group.
set scan_enable [$block findNet scan_en]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[123])_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
    continue
  }
  if {[regexp {(^|\.)(first_stage|second_stage|scan_stage)} [$inst getName]]} {
    incr kept
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFH${size}_ASAP7_75t_$vt] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  incr swapped
}
puts "scan flops: $swapped swapped, $kept synchronizer and scan stage flops kept plain"

# AREA
report_design_area

save_stage floorplan
