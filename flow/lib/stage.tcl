# Layout stage driver

set level $::env(FLOW_LEVEL)
set stage $::env(FLOW_STAGE)
set root $::env(FLOW_ROOT)
# A derivative level runs the scripts of the level it derives from, with settings and stages of its own where it has them
set scripts [expr {[info exists ::env(FLOW_SCRIPTS)] && $::env(FLOW_SCRIPTS) ne "" ? $::env(FLOW_SCRIPTS) : $level}]

# Load the flow library and the tool hooks
foreach library {kit views pins scan clocks reports} {
  source $root/flow/lib/$library.tcl
}
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $root/$::env(FLOW_HOOKS)
}

# Run the level's settings and setup, then the stage
puts "stage: $level $stage starts"
if {$scripts ne $level && [file exists $root/flow/$level/settings.tcl]} {
  source $root/flow/$level/settings.tcl
}
source $root/flow/$scripts/setup.tcl
flow_hook after_setup
if {$scripts ne $level && [file exists $root/flow/$level/$stage.tcl]} {
  source $root/flow/$level/$stage.tcl
} else {
  source $root/flow/$scripts/$stage.tcl
}
puts "stage: $level $stage ends"
