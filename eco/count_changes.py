#!/usr/bin/env python3

import argparse
import re
import sys

# Physical-only cells are not instances of the design.
PHYSICAL = re.compile(r"__(fill|tapvpwrvgnd|decap)_\d+$")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(.*)$")
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def read_components(path):
    """Name to (master, x, y, orient) of every cell and macro but taps, fill and decaps."""
    components = {}
    section = False
    pending = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not section:
                continue
            text = line if pending is None else pending + " " + line.strip()
            if not text.rstrip().endswith(";"):
                pending = text.rstrip()
                continue
            pending = None
            match = COMPONENT.match(text)
            if not match:
                sys.exit(f"count_changes: unparsed component line in {path}: {text.strip()[:120]}")
            name, master, rest = match.groups()
            if PHYSICAL.search(master):
                continue
            place = PLACEMENT.search(rest)
            if place is None:
                sys.exit(f"count_changes: {name} is not placed in {path}")
            components[name] = (master, int(place.group(1)), int(place.group(2)), place.group(3))
    if not section or not components:
        sys.exit(f"count_changes: no components in {path}")
    return components


def main():
    parser = argparse.ArgumentParser(description="Counts the instances that an ECO added, removed, resized or moved.")
    parser.add_argument("--base", required=True, help="DEF of the frozen routed database")
    parser.add_argument("--eco", required=True, help="DEF after the ECO rounds")
    parser.add_argument("--limit-percent", type=float, default=4.0)
    parser.add_argument("--list", type=int, default=10, help="changes to print of each kind")
    args = parser.parse_args()

    base = read_components(args.base)
    eco = read_components(args.eco)

    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    resized, moved = [], []
    for name in sorted(set(base) & set(eco)):
        if base[name][0] != eco[name][0]:
            resized.append(name)
        elif base[name][1:] != eco[name][1:]:
            moved.append(name)

    for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        for name in names[:args.list]:
            before = " ".join(map(str, base[name])) if name in base else "-"
            after = " ".join(map(str, eco[name])) if name in eco else "-"
            print(f"{kind:8s} {name}: {before} -> {after}")

    changed = len(added) + len(removed) + len(resized) + len(moved)
    share = 100.0 * changed / len(base)
    verdict = "PASS" if share <= args.limit_percent else "FAIL"
    print(f"eco instances {verdict}: {changed} of {len(base)} changed ({share:.2f}%, limit {args.limit_percent:g}%): "
          f"{len(added)} added, {len(removed)} removed, {len(resized)} resized, {len(moved)} moved")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
