#!/usr/bin/env python3
"""Write the runs of levels' benches, and a file list a level, for simulation outside the sign-off command.

Each design's RTL and bench files are read from other copies through the prefix maps given, the longest
prefix first. A file that no prefix maps, or that is missing once mapped, stops the script, since a run
on a stale or partial list would prove nothing.
"""

import argparse
import json
import os
import sys


def mapped(path, prefixes):
    for old, new in prefixes:
        if path == old or path.startswith(old + "/"):
            return new + path[len(old):]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", action="append", required=True, help="design JSON of a level")
    parser.add_argument("--map", action="append", default=[], metavar="OLD=NEW",
                        help="folder of the designs' paths and the folder that replaces it")
    parser.add_argument("--extra", action="append", default=[], help="file added to every list (models)")
    parser.add_argument("--out", required=True, help="folder for LEVEL.f, LEVEL.inc and runs.tsv")
    parser.add_argument("--keep", action="append", default=[], metavar="PLUSARGS",
                        help="keep only runs whose plusargs are exactly these (all runs if none is given)")
    arguments = parser.parse_args()
    kept = {" ".join(plusargs.split()) for plusargs in arguments.keep}

    prefixes = []
    for item in arguments.map:
        old, separator, new = item.partition("=")
        if not separator or not old:
            sys.exit(f"bench_runs: map {item!r} is not OLD=NEW")
        prefixes.append((old.rstrip("/"), new.rstrip("/")))
    prefixes.sort(key=lambda pair: len(pair[0]), reverse=True)

    os.makedirs(arguments.out, exist_ok=True)
    problems = []
    runs = []
    seen = set()
    for design_path in arguments.design:
        with open(design_path) as handle:
            design = json.load(handle)
        level = os.path.splitext(os.path.basename(design_path))[0]
        bench = design.get("bench")
        if not bench or not bench.get("plusargs"):
            problems.append(f"{design_path}: no bench runs")
            continue

        # FILE LIST
        files = []
        for path in list(arguments.extra) + design["files"] + bench["files"]:
            target = path if path in arguments.extra else mapped(path, prefixes)
            if target is None:
                problems.append(f"{design_path}: no map for {path}")
            elif not os.path.isfile(target):
                problems.append(f"{design_path}: {path} maps to {target}, which does not exist")
            elif target not in files:
                files.append(target)
        includes = []
        for path in bench.get("inc", []) + design.get("inc", []):
            target = mapped(path, prefixes)
            if target is None or not os.path.isdir(target):
                problems.append(f"{design_path}: include folder {path} maps to {target}, which does not exist")
            else:
                includes.append(target)
        if len(includes) > 1:
            problems.append(f"{design_path}: {len(includes)} include folders, the bench takes one")
        with open(os.path.join(arguments.out, f"{level}.f"), "w") as handle:
            handle.write("".join(f"{path}\n" for path in files))
        with open(os.path.join(arguments.out, f"{level}.inc"), "w") as handle:
            handle.write(f"{includes[0] if includes else '.'}\n")

        # RUNS
        # Each run gets the period of the design's first clock, as the bench's clock is set from it.
        clocks = design.get("clocks") or [{}]
        period = clocks[0].get("period_ns")
        if period is None:
            problems.append(f"{design_path}: no clock period")
            continue
        for index, plusargs in enumerate(bench["plusargs"], start=1):
            if kept and " ".join(plusargs.split()) not in kept:
                continue
            key = (level, " ".join(plusargs.split() + [f"+period_ns={period}"]))
            if key in seen:
                continue
            seen.add(key)
            runs.append((f"{level}-{index:02d}", level, key[1]))

    for problem in problems:
        print(f"bench_runs: {problem}", file=sys.stderr)
    if kept and not runs:
        problems.append(f"no run of the designs has the plusargs {sorted(kept)}")
    if problems:
        return 1
    with open(os.path.join(arguments.out, "runs.tsv"), "w") as handle:
        handle.write("".join(f"{name}\t{level}\t{plusargs}\n" for name, level, plusargs in runs))
    print(f"bench_runs: {len(runs)} runs of {len(arguments.design)} levels in {arguments.out}/runs.tsv")
    return 0


if __name__ == "__main__":
    sys.exit(main())
