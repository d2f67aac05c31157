# Port drivers and loads

# Drive every input, clocks included, from the kit buffer
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports * -filter "direction == input"]

# Load the command handshake
set_load 10 [get_ports cmd_* -filter "direction == output"]

# Load every other output
set_load 4 [get_ports {res_* pix_* bist_* scan_*} -filter "direction == output"]
