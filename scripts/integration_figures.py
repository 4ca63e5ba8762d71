#!/usr/bin/env python3
"""Integration figures of the routed block."""
import re
import sys

# Pin groups of the top, in the order of the table
GROUPS = [
    ("frag_valid", r"frag_valid"),
    ("frag_data[127:0]", r"frag_data\[\d+\]"),
    ("frag_credit[3:0]", r"frag_credit\[\d+\]"),
    ("pix_valid, pix_ready", r"pix_(valid|ready)"),
    ("pix_data[127:0]", r"pix_data\[\d+\]"),
    ("s_axi_*", r"s_axi_\w+(\[\d+\])?"),
    ("irq", r"irq"),
    ("axi_clk, axi_rst_n, rst_n", r"(axi_clk|axi_rst_n|rst_n)"),
    ("clk", r"clk"),
    ("scan_in, scan_out [3:0]", r"scan_(in|out)\[[0-3]\]"),
    ("scan_in, scan_out [7:4]", r"scan_(in|out)\[[4-7]\]"),
    ("scan_in, scan_out [11:8]", r"scan_(in|out)\[([89]|1[01])\]"),
    ("scan_in, scan_out [15:12]", r"scan_(in|out)\[1[2-5]\]"),
    ("scan_in, scan_out [19:16]", r"scan_(in|out)\[1[6-9]\]"),
    ("scan_en, test_mode", r"(scan_en|test_mode)"),
]

EDGES = ("west", "east", "south", "north")


def fail(message):
    sys.exit(f"integration figures: {message}")


def read_text(path):
    print(f"integration figures: reading {path}", file=sys.stderr)
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def section(text, name, path):
    match = re.search(rf"^{name}\b.*?^END {name}\b", text, re.S | re.M)
    if not match:
        fail(f"no {name} section in {path}")
    return match.group(0)


def print_table(header, lines):
    widths = [max(len(cell) for cell in column) for column in zip(header, *lines)]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for line in lines:
        print(" ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    print(rule)
    print()


def gaps(values):
    ordered = sorted(set(values))
    steps = sorted({round(b - a, 3) for a, b in zip(ordered, ordered[1:])})
    return ", ".join(f"{step:g}" for step in steps) or "-"


def read_top(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text, re.M)
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)
    if not units or not die or not rows:
        fail(f"no UNITS, DIEAREA or ROW line in {path}")
    scale = float(units.group(1))
    top = {"width": int(die.group(1)) / scale, "height": int(die.group(2)) / scale}

    # Take the core from the rows
    heights = sorted({int(y) for _, y, _, _ in rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    top["core"] = (min(int(x) for x, _, _, _ in rows) / scale, heights[0] / scale,
                   max(int(x) + int(count) * int(step) for x, _, count, step in rows) / scale,
                   (heights[-1] + row_height) / scale)

    # Collect the signal pins and the supply pin shapes
    top["pins"] = []
    top["supplies"] = {}
    for entry in re.split(r"\n\s*- ", section(text, "PINS", path))[1:]:
        name = entry.split()[0]
        placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not placed or not shapes:
            fail(f"pin {name} has no placed shape in {path}")
        if placed.group(3) != "N":
            fail(f"pin {name} is placed in orientation {placed.group(3)}, which this script does not turn")
        origin = (int(placed.group(1)), int(placed.group(2)))
        boxes = [(layer, tuple((int(value) + origin[index % 2]) / scale
                               for index, value in enumerate(corners)))
                 for layer, *corners in shapes]
        if "USE POWER" in entry or "USE GROUND" in entry:
            top["supplies"].setdefault(name, []).extend(boxes)
        elif len(boxes) != 1:
            fail(f"signal pin {name} has {len(boxes)} shapes")
        else:
            top["pins"].append((name, *boxes[0]))

    # Find the slices
    slices = re.findall(r"^\s*- (\S+) aa_slice \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)", text, re.M)
    if len(slices) != 4:
        fail(f"expected four aa_slice instances in {path}, found {len(slices)}")
    top["slices"] = [(name, int(x) / scale, int(y) / scale, orient) for name, x, y, orient in slices]

    # Collect the straps on the two top layers
    top["straps"] = {}
    for entry in re.split(r"\n\s*- ", section(text, "SPECIALNETS", path))[1:]:
        net, body = entry.split(None, 1)
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) (TopMetal[12]) (\d+) \+ SHAPE STRIPE "
                r"\( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", body):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            top["straps"].setdefault((net, layer), []).append(
                tuple(int(value) / scale for value in (width, x1, y1, x2, y2)))
    for net in ("VDD", "VSS"):
        for layer in ("TopMetal1", "TopMetal2"):
            if (net, layer) not in top["straps"]:
                fail(f"no {layer} strap of {net} in {path}")
        if net not in top["supplies"]:
            fail(f"no supply pin {net} in {path}")
    return top


def read_slice(path):
    text = read_text(path)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    obstruction = re.search(r"^\s*OBS\n(.*?)^\s*END\n", text, re.S | re.M)
    if not size or not obstruction:
        fail(f"no SIZE or OBS in {path}")
    width, height = float(size.group(1)), float(size.group(2))
    straps = {}
    for net in ("VDD", "VSS"):
        pin = re.search(rf"^\s*PIN {net}\n(.*?)^\s*END {net}$", text, re.S | re.M)
        if not pin:
            fail(f"no supply pin {net} in {path}")
        layers = set(re.findall(r"LAYER (\S+) ;", pin.group(1)))
        boxes = [tuple(float(value) for value in box)
                 for box in re.findall(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", pin.group(1))]
        if len(layers) != 1 or not boxes:
            fail(f"supply pin {net} of {path} is not on one layer")
        straps[net] = (layers.pop(), boxes)
    blocked = [layer for layer, x, y in
               re.findall(r"LAYER (\S+) ;\s*RECT\s+0 0 ([\d.]+) ([\d.]+) ;", obstruction.group(1))
               if (float(x), float(y)) == (width, height)]
    return width, height, straps, blocked


def outline_table(top, slice_width, slice_height):
    west, south, east, north = top["core"]
    slices = sorted(top["slices"], key=lambda item: item[1])
    lines = [("die", f"{top['width']:,.2f} x {top['height']:,.2f} um, "
                     f"{top['width'] / top['height']:.2f} to 1"),
             ("core", f"({west:,.2f}, {south:,.2f}) to ({east:,.2f}, {north:,.2f}) um"),
             ("slice", f"{slice_width:,.2f} x {slice_height:,.2f} um")]
    lines += [(name, f"origin ({x:,.2f}, {y:,.2f}) um, {orient}") for name, x, y, orient in slices]
    channels = [b[1] - (a[1] + slice_width) for a, b in zip(slices, slices[1:])]
    lines += [("west strip", f"{slices[0][1] - west:,.2f} um"),
              ("channels", ", ".join(f"{channel:.2f}" for channel in channels) + " um"),
              ("east strip", f"{east - (slices[-1][1] + slice_width):,.2f} um"),
              ("south band", f"{slices[0][2] - south:,.2f} um"),
              ("north band", f"{north - (slices[0][2] + slice_height):,.2f} um")]
    print_table(["item", "figure"], lines)


def pin_table(top):
    rows = {label: [] for label, _ in GROUPS}
    for name, layer, box in top["pins"]:
        label = next((label for label, pattern in GROUPS if re.fullmatch(pattern, name)), None)
        if label is None:
            fail(f"pin {name} belongs to no group")
        touching = [box[0] <= 0, box[2] >= top["width"], box[1] <= 0, box[3] >= top["height"]]
        if touching.count(True) != 1:
            fail(f"pin {name} is not on exactly one edge of the die")
        edge = EDGES[touching.index(True)]
        along = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
        rows[label].append((edge, layer, along, f"{box[2] - box[0]:g} x {box[3] - box[1]:g}"))
    lines = []
    for label, _ in GROUPS:
        found = rows[label]
        if not found:
            fail(f"no pin of group {label}")
        edges = sorted({item[0] for item in found}, key=EDGES.index)
        axis = "y" if set(edges) <= {"west", "east"} else "x"
        centres = sorted(item[2] for item in found)
        if len(centres) <= 4:
            span = ", ".join(f"{centre:,.2f}" for centre in centres)
        else:
            span = f"{centres[0]:,.2f} to {centres[-1]:,.2f}"
        pitch = gaps(centres)
        lines.append((label, ", ".join(edges), ", ".join(sorted({item[1] for item in found})),
                      ", ".join(sorted({item[3] for item in found})), str(len(found)), f"{axis} {span}",
                      pitch if "," not in pitch else "uneven"))
    print_table(["pins", "edge", "layers", "shape (um)", "count", "centres (um)", "pitch (um)"], lines)


def bus_rule(top, bus):
    """Print where bit i of a bus lies, after checking that every bit follows one rule."""
    bits = {}
    for name, layer, box in top["pins"]:
        match = re.fullmatch(rf"{bus}\[(\d+)\]", name)
        if match:
            bits[int(match.group(1))] = (layer, (box[1] + box[3]) / 2)
    if len(bits) < 2 or sorted(bits) != list(range(len(bits))):
        fail(f"{bus} has no full set of bits")
    start = bits[0][1]
    pitch = bits[1][1] - bits[0][1]
    layers = (bits[0][0], bits[1][0])
    for bit, (layer, centre) in bits.items():
        if abs(centre - (start + pitch * bit)) > 0.001 or layer != layers[bit % 2]:
            fail(f"{bus}[{bit}] breaks the bus's rule of placement")
    print(f"{bus}[i] at y {start:.2f} + {pitch:.2f} i um, even bits on {layers[0]}, odd bits on {layers[1]}")


def strap_tables(top, slice_straps):
    # Level TopMetal2 straps of the top, one row for each run length
    lines = []
    for net in ("VDD", "VSS"):
        level = [strap for strap in top["straps"][(net, "TopMetal2")] if strap[2] == strap[4]]
        pin_shapes = [box for layer, box in top["supplies"][net] if layer == "TopMetal2"]
        if len(pin_shapes) != len(level):
            fail(f"{net} has {len(level)} level TopMetal2 straps but {len(pin_shapes)} TopMetal2 pin shapes")
        runs = {}
        for width, x1, y1, x2, _ in level:
            runs.setdefault((min(x1, x2), max(x1, x2), width), []).append(y1)
        for (west, east, width), heights in sorted(runs.items(), key=lambda item: -len(item[1])):
            lines.append((net, "TopMetal2", str(len(heights)), f"{width:.1f}",
                          f"y {min(heights):,.2f} to {max(heights):,.2f}", gaps(heights),
                          f"x {west:,.2f} to {east:,.2f}"))

    # Upright TopMetal1 straps of the top, counted by column
    for net in ("VDD", "VSS"):
        upright = [strap for strap in top["straps"][(net, "TopMetal1")] if strap[1] == strap[3]]
        if not upright:
            fail(f"no upright TopMetal1 strap of {net} in the top")
        centres = [strap[1] for strap in upright]
        widths = ", ".join(sorted({f"{strap[0]:.1f}" for strap in upright}))
        lines.append((net, "TopMetal1", str(len(set(centres))), widths,
                      f"x {min(centres):,.2f} to {max(centres):,.2f}", gaps(centres),
                      f"y {min(min(s[2], s[4]) for s in upright):,.2f} to "
                      f"{max(max(s[2], s[4]) for s in upright):,.2f}"))
    print("Top")
    print()
    print_table(["net", "layer", "straps", "width (um)", "centres (um)", "pitch (um)", "extent (um)"], lines)

    # Supply pins of the slice
    lines = []
    for net in ("VDD", "VSS"):
        layer, boxes = slice_straps[net]
        centres = [(box[0] + box[2]) / 2 for box in boxes]
        widths = ", ".join(sorted({f"{box[2] - box[0]:.1f}" for box in boxes}))
        lines.append((net, layer, str(len(boxes)), widths, f"x {min(centres):,.2f} to {max(centres):,.2f}",
                      gaps(centres),
                      f"y {min(box[1] for box in boxes):,.2f} to {max(box[3] for box in boxes):,.2f}"))
    print("Slice supply pins")
    print()
    print_table(["net", "layer", "straps", "width (um)", "centres (um)", "pitch (um)", "extent (um)"], lines)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: integration_figures.py TOP.def SLICE.lef")
    top = read_top(sys.argv[1])
    slice_width, slice_height, slice_straps, blocked = read_slice(sys.argv[2])

    print("Outline")
    print()
    outline_table(top, slice_width, slice_height)
    print("Pins")
    print()
    pin_table(top)
    bus_rule(top, "frag_data")
    bus_rule(top, "pix_data")
    print()
    strap_tables(top, slice_straps)
    print(f"Slice obstructions over the whole outline: {', '.join(blocked) or 'none'}")
    print("integration figures: done", file=sys.stderr)


if __name__ == "__main__":
    main()
