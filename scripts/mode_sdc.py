#!/usr/bin/env python3
import sys
import tomllib

with open(sys.argv[1], "rb") as config_file:
    config = tomllib.load(config_file)
files = [sdc for mode in config.get("mode", []) if mode["name"] == sys.argv[2] for sdc in mode["sdc"]]
if not files:
    sys.exit(f"mode_sdc.py: no mode {sys.argv[2]} with SDC files in {sys.argv[1]}")
print(" ".join(files))
