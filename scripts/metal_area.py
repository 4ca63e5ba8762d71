#!/usr/bin/env python3
"""Minimum metal area of a merged layout."""
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: metal_area.py GDS TOPCELL LAYER/DATATYPE MIN_AREA_UM2 RULE")
    gds, top_name, layer_spec, min_area, rule = sys.argv[1:]
    layer, datatype = (int(part) for part in layer_spec.split("/"))
    min_area = float(min_area)

    # Read the layout and flatten the metal
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"metal area: no cell {top_name} in {gds}")
    index = layout.find_layer(layer, datatype)
    if index is None:
        sys.exit(f"metal area: no layer {layer_spec} in {gds}")
    print(f"metal area: {rule}, layer {layer_spec} of {top_name} in {gds}, at least {min_area} um2", flush=True)
    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        sys.exit(f"metal area: layer {layer_spec} is empty")

    # List each merged polygon below the minimum
    dbu = layout.dbu
    limit = min_area / (dbu * dbu)
    small = [polygon for polygon in metal.each() if polygon.area() < limit]
    print(f"metal area: {metal.count()} merged polygons, {len(small)} below {min_area} um2")
    for polygon in small[:20]:
        box = polygon.bbox()
        print(f"metal area: {rule} {polygon.area() * dbu * dbu:.4f} um2 at "
              f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f})")
    if small:
        print(f"metal area: FAIL {rule}")
        sys.exit(1)
    print(f"metal area: PASS {rule}")


if __name__ == "__main__":
    main()
