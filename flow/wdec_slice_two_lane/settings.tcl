# Two-lane slice settings, read before the slice's setup

# Crossbar channel of nine M5 strap pitches, with a strap pair 0.2 um inside the rows at each edge
set ::slice_crossbar_pitches [expr {[info exists ::env(SLICE_CROSSBAR_PITCHES)] ? $::env(SLICE_CROSSBAR_PITCHES) : 9}]
set ::slice_macro_halo 1.08
set ::slice_strap_inset 0.2
set ::slice_strap_pair 0.312
set ::slice_strap_pitch 5.28

# Keep the middle band behind both east columns free of logic at global placement, for the crossbar's eastward wires
set ::slice_band_soft both

# Stand the tile SRAMs in the northeast either side of a gap, address ends facing it, and the drain pins at the gap.
# The plan was made for the unregistered drain read and is kept now that the slice registers it.
set ::slice_tile_plan facing_top

# The drain read is registered in the slice at two lanes, so its pins are a registered boundary
set ::slice_constraints constraints/wdec_slice_two_lane_func.sdc
set ::slice_drain_registered 1

# Buffer and add hold delay on the fastest threshold voltage only, the tree's own, and in small steps.
# The registers of the registered boundary pins take their clock about 50 ps before the reference register at SS and
# 15 to 30 ps after it at FF, so their pins need up to 50 ps of hold delay at FF. Regular and low threshold delay cells
# slow down about 2.2 times from FF to SS against 1.7 times for the tree, and that hold delay then took the setup
# slack. The two larger hold cells add up to 63 ps at SS in one step, which overshot the drain read pins' window.
set ::kit_dont_use [concat $::kit_dont_use {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L HB*_ASAP7_75t_R HB*_ASAP7_75t_L}]
set ::kit_hold_cells {HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL}

# Keep the placer's first pass out of the pin channels between the banks of each column pair
set ::slice_pin_channel_soft 1

# Repair hold before setup on the global routes (route stage)
set ::slice_hold_before_setup 1
