# Synthesis for the equivalence check

# Run the flow's own synthesis script, with the inner stages written for the checker to use as hints,
# and with the modules in FLOW_BLACKBOX left as boxes
rename synthesize synthesize_flow
proc synthesize {args} {
  synthesize_flow -stages $::env(EQUIV_STAGES) {*}$args
}
rename read_rtl read_rtl_flow
proc read_rtl {args} {
  set boxes {}
  foreach module [expr {[info exists ::env(FLOW_BLACKBOX)] ? $::env(FLOW_BLACKBOX) : ""}] {
    lappend boxes -blackbox $module
  }
  read_rtl_flow {*}$boxes {*}$args
}

source $env(FLOW_ROOT)/tools/synth.tcl
