# Floorplan settings

# Core from the synthesized area, cells and macros over the core
set core_utilization 0.56
set core_aspect 0.5
set core_margin 2.7
set row_height 0.27

# The outline fixed at RTL freeze, which 56% gave for release 1.0: core 364.176 um wide in 674
# rows of 0.27 um
set core_fixed {364.176 674}

# Every signal pin where the abstract of release 1.1 has it
set pin_reference views/ipred.lef

# Macro band along the north edge, west to east, in facing pairs
set macro_order {u_mem_residual u_mem_luma_line u_mem_chroma_line u_mem_ccp}
set macro_halo 1.0
set tap_master TAPCELL_ASAP7_75t_$primary_tag
set tap_distance 25
set row_min_width 14

# Pins by edge; clk goes to the middle of the south edge
set pins_west {cmd_* res_* rst_n}
set pins_east {pix_*}
set pins_south {scan_* test_mode bist_*}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Loop cluster with the neighbor stores under the line macros (pairs four to six): its centre as a
# share of the core width, its density, and the share of the logic band over which the shifter's
# density is limited
set loop_cluster_instances {u_reconstruction u_reference_builder u_angular_predictor u_neighbor_store}
set loop_cluster_center 0.5625
set loop_cluster_density 0.6
set shifter_depth 0.5
set shifter_max_density 60

# Rows left out of the loop cluster's region under the macros, for the SRAM wrappers' muxes and
# the BIST flops of the macros above it, since the placers keep every other cell out of the region
set loop_cluster_north_gap 5.4

# Scan twins of the flops
set scan_pairs {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Row of the clock mux beside the clk pin
set mux_row 2

# Boundary flops of the reset and BIST controls, fixed beside their pins
set boundary_flops {reset_n_q bist_mode_q bist_start_q}

# Clock gate of an SRAM, where one drives the macro's clock pin (about 28 fF with its wire): an
# ICGx1 would give about 300 ps of slew there at SS, an ICGx5 about 50 ps at TT
set macro_gate_cell ICGx5_ASAP7_75t_$primary_tag
