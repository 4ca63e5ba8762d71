#!/usr/bin/env python3
"""Report of the interrupt change: cells and nets changed, slack before and after."""

import sys
from pathlib import Path

CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]
RUNS = [
    ("release", "release 1.0, sign-off's parasitics"),
    ("release_extracted", "release 1.0, this stage's extraction"),
    ("eco", "release 1.1, this stage's extraction"),
]


def read_slack(folder, label, corner):
    path = folder / f"{label}_{corner}.slack"
    words = path.read_text().split()
    values = dict(zip(words[2::2], words[3::2]))
    return float(values["setup"]), float(values["hold"])


def main():
    counts_file, timing_folder, signoff_run, report_file = sys.argv[1:5]
    folder = Path(timing_folder)
    counts = {}
    for line in Path(counts_file).read_text().splitlines():
        name, value = line.split()
        counts[name] = int(value)
    print(f"eco report: {counts_file} and {timing_folder}")

    lines = ["Error interrupt, change of the routed top", ""]
    lines.append(f"{'change':<16} {'count':>6}")
    for name, value in counts.items():
        lines.append(f"{name:<16} {value:>6}")
    lines.append("")
    lines.append("Cells and nets are counted from the DEFs, fill cells left out. A changed net")
    lines.append("has other pins, and a rerouted one other wires.")
    lines.append("")
    lines.append("Worst slack in ns, mode func, extracted wires")
    lines.append(f"Sign-off's parasitics are those of {signoff_run}.")
    lines.append("")
    header = f"{'layout and parasitics':<40}"
    for corner in CORNERS:
        header += f" {corner + ' setup':>22} {'hold':>6}"
    lines.append(header)
    for label, title in RUNS:
        row = f"{title:<40}"
        for corner in CORNERS:
            setup, hold = read_slack(folder, label, corner)
            row += f" {setup:>22.3f} {hold:>6.3f}"
        lines.append(row)
    lines.append("")
    lines.append("Worst slack in ns through the new cells, and at irq against its 8.4 ns budget")
    lines.append("")
    lines.append(f"{'corner':<18} {'setup':>7} {'hold':>7} {'irq':>7}")
    for corner in CORNERS:
        values = (folder / f"eco_{corner}.slack").read_text().split()
        named = dict(zip(values[2::2], values[3::2]))
        lines.append(f"{corner:<18} {float(named['new_setup']):>7.3f} {float(named['new_hold']):>7.3f}"
                     f" {float(named['irq_setup']):>7.3f}")
    Path(report_file).write_text("\n".join(lines) + "\n")
    print(f"eco report: written to {report_file}")


if __name__ == "__main__":
    main()
