# Finishing

source flow/backend.tcl
set_thread_count $flow_threads
open_corners route 1
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set block [ord::get_db_block]
file mkdir $build/final

# Fill every gap in the rows, decaps first, so that each n-well reaches a tap
set fill_cells [fill_cells]
filler_placement $fill_cells
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Check the route once more with the fill in place
set markers [router_markers $build/final/markers.rpt]
puts "final: $markers router violations with the fill in place"
check_wiring

# Write the database, the DEF and the netlist before any extraction, which drops the router's patches
write_db $build/final/ipred.odb
write_def $build/final/ipred.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $build/final/ipred.v

# Time the extracted layout at both corners
extract_parasitics -for_timing
report_slack final
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/final/setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/final/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final/limits.txt
report_design_area
