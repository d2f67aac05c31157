# Clock tree

source flow/backend.tcl
source flow/settings/cts.tcl
set_thread_count $flow_threads
open_corners place 0
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Keep the clock mux as it is built in the RTL
set mux_cells {u_clock_mux.u_and_or u_clock_mux.u_select_inv}
foreach name $mux_cells {
  set_dont_touch [get_cells $name]
}
set mux_output [[$block findInst u_clock_mux.u_and_or] findITerm Y]

# Tell a register's clock pin from a gate's or a macro's
proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]] && [$master getType] ne "BLOCK"}
}

# Take the SRAM clock pins off the clock net, so that the tree builder puts no macro tree under them
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    set iterm [$inst findITerm clk]
    if {[$iterm getNet] ne [$mux_output getNet]} {
      error "cts: [$inst getName] is not clocked from the clock mux"
    }
    $iterm disconnect
    lappend macro_clocks $iterm
  }
}
puts "cts: [llength $macro_clocks] SRAM clock pins taken off the tree"

# Free the loop cluster's cells from their region once they are placed. The tree builder keeps
# its buffers out of a region that they are not members of, and put the cluster's tree buffers on
# the region's east and west edges, up to 210 um from their registers (310 ps of skew).
set region [$block findRegion loop_cluster]
foreach group [$region getGroups] {
  odb::dbGroup_destroy $group
}
odb::dbRegion_destroy $region

# Build one tree below the clock mux, for clk and scan_clk alike
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -max_skew $cts_max_skew -max_sink_slew $cts_max_sink_slew -sink_clustering_max_diameter $cts_cluster_diameter
set ::clock_tree_built 1

# Time the tree at nominal delays while the SRAM clocks are hung: the slow corner's late
# arrival is the pin's largest and the fast corner's early arrival its smallest
unset_timing_derate
estimate_parasitics -placement

# Name a pin for the timer
proc timing_pin {iterm} {
  sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc slow_arrival {iterm} {
  get_property [timing_pin $iterm] arrival_max_rise
}

proc fast_arrival {iterm} {
  get_property [timing_pin $iterm] arrival_min_rise
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}


# Tell a strong driver of the tree, which may take more load, from a delay cell
proc is_tree_driver {iterm} {
  global cts_buffers cts_root_buffer
  set master [[[$iterm getInst] getMaster] getName]
  expr {$master in [concat $cts_buffers $cts_root_buffer] || [string match ICG* $master]}
}

# Walk the tree from the mux: each net with the gate whose tree it belongs to (root for none)
proc tree_nets {root} {
  set nets [dict create]
  set todo [list $root root]
  while {[llength $todo]} {
    set todo [lassign $todo net domain]
    dict set nets $net $domain
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        lappend todo $output $domain
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend todo [[$inst findITerm GCLK] getNet] [$inst getName]
      }
    }
  }
  return $nets
}

# Mean slow arrival of all register clock pins on the tree
proc register_mean {nets} {
  set arrivals {}
  dict for {net domain} $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_register_clock $iterm]} {
        lappend arrivals [slow_arrival $iterm]
      }
    }
  }
  set count [llength $arrivals]
  list [expr {[tcl::mathop::+ {*}$arrivals] / $count}] $count
}

proc distance {a b} {
  lassign [$a getAvgXY] ok ax ay
  lassign [$b getAvgXY] ok bx by
  expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDefUnits])}
}

# Estimate the delay of a repeater chain over a length, a repeater at each end and one every step
proc chain_delay {length} {
  global chain_step chain_stage_delay
  expr {(ceil($length / $chain_step) + 1) * $chain_stage_delay}
}

# Pick the delay cell nearest a wanted delay, from the delays measured so far
proc delay_cell {wanted} {
  global delay_estimates
  set best ""
  set best_error 1e9
  dict for {cell delay} $delay_estimates {
    set error [expr {abs($wanted - $delay)}]
    if {$error < $best_error} {
      set best $cell
      set best_error $error
    }
  }
  if {$best_error >= $wanted} {
    return ""
  }
  return $best
}

# Put a delay cell beside a pin and return the new instance
proc delay_pin {iterm cell name} {
  set pin [timing_pin $iterm]
  lassign [$iterm getAvgXY] ok x y
  set dbu [[ord::get_db_block] getDefUnits]
  insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name $name -net_name ${name}_net \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  return [[driver_of [$iterm getNet]] getInst]
}

# Move a pin to another tree net through a chain of repeaters, one beside the net's driver, so
# that no long wire loads the tree, one every step along the way and one beside the pin, so that
# the pin's slew is the repeater's own; returns the repeaters
proc hang_pin {iterm net driver} {
  global chain_step chain_buffer
  set dbu [[ord::get_db_block] getDefUnits]
  lassign [$driver getAvgXY] ok x0 y0
  lassign [$iterm getAvgXY] ok x1 y1
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  set stages [expr {int(ceil($length / $chain_step))}]
  set load $iterm
  set repeaters {}
  for {set stage $stages} {$stage >= 0} {incr stage -1} {
    set share [expr {$stage / double(max($stages, 1))}]
    set x [expr {($x0 + $share * ($x1 - $x0)) / double($dbu)}]
    set y [expr {($y0 + $share * ($y1 - $y0)) / double($dbu)}]
    insert_buffer -buffer_cell $chain_buffer -load_pins [list [timing_pin $load]] -buffer_name clock_chain \
      -net_name clock_chain_net -location [list $x $y]
    set inst [[driver_of [$load getNet]] getInst]
    lappend repeaters $inst
    set load [$inst findITerm A]
  }
  return $repeaters
}

# Delay an SRAM clock pin to within the tolerance of a target arrival, at the input of the
# repeater that drives it, not at the pin: a hold buffer that drives the macro's clock pin takes
# about 200 ps at the slow corner, and the pin keeps the repeater's slew
proc delay_macro_clock {iterm target} {
  global delay_estimates macro_clock_tolerance
  set delay_input [[[driver_of [$iterm getNet]] getInst] findITerm A]
  estimate_parasitics -placement
  set arrival [slow_arrival $iterm]
  for {set step 0} {$step < 8} {incr step} {
    set early [expr {$target - $arrival}]
    set cell [delay_cell $early]
    if {$early <= $macro_clock_tolerance || $cell eq ""} {
      break
    }
    delay_pin $delay_input $cell macro_clock_delay
    estimate_parasitics -placement
    set delayed [slow_arrival $iterm]
    dict set delay_estimates $cell [expr {$delayed - $arrival}]
    set arrival $delayed
  }
}

# Start the delay cells at their slow-corner delays before a repeater's input
set delay_estimates [dict create]
foreach cell $macro_delay_cells delay {25 40 50 65 80} {
  dict set delay_estimates $cell $delay
}

# Hang each SRAM clock pin on the ungated tree: a repeater chain from the nearest ungated net that
# arrives early enough, and delay cells before the pin bring it to the planned early offset
set nets [tree_nets [$mux_output getNet]]
lassign [register_mean $nets] mean count
set target [expr {$mean - $macro_clock_offset}]
set root_drivers {}
dict for {net domain} $nets {
  if {$domain eq "root"} {
    set driver [driver_of $net]
    if {[is_tree_driver $driver]} {
      lappend root_drivers [list $net $driver [slow_arrival $driver]]
    }
  }
}
foreach iterm $macro_clocks {
  set best ""
  set best_distance 1e9
  set earliest ""
  set earliest_arrival 1e9
  foreach item $root_drivers {
    lassign $item net driver arrival
    set length [distance $driver $iterm]
    set estimate [expr {$arrival + [chain_delay $length]}]
    if {$estimate <= $target - $macro_clock_tolerance && $length < $best_distance} {
      set best $net
      set best_distance $length
      set best_driver $driver
    }
    if {$estimate < $earliest_arrival} {
      set earliest [list $net $length $driver]
      set earliest_arrival $estimate
    }
  }

  # Take the earliest net where none reaches the offset, and report the shortfall below
  if {$best eq ""} {
    lassign $earliest best best_distance best_driver
    puts [format "cts: no ungated net reaches the offset for %s, the earliest is estimated %.1f ps late" \
      [[$iterm getInst] getName] [expr {$earliest_arrival - $target}]]
  }

  hang_pin $iterm $best $best_driver
  delay_macro_clock $iterm $target
  puts [format "cts: %s hangs %.0f um from the ungated tree, %.1f ps after the target" \
    [[$iterm getInst] getName] $best_distance [expr {[slow_arrival $iterm] - $target}]]
}

# Legalize the tree, the repeaters and the delay cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report insertion delay, skew and the macro offset at both corners
proc tree_report {nets macro_clocks} {
  foreach corner {slow fast} {
    set latencies {}
    dict for {net domain} $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_register_clock $iterm]} {
          lappend latencies [${corner}_arrival $iterm]
        }
      }
    }
    set latencies [lsort -real $latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set offsets [lsort -real [lmap iterm $macro_clocks { expr {$mean - [${corner}_arrival $iterm]} }]]
    puts [format "cts: %s corner: insertion delay %.1f ps mean, %.1f to %.1f ps, skew %.1f ps; SRAM early offset %.1f to %.1f ps" \
      $corner $mean [lindex $latencies 0] [lindex $latencies end] [expr {[lindex $latencies end] - [lindex $latencies 0]}] \
      [lindex $offsets 0] [lindex $offsets end]]
  }
}
set nets [tree_nets [$mux_output getNet]]
tree_report $nets $macro_clocks

# Read the constraints again with the tree built, for the port budgets against its mean arrival
read_constraints 1
estimate_parasitics -placement
report_slack cts

# Repair setup, then hold at both corners with some margin, with the scan enable's tree held;
# then repair slew with scan_en switching, for the tree and what the repairs moved
hold_enable_tree 1
repair_timing -setup
repair_timing -hold -hold_margin $cts_hold_margin
hold_enable_tree 0
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_slack cts

# Trim the SRAM clocks that the repair left early of the offset, against the register mean after
# repair, and legalize the delay cells
unset_timing_derate
estimate_parasitics -placement
lassign [register_mean $nets] mean count
set target [expr {$mean - $macro_clock_offset}]
foreach iterm $macro_clocks {
  delay_macro_clock $iterm $target
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree after repair, and the worst paths
tree_report $nets $macro_clocks
read_constraints 1
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/cts/setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/cts/hold.txt
report_clock_skew > $build/cts/skew.txt
report_design_area

save_stage cts
