# Layout picture

source flow/settings.tcl
set build $::env(FLOW_BUILD)

# The stage to draw: the finished layout, or the one that the views are written from
set stage final
if {[info exists ::env(PICTURE_STAGE)]} {
  set stage $::env(PICTURE_STAGE)
}

# Read the stage's DEF
read_lef $tech_lef
foreach lef [lef_files $flow_vts] {
  read_lef $lef
}
read_def $build/$stage/ipred.def

# Draw the routed block without the fill and the top supply straps, small enough for the documents
save_image -width 600 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  [file normalize $build/$stage/layout.png]
puts "picture: $build/$stage/layout.png"
