#!/usr/bin/env python3
"""Point a patched copy of design.json at the copied sources in FOLDER."""
import json
import sys

path, folder = sys.argv[1:3]
design = json.load(open(path))
design["files"] = [f"{folder}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{folder}/{name}" for name in design["bench"]["files"]]
with open(path, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
