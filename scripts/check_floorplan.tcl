# Floorplan and scan check of the top

# Inputs
set def_file $::env(FLOORPLAN_DEF)
set slice_lef $::env(SLICE_LEF)
set setup_file [expr {[info exists ::env(FLOORPLAN_SETUP)] ? $::env(FLOORPLAN_SETUP) : "flow/wdec/setup.tcl"}]
if {![info exists ::env(PLATFORM)]} {
  set ::env(PLATFORM) $::env(FLOW_HOME)/platforms/asap7
}

# Targets of the floorplan
set spine_target 78.0
set spine_tolerance 0.1
set channel_limit 12.0
set south_band_least 9.9
set north_band_least 15.0
set aspect_range {1.05 1.15}
set slice_halo 1.0
set north_window_limit 160.0
set south_window_limit 160.0
set window_centring 1.0
set clock_corner_limit 5.0
set row_fill_limit 0.70
set signal_top_layer M7
set supply_layers {M1 M2 M5 M6 M8 M9}
set north_pin_layers {M5 M7}
set chain_count 36
set orientations {u_slice_sw R0 u_slice_nw R0 u_slice_se MY u_slice_ne MY}

set failures 0
set checks 0

# Record one result
proc check {name ok detail} {
  incr ::checks
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    incr ::failures
    puts "FAIL $name: $detail"
  }
}

proc microns {value} {
  ord::dbu_to_microns $value
}

# Read the layout
source flow/lib/kit.tcl
foreach lef [kit_lefs] {
  read_lef $lef
}
read_lef $slice_lef
read_def $def_file
set block [ord::get_db_block]
puts "check_floorplan: $def_file"

# Apply an edit, as the bad cases in tests/cases do
if {[info exists ::env(FLOORPLAN_EDIT)] && $::env(FLOORPLAN_EDIT) ne ""} {
  puts "check_floorplan: applying $::env(FLOORPLAN_EDIT)"
  source $::env(FLOORPLAN_EDIT)
}

# Die
set die [$block getDieArea]
set die_left [microns [$die xMin]]
set die_bottom [microns [$die yMin]]
set die_right [microns [$die xMax]]
set die_top [microns [$die yMax]]
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
set aspect [expr {$die_width / $die_height}]
check die_aspect [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}] \
  [format "%.3f x %.3f um, %.3f wide to 1 high" $die_width $die_height $aspect]

# Slices and their orientations
set slice_boxes {}
foreach {name orientation} $orientations {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    check slice_$name 0 "instance missing"
    continue
  }
  set box [$inst getBBox]
  dict set slice_boxes $name [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  set status [$inst getPlacementStatus]
  check orientation_$name [expr {[$inst getOrient] eq $orientation && $status in {FIRM LOCKED COVER}}] \
    "[$inst getOrient] $status, wanted $orientation fixed"
}

if {[dict size $slice_boxes] == 4} {
  lassign [dict get $slice_boxes u_slice_sw] sw_left sw_bottom sw_right sw_top
  lassign [dict get $slice_boxes u_slice_nw] nw_left nw_bottom nw_right nw_top
  lassign [dict get $slice_boxes u_slice_se] se_left se_bottom se_right se_top
  lassign [dict get $slice_boxes u_slice_ne] ne_left ne_bottom ne_right ne_top

  # Spine between the west and east slices
  foreach {west east} {sw se nw ne} {
    set spine [expr {[set ${east}_left] - [set ${west}_right]}]
    check spine_$west$east [expr {abs($spine - $spine_target) <= $spine_tolerance}] \
      [format "%.3f um between u_slice_$west and u_slice_$east" $spine]
  }

  # Channels between the slice rows, and the bands
  foreach {south north} {sw nw se ne} {
    set channel [expr {[set ${north}_bottom] - [set ${south}_top]}]
    check channel_$south$north [expr {$channel > 0 && $channel <= $channel_limit}] \
      [format "%.3f um between u_slice_$south and u_slice_$north" $channel]
  }
  set south_band [expr {min($sw_bottom, $se_bottom) - $die_bottom}]
  set north_band [expr {$die_top - max($nw_top, $ne_top)}]
  check south_band [expr {$south_band >= $south_band_least}] [format "%.3f um" $south_band]
  check north_band [expr {$north_band >= $north_band_least}] [format "%.3f um" $north_band]

  # Slices inside the die and not overlapping
  set outside 0
  dict for {name box} $slice_boxes {
    lassign $box left bottom right top
    if {$left < $die_left || $bottom < $die_bottom || $right > $die_right || $top > $die_top} {
      incr outside
    }
  }
  check slices_inside [expr {$outside == 0}] "$outside slices outside the die"
  set spine_left [expr {max($sw_right, $nw_right)}]
  set spine_right [expr {min($se_left, $ne_left)}]
  set spine_centre [expr {($spine_left + $spine_right) / 2}]
} else {
  set spine_centre [expr {($die_left + $die_right) / 2}]
}

# Keep-outs: no cell within the halo of a slice, none in the channels beside the spine
set intruders 0
set channel_cells 0
set cell_area 0.0
set example ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set left [microns [$box xMin]]
  set bottom [microns [$box yMin]]
  set right [microns [$box xMax]]
  set top [microns [$box yMax]]
  if {![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]]} {
    set cell_area [expr {$cell_area + ($right - $left) * ($top - $bottom)}]
  }
  dict for {name slice} $slice_boxes {
    lassign $slice slice_left slice_bottom slice_right slice_top
    if {$right > $slice_left - $slice_halo && $left < $slice_right + $slice_halo &&
        $top > $slice_bottom - $slice_halo && $bottom < $slice_top + $slice_halo} {
      incr intruders
      if {$example eq ""} { set example "[$inst getName] beside $name" }
    }
  }
  if {[dict size $slice_boxes] == 4 && ![string match TAPCELL* [$master getName]] && $bottom >= $sw_top && $top <= $nw_bottom &&
      ($right <= $spine_left || $left >= $spine_right)} {
    incr channel_cells
  }
}
check slice_halo [expr {$intruders == 0}] [string trim "$intruders cells within $slice_halo um of a slice $example"]
check channel_keepout [expr {$channel_cells == 0}] "$channel_cells cells other than taps in the channels beside the spine"

# Row fill of the top's own cells
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set fill [expr {$row_area > 0 ? $cell_area / $row_area : 1.0}]
check row_fill [expr {$fill <= $row_fill_limit}] [format "%.1f%% of %.0f um2 of rows (cells %.0f um2)" \
  [expr {100 * $fill}] $row_area $cell_area]

# Pin sides and windows
set north_names {}
set south_names {}
set side_faults {}
set layer_faults {}
set north_span {}
set south_span {}
set clock_x ""
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend side_faults "$name unplaced"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set centre_x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
      if {[microns [$box yMax]] >= $die_top - 0.001} {
        set side north
      } elseif {[microns [$box yMin]] <= $die_bottom + 0.001} {
        set side south
      } else {
        set side east_or_west
      }
    }
  }
  if {$side eq "east_or_west"} {
    lappend side_faults "$name on the east or west edge"
    continue
  }
  set wanted [expr {[string match weight_* $name] ? "north" : "south"}]
  if {$side ne $wanted} {
    lappend side_faults "$name on the $side edge"
  }
  if {$name eq "clk"} {
    set clock_x $centre_x
    continue
  }
  lappend ${side}_span $centre_x
  if {$side eq "north" && $layer ni $north_pin_layers} {
    lappend layer_faults "$name on $layer"
  }
}
check pin_sides [expr {[llength $side_faults] == 0}] \
  "[llength $side_faults] ports off their edge [lrange $side_faults 0 4]"
check north_pin_layers [expr {[llength $layer_faults] == 0}] \
  "[llength $layer_faults] north pins off $north_pin_layers [lrange $layer_faults 0 4]"
check clock_corner [expr {$clock_x ne "" && $clock_x - $die_left <= $clock_corner_limit}] \
  "clk at x = $clock_x um"
foreach {side limit} [list north $north_window_limit south $south_window_limit] {
  set xs [set ${side}_span]
  if {[llength $xs] == 0} {
    check ${side}_window 0 "no pins"
    continue
  }
  set low [::tcl::mathfunc::min {*}$xs]
  set high [::tcl::mathfunc::max {*}$xs]
  set offset [expr {($low + $high) / 2 - $spine_centre}]
  check ${side}_window [expr {$high - $low <= $limit && abs($offset) <= $window_centring}] \
    [format "%d pins over %.3f um, centre %.3f um off the spine" [llength $xs] [expr {$high - $low}] $offset]
}

# Routing layers of the wires and of the flow's settings
set layer_numbers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set layer_numbers [$layer getName] [$layer getRoutingLevel]
  }
}
set top_level [dict get $layer_numbers $signal_top_layer]
set high_signals 0
set stray_supply {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} continue
        set layer [[$box getTechLayer] getName]
        if {$layer ni $supply_layers && $layer ni $stray_supply} {
          lappend stray_supply $layer
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        incr high_signals
        break
      }
    }
  }
}
check signal_layers [expr {$high_signals == 0}] "$high_signals signal nets above $signal_top_layer"
check supply_layers [expr {[llength $stray_supply] == 0}] "supply wires on [lsort $stray_supply] outside $supply_layers"
set setup_text [read [open $setup_file]]
set routing_setting [regexp -inline {set ::level_signal_layers\s+(\S+)-(\S+)} $setup_text]
check flow_signal_layers [expr {[lindex $routing_setting 2] eq $signal_top_layer}] \
  "setup routes signals on [lindex $routing_setting 1] to [lindex $routing_setting 2]"

# Scan: every flip-flop of the top is a scan flip-flop on one of the chains from scan_in[k] to scan_out[k]
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Find the next element of a chain behind a net, through buffers and inverters: a slice's scan input or a scan flip-flop's SI,
# or else a scan output port
proc next_in_chain {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set further {}
    set port ""
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
          set port [$bterm getName]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
          return [list net [[$inst findITerm "scan_out\[$index\]"] getNet]]
        }
        if {[string match SDF* [$master getName]] && $pin eq "SI"} {
          return [list flop $inst]
        }
        if {[regexp {^(BUF|INV|HB)} [$master getName]] && [output_net $inst] ne "NULL"} {
          lappend further [output_net $inst]
        }
      }
    }
    if {$port ne ""} {
      return [list port $port]
    }
    set frontier $further
  }
  return {}
}

# Follow a chain from a net to the scan output port that it ends on
proc follow_chain {net visited_name} {
  upvar $visited_name visited
  for {set step 0} {$step < 100000} {incr step} {
    lassign [next_in_chain $net] kind item
    switch -- $kind {
      port {
        return $item
      }
      net {
        set net $item
      }
      flop {
        lappend visited [$item getName]
        set net [output_net $item]
      }
      default {
        return "a dead end at net [$net getName]"
      }
    }
    if {$net eq "NULL"} {
      return "an unconnected output"
    }
  }
  return "no end"
}

set flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|DHL|DLL)} $name]} {
    lappend flops [$inst getName]
    if {![string match SDF* $name]} {
      lappend plain_flops [$inst getName]
    }
  }
}
check scan_flops [expr {[llength $plain_flops] == 0}] \
  "[llength $plain_flops] of [llength $flops] top flip-flops without scan [lrange $plain_flops 0 2]"

set visited {}
set broken {}
for {set index 0} {$index < $chain_count} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend broken "scan_in\[$index\] missing"
    continue
  }
  set end [follow_chain [$port getNet] visited]
  if {$end ne "scan_out\[$index\]"} {
    lappend broken "scan_in\[$index\] ends at $end"
  }
}
check scan_chains [expr {[llength $broken] == 0}] "[llength $broken] of $chain_count chains broken [lrange $broken 0 3]"
set missed [llength [lmap flop $flops { if {$flop in $visited} continue; set flop }]]
set repeated [expr {[llength $visited] - [llength [lsort -unique $visited]]}]
check scan_coverage [expr {$missed == 0 && $repeated == 0}] \
  "$missed top flip-flops on no chain, $repeated on more than one"

puts "check_floorplan: [expr {$checks - $failures}] passed, $failures failed"
exit [expr {$failures > 0}]
