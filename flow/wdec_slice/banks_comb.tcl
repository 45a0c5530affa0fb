# Slice banks in one row, each with its own channel

# Place the eight banks side by side along the south edge, each with its pins facing east into a channel of its own
# The banks are turned so that read data sits at the north end of each pin edge, where the crossbar lies above the row
# The row stands off the south edge, so that each channel also opens south, where the write data and addresses run
set pin_channel [expr {[info exists ::env(SLICE_BANK_CHANNEL)] ? $::env(SLICE_BANK_CHANNEL) : 5.6}]
set south_band [expr {[info exists ::env(SLICE_BANK_BAND)] ? $::env(SLICE_BANK_BAND) : 6.48}]
set bank_pitch [expr {$bank_width + $pin_channel}]

foreach bank $banks {
  regexp {g_bank\\?\[(\d+)\\?\]} $bank -> index
  set x [expr {$core_left + $index * $bank_pitch}]
  set bottom [expr {$core_bottom + $south_band}]
  place_macro -macro_name $bank -location [list $x [below_on_track $bottom R180]] -orientation R180
}
