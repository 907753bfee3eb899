# GDS merge

import argparse
import fnmatch
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--cells", nargs="+", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--allow-empty", default="")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the DEF with the kit's layer map
# The technology names its LEF files relative to the DEF's folder, so they
# are given again with full paths, or the vias would be lost.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

# Leave out placement blockages
# They mark the notch and the pin channels for the placer and are no layer
# of the chip, and the notch must be empty on every layer of the GDS.
options.lefdef_config.produce_placement_blockages = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")
print(f"gds: read {args.def_file}")

# Draw the die as the DEF gives it
# The reader draws the die area as its bounding box, which would cover the
# notch of an L, so the boundary is drawn again from the DEF's polygon.
with open(args.def_file) as def_text:
    statements = def_text.read().split(";")
units = [s.split() for s in statements if s.split()[:3] == ["UNITS", "DISTANCE", "MICRONS"]]
outline = [s for s in statements if s.split()[:1] == ["DIEAREA"]]
if len(units) != 1 or len(outline) != 1:
    sys.exit(f"gds: {args.def_file} gives no single UNITS and DIEAREA")
scale = 1.0 / float(units[0][3]) / layout.dbu
corners = [int(value) for value in outline[0].replace("(", " ").replace(")", " ").split()[1:]]
points = [db.Point(round(x * scale), round(y * scale)) for x, y in zip(corners[0::2], corners[1::2])]
if len(points) == 2:
    points = [points[0], db.Point(points[1].x, points[0].y), points[1], db.Point(points[0].x, points[1].y)]
die_layer = layout.find_layer(235, 0)
if die_layer is None or top.shapes(die_layer).size() != 1:
    sys.exit("gds: the reader drew no single die area shape on 235/0")
top.shapes(die_layer).clear()
top.shapes(die_layer).insert(db.Polygon(points))
print(f"gds: die area drawn as a polygon of {len(points)} corners")

# Find the cells that have layouts
drawn = set()
for path in args.cells:
    library = db.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())

# Empty the abstracts of every library cell
# Each cell keeps its name, so that the cell layouts read next fill it in
# and every instance stays an instance.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and (cell.name in drawn or cell.name.startswith("fakeram")):
        cell.clear()

# Merge the cell layouts
for path in args.cells:
    layout.read(path)
    print(f"gds: merged {path}")

# Copy the design alone into a new layout
merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(args.top)
merged_top.copy_tree(top)

# Check for cells without layout
empty = []
for cell in merged.each_cell():
    if cell.cell_index() != merged_top.cell_index() and cell.is_empty() and cell.child_cells() == 0:
        if not (args.allow_empty and fnmatch.fnmatch(cell.name, args.allow_empty)):
            empty.append(cell.name)
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

merged.write(args.out)
print(f"gds: wrote {args.out} with {merged.cells()} cells")
