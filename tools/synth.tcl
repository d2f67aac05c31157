# Synthesis

# Arguments: output folder, RTL file list
lassign $argv out_dir file_list
source flow/settings.tcl
file mkdir $out_dir
set_thread_count $flow_threads

# Read the slow-corner libraries, the macro last
foreach lib [liberty_files $synth_corner $flow_vts] {
  read_liberty $lib
}
set_dont_use $synth_dont_use

# Read the technology for wire estimates
read_lef $tech_lef
foreach lef [lef_files $flow_vts] {
  read_lef $lef
}

# Read the RTL of the file list
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} {
    continue
  }
  lappend sources $line
}
close $list_file
read_rtl -top $design_top -ignore_assertions {*}$sources

# Keep the modules of the loop cluster apart, so that their cells carry the instance path and the
# floorplan can gather them into the cluster's region
set_keep_hierarchy $synth_kept_modules

# Keep every register of the RTL under its own name, storing the true value
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Leave the clock tree out of the port paths, because the port budgets count from the mean clock
# arrival at the registers once the tree is built
set_layout_estimate -figures {latency 0}

# Read the functional constraints that layout reads too
read_sdc -read_dir /opt/signoff $synth_sdc
foreach extra $synth_extra_sdc {
  read_sdc -read_dir /opt/signoff $extra
}

# Keep the instantiated clock gates, enabled ones included
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synthesis: keeping [llength $clock_gates] clock gates"
set_dont_touch $clock_gates

# Synthesize at high effort, with the inner stages for the equivalence check
synthesize -effort high -stages $out_dir/stages

# Write the netlist and the reports
write_netlist -flat -paths $out_dir/$design_top.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_worst_slack -max > $out_dir/slack.txt
