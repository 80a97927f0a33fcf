"""Compare two build folders stage by stage, through the GDS and the hand-off views.

Usage: $PYTHON_EXE scripts/compare_builds.py FIRST_BUILD SECOND_BUILD
"""
import hashlib
import re
import sys
from pathlib import Path

import klayout.db as db

STAGES = ["flow/1_synth.v"] + [
    f"flow/{name}.odb" for name in (
        "01_floorplan", "02_scan_replace", "03_power_grid", "04_clock_gates", "05_spares", "06_global_place",
        "07_detail_place", "08_scan_chains", "09_clock_tree", "10_global_route",
        "11_detail_route_first_pass", "11_detail_route", "12_eco", "final")
] + ["flow/12_eco_slow.spef", "flow/12_eco_fast.spef", "flow/final.def", "flow/final.gds"] + [
    f"handoff/channelizer{suffix}" for suffix in (
        ".v", ".lef", "_slow.spef", "_fast.spef", "_slow.lib", "_fast.lib",
        "_func_slow.sdc", "_func_fast.sdc", "_shift_slow.sdc", "_shift_fast.sdc",
        "_capture_slow.sdc", "_capture_fast.sdc", "_spares.txt", ".gds")
]

# Lines that carry the time of writing
STAMPED = re.compile(r'^\s*(\*DATE\b|date\s*:|\*VERSION\b|#\s*Generated|//\s*Generated)')


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def text_lines(path):
    with open(path, errors="replace") as stream:
        return [line for line in stream if not STAMPED.match(line)]


def same_layout(first, second):
    layouts = []
    for path in (first, second):
        layout = db.Layout()
        layout.read(str(path))
        layouts.append(layout)
    return db.LayoutDiff().compare(layouts[0], layouts[1], db.LayoutDiff.Silent)


def compare(first, second, name):
    a, b = first / name, second / name
    if not a.exists() or not b.exists():
        return "missing", "missing in " + (str(first) if not a.exists() else str(second))
    da, dbb = digest(a), digest(b)
    if da == dbb:
        return "equal", da[:12]
    if name.endswith(".gds"):
        if same_layout(a, b):
            return "equal", "same layout, header dates differ"
        return "differs", "layouts differ"
    if name.endswith(".odb"):
        return "differs", f"{da[:12]} / {dbb[:12]}"
    lines_a, lines_b = text_lines(a), text_lines(b)
    if lines_a == lines_b:
        return "equal", "same text but its date lines"
    for number, (line_a, line_b) in enumerate(zip(lines_a, lines_b)):
        if line_a != line_b:
            return "differs", f"first difference at line {number + 1}"
    return "differs", f"{len(lines_a)} against {len(lines_b)} lines"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    first, second = Path(sys.argv[1]), Path(sys.argv[2])
    failed = 0
    print(f"comparing {first} with {second}")
    for name in STAGES:
        state, detail = compare(first, second, name)
        failed += state != "equal"
        print(f"{state:8} {name:40} {detail}")
    print(f"{len(STAGES) - failed} of {len(STAGES)} equal")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
