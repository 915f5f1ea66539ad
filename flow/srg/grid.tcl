# CORE GRID
# Rails and M5/M6 straps serve the cells in the channels and regions. M7 runs
# north-south over the whole die and lands on the slices' M6 pins. M8 and M9
# carry power only, in wide straps that pass through the bumps of their net.
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set strap_width 2.0

# BUMP LATTICE
# VDD and VSS bumps alternate every 25 um in x and in y, centred on the die
# or shifted in x by bump_shift, so that each rail has its own 50 um lattice
# offset from the other by 25 um.
# A pad keeps half the lattice's gap between pads from the die edge, so that
# the pads of two abutting blocks keep that gap too. Without it a 566.136 um
# die took a 23rd column with its pads 0.068 um from the edges, which moved
# every VDD bump 12.5 um and raised the top's VDD drop from 1.31% to 1.82%
# (run record 17).
proc lattice {length {shift 0.0}} {
  set clearance [expr {($::bump_offset - $::bump_size) / 2}]
  set count [expr {int(floor(($length - $::bump_size - 2 * $clearance) / $::bump_offset)) + 1}]
  set first [expr {($length - ($count - 1) * $::bump_offset) / 2 + $shift}]
  set last [expr {$first + ($count - 1) * $::bump_offset}]
  if {$first - $::bump_size / 2 < $clearance || $last + $::bump_size / 2 > $length - $clearance} {
    error "bump lattice shifted by $shift um leaves a pad within $clearance um of the die edge"
  }
  set places [dict create VDD {} VSS {}]
  for {set index 0} {$index < $count} {incr index} {
    dict lappend places [expr {$index % 2 ? "VSS" : "VDD"}] [expr {$first + $index * $::bump_offset}]
  }
  return $places
}
set bump_columns [lattice $die_width [expr {[info exists bump_shift] ? $bump_shift : 0.0}]]
set bump_rows [lattice $die_height]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# The M6 pairs stand 0.25 um clear of the slices' edges, room for a few
# tracks. At an offset of 0.513 one pair ended 0.039 um below a slice and broke
# the corner spacing there, and at 0.441 the router filled the 0.11 um left
# with wires that broke the spacing to both.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.35

# M8 and M9 carry power only, in straps of 2 um, the widest that the deck
# allows. One strap per bump column and two M8 straps per bump pitch left
# 4% of drop at the top, almost all of it along M8 and M9. M9 now runs a
# group of seven straps through each bump column, so that a bump's pad lands
# on five of them, and M8 alternates VDD and VSS every 3 um, so that every
# M9 group and every M7 strap meets both nets every 6 um. pdngen takes a
# strap's offset at its centre line.
set m9_straps 7
set m9_spacing 1.25
set m9_span [expr {$m9_straps * $strap_width + ($m9_straps - 1) * $m9_spacing}]
foreach net {VDD VSS} {
  add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $m9_spacing -pitch $bump_pitch \
    -nets [lrepeat $m9_straps $net] -extend_to_boundary \
    -offset [expr {[lindex [dict get $bump_columns $net] 0] - ($m9_span - $strap_width) / 2.0}]
}
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing 1.0 -pitch 6.0 -offset 2.0 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches wider than pdngen's own keep the V6 and V8 arrays within the
# rule deck's spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICE GRID
define_pdn_grid -name slice -macro -cells srg_slice -halo {0 0 0 0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

# SRAM GRID
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_64x256} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}
