# Slice floorplan

set block [ord::get_db_block]

# Size a near-square core for 63% utilization of cells after the scan swap and macros
set utilization 0.63
set design_area [area_after_scan_swap]
set site_width 0.054
set row_height 0.27
set core_space 0.54
set side [expr {sqrt($design_area / $utilization)}]
set core_width [expr {ceil($side / ($site_width * 8)) * $site_width * 8}]
set core_height [expr {ceil($side / ($row_height * 8)) * $row_height * 8}]
set die_width [expr {$core_width + 2 * $core_space}]
set die_height [expr {$core_height + 2 * $core_space}]
puts [format "floorplan: design %.0f um2 after scan swap, core %.3f x %.3f um, die %.3f x %.3f um" \
  $design_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_space $core_space [expr {$core_space + $core_width}] [expr {$core_space + $core_height}]]
source $::kit_dir/openRoad/make_tracks.tcl
set_slice_layers

set core_left $core_space
set core_bottom $core_space
set core_right [expr {$core_space + $core_width}]
set core_top [expr {$core_space + $core_height}]

# Find the macros
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}
set banks [macros_of fakeram_256x128]
set tiles [macros_of fakeram7_64x256]

# Bank sizes
set bank_width 16.72
set bank_height 84.0

# Keep macro pins on the 48 nm M4 tracks: origins on the track pitch, or half a pitch off when flipped
set pin_grid 0.048
proc below_on_track {value orientation} {
  set offset [expr {$orientation in {MX R180} ? 0.024 : 0.0}]
  expr {floor(($value - $offset) / $::pin_grid) * $::pin_grid + $offset}
}

# Place the banks in the chosen arrangement
set bank_plan [expr {[info exists ::env(SLICE_BANKS)] ? $::env(SLICE_BANKS) : "split"}]
puts "floorplan: bank arrangement $bank_plan"
source $::root/flow/wdec_slice/banks_$bank_plan.tcl

# Place the tile SRAMs in the northeast, stacked, pins facing west, clear of the east edge
# They are flipped, so that address and enable sit at the south end of each, near the drain pins
# A gap separates them, because the lowest pin of the north one lies 0.17 um from its edge, and the router found no legal way into it against the other's blockage
# The gap is 4.32 um, so that the read data at the north end of the south one has room to leave eastwards
set tile_width 33.25
set tile_height 46.8
set tile_gap [expr {[info exists ::env(SLICE_TILE_GAP)] ? $::env(SLICE_TILE_GAP) : 4.32}]
set tile_orientation [expr {[info exists ::env(SLICE_TILE_ORIENTATION)] ? $::env(SLICE_TILE_ORIENTATION) : "MX"}]
set east_clearance 20.0
set tile_x [expr {$core_right - $east_clearance - $tile_width}]
set tile_plan [expr {[info exists ::env(SLICE_TILE_PLAN)] ? $::env(SLICE_TILE_PLAN) : \
  ([info exists ::slice_tile_plan] ? $::slice_tile_plan : "northeast")}]
if {$tile_plan in {facing facing_top}} {
  # Stand the two tile SRAMs either side of a gap at the height of the drain pins, address ends facing the gap, so
  # that the unregistered drain read reaches both over the shortest wires. The gap lies just above the clock pin, or
  # with the stack flush with the north core edge, where the drain pins then move to
  set gap_offset [expr {[info exists ::env(SLICE_TILE_GAP_OFFSET)] ? $::env(SLICE_TILE_GAP_OFFSET) : \
    ([info exists ::slice_tile_gap_offset] ? $::slice_tile_gap_offset : 4.0)}]
  set gap_centre [expr {$die_height / 2 + $gap_offset}]
  if {$tile_plan eq "facing_top"} {
    set gap_centre [expr {$core_top - $tile_height - $tile_gap / 2 - $pin_grid}]
  }
  place_macro -macro_name [lindex $tiles 0] -orientation MX \
    -location [list $tile_x [below_on_track [expr {$gap_centre + $tile_gap / 2}] MX]]
  place_macro -macro_name [lindex $tiles 1] -orientation R0 \
    -location [list $tile_x [below_on_track [expr {$gap_centre - $tile_gap / 2 - $tile_height}] R0]]
  puts [format "floorplan: tile SRAMs face a %.2f um gap centred at y = %.2f um" $tile_gap $gap_centre]
} else {
  foreach tile $tiles index {0 1} {
    set y [below_on_track [expr {$core_top - ($index + 1) * $tile_height - $index * $tile_gap}] $tile_orientation]
    place_macro -macro_name $tile -location [list $tile_x $y] -orientation $tile_orientation
  }
}

foreach name [concat $banks $tiles] {
  [$block findInst $name] setPlacementStatus FIRM
}

# Cut rows around the macros and place taps
set halo 1.08
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Place the pins on the east edge, south to north: scan and reset, codebook writes, codes, clock at mid-edge, status and drain, row output
set middle [expr {$die_height / 2}]
set clock_gap 2.0
set south_groups [list \
  [concat rst_n scan_en test_mode [ports_of scan_in*] [ports_of scan_out*]] \
  [concat book_valid [ports_of book_addr*] [ports_of book_data*] book_credit] \
  [concat code_valid code_last code_set [ports_of code_scale*] [ports_of code_index*] code_credit]]
set north_groups [list \
  [concat [ports_of tile_full*] stat_conflict drain_release drain_read drain_buffer [ports_of drain_row*]] \
  [concat row_valid [ports_of row_data*]]]

# Split the row output around status and drain control, so that the drain pins stand at the tile SRAMs' gap
if {$tile_plan eq "facing_top"} {
  lassign $north_groups drain_group row_group
  set north_low [expr {$middle + $clock_gap}]
  set north_high [expr {$core_top - 1.0}]
  set pin_count [expr {[llength $drain_group] + [llength $row_group]}]
  set below [expr {round(($gap_centre - $north_low) / ($north_high - $north_low) * $pin_count - [llength $drain_group] / 2.0)}]
  set below [expr {max(0, min($below, [llength $row_group]))}]
  set north_groups [list [lrange $row_group 0 [expr {$below - 1}]] $drain_group [lrange $row_group $below end]]
  puts "floorplan: $below row output pins below the drain pins"
}

proc place_pin_groups {groups y_low y_high} {
  set total [llength [concat {*}$groups]]
  set y $y_low
  foreach group $groups {
    set span [expr {($y_high - $y_low) * [llength $group] / $total}]
    place_east_pins $group $y [expr {$y + $span}] {M4}
    set y [expr {$y + $span}]
  }
}
place_pin_groups $south_groups [expr {$core_bottom + 1.0}] [expr {$middle - $clock_gap}]
place_east_pins clk [expr {$middle - $clock_gap}] [expr {$middle + $clock_gap}] {M4}
place_pin_groups $north_groups [expr {$middle + $clock_gap}] [expr {$core_top - 1.0}]

# Build the power grid
source $::root/flow/wdec_slice/grid.tcl

# Swap the flops for scan flops
swap_scan_flops scan_en
global_connect

set cell_area [expr {[rsz::design_area] * 1e12}]
puts [format "stage: floorplan core %.3f x %.3f um, cells and macros %.0f um2, utilization %.1f%%" \
  $core_width $core_height $cell_area [expr {100 * $cell_area / ($core_width * $core_height)}]]
save_stage floorplan
