import sys

import pya

# STREAM SETTINGS
# Set by klayout -rd: def_file, gds_file, tech_file, lef_files, cell_gds, allow_empty.
lef_list = lef_files.split()
cell_list = cell_gds.split()
empty_allowed = allow_empty.split() if "allow_empty" in globals() else []

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_list
config.read_lef_with_def = False

# CELL LAYOUTS
# The cells come from the kit's GDS as they are and are placed as instances, so the
# reader is told never to draw a cell from its LEF.
cell_layouts = []
for path in cell_list:
    layout = pya.Layout()
    layout.read(path)
    cell_layouts.append(layout)
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 2

# DESIGN
design = pya.Layout()
design.read(def_file, options)
top = design.top_cell()

# EMPTY CELLS
empty = []
for index in top.each_child_cell():
    cell = design.cell(index)
    if cell.is_empty() and cell.name not in empty_allowed:
        empty.append(cell.name)
if empty:
    print(f"gds: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:10])}")
    sys.exit(1)

instances = sum(1 for _ in top.each_inst())
print(f"gds: top {top.name}, {instances} instances of {len(list(top.each_child_cell()))} cells")
# No time stamps, so the same database streams to the same bytes.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
design.write(gds_file, save_options)
print(f"gds: wrote {gds_file}")
