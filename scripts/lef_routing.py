#!/usr/bin/env python3
"""Pins and obstructions of a LEF macro on the routing layers (M*, V*), one block a pin or obstruction,
the blocks sorted, so that two views compare equal whatever order their writer gave the pins in."""
import re
import sys


def blocks(path):
    result = []
    current = None
    keep = True
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if current is None:
            if words[0] in ("PIN", "OBS"):
                current = [line.rstrip()]
                name = words[1] if words[0] == "PIN" and len(words) > 1 else None
                keep = True
            continue
        if words[0] == "END" and (len(words) == 1 and name is None or len(words) > 1 and words[1] == name):
            current.append(line.rstrip())
            result.append("\n".join(current))
            current = None
            continue
        if words[0] == "LAYER":
            keep = re.match(r"^(M[0-9]|V[0-9])", words[1]) is not None
        if words[0] in ("LAYER", "RECT", "POLYGON") and not keep:
            continue
        current.append(line.rstrip())
    if current is not None:
        sys.exit(f"lef_routing: {path} ends inside a block")
    if not result:
        sys.exit(f"lef_routing: {path} has no pin")
    return sorted(result)


print("\n".join(blocks(sys.argv[1])))
