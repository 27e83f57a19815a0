#!/usr/bin/env python3
"""Count the cells that an ECO added, removed, resized and moved against its base layout."""

import argparse
import fnmatch
import re
import sys

FILL_PATTERNS = ["FILLER_ASAP7_75t_*", "FILLERxp5_ASAP7_75t_*"]


# Fill cells are left out, because the ECO stage removes them and fills again.
def read_components(path, fill_patterns):
    cells = {}
    with open(path) as handle:
        inside = False
        text = []
        for line in handle:
            if not inside:
                if line.startswith("COMPONENTS"):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            text.append(line)
    for entry in "".join(text).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in fill_patterns):
            continue
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
        location = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
        cells[name] = (master, location)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
    parser.add_argument("--max-added", type=int, default=150)
    parser.add_argument("--max-moved", type=int, default=500)
    parser.add_argument("--max-removed", type=int, help="limit of removed cells, none if not given")
    parser.add_argument("--max-resized", type=int, help="limit of resized cells, none if not given")
    parser.add_argument("--fill", action="append", help="master pattern of the fill cells")
    parser.add_argument("--with-fill", action="store_true", help="count the fill cells too (a metal-only change)")
    parser.add_argument("--report", help="file for the counts and the changed cells")
    arguments = parser.parse_args()

    fill = [] if arguments.with_fill else (arguments.fill or FILL_PATTERNS)
    base = read_components(arguments.base, fill)
    eco = read_components(arguments.eco, fill)

    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    kept = sorted(set(base) & set(eco))
    resized = [name for name in kept if base[name][0] != eco[name][0]]
    moved = [name for name in kept if base[name][1] != eco[name][1]]

    lines = [
        f"base {arguments.base}: {len(base)} cells",
        f"eco {arguments.eco}: {len(eco)} cells",
        f"added {len(added)} (limit {arguments.max_added})",
        f"removed {len(removed)}" + (f" (limit {arguments.max_removed})" if arguments.max_removed is not None else ""),
        f"resized {len(resized)}" + (f" (limit {arguments.max_resized})" if arguments.max_resized is not None else ""),
        f"moved {len(moved)} (limit {arguments.max_moved})",
    ]
    details = [f"added {name} {eco[name][0]}" for name in added]
    details += [f"removed {name} {base[name][0]}" for name in removed]
    details += [f"resized {name} {base[name][0]} {eco[name][0]}" for name in resized]
    details += [f"moved {name} {base[name][1]} {eco[name][1]}" for name in moved]
    print("\n".join(lines))
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines + details) + "\n")

    failures = []
    if len(added) > arguments.max_added:
        failures.append(f"{len(added)} cells added, over the limit of {arguments.max_added}")
    if len(moved) > arguments.max_moved:
        failures.append(f"{len(moved)} cells moved, over the limit of {arguments.max_moved}")
    if arguments.max_removed is not None and len(removed) > arguments.max_removed:
        failures.append(f"{len(removed)} cells removed, over the limit of {arguments.max_removed}")
    if arguments.max_resized is not None and len(resized) > arguments.max_resized:
        failures.append(f"{len(resized)} cells resized, over the limit of {arguments.max_resized}")
    for failure in failures:
        print(f"ECO count failed: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
