#!/usr/bin/env python3
# Compares the block pins of two DEF files: names, directions, uses, layers, shapes, places, orientations and the
# order of the pins along each edge. Any difference fails.
import re
import sys

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)")


def read_pins(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    if not match:
        sys.exit(f"{path}: no DIEAREA")
    die = [int(value) for value in re.findall(r"-?\d+", match.group(1))]
    match = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not match:
        sys.exit(f"{path}: no PINS section")
    count = int(match.group(1))
    pins = {}
    order = []
    shape = re.compile(r"\+ LAYER (\S+)(?: \+ \w+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
    place = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
    for statement in match.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        head = PIN.match(statement)
        if not head:
            sys.exit(f"{path}: cannot read pin statement '{statement[:60]}'")
        name, rest = head.group(1), head.group(3)
        direction = re.search(r"\+ DIRECTION (\w+)", rest)
        use = re.search(r"\+ USE (\w+)", rest)
        chunks = rest.split("+ PORT")[1:] if "+ PORT" in rest else [rest]
        ports = []
        for chunk in chunks:
            found = place.search(chunk)
            ports.append({"shapes": [(layer, int(x0), int(y0), int(x1), int(y1))
                                     for layer, x0, y0, x1, y1 in shape.findall(chunk)],
                          "place": (int(found.group(1)), int(found.group(2)), found.group(3)) if found else None})
        pins[name] = {"net": head.group(2), "direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else None, "ports": ports}
        order.append(name)
    if len(pins) != count:
        sys.exit(f"{path}: PINS says {count} pins, {len(pins)} read")
    for name, pin in pins.items():
        if not pin["ports"] or any(port["place"] is None or not port["shapes"] for port in pin["ports"]):
            sys.exit(f"{path}: pin {name} has a port without shape or place")
    return die, pins, order


def edge_order(die, pins):
    # Signal pins by edge: the die's outer edges and the inner edges of an L's notch, each sorted along the edge.
    xs = sorted(set(die[0::2]))
    ys = sorted(set(die[1::2]))
    edges = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        x, y, _ = pin["ports"][0]["place"]
        nearest_x = min(xs, key=lambda value: abs(value - x))
        nearest_y = min(ys, key=lambda value: abs(value - y))
        if abs(nearest_x - x) <= abs(nearest_y - y):
            edges.setdefault(("x", nearest_x), []).append((y, name))
        else:
            edges.setdefault(("y", nearest_y), []).append((x, name))
    return {edge: [name for _, name in sorted(members)] for edge, members in edges.items()}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_pins.py BASE.def REVISION.def")
    base_die, base, base_order = read_pins(sys.argv[1])
    other_die, other, other_order = read_pins(sys.argv[2])
    differences = []
    if base_die != other_die:
        differences.append(f"die area {base_die} against {other_die}")
    for name in sorted(set(base) | set(other)):
        if name not in other:
            differences.append(f"{name}: only in the base")
            continue
        if name not in base:
            differences.append(f"{name}: only in the revision")
            continue
        for key in ("net", "direction", "use", "ports"):
            if base[name][key] != other[name][key]:
                differences.append(f"{name}: {key} {base[name][key]} against {other[name][key]}"[:300])
    if base_order != other_order:
        differences.append("the pins are listed in another order")
    base_edges = edge_order(base_die, base)
    other_edges = edge_order(other_die, other)
    for edge in sorted(set(base_edges) | set(other_edges)):
        if base_edges.get(edge) != other_edges.get(edge):
            differences.append(f"pin order along the edge at {edge[0]} = {edge[1]} differs")
    signals = sum(1 for pin in base.values() if pin["use"] not in ("POWER", "GROUND"))
    for line in differences:
        print(line)
    if differences:
        print(f"PIN SETS DIFFER: {len(differences)} differences")
        sys.exit(1)
    print(f"PIN SETS EQUAL: {len(base)} pins ({signals} signal) on {len(base_edges)} edges")


if __name__ == "__main__":
    main()
