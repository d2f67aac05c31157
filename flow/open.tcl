# Stage databases

source flow/settings.tcl
set build $::env(FLOW_BUILD)
set_thread_count $flow_threads

# Read the timing libraries of the layout corner
proc read_libraries {} {
  global layout_corner flow_vts
  foreach lib [liberty_files $layout_corner $flow_vts] {
    read_liberty $lib
  }
  layout_dont_use
}

# Bar the cells that a grade keeps out of layout, none in the release
proc layout_dont_use {} {
  global layout_dont_use
  if {[llength $layout_dont_use]} {
    set_dont_use $layout_dont_use
    puts "layout: [llength [get_lib_cells $layout_dont_use]] library cells barred ($layout_dont_use)"
  }
}

# Read the technology and cell LEFs
proc read_lefs {} {
  global tech_lef flow_vts
  read_lef $tech_lef
  foreach lef [lef_files $flow_vts] {
    read_lef $lef
  }
}

# Read the wire values and the constraints
proc read_timing {} {
  global platform_dir layout_sdc
  source $platform_dir/setRC.tcl
  read_sdc $layout_sdc
}

# Keep signals and clocks on their layers
proc set_layers {} {
  global signal_layers clock_layers
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Open the database of an earlier stage
proc open_stage {stage} {
  global build
  read_libraries
  read_db $build/$stage/ipred.odb
  read_timing
  set_layers
}

# Save the database, a DEF and the netlist of a stage
proc save_stage {stage} {
  global build tap_master
  file mkdir $build/$stage
  write_db $build/$stage/ipred.odb
  write_def $build/$stage/ipred.def
  write_verilog -remove_cells [list $tap_master] $build/$stage/ipred.v
}

# Tell whether a cell belongs to the loop cluster, by its instance path
proc in_loop_cluster {inst} {
  global loop_cluster_instances
  set name [$inst getName]
  foreach prefix $loop_cluster_instances {
    if {[string match "${prefix}.*" $name]} {
      return 1
    }
  }
  return 0
}

# Put the buffers that repair added on the loop cluster's nets into its group, so that the
# legalizer keeps them inside the region with the cells they drive
proc join_loop_cluster {} {
  set block [ord::get_db_block]
  set region [$block findRegion loop_cluster]
  if {$region eq "NULL"} {
    return
  }
  set group [lindex [$region getGroups] 0]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![[$inst getMaster] isCore] || [$inst isFixed]} {
      continue
    }
    set inside 0
    set outside 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[$neighbour getGroup] ne "NULL"} {
          incr inside
        } else {
          incr outside
        }
      }
    }
    if {$inside > $outside} {
      $group addInst $inst
      incr joined
    }
  }
  puts "loop_cluster: $joined repair cells joined the region"
}

# Hold or free the scan enable's buffers and nets. Every setup repair takes scan_en as constant
# and would remove and resize them, so they are held through it.
proc hold_enable_tree {hold} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm scan_en] getNet]]
  set cells 0
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    $net setDoNotTouch $hold
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
        $inst setDoNotTouch $hold
        incr cells
      }
    }
  }
  return [list $cells [llength $nets]]
}
