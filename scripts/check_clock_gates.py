#!/usr/bin/env python3
"""Clock-gating check of synthesized netlists"""

import argparse
import re
import sys
import time
from pathlib import Path

SECTION = "Scan and clock gating"
PREFIX = "clock gates:"


class CheckError(Exception):
    pass


def say(text):
    print(f"{PREFIX} {text}", flush=True)


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []


def parse_liberty(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = [match.group(0) for match in LIBERTY_TOKEN.finditer(text)]
    position = 0

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    def body(group):
        nonlocal position
        while position < len(tokens):
            word = tokens[position]
            if word == "}":
                if group.kind == "file":
                    raise CheckError(f"{path}: unbalanced braces near token {position}")
                position += 1
                return
            if word == ";":
                position += 1
                continue
            following = tokens[position + 1] if position + 1 < len(tokens) else ""
            if following == ":":
                if position + 2 >= len(tokens):
                    raise CheckError(f"{path}: attribute {word} has no value")
                group.attributes[word] = unquote(tokens[position + 2])
                position += 3
            elif following == "(":
                end = tokens.index(")", position + 2)
                args = [unquote(token) for token in tokens[position + 2:end] if token != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(word, args)
                    group.children.append(child)
                    body(child)
            else:
                raise CheckError(f"{path}: cannot parse near token {position} ({word!r})")
        if group.kind != "file":
            raise CheckError(f"{path}: group {group.kind} ({' '.join(group.args)}) is not closed")

    root = Group("file", [])
    try:
        body(root)
    except ValueError:
        raise CheckError(f"{path}: unbalanced parentheses")
    return root


def pin_name(expression):
    return re.sub(r"[!()\s']", "", expression)


def classify_cells(root, path):
    """Sort the library's cells into flops, clock gates, buffers and inverters."""
    cells = {}
    for library in root.children:
        for cell in library.children:
            if cell.kind != "cell" or not cell.args:
                continue
            pins = {}
            for child in cell.children:
                if child.kind == "pin":
                    for name in child.args:
                        pins[name] = child
            inputs = [name for name, pin in pins.items() if pin.attributes.get("direction") == "input"]
            outputs = [name for name, pin in pins.items() if pin.attributes.get("direction") == "output"]
            storage = [child for child in cell.children if child.kind in ("ff", "latch")]
            entry = {"kind": "logic", "inputs": inputs, "outputs": outputs}
            if "clock_gating_integrated_cell" in cell.attributes:
                entry["kind"] = "gate"
            elif storage:
                clock = storage[0].attributes.get("clocked_on") or storage[0].attributes.get("enable")
                if not clock or pin_name(clock) not in pins:
                    raise CheckError(f"{path}: cell {cell.args[0]} has no clock pin")
                entry["kind"] = "flop"
                entry["clock"] = pin_name(clock)
            elif len(inputs) == 1 and len(outputs) == 1:
                function = re.sub(r"[()\s]", "", pins[outputs[0]].attributes.get("function", ""))
                if function == inputs[0]:
                    entry["kind"] = "buffer"
                elif function in (f"!{inputs[0]}", f"{inputs[0]}'"):
                    entry["kind"] = "inverter"
            cells[cell.args[0]] = entry
    if not cells:
        raise CheckError(f"{path}: no cells found")
    return cells


# Netlist

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = {}


def net_name(token):
    if token.startswith("\\"):
        name = token[1:]
        return name if SIMPLE_NAME.match(name) else token
    return token


def parse_netlist(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?<!\\)//[^\n]*", " ", text)
    tokens = [match.group(0) for match in VERILOG_TOKEN.finditer(text)]
    try:
        return read_module(path, tokens)
    except (IndexError, ValueError):
        raise CheckError(f"{path}: ends inside a statement")


def read_module(path, tokens):
    netlist = Netlist(path)
    position = 0

    def fail(message):
        raise CheckError(f"{path}: {message} near token {position} ({' '.join(tokens[position:position + 8])})")

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            fail(f"expected {token!r}")
        position += 1

    def number(token):
        if not token.isdigit():
            fail("expected a number")
        return int(token)

    def bits(name, low, high):
        step = 1 if high >= low else -1
        return [f"{name}[{index}]" for index in range(high, low - step, -step)]

    def expression():
        """Return the bit nets of one connection, most significant first."""
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            result = []
            while tokens[position] != "}":
                result += expression()
                if tokens[position] == ",":
                    position += 1
            position += 1
            return result
        if "'" in token:
            position += 1
            width = token.split("'")[0]
            return ["const"] * (int(width) if width else 1)
        if token.startswith("\\") or SIMPLE_NAME.match(token):
            name = net_name(token)
            position += 1
            if position < len(tokens) and tokens[position] == "[":
                position += 1
                high = number(tokens[position])
                position += 1
                low = high
                if tokens[position] == ":":
                    low = number(tokens[position + 1])
                    position += 2
                expect("]")
                return bits(name, low, high)
            if name in netlist.ranges:
                return bits(name, *netlist.ranges[name])
            return [name]
        fail("cannot read connection")

    while position < len(tokens):
        if tokens[position] != "module":
            fail("expected a module")
        if netlist.module is not None:
            fail("more than one module")
        netlist.module = tokens[position + 1]
        position = tokens.index(";", position) + 1
        while True:
            if position >= len(tokens):
                fail("module not closed")
            word = tokens[position]
            if word == "endmodule":
                position += 1
                break
            if word in ("input", "output", "inout", "wire"):
                position += 1
                span = None
                if tokens[position] == "[":
                    high = number(tokens[position + 1])
                    expect_colon = tokens[position + 2]
                    if expect_colon != ":":
                        fail("expected a range")
                    low = number(tokens[position + 3])
                    span = (low, high)
                    position += 4
                    expect("]")
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = net_name(tokens[position])
                        if word != "wire":
                            netlist.directions[name] = word
                        if span:
                            netlist.ranges[name] = span
                    position += 1
                position += 1
            elif word == "assign":
                position += 1
                left = expression()
                expect("=")
                right = expression()
                expect(";")
                if len(left) != len(right):
                    fail("assignment of unequal widths")
                for target, source in zip(left, right):
                    netlist.aliases[target] = source
            else:
                cell = word
                position += 1
                if tokens[position] == "#":
                    depth = 0
                    position += 1
                    while True:
                        depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                        position += 1
                        if depth == 0:
                            break
                name = net_name(tokens[position])
                position += 1
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    expect(".")
                    pin = tokens[position]
                    position += 1
                    expect("(")
                    pins[pin] = [] if tokens[position] == ")" else expression()
                    expect(")")
                    if tokens[position] == ",":
                        position += 1
                    elif tokens[position] != ")":
                        fail("expected ',' or ')'")
                position += 1
                expect(";")
                netlist.instances.append((cell, name, pins))
    if netlist.module is None:
        raise CheckError(f"{path}: no module found")
    return netlist


# Clock tracing

def group_name(level, instance):
    name = instance.split("$", 1)[0]
    if name.startswith("\\"):
        name = name[1:]
    name = re.sub(r"(\[\d+\])+$", "", name)
    return f"{level}.{name}"


def trace_clocks(netlist, cells, clock_ports):
    """Return the flops of each register group and where their clocks come from."""
    drivers = {}
    unknown = {}
    for cell, name, pins in netlist.instances:
        entry = cells.get(cell)
        if entry is None:
            unknown[cell] = unknown.get(cell, 0) + 1
            continue
        for pin in entry["outputs"]:
            for net in pins.get(pin, []):
                drivers[net] = (cell, name, pins, entry)
    for cell, number in sorted(unknown.items()):
        say(f"{netlist.module}: {count(number, 'instance')} of {cell} without a Liberty view, not traced")

    groups = {}
    problems = []
    for cell, name, pins in netlist.instances:
        entry = cells.get(cell)
        if entry is None or entry["kind"] != "flop":
            continue
        clock = pins.get(entry["clock"], [])
        group = groups.setdefault(group_name(netlist.module, name), {"flops": 0, "sources": set()})
        group["flops"] += 1
        if len(clock) != 1:
            problems.append(f"{netlist.module}: flop {name} has no single clock net")
            continue
        net = clock[0]
        source = None
        for _ in range(200):
            if net in netlist.aliases:
                net = netlist.aliases[net]
                continue
            if netlist.directions.get(net) == "input":
                source = f"port {net}" if net in clock_ports else None
                if source is None:
                    problems.append(f"{netlist.module}: flop {name} is clocked from input {net}, not a clock port")
                break
            driver = drivers.get(net)
            if driver is None:
                problems.append(f"{netlist.module}: clock net {net} of flop {name} has no driver")
                break
            driver_cell, driver_name, driver_pins, driver_entry = driver
            if driver_entry["kind"] == "gate":
                source = "gate"
                break
            if driver_entry["kind"] in ("buffer", "inverter"):
                net_list = driver_pins.get(driver_entry["inputs"][0], [])
                if len(net_list) != 1:
                    problems.append(f"{netlist.module}: clock buffer {driver_name} has no input net")
                    break
                net = net_list[0]
                continue
            problems.append(f"{netlist.module}: flop {name} is clocked through logic ({driver_cell} {driver_name})")
            break
        else:
            problems.append(f"{netlist.module}: clock of flop {name} loops")
        if source:
            group["sources"].add(source)
    return groups, problems


# Specification table

def read_table(path):
    """Return the register names that the table of the section lists, with their lines."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    start = None
    for index in range(len(lines) - 1):
        if lines[index].strip() == SECTION and re.fullmatch(r"=+", lines[index + 1].strip()):
            start = index + 2
            break
    if start is None:
        raise CheckError(f"{path}: no section {SECTION}")
    end = len(lines)
    for index in range(start, len(lines) - 1):
        title = lines[index].rstrip()
        if title and not title.startswith("=") and re.fullmatch(r"=+", lines[index + 1]) \
                and len(lines[index + 1]) >= len(title):
            end = index
            break

    # Find the simple table whose header starts with instance and registers
    rows = []
    index = start
    while index < end:
        border = lines[index]
        header = lines[index + 1] if index + 1 < end else ""
        if re.fullmatch(r"=+( +=+)+", border) and header.split()[:2] == ["instance", "registers"]:
            columns = [match.span() for match in re.finditer(r"=+", border)]
            if len(columns) != 3 or lines[index + 2] != border:
                raise CheckError(f"{path}:{index + 1}: the table needs three columns")
            index += 3
            while index < end and lines[index] != border:
                line = lines[index]
                if not line.strip():
                    index += 1
                    continue
                cells = [line[left:right if column < 2 else len(line)].strip()
                         for column, (left, right) in enumerate(columns)]
                if line[:columns[0][1]].strip():
                    rows.append({"instance": cells[0], "registers": cells[1], "line": index + 1})
                elif rows:
                    rows[-1]["registers"] += " " + cells[1]
                else:
                    raise CheckError(f"{path}:{index + 1}: table row without an instance")
                index += 1
            if index >= end:
                raise CheckError(f"{path}: table is not closed")
            break
        index += 1
    if not rows:
        raise CheckError(f"{path}: no table with instance, registers and reason in section {SECTION}")

    entries = []
    for row in rows:
        instances = re.findall(r"``([^`]+)``", row["instance"])
        registers = re.findall(r"``([^`]+)``", row["registers"])
        if len(instances) != 1 or not registers:
            raise CheckError(f"{path}:{row['line']}: cannot read instance and registers of the row")
        for register in registers:
            entries.append({"name": f"{instances[0]}.{register}", "line": row["line"]})
    return entries


def pattern(name):
    return re.compile("^" + re.escape(name).replace(r"\*", r"[^.]*") + "$")


def main():
    parser = argparse.ArgumentParser(description="Hold the flops on an ungated clock to the specification.")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty")
    parser.add_argument("--spec", required=True, help="specification with the section " + SECTION)
    parser.add_argument("--clock-port", action="append", default=None, help="clock port (default clk, axi_clk)")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()
    clock_ports = set(options.clock_port or ["clk", "axi_clk"])
    began = time.time()

    try:
        say(f"reading {options.liberty}")
        cells = classify_cells(parse_liberty(options.liberty), options.liberty)
        kinds = {}
        for entry in cells.values():
            kinds[entry["kind"]] = kinds.get(entry["kind"], 0) + 1
        say(f"{len(cells)} cells: {kinds.get('flop', 0)} flops and latches, {kinds.get('gate', 0)} clock gates, "
            f"{kinds.get('buffer', 0)} buffers, {kinds.get('inverter', 0)} inverters")

        say(f"reading {options.spec}, section {SECTION}")
        entries = read_table(options.spec)
        say(f"{len(entries)} register names listed as ungated")

        ungated = {}
        gated = {}
        problems = []
        levels = set()
        for path in options.netlists:
            say(f"reading {path}")
            netlist = parse_netlist(path)
            groups, found = trace_clocks(netlist, cells, clock_ports)
            problems += found
            levels.add(netlist.module)
            flops = sum(group["flops"] for group in groups.values())
            if flops == 0:
                raise CheckError(f"{path}: no flops found")
            level_ungated = 0
            for name, group in groups.items():
                if any(source.startswith("port") for source in group["sources"]):
                    ungated[name] = group
                    level_ungated += group["flops"]
                    if "gate" in group["sources"]:
                        problems.append(f"group {name} has gated and ungated flops")
                else:
                    gated[name] = group
            say(f"{netlist.module}: {count(flops, 'flop')} in {count(len(groups), 'group')}, "
                f"{level_ungated} on an ungated clock")
    except CheckError as error:
        say(f"FAIL {error}")
        return 1
    except Exception as error:
        say(f"FAIL {type(error).__name__}: {error}")
        return 1

    # Compare the ungated groups with the list
    unlisted = []
    for name in sorted(ungated):
        group = ungated[name]
        ports = ", ".join(sorted(source[5:] for source in group["sources"] if source.startswith("port")))
        listed = any(pattern(entry["name"]).match(name) for entry in entries)
        say(f"{'listed  ' if listed else 'UNLISTED'} {name} ({count(group['flops'], 'flop')}, {ports})")
        if not listed:
            unlisted.append(name)
    stale = []
    for entry in entries:
        match = pattern(entry["name"])
        if any(match.match(name) for name in ungated):
            continue
        level = entry["name"].split(".", 1)[0]
        if level not in levels:
            reason = f"no netlist of level {level} was read"
        elif any(match.match(name) for name in gated):
            reason = "gated"
        else:
            reason = "no such register group"
        stale.append(f"{entry['name']} ({options.spec} line {entry['line']}): {reason}")

    for problem in problems:
        say(f"cannot trace: {problem}")
    for name in unlisted:
        say(f"not in the specification: {name}")
    for text in stale:
        say(f"stale name: {text}")

    flops = sum(group["flops"] for group in ungated.values())
    summary = (f"{count(len(ungated), 'ungated group')} ({count(flops, 'flop')}) in "
               f"{count(len(levels), 'netlist')}, {time.time() - began:.0f} s")
    if problems or unlisted or stale:
        say(f"FAIL {len(unlisted)} unlisted, {len(stale)} stale, {len(problems)} untraced; {summary}")
        return 1
    say(f"PASS every ungated group is listed; {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
