#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from compare_pins import read_pins  # noqa: E402

EDGE_ORDER = ["west", "south", "notch west", "notch south", "east", "north", "notch east", "notch north"]

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


def inside(corners, x, y):
    # Even-odd test of a point against the outline
    result = False
    for (x0, y0), (x1, y1) in zip(corners, corners[1:] + corners[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            result = not result
    return result


def outline_edges(die):
    corners = list(zip(die[0::2], die[1::2]))
    if len(corners) == 2:
        (x0, y0), (x1, y1) = corners
        corners = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    left = min(x for x, _ in corners)
    right = max(x for x, _ in corners)
    bottom = min(y for _, y in corners)
    top = max(y for _, y in corners)
    edges = []
    for (x0, y0), (x1, y1) in zip(corners, corners[1:] + corners[:1]):
        if x0 == x1:
            middle = (y0 + y1) / 2
            if x0 == left:
                name = "west"
            elif x0 == right:
                name = "east"
            else:
                # An inner edge facing east is the west wall of the notch
                name = "notch west" if inside(corners, x0 - 1, middle) else "notch east"
            edges.append({"name": name, "axis": "x", "at": x0, "span": tuple(sorted((y0, y1)))})
        elif y0 == y1:
            middle = (x0 + x1) / 2
            if y0 == bottom:
                name = "south"
            elif y0 == top:
                name = "north"
            else:
                name = "notch south" if inside(corners, middle, y0 - 1) else "notch north"
            edges.append({"name": name, "axis": "y", "at": y0, "span": tuple(sorted((x0, x1)))})
        else:
            sys.exit(f"pin_order.py: outline edge ({x0} {y0}) ({x1} {y1}) is not horizontal or vertical")
    names = [edge["name"] for edge in edges]
    for edge in edges:
        if names.count(edge["name"]) > 1:
            edge["name"] += f" {edge['axis']}={edge['at']}"
    return edges


def pin_box(pin):
    xs, ys = [], []
    for port in pin["ports"]:
        x, y, orientation = port["place"]
        if orientation not in ORIENTATIONS:
            sys.exit(f"pin_order.py: pin {pin['net']} has orientation {orientation}")
        for _, x0, y0, x1, y1 in port["shapes"]:
            for px, py in (ORIENTATIONS[orientation](x0, y0), ORIENTATIONS[orientation](x1, y1)):
                xs.append(x + px)
                ys.append(y + py)
    return min(xs), min(ys), max(xs), max(ys)


def distance(box, edge):
    x0, y0, x1, y1 = box
    low, high = edge["span"]
    if edge["axis"] == "x":
        across = max(edge["at"] - x1, x0 - edge["at"], 0)
        along = max(low - y1, y0 - high, 0)
    else:
        across = max(edge["at"] - y1, y0 - edge["at"], 0)
        along = max(low - x1, x0 - high, 0)
    return (across ** 2 + along ** 2) ** 0.5


def aligned(table):
    widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pin_order.py DEF OUT")
    die, pins, order = read_pins(sys.argv[1])
    units = None
    with open(sys.argv[1]) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
                break
            if line.startswith(("COMPONENTS", "PINS")):
                break
    if not units:
        sys.exit(f"pin_order.py: {sys.argv[1]}: no UNITS line")
    edges = outline_edges(die)

    def um(value):
        return f"{value / units:.3f}"

    # PINS BY EDGE
    rows = {}
    for name in order:
        pin = pins[name]
        if pin["use"] in ("POWER", "GROUND"):
            continue
        box = pin_box(pin)
        edge = min(edges, key=lambda candidate: distance(box, candidate))
        layers = sorted({shape[0] for port in pin["ports"] for shape in port["shapes"]})
        x0, y0, x1, y1 = box
        if edge["axis"] == "x":
            along, width, depth = (y0 + y1) / 2, y1 - y0, x1 - x0
        else:
            along, width, depth = (x0 + x1) / 2, x1 - x0, y1 - y0
        rows.setdefault(edge["name"], []).append(
            (along, name, pin["direction"] or "-", "+".join(layers), (x0 + x1) / 2, (y0 + y1) / 2, width, depth))

    known = [name for name in EDGE_ORDER if name in rows]
    names = known + sorted(name for name in rows if name not in EDGE_ORDER)
    table = [("index", "edge", "pin", "direction", "layer", "x_um", "y_um", "width_um", "depth_um")]
    for edge_name in names:
        for index, (_, name, direction, layer, x, y, width, depth) in enumerate(sorted(rows[edge_name]), 1):
            table.append((str(index), edge_name.replace(" ", "_"), name, direction, layer, um(x), um(y), um(width),
                          um(depth)))
    lines = [f"# Pin order of {os.path.basename(sys.argv[1])}, written by pin_order.py"] + aligned(table)

    # SUPPLY STRAPS
    straps = [("pin", "use", "layer", "straps")]
    for name in order:
        pin = pins[name]
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        counts = {}
        for port in pin["ports"]:
            for shape in port["shapes"]:
                counts[shape[0]] = counts.get(shape[0], 0) + 1
        for layer in sorted(counts):
            straps.append((name, pin["use"], layer, str(counts[layer])))
    lines += ["", "# Supply straps"] + aligned(straps)

    summary = ", ".join(f"{name} {len(rows[name])}" for name in names)
    lines += ["", f"# {sum(len(members) for members in rows.values())} signal pins: {summary}"]
    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{sys.argv[2]}: {summary}")


if __name__ == "__main__":
    main()
