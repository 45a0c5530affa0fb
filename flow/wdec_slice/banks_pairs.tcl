# Slice banks in face-to-face pairs

# Place the banks in two rows of four in the west half, flush with the west, south and north edges
# Each row holds two face-to-face pairs whose pin edges share a 14 um channel, and the pairs meet back to back
# The south row is flipped, so that both rows have their read data at the middle, where the crossbar lies
set pin_channel 14.0
set pair_width [expr {2 * $bank_width + $pin_channel}]
set bank_orientations {{R180 MX} {MY R0}}

foreach bank $banks {
  regexp {g_bank\\?\[(\d+)\\?\]} $bank -> index
  set row [expr {$index / 4}]
  set pair [expr {($index % 4) / 2}]
  set side_of_pair [expr {$index % 2}]
  set x [expr {$core_left + $pair * $pair_width + $side_of_pair * ($bank_width + $pin_channel)}]
  set orientation [lindex $bank_orientations $row $side_of_pair]
  set bottom [expr {$row == 0 ? $core_bottom + $pin_grid : $core_top - $bank_height}]
  place_macro -macro_name $bank -location [list $x [below_on_track $bottom $orientation]] -orientation $orientation
}
