#!/usr/bin/env python3
import hashlib
import os
import sys


def digest(path):
    if not os.path.exists(path):
        return "missing"
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    stamp, inputs = sys.argv[1], sys.argv[2:]
    lines = "".join(f"{digest(path)}  {path}\n" for path in inputs)
    old = None
    if os.path.exists(stamp):
        with open(stamp) as handle:
            old = handle.read()
    # Rewrite only on a change of content, so that make sees a new date only then
    if lines != old:
        os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
        with open(stamp, "w") as handle:
            handle.write(lines)


if __name__ == "__main__":
    main()
