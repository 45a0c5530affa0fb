# Slice abstract

set corner [lindex $corners 0]
set output $::env(FLOW_OUTPUT)

# Write this session's one corner, so that its arcs carry no other corner's delays
estimate_parasitics -placement
write_timing_model -corner $corner -library_name wdec_slice_$corner $output/wdec_slice_$corner.lib

# Write the LEF once, with every routing layer of the slice blocked over its area
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $output/wdec_slice.lef
}
