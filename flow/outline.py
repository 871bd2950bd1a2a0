#!/usr/bin/env python3
# Derives the outline's channel heights from a synthesized netlist and the widths in settings.tcl.
import argparse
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
ARM_UNITS = ("u_intake", "u_init_table")
RECORD_LANE_UNITS = ("u_stats",)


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
    column = settings["column_width"]
    arm_width = settings["arm_width"]
    margin_x = settings["core_margin_x"]
    margin_y = settings["core_margin_y"]
    distribution = settings["distribution_channel"]
    arm_bottom = settings["arm_bottom_channel"]
    arm_top = settings["arm_top_channel"]
    arm_back_gap = settings["arm_back_gap"]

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
            else:
                region = "south"
            flops[region] += 1
    tie_area = sum(loads.get(net, 0) * areas[master] for net, master in tie_nets.items())
    tie_count = sum(loads.get(net, 0) for net in tie_nets)
    cells = logic_area + tie_area

    # SHARES BY FLOP COUNT
    # Logic follows its unit's flops: the share of flops in a region gives its share of the cell area.
    total_flops = sum(flops.values())
    band_flops = flops["band"] + flops["record"] + flops["south"]
    arm_share = flops["arm"] / total_flops
    south_share = flops["south"] / band_flops
    record_share = flops["record"] / band_flops

    band_lanes = len(lanes) - 1
    lane_memories = sum(w * h for key, (w, h) in memory.items() if key != "init")
    init_memory = memory["init"][0] * memory["init"][1]
    macro_area = len(lanes) * lane_memories + init_memory
    free = cells / args.utilization
    band_core_width = band_lanes * column
    arm_core_width = arm_width - 2 * margin_x
    stack = memory["record"][1] + memory["context"][1] + memory["fifo"][1]
    arm_stack = stack + arm_back_gap

    arm_height = (arm_share * free + lane_memories + init_memory) / arm_core_width
    band_height = ((1 - arm_share) * free + band_lanes * lane_memories) / band_core_width
    band_slack = band_height - stack - distribution
    arm_slack = arm_height - arm_stack - arm_bottom - arm_top
    die_width = band_core_width + 2 * margin_x
    die_height = band_height + arm_height + 2 * margin_y

    print(f"# lanes {len(lanes)}, {band_lanes} in the band")
    print(f"# cells as placed {cells:.0f} um2 (logic with scan flops {logic_area:.0f}, {tie_count} ties {tie_area:.0f})")
    print(f"# memories {macro_area:.0f} um2, free area at {args.utilization:.0%} {free:.0f} um2, "
          f"core L {free + macro_area:.0f} um2")
    print(f"# flops: arm {flops['arm']}, band decoder channels {flops['band']}, record channels {flops['record']}, "
          f"south channel {flops['south']}")
    print(f"# arm share {arm_share:.3f}, shares of the band: south {south_share:.3f}, record {record_share:.3f}")
    print(f"# band core {band_core_width:.1f} x {band_height:.1f} um, arm core {arm_core_width:.1f} x {arm_height:.1f} um")
    print(f"# die about {die_width:.1f} x {die_height:.1f} um, notch about {die_width - arm_width:.1f} x "
          f"{arm_height + margin_y:.1f} um, bounding box {die_width * die_height / 1e6:.3f} mm2")
    print(f"set south_channel {south_share * band_slack:.1f}")
    print(f"set record_channel {record_share * band_slack:.1f}")
    print(f"set decoder_channel {(1 - south_share - record_share) * band_slack:.1f}")
    print(f"set arm_decoder_channel {arm_slack:.1f}")


if __name__ == "__main__":
    main()
