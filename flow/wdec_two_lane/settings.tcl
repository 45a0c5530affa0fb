# Two-lane top settings, read before the top's setup

# The slices are the two-lane slice level's
set ::slice_level wdec_slice_two_lane

# The slices register the drain read at two lanes, so the spine's issue logic takes the registered boundary's 320 ps
# The code and codebook words give the slice 40 ps of their 320 ps, since the top's side measured at most 234 ps
set ::budgets_into_level {
  drain_read 320 drain_buffer 320 drain_row 320
  code_last 280 code_set 280 code_scale 280 code_index 280 book_addr 280 book_data 280
}

# Buffer and add hold delay on the tree's own threshold voltage (LVT at the top) in small steps, as in the two-lane
# slice. The code input registers behind code_valid's enable missed setup and hold by under a picosecond after the ECO
# with R delay cells, which slow down more from FF to SS than the tree.
set ::kit_dont_use [concat $::kit_dont_use {BUF*_ASAP7_75t_R HB*_ASAP7_75t_R}]
set ::kit_hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}
