# Power grid settings

# Rails, M5 and M6 straps, M8 and M9 over the block, the M9 straps as pins
set rail_width 0.018
set m5_strap {0.12 0.072 5.4 0.3}
set m6_strap {0.288 0.096 5.4 0.513}
set m8_strap {1.2 1.0 21.6 2.0}
set m9_strap {1.6 1.0 21.6 2.0}

# Macro grid: M5 straps across the macros' M4 supply pins, coarse over the macro band
set macro_m5_strap {0.12 0.072 8.36 2.0}
set macro_grid_halo 0.5

# Via cut pitches that keep the V6 and V8 spacing rules
set cut_pitch_m5_m8 0.078
set cut_pitch_m8_m9 0.114

# Rows of cuts in an M5 to M8 stack: eight keep its M6 pad 0.600 um tall, under the 0.64 um
# that M6 may be wide, where the full 1.2 um M8 strap gave 1.146 um
set m5_m8_max_rows 8
