# Mendozite-IPRED sign-off, level ipred
include = "signoff/ipred.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/ipred.v"
def = "build/flow/eco/ipred.def"
gds = "build/flow/eco/ipred.gds"

# Modes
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

# Release views, compared with the ones that make views rebuilds
[[rebuilt]]
committed = "views/ipred.lef"
built = "build/flow/views/ipred.lef"

[[rebuilt]]
committed = "views/ipred_slow.lib"
built = "build/flow/views/ipred_slow.lib"

[[rebuilt]]
committed = "views/ipred_fast.lib"
built = "build/flow/views/ipred_fast.lib"
