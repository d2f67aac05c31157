# Mendozite-IPRED sign-off, level ipred
include = "signoff/ipred.limits.toml"
design = "design.json"

[files]
synth = "build/flow/eco_synth/ipred.v"
def = "build/flow/feco/ipred.def"
gds = "build/flow/feco/ipred.gds"

# Release 1.1 is a functional ECO on the routed layout of release 1.0, which make rebuilds
[frozen]
start = "build/flow/eco/ipred.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  # Enable logic of u_cg_command.u_icg in release 1.0, replaced by the resynthesized cone
  "_27435_", "_31386_", "_35096_", "_35099_",
  # Enable logic of u_cg_residual.u_icg in release 1.0, replaced by the resynthesized cone
  "_25699_", "_26079_", "_29422_", "_33587_", "_33812_", "load_slew16120", "remap28143", "remap28144", "remap29003",
]
reason = "the ECO opens the two ready registers' clock gates on rst_n as well; the cells listed are the old enable logic of those two gates, which the ECO's cones replace and the sweep removes, and the ECO adds only new cells (feco_cell_* and the repair's buffers) on the new cones"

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
