#!/usr/bin/env python3
import re
import sys

SKIPPED = re.compile(r"^sg13g2_(buf|tie|dlygate|antenna|fill|decap)")


def main():
    counts = {}
    with open(sys.argv[1]) as handle:
        for line in handle:
            match = re.match(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(", line)
            if match:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    total = sum(counts.values())
    macros = sum(n for cell, n in counts.items() if cell.startswith("RM_"))
    skipped = sum(n for cell, n in counts.items() if SKIPPED.match(cell))
    flops = sum(n for cell, n in counts.items() if re.match(r"^sg13g2_s?df", cell))
    print(f"cells            {total}")
    print(f"macros           {macros}")
    print(f"buffers, ties    {skipped}")
    print(f"logic cells      {total - skipped - macros}")
    print(f"flops            {flops}")


if __name__ == "__main__":
    main()
