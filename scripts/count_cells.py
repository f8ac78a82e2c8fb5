#!/usr/bin/env python3
"""Count the cells of a gate netlist and hold them to the specification's size and SLVT limits."""

import argparse
import collections
import re
import sys
import tomllib
from pathlib import Path

PLANNED_CELLS = 50_000
SLVT_SHARE = 0.32
LIMITS = Path(__file__).resolve().parent.parent / "signoff" / "triangle_me.limits.toml"

CELL = re.compile(r"^(?P<base>[A-Za-z0-9]+?)(?:_ASAP7_75t_(?P<vt>SL|L|R|SRAM))$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.S)


def read_modules(text):
    """Instances of each module, as {module: Counter(master)}."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, flags=re.S):
        counts = collections.Counter()
        for statement in match.group(2).split(";")[1:]:
            found = INSTANCE.match(statement)
            if found and found.group(1) not in KEYWORDS:
                counts[found.group(1)] += 1
        modules[match.group(1)] = counts
    return modules


def flatten(modules, top):
    """Leaf masters under the top, instances of lower modules expanded."""
    leaves = collections.Counter()
    for master, count in modules[top].items():
        if master in modules:
            for leaf, inner in flatten(modules, master).items():
                leaves[leaf] += count * inner
        else:
            leaves[master] += count
    return leaves


def kind(master):
    cell = CELL.match(master)
    if not cell:
        return "macro"
    base = cell.group("base")
    if PHYSICAL.match(base):
        return "physical"
    if base.startswith(("DFF", "SDF")):
        return "flop"
    if base.startswith(("DHL", "DLL")):
        return "latch"
    if base.startswith("ICG"):
        return "clock gate"
    if base.startswith("TIE"):
        return "tie"
    if base.startswith(("BUF", "HB")):
        return "buffer"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="triangle_me")
    parser.add_argument("--no-limits", action="store_true", help="print the figures and judge nothing")
    parser.add_argument("--limits", type=Path, default=LIMITS, help="the limits file that gives the cell ceiling")
    args = parser.parse_args()

    modules = read_modules(Path(args.netlist).read_text())
    top = args.top if args.top in modules else next(iter(modules))
    leaves = flatten(modules, top)

    kinds, vts = collections.Counter(), collections.Counter()
    for master, count in leaves.items():
        what = kind(master)
        kinds[what] += count
        if what not in ("macro", "physical"):
            vts[CELL.match(master).group("vt")] += count
    cells = sum(vts.values())
    logic_cells = cells - kinds["buffer"] - kinds["tie"]
    ceiling = tomllib.loads(args.limits.read_text())["cells"]
    slvt = vts["SL"] / cells if cells else 0.0

    print(f"netlist        {args.netlist} ({top})")
    print(f"cells          {cells:7d}   {cells / PLANNED_CELLS:6.1%} of the planned {PLANNED_CELLS}, ceiling {ceiling}")
    print(f"logic cells    {logic_cells:7d}   buffers and ties aside")
    for what, label in (("flop", "flops"), ("latch", "latches"), ("clock gate", "clock gates"), ("buffer", "buffers"),
                        ("tie", "ties"), ("logic", "other logic")):
        print(f"{label:14s} {kinds[what]:7d}")
    print(f"macros         {kinds['macro']:7d}")
    for vt, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        share = vts[vt] / cells if cells else 0.0
        print(f"{name:14s} {vts[vt]:7d}   {share:6.1%}")

    failures = []
    if slvt > SLVT_SHARE:
        failures.append(f"SLVT is {slvt:.1%} of the cells, above {SLVT_SHARE:.0%}")
    if logic_cells > ceiling:
        failures.append(f"{logic_cells} logic cells, above the ceiling of {ceiling}")
    if vts["SRAM"]:
        failures.append(f"{vts['SRAM']} cells of the SRAM threshold, which the flow does not place")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures and not args.no_limits else 0


if __name__ == "__main__":
    sys.exit(main())
