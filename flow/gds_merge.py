# GDS merge

import os
import re
import sys

import klayout.db as db

build = sys.argv[1]
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
top_name = "ipred"
# Threshold voltages: the tags that the DEF's cells use, the release's two at least
with open(os.path.join(build, "ipred.def")) as def_file:
    used_tags = set(re.findall(r"_ASAP7_75t_(SL|L|R)\b", def_file.read()))
vts = [vt for vt in ["L", "R", "SL"] if vt in used_tags or vt in ("L", "R")]
empty_allowed = re.compile(r"fakeram_256x128")

# Read the DEF with the technology's layer map and every LEF by its full path
tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
lef_dir = os.path.join(platform, "lef")
options.lefdef_config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts
] + [os.path.join(lef_dir, "fakeram_256x128.lef")]
options.lefdef_config.macro_resolution_mode = 1
layout = db.Layout()
layout.read(os.path.join(build, "ipred.def"), options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds_merge: the DEF has no cell {top_name}")
print(f"gds_merge: read {build}/ipred.def, {top.child_instances()} instances")

# Empty the cells that the DEF made from the LEF views of cells and macros, so that the kit's layouts
# fill them; the vias stay as the DEF made them
def is_master(name):
    return "_ASAP7_75t_" in name or bool(empty_allowed.fullmatch(name))


masters = [cell for cell in layout.each_cell() if is_master(cell.name)]
for cell in masters:
    cell.clear()

# Read the kit's cell layouts into the same cells
load = db.LoadLayoutOptions()
load.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
for vt in vts:
    path = os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds")
    layout.read(path, load)
    print(f"gds_merge: read {path}")

# Drop the library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.name != top_name:
        cell.prune_cell()

# Stop on a used cell without a layout, other than the SRAM macro, which is a black box
missing = sorted(cell.name for cell in layout.each_cell() if is_master(cell.name) and cell.is_empty())
unexpected = [name for name in missing if not empty_allowed.fullmatch(name)]
if unexpected:
    sys.exit(f"gds_merge: no layout for {', '.join(unexpected)}")
print(f"gds_merge: black boxes {', '.join(missing) or 'none'}")

out = os.path.join(build, "ipred.gds")
layout.write(out)
print(f"gds_merge: wrote {out}")
