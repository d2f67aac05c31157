# Memory BIST mode of the 833 ps speed grade: the release's BIST mode with clk at 833 ps

set grade [file dirname [info script]]
set constraints [file dirname $grade]

# Select clk at the clock mux, because BIST runs at the main clock
set_case_analysis 0 [get_ports test_mode]

# Keep the scan flops on their data inputs and the clock gates on their enables
set_case_analysis 0 [get_ports scan_en]

# Put every SRAM wrapper on its BIST side
set_case_analysis 1 [get_ports bist_mode]

source $grade/clk.sdc
source $constraints/derates.sdc
source $constraints/ports.sdc
source $constraints/interfaces.sdc
