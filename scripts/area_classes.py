#!/usr/bin/env python3
"""Cell area of a layout by class, from its DEF and the kit's LEF sizes, with the names that the power breakdown
gives its classes. Sign-off's cell area leaves out the taps, decaps and fill, and so does the total here."""

import argparse
import collections
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import count_cells  # noqa: E402
import power_breakdown  # noqa: E402

CLOCK_BUFFER = re.compile(r"^(clkbuf_.*|clkload\d+|macro_clock_(pin_)?buffer_\d+|.*_leaf)$")
CLASSES = ["registers", "clock gates", "combinational logic", "repair buffers and inverters", "port buffers",
           "hold buffers", "clock tree buffers", "late change", "spare pool", "taps", "decaps and fill"]
OUTSIDE = {"taps", "decaps and fill"}


class Failure(Exception):
    pass


def read_sizes(lef_dir):
    sizes = {}
    for lef in sorted(Path(lef_dir).glob("asap7sc7p5t*.lef")):
        master = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = float(words[1]) * float(words[3])
    if not sizes:
        raise Failure(f"no cell sizes in {lef_dir}")
    return sizes


def read_components(def_path):
    components = []
    inside = False
    for line in Path(def_path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            inside = True
        elif words[:2] == ["END", "COMPONENTS"]:
            return components
        elif inside and words[:1] == ["-"]:
            components.append((words[1].replace("\\", ""), words[2]))
    raise Failure(f"{def_path} has no complete COMPONENTS section")


def class_of(name, master):
    kind = count_cells.kind(master)
    if kind == "macro":
        return None
    if kind == "physical":
        return "taps" if master.startswith("TAPCELL") else "decaps and fill"
    if power_breakdown.SPARE.match(name):
        return "spare pool"
    if kind in ("flop", "latch"):
        return "registers"
    if kind == "clock gate":
        return "clock gates"
    if CLOCK_BUFFER.match(name) and power_breakdown.is_buffer_or_inverter(master):
        return "clock tree buffers"
    if power_breakdown.HOLD.match(name):
        if kind != "buffer":
            raise Failure(f"{name} is named as a hold buffer but is a {master}")
        return "hold buffers"
    if power_breakdown.PORT_BUFFER.match(name):
        return "port buffers"
    if power_breakdown.REPAIR_BUFFER.match(name):
        if not power_breakdown.is_buffer_or_inverter(master):
            raise Failure(f"{name} is named as a repair buffer but is a {master}")
        return "repair buffers and inverters"
    if kind in ("logic", "tie") and power_breakdown.LOGIC.match(name):
        return "combinational logic"
    if kind in ("logic", "buffer") and power_breakdown.LATE_CHANGE.match(name):
        return "late change"
    raise Failure(f"cannot classify {name} ({master})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    args = parser.parse_args()
    try:
        sizes = read_sizes(args.lef_dir)
        cells = collections.Counter()
        area = collections.Counter()
        for name, master in read_components(args.def_file):
            kind = class_of(name, master)
            if kind is None:
                continue
            if master not in sizes:
                raise Failure(f"{name}: no LEF size for {master}")
            cells[kind] += 1
            area[kind] += sizes[master]
    except Failure as error:
        print(f"FAIL area classes: {error}")
        return 1
    print(f"{'class':32s}{'cells':>8s}{'um2':>10s}")
    for kind in CLASSES:
        print(f"{kind:32s}{cells[kind]:8d}{area[kind]:10.1f}")
    inside = [kind for kind in CLASSES if kind not in OUTSIDE]
    print(f"{'cell area (taps, decaps, fill out)':32s}{sum(cells[k] for k in inside):8d}"
          f"{sum(area[k] for k in inside):10.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
