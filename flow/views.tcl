# Hand-off views of one corner

source flow/backend.tcl
set_thread_count $flow_threads
set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views/sdc

# Replace the writer's first line of a view with a header that says what generated it
proc stamp_view {path open close text} {
  set in [open $path]
  set lines [split [read $in] "\n"]
  close $in
  while {[string match "*generated-by:*" [lindex $lines 0]] || [string match "# libraries:*" [lindex $lines 0]]} {
    set lines [lrange $lines 1 end]
  }
  set out [open $path w]
  foreach line [split $text "\n"] {
    puts $out "$open $line$close"
  }
  puts -nonewline $out [join $lines "\n"]
  close $out
}

# Read this corner's libraries alone, so that no other corner's delays reach its view
foreach lib [liberty_files [dict get {slow SS fast FF} $corner] $flow_vts] {
  read_liberty $lib
}
# The layout of the views, after the scripted ECO unless another stage is named
set views_from eco
if {[info exists ::env(VIEWS_FROM)]} {
  set views_from $::env(VIEWS_FROM)
}
read_db $build/$views_from/ipred.odb
read_wire_values
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics

# Write a mode's constraints with the port budgets resolved against the routed tree, in a
# session of its own, since the constraints of two modes don't mix
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  set layout_sdc $sdc_dir/$mode.sdc
  read_constraints 1
  set note ""

  # Hold scan_en at the scan flops' SE pins instead of the port in shift. The kit's clock gates
  # give CLK to GCLK one unconditioned arc, the only rising one, beside a falling arc when
  # (ENA) + (!ENA * SE), and OpenSTA drops the unconditioned arc while that condition is held at 1,
  # so with SE held the registers behind every gate would be unclocked. scan_en does not change
  # in shift, so its paths to the gates' SE pins are false.
  if {$mode eq "shift"} {
    set scan_enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == SE"]
    set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == SE"]
    if {![llength $scan_enables] || ![llength $gate_enables]} {
      puts "views: FAILED: no scan flop or clock gate SE pin found"
      exit 1
    }
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 $scan_enables
    set_false_path -to $gate_enables
    set note "\nscan_en is held at 1 on the scan flops' SE pins, not at the port, so that OpenSTA clocks the registers behind the clock gates.\nscan_en does not change in shift, so the paths to the clock gates' SE pins are false."
    puts "views: scan_en held on [llength $scan_enables] scan flops, [llength $gate_enables] clock gate SE pins left free"
  }

  write_sdc $views/ipred_$mode.sdc
  stamp_view $views/ipred_$mode.sdc "#" "" \
    "Constraints of mode $mode, written by make views from $sdc_dir/$mode.sdc on the routed layout.\nPort budgets count from the mean clock arrival at the registers, the clock arrival at the -reference_pin register.$note"
  puts "views: $mode constraints written"
  exit
}

# Copy the constraints without the input drivers, which a timing model would count into every arc
# (a grade's folder of constraints too, which reads the release's files from its parent)
foreach path [concat [glob constraints/*.sdc] [glob -nocomplain constraints/*/*.sdc]] {
  set copy $views/sdc/[string range $path [string length constraints/] end]
  file mkdir [file dirname $copy]
  set in [open $path]
  set out [open $copy w]
  foreach line [split [read $in] "\n"] {
    if {![string match "*set_driving_cell*" $line]} {
      puts $out $line
    }
  }
  close $in
  close $out
}
set layout_sdc $views/sdc[string range $sdc_dir [string length constraints] end]/func.sdc
read_constraints 1

# Write the parasitics and the timing model
write_spef $views/ipred_$corner.spef
read_spef $views/ipred_$corner.spef
write_timing_model -library_name ipred_$corner $views/ipred_$corner.lib
stamp_view $views/ipred_$corner.lib "/*" " */" \
  "Timing model of ipred in mode func at the [dict get {slow SS fast FF} $corner] corner, written by make views from the routed layout.\nInputs are modelled without a driving cell."
puts "views: $corner parasitics and timing model written"

# Write the abstract and the netlist once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/ipred.lef
  stamp_view $views/ipred.lef "#" "" \
    "Abstract of ipred, written by make views from the routed layout.\nEvery routing layer that the block uses is an obstruction over the whole block."
  write_verilog -remove_cells [concat $tap_master [fill_cells]] $views/ipred.v
  puts "views: abstract and netlist written"
}
