# Bump sites of the top's supply mesh, for signoff's [power] sources

# Inputs
set def_file $::env(FLOORPLAN_DEF)
set slice_lef $::env(SLICE_LEF)
if {![info exists ::env(PLATFORM)]} {
  set ::env(PLATFORM) $::env(FLOW_HOME)/platforms/asap7
}

# Each rail has a 16 um bump every 50 um both ways, and the other rail's bumps sit halfway between them.
# A bump feeds every M9 strap of its rail that lies under its pad, at three points along the pad
set bump_pitch 50.0
set pad_half 8.0
set pad_points {-6.0 0.0 6.0}

source flow/lib/kit.tcl
foreach lef [kit_lefs] {
  read_lef $lef
}
read_lef $slice_lef
read_def $def_file
set block [ord::get_db_block]

# Collect the centres of a rail's M9 straps
proc strap_columns {net} {
  set centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box xMax] - [$box xMin]}]]
    }
  }
  lsort -integer -index 0 -unique $centres
}

set units [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set step [expr {round($bump_pitch * $units)}]
set half_pad [expr {round($pad_half * $units)}]
set lines {}
set parity 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set columns [strap_columns $net]
  set first [expr {$step / 4 + $parity * $step / 2}]
  set bumps 0
  set points {}
  for {set x [expr {[$die xMin] + $first}]} {$x < [$die xMax]} {incr x $step} {
    for {set y [expr {[$die yMin] + $first}]} {$y < [$die yMax]} {incr y $step} {
      set pad {}
      foreach column $columns {
        lassign $column centre width
        if {$centre - $width / 2 < $x - $half_pad || $centre + $width / 2 > $x + $half_pad} continue
        foreach offset $pad_points {
          set point_y [expr {$y + round($offset * $units)}]
          if {$point_y > [$die yMin] && $point_y < [$die yMax]} {
            lappend pad [format {["M9", %.3f, %.3f]} [expr {double($centre) / $units}] [expr {double($point_y) / $units}]]
          }
        }
      }
      if {[llength $pad] == 0} {
        error "bump_sources: the $net_name bump at [expr {double($x) / $units}] [expr {double($y) / $units}] covers no M9 strap of its rail"
      }
      lappend points "  [join $pad {, }],"
      incr bumps
    }
  }
  incr parity
  puts "bump_sources: $net_name [llength $columns] M9 straps, $bumps bumps"
  lappend lines "sources.$net_name = \[" {*}$points "\]"
}

set channel [open $::env(BUMP_OUTPUT) w]
puts $channel "\[power\]"
puts $channel "# Written by scripts/bump_sources.tcl from [file tail $def_file]"
puts $channel [join $lines "\n"]
close $channel
