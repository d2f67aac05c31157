# Mendozite-IPRED, 833 ps grade: static IR drop with the SRAMs at full rate for 1.20 GHz
#
# The specification's IR limit is judged at 1.5 mW a macro in signoff/ipred_833.toml. This
# configuration gives the figure at 1.70 mW a macro (1.5 mW x 943 / 833), for
# 'signoff run signoff/ipred_833_fullrate.toml --only power,ir'; it is no sign-off of its own.
kind = "block"
kit = "asap7"
design = "design_833.json"

[vars]
layout = "build/g833/eco"

[files]
synth = "build/g833/synth/ipred.v"
def = "$layout/ipred.def"
gds = "$layout/ipred.gds"

[limits]
ir_drop_pct = 3

[power]
macro_mw.fakeram_256x128 = 1.70

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.028]

[[mode]]
name = "func"
sdc = ["constraints/g833/func.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]
