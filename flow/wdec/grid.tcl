# Top power grid

# Rails and straps of the top's own rows in the bands, the channel and the spine
# Each M6 pair (VSS, then VDD) stands at 0.909 um in every 10.8 um, the same phase as the slices' pairs in the south row
define_pdn_grid -name top -voltage_domains Core -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513

# Spread the supply over the die on M8 rows and M9 columns, 2 um wide, the widest that M8 allows
# The M8 pair sits in the middle of the 10.1 um gap between two M6 pairs, 2.3 um clear of the via stacks' M8 pads
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.5 -pitch 10.8 -offset 4.355 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 5.0 -extend_to_boundary

# Stack M6 to M9 with square cuts in four columns: the wide-strap rule's 288 nm bars break the V6 spacing,
# and a wider array makes an M7 pad wider than the 640 nm that M7 allows across its direction
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M9} -cut_pitch 0.114 -max_columns 4 -dont_use_vias M7_M6widePWR1p152
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Over each slice, M8 rows in the gaps between the slice's M6 pins, one net a gap, and stacks from M9 to those pins
# The slice's VSS and VDD pins stand at 0.909 and 1.293 um in every 5.4 um of its outline, so a gap is centred at 3.945 um
define_pdn_grid -name slices -macro -cells wdec_slice -grid_over_boundary -voltage_domains Core
add_pdn_stripe -grid slices -layer M8 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 3.945
add_pdn_connect -grid slices -layers {M6 M9} -cut_pitch 0.114 -max_columns 4 -dont_use_vias M7_M6widePWR1p152
add_pdn_connect -grid slices -layers {M8 M9} -cut_pitch 0.114

pdngen
