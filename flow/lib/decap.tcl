# Decap placement

set ::decap_masters {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R}

# Return the free segments of every row as {row first_site last_site_plus_one}, in row order
# Cells whose master matches one of the skip patterns count as free space
proc free_row_segments {{skip {}}} {
  set block [ord::get_db_block]

  # Collect the rows by their lower edge
  set rows_at {}
  foreach row [$block getRows] {
    dict lappend rows_at [[$row getBBox] yMin] $row
  }
  set row_bottoms [lsort -integer [dict keys $rows_at]]

  # Note what each row holds: cells, macros and placement blockages
  set taken {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set name [[$inst getMaster] getName]
    set free 0
    foreach pattern $skip {
      if {[string match $pattern $name]} {
        set free 1
        break
      }
    }
    if {!$free} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  foreach box $boxes {
    set bottom [$box yMin]
    set top [$box yMax]
    set first [expr {max(0, [lsearch -bisect -integer $row_bottoms $bottom])}]
    foreach y [lrange $row_bottoms $first end] {
      if {$y >= $top} break
      foreach row [dict get $rows_at $y] {
        if {[[$row getBBox] yMax] > $bottom} {
          dict lappend taken $row [list [$box xMin] [$box xMax]]
        }
      }
    }
  }

  # Walk each row from west to east and keep the whole free sites between what it holds
  set segments {}
  foreach y $row_bottoms {
    foreach row [dict get $rows_at $y] {
      set origin [lindex [$row getOrigin] 0]
      set width [$row getSpacing]
      set sites [$row getSiteCount]
      set intervals [expr {[dict exists $taken $row] ? [lsort -integer -index 0 [dict get $taken $row]] : {}}]
      set next 0
      foreach interval [concat $intervals [list [list [expr {$origin + $sites * $width}] {}]]] {
        lassign $interval left right
        set end [expr {min($sites, ($left - $origin) / $width)}]
        if {$end > $next} {
          lappend segments [list $row $next $end]
        }
        if {$right ne ""} {
          set next [expr {max($next, -(-($right - $origin) / $width))}]
        }
      }
    }
  }
  return $segments
}

# Return the decap widths, in sites, that add up to the most of length sites with the fewest cells
proc decap_widths {sizes length} {
  set best {0 {}}
  for {set total 1} {$total <= $length} {incr total} {
    foreach size $sizes {
      if {$size > $total || ![dict exists $best [expr {$total - $size}]]} continue
      set widths [concat [dict get $best [expr {$total - $size}]] $size]
      if {![dict exists $best $total] || [llength $widths] < [llength [dict get $best $total]]} {
        dict set best $total $widths
      }
    }
  }
  for {set total $length} {$total > 0} {incr total -1} {
    if {[dict exists $best $total]} {
      return [lsort -integer -decreasing [dict get $best $total]]
    }
  }
  return {}
}

# Place decaps in the middle of each piece of the free row space
# A free segment is cut into pieces of at most piece_sites, and decaps take up to share of each piece
# with at least end_sites free at either end.
# They are locked, because the repair on routed wires takes out and lays again every filler-class cell
# that is merely fixed, and it would then refill the rows with decaps alone.
proc place_decaps {piece_sites share end_sites} {
  set block [ord::get_db_block]
  set masters {}
  foreach name $::decap_masters {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "decap: no master $name"
    }
    set site_width [[$master getSite] getWidth]
    dict set masters [expr {[$master getWidth] / $site_width}] $master
  }
  set sizes [dict keys $masters]

  set count 0
  foreach segment [free_row_segments] {
    lassign $segment row first end
    lassign [$row getOrigin] origin y
    set site_width [$row getSpacing]
    set free [expr {$end - $first}]
    set pieces [expr {($free + $piece_sites - 1) / $piece_sites}]

    for {set index 0} {$index < $pieces} {incr index} {
      set left [expr {$first + $free * $index / $pieces}]
      set right [expr {$first + $free * ($index + 1) / $pieces}]
      set length [expr {min(int($share * ($right - $left)), $right - $left - 2 * $end_sites)}]
      set widths [decap_widths $sizes $length]

      # Set them side by side in the middle of the piece
      set site [expr {$left + ($right - $left - [tcl::mathop::+ 0 {*}$widths]) / 2}]
      foreach width $widths {
        set inst [odb::dbInst_create $block [dict get $masters $width] DECAP_$count]
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {$origin + $site * $site_width}] $y
        $inst setPlacementStatus LOCKED
        incr site $width
        incr count
      }
    }
  }
  global_connect
  puts "decap: $count decaps placed, at most [expr {round(100 * $share)}]% of each piece of up to $piece_sites sites, $end_sites sites free at each end"
}

# Print the count, the area and the share of the free row space that the decaps take
proc report_decaps {name} {
  set count 0
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $::decap_masters} continue
    incr count
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
  set free 0.0
  foreach segment [free_row_segments [concat $::decap_masters FILLER*]] {
    lassign $segment row first end
    set site [$row getSite]
    set free [expr {$free + double($end - $first) * [$site getWidth] * [$site getHeight] / $units / $units}]
  }
  puts [format "stage: %s decaps %d area %.1f um2 share %.1f%% of %.1f um2 free row space" \
    $name $count $area [expr {$free > 0 ? 100.0 * $area / $free : 0.0}] $free]
}
