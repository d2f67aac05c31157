# Synthesis of the functional ECO, read after the functional constraints

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Give rst_n the time that it has at the unit clock gates in the released layout. Their clocks
# arrive about 194 ps before the registers' mean (177.8 against 371.8 ps at SS on the 1.0 layout),
# and synthesis, which sees no clock tree, would otherwise put rst_n early in the gates' enables.
set_input_delay {*}$outside -max [expr {519 + 194}] [get_ports rst_n]
