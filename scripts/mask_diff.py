# Mask difference of two merged GDS files

import argparse
import re
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--new", required=True, help="GDS of the changed layout")
parser.add_argument("--old", required=True, help="GDS that it is compared with")
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology with the kit's layer map")
parser.add_argument("--allowed", nargs="+", required=True, help="layer names that may change, such as M1 V1")
args = parser.parse_args()

# Name the kit's layers
# A layer's pin and label datatypes belong to its mask.
with open(args.tech) as tech:
    maps = re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", tech.read())
names = {}
for entry in re.findall(r"'([^']+)'", " ".join(maps)):
    match = re.fullmatch(r"\s*(\S+)\s*:\s*(\d+)/(\d+)\s*", entry)
    if not match:
        sys.exit(f"masks: unparsed layer map entry {entry!r} in {args.tech}")
    names[(int(match.group(2)), int(match.group(3)))] = match.group(1)
if not names:
    sys.exit(f"masks: no layer map in {args.tech}")
print(f"masks: {len(names)} layers named by {args.tech}")


def read(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"masks: no cell {args.top} in {path}")
    print(f"masks: read {path}")
    return layout, top


new_layout, new_top = read(args.new)
old_layout, old_top = read(args.old)
if abs(new_layout.dbu - old_layout.dbu) > 1e-12:
    sys.exit(f"masks: database units differ, {new_layout.dbu} and {old_layout.dbu}")

# Compare every layer of either file
keys = set()
for layout in (new_layout, old_layout):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))

store = db.DeepShapeStore()
changed = []
failed = []
for key in sorted(keys):
    start = time.time()
    regions = []
    for layout, top in ((new_layout, new_top), (old_layout, old_top)):
        index = layout.find_layer(*key)
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(top.begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    name = names.get(key, f"{key[0]}/{key[1]}")
    if difference.is_empty():
        print(f"masks: {name:10s} {key[0]}/{key[1]} same ({time.time() - start:.0f} s)")
        continue
    area = difference.area() * new_layout.dbu ** 2
    mask = name.split(".")[0]
    allowed = mask in args.allowed
    changed.append(name)
    if not allowed:
        failed.append(name)
    print(f"masks: {name:10s} {key[0]}/{key[1]} changed, {difference.count()} shapes of difference, "
          f"{area:.3f} um2{'' if allowed else ', not allowed'} ({time.time() - start:.0f} s)")

# Judge
summary = f"{len(changed)} of {len(keys)} layers changed ({' '.join(changed) or 'none'}), allowed {' '.join(args.allowed)}"
if failed:
    print(f"FAIL masks                {summary}; outside them: {' '.join(failed)}")
    sys.exit(1)
print(f"PASS masks                {summary}")
