# Two-lane slice placement

# Keep the placer's first pass out of the narrow pin channels between the banks of a column pair, which the banks'
# pins need for their escapes. The gather's cells filled them, and their nets crossed the banks on M6 alone.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set pin_channel_soft [expr {[info exists ::env(SLICE_PIN_CHANNEL_SOFT)] ? $::env(SLICE_PIN_CHANNEL_SOFT) : \
  ([info exists ::slice_pin_channel_soft] ? $::slice_pin_channel_soft : 0)}]
if {$pin_channel_soft} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach west $boxes {
    foreach east $boxes {
      lassign $west west_left west_bottom west_right west_top
      lassign $east east_left east_bottom east_right east_top
      set gap [expr {($east_left - $west_right) / double($units)}]
      if {$gap > 0 && $gap < 10.0 && $west_bottom == $east_bottom} {
        create_blockage -soft -region [list [expr {$west_right / double($units)}] [expr {$west_bottom / double($units)}] \
          [expr {$east_left / double($units)}] [expr {$west_top / double($units)}]]
        puts [format "place: soft blockage over the %.1f um pin channel at x %.1f um, y %.1f to %.1f um" $gap \
          [expr {$west_right / double($units)}] [expr {$west_bottom / double($units)}] [expr {$west_top / double($units)}]]
      }
    }
  }
}

# Keep the placer's first pass out of a strip along the tile SRAMs' pin edges, where their 512 data pins meet the
# vertical wires of the row math and the row data registers
set tile_edge_soft [expr {[info exists ::env(SLICE_TILE_EDGE_SOFT)] ? $::env(SLICE_TILE_EDGE_SOFT) : \
  ([info exists ::slice_tile_edge_soft] ? $::slice_tile_edge_soft : 0.0)}]
if {$tile_edge_soft > 0} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
      continue
    }
    set box [$inst getBBox]
    set pins_west [expr {[lsearch {R0 MX} [$inst getOrient]] >= 0}]
    set edge [expr {($pins_west ? [$box xMin] : [$box xMax]) / double($units)}]
    set left [expr {$pins_west ? $edge - $tile_edge_soft : $edge}]
    set right [expr {$pins_west ? $edge : $edge + $tile_edge_soft}]
    create_blockage -soft -region [list $left [expr {[$box yMin] / double($units)}] $right [expr {[$box yMax] / double($units)}]]
    puts [format "place: soft blockage over a %.1f um strip at the pin edge of %s, x %.1f to %.1f um" $tile_edge_soft \
      [$inst getName] $left $right]
  }
}

# Place for timing from the first run
set density 0.65
global_placement -timing_driven -density $density

# Stitch the scan chains by place, then let the placer follow the new nets
stitch_scan_chains 8 scan_in scan_out
global_placement -incremental -timing_driven -density $density

# Buffer the ports and repair slew, load and setup
buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_stage place
save_stage place
