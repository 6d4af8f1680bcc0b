#!/usr/bin/env python3
# ============================================================================
# mask_xor.py  Held mask layers of two GDS files compared by XOR
# ============================================================================
"""Compare the given GDS layers of two layouts by XOR and fail on any
difference. Usage: mask_xor.py BASE.gds OTHER.gds NAME=LAYER/DATATYPE ..."""

import sys

import klayout.db as db


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: mask_xor.py BASE.gds OTHER.gds NAME=LAYER/DATATYPE ...")
    base_path, other_path = sys.argv[1:3]
    layouts = []
    for path in (base_path, other_path):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    failed = 0
    for spec in sys.argv[3:]:
        name, numbers = spec.split("=")
        layer, datatype = (int(value) for value in numbers.split("/"))
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            if index is None:
                sys.exit("no layer %s (%d/%d) in a layout" % (name, layer, datatype))
            regions.append(db.Region(layout.top_cell().begin_shapes_rec(index)))
        difference = regions[0] ^ regions[1]
        status = "same" if difference.is_empty() else "DIFFERENT"
        print("%-8s %9d / %9d polygons, XOR %d polygons, %.4f um2: %s"
              % (name, regions[0].count(), regions[1].count(), difference.count(),
                 difference.area() / 1e6, status))
        failed += not difference.is_empty()
    if failed:
        sys.exit("%d held layers differ" % failed)


if __name__ == "__main__":
    main()
