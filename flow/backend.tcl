# Back-end stage databases

source flow/open.tcl

# Estimate clock wires on M5, whose resistance is a third of the platform's clock estimate
set clock_wire_layer M5

# Read the slow and fast libraries, the macro's in both
proc read_corner_libraries {} {
  global flow_vts
  define_corners slow fast
  foreach lib [liberty_files SS $flow_vts] {
    read_liberty -corner slow $lib
  }
  foreach lib [liberty_files FF $flow_vts] {
    read_liberty -corner fast $lib
  }
  layout_dont_use
}

# Read the wire values, with clock wires on their own layer
proc read_wire_values {} {
  global platform_dir clock_wire_layer
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
}

# Read the constraints, with propagated clocks once the tree stands
proc read_constraints {tree_built} {
  global layout_sdc
  set ::clock_tree_built $tree_built
  read_sdc $layout_sdc
}

# Open an earlier stage's database at both corners
proc open_corners {stage tree_built} {
  global build
  read_corner_libraries
  read_db $build/$stage/ipred.odb
  read_wire_values
  read_constraints $tree_built
  set_layers
}

# Report setup at the slow corner and hold at the fast one
proc report_slack {stage} {
  set setup [sta::worst_slack -max -corner slow]
  set tns [sta::total_negative_slack -max]
  set hold_fast [sta::worst_slack -min -corner fast]
  set hold_slow [sta::worst_slack -min -corner slow]
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps (slow); hold WNS %.1f ps (fast), %.1f ps (slow)" \
    $stage $setup $tns $hold_fast $hold_slow]
}

# Count the router's violations on the routed design, with their list in a file
proc router_markers {file} {
  detailed_route -check_only -output_drc $file
  set report [open $file]
  set count [regexp -all -line {^\s*violation type} [read $report]]
  close $report
  return $count
}

# List the fill cells of every threshold voltage in use, since each has rows of its own implant
proc fill_cells {} {
  global flow_vts vt_tags
  set cells {}
  foreach vt $flow_vts {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend cells ${cell}_ASAP7_75t_[dict get $vt_tags $vt]
    }
  }
  return $cells
}
