# Functional mode

set constraints [file dirname [info script]]

# Select clk at the clock mux, because scan_clk runs only in shift
set_case_analysis 0 [get_ports test_mode]

# Keep the scan flops on their data inputs and the clock gates on their enables
set_case_analysis 0 [get_ports scan_en]

# Keep every SRAM wrapper on its functional side
set_case_analysis 0 [get_ports bist_mode]

source $constraints/clk.sdc
source $constraints/derates.sdc
source $constraints/ports.sdc
source $constraints/interfaces.sdc
