# Clock tree settings

# Tree cells, skew bound and register clock slew at the slow corner
set cts_root_buffer BUFx16f_ASAP7_75t_$primary_tag
set cts_buffers [list BUFx8_ASAP7_75t_$primary_tag BUFx12_ASAP7_75t_$primary_tag BUFx16f_ASAP7_75t_$primary_tag]
set cts_max_skew 60
set cts_max_sink_slew 60

# Widest leaf cluster in microns, since wider leaf nets priced at signal-layer resistance took
# 100 ps and more
set cts_cluster_diameter 40

# Repeater chains that carry an SRAM clock pin from its tree net: the cell, its spacing in microns
# and the delay of one repeater at the slow corner. The far SRAMs lie up to 340 um from the
# ungated tree, and BUFx12f every 80 um takes about 60 ps per 100 um against 120 ps for BUFx4
# every 40 um.
set chain_buffer BUFx12f_ASAP7_75t_$primary_tag
set chain_step 80
set chain_stage_delay 35

# Cells that delay an SRAM clock pin to its offset, and the offset error left alone
set macro_clock_tolerance 10
set macro_delay_cells [lmap cell {BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67} { string cat $cell _ASAP7_75t_ $primary_tag }]

# SRAM clock pins: early offset against the register mean at the slow corner, which gives about
# 50 ps at the fast one
set macro_clock_offset 90

# Timing repair after the tree
set cts_hold_margin 10
