import glob
import os
import re

import pya

# LIBRARIES
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name + ".lef") for name in ("fakeregfile_128x64", "fakeregfile_64x64")]
lefs += partition_lefs.split()
streams = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_[LRS]*_220121a.gds")))
streams += partition_streams.split()

# LAYOUT FROM THE DEF
# The technology file names its LEF relative to the DEF's folder, and a
# missing LEF only loses the vias with a warning, so every LEF is given here
# with its full path.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
merged = pya.Layout()
merged.read(layout, options)
top_index = merged.cell(design).cell_index()

# CELL LAYOUTS
# The cells that the DEF reader made from the LEFs are emptied and filled
# from the streams, except the vias that it generated.
for cell in merged.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in streams:
    merged.read(path)

final = pya.Layout()
final.dbu = merged.dbu
top = final.create_cell(design)
top.copy_tree(merged.cell(design))

errors = 0
allowed = re.compile(allow_empty)
for cell in final.each_cell():
    if cell.is_empty() and not cell.name.startswith("VIA_"):
        if allowed.match(cell.name):
            print(f"empty cell {cell.name} allowed")
        else:
            print(f"ERROR: cell {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1
if errors:
    raise SystemExit(f"{errors} errors in the stream of {design}")

final.write(stream)
print(f"{stream}: {sum(1 for _ in final.each_cell())} cells")
