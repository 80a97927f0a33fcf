#!/usr/bin/env python3
"""Compare the ECO's DEF with the DEF it started from, net by net.

Usage: eco1_compare.py BEFORE.def AFTER.def CHANGED_NETS.txt
"""

import sys


def sections(path):
    parts = {}
    name = "HEADER"
    lines = []
    with open(path) as handle:
        for line in handle:
            word = line.split(" ", 1)[0].strip()
            if word in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS") and line[0] != " ":
                parts[name] = lines
                name = word
                lines = []
            lines.append(line)
            if line.startswith("END ") and line.split()[1] == name:
                parts[name] = lines
                name = "TAIL"
                lines = []
    parts[name] = lines
    return parts


def entries(lines):
    found = {}
    name = None
    for line in lines[1:-1]:
        if line.startswith("    - "):
            name = line.split()[1]
            found[name] = []
        found[name].append(line)
    return found


def main():
    before_path, after_path, changed_path = sys.argv[1:4]
    with open(changed_path) as handle:
        changed = set(handle.read().split())
    before = sections(before_path)
    after = sections(after_path)
    failed = False

    for name in ("HEADER", "COMPONENTS", "PINS", "SPECIALNETS", "TAIL"):
        same = before.get(name) == after.get(name)
        failed |= not same
        print(f"compare: {name:<12} {'same' if same else 'DIFFERENT'}")

    nets_before = entries(before["NETS"])
    nets_after = entries(after["NETS"])
    added = sorted(set(nets_after) - set(nets_before))
    removed = sorted(set(nets_before) - set(nets_after))
    held = [name for name in nets_before if name not in changed]
    different = [name for name in held if nets_before[name] != nets_after.get(name)]
    touched = [name for name in changed if name in nets_before and nets_before[name] != nets_after.get(name)]
    print(f"compare: NETS         {len(held)} held nets, {len(different)} different; "
          f"{len(touched)} changed nets rewritten, {len(added)} added, {len(removed)} removed")
    for name in different[:10]:
        print(f"compare: held net differs: {name}")
    unexpected = [name for name in added if name not in changed] + removed
    for name in unexpected:
        print(f"compare: unexpected net: {name}")
    failed |= bool(different) or bool(unexpected)
    print("compare: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
