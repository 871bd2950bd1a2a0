#!/usr/bin/env python3
import argparse
import os
import re
import resource
import sys
import time

import klayout.db as db

# GDS layer numbers of the kit (datatype 0), bottom up
FRONT_END = {"Activ": 1, "GatPoly": 5, "Cont": 6}
STACK = [
    ("Metal1", 8), ("Via1", 19), ("Metal2", 10), ("Via2", 29), ("Metal3", 30),
    ("Via3", 49), ("Metal4", 50), ("Via4", 66), ("Metal5", 67),
    ("TopVia1", 125), ("TopMetal1", 126),
]
METALS = [name for name, _ in STACK[::2]]
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}

# Endpoints are pulled this far (um) into the segment, because a wire written with
# a zero extension ends exactly on its own edge.
END_INSET = 0.01


# VIA DEFINITIONS

def lef_vias(path):
    vias = {}
    name = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 2 and fields[0].upper() == "VIA" and fields[1] != "RULE":
                name = fields[1]
                vias[name] = []
            elif name and fields[:1] == ["END"] and fields[1:2] == [name]:
                name = None
            elif name and len(fields) >= 2 and fields[0].upper() == "LAYER":
                vias[name].append(fields[1])
    # Vias up to TopMetal2 are left out, and a net using one is reported as unchecked.
    return {via: cut_metals(via, layers) for via, layers in vias.items() if "TopMetal2" not in layers}


def cut_metals(via, layers):
    metals = [layer for layer in layers if layer in METALS]
    if len(metals) != 2:
        raise ValueError(f"via {via} has metal layers {layers}")
    return tuple(sorted(metals, key=METALS.index))


# DEF READER

def def_sections(path, vias):
    """Yields (kind, net name, statement tokens) for every net of SPECIALNETS and NETS."""
    section = None
    with open(path) as handle:
        buffer = []
        name = None
        for line in handle:
            stripped = line.strip()
            if section is None:
                fields = stripped.split()
                if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(fields[3])
                    yield "units", None, units
                elif fields[:1] in (["SPECIALNETS"], ["NETS"]):
                    section = fields[0]
                elif fields[:1] == ["VIAS"]:
                    section = "VIAS"
                continue
            if stripped.startswith("END ") and stripped.split()[1] == section:
                section = None
                continue
            if section == "VIAS":
                if stripped.startswith("-"):
                    buffer = stripped.split()
                else:
                    buffer += stripped.split()
                if buffer and buffer[-1] == ";":
                    if "LAYERS" in buffer:
                        at = buffer.index("LAYERS")
                        vias[buffer[1]] = cut_metals(buffer[1], buffer[at + 1:at + 4])
                    buffer = []
                continue
            if stripped.startswith("- ") and not buffer:
                tokens = stripped.split()
                name = tokens[1]
                buffer = tokens[2:]
            else:
                buffer += stripped.split()
            if buffer and buffer[-1] == ";":
                yield section, name, buffer
                buffer = []


def wiring(tokens, vias, scale):
    """Probe points (layer, x, y) in um on the drawn routing of one net statement."""
    probes = []
    index = 0
    count = len(tokens)
    routing = False
    layer = None
    previous = None
    virtual = False

    def point(at):
        end = tokens.index(")", at)
        values = tokens[at + 1:end]
        x = previous[0] if values[0] == "*" else int(values[0]) * scale
        y = previous[1] if values[1] == "*" else int(values[1]) * scale
        return (x, y), end + 1

    while index < count:
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1]
            if keyword in ROUTING_KEYWORDS:
                routing = True
                layer = tokens[index + 2]
                previous = None
                index += 3
            elif keyword in ("SHAPE", "MASK", "STYLE") and routing:
                index += 3
            elif keyword == "RECT" and tokens[index + 3] == "(":
                # Special net rectangle with absolute corners
                routing = False
                first, after = point(index + 3)
                second, after = point(after)
                probes.append((tokens[index + 2], (first[0] + second[0]) / 2, (first[1] + second[1]) / 2))
                index = after
            else:
                routing = False
                index += 2
            continue
        if not routing:
            index += 1
            continue
        if token == "NEW":
            layer = tokens[index + 1]
            previous = None
            index += 2
        elif token == "(":
            current, index = point(index)
            if previous is not None and not virtual:
                probes.extend(segment(layer, previous, current))
            previous = current
            virtual = False
        elif token == "RECT":
            values = [int(value) * scale for value in tokens[index + 2:index + 6]]
            probes.append((layer, previous[0] + (values[0] + values[2]) / 2, previous[1] + (values[1] + values[3]) / 2))
            index += 7
        elif token == "VIRTUAL":
            virtual = True
            index += 1
        elif token in ("MASK", "TAPERRULE"):
            index += 2
        elif token == "TAPER" or token in ORIENTS or token == ";":
            index += 1
        elif token in vias:
            lower, upper = vias[token]
            probes.append((lower, previous[0], previous[1]))
            probes.append((upper, previous[0], previous[1]))
            layer = upper if layer == lower else lower
            index += 1
        elif re.fullmatch(r"-?\d+", token):
            index += 1  # special wire width
        else:
            raise ValueError(f"unknown routing token {token}")
    return probes


def segment(layer, start, end):
    dx = end[0] - start[0]
    dy = end[1] - start[1]
    length = (dx * dx + dy * dy) ** 0.5
    if length == 0:
        return [(layer, start[0], start[1])]
    inset = min(END_INSET, length / 2) / length
    return [
        (layer, start[0] + dx * inset, start[1] + dy * inset),
        (layer, start[0] + dx / 2, start[1] + dy / 2),
        (layer, end[0] - dx * inset, end[1] - dy * inset),
    ]


# LABELLED EXTRACTION

def read_probes(path, layout, top):
    """Places one text per probe point, named by the index of its DEF net, on a scratch layer per metal."""
    vias = lef_vias(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_tech.lef"))
    scratch = {name: layout.layer(db.LayerInfo(f"probe_{name}")) for name in METALS}
    names = []
    power = set()
    unchecked = []
    unrouted = 0
    probes = 0
    scale = None
    for kind, name, tokens in def_sections(path, vias):
        if kind == "units":
            scale = 1.0 / tokens
            continue
        try:
            points = set(wiring(tokens, vias, scale))
            missing = {layer for layer, _, _ in points if layer not in scratch}
            if missing:
                raise ValueError(f"layers {sorted(missing)}")
        except (ValueError, IndexError, TypeError) as error:
            unchecked.append((name, str(error)))
            continue
        if not points:
            unrouted += 1
            continue
        label = str(len(names))
        names.append(name)
        if kind == "SPECIALNETS":
            power.add(label)
        for layer, x, y in points:
            top.shapes(scratch[layer]).insert(db.DText(label, db.DTrans(x, y)))
        probes += len(points)
    return scratch, names, power, unchecked, unrouted, probes


def extract(layout, top, scratch, threads):
    l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
    l2n.threads = threads

    def make(name, number):
        return l2n.make_layer(layout.layer(number, 0), name)

    active = make("Activ", FRONT_END["Activ"])
    poly = make("GatPoly", FRONT_END["GatPoly"])
    contact = make("Cont", FRONT_END["Cont"])
    diffusion = active - poly
    l2n.register(diffusion, "diffusion")
    regions = {name: make(name, number) for name, number in STACK}
    stack = [regions[name] for name, _ in STACK]
    for region in [diffusion, poly, contact] + stack:
        l2n.connect(region)
    l2n.connect(diffusion, contact)
    l2n.connect(poly, contact)
    l2n.connect(contact, stack[0])
    for lower, upper in zip(stack, stack[1:]):
        l2n.connect(lower, upper)

    # The labels name the extracted nets. A net touched by several DEF nets gets
    # their names joined with commas, and a DEF net split in pieces names each piece.
    labels = {}
    for name in METALS:
        labels[name] = l2n.make_text_layer(scratch[name], f"probe_{name}")
        layout.clear_layer(scratch[name])
        l2n.connect(regions[name], labels[name])
    l2n.extract_netlist()
    return l2n, regions, labels


def locations(l2n, net, regions, labels, wanted):
    """First probe location of each wanted label on the shapes of one extracted net."""
    found = {}
    for name in METALS:
        shapes = l2n.shapes_of_net(net, regions[name], True)
        for text in labels[name].interacting(shapes).each():
            if text.string in wanted and text.string not in found:
                found[text.string] = f"{name} ({text.x / 1000:.3f}, {text.y / 1000:.3f})"
        if len(found) == len(wanted):
            break
    return found


# CHECK

def main():
    parser = argparse.ArgumentParser(description="Wire connectivity of a GDS against its routed DEF")
    parser.add_argument("gds")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--limit", type=int, default=100, help="failures listed per class")
    options = parser.parse_args()
    start = time.time()
    for path in (options.gds, options.def_file):
        if not os.path.isfile(path):
            print(f"FAIL {path} does not exist")
            return 2

    layout = db.Layout()
    layout.read(options.gds)
    top = layout.top_cell()
    if abs(layout.dbu - 0.001) > 1e-9:
        print(f"FAIL database unit {layout.dbu} um, 0.001 expected")
        return 2
    scratch, names, power, unchecked, unrouted, probes = read_probes(options.def_file, layout, top)
    l2n, regions, labels = extract(layout, top, scratch, options.threads)

    # shorts and opens from the joined names
    pieces = {}
    shorts = []
    for net in l2n.netlist().circuit_by_name(top.name).each_net():
        if not net.name:
            continue
        members = sorted(set(net.name.split(",")), key=int)
        for label in members:
            pieces.setdefault(label, []).append(net)
        if len(members) > 1:
            shorts.append((net, members))
    opens = [(label, nets) for label, nets in pieces.items() if len(nets) > 1 and label not in power]
    splits = [(names[int(label)], len(nets)) for label, nets in pieces.items() if len(nets) > 1 and label in power]

    # labels on no metal
    misses = []
    for name in METALS:
        for text in labels[name].not_interacting(regions[name]).each():
            misses.append((names[int(text.string)], name, text.x / 1000, text.y / 1000))
    # A label that touches metal yet names no net would mean a probe got lost on the way.
    missed = {name for name, _, _, _ in misses}
    lost = [names[label] for label in range(len(names)) if str(label) not in pieces and names[label] not in missed]

    # report
    limit = options.limit
    for net, members in shorts[:limit]:
        places = locations(l2n, net, regions, labels, set(members[:6]))
        listed = ", ".join(f"{names[int(label)]} {places.get(label, '')}".strip() for label in members[:6])
        more = f" and {len(members) - 6} more" if len(members) > 6 else ""
        print(f"SHORT {len(members)} DEF nets in one extracted net: {listed}{more}")
    for label, nets in opens[:limit]:
        places = [locations(l2n, net, regions, labels, {label}).get(label, "?") for net in nets[:6]]
        print(f"OPEN {names[int(label)]} falls into {len(nets)} extracted nets, at {', '.join(places)}")
    for name, layer, x, y in misses[:limit]:
        print(f"MISS {name} has no {layer} shape at ({x:.3f}, {y:.3f})")
    for name in lost[:limit]:
        print(f"MISS {name} reaches no extracted net")
    for name, reason in unchecked[:limit]:
        print(f"UNCHECKED {name}: {reason}")
    for name, count in splits:
        print(f"NOTE power net {name} falls into {count} extracted nets")
    for label, items in (("shorts", shorts), ("opens", opens), ("misses", misses), ("unchecked nets", unchecked)):
        if len(items) > limit:
            print(f"... {len(items) - limit} more {label}")

    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    failed = shorts or opens or misses or lost or unchecked
    print(
        f"{'FAIL' if failed else 'PASS'} {top.name}: {len(names) - len(power)} signal nets and {len(power)} power nets checked, "
        f"{unrouted} unrouted skipped, {probes} probes, {len(shorts)} shorts, {len(opens)} opens, "
        f"{len(misses) + len(lost)} misses, {len(unchecked)} unchecked, {time.time() - start:.0f} s, "
        f"peak RSS {peak:.0f} MB"
    )
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
