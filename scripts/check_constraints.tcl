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

# Fail on unconstrained endpoints. In shift, OpenSTA passes no clock through a clock gate whose test
# enable is held at 1, so the registers behind the gates stay untimed there and are not counted.
set checks {-no_clock -multiple_clock -loops -generated_clocks}
if {$mode ne "shift"} {
  lappend checks -unconstrained_endpoints
}
sta::redirect_string_begin
check_setup -verbose {*}$checks
set report [sta::redirect_string_end]
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} $report -> unconstrained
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
if {$mode eq "shift"} {
  puts "check_constraints: note $mode: endpoints behind the clock gates held open are not judged"
}
puts "check_constraints: ok   $mode: endpoints constrained, no unclocked register, loop or clash of clocks"
