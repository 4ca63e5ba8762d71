#!/usr/bin/env python3
"""Compare a changed layout's DEF with its start: cells and nets added, removed, moved or rerouted."""

import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^\s+- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|LOCKED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def sections(path):
    """Return the components and nets of a DEF."""
    components = {}
    nets = {}
    section = None
    current = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if match:
                    name, master, status, x, y, orient = match.groups()
                    components[name] = (master, int(x), int(y), orient, status)
            elif section == "nets":
                if line.startswith("    - "):
                    name = line.split()[1]
                    current = [line]
                    nets[name] = current
                elif current is not None:
                    current.append(line)
    return components, {name: "".join(lines) for name, lines in nets.items()}


def split_net(text):
    """Return a net's connections and its routing."""
    head, _, routing = text.partition("+ ROUTED")
    pins = frozenset(re.findall(r"\( (\S+) (\S+) \)", head))
    return pins, routing


def main():
    start_def, changed_def, fill_pattern, counts_file, added_file, removed_file = sys.argv[1:7]
    fill = re.compile(fill_pattern)
    print(f"eco compare: {changed_def} against {start_def}")
    start_cells, start_nets = sections(start_def)
    changed_cells, changed_nets = sections(changed_def)

    counts = dict.fromkeys(["cells_added", "cells_removed", "cells_resized", "cells_moved",
                            "nets_added", "nets_removed", "nets_changed", "nets_rerouted"], 0)
    logic = lambda cells: {name for name, entry in cells.items() if not fill.match(entry[0])}
    start_logic = logic(start_cells)
    changed_logic = logic(changed_cells)
    counts["cells_added"] = len(changed_logic - start_logic)
    counts["cells_removed"] = len(start_logic - changed_logic)
    for name in start_logic & changed_logic:
        before = start_cells[name]
        after = changed_cells[name]
        if before[0] != after[0]:
            counts["cells_resized"] += 1
        if before[1:4] != after[1:4]:
            counts["cells_moved"] += 1

    counts["nets_added"] = len(set(changed_nets) - set(start_nets))
    counts["nets_removed"] = len(set(start_nets) - set(changed_nets))
    for name in set(start_nets) & set(changed_nets):
        pins_before, routing_before = split_net(start_nets[name])
        pins_after, routing_after = split_net(changed_nets[name])
        if pins_before != pins_after:
            counts["nets_changed"] += 1
        if routing_before != routing_after:
            counts["nets_rerouted"] += 1

    for file, names in [(added_file, changed_logic - start_logic), (removed_file, start_logic - changed_logic)]:
        with open(file, "w") as stream:
            for name in sorted(names):
                stream.write(f"{name}\n")

    with open(counts_file, "w") as stream:
        for name, value in counts.items():
            stream.write(f"{name} {value}\n")
            print(f"eco compare: {name} {value}")


if __name__ == "__main__":
    main()
