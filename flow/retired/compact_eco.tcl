# Compact derivative: ECO settings

# Swap the hold buffer in u_mem_chroma_line2's clock chain for a BUFx4f. The tree stage's trim after
# the timing repair left three delay cells there, and the routed early offset came to 63.7 ps at
# SS, under the own clock check's 64 ps; the swap takes about 13 ps at SS and 8 ps at FF off the
# chain, for about 77 ps at SS and 53 ps at FF (windows 64 to 96 ps and 38.4 to 57.6 ps).
set eco_cell_swaps {macro_clock_delay26441 BUFx4f_ASAP7_75t_L}
