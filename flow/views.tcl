# Hand-off views of one corner

source flow/backend.tcl
set_thread_count $flow_threads
set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views/sdc

# Copy the constraints without the input drivers, which a timing model would count into every arc
foreach path [glob constraints/*.sdc] {
  set in [open $path]
  set out [open $views/sdc/[file tail $path] w]
  foreach line [split [read $in] "\n"] {
    if {![string match "*set_driving_cell*" $line]} {
      puts $out $line
    }
  }
  close $in
  close $out
}

# Read this corner's libraries alone, so that no other corner's delays reach its view
foreach lib [liberty_files [dict get {slow SS fast FF} $corner] $flow_vts] {
  read_liberty $lib
}
read_db $build/eco/ipred.odb
read_wire_values
set layout_sdc $views/sdc/func.sdc
read_constraints 1
set_extraction_rules_file $platform_dir/rcx_patterns.rules

# Extract the routed wires and write the parasitics and the timing model
extract_parasitics
write_spef $views/ipred_$corner.spef
read_spef $views/ipred_$corner.spef
write_timing_model -library_name ipred_$corner $views/ipred_$corner.lib
puts "views: $corner parasitics and timing model written"

# Write the abstract, the netlist and the constraints once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef $views/ipred.lef
  write_verilog -remove_cells [concat $tap_master [fill_cells]] $views/ipred.v
  write_sdc $views/ipred.sdc
  puts "views: abstract, netlist and constraints written"
}
