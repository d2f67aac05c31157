# Timing of the hand-off views

source flow/settings.tcl
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set label "views_timing: $mode $corner"

# Stop with a message and a failing exit code
proc fail {text} {
  global label
  puts "$label FAILED: $text"
  exit 1
}

# Check that every input is present
set kit_corner [dict get {slow SS fast FF} $corner]
set libraries [liberty_files $kit_corner $flow_vts]
set netlist $views/ipred.v
set parasitics $views/ipred_$corner.spef
set constraints $views/ipred_$mode.sdc
foreach path [concat $libraries [list $tech_lef] [lef_files $flow_vts] [list $netlist $parasitics $constraints]] {
  if {![file readable $path]} {
    fail "$path is missing"
  }
}

# Read this corner's libraries alone, since a second corner's delays would leak into this one.
# The kit's warning on its output pin timing groups is silenced.
suppress_message STA 1212
foreach lib $libraries {
  read_liberty $lib
}

# Read the cell abstracts, which the netlist reader needs for its database
read_lef $tech_lef
foreach lef [lef_files $flow_vts] {
  read_lef $lef
}

# Read and link the netlist
read_verilog $netlist
link_design ipred

# Read the parasitics and the constraints, failing on any warning or error that they bring
foreach {step path} [list read_spef $parasitics read_sdc $constraints] {
  puts "$label: $step $path"
  utl::teeStringBegin
  set status [catch {$step $path} message]
  set text [utl::teeStringEnd]
  if {$status} {
    fail "$step stopped: $message"
  }
  set problems [regexp -all -line -inline {^\[(WARNING|ERROR)[^\n]*} $text]
  if {[llength $problems]} {
    fail "$step reported [expr {[llength $problems] / 2}] problems, the first: [lindex $problems 0]"
  }
}

# Require a clock with a source
set clocks [all_clocks]
if {![llength $clocks]} {
  fail "no clock is defined"
}
foreach clock $clocks {
  if {![llength [get_property $clock sources]]} {
    fail "clock [get_name $clock] has no source"
  }
}

# Count unconstrained endpoints and unclocked registers
utl::redirectStringBegin
check_setup -verbose
set text [utl::redirectStringEnd]
puts $text
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $text -> unconstrained
set unclocked 0
regexp {There (?:is|are) (\d+) unclocked register} $text -> unclocked

# Count the register clock pins with a finite clock arrival. check_setup counts no unclocked
# register where a disabled arc stops the clock, because the clock network still reaches the pin.
set register_pins [all_registers -clock_pins]
set clocked 0
foreach pin $register_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && ![catch {expr {abs($arrival) < 1e20}} finite] && $finite} {
    incr clocked
  }
}
puts "$label: $clocked of [llength $register_pins] register clock pins clocked"

# Report the worst paths and the summary line
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
puts [format "%s: clocks %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, unconstrained endpoints %d, unclocked register pins %d" \
  $label [join [lmap clock $clocks {get_name $clock}] " "] \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] $unconstrained $unclocked]

# Fail on any endpoint or register that the constraints leave untimed
if {$unconstrained || $unclocked || $clocked < [llength $register_pins]} {
  fail "$unconstrained unconstrained endpoints, $unclocked unclocked register pins, [expr {[llength $register_pins] - $clocked}] register clock pins without a clock arrival"
}
