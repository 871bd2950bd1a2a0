#!/usr/bin/env python3
import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(.*?)\s*$", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\b(.*)$", re.S)


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_directions(path):
    """Pin directions of every cell model, as {cell: {pin: direction}}."""
    directions = {}
    cell = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^\s*module\s+(\w+)", line)
            if found:
                cell = found.group(1)
                directions[cell] = {}
                continue
            found = PORT.match(line)
            if cell and found:
                names = re.sub(r"\[[^\]]*\]", "", found.group(2)).replace(";", "")
                for name in names.split(","):
                    if name.strip():
                        directions[cell][name.strip()] = found.group(1)
    return directions


def read_netlist(path):
    """Instances as {name: (cell, {pin: net})} and assignments as {left: right}."""
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    instances = {}
    assigns = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or PORT.match(statement) or statement.startswith("wire"):
            continue
        found = ASSIGN.match(statement)
        if found:
            assigns[net_name(found.group(1))] = net_name(found.group(2))
            continue
        found = STATEMENT.match(statement)
        if not found:
            raise SystemExit(f"SCAN FAIL cannot read netlist statement: {statement[:120]}")
        cell, name, pins = found.groups()
        instances[net_name(name)] = (cell, {pin: net_name(net) for pin, net in PIN.findall(pins)})
    return instances, assigns


def read_report(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 3 and fields[0].isdigit():
                lengths[int(fields[0])] = int(fields[2])
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, nargs="+")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--report", help="the flow's chain report, compared with the trace")
    parser.add_argument("--plusargs", required=True)
    args = parser.parse_args()

    directions = {}
    for path in args.cells:
        directions.update(read_directions(path))
    instances, assigns = read_netlist(args.netlist)

    # DRIVERS
    drivers = {}
    for name, (cell, pins) in instances.items():
        if cell not in directions:
            raise SystemExit(f"SCAN FAIL no model for cell {cell} of {name}")
        for pin, net in pins.items():
            if directions[cell].get(pin) == "output" and net:
                drivers[net] = (name, cell, pin)
    scan_flops = {name for name, (cell, pins) in instances.items() if "SCD" in pins}

    # TRACE
    # Each chain is walked back from scan_out through buffers and flops to its scan_in port.
    failures = 0
    lengths = {}
    inverted = {}
    placed = {}
    for chain in range(args.chains):
        net = assigns.get(f"scan_out[{chain}]", f"scan_out[{chain}]")
        members = []
        parity = 0
        while net != f"scan_in[{chain}]":
            while net in assigns:
                net = assigns[net]
            if net == f"scan_in[{chain}]":
                break
            if net not in drivers:
                print(f"SCAN FAIL chain {chain}: net {net} after {len(members)} flops has no driver")
                failures += 1
                break
            name, cell, pin = drivers[net]
            pins = instances[name][1]
            if name in scan_flops and pin in ("Q", "Q_N"):
                if name in placed:
                    print(f"SCAN FAIL chain {chain}: flop {name} is already on chain {placed[name]}")
                    failures += 1
                    break
                placed[name] = chain
                members.append(name)
                parity ^= pin == "Q_N"
                net = pins["SCD"]
            elif re.match(r"sg13g2_(buf|dlygate|dlymetal)", cell):
                net = pins["A"]
            elif re.match(r"sg13g2_inv_", cell):
                parity ^= 1
                net = pins["A"]
            else:
                print(f"SCAN FAIL chain {chain}: net {net} is driven by {cell} {name}, not by a flop or buffer")
                failures += 1
                break
        lengths[chain] = len(members)
        inverted[chain] = parity

    unplaced = sorted(scan_flops - set(placed))
    print(f"scan flops {len(scan_flops)}, on chains {len(placed)}, on no chain {len(unplaced)}")
    for name in unplaced[:10]:
        print(f"SCAN FAIL scan flop on no chain: {name}")
    failures += len(unplaced)

    # FLOW REPORT
    expected = dict(lengths)
    if args.report:
        reported = read_report(args.report)
        for chain in range(args.chains):
            if reported.get(chain) != lengths[chain]:
                print(f"SCAN FAIL chain {chain}: {lengths[chain]} flops in the netlist, "
                      f"{reported.get(chain)} in {args.report}")
                failures += 1
                if chain in reported:
                    expected[chain] = reported[chain]

    for chain in range(args.chains):
        print(f"chain {chain}: {lengths[chain]} flops{', inverting' if inverted[chain] else ''}")
    with open(args.plusargs, "w") as handle:
        for chain in range(args.chains):
            handle.write(f"+length{chain}={expected[chain]}\n")
        handle.write(f"+inverted={sum(inverted[chain] << chain for chain in range(args.chains))}\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
