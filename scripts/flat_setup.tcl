# Flat timing session of both levels

set root [file normalize [file dirname [info script]]/..]
set level $env(FLAT_LEVEL)
set mode $env(FLAT_MODE)
set corners [expr {[info exists env(FLAT_CORNERS)] ? $env(FLAT_CORNERS) : "ss ff"}]
set slice_instances {u_slice_sw u_slice_nw u_slice_se u_slice_ne}
set flat_run $env(FLAT_RUN)
puts "flat: level $level, mode $mode, corners $corners, run $flat_run"

# Fail on any missing input
proc need_file {path} {
  if {$path eq "" || ![file exists $path]} {
    puts "FAIL flat_setup: missing input $path"
    exit 1
  }
}

# Read the cell views of each corner, and the typical-only SRAM views at both
set ::env(PLATFORM) $env(PLATFORM)
source $root/flow/lib/kit.tcl
define_corners {*}$corners
foreach corner $corners {
  foreach file [concat [kit_cell_liberty [string toupper $corner]] [kit_macro_liberty]] {
    read_liberty -corner $corner $file
  }
}

# Read the netlists: the slice once, then the top that instantiates it four times
need_file $env(FLAT_SLICE_NETLIST)
read_verilog $env(FLAT_SLICE_NETLIST)
if {$level eq "wdec"} {
  need_file $env(FLAT_TOP_NETLIST)
  read_verilog $env(FLAT_TOP_NETLIST)
}
link_design $level

# Read the parasitics: the slice's once per instance under its path.
# A timer that replaces the corner's parasitics at each read_spef leaves three slices ideal here, and the count below fails such a run.
need_file $env(FLAT_SLICE_SPEF)
foreach corner $corners {
  if {$level eq "wdec"} {
    foreach instance $slice_instances {
      read_spef -corner $corner -path $instance $env(FLAT_SLICE_SPEF)
    }
  } else {
    read_spef -corner $corner $env(FLAT_SLICE_SPEF)
  }
}
if {$level eq "wdec"} {
  if {$env(FLAT_TOP_SPEF) ne ""} {
    need_file $env(FLAT_TOP_SPEF)
    foreach corner $corners {
      read_spef -corner $corner $env(FLAT_TOP_SPEF)
    }
  } else {
    puts "flat: the top has no parasitics in this run"
  }
}

# Read the mode's constraints after the parasitics, with the tree built
set ::clock_tree_built 1
# The two-lane slice has functional constraints of its own and shares the release's shift constraints
set slice_level [expr {[info exists env(FLAT_SLICE_LEVEL)] ? $env(FLAT_SLICE_LEVEL) : "wdec_slice"}]
set sdc $root/constraints/${slice_level}_$mode.sdc
if {![file exists $sdc]} {
  set sdc $root/constraints/wdec_slice_$mode.sdc
}
if {$level eq "wdec"} {
  set sdc $root/constraints/wdec_$mode.sdc
}
if {[info exists env(FLAT_SDC)] && $env(FLAT_SDC) ne ""} {
  set sdc $env(FLAT_SDC)
}
need_file $sdc
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "flat: constraints $sdc"

# Count the drivers left without parasitics; a flat run with a level unannotated is no sign-off figure
set annotation_file [file join $env(FLAT_REPORT_DIR) parasitic_annotation_${level}_${mode}_[lindex $corners 0].txt]
report_parasitic_annotation > $annotation_file
set annotation [open $annotation_file]
set unannotated [expr {[regexp {Found (\d+) unannotated drivers} [read $annotation] -> count] ? $count : -1}]
close $annotation
set drivers [llength [get_cells -hierarchical *]]
set flat_status [expr {$unannotated < 0 || $unannotated > 0.01 * $drivers}]
puts "[expr {$flat_status ? "FAIL" : "PASS"}] flat_parasitics $level $mode [lindex $corners 0]: $unannotated of about $drivers drivers without parasitics (limit 1%)"

# Apply a bad case, for the checks' own test
if {[info exists env(FLAT_BAD_CASE)] && $env(FLAT_BAD_CASE) ne ""} {
  puts "flat: bad case $env(FLAT_BAD_CASE)"
  source $env(FLAT_BAD_CASE)
}
