import argparse
import collections
import os
import sys

import klayout.db as db

# ASAP7 layers as the platform's layer map gives them
NWELL = (1, 0)
ACTIVE = (11, 0)
NSELECT = (12, 0)


def fail(message):
    print(f"wells FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", default="acl_top")
parser.add_argument("--macro", action="append", default=["field_engine"])
parser.add_argument("--show", type=int, default=10)
args = parser.parse_args()

layout = db.Layout()
if not os.path.isfile(args.gds):
    fail(f"missing file {args.gds}")
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"cannot read {args.gds}: {error}")
top = layout.cell(args.top)
if top is None:
    fail(f"no cell {args.top} in {args.gds}")


def flat(pair):
    index = layout.find_layer(*pair)
    if index is None:
        fail(f"layer {pair[0]}/{pair[1]} is not in {args.gds}")
    return db.Region(top.begin_shapes_rec(index))


# ISLANDS AND TAPS
# An n-tap is active under N-select inside the n-well. Wells that abut merge into one island.
well = flat(NWELL)
well.merge()
taps = flat(ACTIVE) & flat(NSELECT) & well
if well.is_empty() or taps.is_empty():
    fail(f"{well.count()} n-well islands and {taps.count()} n-taps found")
untapped = well.not_interacting(taps)

# REGIONS
regions = []
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if name in args.macro:
        regions.append((f"{name} {instance.dcplx_trans}", instance.bbox()))


def region_of(box):
    for label, area in regions:
        if area.contains(box.p1) and area.contains(box.p2):
            return label
        if area.overlaps(box):
            return f"across {label}"
    return args.top


islands = collections.Counter(region_of(p.bbox()) for p in well.each())
missing = collections.Counter()
places = []
for polygon in untapped.each():
    box = polygon.bbox()
    missing[region_of(box)] += 1
    places.append(box.to_dtype(layout.dbu))

# REPORT
print(f"{args.gds}: {well.count()} n-well islands, {taps.count()} n-taps")
for label in sorted(islands):
    print(f"  {label:45s} {islands[label]:6d} islands {missing[label]:6d} without a tap")
places.sort(key=lambda box: (box.left, box.bottom))
for box in places[: args.show]:
    print(f"  no tap: centre {box.center().x:.3f},{box.center().y:.3f} um, box {box}")
print(f"wells {'FAIL' if places else 'PASS'}: {len(places)} n-wells reach no tap")
sys.exit(1 if places else 0)
