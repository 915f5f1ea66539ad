# CORE GRID
# M1 and M2 rails under the rows, M5 and M6 straps, with M6 as the block's pins
# for the top's M7 straps.
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set strap_pitch 5.4
set pair_half 0.096                    ;# centre of a 0.12 um M5 strap from its pair's centre

# ROW ENDS BESIDE THE MACROS
# Rows stop at the macro halos, and the SRAM clock buffers sit at those ends,
# fed along a rail from the nearest strap. The regular straps are centred
# between the two macro columns, so that each column's rail ends are equally
# short. The segment SRAM also gets a strap pair just inside its rows on
# both sides.
set rows_first $core_x
set rows_last $core_right
set inner_ends {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set left [expr {[$box xMin] / double($dbu) - $macro_halo}]
  set right [expr {[$box xMax] / double($dbu) + $macro_halo}]
  if {$left < $core_x} {
    set rows_first [expr {max($rows_first, $right)}]
  } elseif {$right > $core_right} {
    set rows_last [expr {min($rows_last, $left)}]
  } else {
    lappend inner_ends [expr {$left - 0.3}] [expr {$right + 0.3}]
  }
}

set spare [expr {fmod($rows_last - $rows_first, $strap_pitch)}]
if {$spare < 1.0} {
  set spare [expr {$spare + $strap_pitch}]
}
set first_pair [expr {$rows_first + $spare / 2}]
set strap_offset [expr {fmod($first_pair - $pair_half - $core_x, $strap_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
foreach centre [lsort -real -unique $inner_ends] {
  set apart [expr {fmod($centre - $first_pair, $strap_pitch)}]
  if {min($apart, $strap_pitch - $apart) < 1.0} {
    error "the strap pair at the row end x = $centre um would crowd a regular pair"
  }
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
    -offset [expr {$centre - $pair_half - $core_x}] -number_of_straps 1
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# BITMAP SRAM GRID
# The macros' supply pins run east-west on M4 and meet the M5 straps above them.
define_pdn_grid -name sram -macro -cells {fakeram_256x64} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

# SEGMENT SRAM GRID
# The segment SRAM draws as much as a bitmap SRAM from half the height, so it
# gets its own M5 straps at half the pitch, with a pair on its centre line.
# Straps stay 0.12 um wide, because on wider ones the M4-M5 vias get M4 pads
# 96 nm tall, which break the deck's rule M4.W.3. The macro's halo stays out
# of this grid, since the rails along the halo's north and south edges would
# otherwise get no vias over the macro's whole width.
set segment_width [expr {[[[ord::get_db] findMaster fakeram7_128x64] getWidth] / double($dbu)}]
define_pdn_grid -name segment -macro -cells {fakeram7_128x64} -halo {0 0 0 0}
add_pdn_stripe -grid segment -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 \
  -offset [expr {fmod($segment_width / 2 - $pair_half, 2.7)}]
add_pdn_connect -grid segment -layers {M4 M5}
add_pdn_connect -grid segment -layers {M5 M6}
