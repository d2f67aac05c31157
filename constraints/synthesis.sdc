# Unit gate enables in synthesis, read after the functional constraints

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Give the inputs that reach unit clock gates unregistered the time that they have at the gates
# in the layout. A unit gate takes its clock about 150 ps before the registers' mean (216.8
# against 367.6 ps at SS in the 833 ps grade's first layout of the mended RTL), and synthesis,
# which sees no clock tree, would otherwise put these inputs early in the gates' enables.
set gate_lead 150
set_input_delay {*}$outside -max [expr {519 + $gate_lead}] [get_ports {rst_n cmd_valid}]
set_input_delay {*}$outside -max [expr {377 + $gate_lead}] [get_ports res_valid]
