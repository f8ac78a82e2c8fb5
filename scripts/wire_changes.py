#!/usr/bin/env python3
"""Routed wire and via changes between two DEFs of triangle_me, by layer."""

import argparse
import re
import sys
from collections import Counter, defaultdict

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
LAYER = re.compile(r"^M\d+$")
VIA_LAYERS = re.compile(r"(?i)via(\d)(\d)?")


def read_nets(path):
    """Each signal net's routing as a set of segments and vias, with the DEF's units per micron."""
    units = None
    nets = {}
    section = None
    name = None
    statement = []

    def finish():
        if name is not None:
            nets[name] = parse_routing(" ".join(statement))

    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            elif stripped.startswith("NETS "):
                section = "nets"
            elif stripped.startswith("END NETS"):
                finish()
                section = None
            elif section == "nets":
                if stripped.startswith("- "):
                    finish()
                    name = stripped.split()[1]
                    statement = [stripped]
                else:
                    statement.append(stripped)
    if units is None:
        sys.exit(f"{path}: no UNITS DISTANCE MICRONS")
    return nets, units


def parse_routing(text):
    wires = []
    vias = []
    routed = re.split(r"\+ ROUTED |\bNEW ", text)[1:]
    for part in routed:
        part = part.split(" + ")[0].split(";")[0]
        tokens = part.split()
        if not tokens or not LAYER.match(tokens[0]):
            continue
        layer = tokens[0]
        points = []
        x = y = None
        for match in POINT.finditer(part):
            px, py = match.groups()
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            points.append((x, y))
        if "RECT" in part:
            continue
        for start, end in zip(points, points[1:]):
            wires.append((layer, start, end))
        tail = part[part.rfind(")") + 1:].split() if ")" in part else []
        for token in tail:
            if not LAYER.match(token) and token not in ("RECT", "VIRTUAL", "MASK"):
                vias.append((token, points[-1] if points else None))
    return frozenset(wires), frozenset(vias)


def via_layer(name):
    match = VIA_LAYERS.search(name)
    return f"V{match.group(1)}" if match else name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    arguments = parser.parse_args()

    before, units = read_nets(arguments.before)
    after, after_units = read_nets(arguments.after)
    if units != after_units:
        sys.exit(f"units differ: {units} and {after_units}")

    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    changed = sorted(name for name in set(before) & set(after) if before[name] != after[name])
    print(f"nets: {len(before)} before, {len(after)} after, {len(added)} added, {len(removed)} removed, "
          f"{len(changed)} rerouted")

    length_before = Counter()
    length_after = Counter()
    vias_before = Counter()
    vias_after = Counter()
    for name in changed + added + removed:
        for routing, lengths, vias in ((before.get(name), length_before, vias_before),
                                       (after.get(name), length_after, vias_after)):
            if routing is None:
                continue
            wires, cuts = routing
            for layer, (x0, y0), (x1, y1) in wires:
                lengths[layer] += (abs(x1 - x0) + abs(y1 - y0)) / units
            for via, _ in cuts:
                vias[via_layer(via)] += 1

    print("layer   before      after     (um of wire or vias, on the nets above)")
    for layer in sorted(set(length_before) | set(length_after), key=lambda layer: int(layer[1:])):
        print(f"{layer:5s} {length_before[layer]:8.1f} {length_after[layer]:10.1f}")
    for cut in sorted(set(vias_before) | set(vias_after)):
        print(f"{cut:5s} {vias_before[cut]:8d} {vias_after[cut]:10d}")
    for name in added:
        print(f"added {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
