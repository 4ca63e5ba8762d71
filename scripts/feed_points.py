#!/usr/bin/env python3
"""Slice supply feed points from the top's grid."""
import re
import sys


def stripes(def_path, layer):
    """Return {net: [(x1, y1, x2, y2, width)]} of the named layer's special wires, in DEF units."""
    found = {}
    net = None
    units = None
    in_special = False
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                net = start.group(1)
            wire = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                             r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)", line)
            if wire and wire.group(1) == layer:
                x1, y1 = int(wire.group(3)), int(wire.group(4))
                x2 = x1 if wire.group(5) == "*" else int(wire.group(5))
                y2 = y1 if wire.group(6) == "*" else int(wire.group(6))
                found.setdefault(net, []).append((x1, y1, x2, y2, int(wire.group(2))))
    if units is None:
        sys.exit(f"feed points: no UNITS line in {def_path}")
    return found, units


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: feed_points.py SLICE.def TOP.def INSTANCE")
    slice_def, top_def, instance = sys.argv[1:]

    # Find the instance's origin in the top
    origin = None
    with open(top_def) as stream:
        for line in stream:
            placed = re.match(r"\s*-\s+(\S+)\s+aa_slice\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(\d+)\s+(\d+)\s*\)\s+N\b", line)
            if placed and placed.group(1) == instance:
                origin = (int(placed.group(2)), int(placed.group(3)))
                break
    if origin is None:
        sys.exit(f"feed points: {instance} is not placed unturned in {top_def}")

    # Cross the slice's upright TopMetal1 straps with the top's level TopMetal2 straps
    slice_straps, slice_units = stripes(slice_def, "TopMetal1")
    top_straps, top_units = stripes(top_def, "TopMetal2")
    if slice_units != top_units:
        sys.exit("feed points: the two DEFs use different units")
    for net in ("VDD", "VSS"):
        if not slice_straps.get(net) or not top_straps.get(net):
            sys.exit(f"feed points: no {net} straps on TopMetal1 of the slice or TopMetal2 of the top")
        points = []
        for x1, y1, x2, y2, _ in slice_straps[net]:
            if x1 != x2:
                continue
            for tx1, ty1, tx2, ty2, width in top_straps[net]:
                if ty1 != ty2:
                    continue
                x = x1 + origin[0]
                y = ty1 - origin[1]
                if min(tx1, tx2) <= x <= max(tx1, tx2) and min(y1, y2) <= y <= max(y1, y2):
                    points.append((x1 / slice_units, y / slice_units))
        if not points:
            sys.exit(f"feed points: no {net} strap of the top crosses the slice")
        print(f"# {net}: {len(points)} points", file=sys.stderr)
        cells = ", ".join(f'["TopMetal1", {x:.3f}, {y:.3f}]' for x, y in sorted(points))
        print(f"sources.{net} = [{cells}]")


if __name__ == "__main__":
    main()
