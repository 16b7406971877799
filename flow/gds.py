import glob
import os
import re

import pya

build = os.path.join(build_root, level)
partition_names = partitions.split()


def macro_names(lef):
    with open(lef) as stream:
        return re.findall(r"^MACRO\s+(\S+)", stream.read(), re.M)


# LEF AND GDS OF THE CELLS
# The technology's LEF paths count from the DEF's folder, so every LEF is
# named here with its full path.
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lefs += glob.glob(os.path.join(platform, "lef", "fakeregfile_*.lef"))
lefs += [os.path.join(build_root, name, "views", f"{name}.lef") for name in partition_names]
libraries = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]

# DESIGN
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(lef) for lef in lefs]
options.lefdef_config = config
layout = pya.Layout()
layout.read(os.path.join(build, "final.def"), options)
top = layout.top_cell()

# The masters come in with their LEF shapes, which the cells' own layouts
# replace. A master without a layout, such as the register file macro, stays
# an empty cell.
masters = set()
for lef in lefs[1:]:
    masters.update(macro_names(lef))
for cell in layout.each_cell():
    if cell.name in masters:
        cell.clear()

# CELL LAYOUTS
library_options = pya.LoadLayoutOptions()
library_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for library in libraries:
    layout.read(library, library_options)

# A partition's own stream brings its cells along, under new names where the
# top already holds them.
for name in partition_names:
    partition = pya.Layout()
    partition.read(os.path.join(build_root, name, "final.gds"))
    layout.cell(name).copy_tree(partition.cell(name))

used = set(top.called_cells()) | {top.cell_index()}
for cell in list(layout.top_cells()):
    if cell.cell_index() not in used:
        layout.delete_cell_rec(cell.cell_index())

missing = [cell.name for cell in layout.each_cell() if cell.name in masters and cell.is_empty()]
print(f"cells without a layout, kept as black boxes: {sorted(set(missing))}")
# The stream carries no dates, so that the same layout gives the same bytes.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(os.path.join(build, "final.gds"), save_options)
print(f"wrote {os.path.join(build, 'final.gds')}")
