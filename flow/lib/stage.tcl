# Layout stage driver

set level $::env(FLOW_LEVEL)
set stage $::env(FLOW_STAGE)
set root $::env(FLOW_ROOT)

# Load the flow library and the tool hooks
foreach library {kit views pins scan clocks reports} {
  source $root/flow/lib/$library.tcl
}
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $root/$::env(FLOW_HOOKS)
}

# Run the level's setup, then the stage
puts "stage: $level $stage starts"
source $root/flow/$level/setup.tcl
flow_hook after_setup
source $root/flow/$level/$stage.tcl
puts "stage: $level $stage ends"
