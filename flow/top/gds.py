# hj_gather GDS from the routed DEF (klayout -zz -r), with hj_slice as a
# cell reference, and the flat GDS with the slice's own GDS merged in
import os
import sys

import pya

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform_dir, "lef")
flavours = ["L", "R", "SL"]
macro = "hj_slice"


def top_gds():
    # The technology file's LEF paths count from the DEF's folder, so every
    # LEF is named here, or the signal vias are lost with only a warning
    technology = pya.Technology()
    technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.lef_files = (
        [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
        + [os.path.join(lef_dir, f"asap7sc7p5t_28_{f}_1x_220121a.lef") for f in flavours]
        + [os.path.join(lef_dir, f"{m}.lef") for m in ("fakeram_256x64", "fakeram7_64x256")]
        + [os.path.abspath(slice_lef)]
    )

    layout = pya.Layout()
    layout.read(def_file, options)
    top_index = layout.cell(design).cell_index()

    # Standard cells come from their GDS, and the slice stays an empty cell
    # that the flat GDS fills
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for flavour in flavours:
        layout.read(os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))

    final = pya.Layout()
    final.dbu = layout.dbu
    top = final.create_cell(design)
    top.copy_tree(layout.cell(design))

    errors = 0
    slices = 0
    for cell in final.each_cell():
        if cell.name == macro:
            slices = sum(1 for _ in cell.each_parent_inst())
        elif cell.is_empty() and cell.name != design:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
        if cell.name != design and cell.parent_cells() == 0:
            print(f"gds: ERROR orphan cell {cell.name}")
            errors += 1
    if slices != 8:
        print(f"gds: ERROR {slices} references to {macro} instead of eight")
        errors += 1

    # A failed GDS is kept aside for inspection, so that make does not take it
    written = out_file if not errors else out_file + ".failed"
    final.write(written)
    print(f"gds: {written}, {sum(1 for _ in final.each_cell())} cells, {slices} references to {macro}, {errors} errors")
    return errors


def flat_gds():
    # The slice's own cells already stand in the top GDS (the standard cells)
    # or are its own (the slice). An empty slice cell is a ghost, which the
    # reader always fills, and every other cell of the same name is kept as
    # it is, so that no cell gets its shapes twice.
    layout = pya.Layout()
    layout.read(top_file)
    layout.cell(macro).ghost_cell = True
    options = pya.LoadLayoutOptions()
    options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    layout.read(slice_gds, options)

    errors = 0
    if layout.cell(macro).is_empty():
        print(f"gds: ERROR {macro} is still empty after reading {slice_gds}")
        errors += 1
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        print(f"gds: ERROR top cells {tops}")
        errors += 1
    written = out_file if not errors else out_file + ".failed"
    layout.write(written)
    print(f"gds: {written}, {sum(1 for _ in layout.each_cell())} cells, {errors} errors")
    return errors


errors = flat_gds() if "slice_gds" in globals() else top_gds()
sys.exit(1 if errors else 0)
