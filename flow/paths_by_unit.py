#!/usr/bin/env python3
# Groups the worst setup endpoints of a stage by the RTL units at their two ends.
import argparse
import json
import os
import re
from collections import OrderedDict

UNIT_PART = re.compile(r"^(u_\w+|gen_\w+\[\d+\])$")
REPAIR_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate)")
CLOCK_PIN = re.compile(r"/(CLK|A_CLK|B_CLK)$")


def split_name(name):
    """Unit path and register (or pin) of an instance or pin name."""
    name = name.replace("\\", "")
    parts = re.split(r"\.(?![^\[]*\])", name)
    unit = []
    for part in parts[:-1]:
        if not UNIT_PART.match(part):
            break
        unit.append(part)
    rest = ".".join(parts[len(unit):])
    return ".".join(unit) or "top", rest


def register_name(rest):
    # Flops carry their RTL register's name with Yosys's cell suffix, and the bit index.
    rest = re.sub(r"\$_\w+_(/\w+)?$", "", rest)
    rest = re.sub(r"/\w+$", "", rest)
    return re.sub(r"\[\d+\]$", "", rest)


def endpoint(point, is_macro):
    unit, rest = split_name(point["instance"] or point["pin"])
    if not point["instance"]:
        return "port", re.sub(r"\[\d+\]$", "", point["pin"])
    if is_macro:
        return unit, point["pin"].rsplit("/", 1)[1].split("[")[0] + " (" + point["cell"] + ")"
    return unit, register_name(rest)


def analyse(check):
    points = check["source_path"]
    # With a built tree the path starts at the clock source and the launch is the register's clock pin.
    # With ideal clocks it starts at the register's output, an edge at time 0.
    launch = 0
    launch_time = 0.0
    for index, point in enumerate(points):
        if CLOCK_PIN.search(point["pin"]):
            launch = index
            launch_time = point["arrival"]
            break
        if point["instance"] and not REPAIR_CELL.match(point["cell"]):
            break
    start = points[launch]
    end = points[-1]
    if start["instance"] and not CLOCK_PIN.search(start["pin"]):
        clock_to_output = start["arrival"] - launch_time
    elif launch + 1 < len(points):
        clock_to_output = points[launch + 1]["arrival"] - launch_time
    else:
        clock_to_output = 0.0
    cell_delay = clock_to_output if start["instance"] else 0.0
    wire_delay = 0.0 if start["instance"] else start["arrival"]
    depth = 0
    repair = 0
    for previous, point in zip(points[launch:], points[launch + 1:]):
        step = point["arrival"] - previous["arrival"]
        if point["instance"] and point["instance"] == previous["instance"]:
            if point["instance"] != start["instance"]:
                cell_delay += step
                depth += 1
                if REPAIR_CELL.match(point["cell"]):
                    repair += 1
        else:
            wire_delay += step
    span = 0.0
    route = 0.0
    located = [(p["x"] * 1e6, p["y"] * 1e6) for p in points[launch:] if "x" in p and p["instance"]]
    if len(located) >= 2:
        span = abs(located[0][0] - located[-1][0]) + abs(located[0][1] - located[-1][1])
        route = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(located, located[1:]))
    start_macro = start["cell"].startswith("RM_")
    end_macro = end["cell"].startswith("RM_")
    return {
        "slack": check["slack"] * 1e9,
        "group": check.get("path_group", ""),
        "start": endpoint(start, start_macro),
        "end": endpoint(end, end_macro),
        "start_name": start["pin"],
        "end_name": end["pin"],
        "depth": depth,
        "repair": repair,
        "clock_to_output": clock_to_output * 1e9,
        "cell": cell_delay * 1e9,
        "wire": wire_delay * 1e9,
        "arrival": (check["data_arrival_time"] - launch_time) * 1e9,
        "required": check["required_time"] * 1e9,
        "span": span,
        "route": route,
        "points": points[launch:],
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("json")
    parser.add_argument("--count", type=int, default=40)
    args = parser.parse_args()
    with open(args.json) as handle:
        checks = json.load(handle)["checks"]

    # set_max_delay paths (resets, the program-clock crossing) and recovery checks are listed apart.
    clocked = [c for c in checks if c.get("path_type") == "max" and c.get("type") != "path_delay"
               and c.get("path_group") != "asynchronous"]
    others = [c for c in checks if c not in clocked]
    clocked.sort(key=lambda c: c["slack"])
    worst = [analyse(c) for c in clocked[:args.count]]

    # Wires load their drivers too, which OpenSTA counts as cell delay. The arrival that the same endpoint
    # has with wires of no resistance and capacitance gives the share that the cells alone take.
    bare = {}
    nowire = args.json.replace(".json", "_nowire.json")
    if os.path.exists(nowire):
        with open(nowire) as handle:
            for check in json.load(handle)["checks"]:
                bare.setdefault(check["source_path"][-1]["pin"], check["data_arrival_time"] * 1e9)
    for path in worst:
        path["bare"] = bare.get(path["end_name"])
    if not worst:
        raise SystemExit("no setup checks in " + args.json)

    out = []
    out.append(f"Worst {len(worst)} setup endpoints of clk_core and clk_stc, one path each, slow corner, from {args.json}")
    out.append(f"slack from {worst[0]['slack']:.3f} to {worst[-1]['slack']:.3f} ns; "
               f"{sum(1 for c in clocked if c['slack'] < 0)} endpoints negative among the {len(clocked)} reported")
    out.append("depth counts the cells after the launching register; cell delay includes its clock to output, and "
               "cell plus wire is the arrival; input ports count their external delay as wire")
    out.append("bare is the endpoint's arrival with wires of next to no resistance and capacitance; span is the distance "
               "between the path's ends, and routed the sum of the distances from cell to cell")
    out.append("")

    groups = OrderedDict()
    for path in worst:
        groups.setdefault((path["start"][0], path["end"][0]), []).append(path)
    out.append("GROUPS BY UNIT")
    for (start_unit, end_unit), paths in groups.items():
        head = paths[0]
        cell = sum(p["cell"] for p in paths) / len(paths)
        wire = sum(p["wire"] for p in paths) / len(paths)
        out.append("")
        out.append(f"{start_unit}  ->  {end_unit}")
        out.append(f"  endpoints {len(paths)}, worst slack {head['slack']:.3f} ns, depth {min(p['depth'] for p in paths)}"
                   f" to {max(p['depth'] for p in paths)} cells (repair buffers and inverters "
                   f"{min(p['repair'] for p in paths)} to {max(p['repair'] for p in paths)})")
        out.append(f"  worst path: arrival {head['arrival']:.3f} ns = cell {head['cell']:.3f} "
                   f"(clock to output {head['clock_to_output']:.3f}) + wire {head['wire']:.3f}; "
                   f"span {head['span']:.0f} um, routed {head['route']:.0f} um")
        out.append(f"  mean over the group: cell {cell:.3f} ns, wire {wire:.3f} ns "
                   f"({100 * wire / max(cell + wire, 1e-9):.0f}% wire)")
        bare_paths = [p for p in paths if p["bare"] is not None]
        if bare_paths:
            loaded = sum(p["arrival"] for p in bare_paths) / len(bare_paths)
            bare = sum(p["bare"] for p in bare_paths) / len(bare_paths)
            out.append(f"  with wires of no load: arrival {bare:.3f} ns against {loaded:.3f} ns, so wires and their load "
                       f"take {loaded - bare:.3f} ns ({100 * (loaded - bare) / loaded:.0f}%)")
        else:
            out.append("  with wires of no load: endpoint not reported")
        starts = sorted({p["start"][1] for p in paths})
        ends = sorted({p["end"][1] for p in paths})
        out.append("  from: " + ", ".join(starts))
        out.append("  to:   " + ", ".join(ends))

    out.append("")
    out.append("ENDPOINTS")
    out.append(f"{'slack':>7} {'depth':>5} {'cell':>6} {'wire':>6} {'bare':>6} {'span':>6}  start pin -> end pin")
    for path in worst:
        bare = f"{path['bare']:6.3f}" if path["bare"] is not None else f"{'-':>6}"
        out.append(f"{path['slack']:7.3f} {path['depth']:5d} {path['cell']:6.3f} {path['wire']:6.3f} {bare} "
                   f"{path['span']:6.0f}  {path['start_name']} -> {path['end_name']}")

    out.append("")
    out.append("WORST PATH OF EACH GROUP, STAGE BY STAGE")
    for (start_unit, end_unit), paths in groups.items():
        head = paths[0]
        out.append("")
        out.append(f"{start_unit} -> {end_unit}, slack {head['slack']:.3f} ns, required {head['required']:.3f} ns")
        previous = None
        for point in head["points"]:
            step = (point["arrival"] - previous["arrival"]) * 1e9 if previous else 0.0
            kind = "start" if previous is None else ("cell" if point["instance"] == previous["instance"] else "wire")
            place = f"({point['x'] * 1e6:.0f}, {point['y'] * 1e6:.0f})" if "x" in point else ""
            out.append(f"  {point['arrival'] * 1e9:7.3f} {step:+6.3f} {kind:5} {point['cell']:32} {place:14} {point['pin']}")
            previous = point

    if others:
        out.append("")
        out.append("OTHER PATH GROUPS (not in the list above)")
        for check in sorted(others, key=lambda c: c["slack"])[:5]:
            out.append(f"  {check['slack'] * 1e9:7.3f} {check.get('path_group', '')}: "
                       f"{check['startpoint']} -> {check['endpoint']}")
    print("\n".join(out))


if __name__ == "__main__":
    main()
