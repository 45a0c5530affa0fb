# Top timing ECO on the routed layout

set output $::env(FLOW_OUTPUT)
set rules $::kit_dir/rcx_patterns.rules
set constraints $root/constraints/wdec_func.sdc
set hold_margin 5
set_extraction_rules_file $rules

# Time with the routed layout's own extraction, one read a corner, then the constraints again so that port delays follow it
set parasitics [file rootname $::env(FLOW_INPUT)].spef
if {![file exists $parasitics]} {
  error "eco: no parasitics beside the routed layout, $parasitics"
}
foreach corner $corners {
  read_spef -corner $corner $parasitics
}
read_sdc $constraints
set_propagated_clock [all_clocks]
report_stage eco_start

# Shrink the hold cells on paths that miss the setup margin, one size a step, while their endpoint keeps the hold margin
proc shrink_hold_cells {setup_margin hold_margin} {
  set smaller {HB4xp67 HB3xp67 HB3xp67 HB2xp67 HB2xp67 HB1xp67 HB1xp67 BUFx2}
  set changed 0
  foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 500 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    foreach point [get_property $path points] {
      if {[get_property $endpoint slack_max] >= $setup_margin} {
        break
      }
      set cell [get_cells -of_objects [get_property $point pin]]
      set master [get_property $cell ref_name]
      if {![regexp {^(HB[1-4]xp67)_(ASAP7_75t_\w+)$} $master -> size flavour]} {
        continue
      }
      # Step down while setup gains and hold keeps its margin
      while {[dict exists $smaller $size]} {
        set next [dict get $smaller $size]_$flavour
        set before [get_property $endpoint slack_max]
        replace_cell $cell $next
        if {[get_property $endpoint slack_min] < $hold_margin || [get_property $endpoint slack_max] <= $before} {
          replace_cell $cell ${size}_$flavour
          break
        }
        incr changed
        set size [lindex [split $next _] 0]
        if {[get_property $endpoint slack_max] >= $setup_margin} {
          break
        }
      }
    }
  }
  puts "eco: $changed hold cells made smaller"
  return $changed
}

# Note each cell's master, so that only new and resized cells move and get new wires
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Keep the registers and clock gates at their size, so that no clock net needs new wires
set sequential {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isSequential]} {
    lappend sequential [$inst getName]
  }
}
set_dont_touch [get_cells $sequential]
puts "eco: [llength $sequential] registers and clock gates kept at their size"

# Remove the fillers by master, since remove_fillers would take the decaps too
# The decaps stay locked where the router saw them, so the legalizer keeps them clear of the routed wires
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}

# Shrink the hold cells on missing paths first, because hold repair sized them at an earlier stage, then repair
# setup between incremental global routes, and hold only where it fails, since hold cells are slow at SS
global_route -start_incremental
unset_dont_use $::kit_hold_cells
shrink_hold_cells 5.0 $hold_margin
set_dont_use $::kit_hold_cells
repair_timing -setup
if {[sta::worst_slack -min] < 0} {
  unset_dont_use $::kit_hold_cells
  repair_timing -hold
}

# Legalize with the unchanged cells held in place
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Reroute the nets of new and resized cells
set touched {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend touched [$net getName]
    }
  }
}
puts "eco: [llength [lsort -unique $touched]] nets rerouted"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $output/reports/eco_drc.rpt -verbose 1

# Fill the rows, join the supplies and check the wiring
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
source $root/flow/lib/decap.tcl
report_decaps eco
set faults [flow_hook check_wiring]
if {$faults eq ""} {
  set faults "not counted"
}
detailed_route -check_only -output_drc $output/reports/final_drc.rpt
puts "stage: eco wiring faults $faults"

# Save before extraction, which drops the router's patches
save_stage eco

# Extract and time each corner
extract_parasitics -ext_model_file $rules
write_spef $output/eco.spef
foreach corner $corners {
  read_spef -corner $corner $output/eco.spef
}
read_sdc $constraints
set_propagated_clock [all_clocks]
report_stage eco
report_gate eco $output/reports/final_drc.rpt $constraints
foreach corner $corners {
  write_report eco_${corner}.rpt [list report_checks -path_delay min_max -scenes $corner -digits 1]
}
