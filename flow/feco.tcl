# Functional ECO on the released layout

source flow/backend.tcl
source flow/settings/eco.tcl
variant_settings eco
set_thread_count $flow_threads
open_corners eco 1
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set block [ord::get_db_block]
file mkdir $build/feco
source $build/feco/cones.tcl

# Stop with a message
proc fail {text} {
  puts "feco: FAILED: $text"
  exit 1
}

# Note every instance with its cell and place, to find what the ECO touches
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
extract_parasitics -for_timing
report_slack feco_start

# Take the fill out and follow every change in the global route from here on
remove_fillers
global_route -start_incremental

# Find the layout's net of each leaf of the cones: a register's or macro's output by its name,
# or an input port behind its input buffer
set leaf_nets [dict create]
dict for {name leaf} [dict get $cones leaves] {
  if {[dict exists $leaf port]} {
    set bterm [$block findBTerm [dict get $leaf port]]
    if {$bterm eq "NULL"} {
      fail "port [dict get $leaf port] is not in the layout"
    }
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match input* [$inst getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            set net [$output getNet]
          }
        }
      }
    }
  } else {
    set inst [$block findInst [dict get $leaf inst]]
    if {$inst eq "NULL"} {
      fail "register [dict get $leaf inst] is not in the layout"
    }
    set iterm [$inst findITerm [dict get $leaf pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      fail "[dict get $leaf inst]/[dict get $leaf pin] is not connected in the layout"
    }
    set net [$iterm getNet]
  }
  dict set leaf_nets $name $net
}
puts "feco: [dict size $leaf_nets] leaves found in the layout"

# Create the cones' cells and their inner nets
set new_insts {}
set inner_nets [dict create]
set index 0
dict for {name cell} [dict get $cones cells] {
  set master [[ord::get_db] findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    fail "cell [dict get $cell master] has no abstract"
  }
  set inst [odb::dbInst_create $block $master feco_cell_$index]
  incr index
  lappend new_insts $inst
  dict for {pin net_name} [dict get $cell pins] {
    if {[dict exists $leaf_nets $net_name]} {
      set net [dict get $leaf_nets $net_name]
    } elseif {[dict exists $inner_nets $net_name]} {
      set net [dict get $inner_nets $net_name]
    } else {
      set net [odb::dbNet_create $block feco_net_[dict size $inner_nets]]
      dict set inner_nets $net_name $net
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "[dict get $cell master] has no pin $pin"
    }
    $iterm connect $net
  }
}
puts "feco: [llength $new_insts] cells and [dict size $inner_nets] nets created"

# Move each changed pin onto its new cone, keeping the old net to sweep
set changed_nets {}
foreach endpoint [dict get $cones endpoints] {
  set inst [$block findInst [dict get $endpoint inst]]
  if {$inst eq "NULL"} {
    fail "[dict get $endpoint inst] is not in the layout"
  }
  set iterm [$inst findITerm [dict get $endpoint pin]]
  set net_name [dict get $endpoint net]
  if {[dict exists $inner_nets $net_name]} {
    set net [dict get $inner_nets $net_name]
  } elseif {[dict exists $leaf_nets $net_name]} {
    set net [dict get $leaf_nets $net_name]
  } else {
    fail "the cone of [dict get $endpoint inst]/[dict get $endpoint pin] has no net $net_name"
  }
  set old_name [[$iterm getNet] getName]
  lappend changed_nets $old_name
  $iterm disconnect
  $iterm connect $net
  puts "feco: [dict get $endpoint inst]/[dict get $endpoint pin] moved from $old_name to [$net getName]"
}

# Sweep the cells that drive nothing any more, back through their inputs
set removed {}
set pending $changed_nets
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  if {$driver ne "NULL"} {
    set master [$driver getMaster]
    if {[llength [lsearch -all -regexp [lmap term [$master getMTerms] {$term getName}] {^(CLK|GCLK)$}]] || ![$master isCore]} {
      continue
    }
    foreach iterm [$driver getITerms] {
      set input_net [$iterm getNet]
      if {[$iterm isInputSignal] && $input_net ne "NULL"} {
        lappend pending [$input_net getName]
        lappend changed_nets [$input_net getName]
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "feco: [llength $removed] cells swept: [lsort $removed]"

# Start each new cell at the mean place of what it connects to, inner cells after their leaves
set placed [dict create]
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[lsearch -exact $new_insts $neighbour] >= 0 && ![dict exists $placed [$neighbour getName]]} {
          continue
        }
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
      dict set placed [$inst getName] 1
    }
  }
}
if {[dict size $placed] != [llength $new_insts]} {
  fail "[expr {[llength $new_insts] - [dict size $placed]}] new cells have no placed neighbour"
}
foreach inst $new_insts {
  $inst setPlacementStatus PLACED
}

# Note the cell and place of every instance
proc snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

# List the instances that are new or changed since a snapshot
proc changed_insts {cells} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Legalize the cells that changed since a snapshot, with every other cell locked
proc legalize_changed {cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Destroy the wires of every net on a cell that changed since a snapshot, and of the named nets,
# and route them again
proc route_changed {cells net_names} {
  global build eco_top_layer eco_time_limit
  set block [ord::get_db_block]
  set touched [dict create]
  foreach inst [changed_insts $cells] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "feco: [dict size $touched] nets to route again"
  global_route -end_incremental -congestion_report_file $build/feco/congestion.rpt
  detailed_route -top_routing_layer $eco_top_layer -droute_time_limit $eco_time_limit -output_drc $build/feco/drc.rpt
}

# Legalize the new cells and route the nets whose pins changed
legalize_changed $before
route_changed $before $changed_nets
extract_parasitics -for_timing
report_slack feco_routed

# Size and buffer the new cells where their paths miss the margin. Every released cell is held,
# so that the repair touches only the ECO's own logic.
set routed [snapshot]
global_route -start_incremental
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
repair_timing -setup -setup_margin $feco_setup_margin
foreach inst $held {
  $inst setDoNotTouch 0
}
set repaired [changed_insts $routed]
puts "feco: the repair changed [llength $repaired] cells"
legalize_changed $routed
route_changed $routed {}

# Fill the rows again and connect the supplies
set fill_cells [fill_cells]
filler_placement $fill_cells
global_connect
check_placement -verbose
check_wiring
set markers [router_markers $build/feco/markers.rpt]
puts "feco: $markers router violations"

# Write the outputs, the list of the ECO's cells and the timing of the result
write_db $build/feco/ipred.odb
write_def $build/feco/ipred.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $build/feco/ipred.v
set list [open $build/feco/cells.txt w]
foreach inst [changed_insts $before] {
  set name [$inst getName]
  if {[string match FILLER* $name]} {
    continue
  } elseif {[dict exists $before $name]} {
    puts $list "changed $name [[$inst getMaster] getName] was [dict get $before $name]"
  } else {
    puts $list "added $name [[$inst getMaster] getName]"
  }
}
foreach name [lsort $removed] {
  puts $list "removed $name"
}
close $list
extract_parasitics -for_timing
report_slack feco
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 -through [get_pins -of_objects [get_cells feco_cell_*]] > $build/feco/setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 -through [get_pins -of_objects [get_cells feco_cell_*]] > $build/feco/hold.txt
report_design_area
if {$markers > 0} {
  fail "$markers router violations are left"
}
