#!/usr/bin/env python3
"""Compare a filled DEF with its start"""

import re
import sys

SECTION = re.compile(r"^(VERSION|DIEAREA|ROW|TRACKS|GCELLGRID|VIAS|NONDEFAULTRULES|COMPONENTS|PINS|BLOCKAGES|"
                     r"SPECIALNETS|NETS|FILLS|REGIONS|GROUPS|PROPERTYDEFINITIONS|DESIGN|UNITS)\b")


def split_fills(path):
    """Return the DEF without its FILLS section, and the fill rectangles per layer."""
    kept = []
    fills = {}
    inside = False
    layer = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("FILLS "):
                inside = True
                continue
            if inside:
                if line.startswith("END FILLS"):
                    inside = False
                    continue
                match = re.search(r"LAYER (\S+)", line)
                if match:
                    layer = match.group(1)
                fills[layer] = fills.get(layer, 0) + len(re.findall(r"RECT", line))
                continue
            kept.append(line)
    return kept, fills


def main():
    start_def, filled_def, report = sys.argv[1:4]
    print(f"fill compare: {filled_def} against {start_def}", flush=True)
    start, start_fills = split_fills(start_def)
    filled, fills = split_fills(filled_def)
    lines = []

    # Everything but the fill must be the same, line for line
    section = "header"
    different = None
    for number, (old, new) in enumerate(zip(start, filled), 1):
        match = SECTION.match(old)
        if match:
            section = match.group(1)
        if old != new:
            different = (number, section, old.rstrip(), new.rstrip())
            break
    if different is None and len(start) != len(filled):
        different = (min(len(start), len(filled)) + 1, section, "(end of file)", "(end of file)")
    if start_fills:
        lines.append(f"start DEF already has fill: {sum(start_fills.values())} shapes")
    if different:
        number, section, old, new = different
        lines.append(f"first difference outside FILLS in line {number} ({section}):")
        lines.append(f"  start:  {old[:200]}")
        lines.append(f"  filled: {new[:200]}")
    for layer, count in fills.items():
        lines.append(f"fill shapes on {layer}: {count}")
    lines.append(f"lines compared outside FILLS: {len(start)}")

    passed = different is None and not start_fills and sum(fills.values()) > 0
    verdict = "PASS, only fill was added" if passed else "FAIL"
    lines.append(f"fill compare: {verdict} ({sum(fills.values())} fill shapes)")
    with open(report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
