#!/usr/bin/env python3
import math
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from compare_pins import read_pins  # noqa: E402

# DEF orientation of a pin, as a map of the relative point (x, y)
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

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")
WIRE = re.compile(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD\s+\S+)\s+(\w+)\s+(\d+)((?:\s*\+\s*(?:SHAPE|STYLE|MASK)\s+\S+)*)"
                  r"((?:\s*\(\s*(?:-?\d+|\*)\s+(?:-?\d+|\*)(?:\s+-?\d+)?\s*\))+)")
SPECIAL_RECT = re.compile(r"\+\s*RECT\s+(\w+)(?:\s+\+\s*MASK\s+\d+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
SPECIAL_POLYGON = re.compile(r"\+\s*POLYGON\s+(\w+)(?:\s+\+\s*MASK\s+\d+)?((?:\s*\(\s*(?:-?\d+|\*)\s+(?:-?\d+|\*)\s*\))+)")
CONNECTION = re.compile(r"\s*\(\s*(\S+)\s+(\S+)\s*(?:\+\s*SYNTHESIZED\s*)?\)")


def fail(message):
    sys.exit(f"abstract.py: {message}")


def section(text, name, path):
    start = re.search(rf"^{name}\s+\d+\s*;", text, re.M)
    end = text.find(f"\nEND {name}", start.end() if start else 0)
    if not start or end < 0:
        fail(f"{path}: no {name} section")
    return text[start.end():end]


# TECHNOLOGY LEF
def read_technology(path):
    layers = []
    database = None
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    match = re.search(r"DATABASE\s+MICRONS\s+(\d+)", text)
    if match:
        database = int(match.group(1))
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        spacings = [float(value) for value in re.findall(r"^\s*SPACING\s+([\d.]+)", body, re.M)]
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH(.*?);", body, re.S)
        if table:
            for row in re.findall(r"WIDTH\s+[\d.]+((?:\s+[\d.]+)+)", table.group(1)):
                spacings += [float(value) for value in row.split()]
        layers.append({"name": name, "type": kind.group(1) if kind else None,
                       "spacing": min(spacings) if spacings else None})
    return database, layers


def obstructed_layers(layers):
    # Every routing and cut layer from the lowest routing layer up to, not including, the cut below the top routing
    # layer. The top metal and its via stay open for the chip's routing over the block.
    stack = [layer for layer in layers if layer["type"] in ("ROUTING", "CUT")]
    routing = [index for index, layer in enumerate(stack) if layer["type"] == "ROUTING"]
    if len(routing) < 2:
        fail("the technology LEF has fewer than two routing layers")
    top = routing[-1]
    if stack[top - 1]["type"] != "CUT":
        fail(f"no cut layer below {stack[top]['name']}")
    chosen = stack[routing[0]:top - 1]
    for layer in chosen:
        if layer["type"] == "ROUTING" and layer["spacing"] is None:
            fail(f"no minimum spacing for routing layer {layer['name']}")
    return chosen, [layer["name"] for layer in stack[top - 1:top + 1]]


# CELL AND MACRO LEFS
def read_antenna(paths):
    # Per master pin: direction and the gate and diffusion areas of its default oxide model. A pin with several
    # per-layer gate areas (SRAM macros list one per layer reached) gets the largest, which covers every gate on it.
    masters = {}
    for path in paths:
        master = pin = None
        model = "OXIDE1"
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                key = words[0]
                if key == "MACRO":
                    master = masters.setdefault(words[1], {})
                elif key == "PIN" and master is not None:
                    pin = master.setdefault(words[1], {"direction": None, "gate": None, "diff": None})
                    model = "OXIDE1"
                elif key == "END" and pin is not None and len(words) > 1 and words[1] in master \
                        and master[words[1]] is pin:
                    pin = None
                elif pin is None:
                    continue
                elif key == "DIRECTION":
                    pin["direction"] = words[1]
                elif key == "ANTENNAMODEL":
                    model = words[1]
                elif key == "ANTENNAGATEAREA" and model == "OXIDE1":
                    pin["gate"] = max(pin["gate"] or 0.0, float(words[1]))
                elif key == "ANTENNADIFFAREA":
                    pin["diff"] = max(pin["diff"] or 0.0, float(words[1]))
    return masters


# DEF
def supply_shapes(text, nets, layer, path):
    body = section(text, "SPECIALNETS", path)
    shapes = {}
    for net in nets:
        head = re.search(rf"^\s*-\s+{re.escape(net)}\s", body, re.M)
        if not head:
            fail(f"{path}: net {net} is not in SPECIALNETS")
        statement = body[head.end():body.find(";", head.end())]
        region = db.Region()
        for wire_layer, width, _, points in WIRE.findall(statement):
            if wire_layer != layer or int(width) == 0:
                continue
            region.insert(path_rectangles(points, int(width), net))
        for rect_layer, x0, y0, x1, y1 in SPECIAL_RECT.findall(statement):
            if rect_layer == layer:
                region.insert(db.Box(int(x0), int(y0), int(x1), int(y1)))
        for polygon_layer, points in SPECIAL_POLYGON.findall(statement):
            if polygon_layer == layer:
                region.insert(db.Polygon(resolve_points(points, net)))
        if region.is_empty():
            fail(f"{path}: net {net} has no {layer} wiring in SPECIALNETS")
        shapes[net] = region.merged()
    return shapes


def resolve_points(points, net):
    result = []
    for x, y, _ in POINT.findall(points):
        if not result and "*" in (x, y):
            fail(f"net {net}: a path starts with '*'")
        x = result[-1].x if x == "*" else int(x)
        y = result[-1].y if y == "*" else int(y)
        result.append(db.Point(x, y))
    return result


def path_rectangles(points, width, net):
    # Special wiring ends flush with its end points unless a point carries its own extension, while inner corners
    # are squared off by half the width.
    coordinates = resolve_points(points, net)
    extensions = [int(ext) if ext else None for _, _, ext in POINT.findall(points)]
    half = width // 2
    boxes = []
    for index in range(len(coordinates) - 1):
        start, end = coordinates[index], coordinates[index + 1]
        if start.x != end.x and start.y != end.y:
            fail(f"net {net}: diagonal special wire from {start} to {end}")
        low_ext = extensions[index] if extensions[index] is not None else (0 if index == 0 else half)
        last = index + 1 == len(coordinates) - 1
        high_ext = extensions[index + 1] if extensions[index + 1] is not None else (0 if last else half)
        if start.x == end.x:
            low, high = sorted((start.y, end.y))
            ends = (low_ext, high_ext) if start.y <= end.y else (high_ext, low_ext)
            boxes.append(db.Box(start.x - half, low - ends[0], start.x + half, high + ends[1]))
        else:
            low, high = sorted((start.x, end.x))
            ends = (low_ext, high_ext) if start.x <= end.x else (high_ext, low_ext)
            boxes.append(db.Box(low - ends[0], start.y - half, high + ends[1], start.y + half))
    return db.Region(boxes)


def net_connections(text, nets, path):
    body = section(text, "NETS", path)
    wanted = set(nets)
    connections = {}
    for head in re.finditer(r"^\s*-\s+(\S+)", body, re.M):
        name = head.group(1)
        if name not in wanted:
            continue
        position = head.end()
        pins = []
        while True:
            match = CONNECTION.match(body, position)
            if not match:
                break
            pins.append((match.group(1), match.group(2)))
            position = match.end()
        connections[name] = pins
    missing = wanted - set(connections)
    if missing:
        fail(f"{path}: nets missing from NETS: {' '.join(sorted(missing))}")
    return connections


def component_masters(text, instances, path):
    body = section(text, "COMPONENTS", path)
    masters = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", body, re.M):
        if match.group(1) in instances:
            masters[match.group(1)] = match.group(2)
    missing = instances - set(masters)
    if missing:
        fail(f"{path}: instances missing from COMPONENTS: {' '.join(sorted(missing)[:10])}")
    return masters


def pin_antenna(name, pin, connections, instance_masters, masters):
    # Gate area of every load and diffusion area of every driver and diode on the net of a block pin
    gate = diff = 0.0
    for instance, terminal in connections:
        if instance == "PIN":
            continue
        master = instance_masters[instance]
        if master not in masters:
            fail(f"pin {name}: master {master} of {instance} is in no cell or macro LEF")
        if terminal not in masters[master]:
            fail(f"pin {name}: {master} has no pin {terminal}")
        entry = masters[master][terminal]
        if entry["direction"] not in ("INPUT", "OUTPUT", "INOUT"):
            fail(f"pin {name}: {master}/{terminal} has no usable direction")
        if entry["direction"] in ("OUTPUT", "INOUT") and entry["diff"] is None:
            fail(f"pin {name}: no ANTENNADIFFAREA on driver {master}/{terminal} ({instance})")
        if entry["direction"] in ("INPUT", "INOUT") and entry["gate"] is None and entry["diff"] is None:
            fail(f"pin {name}: neither ANTENNAGATEAREA nor ANTENNADIFFAREA on {master}/{terminal} ({instance})")
        gate += entry["gate"] or 0.0
        diff += entry["diff"] or 0.0
    if pin["direction"] in ("INPUT", "INOUT") and gate == 0.0:
        fail(f"input {name}: no gate area found on net {pin['net']}")
    if pin["direction"] in ("OUTPUT", "INOUT") and diff == 0.0:
        fail(f"output {name}: no driver diffusion area found on net {pin['net']}")
    return gate, diff


def pin_region(pin):
    shapes = {}
    for port in pin["ports"]:
        x, y, orientation = port["place"]
        if orientation not in ORIENTATIONS:
            fail(f"pin {pin['net']}: orientation {orientation}")
        turn = ORIENTATIONS[orientation]
        for layer, x0, y0, x1, y1 in port["shapes"]:
            ax, ay = turn(x0, y0)
            bx, by = turn(x1, y1)
            shapes.setdefault(layer, db.Region()).insert(db.Box(x + ax, y + ay, x + bx, y + by))
    return shapes


# LEF OUTPUT
def micron(value, dbu, digits):
    text = f"{value / dbu:.{digits}f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def area(value):
    return f"{value:.6f}".rstrip("0").rstrip(".")


def geometry(region, dbu, digits, indent):
    lines = []
    pieces = []
    for polygon in region.each_merged():
        pieces += polygon.decompose_convex(db.Polygon.PO_any)
    pieces.sort(key=lambda piece: (piece.bbox().left, piece.bbox().bottom, piece.bbox().right, piece.bbox().top,
                                   str(piece)))
    for piece in pieces:
        if piece.is_box():
            box = piece.bbox()
            values = (box.left, box.bottom, box.right, box.top)
            lines.append(f"{indent}RECT {' '.join(micron(v, dbu, digits) for v in values)} ;")
        else:
            values = [coordinate for point in piece.each_point() for coordinate in (point.x, point.y)]
            lines.append(f"{indent}POLYGON {' '.join(micron(v, dbu, digits) for v in values)} ;")
    return lines


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: abstract.py DEF TECH_LEF CELL_LEF OUT_LEF [MACRO_LEF ...]")
    def_path, tech_path, cell_path, out_path = sys.argv[1:5]
    macro_paths = sys.argv[5:]

    database, layers = read_technology(tech_path)
    obstructed, open_layers = obstructed_layers(layers)
    spacing = {layer["name"]: layer["spacing"] for layer in layers}
    masters = read_antenna([cell_path] + macro_paths)

    with open(def_path) as handle:
        text = handle.read()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not design or not units:
        fail(f"{def_path}: no DESIGN or UNITS line")
    design, dbu = design.group(1), int(units.group(1))
    if database and database % dbu:
        fail(f"DEF units {dbu} do not divide the technology database units {database}")
    digits = max(0, math.ceil(math.log10(dbu)))
    if "POLYGON" in section(text, "PINS", def_path):
        fail(f"{def_path}: polygon pin shapes are not supported")
    die, pins, order = read_pins(def_path)

    # OUTLINE
    corners = list(zip(die[0::2], die[1::2]))
    if len(corners) == 2:
        outline = db.Region(db.Box(*corners[0], *corners[1]))
    else:
        outline = db.Region(db.Polygon([db.Point(x, y) for x, y in corners]))
    box = outline.bbox()
    if box.left != 0 or box.bottom != 0:
        fail(f"die area does not start at the origin: {box}")

    # SIGNAL PINS
    signals = [name for name in order if pins[name]["use"] not in ("POWER", "GROUND")]
    supplies = [name for name in order if pins[name]["use"] in ("POWER", "GROUND")]
    shapes = {name: pin_region(pins[name]) for name in signals}
    for name in signals:
        for layer, region in shapes[name].items():
            if layer not in spacing or spacing[layer] is None:
                fail(f"pin {name}: layer {layer} has no spacing in the technology LEF")
            if not (region - outline).is_empty():
                fail(f"pin {name}: shape on {layer} lies outside the die area")
    nets = {pins[name]["net"]: name for name in signals}
    connections = net_connections(text, nets, def_path)
    instances = {instance for pins_on_net in connections.values() for instance, _ in pins_on_net if instance != "PIN"}
    instance_masters = component_masters(text, instances, def_path)
    antenna = {name: pin_antenna(name, pins[name], connections[pins[name]["net"]], instance_masters, masters)
               for name in signals}

    # SUPPLY STRAPS
    strap_layer = next(layer["name"] for layer in reversed(obstructed) if layer["type"] == "ROUTING")
    if len(supplies) != 2:
        fail(f"expected one power and one ground pin, found {supplies}")
    straps = supply_shapes(text, [pins[name]["net"] for name in supplies], strap_layer, def_path)
    del text
    for name in supplies:
        if not (straps[pins[name]["net"]] - outline).is_empty():
            fail(f"supply {name}: strap outside the die area")

    # OBSTRUCTIONS
    openings = {}
    for name in signals:
        for layer, region in shapes[name].items():
            grow = round(spacing[layer] * dbu)
            openings.setdefault(layer, db.Region()).insert(region.sized(grow, grow, 2))
    grow = round(spacing[strap_layer] * dbu)
    for name in supplies:
        openings.setdefault(strap_layer, db.Region()).insert(straps[pins[name]["net"]].sized(grow, grow, 2))
    obstruction = {}
    for layer in obstructed:
        obstruction[layer["name"]] = outline - openings.get(layer["name"], db.Region())

    # WRITE
    def um(value):
        return micron(value, dbu, digits)

    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             f"MACRO {design}", "  CLASS BLOCK ;", f"  FOREIGN {design} 0 0 ;", "  ORIGIN 0 0 ;",
             f"  SIZE {um(box.width())} BY {um(box.height())} ;", "  SYMMETRY X Y ;"]
    for name in signals:
        pin = pins[name]
        gate, diff = antenna[name]
        lines += [f"  PIN {name}", f"    DIRECTION {pin['direction']} ;", "    USE SIGNAL ;"]
        pin_layer = sorted(shapes[name])[0]
        if diff > 0.0:
            lines.append(f"    ANTENNADIFFAREA {area(diff)} LAYER {pin_layer} ;")
        if gate > 0.0:
            lines += ["    ANTENNAMODEL OXIDE1 ;", f"      ANTENNAGATEAREA {area(gate)} LAYER {pin_layer} ;"]
        lines.append("    PORT")
        for layer in sorted(shapes[name]):
            lines.append(f"      LAYER {layer} ;")
            lines += geometry(shapes[name][layer], dbu, digits, "        ")
        lines += ["    END", f"  END {name}"]
    for name in supplies:
        pin = pins[name]
        lines += [f"  PIN {name}", f"    DIRECTION {pin['direction'] or 'INOUT'} ;", f"    USE {pin['use']} ;", "    PORT",
                  f"      LAYER {strap_layer} ;"]
        lines += geometry(straps[pin["net"]], dbu, digits, "        ")
        lines += ["    END", f"  END {name}"]
    lines.append("  OBS")
    for layer in obstructed:
        lines.append(f"    LAYER {layer['name']} ;")
        lines += geometry(obstruction[layer["name"]], dbu, digits, "      ")
    lines += ["  END", f"END {design}", "", "END LIBRARY"]
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    inputs = sum(1 for name in signals if pins[name]["direction"] == "INPUT")
    print(f"{out_path}: {design} {um(box.width())} x {um(box.height())} um, {len(signals)} signal pins "
          f"({inputs} inputs), {len(supplies)} supply pins on {strap_layer}, obstructions on "
          f"{' '.join(layer['name'] for layer in obstructed)}, open: {' '.join(open_layers)}")


if __name__ == "__main__":
    main()
