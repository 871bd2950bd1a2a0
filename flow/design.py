#!/usr/bin/env python3
import json
import sys


def main():
    path, field = sys.argv[1], sys.argv[2]
    with open(path) as handle:
        design = json.load(handle)
    if field == "files":
        print("\n".join(design["files"]))
    elif field == "inc":
        print("\n".join(design.get("inc") or []))
    elif field == "macros":
        print("\n".join(macro["name"] if isinstance(macro, dict) else macro for macro in design["macros"] or []))
    elif field == "sdc":
        print("\n".join(design["flow"]["sdc"]))
    else:
        print(design[field])


if __name__ == "__main__":
    main()
