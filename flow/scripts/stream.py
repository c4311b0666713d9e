import re
import sys

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options

# the technology file names its LEF relative to the DEF's folder, so the LEF files are given with full paths.
# Other LEF files in the DEF's folder are not read, because a second abstract of a block there duplicates its macro.
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top = layout.cell(design_name)
if top is None:
    sys.exit(f"stream: no cell {design_name} in {in_def}")

# cells from the LEF abstracts are emptied and filled again from the libraries' GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

# a hardened block's GDS replaces its abstract, and its own copies of the library cells and vias
# overwrite those read so far rather than doubling their shapes
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in globals().get("block_gds_files", "").split():
    layout.read(path, block_options)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(design_name).copy_tree(top)

errors = 0
empty_allowed = re.compile(allow_empty) if allow_empty else None
for cell in streamed.each_cell():
    if cell.is_empty():
        if empty_allowed and empty_allowed.fullmatch(cell.name):
            print(f"stream: {cell.name} has no layout and stays a black box")
        else:
            print(f"stream: {cell.name} has no layout")
            errors += 1

streamed.write(out_file)
print(f"stream: {out_file} written with {streamed.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
