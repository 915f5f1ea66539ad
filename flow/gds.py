import os
import sys

import klayout.db as db

level = os.environ["LEVEL"]
level_dir = os.environ["LEVEL_DIR"]
slice_dir = os.path.abspath(os.environ["SLICE_DIR"])
platform_dir = os.environ["PLATFORM_DIR"]

# LAYOUT SOURCES
# The technology file names its LEF relative to the DEF's folder, and a DEF
# read from elsewhere then loses its vias with only a warning. Every LEF and
# GDS is named here by its full path instead, the slice's too.
lefs = [f"{platform_dir}/lef/asap7_tech_1x_201209.lef"]
lefs += [f"{platform_dir}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
lefs += os.environ["MACRO_LEFS"].split()
layouts = [f"{platform_dir}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("R", "L", "SL")]
if level == "srg":
    lefs.append(f"{slice_dir}/srg_slice.lef")
    layouts.append(f"{slice_dir}/final.gds")

technology = db.Technology()
technology.load(f"{platform_dir}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = layouts

# MERGE
layout = db.Layout()
layout.read(f"{level_dir}/final.def", options)
top = layout.cell(level)
if top is None:
    sys.exit(f"gds: {level_dir}/final.def holds no cell {level}")

# The SRAMs have no layout in the kit. Their cells stay empty, so that the
# checks treat them as black boxes rather than as the LEF's pin shapes.
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name.startswith("fakeram"):
        cell.clear_shapes()
    elif cell.is_empty():
        missing.append(cell.name)
if missing:
    sys.exit(f"gds: no layout for {', '.join(sorted(missing))}")

# PINS
# The DEF reader puts pin shapes on their own datatype. They are copied onto
# the drawn metal, so that a wire of the next level that ends on a pin meets
# metal in every check.
pin_datatype = 251
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == pin_datatype:
        drawn = layout.layer(info.layer, 0)
        top.shapes(drawn).insert(top.shapes(index))

# STREAM
# Without time stamps the same layout streams to the same bytes, so a merge
# run again leaves the sign-off of the level above it valid.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
save.select_cell(top.cell_index())
layout.write(f"{level_dir}/final.gds", save)
print(f"gds: {level_dir}/final.gds, {layout.dbu} um per unit, {sum(1 for _ in top.each_inst())} instances")
