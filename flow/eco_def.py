# Wire patches from a DEF

import re
import sys


def wire_patches(path):
    """Patches (RECT) of every net's wire in the order of the wire, each with its layer, the point that it is
    relative to and its four offsets. OpenROAD's Python API can't return a patch's offsets, so the DEF that the
    database writes gives them."""
    patches = {}
    pattern = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+\(\s*(\S+)\s+(\S+)\s*(?:-?\d+\s*)?\)\s+RECT\s+\(\s*(-?\d+)\s+"
                         r"(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")
    in_nets = False
    net = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            start = re.match(r"\s*- (\S+)", line)
            if start:
                net = start.group(1)
            for match in pattern.finditer(line):
                layer, x, y = match.group(1), match.group(2), match.group(3)
                if x == "*" or y == "*":
                    sys.exit(f"eco_def: FAIL, a patch of {net} is relative to a point with '*'")
                offsets = tuple(int(match.group(index)) for index in range(4, 8))
                patches.setdefault(net, []).append((layer, int(x), int(y)) + offsets)
    return patches
