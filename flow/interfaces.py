#!/usr/bin/env python3
# Counts the wires between each pair of the top level's instances, from the top module before flattening.
import json
import sys


def main():
    top_json, top, report = sys.argv[1], sys.argv[2], sys.argv[3]
    skipped = set(sys.argv[4:])
    module = json.load(open(top_json))["modules"][top]
    ignored = set()
    for name, net in module["netnames"].items():
        if name in skipped:
            ignored.update(bit for bit in net["bits"] if isinstance(bit, int))
    drivers = {}
    loads = {}
    for name, cell in module["cells"].items():
        if name.startswith("$"):
            continue
        for port, bits in cell["connections"].items():
            direction = cell["port_directions"][port]
            for bit in bits:
                if not isinstance(bit, int) or bit in ignored:
                    continue
                if direction == "output":
                    drivers[bit] = name
                else:
                    loads.setdefault(bit, set()).add(name)
    pairs = {}
    for bit, driver in drivers.items():
        for load in loads.get(bit, ()):
            if load != driver:
                pairs[(driver, load)] = pairs.get((driver, load), 0) + 1
    with open(report, "w") as handle:
        for (a, b), count in sorted(pairs.items()):
            handle.write(f"{a} {b} {count}\n")


if __name__ == "__main__":
    main()
