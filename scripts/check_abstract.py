#!/usr/bin/env python3
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from compare_pins import read_pins  # noqa: E402

OPEN_LAYERS = ("TopVia2", "TopMetal2")
STRAP_LAYER = "TopMetal1"
OBSTRUCTED = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1",
              "TopMetal1")
# Widest clearance allowed between a pin and the obstruction around it, above the largest minimum spacing of the
# obstructed layers (1.64 um on TopMetal1).
CLEARANCE_UM = 2.0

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


class LefError(Exception):
    pass


# LEF READER
def read_lef(path, dbu):
    with open(path) as handle:
        tokens = re.sub(r"#[^\n]*", "", handle.read()).replace(";", " ; ").split()
    position = 0

    def statement():
        nonlocal position
        end = tokens.index(";", position)
        words = tokens[position:end]
        position = end + 1
        return words

    def to_dbu(word):
        return round(float(word) * dbu)

    def geometry():
        # LAYER, RECT and POLYGON statements up to END
        nonlocal position
        shapes = {}
        layer = None
        while True:
            if position >= len(tokens):
                raise LefError("unterminated PORT or OBS")
            if tokens[position] == "END":
                position += 1
                return shapes
            words = statement()
            if words[0] == "LAYER":
                layer = words[1]
                shapes.setdefault(layer, db.Region())
            elif words[0] in ("RECT", "POLYGON"):
                values = words[1:]
                if values and values[0] == "MASK":
                    values = values[2:]
                if layer is None:
                    raise LefError(f"{words[0]} before any LAYER")
                numbers = [to_dbu(value) for value in values]
                if words[0] == "RECT":
                    if len(numbers) != 4:
                        raise LefError(f"bad RECT {' '.join(words)}")
                    shapes[layer].insert(db.Box(*numbers))
                else:
                    shapes[layer].insert(db.Polygon([db.Point(numbers[i], numbers[i + 1])
                                                     for i in range(0, len(numbers), 2)]))
            elif words[0] in ("WIDTH", "CLASS"):
                continue
            else:
                raise LefError(f"unsupported geometry statement {' '.join(words)[:60]}")

    macros = {}
    while position < len(tokens):
        word = tokens[position]
        if word == "MACRO":
            name = tokens[position + 1]
            position += 2
            macro = {"size": None, "pins": {}, "obs": {}, "class": None}
            macros[name] = macro
            while True:
                if position >= len(tokens):
                    raise LefError(f"MACRO {name} not terminated")
                word = tokens[position]
                if word == "END" and tokens[position + 1] == name:
                    position += 2
                    break
                if word == "PIN":
                    pin_name = tokens[position + 1]
                    position += 2
                    pin = {"direction": None, "use": None, "gate": [], "diff": [], "shapes": {}}
                    macro["pins"][pin_name] = pin
                    while not (tokens[position] == "END" and tokens[position + 1] == pin_name):
                        if tokens[position] == "PORT":
                            position += 1
                            for layer, region in geometry().items():
                                pin["shapes"].setdefault(layer, db.Region()).insert(region)
                            continue
                        words = statement()
                        if words[0] == "DIRECTION":
                            pin["direction"] = words[1]
                        elif words[0] == "USE":
                            pin["use"] = words[1]
                        elif words[0] == "ANTENNAGATEAREA":
                            pin["gate"].append(float(words[1]))
                        elif words[0] == "ANTENNADIFFAREA":
                            pin["diff"].append(float(words[1]))
                    position += 2
                elif word == "OBS":
                    position += 1
                    for layer, region in geometry().items():
                        macro["obs"].setdefault(layer, db.Region()).insert(region)
                else:
                    words = statement()
                    if words[0] == "SIZE":
                        macro["size"] = (to_dbu(words[1]), to_dbu(words[3]))
                    elif words[0] == "CLASS":
                        macro["class"] = " ".join(words[1:])
        elif word == "END" and position + 1 < len(tokens) and tokens[position + 1] == "LIBRARY":
            break
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            end = tokens.index("END", position)
            position = end + 2
        else:
            statement()
    return macros


def def_header(path):
    design = units = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith(("COMPONENTS", "PINS")):
                break
    if design is None or units is None:
        sys.exit(f"check_abstract.py: {path}: no DESIGN or UNITS line")
    return design, units


def def_pin_shapes(pin):
    shapes = {}
    for port in pin["ports"]:
        x, y, orientation = port["place"]
        turn = ORIENTATIONS[orientation]
        for layer, x0, y0, x1, y1 in port["shapes"]:
            ax, ay = turn(x0, y0)
            bx, by = turn(x1, y1)
            shapes.setdefault(layer, db.Region()).insert(db.Box(x + ax, y + ay, x + bx, y + by))
    return {layer: region.merged() for layer, region in shapes.items()}


def same(first, second):
    return (first ^ second).is_empty()


def describe(region, dbu):
    box = region.bbox()
    return f"({box.left / dbu:g} {box.bottom / dbu:g}) ({box.right / dbu:g} {box.top / dbu:g})"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_abstract.py LEF DEF")
    lef_path, def_path = sys.argv[1:]
    design, dbu = def_header(def_path)
    die, pins, _ = read_pins(def_path)
    problems = []

    try:
        macros = read_lef(lef_path, dbu)
    except (LefError, ValueError, IndexError) as error:
        print(f"{lef_path}: cannot read: {error}")
        print("ABSTRACT CHECK FAILED: 1 problem")
        sys.exit(1)
    if list(macros) != [design]:
        print(f"{lef_path}: expected exactly MACRO {design}, found {' '.join(macros) or 'none'}")
        print("ABSTRACT CHECK FAILED: 1 problem")
        sys.exit(1)
    macro = macros[design]

    # OUTLINE AND SIZE
    corners = list(zip(die[0::2], die[1::2]))
    if len(corners) == 2:
        outline = db.Region(db.Box(*corners[0], *corners[1]))
    else:
        outline = db.Region(db.Polygon([db.Point(x, y) for x, y in corners]))
    box = outline.bbox()
    notch = db.Region(box) - outline
    if macro["size"] != (box.width(), box.height()):
        size = "none" if macro["size"] is None else f"{macro['size'][0] / dbu:g} x {macro['size'][1] / dbu:g}"
        problems.append(f"SIZE {size} um differs from the die's bounding box {box.width() / dbu:g} x "
                        f"{box.height() / dbu:g} um")
    if macro["class"] != "BLOCK":
        problems.append(f"CLASS {macro['class']} is not BLOCK")

    # SHAPES IN THE NOTCH, OUTSIDE THE DIE OR ON OPEN LAYERS
    owners = [("OBS", macro["obs"])] + [(f"pin {name}", pin["shapes"]) for name, pin in sorted(macro["pins"].items())]
    for owner, shapes in owners:
        for layer, region in sorted(shapes.items()):
            if region.is_empty():
                continue
            if layer in OPEN_LAYERS:
                problems.append(f"{owner}: shape on {layer}, which must stay open for chip routing")
            if layer not in OBSTRUCTED and layer not in OPEN_LAYERS:
                problems.append(f"{owner}: shape on {layer}, which is not a routing or cut layer of the block")
            inside_notch = region & notch
            if not inside_notch.is_empty():
                problems.append(f"{owner}: {layer} shape in the notch {describe(inside_notch, dbu)}")
            beyond = region - db.Region(box)
            if not beyond.is_empty():
                problems.append(f"{owner}: {layer} shape outside the die {describe(beyond, dbu)}")

    # SIGNAL PINS
    signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    lef_signals = {name for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(signals - lef_signals):
        problems.append(f"pin {name}: in the DEF, missing from the abstract")
    for name in sorted(lef_signals - signals):
        problems.append(f"pin {name}: in the abstract, not a signal pin of the DEF")
    for name in sorted(signals & lef_signals):
        expected, found = pins[name], macro["pins"][name]
        if found["direction"] != expected["direction"]:
            problems.append(f"pin {name}: DIRECTION {found['direction']}, DEF has {expected['direction']}")
        if found["use"] != "SIGNAL":
            problems.append(f"pin {name}: USE {found['use']}, expected SIGNAL")
        reference = def_pin_shapes(expected)
        if sorted(found["shapes"]) != sorted(reference):
            problems.append(f"pin {name}: layers {' '.join(sorted(found['shapes']))}, DEF has "
                            f"{' '.join(sorted(reference))}")
        for layer in sorted(set(found["shapes"]) & set(reference)):
            if not same(found["shapes"][layer], reference[layer]):
                problems.append(f"pin {name}: {layer} shape {describe(found['shapes'][layer], dbu)} differs from the "
                                f"DEF's {describe(reference[layer], dbu)}")
        if expected["direction"] in ("INPUT", "INOUT") and not any(value > 0 for value in found["gate"]):
            problems.append(f"pin {name}: input without ANTENNAGATEAREA")
        if expected["direction"] in ("OUTPUT", "INOUT") and not any(value > 0 for value in found["diff"]):
            problems.append(f"pin {name}: output without ANTENNADIFFAREA")

    # SUPPLY PINS
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        found = macro["pins"].get(name)
        if found is None:
            problems.append(f"supply {name}: missing from the abstract")
            continue
        if found["use"] != use:
            problems.append(f"supply {name}: USE {found['use']}, expected {use}")
        layers = sorted(layer for layer, region in found["shapes"].items() if not region.is_empty())
        if layers != [STRAP_LAYER]:
            problems.append(f"supply {name}: on {' '.join(layers) or 'no layer'}, expected {STRAP_LAYER} only")
        if name in pins:
            reference = def_pin_shapes(pins[name]).get(STRAP_LAYER, db.Region())
            if not same(found["shapes"].get(STRAP_LAYER, db.Region()), reference):
                problems.append(f"supply {name}: {STRAP_LAYER} straps differ from the DEF's supply pin shapes")

    # OBSTRUCTION COVERAGE
    clearance = round(CLEARANCE_UM * dbu)
    for layer in OBSTRUCTED:
        obstruction = macro["obs"].get(layer, db.Region())
        pin_shapes = db.Region()
        for pin in macro["pins"].values():
            pin_shapes.insert(pin["shapes"].get(layer, db.Region()))
        uncovered = outline - obstruction - pin_shapes.sized(clearance, clearance, 2)
        if not uncovered.is_empty():
            problems.append(f"OBS: {layer} leaves {uncovered.area() / dbu ** 2:.2f} um2 of the block open, first at "
                            f"{describe(db.Region(next(uncovered.each_merged())), dbu)}")
        overlap = obstruction & pin_shapes
        if not overlap.is_empty():
            problems.append(f"OBS: {layer} obstruction covers pin shapes at {describe(overlap, dbu)}")

    for line in problems:
        print(line)
    if problems:
        print(f"ABSTRACT CHECK FAILED: {len(problems)} problem{'s' if len(problems) != 1 else ''}")
        sys.exit(1)
    print(f"ABSTRACT CHECK PASSED: {len(signals)} signal pins and VDD, VSS on {STRAP_LAYER}, size "
          f"{box.width() / dbu:g} x {box.height() / dbu:g} um, notch and {' '.join(OPEN_LAYERS)} clear, "
          f"{len(OBSTRUCTED)} layers obstructed")


if __name__ == "__main__":
    main()
