# Clock tree

source flow/backend.tcl
source flow/settings/cts.tcl
variant_settings cts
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

# Take the SRAM clock pins off the clock net, so that the tree builder puts no macro tree under them.
# Where a clock gate drives a macro's clock pin, the gate's clock pin is taken off instead, and the
# SRAM clock is hung and trimmed there but measured at the macro's pin.
set macro_clocks {}
set hung_pins [dict create]
set gated_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    set iterm [$inst findITerm clk]
    set hung $iterm
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set hung [[$driver getInst] findITerm CLK]
        incr gated_count
      }
    }
    if {[$hung getNet] ne [$mux_output getNet]} {
      error "cts: [$inst getName] is not clocked from the clock mux"
    }
    $hung disconnect
    lappend macro_clocks $iterm
    dict set hung_pins $iterm $hung
  }
}
puts "cts: [llength $macro_clocks] SRAM clock pins taken off the tree, $gated_count of them behind a gate of their own"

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
  -max_skew $cts_max_skew -max_sink_slew $cts_max_sink_slew -sink_clustering_max_diameter $cts_cluster_diameter \
  {*}$cts_extra_options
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

# Mean arrival of all register clock pins on the tree at a corner
proc register_mean {nets {corner slow}} {
  set arrivals {}
  dict for {net domain} $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_register_clock $iterm]} {
        lappend arrivals [${corner}_arrival $iterm]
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
# the pin's slew is the repeater's own; returns the repeaters. A clock gate's pin takes no repeater
# beside it, since the gate itself drives the macro.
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
  set first $stages
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    set first [expr {max($stages - 1, 0)}]
  }
  set load $iterm
  set repeaters {}
  for {set stage $first} {$stage >= 0} {incr stage -1} {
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

# Delay an SRAM clock pin towards its target arrival at both corners, at the input of the
# repeater that drives it, not at the pin: a hold buffer that drives the macro's clock pin takes
# about 200 ps at the slow corner, and the pin keeps the repeater's slew. The excess of a corner
# is how much earlier than its target the pin arrives. The trim stops once each corner's excess
# is within its tolerance; otherwise it takes the cell that leaves the smaller of the larger
# relative errors, among the cells that leave neither corner's offset below its lowest, and
# stops when no cell is better than none
proc delay_macro_clock {iterm targets {hung ""}} {
  global delay_estimates macro_clock_offset macro_clock_tolerance macro_clock_lowest
  if {$hung eq ""} {
    set hung $iterm
  }
  set delay_input [[[driver_of [$hung getNet]] getInst] findITerm A]
  estimate_parasitics -placement
  set arrival [dict create slow [slow_arrival $iterm] fast [fast_arrival $iterm]]
  for {set step 0} {$step < 8} {incr step} {
    set excess [dict create]
    set done 1
    foreach corner {slow fast} {
      dict set excess $corner [expr {[dict get $targets $corner] - [dict get $arrival $corner]}]
      if {[dict get $excess $corner] > [dict get $macro_clock_tolerance $corner]} {
        set done 0
      }
    }
    if {$done} {
      break
    }
    set best ""
    set best_error [offset_error $excess {slow 0 fast 0}]
    dict for {cell delays} $delay_estimates {
      set delays [dict create slow [lindex $delays 0] fast [lindex $delays 1]]
      set allowed 1
      foreach corner {slow fast} {
        set offset [expr {[dict get $macro_clock_offset $corner] + [dict get $excess $corner] - [dict get $delays $corner]}]
        if {$offset < [dict get $macro_clock_lowest $corner]} {
          set allowed 0
        }
      }
      set error [offset_error $excess $delays]
      if {$allowed && $error < $best_error} {
        set best $cell
        set best_error $error
      }
    }
    if {$best eq ""} {
      puts [format "cts: %s stays %.1f ps early of its target at SS and %.1f ps at FF: no delay cell fits (%s)" \
        [[$iterm getInst] getName] [dict get $excess slow] [dict get $excess fast] \
        [join [lmap {cell delays} $delay_estimates { format "%s %.1f/%.1f" [regsub {_ASAP7.*} $cell {}] {*}$delays }] ", "]]
      break
    }
    delay_pin $delay_input $best macro_clock_delay
    estimate_parasitics -placement
    set delayed [dict create slow [slow_arrival $iterm] fast [fast_arrival $iterm]]
    dict set delay_estimates $best [list [expr {[dict get $delayed slow] - [dict get $arrival slow]}] \
      [expr {[dict get $delayed fast] - [dict get $arrival fast]}]]
    set arrival $delayed
  }
}

# The larger relative error of the two corners' offsets once a delay is added
proc offset_error {excess delays} {
  global macro_clock_offset
  set errors {}
  foreach corner {slow fast} {
    lappend errors [expr {abs([dict get $excess $corner] - [dict get $delays $corner]) / double([dict get $macro_clock_offset $corner])}]
  }
  tcl::mathfunc::max {*}$errors
}

# Start the delay cells at their estimated delays before a repeater's input
set delay_estimates $macro_delay_cells

# Arrival targets of the SRAM clock pins at both corners, against the register mean
proc macro_targets {nets} {
  global macro_clock_offset
  set targets [dict create]
  foreach corner {slow fast} {
    lassign [register_mean $nets $corner] mean count
    dict set targets $corner [expr {$mean - [dict get $macro_clock_offset $corner]}]
  }
  return $targets
}

# Hang each SRAM clock pin on the ungated tree: a repeater chain from the nearest ungated net that
# arrives early enough, and delay cells before the pin bring it to the planned early offset
set nets [tree_nets [$mux_output getNet]]
set targets [macro_targets $nets]
set target [dict get $targets slow]
set tolerance [dict get $macro_clock_tolerance slow]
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
  set hung [dict get $hung_pins $iterm]
  set gate_delay 0
  if {$hung ne $iterm} {
    set gate_delay [expr {$macro_gate_delay - $chain_stage_delay}]
  }
  set best ""
  set best_distance 1e9
  set earliest ""
  set earliest_arrival 1e9
  foreach item $root_drivers {
    lassign $item net driver arrival
    set length [distance $driver $hung]
    set estimate [expr {$arrival + [chain_delay $length] + $gate_delay}]
    if {$estimate <= $target - $tolerance && $length < $best_distance} {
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

  hang_pin $hung $best $best_driver
  delay_macro_clock $iterm $targets $hung
  puts [format "cts: %s hangs %.0f um from the ungated tree, %.1f ps after the target at SS, %.1f ps at FF" \
    [[$iterm getInst] getName] $best_distance [expr {[slow_arrival $iterm] - $target}] \
    [expr {[fast_arrival $iterm] - [dict get $targets fast]}]]
}

# Clock the gates that the settings name later than the tree does, so that their enables, which
# come from ports, have more time: each gate gets delay cells at its clock pin until the mean of
# the registers behind it is late_gate_skew after the register mean at SS
proc registers_below {gate} {
  set registers {}
  set todo [list [[$gate findITerm GCLK] getNet]]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend todo [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend todo [[$inst findITerm GCLK] getNet]
      } elseif {[is_register_clock $iterm]} {
        lappend registers $iterm
      }
    }
  }
  return $registers
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [slow_arrival $iterm]}]
  }
  expr {$sum / [llength $iterms]}
}

if {[llength $late_gates]} {
  lassign [register_mean $nets slow] mean count
  set late_count 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set matched 0
    foreach pattern $late_gates {
      if {[regexp $pattern [$gate getName]]} {
        set matched 1
      }
    }
    set registers [registers_below $gate]
    if {!$matched || ![llength $registers]} {
      continue
    }
    set before [mean_arrival $registers]
    set arrival $before
    for {set step 0} {$step < 6} {incr step} {
      set shortfall [expr {$mean + $late_gate_skew - $arrival}]
      set best ""
      dict for {cell delays} $delay_estimates {
        set delay [lindex $delays 0]
        if {$delay <= $shortfall + 4 && ($best eq "" || $delay > $best_delay)} {
          set best $cell
          set best_delay $delay
        }
      }
      if {$best eq "" || $shortfall < 6} {
        break
      }
      delay_pin [$gate findITerm CLK] $best late_gate_delay
      estimate_parasitics -placement
      set arrival [mean_arrival $registers]
    }
    puts [format "cts: %s: %d registers from %.1f to %.1f ps at SS against the mean of %.1f ps" \
      [$gate getName] [llength $registers] $before $arrival $mean]
    incr late_count
  }
  puts "cts: $late_count gates clocked late"
}

# Legalize the tree, the repeaters and the delay cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report insertion delay, skew and the macro offset at both corners
proc tree_report {nets macro_clocks} {
  set table [dict create]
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
    foreach iterm $macro_clocks {
      dict set table [[$iterm getInst] getName] $corner [expr {$mean - [${corner}_arrival $iterm]}]
    }
  }
  dict for {name offsets} $table {
    puts [format "offset: %s %.1f ps at SS, %.1f ps at FF" $name [dict get $offsets slow] [dict get $offsets fast]]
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

# Trim the SRAM clocks that the repair left early of the offset at either corner, against the
# register mean after repair, and legalize the delay cells
unset_timing_derate
estimate_parasitics -placement
set targets [macro_targets $nets]
foreach iterm $macro_clocks {
  delay_macro_clock $iterm $targets [dict get $hung_pins $iterm]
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
