# Slice outline for the top floorplan
# Stands in for the slice abstract until that exists: the outline and pins of the slice's floorplan, with no timing

write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUTPUT)/wdec_slice.lef
puts "slice_outline: wrote $::env(FLOW_OUTPUT)/wdec_slice.lef"
