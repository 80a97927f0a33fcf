#!/usr/bin/env python3
"""Sums sign-off's power/instances.tsv by unit and by kind of cell."""

import argparse
import collections
import csv
import re
import sys

KINDS = (
    ("macros", lambda name, cell: cell.startswith("RM_IHPSG13")),
    ("clock gates", lambda name, cell: re.match(r"sg13g2_s?lgcp", cell)),
    ("clock buffers", lambda name, cell: re.match(r"(clkbuf|clkload|clkfix)", name)),
    ("flip-flops", lambda name, cell: re.match(r"sg13g2_(s?dfrbp|dllr)", cell)),
    ("hold and delay cells", lambda name, cell: re.match(r"sg13g2_dlygate", cell) or name.startswith("hold")),
    ("other logic", lambda name, cell: True),
)


def kind_of(name, cell):
    for kind, test in KINDS:
        if test(name, cell):
            return kind
    raise AssertionError


def column(header, *choices):
    for choice in choices:
        for index, title in enumerate(header):
            if title.strip().lower() == choice:
                return index
    sys.exit(f"power_breakdown: no column {' or '.join(choices)} in {header}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("units", help="instance and unit, from scripts/power_units.tcl on the same database")
    parser.add_argument("--total", type=float, help="sign-off's power_mw, to check the sum against")
    arguments = parser.parse_args()

    with open(arguments.instances, newline="") as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if len(rows) < 2:
        sys.exit("power_breakdown: no instances")
    header = rows[0]
    name_column = column(header, "instance", "name")
    cell_column = column(header, "cell", "master", "lib_cell")
    total_column = column(header, "total_mw", "total", "power_mw", "total_w")
    scale = 1e3 if header[total_column].strip().lower().endswith("_w") else 1.0

    with open(arguments.units, newline="") as handle:
        units = {row[0].replace("\\", ""): row[1] for row in list(csv.reader(handle, delimiter="\t"))[1:] if row}

    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    by_kind = collections.defaultdict(float)
    counts = collections.Counter()
    total = 0.0
    for row in rows[1:]:
        if not row:
            continue
        try:
            power = float(row[total_column]) * scale
        except (ValueError, IndexError):
            sys.exit(f"power_breakdown: unreadable line {row}")
        kind = kind_of(row[name_column], row[cell_column])
        name = row[name_column].replace("\\", "")
        if name not in units:
            sys.exit(f"power_breakdown: {name} has no unit")
        unit = units[name]
        by_unit[unit][kind] += power
        by_kind[kind] += power
        counts[kind] += 1
        total += power

    kinds = [kind for kind, _ in KINDS]
    print("| unit | " + " | ".join(kinds) + " | total mW |")
    print("|---|" + "---|" * (len(kinds) + 1))
    for unit in sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values())):
        values = [by_unit[unit][kind] for kind in kinds]
        print(f"| {unit} | " + " | ".join(f"{value:.2f}" for value in values) + f" | {sum(values):.2f} |")
    print("| all | " + " | ".join(f"{by_kind[kind]:.2f}" for kind in kinds) + f" | {total:.2f} |")
    print("| cells | " + " | ".join(str(counts[kind]) for kind in kinds) + f" | {sum(counts.values())} |")

    if arguments.total is not None and abs(total - arguments.total) > 0.01 * arguments.total:
        sys.exit(f"power_breakdown: instances sum to {total:.2f} mW, sign-off gives {arguments.total:.2f}")


if __name__ == "__main__":
    main()
