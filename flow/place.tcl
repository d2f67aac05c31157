# Placement repair and timing

source flow/open.tcl
open_stage gplace
set block [ord::get_db_block]

# Buffer the ports, then repair slew, load and fanout, the scan enable's tree included. Lift the
# case analysis on scan_en meanwhile, since a port held constant carries no slew and its tree
# would be built for load alone.
unset_case_analysis [get_ports scan_en]
buffer_ports
repair_design -case_ports
set_case_analysis 0 [get_ports scan_en]

lassign [hold_enable_tree 1] cells nets
puts "place: scan enable tree of $cells cells on $nets nets"

# Drop the density limit over the shifter before legalizing, because the legalizer takes a partial
# blockage as a hard one and refuses the taps under it; global placement has spread the cells already
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# Legalize
join_loop_cluster
detailed_placement
check_placement -verbose

# Repair setup at the slow corner; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup
hold_enable_tree 0
join_loop_cluster
detailed_placement

# Repair the slew that legalizing left after the setup repair moved cells, the scan enable's
# included, then repair setup again with the tree held, and legalize
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
hold_enable_tree 1
estimate_parasitics -placement
repair_timing -setup
hold_enable_tree 0
join_loop_cluster
detailed_placement
check_placement -verbose

# Check the supplies with every cell in its row
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
puts "place: every supply pin on the grid"

# Stop on a scan enable pin over its slew limit with scan_en switching
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_check_types -max_slew -violators -digits 1 > $build/place/scan_enable_slew.txt
set report [open $build/place/scan_enable_slew.txt]
set slow_pins [llength [regexp -all -inline -line {/SE\s.*VIOLATED} [read $report]]]
close $report
set enable_pins [get_pins -hierarchical */SE]
set worst_slew [tcl::mathfunc::max {*}[lmap pin $enable_pins { get_property $pin slew_max }]]
set_case_analysis 0 [get_ports scan_en]
if {$slow_pins > 0} {
  error "place: $slow_pins scan enable pins over their slew limit, worst [format %.1f $worst_slew] ps"
}
puts "place: scan enable slew at most [format %.1f $worst_slew] ps at [llength $enable_pins] pins"

# Report setup at the slow corner, with scan flops, clock gates, derates and uncertainty
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/place/paths.txt
report_tns > $build/place/tns.txt
report_design_area

# Report the worst path into each unit, for the owners of the RTL
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 30000 -endpoint_path_count 1 -slack_max 0] {
  set pin [get_full_name [$path pin]]
  set unit [lindex [split $pin ./] 0]
  if {![dict exists $worst $unit]} {
    dict set worst $unit [$path pin]
  }
}
close [open $build/place/unit_paths.txt w]
dict for {unit pin} $worst {
  set report [open $build/place/unit_paths.txt a]
  puts $report "== $unit"
  close $report
  report_checks -path_delay max -to $pin -fields {input_pin slew cap fanout} -digits 1 >> $build/place/unit_paths.txt
}
puts "place: [dict size $worst] units with failing endpoints, worst paths in unit_paths.txt"
puts "place: setup WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps"

# Estimate the congestion from a global route
global_route -allow_congestion -verbose -congestion_report_file $build/place/congestion.rpt
puts "place: global route done"

save_stage place
