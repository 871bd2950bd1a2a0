#!/usr/bin/env python3
# Counts global-route guides that lie in the notch, or inside a memory on a layer that the memory blocks.
import argparse
import os
import re
import sys

BLOCKED = {"Metal1", "Metal2", "Metal3", "Metal4"}


def memory_sizes(kit):
    sizes = {}
    folder = os.path.join(kit, "sg13g2_sram", "lef")
    for name in os.listdir(folder):
        if name.endswith(".lef"):
            with open(os.path.join(folder, name)) as handle:
                match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
            if match:
                sizes[name[:-4]] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_floorplan(path, sizes):
    # The floorplan report gives the die, the notch corner and each memory's master, orientation and origin.
    memories = []
    with open(path) as handle:
        first = handle.readline()
        die_width, die_height, notch_x, notch_y = map(float, re.findall(r"[\d.]+", first)[:4])
        for line in handle:
            fields = line.split()
            if len(fields) == 5 and fields[1] in sizes:
                width, height = sizes[fields[1]]
                x, y = float(fields[3]), float(fields[4])
                memories.append((fields[0], (x, y, x + width, y + height)))
    return (notch_x, notch_y, die_width, die_height), memories


def inside(rect, box, margin):
    return (rect[0] >= box[0] + margin and rect[1] >= box[1] + margin and
            rect[2] <= box[2] - margin and rect[3] <= box[3] - margin)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("guide")
    parser.add_argument("floorplan")
    parser.add_argument("--dbu", type=float, default=1000.0)
    parser.add_argument("--margin", type=float, default=7.2, help="um kept off each memory edge and the notch edges, one GCell")
    args = parser.parse_args()
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    notch, memories = read_floorplan(args.floorplan, memory_sizes(kit))
    if not memories:
        sys.exit(f"no memories read from {args.floorplan}")

    in_notch = 0
    over = {name: 0 for name, _ in memories}
    nets = set()
    guides = 0
    net = None
    with open(args.guide) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 1 and fields[0] not in "()":
                net = fields[0]
                continue
            if len(fields) != 5:
                continue
            guides += 1
            rect = [int(value) / args.dbu for value in fields[:4]]
            if rect[2] > notch[0] + args.margin and rect[3] > notch[1] + args.margin:
                in_notch += 1
                nets.add(net)
            if fields[4] in BLOCKED:
                for name, box in memories:
                    if inside(rect, box, args.margin):
                        over[name] += 1
                        nets.add(net)
    if guides == 0:
        sys.exit(f"no guides read from {args.guide}")
    print(f"{guides} guides, {in_notch} in the notch")
    for name, count in over.items():
        print(f"{count:8d} on Metal1 to Metal4 inside {name}")
    print(f"{len(nets)} nets with such guides")
    sys.exit(1 if nets else 0)


if __name__ == "__main__":
    main()
