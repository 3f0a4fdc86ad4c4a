#!/usr/bin/env python3
"""Global metal density of a GDS, layer by layer.

Merges each metal layer's drawing and fill datatypes over the whole layout
and divides by the top cell's outline, which is what the kit's global
density rules measure (the windows aside). A quick figure for comparing
fills; the kit's deck (scripts/density_report.py) is the check. Run it
with a Python that has the klayout module. Fails on a file that does not
read or a layer that is empty.
"""
import sys

import klayout.db as db

# Kit layer numbers: drawing datatype 0, fill datatype 22
LAYERS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]


def main(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"layer density: FAIL {path}: {error}")
        return 1
    top = layout.top_cell()
    box = top.bbox()
    area = float(box.width()) * float(box.height())
    if area <= 0:
        print(f"layer density: FAIL {path}: empty outline")
        return 1
    for name, number in LAYERS:
        region = db.Region()
        for datatype in (0, 22):
            index = layout.find_layer(number, datatype)
            if index is not None:
                region += db.Region(top.begin_shapes_rec(index))
        region.merge()
        if region.is_empty():
            print(f"layer density: FAIL {path}: no {name}")
            return 1
        print(f"layer density: {name} {100.0 * region.area() / area:.2f}%")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: layer_density.py GDS")
    sys.exit(main(sys.argv[1]))
