# Slice banks around a crossbar between the bank columns

# Place the banks in four columns of two, the west two facing east and the east two facing west
# The inner columns face a wide channel between them that holds the crossbar, and the outer ones face channels of their own
# Read data sits at the middle of each column, as in the face-to-face pairs
set pin_channel [expr {[info exists ::env(SLICE_BANK_CHANNEL)] ? $::env(SLICE_BANK_CHANNEL) : 6.0}]
set crossbar_width [expr {[info exists ::env(SLICE_CROSSBAR_WIDTH)] ? $::env(SLICE_CROSSBAR_WIDTH) : 38.0}]
set edge_band [expr {[info exists ::env(SLICE_BANK_BAND)] ? $::env(SLICE_BANK_BAND) : 0.0}]

# Size the crossbar channel from the strap pitch where the level's settings ask for it, so that a strap pair stands
# just inside each row edge of the channel and no pair falls into a bank halo
if {[info exists ::slice_crossbar_pitches]} {
  set crossbar_width [expr {2 * $::slice_macro_halo + 2 * $::slice_strap_inset + $::slice_strap_pair \
    + $::slice_crossbar_pitches * $::slice_strap_pitch}]
  set ::slice_strap_anchor [expr {$core_left + 2 * $bank_width + $pin_channel + $::slice_macro_halo + $::slice_strap_inset}]
  puts [format "floorplan: crossbar channel %.3f um, %d strap pitches" $crossbar_width $::slice_crossbar_pitches]
}
set column_x [list $core_left \
  [expr {$core_left + $bank_width + $pin_channel}] \
  [expr {$core_left + 2 * $bank_width + $pin_channel + $crossbar_width}] \
  [expr {$core_left + 3 * $bank_width + 2 * $pin_channel + $crossbar_width}]]

# Orientations by row and facing: pins east, then pins west
set bank_orientations {{R180 MX} {MY R0}}

foreach bank $banks {
  regexp {g_bank\\?\[(\d+)\\?\]} $bank -> index
  set row [expr {$index / 4}]
  set column [expr {$index % 4}]
  set facing_west [expr {$column >= 2}]
  set orientation [lindex $bank_orientations $row $facing_west]
  set bottom [expr {$row == 0 ? $core_bottom + $edge_band + $pin_grid : $core_top - $edge_band - $bank_height}]
  place_macro -macro_name $bank -location [list [lindex $column_x $column] [below_on_track $bottom $orientation]] \
    -orientation $orientation
}

# Keep the logic out of the middle band behind the east columns, for trials, so that it stays free for the wires that
# leave the crossbar eastwards
if {[info exists ::env(SLICE_BAND_BLOCKAGE)] && $::env(SLICE_BAND_BLOCKAGE)} {
  set blockage_west [expr {[lindex $column_x 2] + 1.62}]
  set blockage_east [expr {[lindex $column_x 3] + $bank_width - 1.62}]
  create_blockage -region [list $blockage_west [expr {$core_bottom + $edge_band + $bank_height}] \
    $blockage_east [expr {$core_top - $edge_band - $bank_height}]]
}

# Keep the placer's first pass out of the middle band behind the inner east column or both east columns, where the
# level's settings or a trial ask for it, so that the wires leaving the crossbar eastwards find free tracks there
set band_soft [expr {[info exists ::env(SLICE_BAND_SOFT)] ? $::env(SLICE_BAND_SOFT) : \
  ([info exists ::slice_band_soft] ? $::slice_band_soft : "")}]
if {$band_soft ne ""} {
  set blockage_east [expr {[lindex $column_x [expr {$band_soft eq "inner" ? 2 : 3}]] + $bank_width}]
  create_blockage -soft -region [list [lindex $column_x 2] [expr {$core_bottom + $edge_band + $bank_height}] \
    $blockage_east [expr {$core_top - $edge_band - $bank_height}]]
  puts "floorplan: soft blockage over the middle band behind [expr {$band_soft eq "inner" ? "the inner east column" : "both east columns"}]"
}
