# Clock tree slew and macro clock offset

# Read the settings of this run from the environment
foreach name {CLOCK_STEP CLOCK_DEF CLOCK_SPEF PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    puts "check_clock: FAIL: $name is not set"
    exit 1
  }
  set [string tolower $name] $::env($name)
}
proc fail {message} {
  puts "check_clock: FAIL: $message"
  exit 1
}
if {![file exists $clock_def]} {
  fail "$clock_def is missing; the routed layout comes from the flow's route and final stages"
}

# Read the technology, the cells of every threshold voltage and the macro
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef

# Extract the parasitics once, for every mode and corner to read
if {$clock_step eq "extract"} {
  read_def $clock_def
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $clock_spef
  if {![file exists $clock_spef] || [file size $clock_spef] == 0} {
    fail "extraction wrote no parasitics, so $clock_def has no routed wires"
  }
  puts "check_clock: parasitics of $clock_def in $clock_spef"
  exit 0
}

# Read one corner's Liberty files, the macro's last
foreach name {CLOCK_MODE CLOCK_SDC CLOCK_CORNER CLOCK_TARGETS CLOCK_TOLERANCE_PCT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
  set [string tolower $name] $::env($name)
}
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach family [list AO_${vt}_${clock_corner}_nldm_211120.lib.gz INVBUF_${vt}_${clock_corner}_nldm_220122.lib.gz \
      OA_${vt}_${clock_corner}_nldm_211120.lib.gz SIMPLE_${vt}_${clock_corner}_nldm_211120.lib.gz \
      SEQ_${vt}_${clock_corner}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$family
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_def $clock_def
if {$clock_spef ne "none"} {
  read_spef $clock_spef
} else {
  puts "check_clock: no parasitics read, so wires are not counted"
}
if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-15} {
  fail "the time unit is not 1 ps"
}

# Record every clock-path slew limit that the constraints set, as they evaluate it
set clock_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    lappend ::clock_limits [lindex [lsearch -all -inline -not -glob $args -*] 0]
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
set ::clock_tree_built 1
read_sdc $clock_sdc

# Hold scan_en at the scan flops' SE pins instead of the port in shift. The kit's clock gates
# give CLK to GCLK one unconditioned arc, the only rising one, beside a falling arc when
# (ENA) + (!ENA * SE), and OpenSTA drops the unconditioned arc while that condition is held at 1,
# so with SE held the registers behind every gate would have no arrival.
set scan_flops [get_cells -filter "ref_name =~ SDF*"]
if {![llength $scan_flops]} {
  fail "no scan flop in $clock_def"
}
if {$clock_mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]
}
if {[info exists ::env(CLOCK_EXTRA_SDC)]} {
  read_sdc $::env(CLOCK_EXTRA_SDC)
}
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition
set label "$clock_mode $clock_corner"
set misses 0

# Propagate every clock, and take nominal delays, since the offset target carries no derate
set_propagated_clock [all_clocks]
unset_timing_derate

# Collect every pin on a clock net: buffers, gates, the mux and the clock pins
set tree_pins {}
foreach net [sta::find_all_clk_nets] {
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
      fail "clock pin $name is not in the timing network"
    }
    lappend tree_pins $pin
  }
}
if {![llength $tree_pins]} {
  fail "$label: no clock net found"
}

# Read the slew at every tree pin and hold it to the tightest clock-path limit
set worst_slew 0.0
set worst_pin ""
foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "check_clock: %s: %d clock tree pins, worst slew %.1f ps at %s" $label [llength $tree_pins] $worst_slew $worst_pin]
if {[llength $clock_limits]} {
  set limit [tcl::mathfunc::min {*}$clock_limits]
  set over 0
  foreach pin $tree_pins {
    if {[get_property $pin slew_max] > $limit} {
      if {$over < 5} {
        puts [format "check_clock: %s: slew %.1f ps at %s is over the limit of %.1f ps" $label [get_property $pin slew_max] [get_full_name $pin] $limit]
      }
      incr over
    }
  }
  puts [format "check_clock: %s: %d of %d tree pins over the clock-path slew limit of %.1f ps" $label $over [llength $tree_pins] $limit]
  if {$over} {
    incr misses
  }
} else {
  puts "check_clock: $label: the constraints set no set_max_transition -clock_path, so clock slew is not judged"
}

# Midway between early and late rising arrival at a clock pin, or none where the timer has no
# finite arrival
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  foreach value [list $early $late] {
    if {![string is double -strict $value] || [catch {expr {abs($value) < 1e20}} finite] || !$finite} {
      return none
    }
  }
  expr {($early + $late) / 2.0}
}

# Insertion delay and skew of the register tree, leaving out macros and clock gates
set register_latencies {}
set macro_pins {}
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[[[sta::sta_to_db_inst $cell] getMaster] getType] eq "BLOCK"} {
    lappend macro_pins $pin
    continue
  }
  set gate 0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set gate 1
    }
  }
  if {!$gate} {
    set latency [arrival $pin]
    if {[string is double -strict $latency] && abs($latency) < 1e20} {
      lappend register_latencies $latency
    } else {
      incr unclocked
    }
  }
}
if {![llength $register_latencies]} {
  fail "$label: no register clock pins"
}

# Require an arrival at every scan flop, which is every register of the design
puts "check_clock: $label: [llength $register_latencies] registers with a clock arrival, $unclocked without, [llength $scan_flops] scan flops in the layout"
if {[llength $register_latencies] < [llength $scan_flops]} {
  fail "$label: [llength $register_latencies] registers have a clock arrival, fewer than the [llength $scan_flops] scan flops"
}
set mean [expr {[tcl::mathop::+ {*}$register_latencies] / [llength $register_latencies]}]
set earliest [tcl::mathfunc::min {*}$register_latencies]
set latest [tcl::mathfunc::max {*}$register_latencies]
puts [format "check_clock: %s: %d registers, insertion delay %.1f ps mean, %.1f to %.1f ps, skew %.1f ps (no target)" \
  $label [llength $register_latencies] $mean $earliest $latest [expr {$latest - $earliest}]]

# Early offset of the macro clock pins against the register mean, where a target is given
if {[llength $macro_pins]} {
  set offsets {}
  foreach pin $macro_pins {
    set latency [arrival $pin]
    if {$latency eq "none"} {
      fail "$label: macro clock pin [get_full_name $pin] has no arrival"
    }
    lappend offsets [list [expr {$mean - $latency}] [get_full_name $pin]]
  }
  set offsets [lsort -real -index 0 $offsets]
  foreach item [lsort -index 1 $offsets] {
    puts [format "offset: %s: %s %.1f ps" $label [lindex $item 1] [lindex $item 0]]
  }

  # Report the slew at each macro clock pin, which a gate of its own or a repeater drives
  foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macro_pins] {
    puts [format "macro_slew: %s: %s %.1f ps" $label [get_full_name $pin] [get_property $pin slew_max]]
  }
  lassign [lindex $offsets 0] smallest smallest_pin
  lassign [lindex $offsets end] largest largest_pin
  puts [format "check_clock: %s: %d macro clock pins, early offset %.1f ps (%s) to %.1f ps (%s)" \
    $label [llength $macro_pins] $smallest $smallest_pin $largest $largest_pin]
  if {[dict exists $clock_targets $clock_corner]} {
    set target [dict get $clock_targets $clock_corner]
    set low [expr {$target * (1.0 - $clock_tolerance_pct / 100.0)}]
    set high [expr {$target * (1.0 + $clock_tolerance_pct / 100.0)}]
    if {$smallest < $low || $largest > $high} {
      puts [format "check_clock: %s: early offset outside %.1f to %.1f ps (about %.0f ps)" $label $low $high $target]
      incr misses
    } else {
      puts [format "check_clock: %s: early offset within %.1f to %.1f ps (about %.0f ps)" $label $low $high $target]
    }
  } else {
    puts "check_clock: $label: no offset target at this corner, not judged"
  }
} else {
  puts "check_clock: $label: no macro clock pin on this clock"
}

if {$misses} {
  fail "$label: $misses misses"
}
puts "check_clock: $label: PASS"
