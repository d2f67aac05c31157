# Clock tree settings

# Tree cells, skew bound and register clock slew at the slow corner
set cts_root_buffer BUFx16f_ASAP7_75t_$primary_tag
set cts_buffers [list BUFx8_ASAP7_75t_$primary_tag BUFx12_ASAP7_75t_$primary_tag BUFx16f_ASAP7_75t_$primary_tag]
set cts_max_skew 60
set cts_max_sink_slew 60

# Widest leaf cluster in microns, since wider leaf nets priced at signal-layer resistance took
# 100 ps and more
set cts_cluster_diameter 40

# Further options of the tree builder, none in the release
set cts_extra_options {}

# Clock gates, by name pattern, whose registers are clocked late_gate_skew (ps at SS) after the
# register mean, with delay cells at the gate's clock pin; none in the release
set late_gates {}
set late_gate_skew 0

# Repeater chains that carry an SRAM clock pin from its tree net: the cell, its spacing in microns
# and the delay of one repeater at the slow corner. The far SRAMs lie up to 340 um from the
# ungated tree, and BUFx12f every 80 um takes about 60 ps per 100 um against 120 ps for BUFx4
# every 40 um.
set chain_buffer BUFx12f_ASAP7_75t_$primary_tag
set chain_step 80
set chain_stage_delay 35

# Delay of an SRAM's own clock gate driving the macro's clock pin at the slow corner, which takes the
# place of the chain's last repeater (an ICGx5 takes 51 to 56 ps)
set macro_gate_delay 55

# Cells that delay an SRAM clock pin to its offset, with their first delay estimates at the slow
# and the fast corner before a repeater's input (the measured delays replace them). BUFx4f is the
# smallest step, since the FF offset tracks the SS one at 0.60 to 0.64 and a 25 ps step at SS
# moves FF by 15 ps, more than the FF window's half width
set macro_delay_cells [dict create]
foreach {cell slow fast} {BUFx4f 15 9 BUFx2 25 15 HB1xp67 40 24 HB2xp67 50 30 HB3xp67 65 39 HB4xp67 80 48} {
  dict set macro_delay_cells ${cell}_ASAP7_75t_$primary_tag [list $slow $fast]
}

# SRAM clock pins: early offset against the register mean at each corner, and the excess over it
# that the trim leaves alone. The specification plans about 90 ps at SS and 50 ps at FF; the
# ratio of the two differs from macro to macro, since a macro's branch has more wire and fewer
# cells than a register's, so the trim judges both corners. The FF tolerance is 4 ps, since
# the routed FF offsets read 3 to 4 ps above the tree stage's estimates at 863a1f9
set macro_clock_offset {slow 90 fast 50}
set macro_clock_tolerance {slow 10 fast 4}

# The lowest offset that a delay cell may leave at each corner: 4 ps inside the lower end of the
# specification's ranges (72 ps at SS, 40 ps at FF). The cells take 0.45 to 0.5 of their SS delay
# at FF, while the macro branches keep 0.60 to 0.64 of their SS offset, so a macro whose FF offset
# is high is trimmed at the cost of its SS offset; the smallest step is about 17 ps at SS
set macro_clock_lowest {slow 76 fast 44}

# Timing repair after the tree
set cts_hold_margin 10
