# Timing model against flat timing

source flow/settings.tcl
set views $::env(VIEWS_DIR)
set out $::env(COMPARE_DIR)
file mkdir $out

# Port groups: name, direction and port pattern
set groups {
  cmd_in input cmd_*
  cmd_out output cmd_*
  res_in input res_*
  res_out output res_*
  pix_out output pix_*
  rst_n input rst_n
  bist_in input bist_*
  bist_out output bist_*
}

# Copy the mode's constraints without the reference pin, so that port delays count from the clock
# edge at the clk port, as at a top that reads the model. No figure below depends on their values.
# The model side also drops the derates and the design name, which belong to the flat netlist.
proc port_constraints {path model} {
  set in [open $path]
  set text [read $in]
  close $in
  regsub -all { -reference_pin \[get_pins \{[^\}]*\}\]} $text "" text
  set lines {}
  foreach line [split $text "\n"] {
    if {$model && [regexp {^(current_design|set_timing_derate)} $line]} {
      continue
    }
    lappend lines $line
  }
  return [join $lines "\n"]
}

# Collect each port's delays from the constraints: {port {max value min value}}
proc port_delays {text} {
  set delays {}
  foreach line [split $text "\n"] {
    if {[regexp {^set_(input|output)_delay ([-0-9.]+) .* -(max|min) .*\[get_ports \{([^\}]+)\}\]} $line -> kind value bound port]} {
      dict set delays $port $bound $value
    }
  }
  return $delays
}

# Measure every group on the linked design against the clock edge at the clk port: the latest
# arrival before the edge that inputs may take (setup) and the time after it that they must hold,
# the latest and earliest output arrivals, and the clock insertion. Both sides count the clock
# uncertainty and the port drivers of the constraints, so these cancel in the difference.
proc measure {delays} {
  global groups
  set clock [get_clocks clk]
  set period [get_property $clock period]
  set figures {}
  foreach {group direction pattern} $groups {
    set values {setup {} hold {} late {} early {}}
    foreach port [get_ports $pattern -filter "direction == $direction"] {
      set name [get_full_name $port]
      if {![dict exists $delays $name max] || $name in $::held_ports} {
        continue
      }
      set slack_max [get_property $port slack_max]
      set slack_min [get_property $port slack_min]
      set max [dict get $delays $name max]
      set min [dict get $delays $name min]

      # Skip an input whose fanout reaches no check, since its slack then reads as minus its delay
      if {$direction eq "input" && abs($slack_max + $max) < 1e-6} {
        continue
      }
      if {$direction eq "input"} {
        set kinds [list setup [expr {$period - $max - $slack_max}] hold [expr {$min - $slack_min}]]
      } else {
        set kinds [list late [expr {$period - $max - $::setup_uncertainty - $slack_max}] \
          early [expr {$slack_min - $min + $::hold_uncertainty}]]
      }
      foreach {kind value} $kinds slack [list $slack_max $slack_min] {
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
          dict lappend values $kind $value
        }
      }
    }
    dict for {kind list} $values {
      if {[llength $list]} {
        set pick [expr {$kind eq "early" ? "min" : "max"}]
        dict set figures $group $kind [tcl::mathfunc::$pick {*}$list]
      }
    }
  }

  # Read the insertion of the clock, a model's internal latency included
  utl::redirectStringBegin
  report_clock_latency -clock clk -include_internal_latency -digits 2
  set text [utl::redirectStringEnd]
  puts $text
  dict set figures clock_report $text
  return $figures
}

# Measure one side in a session of its own
if {[info exists ::env(COMPARE_SIDE)]} {
  set side $::env(COMPARE_SIDE)
  set corner $::env(COMPARE_CORNER)
  set kit_corner [dict get {slow SS fast FF} $corner]
  suppress_message STA 1212
  read_lef $tech_lef

  if {$side eq "flat"} {
    foreach lib [liberty_files $kit_corner $flow_vts] {
      read_liberty $lib
    }
    foreach lef [lef_files $flow_vts] {
      read_lef $lef
    }
    read_verilog $views/ipred.v
    link_design ipred
    read_spef $views/ipred_$corner.spef
    set text [port_constraints $views/ipred_func.sdc 0]
  } else {
    # Wrap one instance of the model, with a port for every port of the block
    read_liberty $views/ipred_$corner.lib
    read_liberty [lindex [liberty_files $kit_corner [lindex $flow_vts 0]] 1]
    read_lef $views/ipred.lef
    set in [open $views/ipred.v]
    set header [read $in 20000]
    close $in
    set declarations [regexp -all -line -inline {^ *(?:input|output)[^;]*;} [lindex [split $header ")"] 0][string range $header [string first ");" $header] end]]
    set names {}
    foreach declaration $declarations {
      lappend names [lindex [string trimright $declaration ";"] end]
    }
    set wrapper $out/ipred_model_top.v
    set file [open $wrapper w]
    puts $file "module ipred_model_top ([join $names {, }]);"
    puts $file [join $declarations "\n"]
    puts $file "  ipred u_ipred ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design ipred_model_top
    set text [port_constraints $views/ipred_func.sdc 1]
  }

  # Read the constraints from the copy
  set sdc $out/func_${side}_$corner.sdc
  set file [open $sdc w]
  puts $file $text
  close $file
  read_sdc $sdc
  set delays [port_delays $text]
  set held_ports [regexp -all -inline {set_case_analysis [01] \[get_ports \{([^\}]+)\}\]} $text]
  set held_ports [lmap {line port} $held_ports {set port}]
  regexp {set_clock_uncertainty -setup ([0-9.]+)} $text -> setup_uncertainty
  regexp {set_clock_uncertainty -hold ([0-9.]+)} $text -> hold_uncertainty
  set figures [measure $delays]

  # Measure the flat side again in mode bist, which differs from func in bist_mode alone, and
  # then without on-chip variation, to tell its share of a difference
  if {$side eq "flat"} {
    set_case_analysis 1 [get_ports bist_mode]
    dict set figures bist [measure $delays]
    set_case_analysis 0 [get_ports bist_mode]
    unset_timing_derate
    dict set figures no_derate [measure $delays]
  }

  # Measure the model again with the global derates of the constraints, as a top would apply them
  if {$side eq "model"} {
    foreach line [regexp -all -line -inline {^set_timing_derate -(?:early|late) [0-9.]+$} [port_constraints $views/ipred_func.sdc 0]] {
      eval $line
    }
    dict set figures derated [measure $delays]
  }

  # Save the figures for the table
  set file [open $out/figures_${side}_$corner.tcl w]
  puts $file [list set figures $figures]
  close $file
  puts "compare_model: $side $corner measured"
  exit
}

# Read the rising-edge insertion range from a clock latency report, into the figures
proc insertion {figures} {
  set text [dict get $figures clock_report]
  if {[regexp {rise -> rise.*?\n *([-0-9.]+) +([-0-9.]+) latency} $text -> early late]} {
    dict set figures clock early $early
    dict set figures clock late $late
  }
  return $figures
}

# Measure both sides at each corner, each in a session of its own
set openroad [info nameofexecutable]
set threads 4
if {[info exists ::env(COMPARE_THREADS)]} {
  set threads $::env(COMPARE_THREADS)
}
foreach corner {slow fast} {
  foreach side {flat model} {
    puts "compare_model: measuring the $side side at $corner, log in $out/${side}_$corner.log"
    if {[catch {exec env COMPARE_SIDE=$side COMPARE_CORNER=$corner $openroad -no_init -threads $threads \
        -exit [info script] > $out/${side}_$corner.log 2>@1} message]} {
      puts "compare_model: FAILED at the $side side at $corner: $message"
      exit 1
    }
    source $out/figures_${side}_$corner.tcl
    foreach variant {no_derate bist derated} {
      if {[dict exists $figures $variant]} {
        dict set figures $variant [insertion [dict get $figures $variant]]
      }
    }
    set measured($side,$corner) [insertion $figures]
  }
}

# Write one table a corner
set rows {
  cmd_in setup "setup before the edge" cmd_in hold "hold after the edge"
  res_in setup "setup before the edge" res_in hold "hold after the edge"
  rst_n setup "setup before the edge" rst_n hold "hold after the edge"
  bist_in setup "setup before the edge" bist_in hold "hold after the edge"
  cmd_out late "latest output" cmd_out early "earliest output"
  res_out late "latest output" res_out early "earliest output"
  pix_out late "latest output" pix_out early "earliest output"
  bist_out late "latest output" bist_out early "earliest output"
  clock early "earliest insertion" clock late "latest insertion"
}
set report [open $out/compare.rst w]
foreach corner {slow fast} {
  set flat $measured(flat,$corner)
  set model $measured(model,$corner)
  set lines [list ".. list-table:: Mode func, [dict get {slow SS fast FF} $corner] corner (ps)" \
    "   :header-rows: 1" "" \
    "   * - Ports" "     - Figure" "     - Model" "     - Flat" "     - Difference" "     - Model with OCV" "     - Flat without OCV" "     - Flat in bist"]
  foreach {group kind text} $rows {
    set cells {}
    foreach figures [list $model $flat] {
      lappend cells [expr {[dict exists $figures $group $kind] ? [format %.1f [dict get $figures $group $kind]] : "none"}]
    }
    lassign $cells model_value flat_value
    set difference ""
    if {[string is double -strict $model_value] && [string is double -strict $flat_value]} {
      set difference [format %+.1f [expr {$model_value - $flat_value}]]
    }
    set extra {}
    foreach {figures variant} [list $model derated $flat no_derate $flat bist] {
      set other [dict get $figures $variant]
      lappend extra [expr {[dict exists $other $group $kind] ? [format %.1f [dict get $other $group $kind]] : "none"}]
    }
    lappend lines "   * - $group" "     - $text" "     - $model_value" "     - $flat_value" "     - $difference" \
      {*}[lmap value $extra {format "     - %s" $value}]
  }
  puts $report [join $lines "\n"]
  puts $report ""
  puts $report "Clock latency, model:\n[dict get $model clock_report]\nClock latency, flat:\n[dict get $flat clock_report]\n"
  puts [join $lines "\n"]
}
close $report
puts "compare_model: tables in $out/compare.rst"
