# Speed grade of 833 ps: ECO settings

# Two SRAM clocks left the own clock check's window at SS on the routed layout of b542b97 (64 to
# 96 ps about 80 ps; 36.8 to 55.2 ps about 46 ps at FF), since routing took about 4.5 ps off every
# early offset that the tree stage had trimmed:
# - u_mem_luma_line1 at 63.1 ps (43.0 ps at FF): its chain holds two BUFx4f and an HB2xp67, and
#   the HB2xp67 becomes an HB1xp67, about 13 ps less at SS and 7 ps at FF, for about 76 and 50 ps.
# - u_mem_residual0 at 96.1 ps (53.9 ps at FF): no delay cell fitted it at the tree stage, and the
#   last BUFx12f of its chain, which drives only the macro's clock pin, becomes a BUFx4f, for a few
#   picoseconds more at both corners.
set eco_cell_swaps {
  macro_clock_delay31236 HB1xp67_ASAP7_75t_L
  clock_chain31240 BUFx4f_ASAP7_75t_L
}
