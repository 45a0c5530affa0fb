# Hand-off netlist, parasitics and constraints in the timer

set root [file normalize [file dirname [info script]]/..]
set level $env(HANDOFF_LEVEL)
set netlist $env(HANDOFF_NETLIST)
set top $env(HANDOFF_TOP)
set spefs [expr {[info exists env(HANDOFF_SPEFS)] ? $env(HANDOFF_SPEFS) : ""}]
set constraints [expr {[info exists env(HANDOFF_SDC)] ? $env(HANDOFF_SDC) : ""}]
puts "netlist: $level, $netlist, top $top"
source $root/flow/lib/kit.tcl

# Read the cells and macros at SS, and the hardened block's Liberty where the top needs it
foreach file [concat [kit_cell_liberty SS] [kit_macro_liberty]] {
  read_liberty $file
}
if {[info exists env(HANDOFF_BLOCK_LIBERTY)] && $env(HANDOFF_BLOCK_LIBERTY) ne ""} {
  read_liberty $env(HANDOFF_BLOCK_LIBERTY)
}

# Read and link the netlist
read_verilog $netlist
if {[catch {link_design $top} message]} {
  puts "FAIL netlist $level: $top does not link: $message"
  exit 1
}
set cells [llength [get_cells -hierarchical *]]
puts "netlist: $level: $cells instances"

# Read each corner's parasitics once, and count the drivers that they leave unannotated
set status 0
foreach spef $spefs {
  read_spef $spef
  with_output_to_variable text { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    puts "FAIL spef $spef: no annotation count"
    set status 1
    continue
  }
  set verdict [expr {$unannotated <= 0.01 * $cells ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set status 1
  }
  puts "$verdict spef [file tail $spef]: $unannotated of $cells drivers without parasitics (limit 1%)"
}

# Read one mode's constraints as sign-off does, with the tree built
# Any warning fails the file, since the timer only warns where a constraint names an object that does not exist
if {$constraints ne ""} {
  set ::clock_tree_built 1
  sta::redirect_string_begin
  set failed [catch {read_sdc $constraints} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  set warnings [regexp -all -line {^Warning} $text]
  set clocks [llength [all_clocks]]
  if {$failed || $warnings || $clocks != 1} {
    puts "FAIL sdc [file tail $constraints]: [expr {$failed ? $message : "$warnings warnings, $clocks clocks"}]"
    set status 1
  } else {
    puts "PASS sdc [file tail $constraints]: read on $top, no warnings, one clock"
  }
}
if {!$status && ($spefs ne "" || $constraints eq "")} {
  puts "PASS netlist $level: $top linked from $netlist, $cells instances"
}
exit $status
