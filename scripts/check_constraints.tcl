# Constraint check of a placed DEF

source flow/settings.tcl
set mode $::env(CHECK_MODE)
set def_file $::env(CHECK_DEF)
set sdc_file constraints/$mode.sdc
if {[info exists ::env(CHECK_SDC)]} {
  set sdc_file $::env(CHECK_SDC)
}

# Read the design at the slow corner
foreach lib [liberty_files SS $flow_vts] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [lef_files $flow_vts] {
  read_lef $lef
}
read_def $def_file

# Read the mode's constraints, and fail on an error or any warning, such as a name that matches nothing
sta::redirect_string_begin
set failed [catch {read_sdc $sdc_file} message]
set warnings [string trim [sta::redirect_string_end]]
if {$failed} {
  puts $warnings
  puts "check_constraints: FAIL $mode: $message"
  exit 1
}
if {$warnings ne ""} {
  puts $warnings
  puts "check_constraints: FAIL $mode: the constraints warn"
  exit 1
}
puts "check_constraints: ok   $mode: every constraint matches"

# Hold scan_en at the scan flops' SE pins instead of the port in shift. The kit's clock gates
# give CLK to GCLK one unconditioned arc, the only rising one, beside a falling arc when
# (ENA) + (!ENA * SE), and OpenSTA drops the unconditioned arc while that condition is held at 1,
# so with SE held the registers behind every gate would be unconstrained. scan_en does not change
# in shift, so its paths to the gates' SE pins are false.
if {$mode eq "shift"} {
  set scan_enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == SE"]
  set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == SE"]
  if {![llength $scan_enables] || ![llength $gate_enables]} {
    puts "check_constraints: FAIL $mode: no scan flop or clock gate SE pin found"
    exit 1
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $scan_enables
  set_false_path -to $gate_enables
  puts "check_constraints: ok   $mode: scan_en held on [llength $scan_enables] scan flops, false path to [llength $gate_enables] clock gate SE pins"
}

# Fail on unconstrained endpoints
set checks {-no_clock -multiple_clock -loops -generated_clocks -unconstrained_endpoints}
sta::redirect_string_begin
check_setup -verbose {*}$checks
set report [sta::redirect_string_end]
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $report -> unconstrained
if {$unconstrained > 0} {
  puts $report
  puts "check_constraints: FAIL $mode: $unconstrained unconstrained endpoints"
  exit 1
}
if {[regexp -line {^Warning: There (is|are) \d+ (register|clock|combinational|generated)} $report]} {
  puts $report
  puts "check_constraints: FAIL $mode: unclocked registers, several clocks on one pin, loops or lost generated clocks"
  exit 1
}
puts "check_constraints: ok   $mode: endpoints constrained, no unclocked register, loop or clash of clocks"
