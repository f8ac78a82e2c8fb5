#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
CELL_INPUT = "A"
CELL_OUTPUT = "Y"


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
    cells = {}
    for statement in body.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "assign"):
            continue
        master, name, pins = match.groups()
        cells[net_name(name)] = (master, {pin: net_name(net) for pin, net in CONNECTION.findall(pins)})
    return cells


def read_chains(path):
    chains = defaultdict(list)
    clocks = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["chain", "clock", "position", "instance"]:
            sys.exit(f"{path}: unexpected header {header}")
        for line in handle:
            chain, clock, position, name = line.rstrip("\n").split("\t")
            chains[int(chain)].append((int(position), re.sub(r"\\(.)", r"\1", name)))
            clocks[int(chain)] = clock
    return {chain: [name for _, name in sorted(links)] for chain, links in chains.items()}, clocks


def is_repeater(master):
    return re.match(r"(BUF|HB\d|INV)", master) is not None


def trace(loads, cells, net, target):
    """Inversions from a net to a target (instance, pin), through buffers and inverters."""
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        net, inversions = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if target == ("", net):
            return inversions
        for name, pin in loads.get(net, ()):
            if (name, pin) == target:
                return inversions
            master, pins = cells[name]
            if pin == CELL_INPUT and is_repeater(master) and CELL_OUTPUT in pins:
                frontier.append((pins[CELL_OUTPUT], inversions + master.startswith("INV")))
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains")
    parser.add_argument("netlist")
    parser.add_argument("header")
    parser.add_argument("--cut", metavar="CHAIN", type=int,
                        help="also write a copy of the netlist with the scan input of the chain's middle flop tied low")
    parser.add_argument("--cut-netlist", metavar="FILE")
    arguments = parser.parse_args()

    chains, clocks = read_chains(arguments.chains)
    cells = read_netlist(arguments.netlist)
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))

    lengths, inverts, fabric = [], [], []
    broken = 0
    for chain in sorted(chains):
        links = chains[chain]
        missing = [name for name in links if name not in cells]
        if missing:
            sys.exit(f"chain {chain}: {len(missing)} flops of the chain list are not in the netlist, first {missing[0]}")

        # scan_in -> SI ... Q or QN -> SI ... Q or QN -> scan_out, where QN and every inverter invert once
        inversions = 0
        net = f"scan_in[{chain}]"
        for name in links + [None]:
            target = (name, "SI") if name else ("", f"scan_out[{chain}]")
            step = trace(loads, cells, net, target)
            if step is None:
                print(f"chain {chain}: no path from net {net} to {name + ' SI' if name else target[1]}")
                broken += 1
                step = 0
            inversions += step
            if name:
                pins = cells[name][1]
                net = pins.get("QN", pins.get("Q"))
                inversions += "QN" in pins
        lengths.append(len(links))
        inverts.append(inversions % 2)
        fabric.append(int(clocks[chain] == "fab_clk"))
        print(f"chain {chain} on {clocks[chain]}: {len(links)} flops, {inversions} inversions")

    if sorted(chains) != list(range(len(chains))):
        sys.exit(f"chain numbers {sorted(chains)} are not 0 to {len(chains) - 1}")

    # every scan flop with a clock is on a chain; spare flops keep their clock tied off until a change uses them
    on_chain = {name for links in chains.values() for name in links}
    ties = {pins.get("L", pins.get("H")) for master, pins in cells.values() if master.startswith(("TIELO", "TIEHI"))}
    scan_flops = [name for name, (master, pins) in cells.items() if master.startswith("SDFH")]
    idle = [name for name in scan_flops if name not in on_chain and cells[name][1].get("CLK") in ties]
    off = [name for name in scan_flops if name not in on_chain and name not in idle]
    print(f"scan flops: {len(scan_flops)}, {len(scan_flops) - len(idle) - len(off)} on chains, "
          f"{len(idle)} with their clock tied off, {len(off)} clocked and on no chain")
    if off:
        sys.exit(f"{len(off)} clocked scan flops are on no chain, first {off[0]}")

    # an untraced link would leave the polarity to a guess
    if broken:
        sys.exit(f"{broken} links not traced through buffers and inverters")

    with open(arguments.header, "w") as out:
        out.write(f"localparam int CHAINS = {len(lengths)};\n")
        out.write(f"localparam int LONGEST = {max(lengths)};\n")
        out.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        out.write(f"localparam bit INVERT [CHAINS] = '{{{', '.join(map(str, inverts))}}};\n")
        out.write(f"localparam bit FABRIC [CHAINS] = '{{{', '.join(map(str, fabric))}}};\n")

    # bad input: one link of the chain cut, for the check's own test
    if arguments.cut is not None:
        victim = chains[arguments.cut][len(chains[arguments.cut]) // 2]
        with open(arguments.netlist) as handle:
            text = handle.read()
        pattern = re.compile(r"(\\" + re.escape(victim) + r"\s+\([^;]*?\.SI\()[^)]*(\))", re.S)
        text, count = pattern.subn(r"\g<1>1'b0\g<2>", text)
        if count != 1:
            sys.exit(f"cut: found {count} scan inputs of {victim}")
        with open(arguments.cut_netlist, "w") as out:
            out.write(text)
        print(f"cut: scan input of {victim} tied low in {arguments.cut_netlist}")


if __name__ == "__main__":
    main()
