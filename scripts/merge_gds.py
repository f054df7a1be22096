#!/usr/bin/env python3
# Layout stream of the routed design

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lyt", required=True, help="technology file with the LEF/DEF layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Pin shapes on these layers (li1 to met5) are copied from the pin datatype
# to the drawing one, because the DRC deck reads only drawn metal.
PIN_LAYERS = [67, 68, 69, 70, 71, 72]
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20

# Read the DEF with the technology's layer map
# Every LEF is given by its full path, since the technology file names its
# LEF relative to the DEF's folder and vias would be lost otherwise. Cells
# take their layouts from the GDS files and never from LEF geometry.
technology = db.Technology()
technology.load(args.lyt)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = [os.path.abspath(path) for path in args.gds]
lefdef.macro_resolution_mode = 2
options.lefdef_config = lefdef

print(f"gds: reading {args.def_file}", flush=True)
layout = db.Layout()
layout.read(args.def_file, options)
with open(args.def_file) as def_text:
    design = next(line.split()[1] for line in def_text if line.startswith("DESIGN "))
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no cell {design} in the layout read from {args.def_file}")

# Check that every placed cell has a layout and the wires have their vias
instances = {}
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    instances[name] = instances.get(name, 0) + 1
vias = sum(count for name, count in instances.items() if name.startswith("VIA_"))
cells = {name: count for name, count in instances.items() if not name.startswith("VIA_")}
empty = [name for name in cells if layout.cell(layout.cell_by_name(name)).is_empty()]
if empty:
    sys.exit(f"gds: {len(empty)} placed cells have no layout, first {sorted(empty)[:5]}")
if vias == 0:
    sys.exit("gds: the routed design has no vias")
print(f"gds: {sum(cells.values())} instances of {len(cells)} cells, all with layouts, and {vias} vias")

# Copy the pin shapes to the drawing datatype
copied = 0
for number in PIN_LAYERS:
    pin_layer = layout.find_layer(number, PIN_DATATYPE)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(number, DRAWING_DATATYPE)
    for shape in top.shapes(pin_layer).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawing_layer).insert(shape)
            copied += 1
print(f"gds: {copied} pin shapes copied to the drawing datatype")

# Drop the cells that nothing uses and write the stream
# The stream is written without time stamps, so that the same layout always
# gives the same file and its checksum can be committed.
for cell_index in list(layout.each_top_cell()):
    if cell_index != top.cell_index():
        layout.delete_cell_rec(cell_index)
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(args.out, save_options)
print(f"gds: wrote {args.out} with top cell {top.name}")
