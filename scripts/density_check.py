#!/usr/bin/env python3
"""Density of a merged GDS by the kit's density deck"""

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

DECK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc"

# Layers as the deck joins them: drawn, fill and mask shapes, less the slits
LAYERS = {
    "Activ": ([(1, 0), (1, 22), (1, 20)], []),
    "GatPoly": ([(5, 0), (5, 22)], []),
    "Metal1": ([(8, 0), (8, 22)], [(8, 24)]),
    "Metal2": ([(10, 0), (10, 22)], [(10, 24)]),
    "Metal3": ([(30, 0), (30, 22)], [(30, 24)]),
    "Metal4": ([(50, 0), (50, 22)], [(50, 24)]),
    "Metal5": ([(67, 0), (67, 22)], [(67, 24)]),
    "TopMetal1": ([(126, 0), (126, 22)], [(126, 24)]),
    "TopMetal2": ([(134, 0), (134, 22)], [(134, 24)]),
}

# Global bounds and window rules of each layer, in percent (kit's rule table)
BOUNDS = {
    "Activ": (35, 55, "AFil.g2", 25, "AFil.g3", 65),
    "GatPoly": (15, None, None, None, None, None),
    "Metal1": (35, 60, "M1Fil.h", 25, "M1Fil.k", 75),
    "Metal2": (35, 60, "M2Fil.h", 25, "M2Fil.k", 75),
    "Metal3": (35, 60, "M3Fil.h", 25, "M3Fil.k", 75),
    "Metal4": (35, 60, "M4Fil.h", 25, "M4Fil.k", 75),
    "Metal5": (35, 60, "M5Fil.h", 25, "M5Fil.k", 75),
    "TopMetal1": (25, 70, None, None, None, None),
    "TopMetal2": (25, 70, None, None, None, None),
}
WINDOW = 800.0
STEP = 400.0
TABLE = re.compile(r"(\w+)\s+Density % =\s*([\d.]+)%")


class Areas(db.TileOutputReceiver):
    """Collect one area per tile."""

    def __init__(self):
        self.values = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.values[(ix, iy)] = float(obj)


def run_deck(gds, top, out_dir, threads):
    """Run the kit's deck; return its densities and the rules it marked."""
    report = out_dir / "density.lyrdb"
    log = out_dir / "density.log"
    for stale in (report, log):
        stale.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(DECK), "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"log={log}", "-rd", f"threads={threads}"]
    print(f"density: running the kit's deck on {gds} ({threads} threads)", flush=True)
    start = time.time()
    with open(out_dir / "deck.out", "w") as stream:
        status = subprocess.call(command, stdout=stream, stderr=subprocess.STDOUT)
    print(f"density: deck finished in {time.time() - start:.0f} s, exit {status}", flush=True)
    if status != 0:
        raise RuntimeError(f"the deck exited {status}, see {out_dir / 'deck.out'}")
    text = log.read_text(encoding="utf-8", errors="replace")
    if "Density Report" not in text:
        raise RuntimeError(f"no density table in {log}")
    densities = {name: float(value) for name, value in TABLE.findall(text.split("Density Report", 1)[1])}
    missing = [name for name in LAYERS if name not in densities]
    if missing:
        raise RuntimeError(f"the density table lacks {', '.join(missing)}")
    marked = {}
    root = ElementTree.parse(report).getroot()
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        marked[category] = marked.get(category, 0) + 1
    return densities, marked


def window_origins(left, width):
    """Left edges of the deck's windows along one axis, the edge-aligned backup included."""
    count = max(1 + int((width - WINDOW) // STEP), 1)
    origins = [left + index * STEP for index in range(count)]
    if width > WINDOW + (count - 1) * STEP:
        origins.append(left + width - WINDOW)
    return origins


def windows(gds, top_name, threads):
    """Density of every layer in each 800 x 800 um window."""
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.cell(top_name)
    chip = top.dbbox()
    xs = window_origins(chip.left, chip.width())
    ys = window_origins(chip.bottom, chip.height())
    result = {name: [] for name in LAYERS}
    # Tile each group of windows at half the window size: the regular grid, the column and the
    # row of windows that end on the right and top edges, and the corner window
    for x_from_right in (False, True):
        for y_from_top in (False, True):
            group_xs = [x for x in xs if (x + WINDOW >= chip.right - 1e-6) == x_from_right or len(xs) == 1]
            group_ys = [y for y in ys if (y + WINDOW >= chip.top - 1e-6) == y_from_top or len(ys) == 1]
            if not group_xs or not group_ys:
                continue
            origin_x, origin_y = min(group_xs), min(group_ys)
            frame = db.DBox(origin_x, origin_y, min(max(group_xs) + WINDOW, chip.right),
                            min(max(group_ys) + WINDOW, chip.top))
            processor = db.TilingProcessor()
            processor.frame = frame
            processor.dbu = layout.dbu
            processor.tile_size(STEP, STEP)
            processor.tile_origin(origin_x, origin_y)
            processor.threads = threads
            receivers = {}
            for name, (joined, slits) in LAYERS.items():
                terms = []
                for number, (layer, datatype) in enumerate(joined + slits):
                    index = layout.find_layer(layer, datatype)
                    label = f"{name.lower()}_{number}"
                    if index is None:
                        processor.input(label, db.Region())
                    else:
                        processor.input(label, layout, top.cell_index(), index)
                    terms.append(label)
                joined_terms = " + ".join(terms[:len(joined)])
                expression = f"(({joined_terms}) & _tile)"
                for slit in terms[len(joined):]:
                    expression = f"({expression} - {slit})"
                receivers[name] = Areas()
                processor.output(f"out_{name.lower()}", receivers[name])
                processor.queue(f"_output(out_{name.lower()}, to_f({expression}.area) * _dbu * _dbu)")
            processor.execute(f"density tiles {x_from_right} {y_from_top}")
            # Sum two by two tiles into the group's windows
            for name, receiver in receivers.items():
                for x in group_xs:
                    for y in group_ys:
                        column = round((x - origin_x) / STEP)
                        row = round((y - origin_y) / STEP)
                        corners = [(column + i, row + j) for i in (0, 1) for j in (0, 1)]
                        missing = [corner for corner in corners if corner not in receiver.values]
                        if missing:
                            raise RuntimeError(f"no tile at {missing[0]} for the window at ({x}, {y})")
                        box = db.DBox(x, y, min(x + WINDOW, chip.right), min(y + WINDOW, chip.top))
                        area = sum(receiver.values[corner] for corner in corners)
                        result[name].append((100.0 * area / box.area(), box))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("out_dir")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--deferred", default="", help="rules judged at the level above")
    arguments = parser.parse_args()
    out_dir = Path(arguments.out_dir).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    deferred = set(arguments.deferred.split())

    try:
        densities, marked = run_deck(Path(arguments.gds).resolve(), arguments.top, out_dir, arguments.threads)
        print("density: measuring the 800 x 800 um windows", flush=True)
        figures = windows(arguments.gds, arguments.top, arguments.threads)
    except Exception as error:  # noqa: BLE001 - any failure of the run fails the check
        print(f"density: FAIL {arguments.top}: the check could not run: {error}")
        return 1

    # Report each layer
    lines = [f"{'layer':<10} {'global %':>9} {'bounds %':>10} {'windows':>7} {'lowest %':>9} {'highest %':>10}"]
    for name in LAYERS:
        low, high = BOUNDS[name][0], BOUNDS[name][1]
        bounds = f"{low}..{high}" if high else f">={low}"
        values = [value for value, _ in figures[name]]
        lines.append(f"{name:<10} {densities[name]:>9.2f} {bounds:>10} {len(values):>7} "
                     f"{min(values):>9.2f} {max(values):>10.2f}")
    for name in LAYERS:
        lowest = min(figures[name], key=lambda entry: entry[0])
        lines.append(f"lowest window of {name}: {lowest[0]:.2f}% at {lowest[1]}")
    broken = {rule: count for rule, count in marked.items() if rule not in deferred}
    held = {rule: count for rule, count in marked.items() if rule in deferred}
    for rule, count in sorted(marked.items()):
        lines.append(f"rule {rule}: {count} marker(s){' (judged at the level above)' if rule in held else ''}")
    text = "\n".join(lines)
    print(text)
    (out_dir / "density.txt").write_text(text + "\n")

    figures_line = ", ".join(f"{name} {densities[name]:.2f}" for name in LAYERS)
    note = f"; {', '.join(sorted(held))} judged at the level above" if held else ""
    if broken:
        print(f"density: FAIL {arguments.top}: {', '.join(sorted(broken))} broken{note} ({figures_line})")
        return 1
    held_text = f" but {', '.join(sorted(held))}, judged at the level above" if held else ""
    print(f"density: PASS {arguments.top}: every rule of the deck holds{held_text} ({figures_line})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
