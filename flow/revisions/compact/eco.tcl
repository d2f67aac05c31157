# Compact derivative: ECO settings

# Two SRAM clocks came out late on the routed layout: u_mem_residual5 at 59.4 ps at SS (36.5 ps at FF)
# and u_mem_chroma_line2 at about 63 ps at SS, under the own clock check's windows of 64 to 96 ps and
# 38.4 to 57.6 ps. The HB1xp67 of each chain becomes a BUFx4f: timed with the check's script on the
# routed wires, 70.7 and 73.5 ps at SS, 44.8 and 47.0 ps at FF, and every macro 65.5 to 78.3 ps at SS
# and 42.0 to 49.8 ps at FF.
set eco_cell_swaps {
  macro_clock_delay36998 BUFx4f_ASAP7_75t_L
  macro_clock_delay36976 BUFx4f_ASAP7_75t_L
}
