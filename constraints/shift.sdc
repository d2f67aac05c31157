# Scan shift mode

set constraints [file dirname [info script]]

# Select scan_clk at the clock mux
set_case_analysis 1 [get_ports test_mode]

# Shift through the scan inputs and hold every clock gate open
set_case_analysis 1 [get_ports scan_en]

# Keep every SRAM wrapper on its functional side, as the shift mode defines it
set_case_analysis 0 [get_ports bist_mode]

# Hold the reset inactive, because shift mode is defined with rst_n high
set_case_analysis 1 [get_ports rst_n]

source $constraints/scan_clk.sdc
source $constraints/derates.sdc
source $constraints/ports.sdc
source $constraints/shift_interfaces.sdc
