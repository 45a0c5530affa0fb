# Top timing ECO on the routed layout

# Time with the parasitics that sign-off extracted from the routed top, one file a corner
set parasitics $root/build/signoff/wdec/parasitics
foreach corner $corners {
  set spef [glob -nocomplain -nocase $parasitics/$corner*.spef]
  if {[llength $spef] != 1} {
    error "eco: expected one SPEF for corner $corner under $parasitics, found [llength $spef]"
  }
  read_spef -corner $corner [lindex $spef 0]
}
report_stage eco_start

# Keep the placed cells where they are, so that only new and resized cells move
set held {}
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# Repair setup, then hold, between incremental global routes
remove_fillers
global_route -start_incremental
repair_timing -setup
unset_dont_use $::kit_hold_cells
repair_timing -hold -hold_margin 5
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
detailed_route -output_drc $::env(FLOW_OUTPUT)/reports/eco_drc.rpt
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect

report_stage eco
save_stage eco
