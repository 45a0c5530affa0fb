# Top floorplan

# Snap a length to a step, down, to the nearest or up
proc snap {value step {mode round}} {
  set ratio [expr {round($value / $step * 1e6) / 1e6}]
  expr {round(1000 * $step * [::tcl::mathfunc::$mode $ratio]) / 1000.0}
}

set block [ord::get_db_block]
set site_width 0.054
set row_height 0.27

# Take the slice outline from its abstract
set slice_master [[ord::get_db] findMaster wdec_slice]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
puts "floorplan: slice outline $slice_width x $slice_height um"

# Spine, bands and channel
set spine_width 78.0
set south_band 10.0
set channel_limit 12.0
set north_band 15.0

# Keep rows two row heights off the north and south edges, clear of the pins there
set edge_margin [expr {2 * $row_height}]

# Derive the die from the slices
set east_x [snap [expr {$slice_width + $spine_width}] $site_width ceil]
set die_width [snap [expr {$east_x + $slice_width}] 0.001 ceil]
# Stand the slices on a step that keeps the rows and the slices' own pins on the top's tracks
proc greatest_divisor {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set step_dbu [expr {round($row_height * $units)}]
foreach mterm [$slice_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set pitch [[$box getTechLayer] getPitch]
      set step_dbu [expr {$step_dbu / [greatest_divisor $step_dbu $pitch] * $pitch}]
    }
  }
}
set slice_step [expr {double($step_dbu) / $units}]
set south_y [snap $south_band $slice_step]
set north_y [snap [expr {$south_y + $slice_height + $channel_limit}] $slice_step floor]
set core_top [expr {$edge_margin + [snap [expr {$north_y + $slice_height + $north_band - 2 * $edge_margin}] $row_height ceil]}]
set die_height [expr {$core_top + $edge_margin}]
set spine_left $slice_width
set spine_right $east_x
set spine_centre [expr {($spine_left + $spine_right) / 2}]
puts [format "floorplan: die %.3f x %.3f um, spine %.3f to %.3f, channel %.3f, north band %.3f" \
  $die_width $die_height $spine_left $spine_right [expr {$north_y - $south_y - $slice_height}] \
  [expr {$die_height - $north_y - $slice_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $edge_margin $die_width $core_top]
source $::kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $::level_signal_layers -clock $::level_clock_layers

# Place the slices, mirrored east of the spine so that every slice faces it with its pins
# place_macro moves each a few nanometres at most, so that its pins stand on the top's tracks
foreach {name x y orientation} [list \
  u_slice_sw 0 $south_y R0 \
  u_slice_nw 0 $north_y R0 \
  u_slice_se $east_x $south_y MY \
  u_slice_ne $east_x $north_y MY] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
}

# Take the spine's edges from where the slices landed
set spine_left [ord::dbu_to_microns [[[$block findInst u_slice_sw] getBBox] xMax]]
set spine_right [ord::dbu_to_microns [[[$block findInst u_slice_se] getBBox] xMin]]
puts [format "floorplan: slices placed, spine %.3f to %.3f um" $spine_left $spine_right]

# Keep the channels beside the spine free of cells, since they carry only the grid: their rows span the spine alone
set channel_bottom [expr {round(($south_y + $slice_height) * $units)}]
set channel_top [expr {round($north_y * $units)}]
set spine_sites [expr {int(($spine_right - $spine_left) / $site_width + 1e-6)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $channel_bottom && [$box yMax] <= $channel_top} {
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [expr {round($spine_left * $units)}] [$box yMin] $orient HORIZONTAL \
      $spine_sites [$site getWidth]
  }
}

# Cut rows around the slices and place taps
set slice_halo 1.08
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $slice_halo -halo_width_y $slice_halo

# Spread ports evenly over an edge window, alternating the two vertical pin layers
proc place_port_row {ports left right edge_y layers} {
  set count [llength $ports]
  set step [expr {($right - $left) / max($count - 1, 1)}]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    place_pin -pin_name $port -layer $layer -location [list [expr {$left + $index * $step}] $edge_y] \
      -force_to_die_boundary
    incr index
  }
  return $count
}

# Put the clock at the southwest corner, where the cluster clock spine ends
place_pin -pin_name clk -layer M7 -location [list 2.5 0] -force_to_die_boundary

# Order the south pins by the slices they feed: west slices' codes and chains west, east ones east
set south_window 100.0
set scan_inputs [ports_of scan_in*]
set scan_outputs [ports_of scan_out*]
set code_bits [ports_of code_data*]
set book_bits [ports_of book_data*]
set south_ports [concat \
  [lrange $scan_inputs 0 15] [lrange $scan_outputs 0 15] \
  [lrange $code_bits 0 127] \
  code_valid code_last code_ready \
  [lrange $book_bits 0 63] \
  book_valid [ports_of book_addr*] book_ready \
  [lrange $book_bits 64 127] \
  reg_req reg_write [ports_of reg_addr*] [ports_of reg_wdata*] reg_ack [ports_of reg_rdata*] \
  rst_n scan_en test_mode [lrange $scan_inputs 32 35] [lrange $scan_outputs 32 35] \
  [lrange $code_bits 128 255] \
  [lrange $scan_inputs 16 31] [lrange $scan_outputs 16 31]]
set placed [place_port_row $south_ports [expr {$spine_centre - $south_window / 2}] \
  [expr {$spine_centre + $south_window / 2}] 0 {M5 M7}]
puts "floorplan: $placed pins on the south edge within $south_window um around the spine"

# Keep the output row within the north window, west slices' groups west of the handshake
set north_window 156.0
set weight_bits [ports_of weight_data*]
set north_ports [concat [lrange $weight_bits 0 511] weight_valid weight_last weight_ready \
  [lrange $weight_bits 512 1023]]
set placed [place_port_row $north_ports [expr {$spine_centre - $north_window / 2}] \
  [expr {$spine_centre + $north_window / 2}] $die_height {M5 M7}]
puts "floorplan: $placed pins on the north edge within $north_window um around the spine"

# Check that every port has a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "floorplan: port [$bterm getName] has no pin"
  }
}

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Build the supply grid
source $::root/flow/wdec/grid.tcl

# Swap the top's flip-flops to scan flip-flops; the chains are stitched after global placement
swap_scan_flops scan_en

report_stage floorplan
save_stage floorplan
