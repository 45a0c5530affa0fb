# Slice abstract

set corner [lindex $corners 0]
set output $::env(FLOW_OUTPUT)

# Take the routed wires from the route stage's extraction, or estimate them on a placement
set parasitics [file rootname $::env(FLOW_INPUT)].spef
if {[file exists $parasitics]} {
  read_spef $parasitics
} else {
  estimate_parasitics -placement
}

# Write this session's one corner, so that its arcs carry no other corner's delays
write_timing_model -corner $corner -library_name wdec_slice_$corner $output/wdec_slice_$corner.lib

# Write the LEF once, with every routing layer of the slice blocked over its area
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $output/wdec_slice.lef
}
