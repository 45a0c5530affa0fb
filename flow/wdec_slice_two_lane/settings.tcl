# Two-lane slice settings, read before the slice's setup

# Crossbar channel of nine M5 strap pitches, with a strap pair 0.2 um inside the rows at each edge
set ::slice_crossbar_pitches [expr {[info exists ::env(SLICE_CROSSBAR_PITCHES)] ? $::env(SLICE_CROSSBAR_PITCHES) : 9}]
set ::slice_macro_halo 1.08
set ::slice_strap_inset 0.2
set ::slice_strap_pair 0.312
set ::slice_strap_pitch 5.28

# Keep the middle band behind both east columns free of logic at global placement, for the crossbar's eastward wires
set ::slice_band_soft both

# Stand the tile SRAMs in the northeast either side of a gap, address ends facing it, and the drain pins at the gap,
# so that the unregistered drain read meets both setup and hold
set ::slice_tile_plan facing_top
