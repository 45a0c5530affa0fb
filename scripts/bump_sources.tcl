# Bump sites of the top's supply mesh, for signoff's [power] sources

# Inputs
set def_file $::env(FLOORPLAN_DEF)
set slice_lef $::env(SLICE_LEF)
if {![info exists ::env(PLATFORM)]} {
  set ::env(PLATFORM) $::env(FLOW_HOME)/platforms/asap7
}

# Each rail has a bump every 50 um both ways, the other rail's bumps sit between them,
# and each bump feeds its M9 strap at three points along the 16 um of its pad
set bump_pitch 50.0
set pad_points {-6.0 0.0 6.0}

source flow/lib/kit.tcl
foreach lef [kit_lefs] {
  read_lef $lef
}
read_lef $slice_lef
read_def $def_file
set block [ord::get_db_block]

# Collect the strap centres of each rail on M8 (rows) and M9 (columns)
proc strap_centres {net layer_name} {
  set centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
      if {$layer_name eq "M9"} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
      } else {
        lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  lsort -integer -unique $centres
}

set units [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set step [expr {round($bump_pitch * $units)}]
set lines {}
set parity 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set columns [strap_centres $net M9]
  # Take an M9 strap every bump pitch, and bump rows on a grid of the bump pitch, half a pitch apart for the two rails
  set stride [expr {max(1, round($step / double([lindex $columns 1] - [lindex $columns 0])))}]
  set shift [expr {$parity * $stride / 2}]
  set rows {}
  for {set y [expr {[$die yMin] + $step / 4 + $parity * $step / 2}]} {$y < [$die yMax]} {incr y $step} {
    lappend rows $y
  }
  set points {}
  set column_index 0
  foreach x $columns {
    if {($column_index + $shift) % $stride == 0} {
      foreach y $rows {
        set pad {}
        foreach offset $pad_points {
          set point_y [expr {$y + round($offset * $units)}]
          if {$point_y > [$die yMin] && $point_y < [$die yMax]} {
            lappend pad [format {["M9", %.3f, %.3f]} [expr {double($x) / $units}] [expr {double($point_y) / $units}]]
          }
        }
        lappend points "  [join $pad {, }],"
      }
    }
    incr column_index
  }
  incr parity
  puts "bump_sources: $net_name [llength $columns] M9 straps, [llength $rows] bump rows, [llength $points] bumps"
  lappend lines "sources.$net_name = \[" {*}$points "\]"
}

set channel [open $::env(BUMP_OUTPUT) w]
puts $channel "\[power\]"
puts $channel "# Written by scripts/bump_sources.tcl from [file tail $def_file]"
puts $channel [join $lines "\n"]
close $channel
