# Port budgets on the test clock

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set test_budget [expr {0.4 * [get_property [get_clocks scan_clk] period]}]

# Every input but the test clock, the idle main clock among them
set shift_in [get_ports * -filter "direction == input && name != scan_clk"]
set_input_delay {*}$outside -max $test_budget $shift_in
set_input_delay {*}$outside -min 0 $shift_in

# Every output
set shift_out [get_ports * -filter "direction == output"]
set_output_delay {*}$outside -max $test_budget $shift_out
set_output_delay {*}$outside -min 0 $shift_out
