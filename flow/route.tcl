# Routing

source flow/backend.tcl
source flow/settings/route.tcl
variant_settings route
set_thread_count $flow_threads
open_corners cts 1
set_extraction_rules_file $platform_dir/rcx_patterns.rules
file mkdir $build/route

# Hold some capacity back for the detailed router
foreach {layers share} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $share
}

# Route globally; an overflow stops the stage
set congestion [expr {$route_allow_congestion ? "-allow_congestion" : ""}]
global_route -congestion_report_file $build/route/congestion.rpt -verbose {*}$congestion
estimate_parasitics -global_routing
report_slack route_global

# Repair setup and hold on the global routes with the scan enable's tree held, then slew with
# scan_en switching, then legalize and update the routes
hold_enable_tree 1
repair_timing -setup
repair_timing -hold -hold_margin $route_hold_margin
hold_enable_tree 0
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/route/congestion_repair.rpt {*}$congestion
estimate_parasitics -global_routing
report_slack route_global_repaired

# Check antennas on the global routes and repair them before the detailed route
set antennas [check_antennas]
puts "route: $antennas antenna violations on the global routes"
if {$antennas > 0} {
  repair_antennas "" -jumper_only
}

# Route in detail, signals and clocks up to the top signal layer
detailed_route -top_routing_layer $route_top_layer -droute_time_limit $route_time_limit \
  -output_drc $build/route/drc.rpt
set markers [router_markers $build/route/markers_routed.rpt]
puts "route: $markers router violations after the detailed route"
check_wiring
puts "route: [check_antennas] antenna violations after the detailed route"

# Repair timing on extracted wires, routing again after each round
hold_enable_tree 1
repair_routed_timing -rounds $route_repair_rounds -hold_margin $route_hold_margin \
  -route_args [list -top_routing_layer $route_top_layer]
hold_enable_tree 0
extract_parasitics -for_timing
report_slack route

# Check the route: router violations, antennas, opens and supply pins
set markers [router_markers $build/route/markers.rpt]
puts "route: $markers router violations"
puts "route: [check_antennas] antenna violations"
check_wiring
global_connect
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/route/setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/route/hold.txt
report_design_area

save_stage route
