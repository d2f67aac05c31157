# Layout picture

source flow/settings.tcl
set build $::env(FLOW_BUILD)

# Read the placed DEF
read_lef $tech_lef
foreach lef [lef_files $flow_vts] {
  read_lef $lef
}
read_def $build/place/ipred.def

# Draw the placement density under the macros and pins, without the power grid
save_image -width 900 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {{Heat Maps/Placement Density} true} \
  [file normalize $build/place/placement.png]
puts "picture: $build/place/placement.png"
