# Mendozite-IPRED sign-off, level ipred
include = "signoff/ipred.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/ipred.v"
def = "build/flow/final/ipred.def"
gds = "build/flow/final/ipred.gds"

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

# Faults
[[fault]]
name = "macro_stuck_bit"
patch = "tests/faults/macro_stuck_bit.patch"
fails = "bench:test=bist,seed=1"
