# Two-lane top placement

# Place around the fixed slices and pins
# The top's cells need about an eighth of its rows, so a high target keeps each group beside its pins
global_placement -timing_driven -density 0.65 -pad_left 1 -pad_right 1

# Stitch the top's four chains by place, on scan_in and scan_out bits 32 to 35
set top_chains 4
set first_chain 32
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]

# Keep the synchronizer's second stage right behind its first, so that the first stage feeds only the second
set block [ord::get_db_block]
set first_stage [$block findInst {u_reset.u_sync.first_stage$_DFF_P_}]
set second_stage [$block findInst {u_reset.u_sync.second_stage$_DFF_P_}]
if {$first_stage eq "NULL" || $second_stage eq "NULL"} {
  error "place: the reset synchronizer's flip-flops are not where the chain order expects them"
}

# Each chain takes a strip of the flip-flops by x, runs north along its west half and back south along its east half,
# so that both of its ends lie near the scan pins on the south edge
for {set chain 0} {$chain < $top_chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $total / $top_chains}] [expr {($chain + 1) * $total / $top_chains - 1}]]
  set half [expr {[llength $strip] / 2}]
  set west [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  set order [lmap entry [concat $west $east] { lindex $entry 0 }]
  set order [lsearch -all -inline -not -exact $order $second_stage]
  set position [lsearch -exact $order $first_stage]
  if {$position >= 0} {
    set order [linsert $order [expr {$position + 1}] $second_stage]
  } elseif {$chain == $top_chains - 1 && [lsearch -exact [lmap entry $flops { lindex $entry 0 }] $first_stage] < 0} {
    error "place: the synchronizer's first stage is not a scan flip-flop"
  }
  set index [expr {$first_chain + $chain}]
  connect_scan_chain $order "scan_in\[$index\]" "scan_out\[$index\]"
}
puts "place: $total top flip-flops stitched into $top_chains chains"

# Buffer every port, so that no port meets logic or a slice pin straight
buffer_ports -inputs -outputs

# Buffer each slice row output beside its pin, so that the crossing net, which the slice's side of the row output
# group holds, stays short. Unbuffered, the net to an output register in the north band reached 28.7 fF behind the
# slice's BUFx2 output buffer, and one pin of u_slice_sw took 274.2 ps of its 260 ps slice side.
set row_buffers 0
foreach slice [get_cells -filter "ref_name == wdec_slice" *] {
  foreach pin [get_pins -of_objects $slice -filter "direction == output && lib_pin_name =~ row_data*"] {
    set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    if {[llength $loads] > 0} {
      insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $loads
      incr row_buffers
    }
  }
}
puts "place: $row_buffers slice row outputs buffered beside their pins"

# Repair slews, loads and setup, then legalize
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement

report_stage place
save_stage place
