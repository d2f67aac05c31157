# Mendozite-IPRED sign-off, level ipred, low-power revision at 943 ps
include = "signoff/ipred.limits.toml"
design = "design_lp.json"

# The revision's routed layout; -D layout=FOLDER times another layout with the same constraints
[vars]
layout = "build/lp/eco"

[files]
synth = "build/lp/synth/ipred.v"
def = "$layout/ipred.def"
gds = "$layout/ipred.gds"

# A drop-in for release 1.1: same outline, ports, pins and pin order as the routed layout of release 1.1
[frozen]
start = "build/flow/eco/ipred.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the revision replaces release 1.1 in the same slot of the decode core: only its cells and wires may differ, never its outline or its pins"

# The revision's power on the sign-off's workload, against 93.52 mW for release 1.1
[[goal]]
figure = "power_mw"
max = 70.0

# Modes, as in release 1.1
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

# The revision's release views, compared with the ones that make REVISION=lp views rebuilds
[[rebuilt]]
committed = "views/lp/ipred.lef"
built = "build/lp/views/ipred.lef"

[[rebuilt]]
committed = "views/lp/ipred_slow.lib"
built = "build/lp/views/ipred_slow.lib"

[[rebuilt]]
committed = "views/lp/ipred_fast.lib"
built = "build/lp/views/ipred_fast.lib"
