# Layout stream
#
# klayout -zz -r flow/gds.py -rd design=NAME -rd def_file=DEF -rd tech_file=LYT
#   -rd lef_files="LEF ..." -rd gds_files="GDS ..." -rd empty_cells=REGEX -rd out_file=GDS

import re
import sys

import pya


def say(text):
    print(f"gds: {text}", flush=True)


# Take the layer map and reader options from the platform's technology
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
reader = options.lefdef_config
if not reader.map_file and not reader.layer_map:
    sys.exit("gds: the technology gives no layer map")

# Name every LEF by its full path
# A technology's LEF paths count from the DEF's folder, and a LEF that is not
# found there only costs a warning and the vias of the routing.
reader.lef_files = lef_files.split()
reader.read_lef_with_def = False

# Read the routed DEF
layout = pya.Layout()
say(f"reading {def_file}")
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: {def_file} has no cell {design}")
instances = top.child_instances()
say(f"{instances} instances, {layout.cells()} cells")

# Empty the cells that came from LEF, keeping the vias
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Fill them from the kit's cell layouts
for path in gds_files.split():
    say(f"merging {path}")
    layout.read(path)

# Copy the design's tree alone into the output
stream = pya.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(design)
stream_top.copy_tree(top)

# Check that every cell has a layout
allowed = re.compile(empty_cells)
errors = 0
for cell in stream.each_cell():
    if cell.is_empty():
        if allowed.match(cell.name):
            say(f"{cell.name} has no layout and stays a black box")
        else:
            say(f"ERROR {cell.name} has no layout")
            errors += 1
    elif cell.cell_index() != stream_top.cell_index() and cell.parent_cells() == 0:
        say(f"ERROR {cell.name} is not placed in {design}")
        errors += 1
if stream_top.child_instances() != instances:
    say(f"ERROR {stream_top.child_instances()} instances written, {instances} read")
    errors += 1
if errors:
    sys.exit(f"gds: {errors} errors, nothing written")

# Write the stream
stream.write(out_file)
say(f"{out_file} written, {stream_top.child_instances()} instances")
