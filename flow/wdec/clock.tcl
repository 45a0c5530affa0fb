# Top clock tree

# Build the trunk and the top's tree from the southwest pin, in LVT so that the far slice stays within the insertion limit
# The slices' models give their own insertion, which the tree balances the top's registers against
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_L -max_skew 50 -distance_between_buffers 120
set_propagated_clock [all_clocks]

# Read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $root/constraints/wdec_func.sdc

# Repair setup, then hold
estimate_parasitics -placement
repair_timing -setup

# Free the hold cells for hold repair alone, so that port buffers and setup repair never pick these slow cells
unset_dont_use $::kit_hold_cells
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

# Report the insertion delay to each slice's flip-flops: the top's latency to its clock pin and the slice's own tree from its model
proc slice_tree_insertion {liberty} {
  if {![file exists $liberty]} {
    return ""
  }
  set channel [open $liberty]
  set worst ""
  set tables 0
  while {[gets $channel line] >= 0} {
    if {[string match *max_clock_tree_path* $line]} {
      set tables 2
    } elseif {$tables > 0 && [regexp {values\s*\(\s*"([^"]*)"} $line -> values]} {
      foreach value [split $values ", "] {
        if {[string is double -strict $value] && ($worst eq "" || $value > $worst)} {
          set worst $value
        }
      }
      incr tables -1
    }
  }
  close $channel
  return $worst
}

set insertion_limit 650.0
set slice_insertion [slice_tree_insertion $slice_views/wdec_slice_ss.lib]
foreach slice {u_slice_sw u_slice_nw u_slice_se u_slice_ne} {
  set top_latency [expr {[sta::Pin_arrival [get_pins $slice/clk] rise max] * 1e12}]
  if {$slice_insertion eq ""} {
    puts [format "clock: %s pin at %.1f ps; no slice model, so the slice's own tree is not counted" $slice $top_latency]
    continue
  }
  set total [expr {$top_latency + $slice_insertion}]
  puts [format "clock: %s pin at %.1f ps, slice tree %.1f ps, insertion %.1f ps against %.0f ps: %s" $slice \
    $top_latency $slice_insertion $total $insertion_limit [expr {$total <= $insertion_limit ? "met" : "MISSED"}]]
}
write_report clock_tree.rpt {
  report_clock_skew
  report_clock_latency
}

report_stage clock
save_stage clock
