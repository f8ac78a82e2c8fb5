#!/usr/bin/env python3
"""The released block's frame for the frozen check: the DEF with its die, rows, tracks, pins and cells, without its
nets and groups, and without the instances of the masters given, which a derivative's libraries may lack."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--drop-master", action="append", default=[])
    parser.add_argument("--fixed-only", action="store_true", help="keep only the cells that a floorplan fixes")
    args = parser.parse_args()

    with open(args.def_file) as source:
        lines = source.read().split("\n")

    out = []
    section = None
    components = []
    dropped = 0
    for line in lines:
        words = line.split()
        if section is None and words[:1] in (["NETS"], ["SPECIALNETS"], ["GROUPS"]):
            section = words[0]
            continue
        if section in ("NETS", "SPECIALNETS", "GROUPS"):
            if words[:2] == ["END", section]:
                section = None
            continue
        if section is None and words[:1] == ["COMPONENTS"]:
            section = "COMPONENTS"
            continue
        if section == "COMPONENTS":
            if words[:2] == ["END", "COMPONENTS"]:
                section = None
                out.append(f"COMPONENTS {len(components)} ;")
                out.extend(line for component in components for line in component)
                out.append("END COMPONENTS")
            elif words[:1] == ["-"]:
                components.append([line])
            elif components:
                components[-1].append(line)
            continue
        out.append(line)

    kept = []
    for component in components:
        words = component[0].split()
        if len(words) > 2 and words[2] in args.drop_master:
            dropped += 1
        elif args.fixed_only and "+ FIXED" not in " ".join(component):
            continue
        else:
            kept.append(component)
    if section is not None or not components:
        print(f"FAIL frame_def: {args.def_file} ends inside {section or 'no COMPONENTS section'}")
        return 1
    if args.drop_master and dropped == 0:
        print(f"FAIL frame_def: no instance of {', '.join(args.drop_master)} in {args.def_file}")
        return 1
    index = out.index(f"COMPONENTS {len(components)} ;")
    end = out.index("END COMPONENTS")
    out[index:end + 1] = [f"COMPONENTS {len(kept)} ;"] + [line for component in kept for line in component] + \
        ["END COMPONENTS"]
    with open(args.output, "w") as target:
        target.write("\n".join(out))
    dropped_text = f", {dropped} instances of {', '.join(args.drop_master)} dropped" if args.drop_master else ""
    print(f"frame_def: {len(kept)} cells kept{dropped_text}, nets and groups left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
