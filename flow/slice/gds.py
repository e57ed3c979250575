# Slice GDS from the routed DEF and the kit's cell layouts (klayout -zz -r)
import os
import re
import sys

import pya

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform_dir, "lef")
flavours = ["L", "R", "SL"]

# The technology file's LEF paths count from the DEF's folder, so every LEF
# is named here instead. Without the technology LEF the signal vias are lost
# with only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = (
    [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    + [os.path.join(lef_dir, f"asap7sc7p5t_28_{f}_1x_220121a.lef") for f in flavours]
    + [os.path.join(lef_dir, f"{m}.lef") for m in ("fakeram_256x64", "fakeram7_64x256")]
)

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# Cells come from their GDS, not from their LEF views
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for flavour in flavours:
    layout.read(os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))

final = pya.Layout()
final.dbu = layout.dbu
top = final.create_cell(design)
top.copy_tree(layout.cell(design))

# The platform ships no layout for the fakeram macros, so they stay empty
# cells, which the top fills or keeps as black boxes. Any other empty cell
# is an error.
errors = 0
for cell in final.each_cell():
    if cell.is_empty() and cell.name != design:
        if re.match(r"fakeram", cell.name):
            print(f"gds: {cell.name} has no layout in the platform, left empty")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"gds: ERROR orphan cell {cell.name}")
        errors += 1

final.write(out_file)
print(f"gds: {out_file}, {sum(1 for _ in final.each_cell())} cells, {errors} errors")
sys.exit(1 if errors else 0)
