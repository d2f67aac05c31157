# Speed grade of 833 ps: clock tree settings

# Let the tree builder copy clock gates by region (its option is set where the tools are named), so
# that each copy sits closer to its registers and takes its clock later, for enables that arrive late
set cts_extra_options $::env(PNR_CTS_COPY_GATES)

# SRAM clock offsets for 833 ps. The write setup at SS is the thinnest SRAM budget (about 10 ps on
# the layout of release 1.1 at 833 ps, with the offset of about 90 ps), and the reads have hundreds
# of picoseconds to spare, so the early offset at SS comes down to about 80 ps and is held closer
# to it; the FF offset, which buys hold at the macro inputs, follows it to about 46 ps. The lowest
# offsets that a delay cell may leave stay 4 ps inside the lower ends of the own clock check's
# ranges (20% under each target: 64 ps at SS, 36.8 ps at FF).
set macro_clock_offset {slow 80 fast 46}
set macro_clock_tolerance {slow 6 fast 4}
set macro_clock_lowest {slow 68 fast 41}

# Clock the unit gates of the residual buffer and the command unit, and the tree builder's copies
# of them, 25 ps late at SS: their enables come from rst_n and cmd_valid at the ports, and their
# registers, the command port registers among them, gain on their inputs and stay within the port
# skew (41.6 ps)
set late_gates {^(clone_[0-9]+_)?u_cg_(residual|command)[._]u_icg$}
set late_gate_skew 25
