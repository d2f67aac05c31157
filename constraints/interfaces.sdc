# Port budgets on the main clock

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set test_budget [expr {0.4 * [get_property [get_clocks clk] period]}]

# Command stream from the entropy decoder
set command_in [get_ports cmd_* -filter "direction == input"]
set command_out [get_ports cmd_* -filter "direction == output"]
set_input_delay {*}$outside -max 519 $command_in
set_input_delay {*}$outside -min 0 $command_in
set_output_delay {*}$outside -max 519 $command_out
set_output_delay {*}$outside -min 0 $command_out

# Residuals from the inverse transform
set residual_in [get_ports res_* -filter "direction == input"]
set residual_out [get_ports res_* -filter "direction == output"]
set_input_delay {*}$outside -max 377 $residual_in
set_input_delay {*}$outside -min 0 $residual_in
set_output_delay {*}$outside -max 377 $residual_out
set_output_delay {*}$outside -min 0 $residual_out

# Reconstructed samples to deblocking
set pixel_out [get_ports pix_*]
set_output_delay {*}$outside -max 424 $pixel_out
set_output_delay {*}$outside -min 0 $pixel_out

# Reset from the core's reset controller
set_input_delay {*}$outside -max 519 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# BIST control and status
set bist_in [get_ports bist_* -filter "direction == input"]
set bist_out [get_ports bist_* -filter "direction == output"]
set_input_delay {*}$outside -max 472 $bist_in
set_input_delay {*}$outside -min 0 $bist_in
set_output_delay {*}$outside -max 472 $bist_out
set_output_delay {*}$outside -min 0 $bist_out

# Test pins, the idle test clock among them
set test_in [get_ports {scan_clk test_mode scan_en scan_in*}]
set test_out [get_ports scan_out*]
set_input_delay {*}$outside -max $test_budget $test_in
set_input_delay {*}$outside -min 0 $test_in
set_output_delay {*}$outside -max $test_budget $test_out
set_output_delay {*}$outside -min 0 $test_out
