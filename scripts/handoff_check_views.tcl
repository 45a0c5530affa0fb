# Hand-off LEF and Liberty in the timer

set root [file normalize [file dirname [info script]]/..]
set cell $env(HANDOFF_CELL)
set lef $env(HANDOFF_LEF)
set liberty $env(HANDOFF_LIBERTY)
set work $env(HANDOFF_WORK)
set tag [file rootname [file tail $liberty]]
puts "views: $cell from $lef and $liberty"
source $root/flow/lib/kit.tcl

# Read the kit's technology, then the views as integration reads them
read_lef [lindex [kit_lefs] 0]
read_lef $lef
read_liberty $liberty
set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL"} {
  puts "FAIL views $tag: $lef has no macro $cell"
  exit 1
}

# Collect the LEF's signal pins, with the width of each bus
set directions {}
set widths {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set bit -1
  if {[regexp {^(.+)\[(\d+)\]$} $name -> name bit]} {
    set bit [expr {[dict exists $widths $name] ? max($bit, [dict get $widths $name]) : $bit}]
  }
  dict set directions $name [string tolower [$mterm getIoType]]
  dict set widths $name $bit
}

# Write a wrapper that places the block once, each pin on a port of its own name
set wrapper $work/${tag}_wrapper.v
set file [open $wrapper w]
puts $file "module ${cell}_wrapper ([join [dict keys $widths] {, }]);"
dict for {name top} $widths {
  set range [expr {$top >= 0 ? "\[$top:0\] " : ""}]
  puts $file "  [dict get $directions $name] $range$name;"
}
puts $file "  $cell u_block ([join [lmap name [dict keys $widths] {string cat .$name ($name)}] {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design ${cell}_wrapper

# Match the LEF's pins against the Liberty's ports
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend lef_pins [$mterm getName]
  }
}
set liberty_pins {}
foreach port [get_lib_pins -quiet */$cell/*] {
  lappend liberty_pins [get_name $port]
}
set lef_only {}
foreach pin $lef_pins {
  if {$pin ni $liberty_pins} {
    lappend lef_only $pin
  }
}
set liberty_only {}
foreach pin $liberty_pins {
  if {$pin ni $lef_pins && ![dict exists $widths $pin]} {
    lappend liberty_only $pin
  }
}
if {[llength $lef_pins] == 0 || [llength $lef_only] || [llength $liberty_only]} {
  puts "FAIL views $tag: pins only in the LEF: [lrange $lef_only 0 9], only in the Liberty: [lrange $liberty_only 0 9]"
  exit 1
}
puts "views: $tag: the LEF and the Liberty have the same [llength $lef_pins] signal pins"

# Report every arc of every block pin, and count the pins by the kind of arc that reaches them
set arcs $work/${tag}_arcs.txt
set file [open $arcs w]
set kinds {}
foreach pin [get_pins u_block/*] {
  with_output_to_variable text [list report_edges -from $pin]
  puts -nonewline $file $text
  foreach line [split $text \n] {
    if {[regexp {^(\S+) -> (\S+) (.+)$} $line -> from to role] && $role ne "wire"} {
      dict set kinds $role $to 1
    }
  }
}
close $file
set summary [lmap {role pins} $kinds { string cat "$role [dict size $pins]" }]
puts "views: $tag: pins by arc: [join $summary {, }]"

# List the pins that no arc reaches, which integration will see as untimed
set untimed {}
foreach pin [get_pins u_block/*] {
  set name [get_name $pin]
  set timed 0
  dict for {role pins} $kinds {
    if {[dict exists $pins $name]} {
      set timed 1
    }
  }
  if {!$timed} {
    lappend untimed $name
  }
}
puts "views: $tag: [llength $untimed] pins without arcs: [join $untimed { }]"
if {![dict size $kinds]} {
  puts "FAIL views $tag: no timing arcs"
  exit 1
}

# Time the listed ports against the block's constraints, for the comparison with flat timing
if {[info exists env(HANDOFF_PORTS)] && $env(HANDOFF_PORTS) ne ""} {
  source $root/scripts/handoff_ports.tcl
  set ::clock_tree_built 1
  read_sdc $env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  report_port_paths $env(HANDOFF_PORTS) $work/${tag}_paths.txt
}
puts "PASS views $tag: LEF and Liberty of $cell read and linked, [llength $lef_pins] pins, arcs in $arcs"
