# Slice power grid

# Build the power grid: rails on M1 and M2, straps on M5 and M6, supply pins on M6, macro grids over the SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cut the M6 pins into eight pieces along the row, each fed by the top's stacks above it and joined to the others by
# the M5 straps. The top's drop analysis draws a block's current at the middle of each of its supply pin shapes, so a
# pin across the whole slice would draw all of it at the slice's centre line.
# The cuts stand halfway between two M5 pairs, so that no M5 to M6 via is lost.
set grid_block [ord::get_db_block]
set grid_core [$grid_block getCoreArea]
set grid_m6 [[ord::get_db_tech] findLayer M6]
set m5_pitch [expr {round(5.28 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set pin_pieces 8
set grid_cuts {}
for {set piece 1} {$piece < $pin_pieces} {incr piece} {
  set x [expr {[$grid_core xMin] + $m5_pitch * round($piece * [$grid_core dx] / double($pin_pieces) / $m5_pitch)}]
  lappend grid_cuts [odb::dbObstruction_create $grid_block $grid_m6 [expr {$x - 150}] [$grid_core yMin] \
    [expr {$x + 150}] [$grid_core yMax]]
}

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Put the M5 strap pairs on a 5.28 um pitch, so that each 6 um bank channel holds one pair over its rows
# At the stock pitch of 5.4 um a strap could fall beside the rows next to a bank and get no vias, and its cells then drew current over the M2 rails.
set m5_offset 2.544
if {[info exists ::slice_strap_anchor]} {
  set m5_offset [expr {fmod($::slice_strap_anchor + 0.06 - [ord::dbu_to_microns [$grid_core xMin]], 5.28)}]
  puts [format "floorplan: M5 strap pairs from %.3f um, one %.3f um inside the crossbar channel's west rows" \
    $m5_offset $::slice_strap_inset]
}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.28 -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_64x256} -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
pdngen

# Free the cuts for signal routing
foreach cut $grid_cuts {
  odb::dbObstruction_destroy $cut
}
puts "floorplan: M6 supply pins cut into $pin_pieces pieces"
