# Mendozite-IPRED sign-off, level ipred, speed grade of 833 ps (1.20 GHz)
include = "signoff/ipred.limits.toml"
design = "design_833.json"

# The grade's routed layout; -D layout=FOLDER times another layout with the grade's constraints
[vars]
layout = "build/g833/eco"

[files]
synth = "build/g833/synth/ipred.v"
def = "$layout/ipred.def"
gds = "$layout/ipred.gds"

# A drop-in for release 1.1: same outline, ports, pins and pin order as the routed layout of release 1.1
[frozen]
start = "build/flow/eco/ipred.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade is a second implementation of release 1.1 for the same slot in the decode core: only its cells and wires may differ, never its outline or its pins"

# The grade's clock
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[goal]]
figure = "period_ns"
max = 0.833

# Modes: func and bist at 833 ps, shift as in release 1.1
[[mode]]
name = "func"
sdc = ["constraints/g833/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/g833/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/g833/shift.sdc"]

# Macros
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into 16 chains after global placement"

# Structure
[[allow]]
what = "unread_input"
names = ["cmd_data[0]", "cmd_data[1]", "cmd_data[2]", "cmd_data[3]", "cmd_data[4]", "cmd_data[5]", "cmd_data[6]", "cmd_data[7]", "cmd_data[8]", "cmd_data[9]", "cmd_data[10]"]
reason = "bits 10 to 0 are reserved in every packet type, so the command decoder never reads them"

# Faults
[[fault]]
name = "macro_stuck_bit"
patch = "tests/faults/macro_stuck_bit.patch"
fails = "bench:run/test=bist,seed=1"

# The grade's release views, compared with the ones that make GRADE=833 views rebuilds
[[rebuilt]]
committed = "views/g833/ipred.lef"
built = "build/g833/views/ipred.lef"

[[rebuilt]]
committed = "views/g833/ipred_slow.lib"
built = "build/g833/views/ipred_slow.lib"

[[rebuilt]]
committed = "views/g833/ipred_fast.lib"
built = "build/g833/views/ipred_fast.lib"
