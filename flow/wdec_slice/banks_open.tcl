# Slice banks in face-to-face pairs with open channels

# Place the banks as in the face-to-face pairs, in two rows of four in the west half
# Both rows stand off the core edges, so that every pin channel opens at both ends and its write data and addresses
# can leave at the outer end while the read data leaves towards the middle
set pin_channel 14.0
set edge_band [expr {[info exists ::env(SLICE_BANK_BAND)] ? $::env(SLICE_BANK_BAND) : 7.02}]
set pair_width [expr {2 * $bank_width + $pin_channel}]
set bank_orientations {{R180 MX} {MY R0}}

foreach bank $banks {
  regexp {g_bank\\?\[(\d+)\\?\]} $bank -> index
  set row [expr {$index / 4}]
  set pair [expr {($index % 4) / 2}]
  set side_of_pair [expr {$index % 2}]
  set x [expr {$core_left + $pair * $pair_width + $side_of_pair * ($bank_width + $pin_channel)}]
  set orientation [lindex $bank_orientations $row $side_of_pair]
  set bottom [expr {$row == 0 ? $core_bottom + $edge_band : $core_top - $edge_band - $bank_height}]
  place_macro -macro_name $bank -location [list $x [below_on_track $bottom $orientation]] -orientation $orientation
}
