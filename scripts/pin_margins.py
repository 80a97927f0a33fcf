"""Slew and capacitance of each listed pin against its own Liberty limit.

Usage: python3 scripts/pin_margins.py CORNER REPORT MASTERS CELL_LIBERTY MACRO_LIBERTY
REPORT is the output of pin_margins.tcl at that corner. Fails when a pin is
above 90% of its limit or when the report cannot be read.
"""
import re
import sys

SHARE = 0.9
LIMITS = ("max_transition", "max_capacitance")


def liberty_limits(path):
    limits, defaults, groups = {}, {}, []
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            opened = re.match(r'(cell|pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)
            if opened:
                groups.append(opened.groups())
            elif text.endswith("{"):
                groups.append(("other", ""))
            value = re.match(r'(default_)?(max_transition|max_capacitance)\s*:\s*"?([0-9.eE+-]+)"?', text)
            if value:
                cells = [name for kind, name in groups if kind == "cell"]
                pins = [name for kind, name in groups if kind in ("pin", "bus")]
                if value.group(1):
                    defaults[value.group(2)] = float(value.group(3))
                elif cells and pins:
                    limits.setdefault((cells[-1], pins[-1]), {})[value.group(2)] = float(value.group(3))
            for _ in range(text.count("}")):
                if groups:
                    groups.pop()
    return limits, defaults


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    corner, report, masters_file, cell_liberty, macro_liberty = sys.argv[1:]
    libraries = [liberty_limits(cell_liberty), liberty_limits(macro_liberty)]
    with open(masters_file) as stream:
        masters = dict(line.replace("\\", "").split() for line in stream)

    rows, sections = [], set()
    section = None
    with open(report) as stream:
        for line in stream:
            if line.startswith("max slew"):
                section = "max_transition"
            elif line.startswith("max capacitance"):
                section = "max_capacitance"
            fields = line.split()
            if section is None or len(fields) < 4 or "/" not in fields[0]:
                continue
            sections.add(section)
            instance, pin = fields[0].rsplit("/", 1)
            master = masters.get(instance)
            if master is None:
                sys.exit(f"PIN MARGINS FAIL: no master for {instance}")
            limits, defaults = libraries[1] if master.startswith("RM_") else libraries[0]
            own = limits.get((master, pin)) or limits.get((master, re.sub(r"\[\d+\]$", "", pin))) or {}
            limit = own.get(section, defaults.get(section))
            if limit is None:
                sys.exit(f"PIN MARGINS FAIL: no {section} for {master}/{pin}")
            value = float(fields[2])
            rows.append((value / limit, section, fields[0], master, value, limit))

    if sections != set(LIMITS):
        sys.exit(f"PIN MARGINS FAIL: {report} lacks a section ({sorted(set(LIMITS) - sections)})")
    over = 0
    for section in LIMITS:
        chosen = sorted((row for row in rows if row[1] == section), reverse=True)
        count = sum(1 for row in chosen if row[0] > SHARE)
        over += count
        unit = "ns" if section == "max_transition" else "pF"
        print(f"{corner} {section}: {count} pins above {SHARE:.0%} of their limit")
        for share, _, name, master, value, limit in chosen[:5]:
            print(f"  {name} ({master}) {value:.4f} of {limit:.4g} {unit}, {share:.1%}")
    print(f"PIN MARGINS {'PASS' if over == 0 else 'FAIL'} {corner}: {over} pins above {SHARE:.0%}")
    sys.exit(1 if over else 0)


if __name__ == "__main__":
    main()
