# Synthesis of one level

set level $env(FLOW_LEVEL)
set output $env(FLOW_OUTPUT)
source $env(FLOW_ROOT)/flow/lib/kit.tcl

set_thread_count $env(FLOW_THREADS)

# Read the slow corner, macros last
read_liberty -dont_use $::kit_synthesis_dont_use [concat [kit_cell_liberty SS] [kit_macro_liberty]]
read_lef [kit_lefs]
flow_source $::kit_dir/setRC.tcl

# Keep every register of the text, so that the netlist pairs with the RTL by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -per_port

# Keep the units as modules so that cells can be counted per unit
if {[string trim $env(FLOW_KEEP)] ne ""} {
  set_keep_hierarchy -in_place {*}$env(FLOW_KEEP)
}

# Keep hardened partitions as black boxes
set blackboxes {}
if {[info exists env(FLOW_BLACKBOX)]} {
  foreach module $env(FLOW_BLACKBOX) {
    lappend blackboxes -blackbox $module
  }
}
# A derivative level names its top module and its defines
set top [expr {[info exists env(FLOW_TOP)] && $env(FLOW_TOP) ne "" ? $env(FLOW_TOP) : $level}]
set defines {}
if {[info exists env(FLOW_DEFINES)]} {
  foreach define $env(FLOW_DEFINES) {
    lappend defines -define $define
  }
}
read_rtl -top $top {*}$defines {*}$blackboxes {*}$env(FLOW_RTL)
read_sdc -read_dir /opt/signoff $env(FLOW_SDC)

synthesize
report_results
report_estimate -path_count 4
write_netlist -flat -paths $output/$level.v

# Report cells per unit and in all
puts "== cells by unit"
report_cell_usage
puts "== cells flat"
report_cell_usage -flat
report_design_area
