# Views and saved stages

# Read the kit's LEF and the Liberty of each corner, with extra views of hardened blocks
proc read_views {corners {extra_lefs {}} {extra_liberty {}}} {
  foreach lef [concat [kit_lefs] $extra_lefs] {
    read_lef $lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    set files [concat [kit_cell_liberty [string toupper $corner]] [kit_macro_liberty]]
    if {[dict exists $extra_liberty $corner]} {
      lappend files {*}[dict get $extra_liberty $corner]
    }
    foreach file $files {
      read_liberty -corner $corner $file
    }
  }
}

# Read the netlist, or the database of the stage before
proc read_design {top input} {
  if {[file extension $input] eq ".odb"} {
    read_db $input
  } else {
    read_verilog $input
    link_design $top
  }
}

# Call a tool hook if one is defined
proc flow_hook {name args} {
  if {[info procs ::hook_$name] ne ""} {
    ::hook_$name {*}$args
  }
}

# Write the stage's database, DEF, netlist and constraints
proc save_stage {name} {
  set output $::env(FLOW_OUTPUT)
  write_def $output/$name.def
  write_verilog $output/$name.v
  write_sdc $output/$name.sdc
  write_db $output/$name.odb
}
