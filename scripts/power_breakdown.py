#!/usr/bin/env python3
"""Split the workload power of a signed-off block into classes, and give the duties of its macros and clock gates."""

import argparse
import collections
import json
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import count_cells  # noqa: E402
import unit_cells  # noqa: E402

HELPER = Path(__file__).resolve().parent / "power_split.tcl"
TOLERANCE_MW = 0.01
INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SPLIT_HEADER = INSTANCE_HEADER[:2] + ["clock_pin"] + INSTANCE_HEADER[2:] + \
    ["clock_internal_w", "clock_switching_w", "clock_leakage_w", "clock_total_w"]
ACTIVITY = re.compile(r'^set "::so::activity\((?P<name>(?:[^()\\]|\\.)+)\)" \{(?P<density>\S+) (?P<duty>\S+)\}$')
CREATE_CLOCK = re.compile(r"^create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]")
WORKLOAD = re.compile(r"^workload: (\d+) blocks, .*\b(\d+) core cycles$")
FIGURE = re.compile(r"^FIGURE block_cycles (\d+)$")
POWER_SETTING = re.compile(r'^set ::so::(libs|odb|spef|annotate) (.*)$')

HOLD = re.compile(r"^hold\d+$")
PORT_BUFFER = re.compile(r"^(input\d+|output\d+|port_buffer\d+|scan_in_buffer_\d+|scan_out_buffer_\d+)$")
REPAIR_BUFFER = re.compile(r"^(rebuffer|load_slew)\d+$")
SPARE = re.compile(r"^spare_")
LOGIC = re.compile(r"^(_\d+_|remap\d+|u_\w+\..*)$")
LATE_CHANGE = re.compile(r"^eco_(voffset|seed)_\w+$")

COMPONENTS = ["internal", "switching", "leakage", "added"]


class Failure(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"missing file {path}")
    return path


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{where}: not a number: {text!r}") from None
    if not math.isfinite(value):
        raise Failure(f"{where}: not a finite number: {text!r}")
    return value


def read_table(path, header, columns):
    rows = {}
    with need(path).open() as table:
        lines = table.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    else:
        raise Failure(f"{path}: the last line is cut off")
    if not lines or lines[0].split("\t") != header:
        raise Failure(f"{path}:1: header is not {' '.join(header)}")
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Failure(f"{path}:{line_number}: unparsed line: {line[:80]!r}")
        if fields[0] in rows:
            raise Failure(f"{path}:{line_number}: second row for {fields[0]}")
        rows[fields[0]] = columns(fields, f"{path}:{line_number}")
    return rows


def instance_row(fields, where):
    internal, switching, leakage, total = (number(text, where) for text in fields[2:6])
    if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
        raise Failure(f"{where}: internal, switching and leakage do not add up to the total")
    return {"cell": fields[1], "internal": internal, "switching": switching, "leakage": leakage}


def split_row(fields, where):
    row = instance_row(fields[:2] + fields[3:7], where)
    row["clock_pin"] = None
    if fields[2] != "-":
        row["clock_pin"] = fields[2]
        row["clock_internal"], row["clock_switching"], row["clock_leakage"], _ = \
            (number(text, where) for text in fields[7:11])
    elif fields[7:] != ["-"] * 4:
        raise Failure(f"{where}: clock figures without a clock pin")
    return row


def read_activity(path):
    activity = {}
    lines = need(path).read_text().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    applier = None
    for line_number, line in enumerate(lines, 1):
        match = ACTIVITY.match(line)
        if match and applier is None:
            name = re.sub(r"\\(.)", r"\1", match.group("name"))
            where = f"{path}:{line_number}"
            activity[name] = (number(match.group("density"), where), number(match.group("duty"), where))
        elif applier is None and line.startswith("foreach "):
            applier = line_number
        elif applier is None:
            raise Failure(f"{path}:{line_number}: unparsed line: {line[:80]!r}")
    # the lines after the table only apply it: a closed block and nothing else
    if applier is None:
        raise Failure(f"{path}: no block applies the activities")
    tail = lines[applier - 1:]
    if "".join(tail).count("{") != "".join(tail).count("}") or any(ACTIVITY.match(line) for line in tail):
        raise Failure(f"{path}:{applier}: the block after the activities is not closed, or more activities follow it")
    if not activity:
        raise Failure(f"{path}: no activity")
    return activity


def read_power_settings(path):
    settings = {}
    for line in need(path).read_text().splitlines():
        match = POWER_SETTING.match(line)
        if match:
            settings[match.group(1)] = re.findall(r'"([^"]*)"', match.group(2))
    for key in ("libs", "odb", "spef", "annotate"):
        if not settings.get(key):
            raise Failure(f"{path}: no setting ::so::{key}")
        for file in settings[key]:
            need(file)
    return settings


def read_clocks(path):
    clocks = {}
    for line in need(path).read_text().splitlines():
        match = CREATE_CLOCK.match(line)
        if match:
            clocks[match.group(3)] = (match.group(1), number(match.group(2), path))
    if not clocks:
        raise Failure(f"{path}: no create_clock on a port")
    return clocks


def read_workload(path):
    blocks = cycles = block_cycles = None
    for line in need(path).read_text().splitlines():
        match = WORKLOAD.match(line)
        if match:
            blocks, cycles = int(match.group(1)), int(match.group(2))
        match = FIGURE.match(line)
        if match:
            block_cycles = int(match.group(1))
    if not blocks:
        raise Failure(f"{path}: no 'workload: N blocks, ... M core cycles' line")
    return blocks, cycles, block_cycles


def read_components(path):
    with need(path).open() as def_file:
        for line in def_file:
            match = re.match(r"^COMPONENTS (\d+) ;", line)
            if match:
                return int(match.group(1))
    raise Failure(f"{path}: no COMPONENTS section")


def base_of(master):
    match = count_cells.CELL.match(master)
    return match.group("base") if match else master


def is_buffer_or_inverter(master):
    return count_cells.kind(master) == "buffer" or base_of(master).startswith(("INV", "CKINV"))


class Netlist:
    def __init__(self, module):
        self.cells = {cell["name"]: cell for cell in module["cells"]}
        self.ports = set(module["inputs"]) | set(module["outputs"])
        self.readers = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.driver = {}
        for cell in module["cells"]:
            for pin, nets in cell["pins"].items():
                for net in nets:
                    if net == unit_cells.CONSTANT:
                        continue
                    if pin in unit_cells.OUTPUT_PINS:
                        self.outputs[cell["name"]].append(net)
                        self.driver[net] = cell["name"]
                    else:
                        self.readers[net].append((cell["name"], pin))

    def master(self, name):
        return self.cells[name]["master"]

    def nets(self, name):
        return [net for nets in self.cells[name]["pins"].values() for net in nets]


def trace_clocks(netlist, clock_ports):
    tree = {}
    gates = {}
    sinks = {}
    stack = [(port, clock, None) for port, (clock, _) in clock_ports.items()]
    for port, _, _ in stack:
        if port not in netlist.ports:
            raise Failure(f"clock port {port} is not a port of the netlist")
    while stack:
        net, clock, gate = stack.pop()
        for name, pin in netlist.readers[net]:
            master = netlist.master(name)
            kind = count_cells.kind(master)
            if is_buffer_or_inverter(master):
                if name in tree:
                    continue
                tree[name] = clock
                stack += [(out, clock, gate) for out in netlist.outputs[name]]
            elif kind == "clock gate" and pin == "CLK":
                if name in gates:
                    continue
                gates[name] = {"clock": clock, "parent": gate}
                stack += [(out, clock, name) for out in netlist.outputs[name]]
            elif kind in ("flop", "latch", "macro"):
                if name in sinks:
                    raise Failure(f"{name}.{pin} is reached twice by the clock tree")
                sinks[name] = {"clock": clock, "gate": gate, "pin": pin}
            else:
                raise Failure(f"clock {clock} reaches {name}.{pin} ({master}), "
                              "neither a buffer, an inverter, a clock gate nor a clock pin")
    return tree, gates, sinks


def on_port(netlist, name):
    # hold and timing repair can put buffers between a port and the port's own buffer
    seen = {name}
    stack = [name]
    while stack:
        for net in netlist.nets(stack.pop()):
            if net in netlist.ports:
                return True
            for other in [netlist.driver.get(net)] + [load for load, _ in netlist.readers[net]]:
                if other in netlist.cells and is_buffer_or_inverter(netlist.master(other)) and other not in seen:
                    seen.add(other)
                    stack.append(other)
    return False


def used_spare(netlist, name):
    """A spare cell that a metal-only change took: one of its outputs reaches a cell outside the spare pool."""
    return any(not SPARE.match(reader) for net in netlist.outputs[name] for reader, _ in netlist.readers[net])


def hold_sinks(netlist, name, hold_names):
    found = []
    for net in netlist.outputs[name]:
        for load, pin in netlist.readers[net]:
            if load in hold_names:
                found += hold_sinks(netlist, load, hold_names)
            else:
                found.append((load, pin))
    return found


def hold_class(netlist, name, hold_names):
    # the same kinds as the hold report's count by served pin
    sinks = hold_sinks(netlist, name, hold_names)
    if any(count_cells.kind(netlist.master(load)) == "macro" for load, _ in sinks):
        return "macro inputs"
    if sinks and all(pin == "SI" for _, pin in sinks):
        return "scan links"
    if any(load.startswith("u_passthru.") for load, _ in sinks):
        return "pass-through bus"
    return "other"


def run_helper(settings, power_dir, work, threads):
    if shutil.which("openroad") is None:
        raise Failure("openroad is not on PATH")
    environment = dict(os.environ)
    environment.update({
        "TME_POWER_LIBS": " ".join(settings["libs"]),
        "TME_POWER_ODB": settings["odb"][0],
        "TME_POWER_SPEF": settings["spef"][0],
        "TME_POWER_ACTIVITY": settings["annotate"][0],
        "TME_POWER_PORTS": str(need(power_dir / "ports.sdc")),
        "TME_POWER_OUT": str(work / "power_split.tsv"),
    })
    log = work / "power_split.log"
    with log.open("w") as output:
        result = subprocess.run(["openroad", "-no_splash", "-no_init", "-exit", "-threads", str(threads), str(HELPER)],
                                cwd=work, env=environment, stdout=output, stderr=subprocess.STDOUT)
    text = log.read_text()
    if result.returncode != 0 or "power_split: " not in text or re.search(r"^(Error|\[ERROR)", text, re.M):
        raise Failure(f"OpenROAD failed on {HELPER.name} (exit {result.returncode}); see {log}")
    return read_table(work / "power_split.tsv", SPLIT_HEADER, split_row)


class Sheet:
    def __init__(self):
        self.rows = collections.OrderedDict()

    def add(self, row, cells=0, **components):
        entry = self.rows.setdefault(row, collections.Counter())
        entry["cells"] += cells
        for key, value in components.items():
            entry[key] += value

    def total(self, row):
        return sum(self.rows[row][key] for key in COMPONENTS)


def mw(watts):
    return watts * 1e3


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", type=Path, help="the sign-off output folder of the block (build/signoff/NAME)")
    parser.add_argument("limits", type=Path, help="the block's limits file, which gives [power] macro_mw")
    parser.add_argument("--work", type=Path, help="folder for the OpenROAD run (a temporary one by default)")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    started = time.monotonic()
    try:
        with tempfile.TemporaryDirectory() as scratch:
            work = args.work or Path(scratch)
            work.mkdir(parents=True, exist_ok=True)
            report(args, work.resolve())
    except Failure as error:
        print(f"FAIL {error}")
        return 1
    print(f"\npower_breakdown: {time.monotonic() - started:.0f} s")
    return 0


def report(args, work):
    signoff = args.signoff.resolve()
    power_dir = signoff / "power"

    # inputs
    try:
        figures = json.loads(need(signoff / "report.json").read_text()).get("figures", {})
    except json.JSONDecodeError as error:
        raise Failure(f"{signoff / 'report.json'}: {error}") from None
    for key in ("power_mw", "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                "workload_ns", "workload_energy_nj"):
        if not isinstance(figures.get(key), (int, float)):
            raise Failure(f"{signoff / 'report.json'}: no figure {key}")
    power_mw = figures["power_mw"]
    try:
        limits = tomllib.loads(need(args.limits).read_text())
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{args.limits}: {error}") from None
    macro_mw = limits.get("power", {}).get("macro_mw")
    if not isinstance(macro_mw, dict) or not macro_mw:
        raise Failure(f"{args.limits}: no [power] macro_mw")
    settings = read_power_settings(power_dir / "power.tcl")
    clock_ports = read_clocks(power_dir / "mode.sdc")
    instances = read_table(power_dir / "instances.tsv", INSTANCE_HEADER, instance_row)
    activity = read_activity(Path(settings["annotate"][0]))
    blocks, cycles, block_cycles = read_workload(signoff / "activity" / "run.log")
    netlist_path = need(signoff / "layout" / "final.v")
    try:
        modules = unit_cells.parse(netlist_path.read_text())
    except unit_cells.NetlistError as error:
        raise Failure(f"{netlist_path}: {error}") from None
    if len(modules) != 1:
        raise Failure(f"{netlist_path}: {len(modules)} modules, where a flat netlist has one")
    module = modules[0]
    netlist = Netlist(module)
    components = read_components(signoff / "layout" / "final.def")
    if components != len(instances):
        raise Failure(f"the DEF places {components} components, instances.tsv has {len(instances)}")

    for name in netlist.cells:
        if name not in instances:
            raise Failure(f"{name} of the netlist has no row in instances.tsv")
        if instances[name]["cell"] != netlist.master(name):
            raise Failure(f"{name} is a {netlist.master(name)} in the netlist, a {instances[name]['cell']} in instances.tsv")
    for name, row in instances.items():
        if name not in netlist.cells and count_cells.kind(row["cell"]) != "physical":
            raise Failure(f"{name} ({row['cell']}) is not in the netlist and is no tap, filler or decap")

    # classes
    tree, gates, sinks = trace_clocks(netlist, clock_ports)
    hold_names = {name for name in netlist.cells if HOLD.match(name) and name not in tree}
    kind_of = {}
    for name, row in instances.items():
        cell = row["cell"]
        kind = count_cells.kind(cell)
        if SPARE.match(name) and name not in sinks and not used_spare(netlist, name):
            kind_of[name] = "spare"
        elif SPARE.match(name) and kind in ("logic", "buffer", "tie"):
            kind_of[name] = "late change"
        elif kind == "physical":
            kind_of[name] = "physical"
        elif kind == "macro":
            if cell not in macro_mw:
                raise Failure(f"macro {name} is a {cell}, which has no [power] macro_mw")
            kind_of[name] = "macro"
        elif name in tree:
            kind_of[name] = "clock buffer"
        elif kind == "clock gate":
            if name not in gates:
                raise Failure(f"clock gate {name} is on no clock")
            kind_of[name] = "clock gate"
        elif kind in ("flop", "latch"):
            if name not in sinks:
                raise Failure(f"register {name} is clocked by no clock of the mode")
            kind_of[name] = "register"
        elif name in hold_names:
            if kind != "buffer":
                raise Failure(f"{name} is named as a hold buffer but is a {cell}")
            kind_of[name] = "hold"
        elif PORT_BUFFER.match(name):
            if kind != "buffer" or not on_port(netlist, name):
                raise Failure(f"{name} ({cell}) is named as a port buffer but is no buffer on a port")
            kind_of[name] = "port buffer"
        elif REPAIR_BUFFER.match(name):
            if not is_buffer_or_inverter(cell):
                raise Failure(f"{name} is named as a repair buffer but is a {cell}")
            kind_of[name] = "repair buffer"
        elif kind in ("logic", "tie") and LOGIC.match(name):
            kind_of[name] = "logic"
        elif kind in ("logic", "buffer") and LATE_CHANGE.match(name):
            kind_of[name] = "late change"
        else:
            raise Failure(f"cannot classify {name} ({cell})")
    for name, sink in sinks.items():
        if kind_of[name] not in ("register", "macro"):
            raise Failure(f"the clock tree reaches {name}, a {kind_of[name]}")
    for name in tree:
        if kind_of[name] != "clock buffer":
            raise Failure(f"{name} is on the clock tree and is a {kind_of[name]}")

    # units of logic, as unit_cells.py assigns them
    members = {unit: group for group, units in unit_cells.GROUPS for unit in units}

    def group_of(unit):
        return members.get(unit, unit)

    register_units = sorted({unit_cells.unit_of(name) for name, kind in kind_of.items() if kind == "register"})
    unit_rows = [group for group, _ in unit_cells.GROUPS]
    unit_rows += sorted({unit for unit in register_units if unit not in members} - {unit_cells.TOP})
    if unit_cells.TOP in register_units:
        unit_rows.append(unit_cells.TOP)
    # spare cells connect only among themselves, and their outputs are open
    # and the spares that a metal-only change took, with the spare ties that these read
    kept = {name for name, kind in kind_of.items() if kind != "spare"}
    grown = True
    while grown:
        grown = False
        for name, kind in kind_of.items():
            if kind == "spare" and name not in kept and name in netlist.cells and any(
                    reader in kept for net in netlist.outputs[name] for reader, _ in netlist.readers[net]):
                kept.add(name)
                grown = True
    working = dict(module, cells=[cell for cell in module["cells"] if cell["name"] in kept])
    position = {cell["name"]: index for index, cell in enumerate(working["cells"])}
    try:
        owner, detail = unit_cells.attribute(working, group_of, unit_rows)
    except unit_cells.NetlistError as error:
        raise Failure(f"{netlist_path}: {error}") from None
    unit_rows += [unit_cells.SHARED, unit_cells.PORTS, unit_cells.UNLOADED]

    # the registers' and macros' clock pins, recomputed by OpenROAD
    split = run_helper(settings, power_dir, work, args.threads)
    if set(split) != set(instances):
        raise Failure("the recomputed power and instances.tsv do not list the same instances")
    drift = sum(abs(split[name][key] - row[key]) for name, row in instances.items()
                for key in ("internal", "switching", "leakage"))
    if mw(drift) > 0.001:
        raise Failure(f"the recomputed power differs from instances.tsv by {mw(drift):.4f} mW over all instances")
    for name, kind in kind_of.items():
        if kind in ("register", "macro"):
            clock_pin = split[name]["clock_pin"]
            if clock_pin is None or clock_pin != f"{name}/{sinks[name]['pin']}":
                raise Failure(f"the clock tree reaches {name}.{sinks[name]['pin']}, its Liberty clock pin is {clock_pin}")

    sheet = Sheet()
    units = {"registers": Sheet(), "logic": Sheet()}
    clocks = {clock: collections.Counter() for clock, _ in clock_ports.values()}
    macros = []
    hold_kinds = collections.Counter()
    leakage_drift = 0.0
    for name, kind in kind_of.items():
        row = instances[name]
        internal, switching, leakage = mw(row["internal"]), mw(row["switching"]), mw(row["leakage"])
        if kind == "macro":
            clock = mw(split[name]["clock_internal"] + split[name]["clock_switching"])
            other_internal = internal - mw(split[name]["clock_internal"])
            other_switching = switching - mw(split[name]["clock_switching"])
            added = macro_mw[row["cell"]]
            sheet.add("macro specification", 1, added=added)
            sheet.add("macro clock pin", 1, internal=mw(split[name]["clock_internal"]),
                      switching=mw(split[name]["clock_switching"]))
            sheet.add("macro other pins", 1, internal=other_internal, switching=other_switching)
            sheet.add("macro leakage", 1, leakage=leakage)
            macros.append((name, row["cell"], added, clock, other_internal + other_switching, leakage))
        elif kind == "register":
            clock_internal, clock_switching = mw(split[name]["clock_internal"]), mw(split[name]["clock_switching"])
            leakage_drift += abs(mw(split[name]["clock_leakage"]) - leakage)
            sheet.add("register clock pins", 1, internal=clock_internal, switching=clock_switching)
            sheet.add("registers", 1, internal=internal - clock_internal, switching=switching - clock_switching,
                      leakage=leakage)
            group = group_of(unit_cells.unit_of(name))
            units["registers"].add(group, 1, internal=internal - clock_internal,
                                   switching=switching - clock_switching, leakage=leakage)
            clocks[sinks[name]["clock"]]["registers"] += 1
            clocks[sinks[name]["clock"]]["register mw"] += clock_internal + clock_switching
        elif kind == "logic":
            sheet.add("logic", 1, internal=internal, switching=switching, leakage=leakage)
            where = owner.get(position[name], unit_cells.UNLOADED)
            shares = detail[position[name]].split("/") if where == unit_cells.SHARED else [where]
            for share in shares:
                units["logic"].add(share, 1 / len(shares), internal=internal / len(shares),
                                   switching=switching / len(shares), leakage=leakage / len(shares))
        else:
            sheet.add(kind, 1, internal=internal, switching=switching, leakage=leakage)
            if kind == "clock buffer":
                clocks[tree[name]]["buffers"] += 1
                clocks[tree[name]]["buffer mw"] += internal + switching + leakage
            elif kind == "clock gate":
                clocks[gates[name]["clock"]]["gates"] += 1
                clocks[gates[name]["clock"]]["gate mw"] += internal + switching + leakage
            elif kind == "hold":
                hold_kind = hold_class(netlist, name, hold_names)
                hold_kinds[hold_kind, "cells"] += 1
                hold_kinds[hold_kind, "mw"] += internal + switching + leakage
    if leakage_drift > 1e-6:
        raise Failure(f"the registers' leakage moved by {leakage_drift:.2e} mW with their data pins at rest")

    # class sums against sign-off
    class_sum = sum(sheet.total(row) for row in sheet.rows)
    residue = power_mw - class_sum
    per_mw = figures["workload_energy_nj"] / power_mw / blocks
    if abs(figures["workload_energy_nj"] - power_mw * figures["workload_ns"] / 1e3) > 1e-3 * figures["workload_energy_nj"]:
        raise Failure("workload_energy_nj is not power_mw over workload_ns")
    leakage_total = sum(entry["leakage"] for entry in sheet.rows.values())

    print(f"power breakdown of {signoff.resolve()}")
    print(f"  power_mw {power_mw:.3f} on the workload: {blocks} blocks, {cycles} core cycles "
          f"({figures['workload_ns']:.1f} ns), block_cycles {block_cycles}")
    print(f"  workload_energy_nj {figures['workload_energy_nj']:.1f}, {figures['workload_energy_nj'] / blocks:.3f} nJ a block")
    print()
    layout = [
        ("macros", None),
        ("  specification figure", "macro specification"),
        ("  model clock pin", "macro clock pin"),
        ("  model other pins and read-data nets", "macro other pins"),
        ("  model leakage", "macro leakage"),
        ("clock tree", None),
        ("  buffers and inverters", "clock buffer"),
        ("  clock gates", "clock gate"),
        ("  register clock pins", "register clock pins"),
        ("registers, rest of their power", "registers"),
        ("combinational logic", "logic"),
        ("hold buffers", "hold"),
        ("port buffers", "port buffer"),
        ("other repair buffers", "repair buffer"),
        ("late changes' cells", "late change"),
        ("spare cells", "spare"),
        ("tap, filler and decap cells", "physical"),
    ]
    groups = {"macros": [key for _, key in layout[1:5]], "clock tree": [key for _, key in layout[6:9]]}
    width = max(len(label) for label, _ in layout) + 2
    header = f"{'class':{width}s}{'cells':>7s}{'internal':>10s}{'switching':>10s}{'leakage':>10s}{'added':>10s}" \
             f"{'mW':>10s}{'share':>8s}{'nJ/block':>10s}"
    print(header)

    def line(label, entry, cells=True):
        total = sum(entry[key] for key in COMPONENTS)
        count = f"{entry['cells']:7.0f}" if cells else " " * 7
        print(f"{label:{width}s}{count}" + "".join(f"{entry[key]:10.3f}" for key in COMPONENTS) +
              f"{total:10.3f}{total / power_mw:8.1%}{total * per_mw:10.3f}")

    for label, key in layout:
        if key is None:
            entry = sum((sheet.rows.get(member, collections.Counter()) for member in groups[label]),
                        collections.Counter())
            line(label, entry, cells=False)
            continue
        line(label, sheet.rows.get(key, collections.Counter()))
    totals = sum(sheet.rows.values(), collections.Counter())
    totals["cells"] = len(kind_of)
    line("total of the classes", totals)
    reported = collections.Counter(internal=figures["internal_power_mw"], switching=figures["switching_power_mw"],
                                   leakage=figures["leakage_power_mw"])
    reported["added"] = power_mw - sum(reported.values())
    line("sign-off figures", reported, cells=False)
    print(f"residue {residue:+.6f} mW (at most {TOLERANCE_MW} mW)")
    print(f"leakage in total {leakage_total:.3f} mW ({leakage_total / power_mw:.1%}, {leakage_total * per_mw:.3f} nJ a block), "
          f"of which macros {sheet.rows['macro leakage']['leakage']:.3f} mW")
    print("the specification figure is " + ", ".join(f"{value:g} mW a {cell}" for cell, value in macro_mw.items()) +
          ", which sign-off adds to each macro on top of the kit model's own power")
    print("register clock pins: OpenROAD recomputed the registers' power from the same annotation with every pin "
          "but the clock pin at zero transition density and its duty kept; the recomputed figure is the clock "
          f"pins' share, and the rest of the sign-off figure stays with the registers (leakage moved by {leakage_drift:.1e} mW). "
          "The macros' clock pins were split off the same way.")

    # macros
    print()
    print(f"{'macro':16s}{'master':18s}{'added':>8s}{'clk':>8s}{'other':>8s}{'leakage':>9s}{'mW':>8s}"
          f"{'ce duty':>9s}{'ce/block':>10s}{'we duty':>9s}{'we/block':>10s}{'pJ/edge':>9s}")
    for name, cell, added, clock, other, leakage in sorted(macros):
        chip_enable = pin_activity(activity, name, "ce_in")
        write_enable = pin_activity(activity, name, "we_in")
        clock_density = pin_activity(activity, name, sinks[name]["pin"])[0]
        energy = clock / 1e3 / clock_density * 1e12 if clock_density else 0.0
        total = added + clock + other + leakage
        print(f"{unit_cells.unit_of(name):16s}{cell:18s}{added:8.3f}{clock:8.3f}{other:8.4f}{leakage:9.4f}{total:8.3f}"
              f"{chip_enable[1]:9.4f}{chip_enable[1] * cycles / blocks:10.1f}{write_enable[1]:9.4f}"
              f"{write_enable[1] * cycles / blocks:10.1f}{energy:9.3f}")
    print(f"cycles a block count the duty over {cycles} core cycles and {blocks} blocks; "
          "pJ/edge is the clock pin's power over its transition density")

    # clock tree by clock
    print()
    print(f"{'clock':10s}{'buffers':>9s}{'mW':>9s}{'gates':>7s}{'mW':>9s}{'registers':>11s}{'clock pin mW':>14s}")
    for clock, counts in clocks.items():
        print(f"{clock:10s}{counts['buffers']:9d}{counts['buffer mw']:9.3f}{counts['gates']:7d}{counts['gate mw']:9.3f}"
              f"{counts['registers']:11d}{counts['register mw']:14.3f}")
    named = collections.Counter("clkbuf_*" if name.startswith("clkbuf_") else "other names" for name in tree)
    print("clock tree buffers and inverters: " + ", ".join(f"{count} {what}" for what, count in sorted(named.items())))

    # hold buffers by the pins that they serve
    print()
    print(f"{'hold buffers serving':22s}{'cells':>7s}{'mW':>9s}")
    for hold_kind in ("macro inputs", "scan links", "pass-through bus", "other"):
        print(f"{hold_kind:22s}{hold_kinds[hold_kind, 'cells']:7d}{hold_kinds[hold_kind, 'mw']:9.3f}")

    # units
    print()
    unit_width = max(len(row) for row in unit_rows) + 2
    print(f"{'unit':{unit_width}s}{'registers':>10s}{'mW':>9s}{'logic':>9s}{'mW':>9s}{'both mW':>9s}{'share':>8s}"
          f"{'nJ/block':>10s}  units")
    for row in unit_rows:
        registers = units["registers"].rows.get(row, collections.Counter())
        logic = units["logic"].rows.get(row, collections.Counter())
        if not registers and not logic:
            continue
        register_mw = sum(registers[key] for key in COMPONENTS)
        logic_mw = sum(logic[key] for key in COMPONENTS)
        both = register_mw + logic_mw
        inside = ", ".join(unit for group, members_ in unit_cells.GROUPS if group == row for unit in members_)
        print(f"{row:{unit_width}s}{registers['cells']:10.0f}{register_mw:9.3f}{logic['cells']:9.1f}{logic_mw:9.3f}"
              f"{both:9.3f}{both / power_mw:8.1%}{both * per_mw:10.3f}  {inside}")
    print("registers count without their clock pins' share. logic goes to the unit that holds most of the register, "
          "clock gate and macro inputs in its fan-out; a tie is shared evenly")

    # clock gates
    print()
    core_clock = {clock: port for port, (clock, _) in clock_ports.items()}
    print(f"{'clock gate':40s}{'clock':>10s}{'ENA duty':>10s}{'GCLK rate':>11s}{'registers':>11s}{'mW':>9s}")
    for name in sorted(gates):
        clock = gates[name]["clock"]
        enable = pin_activity(activity, name, "ENA")
        pulses = pin_activity(activity, name, "GCLK")[0] / activity_of(activity, core_clock[clock])[0]
        behind = [sink for sink, value in sinks.items() if value["gate"] == name]
        power = sum(instances[sink][key] for sink in behind for key in ("internal", "switching", "leakage"))
        print(f"{name:40s}{clock:>10s}{enable[1]:10.4f}{pulses:11.4f}{len(behind):11d}{mw(power):9.3f}")
    print("GCLK rate is the gated clock's transition density over its clock port's; mW is the full power of the "
          "registers behind the gate")

    # registers on no gate
    print()
    free = collections.defaultdict(lambda: [0, 0.0])
    for name, sink in sinks.items():
        if sink["gate"] is None and kind_of[name] == "register":
            entry = free[group_of(unit_cells.unit_of(name))]
            entry[0] += 1
            entry[1] += mw(sum(instances[name][key] for key in ("internal", "switching", "leakage")))
    print(f"{'registers on no gate':{unit_width}s}{'count':>8s}{'mW':>9s}")
    for row in unit_rows:
        if row in free:
            print(f"{row:{unit_width}s}{free[row][0]:8d}{free[row][1]:9.3f}")
    print(f"{'total':{unit_width}s}{sum(entry[0] for entry in free.values()):8d}"
          f"{sum(entry[1] for entry in free.values()):9.3f}")

    if abs(residue) > TOLERANCE_MW:
        raise Failure(f"the classes add up to {class_sum:.4f} mW, sign-off's power_mw is {power_mw:.4f} mW")


def activity_of(activity, name):
    if name not in activity:
        raise Failure(f"no activity for {name}")
    return activity[name]


def pin_activity(activity, instance, pin):
    return activity_of(activity, f"{instance}.{pin}")


if __name__ == "__main__":
    sys.exit(main())
