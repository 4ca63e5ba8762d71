#!/usr/bin/env python3
# Read-back of the timing views against the netlists

import argparse
import sys
from pathlib import Path

TIMED = ("in", "out", "through")


def read_arcs(path):
    """Read one table of port arcs: kind, port, related, check, edge, value, far end."""
    arcs = {}
    text = Path(path).read_text()
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 7 or words[0].split("@")[0] not in TIMED + ("tree", "slew"):
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        kind, port, related, check, edge, value, far = words
        arcs[(kind, port, related, check, edge)] = (None if value == "none" else float(value), far)
    if not arcs:
        raise ValueError(f"{path}: no arcs")
    return arcs


def name(key):
    kind, port, related, check, edge = key
    if kind == "through":
        return f"{related} > {port} {check} {edge}"
    if kind == "tree":
        return f"{port} tree {check} {edge}"
    return f"{port} {kind} {check} {edge}"


def compare(truth, view):
    """Give each arc its error in ns, view against truth; positive is optimistic."""
    errors = []
    missing = []
    extra = []
    for key in sorted(set(truth) | set(view)):
        if key[0].startswith("slew"):
            continue
        expected = truth.get(key, (None, "-"))[0]
        found = view.get(key, (None, "-"))[0]
        if expected is None and found is None:
            continue
        if found is None:
            missing.append(key)
            continue
        if expected is None:
            extra.append(key)
            continue
        errors.append((round(found - expected, 5), key, expected, found))
    return errors, missing, extra


def main():
    parser = argparse.ArgumentParser(description="Compare the port arcs of timing views with their netlists.")
    parser.add_argument("--optimistic", type=float, default=0.005, help="largest optimistic error, ns")
    parser.add_argument("--pessimistic", type=float, default=0.025, help="largest pessimistic error, ns")
    parser.add_argument("--tree", type=float, default=0.005, help="largest clock tree error either way, ns")
    parser.add_argument("--details", help="write every arc with its error to this file")
    parser.add_argument("--report-only", action="store_true", help="print the errors without judging them")
    parser.add_argument("rows", nargs="+", help="LABEL:TRUTH:VIEW, one for each level, mode and corner")
    options = parser.parse_args()

    failed = 0
    details = []
    for row in options.rows:
        parts = row.split(":")
        if len(parts) != 3:
            print(f"views: FAIL cannot read the row '{row}'")
            sys.exit(1)
        label, truth_path, view_path = parts
        label = label.replace("/", " ")
        try:
            truth = read_arcs(truth_path)
            view = read_arcs(view_path)
        except (OSError, ValueError) as error:
            print(f"views: {label}: FAIL {error}")
            failed += 1
            continue

        errors, missing, extra = compare(truth, view)
        timed = [error for error in errors if error[1][0] in TIMED]
        tree = [error for error in errors if error[1][0] == "tree"]
        others = [error for error in errors if "@" in error[1][0]]
        missing = [key for key in missing if "@" not in key[0]]
        extra = [key for key in extra if "@" not in key[0]]
        if not timed:
            print(f"views: {label}: FAIL no arc timed on both sides")
            failed += 1
            continue
        optimistic = max(timed, key=lambda error: error[0])
        pessimistic = min(timed, key=lambda error: error[0])
        worst_tree = max(tree, key=lambda error: abs(error[0])) if tree else None

        problems = []
        if optimistic[0] > options.optimistic:
            problems.append("optimistic")
        if pessimistic[0] < -options.pessimistic:
            problems.append("pessimistic")
        if worst_tree is not None and abs(worst_tree[0]) > options.tree:
            problems.append("tree")
        if missing:
            problems.append(f"{len(missing)} arcs missing from the view")
        if extra:
            problems.append(f"{len(extra)} arcs only in the view")
        if options.report_only:
            verdict = "reported"
        else:
            verdict = "FAIL " + ", ".join(problems) if problems else "PASS"
            failed += bool(problems)

        line = (f"views: {label}: {len(timed)} arcs, optimistic {max(optimistic[0], 0):+.4f} ns "
                f"({name(optimistic[1])}), pessimistic {min(pessimistic[0], 0):+.4f} ns "
                f"({name(pessimistic[1])})")
        if worst_tree is not None:
            line += f", tree {worst_tree[0]:+.4f} ns"
        print(f"{line}: {verdict}")
        if others:
            print(f"views: {label}: behind the other data and clock drivers, not judged: optimistic "
                  f"{max(max(error[0] for error in others), 0):+.4f} ns, "
                  f"pessimistic {min(min(error[0] for error in others), 0):+.4f} ns")
        for key in missing[:5]:
            print(f"views:   missing from the view: {name(key)}")
        for key in extra[:5]:
            print(f"views:   only in the view: {name(key)}")
        details += [(label, error) for error in errors]

    if options.details:
        with open(options.details, "w") as stream:
            for label, (error, key, expected, found) in details:
                stream.write(f"{label:24s} {name(key):48s} {expected:10.5f} {found:10.5f} {error:+9.5f}\n")

    if options.report_only:
        print("views: errors reported, not judged")
        return
    if failed:
        print(f"views: FAIL, {failed} of {len(options.rows)} rows out of bounds")
        sys.exit(1)
    print("views: PASS")


if __name__ == "__main__":
    main()
