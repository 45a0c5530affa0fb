# Kit views

set ::kit_dir $::env(PLATFORM)
set ::kit_vts {R L SL}
set ::kit_macros {fakeram_256x128 fakeram7_64x256}

# Return the standard-cell Liberty files of one corner, every Vt
proc kit_cell_liberty {corner} {
  set files {}
  foreach vt $::kit_vts {
    set name [string map {R RVT L LVT SL SLVT} $vt]
    foreach group {AO INVBUF OA SIMPLE} {
      set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      lappend files $::kit_dir/lib/NLDM/asap7sc7p5t_${group}_${name}_${corner}_nldm_${date}.lib.gz
    }
    lappend files $::kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib
  }
  return $files
}

# Return the macro Liberty files, which exist at one corner only
proc kit_macro_liberty {} {
  lmap macro $::kit_macros { file join $::kit_dir lib NLDM $macro.lib }
}

# Return the technology LEF, then the cell and macro LEFs
proc kit_lefs {} {
  set files [list $::kit_dir/lef/asap7_tech_1x_201209.lef]
  foreach vt $::kit_vts {
    lappend files $::kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::kit_macros {
    lappend files $::kit_dir/lef/$macro.lef
  }
  return $files
}

# Cells that no step may use
# DFFHQx4 has no scan twin, and no flop may lack one
set ::kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# Scan flops come in only by the swap after the floorplan
set ::kit_synthesis_dont_use [concat $::kit_dont_use SDF*]

# Hold buffers, which the SRAM inputs need for their 50 ps of hold
set ::kit_hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
