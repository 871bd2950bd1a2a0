#!/usr/bin/env python3
import os
import sys

import klayout.db as db


def top_metal2_layer():
    # The GDS layer number comes from the kit's stream map, so that the check follows the kit.
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.map")
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 4 and fields[0] == "TopMetal2" and "NET" in fields[1].split(","):
                return int(fields[2])
    raise RuntimeError(f"no TopMetal2 entry in {path}")


def main():
    if len(sys.argv) != 2:
        print("usage: check_top_metal2.py GDS")
        return 2
    gds = sys.argv[1]
    if not os.path.isfile(gds):
        print(f"FAIL {gds} does not exist")
        return 2

    layout = db.Layout()
    layout.read(gds)
    number = top_metal2_layer()
    tops = layout.top_cells()
    if not tops:
        print(f"FAIL {gds} has no top cell")
        return 2

    # Every datatype of the layer counts: drawing, pin, text and fill alike.
    found = 0
    examples = []
    for info in layout.layer_infos():
        if info.layer != number:
            continue
        index = layout.layer(info)
        for top in tops:
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                found += 1
                if len(examples) < 10:
                    box = shapes.shape().bbox().transformed(shapes.trans())
                    owner = layout.cell(shapes.cell_index()).name
                    examples.append(f"  {info.layer}/{info.datatype} in {owner} at {box.to_dtype(layout.dbu)}")
                shapes.next()

    names = ", ".join(top.name for top in tops)
    if found:
        print(f"FAIL {found} TopMetal2 shapes (GDS layer {number}) under {names}")
        print("\n".join(examples))
        return 1
    print(f"PASS no TopMetal2 shape (GDS layer {number}) under {names}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
