#!/usr/bin/env python3
# Derives the outline and the band's channel heights from a synthesized netlist and the factors in settings.tcl.
import argparse
import math
import os
import re

MEMORY = {
    "fifo": "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "context": "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "record": "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "init": "RM_IHPSG13_1P_256x32_c2_bm_bist",
}
SCAN_TWIN = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}
ARM_UNITS = ("u_intake",)
CORNER_BAND_UNITS = ("u_init_table",)
RECORD_LANE_UNITS = ("u_stats",)
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78


def memory_sizes(kit):
    sizes = {}
    for kind, name in MEMORY.items():
        with open(os.path.join(kit, "sg13g2_sram", "lef", name + ".lef")) as handle:
            width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read()).groups()
        sizes[kind] = (float(width), float(height))
    return sizes


def liberty_areas(path):
    areas = {}
    cell = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
    return areas


def instances(netlist):
    # Yields (master, name, connection text) for every cell instance of a flat netlist.
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(netlist):
        yield match.group(1), match.group(2).lstrip("\\"), match.group(3)


def connections(pins):
    # Net names of every pin, with buses and concatenations taken apart
    nets = {}
    for pin, expression in re.findall(r"\.(\w+)\(((?:[^()])*)\)", pins):
        nets[pin] = [net.strip() for net in expression.strip().strip("{}").split(",") if net.strip()]
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--utilization", type=float, default=0.50)
    args = parser.parse_args()
    settings = {}
    with open(args.settings) as handle:
        for line in handle:
            match = re.match(r"set (\w+) ([\d.]+)\s*$", line)
            if match:
                settings[match.group(1)] = float(match.group(2))
    margin_x = settings["core_margin_x"]
    margin_y = settings["core_margin_y"]
    distribution = settings["distribution_channel"]
    arm_bottom = settings["arm_bottom_channel"]
    arm_top = settings["arm_top_channel"]
    arm_back_gap = settings["arm_back_gap"]
    buffer_factor = settings["placement_buffer_factor"]
    growth = settings["utilization_growth"]

    areas = liberty_areas(os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib"))
    memory = memory_sizes(kit)
    netlist = open(args.netlist).read()

    # CELL AREA AS PLACED
    # The floorplan removes every buffer, gives each tie load its own tie cell, and scan replaces the flops.
    flops = {"arm": 0, "band": 0, "record": 0, "south": 0}
    tie_nets = {}
    loads = {}
    lanes = set()
    logic_area = 0.0
    for master, name, pins in instances(netlist):
        if not master.startswith(("sg13g2_tie", "sg13g2_buf")):
            for nets in connections(pins).values():
                for net in nets:
                    loads[net] = loads.get(net, 0) + 1
        if master.startswith("RM_"):
            lane = re.match(r"gen_lane\[(\d+)\]", name)
            if lane:
                lanes.add(int(lane.group(1)))
            continue
        if master.startswith("sg13g2_buf"):
            continue
        if master.startswith("sg13g2_tie"):
            for net in sum(connections(pins).values(), []):
                tie_nets[net] = master
            continue
        cell_area = areas[SCAN_TWIN.get(master, master)]
        logic_area += cell_area
        if re.match(r"sg13g2_s?df", master):
            lane = re.match(r"gen_lane\[(\d+)\]\.\w+\.(\w+)", name)
            if lane:
                record = lane.group(2).startswith(RECORD_LANE_UNITS)
                if lane.group(1) == "0":
                    region = "arm"
                else:
                    region = "record" if record else "band"
            elif name.startswith(ARM_UNITS):
                region = "arm"
            elif name.startswith(CORNER_BAND_UNITS):
                region = "band"
            else:
                region = "south"
            flops[region] += 1
    tie_area = sum(loads.get(net, 0) * areas[master] for net, master in tie_nets.items())
    tie_count = sum(loads.get(net, 0) for net in tie_nets)
    cells = logic_area + tie_area
    placed = cells * buffer_factor
    final = placed * growth

    # SHARES BY FLOP COUNT
    # Logic follows its unit's flops: the share of flops in a region gives its share of the cell area.
    total_flops = sum(flops.values())
    band_flops = flops["band"] + flops["record"] + flops["south"]
    arm_share = flops["arm"] / total_flops
    south_share = flops["south"] / band_flops
    record_share = flops["record"] / band_flops

    # OUTLINE
    # The notch is the north-east quarter, so a die of 2a by 2b has a band core of (2a - 2mx) by (b - 2my) and an
    # arm core of (a - 2mx) by b. A square die is solved for and the notch corner snapped up to the site and row
    # grid.
    band_lanes = len(lanes) - 1
    lane_memories = sum(w * h for key, (w, h) in memory.items() if key != "init")
    init_memory = memory["init"][0] * memory["init"][1]
    macro_area = len(lanes) * lane_memories + init_memory
    free = final / args.utilization
    core = free + macro_area
    side = 2000.0
    for _ in range(60):
        half = side / 2
        area = (side - 2 * margin_x) * (half - 2 * margin_y) + (half - 2 * margin_x) * half
        slope = (half - 2 * margin_y) + (side - 2 * margin_x) / 2 + (half - 2 * margin_x) / 2 + half / 2
        side += (core - area) / slope
    notch_x = margin_x + math.ceil((side / 2 - margin_x) / SITE_WIDTH) * SITE_WIDTH
    notch_y = margin_y + math.ceil((side / 2 - margin_y) / ROW_HEIGHT) * ROW_HEIGHT
    band_width = 2 * notch_x - 2 * margin_x
    band_height = notch_y - 2 * margin_y
    arm_width = notch_x - 2 * margin_x
    arm_height = notch_y
    l_core = band_width * band_height + arm_width * arm_height
    arm_free = arm_width * arm_height - lane_memories
    band_free = band_width * band_height - band_lanes * lane_memories - init_memory

    stack = memory["record"][1] + memory["context"][1] + memory["fifo"][1]
    band_slack = band_height - stack - distribution
    arm_slack = arm_height - stack - arm_back_gap - arm_bottom - arm_top

    print(f"# lanes {len(lanes)}, {band_lanes} in the band")
    print(f"# netlist cells as placed {cells:.0f} um2 (logic with scan flops {logic_area:.0f}, {tie_count} ties "
          f"{tie_area:.0f}); with placement's buffers {placed:.0f} um2; after the tree and repairs {final:.0f} um2")
    print(f"# memories {macro_area:.0f} um2, free area at {args.utilization:.0%} {free:.0f} um2, core L {core:.0f} um2")
    print(f"# die {2 * notch_x:.2f} x {2 * notch_y:.2f} um, bounding box {4 * notch_x * notch_y / 1e6:.3f} mm2, "
          f"core L {l_core:.0f} um2, final utilization {100 * final / (l_core - macro_area):.1f}%, "
          f"at placement {100 * placed / (l_core - macro_area):.1f}%")
    print(f"# flops: arm {flops['arm']}, band decoder channels {flops['band']}, record channels {flops['record']}, "
          f"south channel {flops['south']}")
    print(f"# arm share {arm_share:.3f}: final utilization arm {100 * arm_share * final / arm_free:.1f}%, "
          f"band {100 * (1 - arm_share) * final / band_free:.1f}%")
    print(f"set notch_x {notch_x:.2f}")
    print(f"set notch_y {notch_y:.2f}")
    print(f"set south_channel {south_share * band_slack:.1f}")
    print(f"set record_channel {record_share * band_slack:.1f}")
    print(f"# decoder channel {(1 - south_share - record_share) * band_slack:.1f}, arm decoder channel {arm_slack:.1f}")


if __name__ == "__main__":
    main()
