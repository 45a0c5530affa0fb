# Two-lane top settings, read before the top's setup

# The slices are the two-lane slice level's
set ::slice_level wdec_slice_two_lane
