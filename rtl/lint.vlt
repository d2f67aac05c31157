`verilator_config

// Kit cell models for simulation hold several cells in one file
lint_off -rule DECLFILENAME -file "*tb/unit/kit_cells.v"

// The clock gate model is a latch by function
lint_off -rule LATCH -file "*tb/unit/kit_cells.v"
