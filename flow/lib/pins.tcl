# Pin placement

# Return the port bits that match a pattern, bus bits in ascending order
proc ports_of {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      set index 0
      regexp {\[(\d+)\]$} $name -> index
      lappend found [list $name $index]
    }
  }
  lmap entry [lsort -integer -index 1 [lsort -index 0 $found]] { lindex $entry 0 }
}

# Spread ports evenly along the east edge from y_low to y_high, taking the layers in turn
proc place_east_pins {names y_low y_high layers} {
  set die [[ord::get_db_block] getDieArea]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set x [expr {double([$die xMax]) / $units}]
  set count [llength $names]
  set step [expr {($y_high - $y_low) / max($count, 1)}]
  set index 0
  foreach name $names {
    set y [expr {$y_low + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}
