#!/usr/bin/env python3
"""Break the cell count of a flat gate netlist down by unit of triangle_me."""

import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import count_cells  # noqa: E402

GROUPS = [
    ("window loader", ["u_loader"]),
    ("search controller", ["u_ctrl"]),
    ("SAD array", ["u_array"]),
    ("cost unit", ["u_cost"]),
    ("result port", ["u_result"]),
    ("pass-through bus", ["u_passthru"]),
    ("window memories", ["u_tw0", "u_tw1", "u_tw2", "u_tw3", "u_tw4", "u_tw5", "u_tw6", "u_tw7", "u_tbank",
                         "u_dw0", "u_dw1", "u_dw2", "u_dw3", "u_dw4", "u_dw5", "u_dw6", "u_dw7", "u_dbank"]),
    ("block memories", ["u_cb0", "u_cb1", "u_nl"]),
    ("core reset", ["u_core_rst"]),
]
TOP = "(top)"
SHARED = "shared evenly by units"
PORTS = "output ports only"
UNLOADED = "no load"

# every other pin is read as an input. an output missing here leaves its net without a driver, which fails.
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out"}
SEQUENTIAL = {"flop", "latch", "clock gate", "macro"}
CONSTANT = "'const"

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{},;.:=\#])
""", re.X)


class NetlistError(Exception):
    pass


def blank(match):
    return re.sub(r"[^\n]", " ", match.group(0))


def tokenize(text):
    text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", blank, text, flags=re.S)
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"line {line}: not understood: {text[position:].splitlines()[0][:60]!r}")
        if match.lastgroup != "space":
            value = match.group(0)
            if match.lastgroup == "escaped":
                value = value[1:]
            tokens.append((match.lastgroup, value, line))
        line += match.group(0).count("\n")
        position = match.end()
    return tokens


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position]
        return ("end", "end of file", self.tokens[-1][2] if self.tokens else 1)

    def fail(self, expected):
        kind, value, line = self.peek()
        raise NetlistError(f"line {line}: expected {expected}, found {value!r}")

    def take(self, value=None, kind=None):
        token_kind, token_value, _ = self.peek()
        if value is not None and (token_kind not in ("symbol", "name") or token_value != value):
            self.fail(repr(value))
        if kind is not None and token_kind not in kind:
            self.fail(" or ".join(kind))
        self.position += 1
        return token_value

    def accept(self, value):
        token = self.peek()
        if token[0] in ("symbol", "name") and token[1] == value:
            self.position += 1
            return True
        return False

    def identifier(self):
        return self.take(kind=("name", "escaped"))

    def integer(self):
        return int(self.take(kind=("number",)))

    def bracket(self):
        high = self.integer()
        low = self.integer() if self.accept(":") else high
        self.take("]")
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))


def constant_width(text):
    size = text.split("'")[0].strip()
    return int(size) if size else 1


def parse(text):
    parser = Parser(tokenize(text))
    modules = []
    while parser.peek()[0] != "end":
        parser.take("module")
        modules.append(parse_module(parser))
    if not modules:
        raise NetlistError("no module found")
    names = {module["name"] for module in modules}
    for module in modules:
        for cell in module["cells"]:
            if cell["master"] in names:
                raise NetlistError(f"{cell['name']} is an instance of module {cell['master']}: the netlist is not flat")
    return modules


def parse_module(parser):
    module = {"name": parser.identifier(), "inputs": [], "outputs": [], "cells": [], "assigns": []}
    widths = {}
    parser.take("(")
    if not parser.accept(")"):
        parser.identifier()
        while parser.accept(","):
            parser.identifier()
        parser.take(")")
    parser.take(";")

    def bits(name, indices=None):
        if indices is not None:
            return [f"{name}[{index}]" for index in indices]
        if name in widths and widths[name] is not None:
            return [f"{name}[{index}]" for index in widths[name]]
        return [name]

    def expression():
        kind, value, line = parser.peek()
        if kind == "number":
            parser.position += 1
            return [CONSTANT] * constant_width(value)
        if parser.accept("{"):
            result = expression()
            while parser.accept(","):
                result += expression()
            parser.take("}")
            return result
        name = parser.identifier()
        if parser.accept("["):
            return bits(name, parser.bracket())
        return bits(name)

    while not parser.accept("endmodule"):
        kind, word, line = parser.peek()
        if kind == "end":
            parser.fail("'endmodule'")
        if word in ("input", "output", "inout", "wire", "supply0", "supply1") and kind == "name":
            parser.position += 1
            parser.accept("wire")
            indices = parser.bracket() if parser.accept("[") else None
            names = [parser.identifier()]
            while parser.accept(","):
                names.append(parser.identifier())
            parser.take(";")
            for name in names:
                if word == "wire" and name in widths:
                    continue
                widths[name] = indices
                if word == "input":
                    module["inputs"] += bits(name)
                elif word == "output":
                    module["outputs"] += bits(name)
                elif word == "inout":
                    raise NetlistError(f"line {line}: inout port {name} has no direction")
                elif word.startswith("supply"):
                    module["assigns"].append((bits(name), [CONSTANT] * len(bits(name)), line))
        elif word == "assign" and kind == "name":
            parser.position += 1
            while True:
                left = expression()
                parser.take("=")
                right = expression()
                if len(left) != len(right):
                    raise NetlistError(f"line {line}: assign of {len(right)} bits to {len(left)}")
                module["assigns"].append((left, right, line))
                if not parser.accept(","):
                    break
            parser.take(";")
        else:
            master = parser.identifier()
            name = parser.identifier()
            pins = {}
            parser.take("(")
            if not parser.accept(")"):
                while True:
                    parser.take(".")
                    pin = parser.identifier()
                    parser.take("(")
                    pins[pin] = [] if parser.peek()[1] == ")" else expression()
                    parser.take(")")
                    if not parser.accept(","):
                        break
                parser.take(")")
            parser.take(";")
            module["cells"].append({"master": master, "name": name, "pins": pins, "line": line})
    return module


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else TOP


def resolve_assigns(module):
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            parent[net] = parent.get(parent[net], parent[net])
            net = parent[net]
        return net

    for left, right, line in module["assigns"]:
        for target, source in zip(left, right):
            target, source = find(target), find(source)
            if target == source:
                continue
            if target == CONSTANT:
                raise NetlistError(f"line {line}: assign to a constant")
            parent[target] = source
    return find


def attribute(module, group_of, unit_groups):
    find = resolve_assigns(module)
    cells = module["cells"]
    driver = {}
    readers = collections.defaultdict(list)

    def drive(net, owner, where):
        if net == CONSTANT:
            raise NetlistError(f"{where} drives a constant")
        if net in driver:
            raise NetlistError(f"net {net} has two drivers: {driver[net]} and {owner}")
        driver[net] = owner

    for net in module["inputs"]:
        drive(find(net), "input port", net)

    endpoints = []
    outputs_of = collections.defaultdict(list)
    names = set()
    for index, cell in enumerate(cells):
        if cell["name"] in names:
            raise NetlistError(f"line {cell['line']}: second instance named {cell['name']}")
        names.add(cell["name"])
        cell["kind"] = count_cells.kind(cell["master"])
        outputs = [pin for pin in cell["pins"] if pin in OUTPUT_PINS]
        if cell["kind"] == "physical":
            continue
        if not outputs:
            raise NetlistError(f"line {cell['line']}: {cell['name']} ({cell['master']}) has no known output pin")
        for pin, nets in cell["pins"].items():
            for net in nets:
                net = find(net)
                if pin in OUTPUT_PINS:
                    drive(net, cell["name"], f"{cell['name']}.{pin}")
                    outputs_of[index].append(net)
                elif net == CONSTANT:
                    continue
                elif cell["kind"] in SEQUENTIAL:
                    readers[net].append(("endpoint", len(endpoints)))
                    endpoints.append(group_of(unit_of(cell["name"])))
                else:
                    readers[net].append(("cell", index))

    for port in module["outputs"]:
        net = find(port)
        if net != CONSTANT:
            readers[net].append(("endpoint", len(endpoints)))
            endpoints.append((PORTS, port.split("[")[0]))

    for net in readers:
        if net not in driver:
            raise NetlistError(f"net {net} is read but has no driver")

    masks = collections.defaultdict(int)
    for position, group in enumerate(endpoints):
        masks[group] |= 1 << position
        if isinstance(group, tuple):
            masks[PORTS] |= 1 << position
    buses = [group for group in masks if isinstance(group, tuple)]

    reach = {}
    state = {}
    for start, cell in enumerate(cells):
        if cell["kind"] in SEQUENTIAL or cell["kind"] == "physical" or start in state:
            continue
        stack = [(start, False)]
        while stack:
            index, done = stack.pop()
            if done:
                bits = 0
                for net in outputs_of[index]:
                    for what, target in readers[net]:
                        bits |= (1 << target) if what == "endpoint" else reach[target]
                reach[index] = bits
                state[index] = "done"
                continue
            if state.get(index) == "done":
                continue
            state[index] = "open"
            stack.append((index, True))
            for net in outputs_of[index]:
                for what, target in readers[net]:
                    if what != "cell":
                        continue
                    if state.get(target) == "open":
                        raise NetlistError(f"combinational loop through {cells[target]['name']}")
                    if target not in state:
                        stack.append((target, False))

    owner, detail = {}, {}
    for index, bits in reach.items():
        counts = {group: (bits & masks[group]).bit_count() for group in unit_groups}
        best = max(counts.values(), default=0)
        winners = [group for group, count in counts.items() if count == best]
        if best and len(winners) == 1:
            owner[index] = winners[0]
        elif best:
            owner[index] = SHARED
            detail[index] = "/".join(sorted(winners))
        elif bits & masks[PORTS]:
            owner[index] = PORTS
            detail[index] = max(buses, key=lambda bus: (bits & masks[bus]).bit_count())[1]
        else:
            owner[index] = UNLOADED
    return owner, detail


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--instances", action="store_true", help="one row for each top-level instance, ungrouped")
    args = parser.parse_args()

    try:
        text = Path(args.netlist).read_text()
        modules = parse(text)
        if len(modules) != 1:
            raise NetlistError(f"{len(modules)} modules, where a flat netlist has one")
        module = modules[0]

        members = {} if args.instances else {unit: group for group, units in GROUPS for unit in units}

        def group_of(unit):
            return members.get(unit, unit)

        units = sorted({unit_of(cell["name"]) for cell in module["cells"]
                        if count_cells.kind(cell["master"]) in SEQUENTIAL})
        rows = [] if args.instances else [group for group, _ in GROUPS]
        rows += sorted({unit for unit in units if unit not in members} - {TOP})
        if TOP in units:
            rows.append(TOP)
        owner, detail = attribute(module, group_of, rows)
        rows += [SHARED, PORTS, UNLOADED]
    except (OSError, NetlistError) as error:
        print(f"FAIL {args.netlist}: {error}")
        return 1

    table = {row: collections.Counter() for row in rows}
    details = {row: collections.Counter() for row in rows}
    for index, cell in enumerate(module["cells"]):
        kind = cell["kind"]
        if kind == "physical":
            continue
        row = group_of(unit_of(cell["name"])) if kind in SEQUENTIAL else owner[index]
        if index in detail:
            details[row][detail[index]] += 1
        if kind == "macro":
            table[row]["macros"] += 1
            continue
        column = {"flop": "flops", "latch": "flops", "clock gate": "clock gates"}.get(kind, "other")
        table[row][column] += 1
        table[row]["cells"] += 1

    # the total is held to count_cells.py, which counts the same netlist on its own
    leaves = count_cells.flatten(count_cells.read_modules(text), module["name"])
    expected = sum(count for master, count in leaves.items() if count_cells.kind(master) not in ("macro", "physical"))
    total = sum(counts["cells"] for counts in table.values())

    columns = ["macros", "flops", "clock gates", "other", "cells"]
    width = max(len(row) for row in rows) + 2
    print(f"netlist  {args.netlist} ({module['name']})")
    print(f"{'unit':{width}s}" + "".join(f"{column:>12s}" for column in columns) + f"{'share':>8s}  instances")
    for row in rows:
        counts = table[row]
        if row in (SHARED, PORTS, UNLOADED, TOP) and not counts:
            continue
        share = counts["cells"] / total if total else 0.0
        instances = ", ".join([unit for unit in units if group_of(unit) == row and unit != row] +
                              [f"{what} {count}" for what, count in details[row].most_common()])
        print(f"{row:{width}s}" + "".join(f"{counts[column]:12d}" for column in columns) + f"{share:8.1%}  {instances}")
    totals = sum(table.values(), collections.Counter())
    print(f"{'total':{width}s}" + "".join(f"{totals[column]:12d}" for column in columns) + f"{1:8.0%}")

    if total != expected:
        print(f"FAIL total of {total} cells, where count_cells.py counts {expected}")
        return 1
    print(f"total equals count_cells.py's {expected} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
