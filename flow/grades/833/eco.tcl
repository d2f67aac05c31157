# Speed grade of 833 ps: ECO settings

# u_mem_luma_line1's routed early offset came to 63.6 ps at SS, under the own clock check's window of
# 64 to 96 ps about 80 ps. Its chain holds an HB3xp67, two BUFx4f and a BUFx12f, and the HB3xp67
# becomes an HB2xp67: timed on the routed wires, 75.9 ps at SS and 50.3 ps at FF (36.8 to 55.2 ps).
set eco_cell_swaps {
  macro_clock_delay37445 HB2xp67_ASAP7_75t_L
}
