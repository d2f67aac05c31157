# Memory BIST mode

set constraints [file dirname [info script]]

# Select clk at the clock mux, because BIST runs at the main clock
set_case_analysis 0 [get_ports test_mode]

# Keep the scan flops on their data inputs and the clock gates on their enables
set_case_analysis 0 [get_ports scan_en]

# Put every SRAM wrapper on its BIST side
set_case_analysis 1 [get_ports bist_mode]

source $constraints/clk.sdc
source $constraints/derates.sdc
source $constraints/ports.sdc
source $constraints/interfaces.sdc
