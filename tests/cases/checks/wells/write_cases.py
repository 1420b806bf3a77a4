import os
import sys

import klayout.db as db

# Two double-height wells of 10 um in a top cell named acl_top, built from one tap cell and
# one plain cell of the kit's well and select layers.
out = sys.argv[1]
os.makedirs(out, exist_ok=True)


def case(name, tapped_rows, with_well=True):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("acl_top")
    well = layout.layer(1, 0)
    active = layout.layer(11, 0)
    nselect = layout.layer(12, 0)
    for row, y in enumerate((0.0, 2.0)):
        if with_well:
            top.shapes(well).insert(db.DBox(0.0, y, 10.0, y + 0.27))
        if row in tapped_rows:
            top.shapes(nselect).insert(db.DBox(4.0, y, 4.108, y + 0.27))
            top.shapes(active).insert(db.DBox(4.046, y + 0.027, 4.062, y + 0.108))
    layout.write(os.path.join(out, name + ".gds"))


case("clean", {0, 1})
case("untapped", {0})
case("no_well", {0, 1}, with_well=False)
