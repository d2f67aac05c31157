# Speed grade of 833 ps: base settings

# Constraints of func and bist at 833 ps, and of shift as released
set sdc_dir constraints/g833

# SLVT beside LVT and RVT, for timing repair on the critical paths; LVT stays first, so that the
# flops, the clock tree and the taps are as in the release
set flow_vts {LVT RVT SLVT}

# Keep the clock gates on the first threshold voltage, like the rest of the tree, so that the gated
# branches track the free ones from SS to FF, and bar the DC clock gates, whose enable setup at SS
# is 58 to 78 ps against 34 to 47 ps for ICGx1 to ICGx5. Keep the flops off SLVT too, since an SLVT
# flop shortens the hold paths that it starts.
set layout_dont_use {*ICGx*DC_ASAP7_75t_* ICG*_ASAP7_75t_SL ICG*_ASAP7_75t_R *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL}
