#!/usr/bin/env python3
# Liberty views with the wires' delays

import argparse
import re
import sys
from bisect import bisect_left
from pathlib import Path

CHECKS = {"setup": "setup", "recovery": "setup", "hold": "hold", "removal": "hold"}
DELAYS = ("rising_edge", "falling_edge", "combinational")
TREES = ("min_clock_tree_path", "max_clock_tree_path")
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint", "rise_transition", "fall_transition")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def fail(text):
    print(f"views: FAIL {text}")
    sys.exit(1)


def number_text(value):
    text = f"{value:.5f}".rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


def numbers(text):
    return [float(value) for value in NUMBER.findall(text)]


def read_arcs(path):
    """Read port arcs; a kind such as in@d3 holds the condition d3."""
    arcs = {}
    text = Path(path).read_text() if Path(path).is_file() else ""
    if not text.strip():
        fail(f"{path} holds no arcs")
    for line in text.splitlines():
        words = line.split()
        if len(words) != 7:
            fail(f"{path}: cannot read '{line}'")
        kind, port, related, check, edge, value, _ = words
        arcs[(kind, port, related, check, edge)] = None if value == "none" else float(value)
    return arcs


def read_constraints(path):
    """Take the clocks' source ports and the cell delay derates from the hand-off SDC."""
    text = Path(path).read_text()
    clocks = {}
    for name, port in re.findall(r"^create_clock -name (\S+) .*\[get_ports \{?([^\s\}\]]+)\}?\]", text, re.M):
        clocks[port] = name
    derates = {"early": 1.0, "late": 1.0}
    for line in re.findall(r"^set_timing_derate .*$", text, re.M):
        words = line.split()[1:]
        if "-cell_delay" not in words and "-net_delay" in words:
            continue
        found = re.fullmatch(r"(?:-(early|late)|-cell_delay|-net_delay|(\d+(?:\.\d+)?)|\s)+", " ".join(words))
        sides = [word[1:] for word in words if word in ("-early", "-late")]
        values = [word for word in words if re.fullmatch(r"\d+(?:\.\d+)?", word)]
        if not found or len(sides) != 1 or len(values) != 1:
            fail(f"{path}: cannot take the cell delay derate from '{line}'")
        derates[sides[0]] = float(values[0])
    if not clocks:
        fail(f"{path} defines no clock")
    return clocks, derates


def read_templates(lines):
    """Read each table template's variables and indices."""
    templates = {}
    name = None
    for line in lines:
        found = re.match(r"\s*lu_table_template\((\w+)\)\s*\{", line)
        if found:
            name = found.group(1)
            templates[name] = {}
            continue
        if name is None:
            continue
        found = re.match(r"\s*(variable_\d) : (\w+);", line)
        if found:
            templates[name][found.group(1)] = found.group(2)
        found = re.match(r'\s*(index_\d)\("([^"]*)"\);', line)
        if found:
            templates[name][found.group(1)] = numbers(found.group(2))
        if line.strip() == "}":
            name = None
    return templates


def interpolate(points, value):
    """Piecewise-linear value of sorted (x, y) points at x = value, flat beyond the ends."""
    xs = [x for x, _ in points]
    if value <= xs[0]:
        return points[0][1]
    if value >= xs[-1]:
        return points[-1][1]
    at = bisect_left(xs, value)
    (x0, y0), (x1, y1) = points[at - 1], points[at]
    return y0 + (y1 - y0) * (value - x0) / (x1 - x0)


class Table:
    """One table group of a timing group: its name, template and rows of values."""

    def __init__(self, name, template, lines):
        self.name = name
        self.template = template
        self.head = lines[0]
        text = "".join(lines[1:-1])
        self.rows = [numbers(row) for row in re.findall(r'"([^"]*)"', text)]
        self.indent = re.match(r"\s*", lines[1]).group(0)
        self.tail = lines[-1]

    def shift(self, amount, index_1=None, index_2=None):
        """Add amount(x1, x2) to every value, with x1 and x2 the row's and column's index values."""
        for row_index, row in enumerate(self.rows):
            for column, value in enumerate(row):
                first = index_1[row_index] if index_1 else None
                second = index_2[column] if index_2 else None
                row[column] = value + amount(first, second)

    def lines(self):
        rows = ['"' + ",".join(number_text(value) for value in row) + '"' for row in self.rows]
        body = [f"{self.indent}values({rows[0]}"] + [f"{self.indent}{row}" for row in rows[1:]]
        body = [line + ",\\" for line in body[:-1]] + [body[-1] + ");"]
        return [self.head] + body + [self.tail]


class Block:
    """One timing() group of a pin."""

    def __init__(self, pin, lines):
        self.pin = pin
        self.parts = []
        index = 0
        while index < len(lines):
            found = re.match(r"\s*(\w+)\((\w*)\)\s*\{", lines[index])
            if found and found.group(1) in TABLES:
                end = index
                while lines[end].strip() != "}":
                    end += 1
                self.parts.append(Table(found.group(1), found.group(2), lines[index:end + 1]))
                index = end + 1
                continue
            self.parts.append(lines[index])
            index += 1
        text = "\n".join(lines)
        self.related = (re.search(r'related_pin : "([^"]+)"', text) or [None, None])[1]
        self.kind = (re.search(r"timing_type : (\w+)", text) or [None, "combinational"])[1]
        self.early = "sdf_cond" in text
        self.sense = (re.search(r"timing_sense : (\w+)", text) or [None, None])[1]

    def tables(self):
        return [part for part in self.parts if isinstance(part, Table)]

    def lines(self):
        result = []
        for part in self.parts:
            result += part.lines() if isinstance(part, Table) else [part]
        return result


def split_blocks(lines):
    """Yield plain lines and timing groups in file order."""
    pin = None
    index = 0
    while index < len(lines):
        line = lines[index]
        found = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if found:
            pin = found.group(1)
        if re.match(r"\s*timing\(\)\s*\{", line):
            depth = 0
            start = index
            while True:
                depth += lines[index].count("{") - lines[index].count("}")
                if depth == 0:
                    break
                index += 1
            yield Block(pin, lines[start:index + 1])
        else:
            yield line
        index += 1


def axis_of(templates, table, variable):
    """Number (1 or 2) and index values of a template's axis, or None."""
    template = templates.get(table.template, {})
    for axis in (1, 2):
        if template.get(f"variable_{axis}") == variable:
            return axis, template.get(f"index_{axis}")
    return None


def shift_view(options):
    how = "by what is left at the hand-off constraints" if options.reference_only else "to the netlist's timing"
    print(f"views: {options.title}: shifting {Path(options.model).name} {how}")
    truth = read_arcs(options.truth)
    measured = read_arcs(options.measured)
    clocks, derates = read_constraints(options.sdc)
    ports = {name: port for port, name in clocks.items()}
    conditions = {family: [""] + sorted({key[0].partition("@")[2] for key in measured
                                         if key[0].startswith(f"slew@{family}")})
                  for family in ("d", "c")}
    lines = Path(options.model).read_text().splitlines()
    templates = read_templates(lines)
    items = list(split_blocks(lines))
    blocks = [item for item in items if isinstance(item, Block)]
    if not blocks:
        fail(f"{options.model} has no timing groups")

    # Each delay arc needs an early and a late group, which are shifted apart
    paired = {(block.pin, block.related, block.kind) for block in blocks if block.early}
    single = [block for block in blocks if block.kind in DELAYS and not block.early
              and (block.pin, block.related, block.kind) not in paired]
    if single:
        fail(f"{options.model}: {len(single)} delay arcs without an early group, such as "
             f"{single[0].related} to {single[0].pin}")
    unmatched = []
    counts = {"uniform": 0, "slews": 0}
    largest = 0.0

    def error(key, sign=1.0):
        """View slack less netlist slack, scaled, or None where either side has no path."""
        expected, found = truth.get(key), measured.get(key)
        if expected is None or found is None:
            return None
        return sign * (found - expected)

    def along(key, family, port, edge, sign):
        """Errors against the view's slew at a data (d) or clock (c) pin, one point for each
        driver of that pin, or None."""
        points = {}
        for condition in conditions[family]:
            suffix = f"@{condition}" if condition else ""
            slew = measured.get((f"slew{suffix}", port, "-", "max", edge))
            delta = error((key[0] + suffix,) + key[1:], sign)
            if slew is None or delta is None:
                return None
            points.setdefault(slew, []).append(delta)
        if len(points) < 2:
            return None
        return sorted((slew, sum(deltas) / len(deltas)) for slew, deltas in points.items())

    def adjust(block, early):
        """Shift each table of a timing group by its error at the reference, and along the slews
        of its data and clock pins where those were timed."""
        nonlocal largest
        kind = block.kind
        clock = clocks.get(block.related)
        for table in block.tables():
            edge = "rise" if "rise" in table.name else "fall"
            clock_edge = "fall" if kind.endswith("falling") or kind == "falling_edge" else "rise"
            axes = []
            if kind in TREES:
                name = clocks.get(block.pin)
                key = ("tree", name, name, "min" if kind.startswith("min") else "max", edge)
                sign = -1.0
            elif kind.split("_")[0] in CHECKS and table.name.endswith("constraint"):
                key = ("in", block.pin, clock, CHECKS[kind.split("_")[0]], edge)
                sign = 1.0
                axes = [("d", "constrained_pin_transition", block.pin, edge),
                        ("c", "related_pin_transition", ports.get(clock), clock_edge)]
            elif kind in DELAYS and table.name.startswith("cell_"):
                check = "hold" if early else "setup"
                sign = -1.0 / derates["early"] if early else 1.0 / derates["late"]
                if kind == "combinational":
                    key = ("through", block.pin, block.related, check, edge)
                    input_edge = edge
                    if block.sense == "negative_unate":
                        input_edge = "fall" if edge == "rise" else "rise"
                    axes = [("d", "input_net_transition", block.related, input_edge)]
                else:
                    key = ("out", block.pin, clock, check, edge)
                    axes = [("c", "input_net_transition", ports.get(clock), clock_edge)]
            else:
                continue
            reference = error(key, sign)
            if reference is None:
                unmatched.append(key)
                continue

            # Collect the error along each axis that was timed behind other drivers
            curves = {}
            for family, variable, port, pin_edge in axes if not options.reference_only else []:
                axis = axis_of(templates, table, variable)
                points = along(key, family, port, pin_edge, sign) if axis else None
                if points:
                    curves[axis[0]] = points
            if curves:
                def amount(first, second, curves=curves, reference=reference):
                    total = reference
                    for number, value in ((1, first), (2, second)):
                        if number in curves:
                            total += interpolate(curves[number], value) - reference
                    return total
                counts["slews"] += 1
                largest = max([largest] + [abs(y) for points in curves.values() for _, y in points])
            else:
                def amount(first, second, reference=reference):
                    return reference
                counts["uniform"] += 1
                largest = max(largest, abs(reference))
            template = templates.get(table.template, {})
            table.shift(amount, template.get("index_1"), template.get("index_2"))

    out = []
    for item in items:
        if not isinstance(item, Block):
            out.append(item)
            continue
        adjust(item, item.early)
        out += item.lines()

    # Name the file's origin ahead of the library group
    if not any(line.startswith("/* views:") for line in out):
        header = [f"/* views: {options.title}, generated by scripts/liberty_views.py from the timing-model",
                  "   writer's view. Each arc is shifted to the timing of the netlist with its parasitics",
                  "   at the hand-off constraints, and along the slews of its data and clock pins behind",
                  "   other drivers. Do not edit. */"]
        at = next(index for index, line in enumerate(out) if line.startswith("library"))
        out[at:at] = header
    Path(options.out).write_text("\n".join(out) + "\n")

    print(f"views: {options.title}: {len(blocks)} timing groups, {counts['uniform']} tables shifted, "
          f"{counts['slews']} shifted along the slews, largest shift {largest:.4f} ns")
    if unmatched:
        for key in unmatched[:10]:
            print(f"views: {options.title}: no path timed on both sides for {' '.join(map(str, key))}")
        fail(f"{options.title}: {len(unmatched)} tables have no timed path on both sides")


def main():
    parser = argparse.ArgumentParser(description="Shift a writer's view to the timing of its netlist.")
    parser.add_argument("--model", required=True, help="the timing-model writer's view")
    parser.add_argument("--title", required=True, help="level, mode and corner, for messages and the header")
    parser.add_argument("--out", required=True)
    parser.add_argument("--truth", required=True, help="port arcs of the netlist with its parasitics")
    parser.add_argument("--measured", required=True, help="port arcs of the view to shift, in a wrapper")
    parser.add_argument("--sdc", required=True, help="hand-off constraints of both timings")
    parser.add_argument("--reference-only", action="store_true", help="shift each table by one amount")
    options = parser.parse_args()
    shift_view(options)


if __name__ == "__main__":
    main()
