# Hand-off views from a level's final database

set root [file normalize [file dirname [info script]]/..]
set level $env(HANDOFF_LEVEL)
set job $env(HANDOFF_JOB)
set corners $env(HANDOFF_CORNERS)
puts "handoff: $job of $level at [join $corners {, }] from $env(HANDOFF_DATABASE)"
source $root/flow/lib/kit.tcl
source $root/flow/lib/views.tcl

# Stop on a missing input, so that no view is written from a partial session
foreach name {HANDOFF_DATABASE HANDOFF_SPEF HANDOFF_SDC} {
  if {![file exists $env($name)]} {
    puts "FAIL handoff_$job $level: missing input $env($name)"
    exit 1
  }
}

# Read the kit, and for the top the slice views of each corner
set slice_lefs {}
set slice_liberty {}
if {$level eq "wdec"} {
  set slice_lefs [list $env(HANDOFF_SLICE_VIEWS)/wdec_slice.lef]
  foreach corner $corners {
    dict set slice_liberty $corner [list $env(HANDOFF_SLICE_VIEWS)/wdec_slice_$corner.lib]
  }
}
read_views $corners $slice_lefs $slice_liberty
read_db $env(HANDOFF_DATABASE)

# Read the level's own extraction at each corner, since the kit's rules hold one model
foreach corner $corners {
  read_spef -corner $corner $env(HANDOFF_SPEF)
}

# Read the constraints as sign-off does: tree built, scan held by the mode
set ::clock_tree_built 1
read_sdc $env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
puts "handoff: constraints $env(HANDOFF_SDC)"

# Write the timing model of the one corner loaded, and the abstract once
if {$job eq "model"} {
  set corner [lindex $corners 0]
  write_timing_model -corner $corner -library_name ${level}_$corner $env(HANDOFF_LIBERTY)
  puts "handoff: wrote $env(HANDOFF_LIBERTY)"
  if {[info exists env(HANDOFF_LEF)] && $env(HANDOFF_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $env(HANDOFF_LEF)
    puts "handoff: wrote $env(HANDOFF_LEF)"
  }
}

# Write the mode's constraints with the reference pins of this layout
if {$job eq "sdc"} {
  write_sdc -no_timestamp $env(HANDOFF_SDC_OUTPUT)
  puts "handoff: wrote $env(HANDOFF_SDC_OUTPUT)"
}
puts "handoff: session complete"
