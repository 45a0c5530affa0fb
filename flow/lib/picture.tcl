# Layout picture

source $::env(FLOW_ROOT)/flow/lib/kit.tcl

# Read the layout
foreach lef [concat [kit_lefs] [expr {[info exists ::env(PICTURE_LEFS)] ? $::env(PICTURE_LEFS) : ""}]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw the cells, macros, pins and signal wires, without fillers and the supply grid
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(PICTURE_OUTPUT)
